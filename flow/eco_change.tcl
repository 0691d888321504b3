source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] domain.tcl]
source [file join [file dirname [info script]] cells.tcl]
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set pipe_b [$block findGroup PIPE_B]
set fence [lindex [[$block findRegion PIPE_B] getBoundaries] 0]
set vss [$block findNet VSS]
set sites_placed 0

proc scan_master {cell} {
  regsub {^DFFHQN} $cell SDFH cell
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 950 "eco: no master $cell"
  }
  return $master
}

# The database keeps escaped brackets in instance names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc start_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 954 "eco: start cell $name is missing"
  }
  return $inst
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc inside_fence {x y} {
  global fence
  set margin 2000
  set x [expr {min(max($x, [$fence xMin] + $margin), [$fence xMax] - $margin)}]
  set y [expr {min(max($y, [$fence yMin] + $margin), [$fence yMax] - $margin)}]
  return [list $x $y]
}

proc create_cell {name master domain} {
  global block pipe_b vss
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "eco: cannot create $name"
  }
  if {$domain eq "b"} {
    $pipe_b addInst $inst
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm connect $vss
    }
  }
  return $inst
}

# Net on an output pin, made on first use.
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 952 "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_[string map {/ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# START
remove_fillers
note_cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
# Nets whose wires are routed again, by name, since repair and sweep destroy some.
set touched [dict create]

# NEW REGISTERS AND GATES
# Registers take the scan twin of their synthesized master and keep their RTL names.
set new_cells [dict create]
foreach entry $eco_registers {
  lassign $entry name cell domain register
  dict set new_cells $name [list [create_cell $name [scan_master $cell] $domain] $domain register]
}
foreach entry $eco_cells {
  lassign $entry name cell domain origin
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 953 "eco: no master $cell for $name"
  }
  dict set new_cells $name [list [create_cell $name $master $domain] $domain gate]
}

# CONNECTIONS
# A source is a pin of a start cell, a pin of a new cell or a constant, which
# takes a tie cell of its own beside the load.
set ties 0
set tie_nets [dict create]
set tie_loads [dict create]
proc source_net {source domain} {
  global block new_cells ties db tie_nets tie_loads
  lassign $source kind name pin
  switch $kind {
    inst {
      return [output_net [start_inst $name] $pin]
    }
    new {
      return [output_net [lindex [dict get $new_cells $name] 0] $pin]
    }
    const {
      set key [list $domain $name]
      if {[dict exists $tie_nets $key] && [dict get $tie_loads $key] < 8} {
        dict incr tie_loads $key
        return [dict get $tie_nets $key]
      }
      set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [create_cell eco1_tie_[incr ties] $master $domain]
      dict set new_cells [$tie getName] [list $tie $domain gate]
      set net [output_net $tie [expr {$name ? "H" : "L"}]]
      dict set tie_nets $key $net
      dict set tie_loads $key 1
      return $net
    }
  }
  utl::error FLW 955 "eco: unknown source $source"
}

