# Spadebill sign-off configuration of the low-power revision
# Release 1.2's function on release 1.2's die and pins at lower workload power,
# with the clk_cfg alignment window in its constraints, built by make GRADE=lp
# in build/grade_lp
include = ["signoff/spadebill_lp.limits.toml", "signoff/spadebill_lp_frozen.toml"]
design = "design_lp.json"

# The final layout is the route folder's variant "mend": release 4.0's
# layout, built at the release's commit, with the readout FIFO's mend brought
# in by a functional ECO (flow/lp_mend.mk). The synthesized netlist is the
# release's with the same patch and its dead gates swept; the proofs take it
# to the RTL and to the final netlist.
[vars]
layout = "mend"

[files]
synth = "build/grade_lp/mend/patched/spadebill.v"
def = "build/grade_lp/route/results/sky130hd/spadebill/$layout/6_final.def"
gds = "build/grade_lp/route/results/sky130hd/spadebill/$layout/6_final.gds"

# The mend is placed between the cells of release 4.0's layout, which stay
# as released; the exceptions are generated (make GRADE=lp lp-mend-frozen-update)
[frozen]
start = "build/release_4_0/src/build/grade_lp/route/results/sky130hd/spadebill/recover/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
reason = "the readout FIFO's mend is placed between the cells of release 4.0's layout, whose placement, pins, outline, clock tree and met5 supply straps stay as released"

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
lef = "build/grade_lp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/grade_lp/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/grade_lp/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade_lp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "build/grade_lp/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/grade_lp/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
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
scheme = "synchroniser"
from = ["u_rd_fifo.flush_request", "u_rd_fifo.flush_ack"]
reason = "request and acknowledge levels of the FIFO flush handshake, each through a two-flop synchronizer; each holds until the other side has answered"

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

