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
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc inside {box area} {
  return [expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] \
                && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}]
}

proc overlaps {box area} {
  return [expr {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] \
                && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set region [$block findRegion PIPE_B]
if {$region eq "NULL"} {
  fail "no PIPE_B region"
  exit 1
}
set fence [lindex [$region getBoundaries] 0]
set fence_box [odb::Rect]
$fence_box init [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]

# UTILIZATION
# Standard cells and SRAMs over the core, taps and fillers left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization > 60.0} {
  fail [format "utilization %.1f%% leaves no room for the clock tree and hold buffers" $utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 1.2 || $aspect > 1.4} {
  fail [format "core aspect %.2f, planned 1.3 long east-west" $aspect]
}

# SRAMS
# Orientations keep the pins on a vertical edge, every SRAM of pipe B lies in
# the fence and every SRAM of pipe A in the east half, and banks face east.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  lappend srams $inst
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "$name orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[regexp {^u_pipe_b} $name] && ![inside $box $fence_box]} {
    fail "$name lies outside the pipe-B fence"
  }
  if {[regexp {^u_pipe_a} $name] && [$box xMin] < [$fence xMax]} {
    fail "$name lies west of the pipe-B fence's east edge"
  }
  if {[regexp {g_lane} $name] && [$inst getOrient] ni {MY R180}} {
    fail "$name has its pins facing west"
  }
  if {![inside $box $core]} {
    fail "$name reaches out of the core"
  }
}
foreach first $srams {
  foreach second $srams {
    if {$first ne $second && [overlaps [$first getBBox] [$second getBBox]]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# KEEP-OUTS
# No standard cell within 1 um of an SRAM, none across the fence edge.
set halo [expr {round(1.0 * $dbu)}]
set supplies [dict create VDD 0 VDD_SW 0]
set keep_out 0
set straddle 0
set wrong_supply 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set sram_box [$sram getBBox]
    if {[$box xMin] < [$sram_box xMax] + $halo && [$box xMax] > [$sram_box xMin] - $halo \
        && [$box yMin] < [$sram_box yMax] + $halo && [$box yMax] > [$sram_box yMin] - $halo} {
      incr keep_out
      if {$keep_out <= 5} {
        fail "[$inst getName] sits within 1 um of [$sram getName]"
      }
    }
  }

  # PIPE-B MEMBERS
  # A cell in the fence is on VDD_SW, any other cell on VDD, taps and fillers included.
  set in_fence [inside $box $fence_box]
  if {!$in_fence && [overlaps $box $fence_box]} {
    incr straddle
    fail "[$inst getName] straddles the fence edge"
  }
  set supply ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
    }
  }
  set expected [expr {$in_fence ? "VDD_SW" : "VDD"}]
  if {$supply ne $expected} {
    incr wrong_supply
    if {$wrong_supply <= 5} {
      fail "[$inst getName] is on '$supply', expected $expected"
    }
  } else {
    dict incr supplies $supply
  }
  if {[regexp {^\\?u_pipe_b[./]} [$inst getName]] && !$in_fence} {
    fail "[$inst getName] of pipe B lies outside the fence"
  }
}
puts "supplies: [dict get $supplies VDD] cells on VDD, [dict get $supplies VDD_SW] on VDD_SW"
if {$keep_out > 0} {
  fail "$keep_out cells within 1 um of an SRAM"
}
if {$wrong_supply > 0} {
  fail "$wrong_supply cells on the wrong supply"
}

