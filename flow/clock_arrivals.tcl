# Clock arrival of every SRAM clock pin against the mean arrival at the core
# clock's registers, at one corner, on sign-off's extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STA_DB)
read_spef $::env(STA_SPEF)
set ::clock_tree_built 1
source $::env(STA_SDC)
set_propagated_clock [all_clocks]

# REGISTERS
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$pin instance]
  if {![string match {*DFF*} [get_property $inst ref_name]] && ![string match {SDF*} [get_property $inst ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  utl::error FLW 970 "no register clock pin has an arrival"
}
set mean [expr {$total / $count}]

# SRAMS
set out [open $::env(ARRIVALS_OUT) w]
puts $out "pin\tarrival_ps\tregister_mean_ps\tlater_ps"
foreach inst [get_cells -hierarchical *] {
  if {![string match fakeram* [get_property $inst ref_name]]} {
    continue
  }
  set pin [get_pins [get_full_name $inst]/clk]
  set arrival [get_property $pin arrival_max_rise]
  puts $out [format "%s\t%.1f\t%.1f\t%.1f" [get_full_name $pin] $arrival $mean [expr {$arrival - $mean}]]
}
close $out
utl::info FLW 971 "clock arrivals: $count registers, mean [format %.1f $mean] ps, written to $::env(ARRIVALS_OUT)"