# Power: the chip grid feeds the met5 straps at their west and east ends (generated by make power-sources)
[power]
sources.VDD = [
    ["met5", 10.920, 1778.880],
    ["met5", 2856.260, 1778.880],
    ["met5", 10.920, 1751.680],
    ["met5", 2856.260, 1751.680],
    ["met5", 10.920, 1724.480],
    ["met5", 2856.260, 1724.480],
    ["met5", 10.920, 1697.280],
    ["met5", 2856.260, 1697.280],
    ["met5", 10.920, 1670.080],
    ["met5", 2856.260, 1670.080],
    ["met5", 10.920, 1642.880],
    ["met5", 2856.260, 1642.880],
    ["met5", 10.920, 1615.680],
    ["met5", 2856.260, 1615.680],
    ["met5", 10.920, 1588.480],
    ["met5", 2856.260, 1588.480],
    ["met5", 10.920, 1561.280],
    ["met5", 2856.260, 1561.280],
    ["met5", 10.920, 1534.080],
    ["met5", 2856.260, 1534.080],
    ["met5", 10.920, 1506.880],
    ["met5", 2856.260, 1506.880],
    ["met5", 10.920, 1479.680],
    ["met5", 2856.260, 1479.680],
    ["met5", 10.920, 1452.480],
    ["met5", 2856.260, 1452.480],
    ["met5", 10.920, 1425.280],
    ["met5", 2856.260, 1425.280],
    ["met5", 10.920, 1398.080],
    ["met5", 2856.260, 1398.080],
    ["met5", 10.920, 1370.880],
    ["met5", 2856.260, 1370.880],
    ["met5", 10.920, 1343.680],
    ["met5", 2856.260, 1343.680],
    ["met5", 10.920, 1316.480],
    ["met5", 2856.260, 1316.480],
    ["met5", 10.920, 1289.280],
    ["met5", 2856.260, 1289.280],
    ["met5", 10.920, 1262.080],
    ["met5", 2856.260, 1262.080],
    ["met5", 10.920, 1234.880],
    ["met5", 2856.260, 1234.880],
    ["met5", 10.920, 1207.680],
    ["met5", 2856.260, 1207.680],
    ["met5", 10.920, 1180.480],
    ["met5", 2856.260, 1180.480],
    ["met5", 10.920, 1153.280],
    ["met5", 2856.260, 1153.280],
    ["met5", 10.920, 1126.080],
    ["met5", 2856.260, 1126.080],
    ["met5", 10.920, 1098.880],
    ["met5", 2856.260, 1098.880],
    ["met5", 10.920, 1071.680],
    ["met5", 2856.260, 1071.680],
    ["met5", 10.920, 1044.480],
    ["met5", 2856.260, 1044.480],
    ["met5", 10.920, 1017.280],
    ["met5", 2856.260, 1017.280],
    ["met5", 10.920, 990.080],
    ["met5", 2856.260, 990.080],
    ["met5", 10.920, 962.880],
    ["met5", 2856.260, 962.880],
    ["met5", 10.920, 935.680],
    ["met5", 2856.260, 935.680],
    ["met5", 10.920, 908.480],
    ["met5", 2856.260, 908.480],
    ["met5", 10.920, 881.280],
    ["met5", 2856.260, 881.280],
    ["met5", 10.920, 854.080],
    ["met5", 2856.260, 854.080],
    ["met5", 10.920, 826.880],
    ["met5", 2856.260, 826.880],
    ["met5", 10.920, 799.680],
    ["met5", 2856.260, 799.680],
    ["met5", 10.920, 772.480],
    ["met5", 2856.260, 772.480],
    ["met5", 10.920, 745.280],
    ["met5", 2856.260, 745.280],
    ["met5", 10.920, 718.080],
    ["met5", 2856.260, 718.080],
    ["met5", 10.920, 690.880],
    ["met5", 2856.260, 690.880],
    ["met5", 10.920, 663.680],
    ["met5", 2856.260, 663.680],
    ["met5", 10.920, 636.480],
    ["met5", 2856.260, 636.480],
    ["met5", 10.920, 609.280],
    ["met5", 2856.260, 609.280],
    ["met5", 10.920, 582.080],
    ["met5", 2856.260, 582.080],
    ["met5", 10.920, 554.880],
    ["met5", 2856.260, 554.880],
    ["met5", 10.920, 527.680],
    ["met5", 2856.260, 527.680],
    ["met5", 10.920, 500.480],
    ["met5", 2856.260, 500.480],
    ["met5", 10.920, 473.280],
    ["met5", 2856.260, 473.280],
    ["met5", 10.920, 446.080],
    ["met5", 2856.260, 446.080],
    ["met5", 10.920, 418.880],
    ["met5", 2856.260, 418.880],
    ["met5", 10.920, 391.680],
    ["met5", 2856.260, 391.680],
    ["met5", 10.920, 364.480],
    ["met5", 2856.260, 364.480],
    ["met5", 10.920, 337.280],
    ["met5", 2856.260, 337.280],
    ["met5", 10.920, 310.080],
    ["met5", 2856.260, 310.080],
    ["met5", 10.920, 282.880],
    ["met5", 2856.260, 282.880],
    ["met5", 10.920, 255.680],
    ["met5", 2856.260, 255.680],
    ["met5", 10.920, 228.480],
    ["met5", 2856.260, 228.480],
    ["met5", 10.920, 201.280],
    ["met5", 2856.260, 201.280],
    ["met5", 10.920, 174.080],
    ["met5", 2856.260, 174.080],
    ["met5", 10.920, 146.880],
    ["met5", 2856.260, 146.880],
    ["met5", 10.920, 119.680],
    ["met5", 2856.260, 119.680],
    ["met5", 10.920, 92.480],
    ["met5", 2856.260, 92.480],
    ["met5", 10.920, 65.280],
    ["met5", 2856.260, 65.280],
    ["met5", 10.920, 38.080],
    ["met5", 2856.260, 38.080],
]
sources.VSS = [
    ["met5", 10.920, 1765.280],
    ["met5", 2856.260, 1765.280],
    ["met5", 10.920, 1738.080],
    ["met5", 2856.260, 1738.080],
    ["met5", 10.920, 1710.880],
    ["met5", 2856.260, 1710.880],
    ["met5", 10.920, 1683.680],
    ["met5", 2856.260, 1683.680],
    ["met5", 10.920, 1656.480],
    ["met5", 2856.260, 1656.480],
    ["met5", 10.920, 1629.280],
    ["met5", 2856.260, 1629.280],
    ["met5", 10.920, 1602.080],
    ["met5", 2856.260, 1602.080],
    ["met5", 10.920, 1574.880],
    ["met5", 2856.260, 1574.880],
    ["met5", 10.920, 1547.680],
    ["met5", 2856.260, 1547.680],
    ["met5", 10.920, 1520.480],
    ["met5", 2856.260, 1520.480],
    ["met5", 10.920, 1493.280],
    ["met5", 2856.260, 1493.280],
    ["met5", 10.920, 1466.080],
    ["met5", 2856.260, 1466.080],
    ["met5", 10.920, 1438.880],
    ["met5", 2856.260, 1438.880],
    ["met5", 10.920, 1411.680],
    ["met5", 2856.260, 1411.680],
    ["met5", 10.920, 1384.480],
    ["met5", 2856.260, 1384.480],
    ["met5", 10.920, 1357.280],
    ["met5", 2856.260, 1357.280],
    ["met5", 10.920, 1330.080],
    ["met5", 2856.260, 1330.080],
    ["met5", 10.920, 1302.880],
    ["met5", 2856.260, 1302.880],
    ["met5", 10.920, 1275.680],
    ["met5", 2856.260, 1275.680],
    ["met5", 10.920, 1248.480],
    ["met5", 2856.260, 1248.480],
    ["met5", 10.920, 1221.280],
    ["met5", 2856.260, 1221.280],
    ["met5", 10.920, 1194.080],
    ["met5", 2856.260, 1194.080],
    ["met5", 10.920, 1166.880],
    ["met5", 2856.260, 1166.880],
    ["met5", 10.920, 1139.680],
    ["met5", 2856.260, 1139.680],
    ["met5", 10.920, 1112.480],
    ["met5", 2856.260, 1112.480],
    ["met5", 10.920, 1085.280],
    ["met5", 2856.260, 1085.280],
    ["met5", 10.920, 1058.080],
    ["met5", 2856.260, 1058.080],
    ["met5", 10.920, 1030.880],
    ["met5", 2856.260, 1030.880],
    ["met5", 10.920, 1003.680],
    ["met5", 2856.260, 1003.680],
    ["met5", 10.920, 976.480],
    ["met5", 2856.260, 976.480],
    ["met5", 10.920, 949.280],
    ["met5", 2856.260, 949.280],
    ["met5", 10.920, 922.080],
    ["met5", 2856.260, 922.080],
    ["met5", 10.920, 894.880],
    ["met5", 2856.260, 894.880],
    ["met5", 10.920, 867.680],
    ["met5", 2856.260, 867.680],
    ["met5", 10.920, 840.480],
    ["met5", 2856.260, 840.480],
    ["met5", 10.920, 813.280],
    ["met5", 2856.260, 813.280],
    ["met5", 10.920, 786.080],
    ["met5", 2856.260, 786.080],
    ["met5", 10.920, 758.880],
    ["met5", 2856.260, 758.880],
    ["met5", 10.920, 731.680],
    ["met5", 2856.260, 731.680],
    ["met5", 10.920, 704.480],
    ["met5", 2856.260, 704.480],
    ["met5", 10.920, 677.280],
    ["met5", 2856.260, 677.280],
    ["met5", 10.920, 650.080],
    ["met5", 2856.260, 650.080],
    ["met5", 10.920, 622.880],
    ["met5", 2856.260, 622.880],
    ["met5", 10.920, 595.680],
    ["met5", 2856.260, 595.680],
    ["met5", 10.920, 568.480],
    ["met5", 2856.260, 568.480],
    ["met5", 10.920, 541.280],
    ["met5", 2856.260, 541.280],
    ["met5", 10.920, 514.080],
    ["met5", 2856.260, 514.080],
    ["met5", 10.920, 486.880],
    ["met5", 2856.260, 486.880],
    ["met5", 10.920, 459.680],
    ["met5", 2856.260, 459.680],
    ["met5", 10.920, 432.480],
    ["met5", 2856.260, 432.480],
    ["met5", 10.920, 405.280],
    ["met5", 2856.260, 405.280],
    ["met5", 10.920, 378.080],
    ["met5", 2856.260, 378.080],
    ["met5", 10.920, 350.880],
    ["met5", 2856.260, 350.880],
    ["met5", 10.920, 323.680],
    ["met5", 2856.260, 323.680],
    ["met5", 10.920, 296.480],
    ["met5", 2856.260, 296.480],
    ["met5", 10.920, 269.280],
    ["met5", 2856.260, 269.280],
    ["met5", 10.920, 242.080],
    ["met5", 2856.260, 242.080],
    ["met5", 10.920, 214.880],
    ["met5", 2856.260, 214.880],
    ["met5", 10.920, 187.680],
    ["met5", 2856.260, 187.680],
    ["met5", 10.920, 160.480],
    ["met5", 2856.260, 160.480],
    ["met5", 10.920, 133.280],
    ["met5", 2856.260, 133.280],
    ["met5", 10.920, 106.080],
    ["met5", 2856.260, 106.080],
    ["met5", 10.920, 78.880],
    ["met5", 2856.260, 78.880],
    ["met5", 10.920, 51.680],
    ["met5", 2856.260, 51.680],
    ["met5", 10.920, 24.480],
    ["met5", 2856.260, 24.480],
]

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored, as the interface description states"
