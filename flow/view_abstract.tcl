source [file join [file dirname [info script]] plan.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set m7 [$tech findLayer M7]
set dbu [$block getDbUnitsPerMicron]

# M7 BANDS
# The bands stay open in the abstract for the routes above the block, so their
# blockages are taken out before it is written. M7 between the bands is the
# block's own, and is blocked whole, so that the top routes across the block in
# the bands alone.
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set bands {}
for {set x [expr {$die_x0 + $band_start}]} {$x + $band_width <= $die_x1} {set x [expr {$x + $band_pitch}]} {
  lappend bands [list [expr {round($x * $dbu)}] [expr {round(($x + $band_width) * $dbu)}]]
}
set die [$block getDieArea]
set strip_x0 [$die xMin]
foreach band [list {*}$bands [list [$die xMax] [$die xMax]]] {
  lassign $band band_x0 band_x1
  if {$band_x0 > $strip_x0} {
    odb::dbObstruction_create $block $m7 $strip_x0 [$die yMin] $band_x0 [$die yMax]
  }
  set strip_x0 $band_x1
}

# OPENINGS BELOW M7
# M1 to M6 are blocked whole but for an opening at each signal pin, so the top
# reaches the pins from the die's edge and crosses the block in the M7 bands
# alone. An opening is the pin grown by its layer's spacing to wide metal,
# since the obstruction around it is wide.
set lower_layers {M1 M2 M3 M4 M5 M6}
set openings [dict create]
foreach name $lower_layers {
  dict set openings $name {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ni $lower_layers} {
        continue
      }
      set length [expr {max([$box getDX], [$box getDY])}]
      set clearance [expr {max([$layer getSpacing], [$layer findV55Spacing [$die dx] $length])}]
      dict lappend openings [$layer getName] [list \
        [expr {max([$box xMin] - $clearance, [$die xMin])}] [expr {max([$box yMin] - $clearance, [$die yMin])}] \
        [expr {min([$box xMax] + $clearance, [$die xMax])}] [expr {min([$box yMax] + $clearance, [$die yMax])}]]
    }
  }
}

# Rectangles that fill a box but for the holes in it, in slabs across x. A
# rectangle grows through the slabs for as long as its span in y stays free.
proc fill_slabs {box holes} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set edges [list $box_x0 $box_x1]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set growing [dict create]
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_x0 <= $x0 && $hole_x1 >= $x1} {
        lappend spans [list $hole_y0 $hole_y1]
      }
    }
    set free {}
    set y $box_y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $box_y1} {
      lappend free [list $y $box_y1]
    }
    set next [dict create]
    foreach span $free {
      dict set next $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $x0}]
    }
    dict for {span start} $growing {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set growing $next
  }
  dict for {span start} $growing {
    lappend rects [list $start [lindex $span 0] $box_x1 [lindex $span 1]]
  }
  return $rects
}

proc swap_axes {rects} {
  return [lmap rect $rects {lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
}

# Each layer is filled in slabs across x and across y, and takes the fewer
# rectangles: across x for pins on the west and east edges, across y for the
# south edge.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set fills [dict create]
foreach name $lower_layers {
  set holes [dict get $openings $name]
  set across_x [fill_slabs $die_box $holes]
  set across_y [swap_axes [fill_slabs [lindex [swap_axes [list $die_box]] 0] [swap_axes $holes]]]
  if {[llength $across_y] < [llength $across_x]} {
    dict set fills $name $across_y
  } else {
    dict set fills $name $across_x
  }
}

set abstract $::env(VIEW_DIR)/smilax_bie.lef
write_abstract_lef $abstract

# The writer's own first line names the program and its build, so it is
# replaced by one that names the make target. Its M1 to M6 obstructions, which
# follow the block's shapes, give way to the filled layers.
set channel [open $abstract]
set written [read $channel]
close $channel
regsub {^#[^\n]*\n} $written "" written
set text ""
set section ""
set skip 0
set replaced 0
foreach line [split [string trimright $written \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set skip 0
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set skip [expr {$name in $lower_layers}]
    if {$skip && !$replaced} {
      foreach lower $lower_layers {
        append text "    LAYER $lower ;\n"
        foreach rect [dict get $fills $lower] {
          append text "     RECT  [join [lmap value $rect {format %.11g [expr {$value / double($dbu)}]}]] ;\n"
        }
      }
      set replaced 1
    }
  }
  if {!$skip} {
    append text $line\n
  }
}
if {!$replaced} {
  utl::error FLW 991 "the written abstract has no obstruction below M7"
}
set channel [open $abstract w]
puts -nonewline $channel "# Generated by make layout-views (tools/layout.mk) from the final layout.\n$text"
close $channel
set opening_count 0
set rect_count 0
foreach name $lower_layers {
  incr opening_count [llength [dict get $openings $name]]
  incr rect_count [llength [dict get $fills $name]]
}
utl::info FLW 992 "abstract blocks M1 to M6 whole but for $opening_count pin openings, in $rect_count rectangles"

# ABSTRACT AS WRITTEN
# Pin and obstruction rectangles in database units, by pin and layer.
set pins [dict create]
set obstructions [dict create]
set section ""
set layer ""
foreach line [split $text \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section pin
    set pin $name
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    set rect {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend rect [expr {round($value * $dbu)}]
    }
    if {$section eq "pin"} {
      dict lappend pins $pin [list $layer {*}$rect]
    } elseif {$section eq "obs"} {
      dict lappend obstructions $layer $rect
    }
  }
}

# OBSTRUCTIONS
# Every layer up to M7 is covered, and no M7 shape reaches into a band.
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructions $name]} {
    utl::error FLW 980 "the abstract has no obstruction on $name"
  }
}
set inside 0
foreach rect [dict get $obstructions M7] {
  lassign $rect x0 y0 x1 y1
  foreach band $bands {
    lassign $band band_x0 band_x1
    if {$x0 < $band_x1 && $x1 > $band_x0} {
      incr inside
    }
  }
}
if {$inside > 0} {
  utl::error FLW 981 "the abstract has $inside M7 shapes in the bands"
}
utl::info FLW 982 "abstract leaves [llength $bands] M7 bands open, with [llength [dict get $obstructions M7]] M7 obstructions outside them"

