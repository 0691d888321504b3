# Smilax-BIE three-lane derivative, flat block in ASAP7: the specification's limits
# Three lanes a pipe (twelve SRAMs): line rate for up to six nonzero sets a packet.
kind = "block"
kit = "asap7"
cells = 102000                     # ceiling: twice the estimate of 51,000 synthesized cells (38,879, two more lanes of 5,600, 1,000 more clamps, counters and walker)

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times peak power; static drop is linear in current

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 12.0
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "func_b_off", "mbist"]
period_ns = 0.840
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func", "func_b_off", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = "desc_*"                    # the classifier abuts the west edge
modes = ["func", "func_b_off", "mbist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "copy_*"                    # the buffer manager lies farther east
modes = ["func", "func_b_off", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "h*"                        # AHB-Lite on the south edge
modes = ["func", "func_b_off", "mbist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                         # test, clock and reset pins in the functional modes
modes = ["func", "func_b_off", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                         # every pin in scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_copies_per_kcycle"   # six lanes, sustained line-rate workload of six sets a packet; 6000 is one copy per lane per cycle
min = 5985

[[goal]]
figure = "bench_first_copy_cycles"   # descriptor handshake to first copy handshake, idle pipe
max = 8

# OUTLINE
# 52% utilization of the cells and SRAMs measured at the derivative's RTL freeze
# (37,314.7 um2, layout r20), 1.30:1, with a 1.08 um ring: 72,929 um2. The band
# is 2% either side, utilization between about 51% and 53%.
[[goal]]
figure = "die_area_um2"
min = 71450
max = 74400
