# Spadebill sign-off configuration of the six-macro derivative
# Release 4.0's function with F3 and F4 in flip-flop memories, six SRAM macros
# on an outline of its own, with the clk_cfg alignment window in its
# constraints, built by make GRADE=sixmacro in build/grade_sixmacro
include = "signoff/spadebill_sixmacro.limits.toml"
design = "design_sixmacro.json"

# The final layout is the route folder's variant "recover", after power
# recovery; -D layout=base names the routed layout before it
[vars]
layout = "recover"

[files]
synth = "build/grade_sixmacro/synth/spadebill.v"
def = "build/grade_sixmacro/route/results/sky130hd/spadebill/$layout/6_final.def"
gds = "build/grade_sixmacro/route/results/sky130hd/spadebill/$layout/6_final.gds"

# Modes
# CLK_CFG_WINDOW_NS adds the 0.17 ns that the chip may place clk_cfg from
# clk_core, either way, to the uncertainty between the two clocks
[[mode]]
name = "func"
sdc = ["constraints/spadebill_func.sdc"]
vars = { CLK_CFG_WINDOW_NS = "0.17" }

[[mode]]
name = "shift"
sdc = ["constraints/spadebill_shift.sdc"]

# Macros with the project's slow and fast views and simulation models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade_sixmacro/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/grade_sixmacro/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/grade_sixmacro/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade_sixmacro/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "build/grade_sixmacro/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/grade_sixmacro/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# Project faults
[[fault]]
name = "macro_view_scale"
build = "sed -i 's/ss_100C_1v60 1.25/ss_100C_1v60 1.2/' scripts/macro_views.tcl"
command = "make check-views"
says = "off the 1.25 scale"

# Macro pins with a limit that no cell meets
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns limit on address and mask pins lies below any driver's slew; held to the constraints' 1.5 ns"

# Scan ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rd_fifo.wr_gray", "u_rd_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rd_fifo.frame_taken_toggle"]
reason = "toggle for each frame whose last word the port takes, through a two-flop synchronizer; it changes at most once a frame"

[[crossing]]
scheme = "qualified"
from = ["u_rd_fifo.storage"]
to = ["u_rd_fifo.rd_data", "u_rd_fifo.rd_last"]
reason = "FIFO words are read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_rd_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_rd_n"]
modes = ["shift"]
reason = "reset pins are held released while scan shifts, and test_mode holds every synchronized reset released"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored, as the interface description states"
