# Sign-off of release 2.2, the 83.3 MHz engine with the tile-start mend, laid
# out by release 3.0's flow. Its RTL and bench are release 1.1's patched copy
# with the mend's patches.

include = "signoff/coreg.limits.toml"
design = "build/v22/src/design.json"

# The clocks come from one source, cfg_clk at half the rate, and rise together
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/v22/synth/coreg.v"
def = "build/v22/pnr/final/coreg.def"
gds = "build/v22/pnr/final/coreg.gds"

# A new layout on release 1.3's outline: the ports, pin shapes and their
# order and the die stay, so that the abstract is unchanged for the chip
[frozen]
start = "build/cuts/pnr/final/coreg.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.2 is a new netlist and layout of release 2.1's engine with the tile-start mend. Chip integration takes it as a drop-in for release 1.3, so the die, the ports, their pin shapes and their order must be release 1.3's."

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
lef = "build/v22/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/v22/src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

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