foreach entry $eco_pins {
  lassign $entry name pin source
  lassign [dict get $new_cells $name] inst domain
  set net [source_net $source $domain]
  [$inst findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# CHANGED INPUTS
# Each changed input of a start cell leaves its old cone for the new one. The
# old cone's gates that are left without a load are removed.
set removed 0
proc sweep {name} {
  global block removed touched
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict unset touched $name
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$inst findITerm CLK] ne "NULL"
      || [$inst findITerm GCLK] ne "NULL" || [$inst getGroup] eq [$block findGroup CLAMPS]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  dict unset touched $name
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    dict set touched $input 1
  }
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

set old_nets {}
foreach entry $eco_targets {
  lassign $entry name pin source
  set inst [start_inst $name]
  set domain [expr {[$inst getGroup] eq $pipe_b ? "b" : "ao"}]
  set iterm [$inst findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  set net [source_net $source $domain]
  $iterm connect $net
  dict set touched [$net getName] 1
}
foreach name [lsort -unique $old_nets] {
  dict set touched $name 1
}
foreach name [lsort -unique $old_nets] {
  sweep $name
}
utl::info FLW 957 "eco: [llength $eco_targets] start inputs reconnected, [llength $eco_registers] registers and\
  [expr {[dict size $new_cells] - [llength $eco_registers]}] gates added, $removed gates of old cones removed"

# SPARE CELLS
# Groups of gates with their inputs tied low through the group's own tie cell,
# spread over the logic of each domain in proportion to its cells. The
# synthesis-only mux has no cell in the kit, so the group holds an AO22 that
# makes one with the group's inverter. The flop's clock is tied low too.
set spare_kinds {
  {tie TIELOx1_ASAP7_75t_R} {nand2 NAND2x1_ASAP7_75t_R} {nor2 NOR2x1_ASAP7_75t_R}
  {inv INVx1_ASAP7_75t_R} {inv2 INVx2_ASAP7_75t_R} {aoi21 AOI21x1_ASAP7_75t_R}
  {oai21 OAI21x1_ASAP7_75t_R} {ao22 AO22x1_ASAP7_75t_R} {buf BUFx2_ASAP7_75t_R}
}
if {$::env(ECO_SPARE_FLOP)} {
  lappend spare_kinds {sdff SDFHx1_ASAP7_75t_R}
}
set spare_groups $::env(ECO_SPARE_GROUPS)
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
  lassign [inst_point $inst] x y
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
set spares {}
set spare_list {}
set spare_index [dict create ao 0 b 0]
set remainder 0.0
foreach key [lsort [dict keys $counts]] {
  set share [expr {$remainder + double([dict get $counts $key]) * $spare_groups / $total}]
  set groups [expr {int($share)}]
  set remainder [expr {$share - $groups}]
  lassign $key domain column row
  set count [dict get $counts $key]
  set center [list [expr {round([dict get $sum_x $key] / double($count))}] \
                [expr {round([dict get $sum_y $key] / double($count))}]]
  for {set group 0} {$group < $groups} {incr group} {
    set offset [expr {($group - ($groups - 1) / 2.0) * 6000}]
    lassign $center x y
    set x [expr {round($x + $offset)}]
    if {$domain eq "b"} {
      lassign [inside_fence $x $y] x y
    } else {
      lassign [outside_fence $x $y] x y
    }
    set number [format %02d [dict get $spare_index $domain]]
    dict incr spare_index $domain
    set tie_net ""
    foreach kind $spare_kinds {
      lassign $kind suffix cell
      set inst [create_cell spare_${domain}_${number}_$suffix [$db findMaster $cell] $domain]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$suffix eq "tie"} {
        set tie_net [output_net $inst L]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm connect $tie_net
          }
        }
      }
      dict set touched [$tie_net getName] 1
      lappend spares $inst
    }
    $tie_net setDoNotTouch 1
    lappend spare_list [list spare_${domain}_$number $domain [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
utl::info FLW 958 "eco: [llength $spare_list] spare groups, [llength $spares] spare cells"

# PLACEMENT
# Each new cell starts at the mean of the start cells it connects to, found over
# a few rounds for cells that meet start cells only through other new cells.
# Start cells are locked while the new ones are legalized into free sites.
set anchors [dict create]
dict for {name entry} $new_cells {
  lassign $entry inst domain
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $before [$neighbour getName]]} {
        lappend points [inst_point $neighbour]
      }
    }
  }
  dict set anchors $name $points
}
set places [dict create]
for {set round 0} {$round < 6} {incr round} {
  dict for {name entry} $new_cells {
    lassign $entry inst domain
    set points [dict get $anchors $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour ne $name && [dict exists $places $neighbour]} {
          lappend points [dict get $places $neighbour]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    dict set places $name [list $x $y]
  }
}
dict for {name entry} $new_cells {
  lassign $entry inst domain
  if {![dict exists $places $name]} {
    utl::error FLW 959 "eco: $name has no connection to place it by"
  }
  lassign [dict get $places $name] x y
  if {$domain eq "b"} {
    lassign [inside_fence $x $y] x y
  } else {
    lassign [outside_fence $x $y] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 960 "eco: $moved start cells moved"
}
set travel 0
dict for {name entry} $new_cells {
  lassign $entry inst
  set travel [expr {max($travel, [distance [dict get $places $name] [$inst getLocation]])}]
}
utl::info FLW 961 "eco: new cells legalized, none of the start moved, largest move [expr {$travel / 1000.0}] um"

# CLOCKS AND SCAN ENABLE
# A new register hangs on the leaf of the nearest register of its own unit, so it
# sits on its unit's branch behind the same gates. A leaf takes at most four new
# sinks. Scan enable comes from the same neighbour.
set unit_registers [dict create]
foreach other [$block getInsts] {
  if {[regexp {^(u_pipe_[ab]\.u_[a-z]+)\.} [$other getName] -> unit] && [$other findITerm SE] ne "NULL"} {
    dict lappend unit_registers $unit $other
  }
}
set leaf_loads [dict create]
dict for {name entry} $new_cells {
  lassign $entry inst domain kind
  if {$kind ne "register"} {
    continue
  }
  regexp {^(u_pipe_[ab]\.u_[a-z]+)\.} $name -> unit
  set point [inst_point $inst]
  set candidates {}
  foreach other [dict get $unit_registers $unit] {
    if {[dict exists $before [$other getName]]} {
      lappend candidates [list [distance $point [inst_point $other]] $other]
    }
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set leaf [[$other findITerm CLK] getNet]
    if {![dict exists $leaf_loads $leaf] || [dict get $leaf_loads $leaf] < 4} {
      set chosen $other
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 962 "eco: no clock leaf for $name"
  }
  set leaf [[$chosen findITerm CLK] getNet]
  dict incr leaf_loads $leaf
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$chosen findITerm SE] getNet]
  dict set touched [$leaf getName] 1
  dict set touched [[[$chosen findITerm SE] getNet] getName] 1
}
utl::info FLW 963 "eco: new registers on [dict size $leaf_loads] clock leaves"

# SCAN CHAINS
# Each new register goes into the link of its own domain's chains where it adds
# the least wire, while the chain stays within the plan's 500 flops.
set chain_file $::env(ECO_SCAN_CHAINS)
set channel [open $chain_file]
set chain_flops [dict create]
set chain_ports [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\S+) (\S+) (\S+) } $line -> chain in out]} {
    dict set chain_ports $chain [list $in $out]
  } elseif {[regexp {^flop (\S+) (\d+) (.+)$} $line -> chain position name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 964 "eco: chain flop $name is missing"
    }
    dict lappend chain_flops $chain $inst
  }
}
close $channel
set chain_limit 500
foreach entry $eco_registers {
  set name [lindex $entry 0]
  lassign [dict get $new_cells $name] inst domain
  set island [expr {$domain eq "b" ? "b" : "ao"}]
  set point [inst_point $inst]
  set best ""
  dict for {chain flops} $chain_flops {
    if {![string match "scan_${island}*" $chain] || [llength $flops] >= $chain_limit} {
      continue
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set a [inst_point [lindex $flops $index-1]]
      set b [inst_point [lindex $flops $index]]
      set cost [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "eco: no chain of island $island has room for $name"
  }
  lassign $best cost chain index
  set flops [dict get $chain_flops $chain]
  set previous [lindex $flops $index-1]
  set next [lindex $flops $index]
  set link [output_net $previous QN]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$next findITerm SI] connect [output_net $inst QN]
  dict set touched [$link getName] 1
  dict set touched [[output_net $inst QN] getName] 1
  dict set chain_flops $chain [linsert $flops $index $inst]
}

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel "# chain name, scan input, scan output, flops, inversions, flop-to-flop wire in um"
set microns [$block getDbUnitsPerMicron]
foreach chain [dict keys $chain_ports] {
  set flops [dict get $chain_flops $chain]
  set wire 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr wire [distance [inst_point [lindex $flops $index-1]] [inst_point [lindex $flops $index]]]
  }
  set line [format "chain %s %s %s %d %d %.1f" $chain {*}[dict get $chain_ports $chain] \
              [llength $flops] [llength $flops] [expr {double($wire) / $microns}]]
  puts $channel $line
  utl::info FLW 966 "eco: $line"
}
puts $channel "# flop chain, position from the scan input, instance"
foreach chain [dict keys $chain_ports] {
  set position 0
  foreach inst [dict get $chain_flops $chain] {
    puts $channel "flop $chain [incr position] [$inst getName]"
  }
}
close $channel

