set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeram7_256x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed {}

proc result {item passed text} {
  global failed
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    lappend failed $item
  }
}

proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# FLOORPLAN CHECK
# Bumps, M7 band geometry, supplies, region membership and the utilization
# figure come from the floorplan check, run on the same DEF. Its failures are
# sorted to the items here, and any it leaves unsorted fail the last item.
set floorplan_status 0
if {[catch {exec timeout 900 openroad -no_init -exit [file dirname [info script]]/check_floorplan.tcl 2>@1} output]} {
  set floorplan_status 1
}
set floorplan_fails [dict create bumps {} region {} m7 {} other {}]
set utilization ""
set bumps {}
foreach line [split $output \n] {
  if {[regexp {^utilization ([\d.]+)%} $line -> value]} {
    set utilization $value
  } elseif {[regexp {^bumps: } $line]} {
    lappend bumps [string range $line 7 end]
  } elseif {[regexp {^FAIL (.*)$} $line -> message]} {
    if {[regexp {bump} $message]} {
      dict lappend floorplan_fails bumps $message
    } elseif {[regexp {fence|straddles|expected VDD|wrong supply} $message]} {
      dict lappend floorplan_fails region $message
    } elseif {[regexp {M7} $message]} {
      dict lappend floorplan_fails m7 $message
    } else {
      dict lappend floorplan_fails other $message
    }
  }
}
if {$floorplan_status && ![regexp {check_floorplan: \d+ failures} $output]} {
  dict lappend floorplan_fails other "the floorplan check did not finish: [lindex [split [string trim $output] \n] end]"
}

# SLVT SHARE
# At most 32% of the standard cells, taps, fillers and decaps aside.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result "SLVT share" [expr {$cells > 0 && $share <= 32.0}] [format "%d of %d cells, %.1f%% (at most 32%%)" $slvt $cells $share]

# UTILIZATION
# Standard cells and SRAMs over the core, held to 52% within two points.
if {$utilization eq ""} {
  result utilization 0 "no figure from the floorplan check"
} else {
  result utilization [expr {$utilization >= 50.0 && $utilization <= 54.0}] "$utilization% (50% to 54%)"
}

# OUTLINE
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result "outline aspect" [expr {$aspect >= 1.25 && $aspect <= 1.35}] \
  [format "die %.3f x %.3f um, %.3f:1 (1.25 to 1.35)" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]

# BUMPS
set messages [dict get $floorplan_fails bumps]
if {[llength $bumps] == 0} {
  lappend messages "no bump count from the floorplan check"
}
result bumps [expr {[llength $messages] == 0}] [join [concat $bumps $messages] "; "]

# M7 RESERVATION
# A third of the M7 tracks lie in the blocked bands, and no signal wire or via
# of ours touches M7 in a band.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
# A routed DEF may come without the blockages, which only steer our router, and
# then the bands are laid out again from the plan's geometry.
set band_source "blockages"
if {[llength $bands] == 0} {
  set band_source "the plan"
  set plan [open [file dirname [info script]]/../flow/plan.tcl]
  set geometry [dict create]
  foreach line [split [read $plan] \n] {
    if {[regexp {^set (band_start|band_pitch|band_width) (.*)$} $line -> name value]} {
      dict set geometry $name [subst $value]
    }
  }
  close $plan
  if {[dict size $geometry] == 3} {
    set die_x0 [expr {double([[$block getDieArea] xMin]) / $dbu}]
    set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
    for {set x [expr {$die_x0 + [dict get $geometry band_start]}]} \
        {$x + [dict get $geometry band_width] <= $die_x1} {set x [expr {$x + [dict get $geometry band_pitch]}]} {
      lappend bands [list [expr {round($x * $dbu)}] [expr {round(($x + [dict get $geometry band_width]) * $dbu)}]]
    }
  }
}
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m7} {
    set tracks [concat $tracks [$grid getGridX]]
  }
}
set blocked 0
foreach track $tracks {
  foreach band $bands {
    if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
      incr blocked
      break
    }
  }
}
set messages {}
foreach message [dict get $floorplan_fails m7] {
  if {$band_source eq "blockages" || ![regexp {^M7 bands (block|are not evenly)} $message]} {
    lappend messages $message
  }
}
set track_share [expr {[llength $tracks] ? 100.0 * $blocked / [llength $tracks] : 0.0}]
if {$track_share < 30.0 || $track_share > 36.0} {
  lappend messages [format "%.1f%% of the M7 tracks in bands" $track_share]
}

