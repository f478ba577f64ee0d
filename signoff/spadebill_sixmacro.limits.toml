# Spadebill-SPEC core, six-macro derivative: limits from the specification
# The low-power revision's function, clocks, corners, budgets and bars with F3
# and F4 in flip-flop memories, six SRAM macros, on its own outline
kind = "block"
kit = "sky130hd"
cells = 92000                  # twice the estimate of 46,000 standard cells, since synthesis settings alone move the count by half
related_clocks = [["clk_core", "clk_cfg"]]

[limits]
ir_drop_pct = 3.0              # per rail, with 6 mW for each active macro
typical_view_derate_percent = 25   # macro arcs at 1.25x typical at ss

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # power straps to the chip grid

[timing]
max_delay_ns = 11.111           # crossings and reset pins bounded at one clk_core period

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Corners: setup at ss 1.60 V 100 C, hold at ss and at ff 1.95 V -40 C
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111             # 90 MHz
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 22.222             # 45 MHz, clk_core divided by 2, edge-aligned
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "clk_rd"
modes = ["func"]
period_ns = 16.0               # 62.5 MHz, asynchronous to clk_core and clk_cfg
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz, scan shift only
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.33]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["smp_*", "integ_strobe"]
modes = ["func"]
input_ns = [0.0, 4.4]          # downconverter abuts the west edge

[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]         # on clk_cfg
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 7.0]          # on clk_rd; packetizer across the die
output_ns = [0.0, 8.0]
load_ff = 20.0

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]         # on scan_clk
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_sustained_msps"
min = 90.0

# Outline: a 1.6:1 core at 48% starting utilization with six macros, about
# 4.80 mm^2 of die; at most 4,950,000 um^2
[[goal]]
figure = "die_area_um2"
max = 4950000

# Workload power at tt, func mode: at most 135.0 mW against the low-power
# revision's 140.9 mW
[[goal]]
figure = "power_mw"
max = 135.0
