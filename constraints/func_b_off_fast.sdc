# CLOCKS
# Release 1.3, the 1.25 GHz speed grade: clk at 800 ps. The rest is release 1.2's
# func_b_off.sdc line for line, port budgets included, which stay in absolute terms.
create_clock -name clk -period 800 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# The layout flow reads a copy of this file from its own folder, and then takes common.sdc from the project.
set common [file join [file dirname [info script]] common.sdc]
if {![file exists $common]} {
  set common constraints/common.sdc
}
source $common

# MODE
# Functional traffic with scan and memory test off.
set_case_analysis 0 [get_ports {test_mode scan_en mbist_mode}]

# Pipe B is off: the clamp register holds every pipe-B output at 0, so nothing from pipe B is timed.
set_case_analysis {*}[clamp_register 0]

# PORTS
interface_delays 340 420 1100 420