proc in_band {low high} {
  global bands
  foreach band $bands {
    if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}

set half_width [expr {[$m7 getWidth] / 2}]
set routed 0
set on_m7 0
set intruders 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set hit 0
  set uses_m7 0
  while {!$hit} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                      $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[$decoder getLayer] eq $m7} {
        set uses_m7 1
        set low [lindex $point 0]
        set high $low
        if {$previous ne ""} {
          set low [expr {min($low, [lindex $previous 0])}]
          set high [expr {max($high, [lindex $previous 0])}]
        }
        set hit [in_band [expr {$low - $half_width}] [expr {$high + $half_width}]]
      }
      set previous $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA] && $previous ne ""} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$m7 in [list [$via getBottomLayer] [$via getTopLayer]]} {
        set uses_m7 1
        set hit [in_band [expr {[lindex $previous 0] - $half_width}] [expr {[lindex $previous 0] + $half_width}]]
      }
    }
  }
  incr on_m7 $uses_m7
  if {$hit} {
    incr intruders
    if {$intruders <= 5} {
      lappend messages "net [$net getName] has M7 metal in a band"
    }
  }
}
if {$intruders > 5} {
  lappend messages "$intruders nets in all have M7 metal in a band"
}

# The floorplan check looks at the supplies only within blockages.
if {$band_source eq "the plan"} {
  foreach net_name {VDD VDD_SW VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        if {$m7 in $layers && [in_band [$box xMin] [$box xMax]]} {
          lappend messages "$net_name has M7 metal in a band at [expr {double([$box xMin]) / $dbu}] um"
          break
        }
      }
    }
  }
}
set summary [format "%d bands from %s, %d of %d tracks (%.1f%%)" [llength $bands] $band_source $blocked \
  [llength $tracks] $track_share]
if {$routed == 0} {
  append summary ", no routed nets, so wires are not checked"
} else {
  append summary ", $routed routed nets checked, $on_m7 of them on M7"
}
result "M7 reservation" [expr {[llength $messages] == 0}] [join [concat [list $summary] $messages] "; "]

# CLAMPS
# The planned AND cells in u_iso_b (826, or CHECK_CLAMPS), each outside the
# pipe-B fence and on VDD.
set planned_clamps 826
if {[info exists ::env(CHECK_CLAMPS)] && $::env(CHECK_CLAMPS) ne ""} {
  set planned_clamps $::env(CHECK_CLAMPS)
}
set region [$block findRegion PIPE_B]
set fence ""
if {$region ne "NULL" && [llength [$region getBoundaries]] > 0} {
  set fence [lindex [$region getBoundaries] 0]
}

proc in_fence {inst} {
  global fence
  set box [$inst getBBox]
  return [expr {$fence ne "" && [$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin] \
                && [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]}]
}

set clamps 0
set messages {}
if {$fence eq ""} {
  lappend messages "no PIPE_B region"
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_iso_b\.} $name] || ![regexp {^AND} [[$inst getMaster] getName]]} {
    continue
  }
  incr clamps
  if {[in_fence $inst] && [llength $messages] < 5} {
    lappend messages "$name lies in the pipe-B fence"
  }
  if {[supply_of $inst] ne "VDD" && [llength $messages] < 5} {
    lappend messages "$name is on '[supply_of $inst]'"
  }
}
if {$clamps != $planned_clamps} {
  lappend messages "$clamps clamps, planned $planned_clamps"
}
result clamps [expr {[llength $messages] == 0}] [join [concat [list "$clamps AND cells in u_iso_b"] $messages] "; "]

