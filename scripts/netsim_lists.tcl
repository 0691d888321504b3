set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeram7_256x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(NETSIM_DEF)

set work $::env(NETSIM_WORK)
file mkdir $work
set block [ord::get_db_block]

# PORT NAMES
# Port buffers can leave the port's own name on the net behind the buffer and
# another name on the port's net. The netlist writer then drives an output
# port twice and leaves an input's net undriven, so the port nets take the
# port names back first.
set renamed 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq [$bterm getName]} {
    continue
  }
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL"} {
    $net rename "net_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]_"
  }
  $port_net rename [$bterm getName]
  incr renamed
}
write_verilog $work/smilax_bie.v

# Net names as the netlist writer spells them: plain identifiers and port bits
# stay, anything else is escaped.
proc verilog_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$} $name]} {
    return $name
  }
  return "\\$name "
}

proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc stop {message} {
  puts "netsim_lists: $message"
  exit 1
}

# PIPE-B OUTPUTS AND ALWAYS-ON FLOPS
# Every output net of a cell or SRAM on VDD_SW is forced while the supply is
# off. Every flop on VDD is checked for unknowns.
set forced [dict create]
set flops {}
set clamps {}
set clamp_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set supply [supply_of $inst]
  set name [string map {\\ ""} [$inst getName]]
  if {$supply eq "VDD_SW"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set forced [verilog_name [[$iterm getNet] getName]] 1
      }
    }
  } elseif {$supply eq "VDD" && [regexp {^(SDF|DFF)} [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend flops [list [verilog_name [[$iterm getNet] getName]] $name]
      }
    }
  }
  if {[regexp {^u_iso_b\.g_(data|scan)\[\d+\]\.u_clamp\.u_and$} $name -> kind]
      && [regexp {^AND2} [$master getName]]} {
    lappend clamp_cells [list $kind $inst]
  }
}

# CLAMP ENABLES
# Repair may swap the pins of a clamp, so the enable is told from the data by
# its driver: not a cell on VDD_SW nor a tie cell, and shared by more clamps.
set fanout [dict create]
foreach clamp $clamp_cells {
  foreach pin {A B} {
    set iterm [[lindex $clamp 1] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr fanout [[$iterm getNet] getName]
    }
  }
}
foreach clamp $clamp_cells {
  lassign $clamp kind inst
  set best ""
  set best_score -1
  foreach pin {A B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop "clamp [$inst getName] has no net on $pin"
    }
    set net [$iterm getNet]
    set score [dict get $fanout [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ([supply_of [$driver getInst]] ne "VDD_SW"
        && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]])} {
      incr score 1000
    }
    if {$score > $best_score} {
      set best $net
      set best_score $score
    }
  }
  dict lappend clamps $kind [verilog_name [$best getName]]
}
if {[dict size $forced] == 0} {
  stop "no cell on VDD_SW"
}
if {[llength $flops] == 0} {
  stop "no flop on VDD"
}
foreach kind {data scan} {
  if {![dict exists $clamps $kind]} {
    stop "no $kind clamps"
  }
}

set file [open $work/pipe_b_outputs.svh w]
foreach net [dict keys $forced] {
  puts $file "force dut.$net = pipe_b_level;"
  puts $file "force reference.$net = pipe_b_reference;"
}
close $file

set file [open $work/always_on_flops.svh w]
foreach flop $flops {
  lassign $flop net name
  puts $file "if (\$isunknown(dut.$net)) unknown_flop(\"$name\");"
}
close $file

set file [open $work/always_on_compare.svh w]
foreach flop $flops {
  lassign $flop net name
  puts $file "if (!\$isunknown(reference.$net) && dut.$net !== reference.$net) differing_flop(\"$name\");"
}
close $file

# CHAINS AND SEQUENCER
# The chain file gives the chain and position of each sequencer state flop.
set chains [open $::env(NETSIM_CHAINS)]
set ao_length 0
set state_flops [dict create]
while {[gets $chains line] >= 0} {
  set fields [split [regsub -all {\s+} [string trim $line] " "]]
  if {[lindex $fields 0] eq "chain" && [regexp {^scan_(ao\[\d+\]|h)$} [lindex $fields 1]]} {
    set ao_length [expr {max($ao_length, [lindex $fields 4])}]
  }
  if {[lindex $fields 0] eq "flop"} {
    set name [string map {\\ ""} [lindex $fields 3]]
    if {[regexp {^u_power\.current\[(\d+)\]} $name -> bit]} {
      dict set state_flops $bit [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]]
    }
  }
}
close $chains
if {$ao_length == 0} {
  stop "no always-on chain in $::env(NETSIM_CHAINS)"
}
set state_bits [dict size $state_flops]
if {$state_bits == 0} {
  stop "no sequencer state flop in $::env(NETSIM_CHAINS)"
}

# The benches of releases 1.0 to 1.3 load the state bits from one chain,
# STATE_CHAIN, which is -1 where they stand on several. The derivative's loads
# each bit on its own chain, STATE_CHAINS.
set positions {}
set state_nets {}
set state_chains {}
for {set bit 0} {$bit < $state_bits} {incr bit} {
  if {![dict exists $state_flops $bit]} {
    stop "sequencer state bit $bit is in no chain"
  }
  lassign [dict get $state_flops $bit] bit_chain position inst_name
  if {![regexp {^scan_ao\[(\d+)\]$} $bit_chain -> index]} {
    stop "sequencer state bit $bit is on chain $bit_chain"
  }
  lappend state_chains $index
  lappend positions $position
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    stop "no flop $inst_name in the DEF"
  }
  set state_nets [linsert $state_nets 0 "~dut.[verilog_name [[[$inst findITerm QN] getNet] getName]]"]
}

set file [open $work/design.svh w]
puts $file "localparam int AO_LENGTH = $ao_length;"
puts $file "localparam int STATE_BITS = $state_bits;"
set chain [expr {[llength [lsort -unique $state_chains]] == 1 ? [lindex $state_chains 0] : -1}]
puts $file "localparam int STATE_CHAIN = $chain;"
puts $file "localparam int STATE_CHAINS \[STATE_BITS\] = '{[join $state_chains {, }]};"
puts $file "localparam int STATE_POSITION \[STATE_BITS\] = '{[join $positions {, }]};"
puts $file "wire \[STATE_BITS-1:0\] state_flops = {[join $state_nets {, }]};"
foreach kind {data scan} {
  set nets [lsort -unique [dict get $clamps $kind]]
  puts $file "localparam int [string toupper $kind]_CLAMPS = [llength [dict get $clamps $kind]];"
  puts $file "wire \[[llength $nets]-1:0\] ${kind}_clamp_enable = {[join [lmap net $nets {string cat "dut." $net}] {, }]};"
}
close $file

puts "netsim_lists: $renamed nets renamed apart from ports, [dict size $forced] pipe-B nets, [llength $flops] always-on flops,\
  [llength [dict get $clamps data]] data and [llength [dict get $clamps scan]] scan clamps,\
  state on scan_ao\[$chain\] at [join $positions {, }]"
