# The crossing exceptions between whole clocks, as before the mend: scan_en's
# paths into hclk then lose their hold check.
s/-from \[bridge_registers hclk\] -to \[get_clocks clk\]/-from [get_clocks hclk] -to [get_clocks clk]/
s/-from \[bridge_registers clk\] -to \[get_clocks hclk\]/-from [get_clocks clk] -to [get_clocks hclk]/