# PINS
# Descriptor pins on the west edge, pipe A's above the fence, pipe B's beside
# it. Copy pins on the east edge, each lane's group within its bank's height,
# the groups apart. All other signal pins on the south edge. Signal pins on M4
# to M6 only.
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M4 M5 M6}} {
    fail "pin $name on $layer"
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[string match desc_* $name]} {
    set wanted west
  } elseif {[string match copy_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    fail "pin $name on the $side edge, planned $wanted"
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match desc_a_* $name] && $y < [$fence yMax]} {
    fail "pin $name is not in the north channel"
  }
  if {[string match desc_b_* $name] && $y > [$fence yMax]} {
    fail "pin $name is not beside pipe B"
  }
  if {[regexp {^copy_([ab])_(valid|ready|data)\[(\d+)\]$} $name -> pipe kind bit]} {
    set lane [expr {$kind eq "data" ? $bit / 384 : $bit}]
    dict lappend groups $pipe$lane $y
  }
}
set spans {}
foreach sram $srams {
  if {[regexp {u_pipe_([ab])[./]g_lane\[(\d)\]} [string map {\\ ""} [$sram getName]] -> pipe lane]} {
    set bank [$sram getBBox]
    set ys [lsort -integer [dict get $groups $pipe$lane]]
    set low [lindex $ys 0]
    set high [lindex $ys end]
    if {$low < [$bank yMin] || $high > [$bank yMax]} {
      fail "copy pins of pipe $pipe lane $lane span [microns $low] to [microns $high], bank [microns [$bank yMin]] to [microns [$bank yMax]]"
    }
    lappend spans [list $low $high $pipe$lane]
  }
}
set spans [lsort -integer -index 0 $spans]
for {set i 1} {$i < [llength $spans]} {incr i} {
  if {[lindex $spans $i 0] <= [lindex $spans [expr {$i - 1}] 1]} {
    fail "copy pin groups [lindex $spans [expr {$i - 1}] 2] and [lindex $spans $i 2] interleave"
  }
}

# ROUTING LAYERS AND M7 BANDS
# A third of the M7 tracks is blocked, in bands of equal width and pitch, and
# no supply wire or via of M7 enters a band.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set blocked 0
foreach band $bands {
  set blocked [expr {$blocked + [lindex $band 1] - [lindex $band 0]}]
}
set share [expr {100.0 * $blocked / [$die dx]}]
puts [format "M7 bands: %d, %.1f%% of the tracks" [llength $bands] $share]
if {$share < 30.0 || $share > 36.0} {
  fail [format "M7 bands block %.1f%% of the tracks, planned a third" $share]
}
set widths {}
set pitches {}
for {set i 0} {$i < [llength $bands]} {incr i} {
  lappend widths [expr {[lindex $bands $i 1] - [lindex $bands $i 0]}]
  if {$i > 0} {
    lappend pitches [expr {[lindex $bands $i 0] - [lindex $bands [expr {$i - 1}] 0]}]
  }
}
if {[llength [lsort -unique $widths]] > 1 || [llength [lsort -unique $pitches]] > 1} {
  fail "M7 bands are not evenly spaced"
}
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$m7 ni $layers} {
        continue
      }
      foreach band $bands {
        if {[$box xMin] < [lindex $band 1] && [$box xMax] > [lindex $band 0]} {
          fail "$net_name has M7 metal in a band at ([microns [$box xMin]], [microns [$box yMin]])"
          break
        }
      }
    }
  }
}

