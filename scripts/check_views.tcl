set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach name {VIEW_LEFS VIEW_SUPPLY_LAYER VIEW_NETLIST VIEW_ABSTRACT VIEW_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [list {*}$::env(VIEW_LEFS) $::env(VIEW_NETLIST) $::env(VIEW_ABSTRACT) {*}$::env(VIEW_LIBERTY)] {
  if {![file readable $file]} {
    puts "FAIL: $file is missing or unreadable"
    exit 1
  }
}

# Bits by name with their direction, and buses by name with their width.
proc add_bit {ports name direction} {
  upvar $ports table
  dict set table bits $name [string tolower $direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    set indices {}
    if {[dict exists $table buses $bus]} {
      set indices [dict get $table buses $bus]
    }
    dict set table buses $bus [lappend indices $index]
  }
}

proc bus_widths {ports} {
  set widths [dict create]
  if {[dict exists $ports buses]} {
    dict for {bus indices} [dict get $ports buses] {
      set indices [lsort -integer $indices]
      dict set widths $bus [format "%d (%d to %d)" [llength $indices] [lindex $indices 0] [lindex $indices end]]
    }
  }
  return $widths
}

proc compare {view ports reference} {
  set bits [dict get $ports bits]
  set expected [dict get $reference bits]
  dict for {name direction} $expected {
    if {![dict exists $bits $name]} {
      fail "$view: port $name ($direction) is missing"
    } elseif {[dict get $bits $name] ne $direction} {
      fail "$view: port $name is [dict get $bits $name], the netlist has $direction"
    }
  }
  dict for {name direction} $bits {
    if {![dict exists $expected $name]} {
      fail "$view: port $name ($direction) is not in the netlist"
    }
  }
  set widths [bus_widths $ports]
  dict for {bus width} [bus_widths $reference] {
    if {![dict exists $widths $bus]} {
      fail "$view: bus $bus is missing"
    } elseif {[dict get $widths $bus] ne $width} {
      fail "$view: bus $bus is [dict get $widths $bus] bits wide, the netlist has $width"
    }
  }
  puts "$view: [dict size $bits] port bits, [dict size $widths] buses"
}

# NETLIST
set lefs $::env(VIEW_LEFS)
foreach lef $lefs {
  read_lef $lef
}
# The netlist is linked for its ports alone, so cells without timing are expected.
suppress_message ORD 2011
read_verilog $::env(VIEW_NETLIST)
link_design smilax_bie
set netlist [dict create bits {} buses {}]
foreach bterm [[ord::get_db_block] getBTerms] {
  add_bit netlist [$bterm getName] [$bterm getIoType]
}
puts "netlist: [dict size [dict get $netlist bits]] port bits, [dict size [bus_widths $netlist]] buses"

# ABSTRACT
# Signal pins lie on the edge, on a layer that runs across it; supply pins lie
# on the layer under the bumps alone.
set top_layer $::env(VIEW_SUPPLY_LAYER)
set abstract $::env(VIEW_ABSTRACT)
read_lef $abstract
set master [[ord::get_db] findMaster smilax_bie]
if {$master eq "NULL"} {
  fail "$abstract: no macro smilax_bie"
} else {
  set width [$master getWidth]
  set height [$master getHeight]
  set ports [dict create bits {} buses {}]
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      fail "$abstract: pin $name has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fail "$abstract: supply pin $name has a shape on [[$box getTechLayer] getName], not $top_layer"
        }
      }
      continue
    }
    add_bit ports $name [$mterm getIoType]
    set on_edge 0
    foreach box $boxes {
      set direction [[$box getTechLayer] getDirection]
      if {([$box xMin] == 0 || [$box xMax] == $width) && $direction eq "HORIZONTAL"} {
        set on_edge 1
      }
      if {([$box yMin] == 0 || [$box yMax] == $height) && $direction eq "VERTICAL"} {
        set on_edge 1
      }
    }
    if {!$on_edge} {
      fail "$abstract: pin $name has no shape on an edge on a layer that crosses it"
    }
  }
  foreach supply {VDD VDD_SW VSS} {
    if {$supply ni $supplies} {
      fail "$abstract: supply pin $supply is missing"
    }
  }
  compare $abstract $ports $netlist
}

# OBSTRUCTIONS BELOW M7
# The top crosses the block in the M7 bands alone. On M1 to M6 the obstructions
# and the openings at the signal pins must cover the outline, and no
# obstruction may reach into an opening. An opening is the pin grown by its
# layer's spacing to wide metal, as the abstract's writer grows it.
proc read_obstructions {abstract} {
  set channel [open $abstract]
  set lines [split [read $channel] \n]
  close $channel
  set obstructions [dict create]
  set section ""
  set layer ""
  set found 0
  set number 0
  foreach line $lines {
    incr number
    if {$section eq ""} {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
        incr found
      }
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]
              && [string is double $x0] && [string is double $y0] && [string is double $x1] && [string is double $y1]} {
      if {$layer eq ""} {
        fail "$abstract: line $number: RECT before any LAYER in OBS"
      }
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne ""} {
      fail "$abstract: line $number: unparsed line in OBS: [string trim $line]"
    }
  }
  if {$found == 0} {
    fail "$abstract: no OBS section"
  } elseif {$found > 1} {
    fail "$abstract: $found OBS sections"
  } elseif {$section ne ""} {
    fail "$abstract: the OBS section has no END"
  }
  return $obstructions
}