# REPAIR OF THE CHANGE
# The copied cones carry synthesis's sizes and now span placed distances. They
# are sized and buffered against the flow's constraints with the routed tree,
# while every start cell is kept by dont_touch, so that only new cells change.
# Hold is left to the repair on sign-off's parasitics that follows.
set ::clock_tree_built 1
unset_case_analysis [get_ports {test_mode scan_en mbist_mode}]
source $::env(REPAIR_SDC_FILE)
unset_case_analysis [lindex [clamp_register 1] 1]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set kept {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design_helper
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_cell_moves -verbose

# Start cells on paths that still miss may take another size or threshold of
# the same footprint, in place.
foreach inst $kept {
  $inst setDoNotTouch 0
}
repair_timing -setup -setup_margin 10 -match_cell_footprint -skip_cell_moves -skip_buffering \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
foreach inst $kept {
  $inst setDoNotTouch 1
}
assign_pipe_b
detailed_placement
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    utl::error FLW 968 "eco: start cell $name changed in the repair: [dict get $before $name] to\
      [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]"
  }
}
estimate_parasitics -placement
report_worst_slack -max

# START CELLS
# The repair on sign-off's parasitics that follows keeps them as they are.
set channel [open $::env(RESULTS_DIR)/6_0_start_cells.txt w]
puts $channel [join [lsort [dict keys $before]] \n]
close $channel

# SPARE LIST
set channel [open $::env(RESULTS_DIR)/spare_groups.txt w]
puts $channel "# spare group, domain, x and y in um"
foreach entry $spare_list {
  puts $channel [join $entry " "]
}
close $channel

# SUPPLIES AND WIRES
connect_supplies
connect_ground
count_new_cells eco
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 967 "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_change_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
connect_supplies
connect_ground
check_placement -verbose

# Spare cells are kept by dont_touch from here on, so that repair leaves them
# alone. Their tie nets were kept from the start, or repair gives every tied
# input a tie cell of its own; the cells themselves only now, since a kept cell
# takes no new connection, not even to its supply.
foreach inst $spares {
  $inst setDoNotTouch 1
}

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
