# CLOCK GATES OF THE LOW-POWER PART
# Synthesis ties the test enable of the gates that it infers low. Each one
# takes scan_en, so that every gate is open in shift, as the SRAM wrappers'
# gates are by their RTL. The pipe-B gate keeps test_mode.
proc connect_gate_test_enables {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable || ($net ne "NULL" && [llength [$net getBTerms]] > 0)} {
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 960 "[$inst getName] has its test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a port or a tie-low cell"
    }
    $pin disconnect
    $pin connect $scan_enable
    incr connected
  }
  utl::info FLW 961 "$connected clock gates take scan_en on their test enable"
}

# The tree builder would put each SRAM on a macro branch of its own. The gate
# in each SRAM wrapper is taken off the tree instead of the macro, and sized to
# drive the macro's clock pin, whose 25 fF took 203 ps of slew from the
# smallest gate. Returns the gates' clock pins with their nets.
proc take_sram_gates_off {master} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_pin [$inst findITerm clk]
    set driver [[$macro_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 962 "[$inst getName] is not clocked by a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [[$macro_pin getNet] getITerms]] != 2} {
      utl::error FLW 963 "[$gate getName] drives more than [$inst getName]"
    }
    $gate swapMaster $master
    set pin [$gate findITerm CLK]
    lappend taken $pin [$pin getNet]
    $pin disconnect
  }
  utl::info FLW 964 "[expr {[llength $taken] / 2}] SRAM clock gates off the tree, sized to [$master getName]"
  return $taken
}

# The tree builder places a buffer that joins no group outside the pipe-B
# fence, so a branch that drives pipe-B cells alone can stand on the strips
# around it, on VDD far from its loads. Each such buffer joins pipe B at the
# nearest point inside the fence, leaves first and then the buffers above
# them. Moving them to their loads instead shortened pipe B's tree by 74 ps
# against the port budgets.
proc pipe_b_clock_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup PIPE_B]
  set fence [lindex [[$block findRegion PIPE_B] getBoundaries] 0]
  set moved 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [repeater_kind $inst] eq ""} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set loads 0
      set foreign 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getInst] getGroup] ne $group} {
          set foreign 1
          break
        }
        incr loads
      }
      if {$foreign || $loads == 0} {
        continue
      }
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $group addInst $inst
      incr moved
      set changed 1
    }
  }
  utl::info FLW 965 "$moved clock buffers that drive pipe-B cells alone joined pipe B"
}
