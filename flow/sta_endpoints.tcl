# Setup slack of every timed endpoint of one database at the slow corner, for
# the plan of the speed grade and the judgement of its placed and routed runs.
# STA_DB is the database, STA_SDC the mode's constraints, STA_SPEF sign-off's
# extraction of the slow corner (or "placement" or "global_route" for the
# flow's estimate), and STA_OUT the table: slack in ps, endpoint, startpoint,
# clocks, and the cells and nets on the path.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STA_DB)

set parasitics $::env(STA_SPEF)
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

# Once the tree is built, the constraints count the port budgets from its mean
# arrival, as sign-off does. Before it, clocks are ideal.
set ::clock_tree_built [expr {$parasitics ne "placement"}]
source $::env(STA_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

report_worst_slack -max
report_tns -max

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(STA_SLACK_MAX)]
set out [open $::env(STA_OUT) w]
puts $out "slack_ps\tendpoint\tstartpoint\tlaunch\tcapture\tlevels\tpath"
foreach path $paths {
  set points {}
  foreach ref [$path path] {
    set pin [$ref pin]
    if {[$pin is_top_level_port]} {
      lappend points [get_full_name $pin]
    } else {
      lappend points [get_full_name [$pin instance]]
    }
  }
  set points [lsort -unique $points]
  set start [get_full_name [$path startpoint]]
  set launch [$path startpoint_clock]
  set launch [expr {$launch eq "NULL" ? "" : [get_name $launch]}]
  set capture [$path endpoint_clock]
  set capture [expr {$capture eq "NULL" ? "" : [get_name $capture]}]
  puts $out [join [list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]] $start \
    $launch $capture [llength $points] [join $points " "]] \t]
}
close $out
utl::info FLW 990 "sta: [llength $paths] endpoints within $::env(STA_SLACK_MAX) ps written to $::env(STA_OUT)"
