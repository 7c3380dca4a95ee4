# Sign-off of release 1.3, more cuts and wider wires on the routed release
# 1.2 layout where nets were over their EM limits. The RTL and bench are
# release 1.1's patched copy.

include = "signoff/coreg.limits.toml"
design = "build/eco/src/design.json"

# The clocks come from one source, cfg_clk at half the rate, and rise together
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco/synth/coreg.v"
def = "build/cuts/pnr/final/coreg.def"
gds = "build/cuts/pnr/final/coreg.gds"

# Metal only: vias of two or three cuts in place of single cuts, and wider
# met1 and met2 pieces, on the nets named in em/fix_list.tsv. The listed
# layers are held unchanged: every layer above met2. The new vias carry
# their own li1, met1 and met2 enclosures, the li1 inside the driver's pin.
[frozen]
start = "build/em/pnr/final/coreg.def"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via2", "met3", "via3", "met4", "via4", "met5"]
reason = "Release 1.3 gives the mcon and via cuts over their EM limit at 100 C a second or third cut, and widens the met1 and met2 pieces over theirs, all on release 1.2's routing. Only li1 (enclosures inside pins), mcon, met1, via and met2 change, on the nets that the EM analysis of release 1.2 found over their limits."

# Bounds set by the EM analysis of release 1.2 (run r14) before the change:
# the fix touches at most the 49 nets found over their limits
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 49

# Modes
[[mode]]
name = "func"
sdc = ["constraints/coreg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coreg_shift.sdc"]

# Memories
# The kit's LEF has no antenna values on the SRAM inputs, so the layout and
# sign-off read a copy of it in which each input pin has a gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/eco/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco/src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*u_sram/addr0", "*u_sram/addr1", "*u_sram/wmask0"]
reason = "The SRAM Liberty limits its address and mask pins to 0.04 ns, which no cell meets at the slow corner. Each pin has its own buffer within about 10 um and is held to the limit that the SDC sets on the design."

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "In scan mode the reset ports bypass their synchronizers and drive the clear pins directly. The tester holds them inactive while it shifts, and the shift constraints time them as inputs."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Asynchronous reset ports, each into a two-stage synchronizer in its own clock domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread."

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The one scan chain that passes from core_clk to cfg_clk does so through a lockup latch, so that the shift does not race between the two trees."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Every register and table word is 32 bits wide and written with byte strobes, so address bits 1:0 are ignored, as the interface states."
