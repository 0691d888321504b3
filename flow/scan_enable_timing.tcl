# Setup and hold of scan_en in shift, by capturing clock, at one corner on
# sign-off's extraction of a routed layout. scan_en is timed on clk and reaches
# the scan flops and clock gates of both clocks. STA_DB is the database,
# STA_SDC the shift constraints, STA_SPEF the extraction of the corner and
# STA_OUT the table. The run fails if either clock has no timed endpoint or a
# path misses.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STA_DB)
read_spef $::env(STA_SPEF)

set ::clock_tree_built 1
source $::env(STA_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(STA_OUT) w]
puts $out "check\tcapture\tendpoints\tworst_ps\tendpoint\tstartpoint"
set failed 0
foreach check {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e6]
  foreach clock {clk hclk} {
    set count 0
    set worst ""
    foreach path $paths {
      set capture [$path endpoint_clock]
      if {$capture eq "NULL" || [get_name $capture] ne $clock} {
        continue
      }
      incr count
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    if {$count == 0} {
      puts $out "$check\t$clock\t0\t\t\t"
      utl::warn FLW 995 "scan enable: no timed $check path from scan_en to $clock"
      set failed 1
      continue
    }
    set slack [expr {[$worst slack] * 1e12}]
    puts $out [join [list $check $clock $count [format %.1f $slack] [get_full_name [$worst pin]] \
      [get_full_name [$worst startpoint]]] \t]
    utl::info FLW 996 [format "scan enable: %s to %s, %d endpoints, worst slack %.1f ps at %s" \
      [expr {$check eq "max" ? "setup" : "hold"}] $clock $count $slack [get_full_name [$worst pin]]]
    if {$slack < 0} {
      set failed 1
    }
  }
}
close $out
if {$failed} {
  utl::error FLW 997 "scan enable: a clock without timed paths from scan_en, or a path that misses"
}
