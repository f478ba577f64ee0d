# Spadebill 100 MHz grade, run 03 layout
# The grade's routed layout before its crossing hold ECO. This configuration
# exists only to extract that layout's parasitics (--only parasitics) for the
# crossing window case of the timing figures, whose clk_core to clk_cfg hold
# at ff is under the 0.17 ns window. It is never signed off.
include = "signoff/spadebill_100.limits.toml"
design = "design_100.json"

[files]
synth = "build/grade_100/synth/spadebill.v"
def = "build/grade_100/route/results/sky130hd/spadebill/base/6_final.def"
gds = "build/grade_100/route/results/sky130hd/spadebill/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spadebill_func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/spadebill_shift.sdc"]
vars = { CLK_CORE_PERIOD_NS = "10.0" }

# Macros with the project's slow and fast views and simulation models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade_100/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/grade_100/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/grade_100/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade_100/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "build/grade_100/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/grade_100/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
