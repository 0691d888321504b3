source [file join [file dirname [info script]] domain.tcl]
source [file join [file dirname [info script]] cells.tcl]

set block [ord::get_db_block]

# Leaf nets of a clock tree from net: nets driven by a tree cell that reach a
# register, with their drivers, where the clock is not inverted.
proc clock_leaves {net inverted} {
  set leaves {}
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      lappend leaves {*}[clock_leaves [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
    } elseif {!$inverted && $driver ne "NULL" && [repeater_kind [$driver getInst]] ne ""} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return [lsort -unique $leaves]
}

# SRAM CLOCKS
# Each SRAM gets a leaf of its own: a copy of the leaf buffer nearest its clock
# pin, on the same parent net, so that it is clocked with its registers and adds
# no load to their leaf, which then kept the clock slew at 83 ps. An SRAM clock
# gate stands in that copy's place on the parent net, so that the macro is
# clocked later than its registers by the gate's delay less a leaf buffer's.
set index 0
foreach {pin root} $::sram_clocks {
  if {[[$pin getMTerm] getName] eq "CLK"} {
    set best {}
    foreach leaf [clock_leaves $root 0] {
      lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
      lassign [pin_point $pin] x y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance {*}$leaf]
      }
    }
    lassign $best distance leaf driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        $pin connect [$input getNet]
      }
    }
    utl::info FLW 941 "[[$pin getInst] getName] on [[$pin getNet] getName] beside [$driver getName],\
      [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um from its pin"
    continue
  }
  lassign [pin_point $pin] x y
  set best {}
  foreach leaf [clock_leaves $root 0] {
    lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance {*}$leaf]
    }
  }
  lassign $best distance leaf driver
  set name sram_clock_$index
  set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst $buffer
  }
  foreach iterm [$buffer getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    } elseif {[$iterm isInputSignal]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          $iterm connect [$input getNet]
        }
      }
    }
  }
  set net [odb::dbNet_create $block $name]
  [$buffer getFirstOutput] connect $net
  $pin connect $net
  utl::info FLW 940 "[[$pin getInst] getName] clocked by [$buffer getName] beside [$driver getName],\
    [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um from its pin"
  incr index
}

# PIPE-B BRANCHES
# The repair below sees pipe B's clock buffers where they will stay.
if {[info exists ::env(FLOW_CLOCK_GATES)] && $::env(FLOW_CLOCK_GATES) eq "1"} {
  source [file join [file dirname [info script]] clock_gates.tcl]
  pipe_b_clock_buffers
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival. The placed
# constraints held the test pins and the clamp register, which the repair
# leaves free.
set ::clock_tree_built 1
unset_case_analysis [get_ports {test_mode scan_en mbist_mode}]
source $::env(REPAIR_SDC_FILE)
unset_case_analysis [lindex [clamp_register 1] 1]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
keep_clamps
repair_timing_helper

# LEGALIZE
assign_pipe_b
detailed_placement
connect_supplies
check_placement -verbose
estimate_parasitics -placement

# REPORTS
count_new_cells cts
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
