source [file join [file dirname [info script]] cells.tcl]

note_cells

# CLOCK WIRES
# The tree is routed on M4 to M7, whose resistance is near M5's 19 ohm/um, not the
# platform's 51.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a branch of their own and clock them
# about 150 ps before their registers. Their clock pins are taken off the clock
# nets here and hung on the register tree once it stands.
set ::sram_clocks {}
if {[info exists ::env(FLOW_CLOCK_GATES)] && $::env(FLOW_CLOCK_GATES) eq "1"} {
  source [file join [file dirname [info script]] clock_gates.tcl]
  set ::sram_clocks [take_sram_gates_off [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]]
} else {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
      lappend ::sram_clocks $pin [$pin getNet]
      $pin disconnect
    }
  }
}

source [file join [file dirname [info script]] scan_enable.tcl]