# SIGNAL PINS
# Each port's shapes are the layout's own, on its layer and at the die's edge.
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    utl::error FLW 983 "port $name has no pin in the abstract"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni [dict get $pins $name]} {
        utl::error FLW 984 "the abstract's pin $name lacks the layout's shape $shape"
      }
      if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
        utl::error FLW 985 "pin $name lies inside the die, off its edge"
      }
    }
  }
  incr signal_pins
}

# SUPPLY PINS
# Bumps stand on a 50 um grid for each supply, ground bumps offset by half a
# pitch both ways, anchored to the pipe-B fence as the grid script sets them.
# Every bump must find at least one M9 piece of its own net under it.
set fence [lindex [[$block findRegion PIPE_B] getBoundaries] 0]
set bump_pitch [expr {50 * $dbu}]
set bump_half [expr {8 * $dbu}]
set power_x0 [expr {([$fence xMax] + $bump_pitch / 2) % $bump_pitch}]
set power_y0 [expr {([$fence yMax] + $bump_pitch / 2) % $bump_pitch}]
set ground_x0 [expr {($power_x0 + $bump_pitch / 2) % $bump_pitch}]
set ground_y0 [expr {($power_y0 + $bump_pitch / 2) % $bump_pitch}]
set bumps [dict create VDD 0 VDD_SW 0 VSS 0]
set matched $bumps
foreach supply {VDD VDD_SW VSS} {
  if {![dict exists $pins $supply]} {
    utl::error FLW 986 "the abstract has no $supply pin"
  }
  foreach shape [dict get $pins $supply] {
    if {[lindex $shape 0] ne "M9"} {
      utl::error FLW 987 "supply pin $supply has a shape on [lindex $shape 0], not M9"
    }
  }
}
foreach {kind x0 y0} [list power $power_x0 $power_y0 ground $ground_x0 $ground_y0] {
  for {set x $x0} {$x + $bump_half <= [$die xMax]} {incr x $bump_pitch} {
    for {set y $y0} {$y + $bump_half <= [$die yMax]} {incr y $bump_pitch} {
      if {$x - $bump_half < [$die xMin] || $y - $bump_half < [$die yMin]} {
        continue
      }
      set over_fence [expr {$x - $bump_half >= [$fence xMin] && $x + $bump_half <= [$fence xMax] \
                            && $y - $bump_half >= [$fence yMin] && $y + $bump_half <= [$fence yMax]}]
      set supply [expr {$kind eq "ground" ? "VSS" : ($over_fence ? "VDD_SW" : "VDD")}]
      set pieces 0
      foreach shape [dict get $pins $supply] {
        lassign $shape layer sx0 sy0 sx1 sy1
        if {$sx0 >= $x - $bump_half && $sx1 <= $x + $bump_half && $sy0 >= $y - $bump_half && $sy1 <= $y + $bump_half} {
          incr pieces
        }
      }
      if {$pieces == 0} {
        utl::error FLW 988 "the $supply bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) has no M9 pin under it"
      }
      dict incr bumps $supply
      dict incr matched $supply $pieces
    }
  }
}
foreach supply {VDD VDD_SW VSS} {
  set stray [expr {[llength [dict get $pins $supply]] - [dict get $matched $supply]}]
  if {$stray != 0} {
    utl::error FLW 990 "$stray pieces of the $supply pin lie under no bump"
  }
}
utl::info FLW 989 "abstract has $signal_pins signal pins on the die's edge and supply pins on M9 under every bump:\
 [join [lmap supply {VDD VDD_SW VSS} {format "%s %d bumps, %d pieces" $supply [dict get $bumps $supply] [llength [dict get $pins $supply]]}] {; }]"
