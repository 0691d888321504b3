# CLOCKS
create_clock -name clk -period 840 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set common [file join [file dirname [info script]] common.sdc]
if {![file exists $common]} {
  set common constraints/common.sdc
}
source $common

# MODE
# Layout repairs one set of constraints for every mode. The test and memory-test
# pins are left free, so that the scan shift paths and the BIST paths into the
# SRAMs get hold repair too. Each pin but scan_en is static in every mode and
# held by case analysis in the mode's own constraints, so its own paths are
# false here. scan_en moves in shift at 100 MHz, where its setup is timed, so
# only its hold, into the registers and clock gates of both clocks, is
# repaired here.
set_false_path -from [get_ports {test_mode mbist_mode test_b_open}]
set_false_path -setup -from [get_ports scan_en]

# The clamp register's own paths are untimed, as in func and mbist, on the
# bench's clamp_change assertion. It is left free here, so that the enable tree
# to the 826 clamps gets its slew repaired.
set_false_path -from [get_cells -of_objects [lindex [clamp_register 1] 1]]

# PORTS
interface_delays 340 420 1100 420
