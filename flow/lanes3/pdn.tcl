source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. domain.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
# The rules are cleared once used: a later global_connect would put pipe B on
# VDD again, so later steps connect new cells with connect_supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
clear_global_connect
set vdd_sw [odb::dbNet_create $block VDD_SW]
$vdd_sw setSpecial
$vdd_sw setSigType POWER
connect_supplies

# STANDARD-CELL GRIDS
# Both domains get the same grid, aligned to the die so that their straps meet
# at the fence. M7 straps sit in the open part of every M7 band period, so the
# stacked vias from M6 to M8 stay out of the bands.
set m7_start [expr {$band_start + $band_width + 4.16}]
set top_pitch 6.0
set top_start 2.0

proc aligned {start area_start pitch} {
  return [expr {fmod($start - $area_start + 100 * $pitch, $pitch)}]
}

proc add_grid {grid domain area} {
  upvar band_pitch band_pitch m7_start m7_start top_pitch top_pitch top_start top_start dbu dbu
  set x0 [expr {[$area xMin] / double($dbu)}]
  set y0 [expr {[$area yMin] / double($dbu)}]
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 7.776 -pitch $band_pitch \
    -offset [aligned $m7_start $x0 $band_pitch]
  add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 1.0 -pitch $top_pitch \
    -offset [aligned $top_start $y0 $top_pitch]
  add_pdn_stripe -grid $grid -layer M9 -width 2.0 -spacing 1.0 -pitch $top_pitch \
    -offset [aligned $top_start $x0 $top_pitch]
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# SRAM GRIDS
# M5 straps cross each SRAM's M4 supply stripes and meet M6. The grid takes
# plain names, so the SRAMs lose their brackets while it is built.
proc add_sram_grid {grid names} {
  define_pdn_grid -name $grid -macro -instances $names -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

set srams [dict create a {} b {}]
set renamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set plain [string map {\\ "" [ _ ] _} $name]
    $inst rename $plain
    lappend renamed $inst $name
    dict lappend srams [expr {[regexp {^u_pipe_b} $plain] ? "b" : "a"}] $plain
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PIPE_B -region PIPE_B -power VDD_SW -ground VSS
add_grid core CORE [$block getCoreArea]
add_grid pipe_b PIPE_B [lindex [[$block findRegion PIPE_B] getBoundaries] 0]
add_sram_grid srams_a [dict get $srams a]
pdngen

# BRIDGES
# The fence cuts both grids' M8 and M9 straps. Where a VSS strap of one grid
# stops short of its twin in the other, a piece of the same width joins them,
# so that VSS is one net in metal.
set vss [$block findNet VSS]
set vss_wire [lindex [$vss getSWires] 0]
set bridges 0
foreach layer_name {M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set straps {}
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set gap_limit [expr {round(12.0 * $dbu)}]
  foreach first $straps {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $straps {
      lassign $second bx0 by0 bx1 by1
      if {$layer_name eq "M9" && $ax0 == $bx0 && $ax1 == $bx1 && $by0 > $ay1 && $by0 - $ay1 < $gap_limit} {
        odb::dbSBox_create $vss_wire $layer $ax0 $ay1 $ax1 $by0 STRIPE
        incr bridges
      }
      if {$layer_name eq "M8" && $ay0 == $by0 && $ay1 == $by1 && $bx0 > $ax1 && $bx0 - $ax1 < $gap_limit} {
        odb::dbSBox_create $vss_wire $layer $ax1 $ay0 $bx0 $ay1 STRIPE
        incr bridges
      }
    }
  }
}
if {$bridges == 0} {
  utl::error FLW 915 "no VSS strap crosses the fence, so VSS would be two nets"
}
utl::info FLW 914 "$bridges VSS bridges across the fence"


# PIPE-B SRAM GRIDS
# Grids of a region domain leave out its SRAMs, so the pipe-B SRAMs get theirs
# in a second pass, on a domain of VDD_SW over the whole core.
pdngen -reset
set_voltage_domain -name CORE -power VDD_SW -ground VSS
add_sram_grid srams_b [dict get $srams b]
pdngen

foreach {inst name} $renamed {
  $inst rename $name
}

# Both passes are built, and the stock step's own pdngen call finds no grid left to build.
pdngen -reset

# BUMPS
# Bumps stand on a 50 um grid for each supply, ground bumps offset by half a
# pitch both ways, and ground rows and columns lie on the fence's north and east
# edges, so that no power bump straddles the fence. A power bump over the fence
# feeds VDD_SW. Each bump is a 16 um pad, and its block pins are the pieces of
# its net's M9 straps under it.
set m9 [[ord::get_db_tech] findLayer M9]
set fence [lindex [[$block findRegion PIPE_B] getBoundaries] 0]
set die [$block getDieArea]
set bump_pitch [expr {50 * $dbu}]
set bump_half [expr {8 * $dbu}]
set power_x0 [expr {([$fence xMax] + $bump_pitch / 2) % $bump_pitch}]
set power_y0 [expr {([$fence yMax] + $bump_pitch / 2) % $bump_pitch}]
set bumps {}
foreach {net_name x0 y0} [list power $power_x0 $power_y0 \
    VSS [expr {($power_x0 + $bump_pitch / 2) % $bump_pitch}] [expr {($power_y0 + $bump_pitch / 2) % $bump_pitch}]] {
  for {set x $x0} {$x + $bump_half <= [$die xMax]} {incr x $bump_pitch} {
    for {set y $y0} {$y + $bump_half <= [$die yMax]} {incr y $bump_pitch} {
      if {$x - $bump_half < [$die xMin] || $y - $bump_half < [$die yMin]} {
        continue
      }
      set inside [expr {$x - $bump_half >= [$fence xMin] && $x + $bump_half <= [$fence xMax] \
                        && $y - $bump_half >= [$fence yMin] && $y + $bump_half <= [$fence yMax]}]
      if {$net_name eq "VSS"} {
        lappend bumps VSS $x $y
      } else {
        lappend bumps [expr {$inside ? "VDD_SW" : "VDD"}] $x $y
      }
    }
  }
}

# The fence's north edge cuts pipe B's M9 straps at its last M8 strap, 4.6 um
# below the edge, and the core grid has no M9 strap over the north channel, so
# a ground bump on that edge would land on a fifth of its pad. Its straps
# are carried on to the pad's top edge.
set m9_boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend m9_boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set extended 0
foreach {net_name x y} $bumps {
  if {$net_name ne "VSS"} {
    continue
  }
  set pad_top [expr {min($y + $bump_half, [$die yMax])}]
  foreach strap $m9_boxes {
    lassign $strap net x0 y0 x1 y1
    if {$net ne $vss || $x1 <= $x - $bump_half || $x0 >= $x + $bump_half || $y1 <= $y - $bump_half || $y1 >= $y} {
      continue
    }
    set blocked 0
    foreach other $m9_boxes {
      lassign $other other_net ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy1 > $y1 && $oy0 < $pad_top} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      odb::dbSBox_create $vss_wire $m9 $x0 $y1 $x1 $pad_top STRIPE
      incr extended
    }
  }
}
utl::info FLW 916 "$extended VSS straps carried on under bumps on the fence's edge"

foreach {net_name x y} $bumps {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set x0 [expr {max([$box xMin], $x - $bump_half)}]
      set x1 [expr {min([$box xMax], $x + $bump_half)}]
      set y0 [expr {max([$box yMin], $y - $bump_half)}]
      set y1 [expr {min([$box yMax], $y + $bump_half)}]
      if {$x0 < $x1 && $y0 < $y1} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