# Parts of a box that no rectangle covers, in slabs across x. A part grows
# through the slabs for as long as its span in y stays open.
proc uncovered {box rects} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set edges [list $box_x0 $box_x1]
  set inside {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $box_x0)}]
    set y0 [expr {max($y0, $box_y0)}]
    set x1 [expr {min($x1, $box_x1)}]
    set y1 [expr {min($y1, $box_y1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend inside [list $x0 $y0 $x1 $y1]
      lappend edges $x0 $x1
    }
  }
  set edges [lsort -integer -unique $edges]
  set inside [lsort -integer -index 0 $inside]
  set next 0
  set active {}
  set parts {}
  set growing [dict create]
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    while {$next < [llength $inside] && [lindex $inside $next 0] <= $x0} {
      lappend active [lindex $inside $next]
      incr next
    }
    set active [lmap rect $active {if {[lindex $rect 2] > $x0} {set rect} else continue}]
    set open {}
    set y $box_y0
    foreach rect [lsort -integer -index 1 $active] {
      lassign $rect - y0 - y1
      if {$y0 > $y} {
        lappend open [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $box_y1} {
      lappend open [list $y $box_y1]
    }
    set still [dict create]
    foreach span $open {
      dict set still $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $x0}]
    }
    dict for {span start} $growing {
      if {![dict exists $still $span]} {
        lappend parts [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set growing $still
  }
  dict for {span start} $growing {
    lappend parts [list $start [lindex $span 0] $box_x1 [lindex $span 1]]
  }
  return $parts
}

proc microns {rect} {
  global dbu
  lassign [lmap value $rect {expr {$value / double($dbu)}}] x0 y0 x1 y1
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" $x0 $y0 $x1 $y1]
}

set report_limit 10
if {$master ne "NULL"} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lower_layers {M1 M2 M3 M4 M5 M6}
  set outline [list 0 0 $width $height]
  set failures_before $failures
  set obstructions [read_obstructions $abstract]
  set openings [dict create]
  foreach name $lower_layers {
    dict set openings $name {}
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni $lower_layers} {
          continue
        }
        set length [expr {max([$box getDX], [$box getDY])}]
        set clearance [expr {max([$layer getSpacing], [$layer findV55Spacing $width $length])}]
        dict lappend openings [$layer getName] [list [$mterm getName] \
          [expr {max([$box xMin] - $clearance, 0)}] [expr {max([$box yMin] - $clearance, 0)}] \
          [expr {min([$box xMax] + $clearance, $width)}] [expr {min([$box yMax] + $clearance, $height)}]]
      }
    }
  }
  set pin_openings 0
  set obstruction_count 0
  foreach name $lower_layers {
    if {![dict exists $obstructions $name]} {
      fail "$abstract: no obstruction on $name"
      continue
    }
    set rects {}
    foreach rect [dict get $obstructions $name] {
      lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
      lappend rects [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
    set holes [lmap opening [dict get $openings $name] {lrange $opening 1 4}]
    incr pin_openings [llength $holes]
    incr obstruction_count [llength $rects]

    # Gaps away from the pins
    set gaps [uncovered $outline [concat $rects $holes]]
    foreach gap [lrange $gaps 0 [expr {$report_limit - 1}]] {
      fail "$abstract: $name is open from [microns $gap], away from every pin"
    }
    if {[llength $gaps] > $report_limit} {
      fail "$abstract: $name has [expr {[llength $gaps] - $report_limit}] more openings away from the pins"
    }

    # Obstructions in the openings, found through 2 um columns
    set column [expr {2 * $dbu}]
    set columns [dict create]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      for {set index [expr {$x0 / $column}]} {$index * $column < $x1} {incr index} {
        dict lappend columns $index $rect
      }
    }
    set blocked 0
    foreach opening [dict get $openings $name] {
      lassign $opening pin x0 y0 x1 y1
      set overlap {}
      for {set index [expr {$x0 / $column}]} {$index * $column < $x1} {incr index} {
        if {![dict exists $columns $index]} {
          continue
        }
        foreach rect [dict get $columns $index] {
          lassign $rect ox0 oy0 ox1 oy1
          if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            set overlap [list [expr {max($ox0, $x0)}] [expr {max($oy0, $y0)}] [expr {min($ox1, $x1)}] [expr {min($oy1, $y1)}]]
            break
          }
        }
        if {$overlap ne ""} {
          break
        }
      }
      if {$overlap ne ""} {
        if {$blocked < $report_limit} {
          fail "$abstract: the opening of pin $pin on $name is obstructed from [microns $overlap]"
        }
        incr blocked
      }
    }
    if {$blocked > $report_limit} {
      fail "$abstract: [expr {$blocked - $report_limit}] more pin openings on $name are obstructed"
    }
  }
  if {$failures == $failures_before} {
    puts "$abstract: $obstruction_count obstructions on M1 to M6 cover the outline but for $pin_openings pin openings"
  }
}

# TIMING VIEWS
# Each file brings a library of its own, which holds the cell read from it.
set libraries {}
foreach liberty $::env(VIEW_LIBERTY) {
  if {[catch {read_liberty $liberty} message]} {
    fail "$liberty: $message"
    continue
  }
  set cell ""
  foreach candidate [get_lib_cells -quiet */smilax_bie] {
    set library [[$candidate liberty_library] name]
    if {$library ni $libraries} {
      lappend libraries $library
      set cell $candidate
    }
  }
  if {$cell eq ""} {
    fail "$liberty: no cell smilax_bie"
    continue
  }
  set ports [dict create bits {} buses {}]
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        add_bit ports [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      add_bit ports [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  foreach supply {VDD VDD_SW VSS} {
    if {$supply ni $supplies} {
      fail "$liberty: supply pin $supply is missing"
    }
  }
  compare $liberty $ports $netlist
}

if {$failures > 0} {
  puts "views check failed: $failures findings"
  exit 1
}
puts "views check: every view agrees with the netlist"
