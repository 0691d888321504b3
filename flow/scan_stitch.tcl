proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_driver {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return [$net get1stBTerm]
    }
    set inputs [scan_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Returns the clock port and the clock gates passed, nearest the flop first.
proc scan_clock_path {net} {
  set gates {}
  while {1} {
    set driver [scan_driver $net]
    if {$driver == "NULL" || [$driver getObjectType] != $::odb::dbITermObj ||
        [[$driver getMTerm] getName] ne "GCLK"} {
      break
    }
    lappend gates [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  set root ""
  if {$driver != "NULL" && [$driver getObjectType] == $::odb::dbBTermObj} {
    set root [$driver getName]
  }
  return [list $root $gates]
}

proc scan_bbox {points} {
  set x0 [set x1 [lindex $points 0 0]]
  set y0 [set y1 [lindex $points 0 1]]
  foreach point $points {
    lassign $point x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Halves the flops across the longer side until each part holds one chain.
proc scan_split {points count} {
  if {$count == 1} {
    return [list $points]
  }
  lassign [scan_bbox $points] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set low [expr {$count / 2}]
  set cut [expr {round(double([llength $points]) * $low / $count)}]
  return [concat [scan_split [lrange $points 0 $cut-1] $low] \
            [scan_split [lrange $points $cut end] [expr {$count - $low}]]]
}

proc scan_serpentine {points along strips} {
  set across [expr {1 - $along}]
  set points [lsort -integer -index $across $points]
  set count [llength $points]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$count * $strip / $strips}]
    set last [expr {$count * ($strip + 1) / $strips - 1}]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index $along [lrange $points $first $last]]
  }
  return $order
}

proc scan_length {order} {
  set length 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    incr length [scan_distance [lindex $order $index-1] [lindex $order $index]]
  }
  return $length
}

proc scan_nearest {points} {
  set start 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    if {[lindex $points $index 0] + [lindex $points $index 1] <
        [lindex $points $start 0] + [lindex $points $start 1]} {
      set start $index
    }
  }
  set order [list [lindex $points $start]]
  set points [lreplace $points $start $start]
  while {[llength $points] > 0} {
    lassign [lindex $order end] x y
    set nearest 0
    set best -1
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lappend order [lindex $points $nearest]
    set points [lreplace $points $nearest $nearest]
  }
  return $order
}