# BUMP MAP
# Bumps are block pins on M9, each on its own net's straps. Over the fence only
# VDD_SW and VSS, elsewhere only VDD and VSS, and each net's bumps 50 um apart.
foreach net_name {VDD VDD_SW VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no bumps for $net_name"
    continue
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  set count 0
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr count
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "bump pin of $net_name on [[$box getTechLayer] getName]"
      }
      set on_strap 0
      foreach strap $straps {
        if {[inside $box $strap]} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        fail "bump pin of $net_name at ([microns [$box xMin]], [microns [$box yMin]]) is on none of its straps"
      }
      if {$net_name eq "VDD_SW" && ![inside $box $fence_box]} {
        fail "VDD_SW bump at ([microns [$box xMin]], [microns [$box yMin]]) outside the fence"
      }
      if {$net_name eq "VDD" && [overlaps $box $fence_box]} {
        fail "VDD bump at ([microns [$box xMin]], [microns [$box yMin]]) over the fence"
      }
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Pins within one 16 um square belong to one bump. Bumps in a row, and the
  # rows, stand 50 um apart.
  set reach [expr {round(16.5 * $dbu)}]
  set clusters {}
  foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    set found -1
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cx0 cy0 cx1 cy1
      if {max($x1, $cx1) - min($x0, $cx0) <= $reach && max($y1, $cy1) - min($y0, $cy0) <= $reach} {
        lset clusters $i [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
        set found $i
        break
      }
    }
    if {$found < 0} {
      lappend clusters $box
    }
  }
  set bumps [llength $clusters]
  set centers {}
  foreach cluster $clusters {
    lassign $cluster x0 y0 x1 y1
    lappend centers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set tolerance [expr {6 * $dbu}]
  set rows {}
  foreach center [lsort -integer -index 1 $centers] {
    if {[llength $rows] > 0 && [lindex $center 1] - [lindex $rows end 0 1] <= $tolerance} {
      lset rows end [concat [lindex $rows end] [list $center]]
    } else {
      lappend rows [list $center]
    }
  }
  for {set i 0} {$i < [llength $rows]} {incr i} {
    set row [lsort -integer -index 0 [lindex $rows $i]]
    for {set j 1} {$j < [llength $row]} {incr j} {
      set step [expr {[lindex $row $j 0] - [lindex $row [expr {$j - 1}] 0]}]
      if {abs($step - 50 * $dbu) > $tolerance} {
        fail "$net_name bumps [microns $step] um apart in the row at [microns [lindex $row $j 1]]"
      }
    }
    if {$i > 0} {
      set step [expr {[lindex $rows $i 0 1] - [lindex $rows [expr {$i - 1}] 0 1]}]
      if {abs($step - 50 * $dbu) > $tolerance} {
        fail "$net_name bump rows [microns $step] um apart at [microns [lindex $rows $i 0 1]]"
      }
    }
  }
  puts "bumps: $bumps of $net_name, $count pins"
}

# SCAN CHAINS
# Of a scan-output gate's two inputs, the chain is the one that leads back,
# through single-input cells, to a scan flop's QN; the other is the enable.
proc chain_input {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set net [$pin getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [$net getFirstOutput]
      set cell [$driver getInst]
      if {[$cell findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        return [$pin getNet]
      }
      set inputs {}
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return NULL
}

# Each chain is traced back from its output port, through buffers, the pipe-B
# clamp and QN and SI of its flops, to the input port of the same index. It
# holds at most 500 flops, and all its flops share one supply: VDD_SW for pipe
# B's chains, VDD for the others.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(ao|b|h)_out(\[\d+\])?$} [$bterm getName] -> island index]} {
    continue
  }
  set name [$bterm getName]
  set wanted [expr {$island eq "b" ? "VDD_SW" : "VDD"}]
  set net [$bterm getNet]
  set flops 0
  set supplies {}
  set start ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set start [$port getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      incr flops
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "POWER" && [$pin getNet] ne "NULL"} {
          lappend supplies [[$pin getNet] getName]
        }
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } elseif {[regexp {u_iso_b|g_scan_(ao|h)} [$inst getName]]} {
      set net [chain_input $inst]
    } else {
      break
    }
  }
  if {$start ne [string map {_out _in} $name]} {
    fail "scan chain into $name does not start at its input port"
  }
  if {$flops > 500} {
    fail "scan chain into $name holds $flops flops, over 500"
  }
  foreach supply [lsort -unique $supplies] {
    if {$supply ne $wanted} {
      fail "scan chain into $name has flops on $supply"
    }
  }
  dict lappend chain_lengths $island $flops
}
if {[info exists chain_lengths]} {
  dict for {island lengths} $chain_lengths {
    puts "scan island $island: [llength $lengths] chains, [::tcl::mathfunc::max {*}$lengths] flops at most"
  }
} else {
  fail "no scan chains"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
