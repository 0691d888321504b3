s/^  logic clamp_open;$/  logic clamp_open;\n  logic clamp_enable;/
s/\.clamp_open (clamp_open)/.clamp_open (clamp_enable)/
s/\.enable     (clamp_open)/.enable     (clamp_enable)/
