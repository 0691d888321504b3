name,figure,value
smilax_bie,bench_copies_per_kcycle,4000
smilax_bie,bench_first_copy_cycles,7
smilax_bie,cell_area_um2,7418.51
smilax_bie,core_area_um2,52469.5
smilax_bie,die_area_um2,53472.2
smilax_bie,excepted_endpoints,970
smilax_bie,exceptions,17
smilax_bie,hold_slack_ns,0.010067
smilax_bie,max_delays_ns,13.34
smilax_bie,period_ns,0.84
smilax_bie,power_mw,128.179
smilax_bie,setup_slack_ns,0.046027
smilax_bie,synth_cells,38517
smilax_bie,timed_endpoints,111171
smilax_bie,wire_length_um,727161
smilax_bie_eco,bench_copies_per_kcycle,4000
smilax_bie_eco,bench_first_copy_cycles,7
smilax_bie_eco,cell_area_um2,7597.84
smilax_bie_eco,core_area_um2,52469.5
smilax_bie_eco,die_area_um2,53472.2
smilax_bie_eco,excepted_endpoints,970
smilax_bie_eco,exceptions,17
smilax_bie_eco,hold_slack_ns,0.010056
smilax_bie_eco,max_delays_ns,13.34
smilax_bie_eco,period_ns,0.84
smilax_bie_eco,power_mw,130.398
smilax_bie_eco,setup_slack_ns,0.013727
smilax_bie_eco,synth_cells,38641
smilax_bie_eco,timed_endpoints,112377
smilax_bie_eco,wire_length_um,775559
smilax_bie_fast,bench_copies_per_kcycle,4000
smilax_bie_fast,bench_first_copy_cycles,7
smilax_bie_fast,cell_area_um2,7486.76
smilax_bie_fast,core_area_um2,52469.5
smilax_bie_fast,die_area_um2,53472.2
smilax_bie_fast,excepted_endpoints,744
smilax_bie_fast,exceptions,17
smilax_bie_fast,hold_slack_ns,0.010034
smilax_bie_fast,max_delays_ns,13.3
smilax_bie_fast,period_ns,0.8
smilax_bie_fast,power_mw,134.117
smilax_bie_fast,setup_slack_ns,0.02524
smilax_bie_fast,synth_cells,38362
smilax_bie_fast,timed_endpoints,112390
smilax_bie_fast,wire_length_um,736554
smilax_bie_lanes3,bench_copies_per_kcycle,6000
smilax_bie_lanes3,bench_first_copy_cycles,8
smilax_bie_lanes3,bench_list_access_copies_lost,39
smilax_bie_lanes3,cell_area_um2,11779.1
smilax_bie_lanes3,core_area_um2,71756.8
smilax_bie_lanes3,die_area_um2,72928.7
smilax_bie_lanes3,excepted_endpoints,744
smilax_bie_lanes3,exceptions,17
smilax_bie_lanes3,hold_slack_ns,0.010053
smilax_bie_lanes3,max_delays_ns,13.34
smilax_bie_lanes3,period_ns,0.84
smilax_bie_lanes3,power_mw,177.494
smilax_bie_lanes3,setup_slack_ns,0.0445
smilax_bie_lanes3,synth_cells,62307
smilax_bie_lanes3,timed_endpoints,169264
smilax_bie_lanes3,wire_length_um,1.1472e+06
smilax_bie_lp,bench_copies_per_kcycle,4000
smilax_bie_lp,bench_first_copy_cycles,7
smilax_bie_lp,cell_area_um2,6877.18
smilax_bie_lp,core_area_um2,52469.5
smilax_bie_lp,die_area_um2,53472.2
smilax_bie_lp,excepted_endpoints,744
smilax_bie_lp,exceptions,17
smilax_bie_lp,hold_slack_ns,0.010048
smilax_bie_lp,max_delays_ns,13.34
smilax_bie_lp,period_ns,0.84
smilax_bie_lp,power_mw,95.8652
smilax_bie_lp,setup_slack_ns,0.025099
smilax_bie_lp,synth_cells,27987
smilax_bie_lp,timed_endpoints,113248
smilax_bie_lp,wire_length_um,745676
smilax_bie_metal,bench_copies_per_kcycle,4000
smilax_bie_metal,bench_first_copy_cycles,7
smilax_bie_metal,cell_area_um2,7597.84
smilax_bie_metal,core_area_um2,52469.5
smilax_bie_metal,die_area_um2,53472.2
smilax_bie_metal,excepted_endpoints,970
smilax_bie_metal,exceptions,17
smilax_bie_metal,hold_slack_ns,0.008009
smilax_bie_metal,max_delays_ns,13.34
smilax_bie_metal,period_ns,0.84
smilax_bie_metal,power_mw,131.413
smilax_bie_metal,setup_slack_ns,0.013213
smilax_bie_metal,synth_cells,38879
smilax_bie_metal,timed_endpoints,112395
smilax_bie_metal,wire_length_um,776546
smilax_bie_std,bench_copies_per_kcycle,4000
smilax_bie_std,bench_first_copy_cycles,7
smilax_bie_std,cell_area_um2,7552.02
smilax_bie_std,core_area_um2,52469.5
smilax_bie_std,die_area_um2,53472.2
smilax_bie_std,excepted_endpoints,744
smilax_bie_std,exceptions,17
smilax_bie_std,hold_slack_ns,0.010175
smilax_bie_std,max_delays_ns,13.34
smilax_bie_std,period_ns,0.84
smilax_bie_std,power_mw,130.953
smilax_bie_std,setup_slack_ns,0.046749
smilax_bie_std,synth_cells,39573
smilax_bie_std,timed_endpoints,112392
smilax_bie_std,wire_length_um,714988
