lassign $argv out_dir
set sources [lrange $argv 1 end]

# LIBRARIES
read_liberty {*}$::env(SYNTH_LIBERTY)

# DFFHQx4 has no scan twin. The other patterns are the platform's own. The
# low-power part frees the clock gates.
set gating [expr {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""}]
if {$gating} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
# Registers keep their RTL names and polarity, so that sign-off and the equivalence check pair them.
read_rtl -top smilax_bie {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# Release 1.0 to 1.2 are built for 840 ps, the speed grade of release 1.3 for 800 ps.
set sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Memory test runs on the same core clock, so its paths are built for it too. mbist_mode itself is
# static, and its paths from the pin are not timed.
unset_case_analysis [get_ports mbist_mode]
set_false_path -from [get_ports mbist_mode]

# The clamps and the pipe-B clock gate stand as instantiated.
set_dont_touch [get_cells -hierarchical *.u_clamp.u_and]
set_dont_touch [get_cells -hierarchical *.u_clock_gate.u_icg]

# CLOCK GATING
# Registers that share a load enable get a gate of at least SYNTH_CLOCK_GATE_MIN_BITS
# bits. The excluded registers load in nearly every cycle or under an enable that an
# input port sets in the same cycle.
if {$gating} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS) -except $::env(SYNTH_CLOCK_GATE_EXCLUDE)
}

# SYNTHESIS
# Port budgets count from the mean clock arrival at the registers, not from the clock port, so the
# clock tree's depth is charged to no port.
set_layout_estimate -figures {latency 0 latency_growth 0}
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt

# OUTPUTS
write_netlist $out_dir/smilax_bie.v
write_json $out_dir/smilax_bie.json
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
if {$gating} {
  write_hints $out_dir/hints
}
