# SPARE CELLS
# The spare groups of release 1.1, placed by a layout's own flow once its cells
# have their first places, so that a layout built from synthesis can take metal
# fixes too. Groups of gates with their inputs tied low through the group's own
# tie cell, spread over the logic of each domain in proportion to its cells in
# an 8 x 8 grid. The synthesis-only mux has no cell in the kit, so the group
# holds an AO22 that makes one with the group's inverter. The flop's clock is
# tied low too. The detailed placer legalizes them with the rest.
#
# The gates and tie nets are kept by dont_touch from here on, so that repair
# neither sizes them nor gives each tied input a tie cell of its own; the flops
# only once the tree stands (keep_spare_flops), since the tree builder stops on
# a kept flop.
source [file join [file dirname [info script]] domain.tcl]
source [file join [file dirname [info script]] cells.tcl]

proc spare_inside_fence {x y} {
  set fence [lindex [[[ord::get_db_block] findRegion PIPE_B] getBoundaries] 0]
  set margin 2000
  set x [expr {min(max($x, [$fence xMin] + $margin), [$fence xMax] - $margin)}]
  set y [expr {min(max($y, [$fence yMin] + $margin), [$fence yMax] - $margin)}]
  return [list $x $y]
}

proc create_spares {spare_groups with_flop list_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set pipe_b [$block findGroup PIPE_B]
  set vss [$block findNet VSS]
  set kinds {
    {tie TIELOx1_ASAP7_75t_R} {nand2 NAND2x1_ASAP7_75t_R} {nor2 NOR2x1_ASAP7_75t_R}
    {inv INVx1_ASAP7_75t_R} {inv2 INVx2_ASAP7_75t_R} {aoi21 AOI21x1_ASAP7_75t_R}
    {oai21 OAI21x1_ASAP7_75t_R} {ao22 AO22x1_ASAP7_75t_R} {buf BUFx2_ASAP7_75t_R}
  }
  if {$with_flop} {
    lappend kinds {sdff SDFHx1_ASAP7_75t_R}
  }

  # Cells of each domain by bin, with their centre.
  set core [$block getCoreArea]
  set bins 8
  set counts [dict create]
  set sum_x [dict create]
  set sum_y [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($bins - 1, ($x - [$core xMin]) * $bins / [$core dx])}]
    set row [expr {min($bins - 1, ($y - [$core yMin]) * $bins / [$core dy])}]
    set domain [expr {[$inst getGroup] eq $pipe_b ? "b" : "ao"}]
    set key [list $domain $column $row]
    dict incr counts $key
    dict incr sum_x $key $x
    dict incr sum_y $key $y
  }
  set total 0
  dict for {key count} $counts {
    incr total $count
  }

  set spares 0
  set created {}
  set spare_list {}
  set index [dict create ao 0 b 0]
  set remainder 0.0
  foreach key [lsort [dict keys $counts]] {
    set share [expr {$remainder + double([dict get $counts $key]) * $spare_groups / $total}]
    set groups [expr {int($share)}]
    set remainder [expr {$share - $groups}]
    lassign $key domain column row
    set count [dict get $counts $key]
    set center_x [expr {round([dict get $sum_x $key] / double($count))}]
    set center_y [expr {round([dict get $sum_y $key] / double($count))}]
    for {set group 0} {$group < $groups} {incr group} {
      set x [expr {round($center_x + ($group - ($groups - 1) / 2.0) * 6000)}]
      set y $center_y
      if {$domain eq "b"} {
        lassign [spare_inside_fence $x $y] x y
      } else {
        lassign [outside_fence $x $y] x y
      }
      set name spare_${domain}_[format %02d [dict get $index $domain]]
      dict incr index $domain
      set tie_net ""
      foreach kind $kinds {
        lassign $kind suffix cell
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$suffix]
        if {$inst eq "NULL"} {
          utl::error FLW 980 "spares: cannot create ${name}_$suffix"
        }
        if {$domain eq "b"} {
          $pipe_b addInst $inst
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
            $iterm connect $vss
          }
        }
        if {$suffix eq "tie"} {
          set tie_net [odb::dbNet_create $block ${name}_tie_L]
          [$inst findITerm L] connect $tie_net
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
              $iterm connect $tie_net
            }
          }
        }
        lappend created $inst
        incr spares
      }
      $tie_net setDoNotTouch 1
      lappend spare_list [list $name $domain [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  connect_supplies
  foreach inst $created {
    if {![string match *_sdff [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }

  set channel [open $list_file w]
  puts $channel "# spare group, domain, x and y in um, as first placed"
  foreach entry $spare_list {
    puts $channel [join $entry " "]
  }
  close $channel
  utl::info FLW 981 "spares: [llength $spare_list] spare groups, $spares spare cells"
}

# The spare flops are kept once the tree stands.
proc keep_spare_flops {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(ao|b)_\d+_sdff$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  utl::info FLW 982 "spares: $kept spare flops kept by dont_touch"
}
