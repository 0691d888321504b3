include = "signoff/smilax_bie.limits.toml"
design = "build/mend_source/design.json"

# RELEASE 1.6: THE STANDARD PART
# Release 1.2's function with the mend of the register bridge and the table
# port, synthesized and laid out afresh (variant std) in release 1.2's slot.
[files]
synth = "build/synth_std/smilax_bie.v"
def = "build/layout/results/asap7/smilax_bie/std/6_final.def"
gds = "build/layout/results/asap7/smilax_bie/std/6_final.gds"

# SAME SLOT
# The chip's top level keeps the standard part in release 1.2's slot. Layout
# r10's outline and pins are committed in release/1.2/r10_start.def.
[frozen]
start = "release/1.2/r10_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the mended standard part keeps release 1.2's slot in the chip: the same ports, pins, pin order and outline as layout r10, with new cells and wires inside"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_b_off"
sdc = ["constraints/func_b_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "u_bridge.core_reset"]
reason = "the bridge's request, acknowledge and core-reset flag each cross through a two-flop bie_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_*", "u_bridge.held_*"]
reason = "address, write data and response are held stable while the synchronized request or acknowledge selects them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "both resets are asserted asynchronously and released through their own reset synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["copy_*_data[300]", "copy_*_data[301]", "copy_*_data[302]", "copy_*_data[303]", "copy_*_data[316]",
         "copy_*_data[317]", "copy_*_data[340]", "copy_*_data[341]", "copy_*_data[342]", "copy_*_data[343]",
         "copy_*_data[344]", "copy_*_data[345]", "copy_*_data[346]", "copy_*_data[347]", "copy_*_data[348]",
         "copy_*_data[349]", "copy_*_data[350]", "copy_*_data[351]", "copy_*_data[360]", "copy_*_data[684]",
         "copy_*_data[685]", "copy_*_data[686]", "copy_*_data[687]", "copy_*_data[700]", "copy_*_data[701]",
         "copy_*_data[724]", "copy_*_data[725]", "copy_*_data[726]", "copy_*_data[727]", "copy_*_data[728]",
         "copy_*_data[729]", "copy_*_data[730]", "copy_*_data[731]", "copy_*_data[732]", "copy_*_data[733]",
         "copy_*_data[734]", "copy_*_data[735]", "copy_*_data[744]"]
reason = "fixed header fields of every copy: S, nibble, version, BSL, Rsv and the upper four BFIR-id bits"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the subordinate ignores burst and protection, and htrans[1] alone tells an active transfer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_*_in", "scan_*_out", "scan_en", "test_mode"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties the scan outputs low"

# HAND-OFF VIEWS
# The standard part's views, in views/.
[[rebuilt]]
committed = "views/smilax_bie.lef"
built = "build/views_std/smilax_bie.lef"

[[rebuilt]]
committed = "views/smilax_bie_ss.lib"
built = "build/views_std/smilax_bie_ss.lib"

[[rebuilt]]
committed = "views/smilax_bie_tt.lib"
built = "build/views_std/smilax_bie_tt.lib"

[[rebuilt]]
committed = "views/smilax_bie_ff.lib"
built = "build/views_std/smilax_bie_ff.lib"
