source [file join [file dirname [info script]] plan.tcl]

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1

# The bits of a port in index order, as the netlist has them.
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Pins go one after another from start along the edge, step apart, taking the
# layers in turn, each pin on the nearest track of its layer.
proc place_edge_pins {names edge start step layers} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set tech [ord::get_db_tech]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set tech_layer [$tech findLayer $layer]
    set width [expr {[$tech_layer getWidth] / 1000.0}]
    set position [expr {$start + $i * $step}]
    if {$edge in {west east}} {
      set grid [[ord::get_db_block] findTrackGrid $tech_layer]
      set origin [expr {[lindex [$grid getGridPatternY 0] 0] / 1000.0}]
      set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / 1000.0}]
      set y [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
      set x [expr {$edge eq "west" ? $die_x0 + 0.2 : $die_x1 - 0.2}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.4 $width] -force_to_die_boundary
    } else {
      set grid [[ord::get_db_block] findTrackGrid $tech_layer]
      set origin [expr {[lindex [$grid getGridPatternX 0] 0] / 1000.0}]
      set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / 1000.0}]
      set x [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
      set y [expr {$edge eq "south" ? $die_y0 + 0.2 : $die_y1 - 0.2}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.4] -force_to_die_boundary
    }
    incr i
  }
}

# EAST: COPY LINKS
# Each lane's group lies along its bank, handle bits lowest and the header
# highest, as the bank's read data pins run. The six groups take 222 um of the
# edge at this step, so they are stacked from the top with 0.8 um between them,
# each as high as its bank and the group above allow.
set copy_step 0.096
set group_gap 0.8
set lanes {}
foreach pipe {a b} {
  foreach lane {0 1 2} {
    lassign [dict get $macro_plan u_pipe_$pipe/g_lane_$lane] bank_x bank_y
    lappend lanes [list $pipe $lane [expr {$bank_y + 84.0}]]
  }
}
set ceiling [expr {$die_y1 - 1.0}]
foreach entry [lsort -real -decreasing -index 2 $lanes] {
  lassign $entry pipe lane bank_top
  set names [list "copy_${pipe}_ready\[$lane\]" "copy_${pipe}_valid\[$lane\]"]
  lappend names {*}[lrange [bus copy_${pipe}_data] [expr {384 * $lane}] [expr {384 * $lane + 383}]]
  set top [expr {min($bank_top - 1.0, $ceiling)}]
  set start [expr {$top - [llength $names] * $copy_step}]
  if {$start < $die_y0 + 0.2} {
    utl::error FLW 902 "copy pins of pipe $pipe lane $lane run below the die, from $start um"
  }
  place_edge_pins $names east $start $copy_step {M4 M6}
  set ceiling [expr {$start - $group_gap}]
}

# WEST: DESCRIPTOR LINKS
# Pipe B's link enters just above its flow table, pipe A's in the north channel.
foreach pipe {a b} {
  set names [list desc_${pipe}_valid desc_${pipe}_ready]
  foreach field {flow entropy ttl tc handle} {
    lappend names {*}[bus desc_${pipe}_$field]
  }
  if {$pipe eq "a"} {
    set start [expr {$fence_y1 + 0.5}]
  } else {
    set start [expr {$core_y0 + 170.0}]
  }
  place_edge_pins $names west $start $copy_step {M4 M6}
}

# SOUTH: TEST, CLOCKS, RESETS AND AHB
set south_step 0.48
# Pipe B's chains enter and leave below its output queues, beside the clamp
# column, and not under the banks.
set scan_b [concat [bus scan_b_in] [bus scan_b_out]]
place_edge_pins $scan_b south [expr {$bank_b_x + 40.0}] $south_step M5

set core_pins [list test_b_open mbist_mode test_mode scan_en clk rst_n]
place_edge_pins $core_pins south [expr {$clamp_x0 - 1.5}] $south_step M5

set scan_ao [concat [bus scan_ao_in] [bus scan_ao_out]]
place_edge_pins $scan_ao south [expr {$clamp_x1 + 6.0}] $south_step M5

set ahb [list hclk hresetn scan_h_in scan_h_out hsel hready hwrite]
foreach port {htrans hsize hburst hprot haddr hwdata hreadyout hresp hrdata} {
  lappend ahb {*}[bus $port]
}
place_edge_pins $ahb south [expr {$clamp_x1 + 25.0}] $south_step M5