# REGION MEMBERSHIP
# The floorplan check places every standard cell of u_pipe_b in the fence on
# VDD_SW. The pipe-B SRAMs must also be on VDD_SW.
set messages [dict get $floorplan_fails region]
set srams 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [regexp {^u_pipe_b\.} $name]} {
    incr srams
    if {[supply_of $inst] ne "VDD_SW"} {
      lappend messages "$name is on '[supply_of $inst]'"
    }
  }
}
if {$srams == 0} {
  lappend messages "no pipe-B SRAM"
}
result "pipe-B region" [expr {[llength $messages] == 0}] \
  [join [concat [list "$srams SRAMs of pipe B on VDD_SW, cells in the fence on VDD_SW"] $messages] "; "]

# CELLS ADDED BY THE LAYOUT
# Every standard cell that the synthesized netlist does not name was added by
# the flow: scan, port buffers, repair, the clock tree, an ECO, taps, fill. Each
# is counted by the supply of the region it sits in, and must be on it.
if {![info exists ::env(SYNTH_NETLIST)] || ![file readable $::env(SYNTH_NETLIST)]} {
  result "added cells" 0 "no synthesized netlist to compare with (SYNTH_NETLIST)"
} else {
  set channel [open $::env(SYNTH_NETLIST)]
  set synthesized [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+[A-Za-z0-9_]+_ASAP7_75t_[RLS]+\s+\\?(\S+)\s*\(} $line -> name]} {
      dict set synthesized $name 1
    }
  }
  close $channel
  set fence_region [$block findRegion PIPE_B]
  set counts [dict create VDD_SW 0 VDD 0 wrong 0]
  set kinds [dict create]
  set physical 0
  set messages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock] || [dict exists $synthesized $name]} {
      continue
    }
    set box [$inst getBBox]
    set in_fence [expr {$fence_region ne "NULL" && [llength [$fence_region getBoundaries]] > 0
                        && [$box xMin] >= [[lindex [$fence_region getBoundaries] 0] xMin]
                        && [$box xMax] <= [[lindex [$fence_region getBoundaries] 0] xMax]
                        && [$box yMin] >= [[lindex [$fence_region getBoundaries] 0] yMin]
                        && [$box yMax] <= [[lindex [$fence_region getBoundaries] 0] yMax]}]
    set wanted [expr {$in_fence ? "VDD_SW" : "VDD"}]
    if {[supply_of $inst] eq $wanted} {
      dict incr counts $wanted
    } else {
      dict incr counts wrong
      if {[llength $messages] < 5} {
        lappend messages "$name ([$master getName]) is on '[supply_of $inst]', expected $wanted"
      }
    }
    regsub {_ASAP7_75t_[RLS]+$} [$master getName] "" cell
    regsub {x[0-9p]+(_.*)?$} $cell "" cell
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      incr physical
    } else {
      dict incr kinds $cell
    }
  }
  set synth_count [dict size $synthesized]
  if {$synth_count == 0} {
    lappend messages "no cell found in $::env(SYNTH_NETLIST)"
  }
  set top {}
  foreach {cell count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 11] {
    lappend top "$cell $count"
  }
  result "added cells" [expr {[llength $messages] == 0}] \
    [join [concat [list [format "%d cells added to the %d synthesized: %d in the fence on VDD_SW, %d outside on VDD, %d on the wrong supply; %d taps, fillers and decaps among them; logic cells most added: %s" \
                          [expr {[dict get $counts VDD_SW] + [dict get $counts VDD] + [dict get $counts wrong]}] \
                          $synth_count [dict get $counts VDD_SW] [dict get $counts VDD] [dict get $counts wrong] \
                          $physical [join $top ", "]]] $messages] "; "]
}

# OTHER FLOORPLAN ITEMS
set messages [dict get $floorplan_fails other]
result "floorplan check" [expr {[llength $messages] == 0}] \
  [join [concat [list "pins, SRAMs, keep-outs, core aspect and chains"] [lrange $messages 0 9]] "; "]

if {[llength $failed] > 0} {
  puts "check_targets: failed: [join $failed {, }]"
  exit 1
}
puts "check_targets: passed"
