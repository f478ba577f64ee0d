# Spadebill sign-off configuration
include = "signoff/spadebill.limits.toml"
design = "design.json"

[files]
synth = "build/synth/spadebill.v"
def = "build/flow/results/sky130hd/spadebill/base/6_final.def"
gds = "build/flow/results/sky130hd/spadebill/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spadebill_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spadebill_shift.sdc"]

# Macros with the project's slow and fast views and simulation models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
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
