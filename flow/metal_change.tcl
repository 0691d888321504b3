source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(METAL_PATCH)

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "metal: cell $name is missing"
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

# A source is an output pin, whose net is made on first use, or a named net.
proc source_net {source} {
  lassign $source kind name pin
  set block [ord::get_db_block]
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 971 "metal: net $name is missing"
    }
    return $net
  }
  if {$kind ne "inst"} {
    utl::error FLW 972 "metal: source $source cannot be wired"
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "metal: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "metal_[string map {/ _} $name]_$pin"]
    $iterm connect $net
  }
  return $net
}

# START
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
set touched [dict create]

# SPARE PINS AND MENDED LOADS
# Spares and their tie nets are kept by dont_touch in the start, and a kept
# cell takes no new connection, so the flag is lifted for the rewiring.
set spares_used [dict create]
foreach entry $metal_pins {
  dict set spares_used [lindex $entry 0] 1
}
set ties {}
dict for {name unused} $spares_used {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ties $net
    }
  }
}
set rewired 0
foreach entry [concat $metal_pins $metal_targets] {
  lassign $entry name pin source
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 974 "metal: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [source_net $source]
  $iterm connect $net
  dict set touched [$net getName] 1
  incr rewired
}
foreach net [lsort -unique $ties] {
  $net setDoNotTouch 1
}
dict for {name unused} $spares_used {
  [find_inst $name] setDoNotTouch 1
}
utl::info FLW 975 "metal: [dict size $spares_used] spare cells used, $rewired pins rewired"

# BASE LAYERS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 976 "metal: cell $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 977 "metal: cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 978 "metal: cells were removed"
}

# SCAN CHAINS
set chain_ports [dict create]
set chain_flops [dict create]
set channel [open $::env(METAL_SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\S+) (\S+) (\S+) } $line -> chain in out]} {
    dict set chain_ports $chain [list $in $out]
    dict set chain_flops $chain {}
  } elseif {[regexp {^flop (\S+) (\d+) (.+)$} $line -> chain position name]} {
    dict lappend chain_flops $chain [$block findInst $name]
  }
}
close $channel
foreach entry $metal_flops {
  lassign $entry spare register beside scan_source chain position
  dict set chain_flops $chain [linsert [dict get $chain_flops $chain] [expr {$position - 1}] [find_inst $spare]]
}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel "# chain name, scan input, scan output, flops, inversions, flop-to-flop wire in um"
foreach chain [dict keys $chain_ports] {
  set flops [dict get $chain_flops $chain]
  set wire 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr wire [distance [inst_point [lindex $flops $index-1]] [inst_point [lindex $flops $index]]]
  }
  puts $channel [format "chain %s %s %s %d %d %.1f" $chain {*}[dict get $chain_ports $chain] \
                   [llength $flops] [llength $flops] [expr {double($wire) / $microns}]]
}
puts $channel "# flop chain, position from the scan input, instance"
foreach chain [dict keys $chain_ports] {
  set position 0
  foreach inst [dict get $chain_flops $chain] {
    puts $channel "flop $chain [incr position] [$inst getName]"
  }
}
close $channel
foreach entry $metal_flops {
  lassign $entry spare register beside scan_source chain position
  utl::info FLW 979 "metal: $spare holds $register, clocked beside $beside, scan enable of $scan_source,\
    $chain position $position"
}

# WIRES
# Only the touched nets are routed again, on the start's guides for the rest.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set channel [open $::env(RESULTS_DIR)/metal_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
utl::info FLW 980 "metal: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_drc.rpt -verbose 1

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