# Reverses stretches of up to 40 flops wherever that shortens the chain.
proc scan_untangle {order} {
  set count [llength $order]
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set first 0} {$first < $count - 3} {incr first} {
      set a [lindex $order $first]
      set b [lindex $order $first+1]
      set last [expr {min($first + 40, $count - 2)}]
      for {set end [expr {$first + 2}]} {$end <= $last} {incr end} {
        set c [lindex $order $end]
        set d [lindex $order $end+1]
        if {[scan_distance $a $c] + [scan_distance $b $d] < [scan_distance $a $b] + [scan_distance $c $d]} {
          set order [concat [lrange $order 0 $first] [lreverse [lrange $order $first+1 $end]] \
                       [lrange $order $end+1 end]]
          set b [lindex $order $first+1]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# The shortest of a nearest-neighbour walk and serpentines along either side, with
# strip counts around sqrt(n w / 3 l). Serpentines suit even spreads, the walk
# suits clusters split by macros.
proc scan_order {points} {
  lassign [scan_bbox $points] x0 y0 x1 y1
  set extent [list [expr {max($x1 - $x0, 1)}] [expr {max($y1 - $y0, 1)}]]
  set count [llength $points]
  set best [scan_untangle [scan_nearest $points]]
  set best_length [scan_length $best]
  set serpentine {}
  foreach along {0 1} {
    set ideal [expr {sqrt($count * double([lindex $extent [expr {1 - $along}]]) / (3.0 * [lindex $extent $along]))}]
    foreach factor {0.5 0.7 1.0 1.4 2.0} {
      set order [scan_serpentine $points $along [expr {max(1, round($ideal * $factor))}]]
      set length [scan_length $order]
      if {$serpentine eq {} || $length < $serpentine_length} {
        set serpentine $order
        set serpentine_length $length
      }
    }
  }
  set serpentine [scan_untangle $serpentine]
  if {[scan_length $serpentine] < $best_length} {
    set best $serpentine
  }
  return $best
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Removes what drove a net that has lost its last load: buffers and ties.
proc scan_sweep {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs [scan_inputs $inst]
  if {[llength $inputs] > 1} {
    return
  }
  set input_net [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
  puts "scan_stitch: removed [[$inst getMaster] getName] [$inst getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  scan_sweep $input_net
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

proc scan_port_point {bterm} {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^DFFHQN} $master]} {
    puts "scan_stitch: warning: [$inst getName] ($master) is not a scan flop"
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flops, run the swap first"
}
foreach inst $flops {
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed, run a global placement first"
  }
  if {[[$inst findITerm SI] getNet] != "NULL"} {
    error "scan_stitch: [$inst getName] has its scan input connected already"
  }
  dict set clock_paths $inst [scan_clock_path [[$inst findITerm CLK] getNet]]
}

# PIPE-B CLOCK GATE
# The gate nearest the clock port on the paths of the flops under u_pipe_b is the
# power controller's, and every flop behind it belongs to pipe B.
set pipe_b_gates {}
foreach inst $flops {
  if {[regexp {^\\?u_pipe_b[./]} [$inst getName]]} {
    set gates [lindex [dict get $clock_paths $inst] 1]
    if {[llength $gates] == 0} {
      error "scan_stitch: [$inst getName] is under u_pipe_b but its clock passes no gate"
    }
    if {[lindex $gates end] ni $pipe_b_gates} {
      lappend pipe_b_gates [lindex $gates end]
    }
  }
}
if {[llength $pipe_b_gates] != 1} {
  error "scan_stitch: pipe B should be behind one clock gate, found: $pipe_b_gates"
}
set pipe_b_gate [lindex $pipe_b_gates 0]

# ISLANDS
set islands [dict create ao {} b {} h {}]
set mismatches 0
foreach inst $flops {
  lassign [dict get $clock_paths $inst] root gates
  set name [$inst getName]
  if {$pipe_b_gate in $gates && $root eq "clk"} {
    set island b
  } elseif {$root eq "hclk"} {
    set island h
  } elseif {$root eq "clk"} {
    set island ao
  } else {
    error "scan_stitch: clock of $name does not come from clk or hclk"
  }
  if {($island eq "b") != [regexp {^\\?u_pipe_b[./]} $name]} {
    puts "scan_stitch: error: $name is clocked as island $island"
    incr mismatches
  }
  set box [$inst getBBox]
  dict lappend islands $island [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {$mismatches > 0} {
  error "scan_stitch: $mismatches flops sit in an island other than their module's"
}

# POWER DOMAIN
# A flop of another island inside pipe B's fence would break its chain while pipe B
# is off, and a pipe-B flop outside it would be on the wrong supply.
set pipe_b_group [[lindex [dict get $islands b] 0 2] getGroup]
dict for {island points} $islands {
  set strays {}
  foreach point $points {
    set inst [lindex $point 2]
    if {$pipe_b_group != "NULL" && ($island eq "b") != ([$inst getGroup] eq $pipe_b_group)} {
      lappend strays [$inst getName]
    }
  }
  if {[llength $strays] > 0} {
    puts "scan_stitch: warning: [llength $strays] flops of island $island on the wrong side of pipe B's fence: [lrange $strays 0 9]"
  }
}

# CHAINS
# An island has a chain for each bit of its scan input port.
set chain_counts [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(ao|b|h)_in(\[\d+\])?$} [$bterm getName] -> island]} {
    dict incr chain_counts $island
  }
}
set chains {}
foreach island {ao b h} {
  if {![dict exists $chain_counts $island]} {
    error "scan_stitch: no port scan_${island}_in"
  }
  set chain_count [dict get $chain_counts $island]
  set suffixes {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend suffixes [expr {[$block findBTerm "scan_${island}_in"] != "NULL" ? "" : "\[$index\]"}]
  }
  set points [dict get $islands $island]
  set longest [expr {([llength $points] + $chain_count - 1) / $chain_count}]
  puts "scan_stitch: island $island: [llength $points] flops in $chain_count chains, at most $longest a chain"
  if {$longest > 500} {
    puts "scan_stitch: warning: island $island needs chains of $longest flops, over 500"
  }
  set groups {}
  foreach group [scan_split $points $chain_count] {
    lappend groups [scan_order $group]
  }

  # Each group goes to the output nearest it, once every output has a place.
  set targets {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set out_port [$block findBTerm "scan_${island}_out[lindex $suffixes $index]"]
    set out_driver [scan_driver [$out_port getNet]]
    if {$island eq "b"} {
      lappend targets [scan_inst_point [$out_driver getInst]]
    } else {
      lappend targets [scan_port_point $out_port]
    }
  }
  set assignment {}
  if {{} ni $targets} {
    set pairs {}
    for {set group 0} {$group < $chain_count} {incr group} {
      set head [lindex $groups $group 0]
      set tail [lindex $groups $group end]
      for {set index 0} {$index < $chain_count} {incr index} {
        set target [lindex $targets $index]
        lappend pairs [list [expr {min([scan_distance $head $target], [scan_distance $tail $target])}] $group $index]
      }
    }
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance group index
      if {![dict exists $assignment $index] && $group ni $taken} {
        dict set assignment $index $group
        lappend taken $group
      }
    }
  } else {
    for {set index 0} {$index < $chain_count} {incr index} {
      dict set assignment $index $index
    }
  }

  for {set index 0} {$index < $chain_count} {incr index} {
    set order [lindex $groups [dict get $assignment $index]]
    set target [lindex $targets $index]
    if {$target ne {} && [scan_distance [lindex $order 0] $target] < [scan_distance [lindex $order end] $target]} {
      set order [lreverse $order]
    }
    set suffix [lindex $suffixes $index]
    lappend chains [list $island "scan_$island$suffix" "scan_${island}_in$suffix" "scan_${island}_out$suffix" $order]
  }
}

# STITCH
set chain_file scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file $::env(SCAN_CHAINS)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set summary {}
set listing {}
foreach chain $chains {
  lassign $chain island name in_name out_name order
  set in_port [$block findBTerm $in_name]
  set net [$in_port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $in_name]
    $in_port connect $net
  }
  set wire 0
  set position 0
  set previous {}
  foreach point $order {
    set inst [lindex $point 2]
    [$inst findITerm SI] connect $net
    set net [scan_output_net $block $inst]
    if {$previous ne {}} {
      set wire [expr {$wire + [scan_distance $previous $point]}]
    }
    set previous $point
    lappend listing "flop $name [incr position] [$inst getName]"
  }

  # Every chain leaves through an AND cell, a pipe-B clamp or a scan-output gate,
  # whose data input the RTL ties low: the chain takes that input's place.
  set out_port [$block findBTerm $out_name]
  set clamp [[scan_driver [$out_port getNet]] getInst]
  set pin NULL
  foreach iterm [scan_inputs $clamp] {
    set driver [scan_driver [$iterm getNet]]
    if {$driver == "NULL" || ([$driver getObjectType] == $::odb::dbITermObj &&
                              [llength [scan_inputs [$driver getInst]]] == 0)} {
      set pin $iterm
    }
  }
  if {$pin == "NULL"} {
    error "scan_stitch: the gate [$clamp getName] on $out_name has no tied input"
  }
  set old [$pin getNet]
  $pin disconnect
  scan_sweep $old
  $pin connect $net

  set length [llength $order]
  lappend summary [format "chain %s %s %s %d %d %.1f" $name $in_name $out_name $length $length \
                     [expr {double($wire) / $microns}]]
}

# CHAIN FILE
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel "# chain name, scan input, scan output, flops, inversions, flop-to-flop wire in um"
foreach line $summary {
  puts $channel $line
  puts "scan_stitch: $line"
}
puts $channel "# flop chain, position from the scan input, instance"
puts $channel [join $listing \n]
close $channel
puts "scan_stitch: chain order in $chain_file"
