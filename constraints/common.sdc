# UNCERTAINTY
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays take 10% each way at every corner.
foreach sram {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeram7_256x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports desc_*_ready]
set_load 6 [get_ports {copy_*_valid copy_*_data}]
set_load 4 [get_ports {hreadyout hrdata hresp scan_*_out}]

# CLOCK CROSSINGS
# The bridge's registers of one clock, by their flat names.
proc bridge_registers {clock} {
  set registers {}
  foreach cell [all_registers -clock $clock] {
    if {[string match u_bridge.* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  return $registers
}

set core_period [get_property [get_clocks clk] period]
set ahb_period [get_property [get_clocks hclk] period]

# clk and hclk meet only in the register bridge, through two-flop synchronizers and held data registers
# that the synchronized request or acknowledge qualifies. Each path that a bridge register of one clock
# launches into the other clock is held to one period of the capturing clock, so the held data settles
# before the synchronizer lets it be read, and has no hold check. Every other path between the clocks
# stays timed: scan_en, timed on clk, reaches the scan flops and clock gates of hclk too.
set_max_delay -ignore_clock_latency -from [bridge_registers hclk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [bridge_registers clk] -to [get_clocks hclk] $ahb_period
set_false_path -hold -from [bridge_registers hclk] -to [get_clocks clk]
set_false_path -hold -from [bridge_registers clk] -to [get_clocks hclk]

# RESETS
# Both resets are asserted asynchronously and reach only the reset synchronizers, which release them on
# their own clock. Each is held to one period of that clock and has no removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $ahb_period
set_false_path -hold -from [get_ports hresetn]

# CLAMP REGISTER
# The register behind the pipe-B clamps is found from a data clamp, back through buffers and inverters,
# so the query holds on the RTL, on the synthesized netlist and after layout has buffered the enable.
# Returns the level at the register's output pin that gives the clamp enable asked for, and the pin.
proc clamp_register {enable} {
  set pin [lindex [get_pins -hierarchical u_iso_b.g_data*.u_clamp.u_and/B] 0]
  set level $enable
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_inverter]} {
      set level [expr {1 - $level}]
    } elseif {![get_property $cell is_buffer]} {
      return [list $level $driver]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# PORT DELAYS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc port_delays {clock budget inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# Descriptor, copy, AHB and other pins, each group with its own budget.
proc interface_delays {desc copy ahb other} {
  port_delays clk $desc {desc_*_valid desc_*_flow desc_*_entropy desc_*_ttl desc_*_tc desc_*_handle} {desc_*_ready}
  port_delays clk $copy {copy_*_ready} {copy_*_valid copy_*_data}
  port_delays hclk $ahb {hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready} {hreadyout hrdata hresp}
  port_delays clk $other {test_mode scan_en mbist_mode test_b_open scan_ao_in scan_b_in} {scan_ao_out scan_b_out}
  port_delays hclk $other {scan_h_in} {scan_h_out}
  reset_delays clk $other rst_n
  reset_delays hclk $ahb hresetn
}

# The resets are bounded by set_max_delay -ignore_clock_latency, which counts from the clock edge
# without the tree's latency. Their input delays count from the same edge: from the mean arrival,
# the tree's latency would be charged once more to a path of one port buffer.
proc reset_delays {clock budget port} {
  set_input_delay -clock $clock -max $budget [get_ports $port]
  set_input_delay -clock $clock -min 0 [get_ports $port]
}
