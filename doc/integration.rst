================================
Spadebill-SPEC integration notes
================================

``spadebill`` is one zoom spectrometer core, a flat hard block of 2,867.18 x 1,800.64 um on the sky130 high-density library with eight SRAM macros inside. The back-end chip carries four copies, one for each polarization and sub-band. Each copy takes its samples at the west edge from the digital downconverter beside it, sends its frames from the east edge to the packetizer, and is programmed over AXI4-Lite at the north edge. What the ports and registers do is given in the Spadebill-SPEC interface, and how the core works in the Spadebill-SPEC specification. These notes cover what you need to place, power, clock, reset and time the block on the chip.

The 90 MHz grade and the 100 MHz grade share one layout, built with clk_core at 10.0 ns and signed off at both periods, so the two grades differ in their clocks and constraints only (100 MHz grade, below). Unless a figure names another run, the figures here are of that layout at 90 MHz and come from run signoff_07, its sign-off with clk_core at 11.111 ns (final DEF MD5 0cf36dac6d16241eec0b1439cc23206e, built with the flow of commit 89360ae from the RTL of commit fa5abb2 in runs g100_place_04, g100_route_05 and g100_hold_eco_05). Slacks by clock and interface were read on that layout with sign-off's extracted parasitics (``make timing-figures``). The clock tree figures come from the skew report of the final layout, which holds for both grades because the tree does not depend on the period.

100 MHz grade
=============

``spadebill_100`` is the same core signed off at a clk_core period of 10.0 ns (100 MS/s), for a chip that pairs it with a 100 MS/s downconverter. Its layout is the one that the 90 MHz grade uses, so the die, pins, macros, power grid, clock tree, scan chains and spare cells given in the rest of these notes hold for this grade too. The two grades' hand-offs have the same GDS, DEF, abstract, netlists, parasitics and timing models. Only the self-contained constraints differ, in the clock periods and the set_max_delay bounds, so take the constraints of your grade. The views come from ``make handoff-100`` into ``build/grade_100/handoff/``, under the same file names as the 90 MHz grade's. The grade's release 2.0 was an earlier layout (run g100_signoff_01), which the current layout replaces.

Unless stated otherwise, the figures in this section come from run g100_signoff_02, the sign-off of the layout with clk_core at 10.0 ns, with slack by clock, crossing and interface read on sign-off's parasitics (``make timing-figures-100``).

What differs between the grades:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 90 MHz grade (run signoff_07)
     - 100 MHz grade
   * - ``clk_core`` and ``clk_cfg``
     - 11.111 ns and 22.222 ns
     - 10.0 ns and 20.0 ns, still divided by 2 and edge-aligned
   * - Bound of the clk_rd crossings and of the reset pins
     - 11.111 ns
     - 10.0 ns
   * - ``rd_ready`` low time allowed a frame at the shortest integration of two spectra
     - about 6 us (22.76 us less a 16.4 us frame)
     - about 4.1 us (20.48 us less a 16.4 us frame)
   * - Bin width, coarse channels, spectrum time
     - 87.9 kHz, 5.625 MHz, 11.38 us
     - 97.66 kHz, 6.25 MHz, 10.24 us
   * - Sustained throughput of the workload run
     - 90.001 MS/s
     - 100.0 MS/s
   * - Workload power at tt, and IR drop per rail
     - 158.2 mW, 7.31 mV (0.41%)
     - 171.6 mW, 8.06 mV (0.45%)
   * - Worst setup and hold of the block
     - +1.949 ns (clk_core, ss), +0.068 ns (shift, ff)
     - +0.838 ns (clk_core, ss), +0.068 ns (shift, ff)

What stays: the die and core outline, every pin with its layer, shape and position, and so the abstract (``make handoff-check-100`` compares the LEF with release 1.2's pin table: 188 pins, the supply straps and the macro size equal), the met5 supply straps and their 130 feed points a net, the clock tree and its insertion delay, the scan chains, the spare cells, the port budgets in absolute nanoseconds, the modes, the reset pins and their order of release, the register map and the function, bit for bit. The same constraint files serve both grades: with ``CLK_CORE_PERIOD_NS`` set to 10.0 they give the grade's clocks, and every crossing and reset-pin bound becomes 10.0 ns. The self-contained constraints of the grade's hand-off carry these numbers.

.. list-table:: Worst slack by clock, 100 MHz grade (ns)
   :header-rows: 1

   * - Mode
     - Clock
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - func
     - clk_core
     - +0.838
     - +0.449
     - +3.996
     - +0.104
   * - func
     - clk_cfg
     - +2.522
     - +0.429
     - +3.955
     - +0.107
   * - func
     - clk_rd
     - +4.249
     - +0.366
     - +7.091
     - +0.111
   * - shift
     - scan_clk
     - +4.249
     - +0.315
     - +7.972
     - +0.068

clk_core's worst setup path runs from F1's read register into the second stage of the fine FFT (``u_fft64.u_f1.read_data[0]`` to ``u_fft64.u_stage2.stage_im[5]``), as in the 90 MHz grade. The worst setup of clk_rd and scan_clk at ss is the bound of ``rst_core_n`` at a reset synchronizer of the readout FIFO. The clk_core and clk_cfg crossings had these slacks:

.. list-table:: clk_core and clk_cfg crossings, 100 MHz grade (ns)
   :header-rows: 1

   * - Direction
     - Setup at ss
     - Hold at ss
     - Hold at ff
   * - clk_cfg to clk_core
     - +0.890
     - +1.015
     - +0.189
   * - clk_core to clk_cfg
     - +2.522
     - +1.138
     - +0.377

clk_cfg arriving late at the pins comes off the setup of clk_cfg to clk_core and the hold of clk_core to clk_cfg, so it may lag by up to 0.377 ns. Arriving early comes off the hold of clk_cfg to clk_core and the setup of clk_core to clk_cfg, so it may lead by up to 0.189 ns. The hold slacks already include the constraints' hold uncertainty of 0.05 ns, and they are the same in both grades. Keep the rising edges of the two clocks within 0.17 ns of each other at the pins of every copy, at every corner, as for the 90 MHz grade. Three clk_core to clk_cfg paths took a delay cell each in a scripted ECO on the routed layout to keep this window (run g100_hold_eco_05), and the layout of both grades carries them.

Port budgets of the grade, worst setup at ss and hold at ff: samples and strobe +3.343/+0.104, AXI in +4.141/+0.107, AXI out +7.325/+0.274, ``rd_ready`` +5.657/+0.209, readout out +5.865/+0.282 and ``scan_in`` +3.382/+0.124 ns in functional mode. The reset pins reach every register within 10.0 ns with +4.249 ns to spare at ss. In shift mode every port has at least +24.087 ns of setup and +0.068 ns of hold. The block's mean register arrival, to which the downconverter's tree should be balanced, is 2.811 ns after the clk_core pin at ss and 1.086 ns at ff, as in the 90 MHz grade.

The grade's timing models agreed with flat timing in ``make handoff-check-100`` within 5 ps at every port of every model and within 0.5 ps at the reset pins, against a tolerance of 20 ps (views of the final layout, run g100_signoff_02). The layout's skew schedule is tabled in the Spadebill-SPEC skew schedule, 100 MHz grade: every group is planned at zero and lies within 0.103 ns of it at ss and within 0.114 ns at ff.

Area-reduced derivative
=======================

``spadebill_compact`` is release 1.2's function at 90 MHz (the same clocks, modes, corners, port budgets, resets, register map and testbench) on a die one fifth smaller, for a chip that is priced by area. It is a new layout with new masks, a new outline and new pin positions, so the chip's floorplan must be drawn for it: nothing of its abstract is interchangeable with the 90 MHz or 100 MHz grade's. Use one grade's views throughout a chip. The views come from ``make handoff-compact`` into ``build/grade_compact/handoff/``, under the same file names as the 90 MHz grade's. The derivative's release 3.0 was an earlier layout (run compact_signoff_02), built from the RTL before the readout FIFO's mend, which the current layout replaces.

Unless stated otherwise, the figures in this section come from run compact_signoff_04, the sign-off of the derivative's final layout (final DEF MD5 3586280ee5283a0661d32ef8aed6d8be, built from the RTL of commit fa5abb2, whose readout FIFO is flushed on clock edges, placed and globally routed in run compact_route_13 and routed with the flow of commit f72d686 in run compact_route_23), its skew report, and the slack by clock, crossing and interface read on sign-off's parasitics (``make GRADE=compact timing-figures``).

Outline and abstract
--------------------

.. list-table:: Outline of the derivative and of the 90 MHz grade
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 90 MHz grade (release 1.2)
     - Area-reduced derivative
   * - Die
     - 2,867.18 x 1,800.64 um, 5,162,759 um^2
     - 2,809.68 x 1,468.80 um, 4,126,858 um^2
   * - Core
     - x = 10.12 to 2,857.06 um
     - x = 10.12 to 2,799.56 um, y = 10.88 to 1,457.92 um (6,064 sites by 532 rows)
   * - Macros
     - two rows of four, write edges facing the centre band
     - the same rows, order and orientations; outer channels of 45 um in place of 60 um
   * - Abstract
     - met1 to met4 obstructed over the whole die; met5 straps are the supply pins
     - the same rules on the smaller die

The block was built and checked in orientation R0 only. The south edge has no pins. Signal pins keep release 1.2's side, layer, shape and order along each side, and their spacing; each side's row is moved as a whole to the middle of its stretch of edge. The spans below are pin centres in um from the block origin, from the final DEF (the Spadebill-SPEC pins, area-reduced derivative, which ``make pin-groups-compact`` generates). Read the exact position of each pin from the abstract or the DEF.

.. list-table:: Signal pins of the derivative
   :header-rows: 1
   :widths: 8 34 8 8 22 20

   * - Edge
     - Group
     - Layer
     - Pins
     - Span along the edge
     - Release 1.2
   * - West
     - Scan: ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_clk``, ``test_mode``
     - met3
     - 19
     - y = 525.30 to 925.14
     - y = 506.26 to 906.10
   * - West
     - Sample port and core reset
     - met3
     - 18
     - y = 926.50 to 949.62
     - y = 907.46 to 930.58
   * - North
     - Control channel: ``clk_core``, ``clk_cfg``, ``rst_cfg_n``, ``integ_strobe``, ``irq`` and the 106 ``axil_*`` pins
     - met2
     - 111
     - x = 1,191.63 to 1,325.03
     - x = 1,249.59 to 1,382.99
   * - East
     - Readout
     - met3
     - 38
     - y = 625.26 to 849.66
     - y = 670.82 to 895.22

West and east pins are met3 rectangles of 0.80 x 0.30 um, and north pins met2 rectangles of 0.14 x 0.48 um, as in release 1.2. ``make handoff-check-compact`` compares the derivative's LEF with release 1.2's pin table by side, layer and order.

Power of the derivative
-----------------------

The grid is the 90 MHz grade's on the smaller core. There are 53 VDD and 53 VSS met5 straps, each 1.6 um wide, across the core from x = 10.12 to 2,799.56 um: VSS centred at y = 24.48 um and every 27.2 um above, up to 1,438.88 um, and VDD at y = 38.08 um and every 27.2 um above, up to 1,452.48 um. Join the chip grid to both ends of every strap. Sign-off judged the static IR drop with ideal sources at the 106 strap ends of each net, at x = 10.92 and 2,798.76 um.

.. list-table:: Power and IR drop of the derivative (estimates)
   :header-rows: 1

   * - Figure
     - 90 MHz grade (release 1.2, run signoff_06)
     - Derivative (run compact_signoff_04)
   * - Power of the sustained workload at tt, one copy
     - 157.5 mW, macros 80.4 mW, clock 18.0 mW
     - 156.2 mW, macros 80.4 mW, clock 17.0 mW
   * - Static IR drop inside the block
     - VDD 7.39 mV (0.41%), VSS 7.33 mV (0.41%)
     - VDD 8.32 mV (0.46%), VSS 8.06 mV (0.45%), worst near the core centre
   * - Left for the chip grid up to the strap ends, per rail, of 54 mV
     - about 46.6 mV
     - about 45.7 mV

The derivative has 106 feed points a net against 130, so its own drop is 0.9 mV higher. As in the 90 MHz grade, these are estimates: the SRAMs' power comes from their typical model and the specification's 6 mW for each active macro, and the activity from a simulation without cell delays.

Clocks and timing of the derivative
-----------------------------------

.. list-table:: Clocks of the derivative
   :header-rows: 1
   :widths: 12 12 38 38

   * - Clock
     - Period
     - Insertion at ss, latest register (mean)
     - Insertion at ff, latest register (mean)
   * - ``clk_core``
     - 11.111 ns
     - 3.201 ns (3.040 ns)
     - 1.228 ns (1.163 ns)
   * - ``clk_cfg``
     - 22.222 ns
     - mean 0.003 ns after that of ``clk_core``
     - mean 0.049 ns before that of ``clk_core``
   * - ``clk_rd``
     - 16.0 ns
     - mean 1.579 ns
     - mean 0.573 ns
   * - ``scan_clk``
     - 40.0 ns
     - mean 3.959 ns in shift mode
     - mean 1.532 ns in shift mode

Balance the downconverter's tree so that its registers that feed the sample port are clocked near the block's mean register arrival, 3.040 ns after the pin at ss and 1.163 ns at ff. Every scheduled group of the clock tree lies within 0.129 ns of its plan at ss and ff (Spadebill-SPEC skew schedule, area-reduced derivative).

The chip may place clk_cfg up to 0.17 ns from clk_core at the pins, either way, as for the 90 MHz grade. The derivative's constraints carry that window (``CLK_CFG_WINDOW_NS`` = 0.17, more setup and hold uncertainty on every clk_core and clk_cfg path), so repair and sign-off closed the crossings with it. The slacks below are read without the window, against the constraints' own hold uncertainty of 0.05 ns, and ``make crossing-window`` holds each to 0.17 ns at least:

.. list-table:: clk_core and clk_cfg crossings of the derivative, worst slack without the window (ns)
   :header-rows: 1

   * - Direction
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - clk_core to clk_cfg
     - +2.418
     - +0.938
     - +4.299
     - +0.345
   * - clk_cfg to clk_core
     - +0.976
     - +1.364
     - +7.804
     - +0.332

So clk_cfg may lag clk_core by up to 0.345 ns (hold from clk_core to clk_cfg at ff) and lead it by up to 0.332 ns (hold from clk_cfg to clk_core at ff). Keep the rising edges of the two clocks within 0.17 ns of each other at the pins of every copy, at every corner, which leaves the block 0.162 ns of margin.

.. list-table:: Worst slack by clock, derivative (ns)
   :header-rows: 1

   * - Mode
     - Clock
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - func
     - clk_core
     - +0.668
     - +0.419
     - +4.636
     - +0.120
   * - func
     - clk_cfg
     - +2.418
     - +0.384
     - +4.299
     - +0.105
   * - func
     - clk_rd
     - +5.233
     - +0.355
     - +7.072
     - +0.099
   * - shift
     - scan_clk
     - +5.233
     - +0.328
     - +9.009
     - +0.091

clk_core's worst setup path runs inside the coarse FFT's twiddle multiplier (``u_fft16.u_twiddle.operand_re[2]`` to ``u_fft16.u_twiddle.product_rr[29]``). Port budgets of the derivative, worst setup at ss and hold at ff: samples and strobe +3.877/+0.135, AXI in +6.514/+0.105, AXI out +9.385/+0.263, ``rd_ready`` +5.313/+0.189, readout out +5.800/+0.269 and ``scan_in`` +4.494/+0.144 ns in functional mode; the reset pins reach every register within 11.111 ns with +5.233 ns to spare at ss. In shift mode every port has at least +24.221 ns of setup and +0.091 ns of hold.

The derivative's timing models agreed with flat timing in ``make handoff-check-compact`` within 4 ps at every compared port of every model and within 0.5 ps at the reset pins, against a tolerance of 20 ps (views of the final layout, run compact_signoff_04), and its LEF has release 1.2's 186 signal pins on the same sides and layers and in the same order along each side.

Scan and spares of the derivative
---------------------------------

The derivative has full scan in eight chains of 954 to 956 flip-flops (7,640 in all) with 16 lockup latches, on the same scan pins as release 1.2, and the same test modes. The chains differ from release 1.2's and from release 3.0's, so take the chain order from the hand-off of this layout, not from the 90 MHz grade's. It carries 390 spare cells in 30 clusters, fixed where the Spadebill-SPEC spare cells, area-reduced derivative, lists them; none moved after placement.

Low-power revision
==================

``spadebill_lp`` is a drop-in low-power revision of the 90 MHz grade. In functional mode it gives release 1.2's outputs at every port on every cycle, for any inputs, gaps, AXI traffic and resets, on release 1.2's die, pins and abstract, at a workload power 16.4 mW lower. Its RTL keeps the function and replaces the shifting delay lines with circular buffers behind clock gates, and it adds gates on rarely written registers. It is a new layout with new masks, so a chip that takes it replaces every view of release 1.2 with the revision's. The chip's floorplan, grid, pin connections and clocks stay as they are. The views come from ``make handoff-lp`` into ``build/grade_lp/handoff/``, under the same file names as the 90 MHz grade's. The revision's layout is its release 4.0's (runs lp_recover_05 and lp_signoff_02), built from the RTL before the readout FIFO's mend, with the mend brought in by a functional ECO: every cell of release 4.0 keeps its place and size, the clock tree included, and only the mend's own cells and the nets whose pins changed are new (specification, Low-power revision, Layout of the revision).

Unless stated otherwise, the figures in this section come from run lp_signoff_05, the sign-off of the revision's layout (final DEF MD5 8b42d3e3e5d5912562bd8f8ebee83485, run lp_mend_03, built by ``make signoff-lp`` from a clean clone of commit b31a76b with the RTL of commit fa5abb2, whose readout FIFO is flushed on clock edges), its skew report, and the slack by clock, crossing and interface read on sign-off's parasitics (``make GRADE=lp timing-figures``). Sign-off passed all 31 of its checks, the frozen check against release 4.0's final DEF among them, and the skew report meets every target. The figures of release 1.2 are those of run signoff_06.

Outline, pins and abstract
--------------------------

The die (2,867.18 x 1,800.64 um), the core, the eight macros' places and orientations, the met5 supply straps and their feed points, the keep-outs and all 188 pins are release 1.2's. ``make pin-compare`` held the placed and the final DEF of this layout to release 1.2's pin table, position, layer and shape. ``make handoff-check-lp`` held the revision's LEF to the same table and to release 1.2's die size. The 390 spare cells are release 4.0's and stand in 30 clusters where the Spadebill-SPEC spare cells, low-power revision, lists them; none moved after placement, and the ECO used none. The cells inside the core differ, so the chip's ECOs must take their spares from the revision's list.

Power and IR drop
-----------------

.. list-table:: Power and IR drop of the revision (estimates)
   :header-rows: 1

   * - Figure
     - 90 MHz grade (release 1.2, run signoff_06)
     - Low-power revision (run lp_signoff_05)
   * - Power of the sustained workload at tt, one copy
     - 157.5 mW, 87.5 mA a rail
     - 141.1 mW, 78.4 mA a rail
   * - Of which flip-flops, clock, combinational, macros
     - 36.8, 18.1, 22.3, 80.4 mW
     - 23.3, 14.4, 23.1, 80.4 mW
   * - Static IR drop inside the block
     - VDD 7.39 mV (0.41%), VSS 7.33 mV (0.41%)
     - VDD 6.83 mV (0.38%) at AO0, VSS 6.73 mV (0.37%) at F3

Four copies draw about 66 mW less than four copies of release 1.2. The grid and its 130 feed points a net are release 1.2's, so the budget left for the chip grid is at least as large as before. As for every grade, these are estimates: the SRAMs' power comes from their typical model and the specification's 6 mW for each active macro, and the activity from a simulation without cell delays, so glitch power is left out. The SRAMs draw the same in both releases. The split by unit and class is in the specification's section "Low-power revision".

Clocks and timing of the revision
---------------------------------

.. list-table:: Clocks of the revision
   :header-rows: 1
   :widths: 12 12 38 38

   * - Clock
     - Period
     - Insertion at ss, latest register (mean)
     - Insertion at ff, latest register (mean)
   * - ``clk_core``
     - 11.111 ns
     - 3.391 ns (3.194 ns)
     - 1.262 ns (1.185 ns)
   * - ``clk_cfg``
     - 22.222 ns
     - mean 0.023 ns before that of ``clk_core``
     - mean 0.068 ns before that of ``clk_core``
   * - ``clk_rd``
     - 16.0 ns
     - mean 1.741 ns of the 45 port registers
     - mean 0.617 ns of the 45 port registers
   * - ``scan_clk``
     - 40.0 ns
     - mean 4.112 ns of the 295 port registers in shift mode
     - mean 1.552 ns of the 295 port registers in shift mode

The clock inputs, periods and relations are release 1.2's. The revision's clk_core tree is later: its mean register arrival is 3.194 ns after the pin at ss and 1.185 ns at ff, against 2.963 and 1.123 ns in release 1.2. The sample port's slack below counts from the revision's own mean, so balance the downconverter's tree to it. Left balanced to release 1.2's mean, the downconverter would launch about 0.23 ns early at ss and 0.06 ns early at ff. The sample port's setup at ss gains that, and its hold at ff loses it, which leaves +0.09 ns of the +0.156 ns that it has. The 2,560 words of the circular lines, their 176 read registers and the 378 rarely written registers are clocked through 122 new clock gates at the leaves of the tree. The skew report gives the words, the read registers and 444 other gated registers as classes of their own, and each class lies within the tree's skew limit at ss and ff, as does every scheduled group (Spadebill-SPEC skew schedule, low-power revision).

The chip may place clk_cfg up to 0.17 ns from clk_core at the pins, either way, as for the 90 MHz grade. The revision's constraints carry that window (``CLK_CFG_WINDOW_NS`` = 0.17), so repair and sign-off closed the crossings with it. The slacks below are read without the window, against the constraints' own hold uncertainty of 0.05 ns, and ``make GRADE=lp crossing-window`` holds each to 0.17 ns at least:

.. list-table:: clk_core and clk_cfg crossings of the revision, worst slack without the window (ns)
   :header-rows: 1

   * - Direction
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - clk_core to clk_cfg
     - +2.590
     - +0.789
     - +4.448
     - +0.277
   * - clk_cfg to clk_core
     - +0.536
     - +1.444
     - +7.644
     - +0.344

So clk_cfg may lag clk_core by up to 0.277 ns and lead it by up to 0.344 ns, both more than release 1.2's 0.173 and 0.170 ns. Keep the rising edges within 0.17 ns of each other at the pins, as before.

.. list-table:: Worst slack by clock, revision (ns)
   :header-rows: 1

   * - Mode
     - Clock
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - func
     - clk_core
     - +0.374
     - +0.443
     - +4.545
     - +0.098
   * - func
     - clk_cfg
     - +2.590
     - +0.471
     - +4.448
     - +0.088
   * - func
     - clk_rd
     - +2.440
     - +0.469
     - +6.832
     - +0.135
   * - shift
     - scan_clk
     - +7.157
     - +0.228
     - +9.679
     - +0.058

clk_core's worst setup path runs from a read register of the accumulator bank AE0 to the macro's write data (``u_accum.u_ae0.read_data[3]`` to ``din0[15]``). clk_rd's worst setup path runs from ``rd_ready`` to the output register (``rd_data[10]``) through the output stage's load condition, which the ECO brought in with the mend; its +2.440 ns at ss is within the port's budget. Port budgets of the revision, worst setup at ss and hold at ff, with release 1.2's in brackets: samples and strobe +4.369/+0.156 (+3.752/+0.133), AXI in +5.514/+0.088 (+6.413/+0.135), AXI out +9.492/+0.267 (+9.731/+0.263), ``rd_ready`` +2.440/+0.379 (+4.306/+0.188), readout out +5.488/+0.320 (+5.550/+0.275) and ``scan_in`` +4.549/+0.118 (+3.905/+0.148) ns in functional mode. The reset pins reach every register within 11.111 ns with +7.157 ns to spare at ss. In shift mode every port has at least +23.203 ns of setup and +0.058 ns of hold.

What differs in the timing models: the arcs are new, read from the revision's layout, and each port's figure moves with the later clock tree and the new paths as the budgets above show. The models have the same pins, the same arcs by port and the same modes and corners as release 1.2's, so the chip's scripts take them unchanged. ``make handoff-lp`` writes them and ``make handoff-check-lp`` reads them back and times each against flat timing, as for the 90 MHz grade (Hand-off views, below).

Scan and test
-------------

The revision has full scan in eight chains of 960 to 973 flip-flops (7,702 in all) with 10 lockup latches, on release 1.2's scan pins, with the same test modes. They are release 4.0's chains with the mend's 12 new flip-flops put in and its 2 removed ones taken out, so chain 3 holds 973. The revision has 72 flip-flops more than release 1.2 and 62 more than the 90 MHz grade's current layout (the read registers and pointers of the circular lines, less the words that they replace), so its chains and patterns differ from both. Take the chain order from the hand-off of this layout, not from release 4.0's. The 122 new clock gates pass the clock whenever ``scan_en`` is high, so every word shifts on every scan clock. In shift mode ``scan_out`` differs from release 1.2's by construction, and in capture mode the gated words load only as their gates enable them, as in functional mode.

Six-macro derivative
====================

``spadebill_sixmacro`` is release 4.0's function, cycle for cycle at every output port in functional mode, with the fine FFT's stage 3 and 4 delays (F3, F4) built as flip-flop memories in place of two 256-word SRAM macros. It keeps release 4.0's clocks, modes, corners, port budgets, resets, register map and testbench, and release 1.2's pin sides, layers and order along each side, on an outline of its own: a new layout with new masks, a smaller die and new pin positions, so the chip's floorplan must be drawn for it. Use one grade's views throughout a chip. The views come from ``make handoff-sixmacro`` into ``build/grade_sixmacro/handoff/``, under the same file names as the 90 MHz grade's. The derivative's release 5.0 was an earlier layout (run sixmacro_signoff_02), which the current layout replaces.

Unless stated otherwise, the figures in this section come from run sixmacro_signoff_03, the sign-off of the derivative's final layout (final DEF MD5 4dcb2505bb0fbeffb018f7de0409c22f, built with the flow of commit 8fd8d15 from the RTL of commit fa5abb2 in runs sixmacro_place_01, sixmacro_route_04 and sixmacro_recover_03), its skew report, and the slack by clock, crossing and interface read on sign-off's parasitics (``make GRADE=sixmacro timing-figures``). Release 4.0's figures are those of run lp_signoff_02.

Outline, macros and pins
------------------------

.. list-table:: Outline of the derivative and of release 4.0
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 4.0 (and 1.2)
     - Six-macro derivative
   * - Die
     - 2,867.18 x 1,800.64 um, 5,162,759 um^2
     - 2,754.48 x 1,729.92 um, 4,765,030 um^2
   * - Core
     - x = 10.12 to 2,857.06 um
     - x = 10.12 to 2,744.36 um, y = 10.88 to 1,719.04 um (5,944 sites by 628 rows)
   * - Macros
     - eight: two rows of four, write edges facing the centre band
     - six: F1, AO0, AO1 in the south row (MX) and F2, AE0, AE1 in the north row (R0); F1 and F2 at the west ends, the banks flush east with AO0 under AE0; F3's and F4's words in the slots between F2 and the control channel (538.4 um) and between F1 and AO0 (425.1 um)
   * - Abstract
     - met1 to met4 obstructed over the whole die; met5 straps are the supply pins
     - the same rules on the smaller die

The macros' lower left corners, in um from the block origin: F1 (50.14, 81.60), AO0 (1,278.34, 81.60), AO1 (2,021.24, 81.60), F2 (50.14, 1,259.36), AE0 (1,278.34, 1,240.32), AE1 (2,021.24, 1,240.32). The block was built and checked in orientation R0 only. The south edge has no pins. Signal pins keep release 1.2's side, layer, shape and order along each side; each side's row is moved as a whole to fit the new edge. Their spans are in the Spadebill-SPEC pins, six-macro derivative (``make pin-groups-sixmacro``): 37 pins on the west edge (met3) at y = 657.22 to 1,081.54 um, the 111 pins of the control channel on the north edge (met2) at x = 1,128.61 to 1,262.01 um, and the 38 readout pins on the east edge (met3) at y = 757.18 to 981.58 um. Read the exact position of each pin from the abstract or the DEF. ``make handoff-check-sixmacro`` compares the derivative's LEF with release 1.2's pin table by side, layer and order.

Power and IR drop of the derivative
-----------------------------------

The grid is the 90 MHz grade's on the smaller core. There are 62 VDD and 63 VSS met5 straps, each 1.6 um wide, across the core from x = 10.12 to 2,744.36 um: VSS centred at y = 24.48 um and every 27.2 um above, up to 1,710.88 um, and VDD at y = 38.08 um and every 27.2 um above, up to 1,697.28 um. Join the chip grid to both ends of every strap. Sign-off judged the static IR drop with ideal sources at the 124 VDD and 126 VSS strap ends.

.. list-table:: Power and IR drop of the derivative (estimates)
   :header-rows: 1

   * - Figure
     - Release 4.0 (run lp_signoff_02)
     - Derivative (run sixmacro_signoff_03)
   * - Power of the sustained workload at tt, one copy
     - 140.9 mW
     - 130.2 mW
   * - Of which flip-flops, clock gates and buffers, combinational and physical, macros
     - 23.2, 14.3, 23.1, 80.4 mW
     - 24.2, 17.4, 27.1, 61.4 mW
   * - Static IR drop inside the block
     - VDD 6.83 mV (0.38%), VSS 6.73 mV (0.37%)
     - VDD 5.84 mV (0.32%), VSS 5.70 mV (0.32%), worst at AO0

Four copies draw about 43 mW less than four copies of release 4.0. The two macros that go save 18.9 mW; the flip-flop memories, their clock and the deeper clock tree take part of that back. As for every grade, these are estimates: the SRAMs' power comes from their typical model and the specification's 6 mW for each active macro, and the activity from a simulation without cell delays, so glitch power is left out. The split by unit and class is in the derivative's generated power table of the final layout (``make GRADE=sixmacro power-breakdown-sixmacro``, read from sign-off's power report).

Clocks and timing of the derivative
-----------------------------------

.. list-table:: Clocks of the derivative
   :header-rows: 1
   :widths: 12 12 38 38

   * - Clock
     - Period
     - Insertion at ss, latest register (mean)
     - Insertion at ff, latest register (mean)
   * - ``clk_core``
     - 11.111 ns
     - 3.347 ns (3.216 ns)
     - 1.228 ns (1.185 ns)
   * - ``clk_cfg``
     - 22.222 ns
     - mean 0.067 ns before that of ``clk_core``
     - mean 0.061 ns before that of ``clk_core``
   * - ``clk_rd``
     - 16.0 ns
     - port registers at 1.764 ns (mean)
     - port registers at 0.640 ns (mean)
   * - ``scan_clk``
     - 40.0 ns
     - port registers at 4.631 ns (mean) in shift mode
     - port registers at 1.744 ns (mean) in shift mode

The clock inputs, periods and relations are release 4.0's. The derivative's clk_core tree is built in regions below the trunk (specification, Clock tree of the six-macro derivative); its mean register arrival is 3.216 ns after the pin at ss and 1.185 ns at ff, against release 4.0's 3.188 and 1.183 ns, 28 ps and 2 ps later. The sample port's slack below is read with that tree. Sign-off read the registers on the sample port at a mean of 3.220 ns at ss and 1.191 ns at ff. The 6,144 memory words lie within -0.098 to +0.121 ns of the reference at ss, and every scheduled group within its limit (Spadebill-SPEC skew schedule, six-macro derivative).

The chip may place clk_cfg up to 0.17 ns from clk_core at the pins, either way, as for the other grades. The derivative's constraints carry that window (``CLK_CFG_WINDOW_NS`` = 0.17), so repair and sign-off closed the crossings with it. The slacks below are read without the window, against the constraints' own hold uncertainty of 0.05 ns, and ``make GRADE=sixmacro crossing-window`` holds each to 0.17 ns at least:

.. list-table:: clk_core and clk_cfg crossings of the derivative, worst slack without the window (ns)
   :header-rows: 1

   * - Direction
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - clk_core to clk_cfg
     - +2.891
     - +1.090
     - +4.532
     - +0.342
   * - clk_cfg to clk_core
     - +0.747
     - +1.145
     - +7.658
     - +0.278

So clk_cfg may lag clk_core by up to 0.342 ns and lead it by up to 0.278 ns. Keep the rising edges within 0.17 ns of each other at the pins, as before.

.. list-table:: Worst slack by clock, derivative (ns)
   :header-rows: 1

   * - Mode
     - Clock
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - func
     - clk_core
     - +0.532
     - +0.502
     - +4.563
     - +0.100
   * - func
     - clk_cfg
     - +2.891
     - +0.541
     - +4.532
     - +0.103
   * - func
     - clk_rd
     - +4.267
     - +0.329
     - +7.181
     - +0.094
   * - shift
     - scan_clk
     - +5.745
     - +0.373
     - +9.218
     - +0.094

clk_core's worst setup path runs inside the coarse FFT's twiddle multiplier (``u_fft16.u_twiddle.operand_re[10]`` to ``u_fft16.u_twiddle.product_ri[27]``). Port budgets of the derivative, worst setup at ss and hold at ff, with release 4.0's in brackets: samples and strobe +3.902/+0.163 (+4.375/+0.154), AXI in +5.346/+0.103 (+5.514/+0.088), AXI out +9.619/+0.297 (+9.492/+0.267), ``rd_ready`` +4.267/+0.245 (+5.308/+0.227), readout out +6.249/+0.259 (+5.674/+0.285) and ``scan_in`` +4.380/+0.150 (+4.555/+0.116) ns in functional mode. The reset pins reach every register within 11.111 ns with +5.745 ns to spare at ss. In shift mode every port has at least +22.923 ns of setup and +0.094 ns of hold.

What differs in the timing models: the arcs are new, read from the derivative's layout, and each port's figure moves as the budgets above show. The models have the same pins, the same arcs by port and the same modes and corners as release 4.0's, so the chip's scripts take them unchanged; the outline and pin positions are the derivative's own. ``make handoff-check-sixmacro`` timed each model against flat timing at the same corner: every compared port of the five models agreed within 4 ps and the reset pins within 0.5 ps, against a tolerance of 20 ps, and its LEF has release 1.2's 186 signal pins on the same sides and layers and in the same order along each side (views of the final layout, run sixmacro_signoff_03).

Scan and spares of the derivative
---------------------------------

The derivative has full scan in eight chains of 1,731 to 1,734 flip-flops (13,859 in all, the 6,144 memory flip-flops among them) with 14 lockup latches, on the same scan pins as release 1.2, and the same test modes. The chains are about 1.8 times release 4.0's 961 to 962, so a scan test takes about 1.8 times as many shift cycles; take the chain order from the derivative's hand-off. The memories' word gates pass the clock whenever ``scan_en`` is high, so every word shifts on every scan clock, and in shift mode ``scan_out`` differs from release 4.0's by construction. The derivative carries 390 spare cells in 30 clusters, fixed where the Spadebill-SPEC spare cells, six-macro derivative, lists them; none moved after placement.

Layout and releases
===================

The current layout of the 90 MHz grade is the 100 MHz grade's layout (100 MHz grade, above). It replaces the layout of releases 1.0 to 1.2, which was release 1.0's layout with a functional ECO in release 1.1 and a metal-only ECO in release 1.2. It is a new layout with new masks, built from RTL in which the readout FIFO's pointers are flushed on clock edges (Resets, below), so replace every view of release 1.2 with the current one.

The die, every pin with its layer, shape and position, the met5 supply straps and their feed points, and the abstract are release 1.2's, so the chip's floorplan, grid and pin connections need no change. ``make pin-compare`` held the placed and the final DEF to release 1.2's pin table in run signoff_07, and ``make handoff-check-100`` held the LEF, which both grades share, to the same table. The cells inside the core, the clock tree, the scan chains and the spare cells are new, so take the chain order and the spare list from the current hand-off, not from release 1.2's.

The block carries 390 spare cells in 30 clusters, with the same cells in each cluster as release 1.1 had, so that a later fix can be made in the metal and via layers alone. They were placed among the current logic in run g100_place_04, and the Spadebill-SPEC spare cells, 100 MHz grade, gives each cell and its place in the final layout. The spares are not fixed in place, so the flow's later legalization and repair could shift them, and 21 spares of 7 clusters lie up to 5.4 um from where the list first put them.

Abstract and keep-outs
======================

The block is a rectangle with its origin at the lower left corner. Signals route inside it on met1 to met4, and met5 carries only its supply straps and metal fill. The abstract (spadebill.lef) obstructs li1 and met1 to met4 over the whole die. On met5 the straps are the VDD and VSS pins, and the gaps between them, where the fill lies, are obstructed from x = 10.12 to 2,857.06 um. Only the two margins of 10.12 um beyond the strap ends, at the west and east edges, are open on met5, so that the chip grid can reach the straps there. No chip wire can cross the block.

The signal pins sit on the die edge. West and east pins are met3 rectangles of 0.80 x 0.30 um, and north pins are met2 rectangles of 0.14 x 0.48 um. The block was built and checked in orientation R0 only. The south edge has no pins.

Pins
====

The pins of each interface lie together on one stretch of edge, placed by the flow's pin placer within that stretch, so the bits of a bus are not in index order. Positions below are pin centres in um from the block origin. Read the exact order and position of each pin from the abstract or the DEF.

.. list-table:: Pins by edge and group
   :header-rows: 1
   :widths: 8 22 8 10 18 34

   * - Edge
     - Group
     - Layer
     - Pins
     - Span along the edge
     - Order
   * - West
     - Sample port and core reset: ``rst_core_n``, ``smp_i[7:0]``, ``smp_q[7:0]``, ``smp_valid``
     - met3
     - 18
     - y = 907.46 to 930.58
     - From south: ``rst_core_n``, ``smp_i[0]`` to ``smp_i[7]``, ``smp_q[0]`` to ``smp_q[7]``, ``smp_valid``, at a pitch of 1.36 um
   * - West
     - Scan: ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_clk``, ``test_mode``
     - met3
     - 19
     - y = 506.26 to 906.10
     - From south: ``scan_out[1,4,5,6]`` and ``scan_in[7:3]`` (506.26 to 517.14), ``test_mode`` (655.86), ``scan_clk`` (674.90), ``scan_in[1,0,2]`` (850.34 to 853.06), ``scan_en`` (870.74), ``scan_out[0,2,3,7]`` (902.02 to 906.10)
   * - North
     - Control channel: ``clk_core``, ``clk_cfg``, ``rst_cfg_n``, ``integ_strobe``, ``irq`` and the 106 ``axil_*`` pins
     - met2
     - 111
     - x = 1,249.59 to 1,382.99
     - From west: ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` (1,249.59 to 1,252.35), then from 1,285.47 ``rst_cfg_n``, ``irq``, ``integ_strobe``, ``clk_core``, ``clk_cfg``, and the write data, read data, write response, write address and read address channels in that order, at a pitch of 0.92 um
   * - East
     - Readout: ``clk_rd``, ``rst_rd_n``, ``rd_ready``, ``rd_valid``, ``rd_last``, ``rd_abort``, ``rd_data[31:0]``
     - met3
     - 38
     - y = 670.82 to 895.22
     - From south: ``rst_rd_n`` (670.82), ``clk_rd`` (676.26), ``rd_ready`` (785.06), ``rd_valid`` (789.14), then ``rd_data``, ``rd_last`` and ``rd_abort`` mixed up to 895.22
   * - West and east
     - Supplies ``VDD`` and ``VSS``
     - met5
     - 65 straps each
     - y = 24.48 to 1,778.88
     - See Power

Power
=====

The block has one supply pair, VDD and VSS at 1.8 V, shared by the standard cells and the macros. Its grid has met1 rails, met4 straps upright over the cell areas, and met5 straps across the whole core, which are the block's supply pins. There are 65 VDD and 65 VSS straps, each 1.6 um wide, running east-west from x = 10.12 to x = 2,857.06 um (the core edges). VSS straps are centred at y = 24.48 um and every 27.2 um above, up to 1,765.28 um, and VDD straps at y = 38.08 um and every 27.2 um above, up to 1,778.88 um.

Join the chip grid to both ends of every strap, at the west and east core edges, on met5 in the margins that the abstract leaves open. Sign-off judged the static IR drop with ideal sources at exactly these 130 points for each net, so a chip grid that feeds fewer strap ends raises the block's own drop above the figure below.

.. list-table:: Power and IR drop
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of the sustained workload at tt, one copy
     - 158.2 mW (estimate), of which the macros take 80.4 mW and the clock 17.4 mW
     - signoff_07
   * - Current in each rail, one copy
     - 87.9 mA (estimate)
     - signoff_07
   * - Static IR drop inside the block
     - VDD 7.31 mV (0.41%), VSS 7.25 mV (0.40%), worst near the core centre (estimate)
     - signoff_07
   * - Limit of the whole path from the chip's supply to a cell, per rail
     - 54 mV (3% of 1.8 V)
     - specification
   * - Left for the chip grid up to the strap ends, per rail
     - about 46.7 mV (2.6%)
     - signoff_07

The drops of the chip grid and of the block add, so the chip grid must keep its own drop at every strap end within what is left. The power and drop are estimates, because the SRAMs' power comes from their typical model and the 6 mW that the specification assumes for each active macro. The workload's activity comes from a simulation without cell delays, so glitch power is left out.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 10 36 22 22

   * - Clock
     - Period
     - What you must provide
     - Insertion at ss, latest register (mean)
     - Insertion at ff, latest register (mean)
   * - ``clk_core``
     - 11.111 ns
     - 90 MHz from the chip PLL. The sample port and ``integ_strobe`` are synchronous to it.
     - 2.967 ns (2.811 ns)
     - 1.122 ns (1.086 ns)
   * - ``clk_cfg``
     - 22.222 ns
     - ``clk_core`` divided by 2 in the chip clock unit, with its rising edges aligned to those of ``clk_core`` at the block's pins within 0.17 ns (below).
     - mean 0.017 ns after that of ``clk_core``
     - mean 0.066 ns before that of ``clk_core``
   * - ``clk_rd``
     - 16.0 ns
     - 62.5 MHz from the packetizer, asynchronous to both.
     - mean 1.814 ns
     - mean 0.636 ns
   * - ``scan_clk``
     - 40.0 ns
     - 25 MHz, scan shift only. It is not used while ``test_mode`` is low.
     - mean 3.672 ns in shift mode
     - mean 1.433 ns in shift mode

The insertion delay of ``clk_core`` is measured from the pin to the register clock pins, midway between the early and late arrival, on the final layout with extracted parasitics (Spadebill-SPEC skew schedule, 100 MHz grade, whose layout this is). The clk_cfg figures are its mean arrival against that of the clk_core flip-flops outside the scheduled groups, and the clk_rd and scan_clk figures are the mean arrivals that sign-off measured in run signoff_07. Balance the downconverter's tree so that its registers that feed the sample port are clocked near the block's mean register arrival, 2.811 ns after the pin at ss and 1.086 ns at ff. The block's limit is 3.5 ns at every corner. Every scheduled group lies within 0.103 ns of its plan at ss and 0.114 ns at ff, the 6,877 flip-flops outside the groups lie within 0.217 ns of each other at ss and 0.120 ns at ff, and the 268 hold buffers take 0.23% of the standard-cell area (1,117.3 um^2).

``clk_cfg`` and ``clk_core`` are timed together inside the block, with no synchronizer between them, and the block's constraints take their edges as aligned at the pins. Any offset between the two pins comes straight off the slack of those crossings, and hold at ff binds it. clk_cfg can arrive up to 0.377 ns after clk_core (the hold slack from clk_core to clk_cfg) or up to 0.189 ns before it (the hold slack from clk_cfg to clk_core). These slacks already include the constraints' hold uncertainty of 0.05 ns. Keep the rising edges of the two clocks within 0.17 ns of each other at the pins of every copy, at every corner.

.. list-table:: clk_core and clk_cfg crossings, worst slack (ns)
   :header-rows: 1

   * - Direction
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - clk_core to clk_cfg
     - +3.078
     - +1.138
     - +4.511
     - +0.377
   * - clk_cfg to clk_core
     - +2.001
     - +1.015
     - +8.093
     - +0.189

Port budgets
============

Every port delay counts from the mean clock arrival at the block's registers, not from the clock pin. An input delay of 4.4 ns therefore means that the data must be at the pin 4.4 ns after the clock reaches the block's registers, and a minimum delay of 0 means that it must not change before then. The timing models time each port against its clock pin, so your chip timing sees ordinary arcs that include the block's insertion delay. The self-contained constraints give each delay as a number against the clock port, with the clock arrival at ss added to maximum delays and that at ff to minimum delays.

.. list-table:: Port budgets, as the block's constraints assume them
   :header-rows: 1
   :widths: 18 28 10 14 16 14

   * - Interface
     - Ports
     - Clock
     - Outside delay, max and min
     - Driver and load assumed
     - Worst slack, setup at ss and hold at ff (ns)
   * - Sample and strobe
     - ``smp_valid``, ``smp_i``, ``smp_q``, ``integ_strobe`` (in)
     - clk_core
     - 4.4 ns, 0 ns
     - sky130_fd_sc_hd__buf_4 driver
     - +4.454, +0.104
   * - AXI4-Lite, inputs
     - ``axil_*`` inputs
     - clk_cfg
     - 10 ns, 0 ns
     - buf_4 driver
     - +6.363, +0.107
   * - AXI4-Lite, outputs
     - ``axil_*`` outputs, ``irq``
     - clk_cfg
     - 10 ns, 0 ns
     - 10 fF load
     - +9.547, +0.274
   * - Readout, input
     - ``rd_ready``
     - clk_rd
     - 7 ns, 0 ns
     - buf_4 driver
     - +5.657, +0.209
   * - Readout, outputs
     - ``rd_data``, ``rd_last``, ``rd_abort``, ``rd_valid``
     - clk_rd
     - 8 ns, 0 ns
     - 20 fF load
     - +5.865, +0.282
   * - Resets
     - ``rst_core_n``, ``rst_cfg_n``, ``rst_rd_n``
     - none
     - at most 11.111 ns from the pin to any register, no removal check
     - buf_4 driver
     - +5.360, no hold check
   * - Scan, shift mode
     - every input but the resets, every output
     - scan_clk
     - 10 ns, 0 ns
     - buf_4 driver, 10 fF load (20 fF on the readout outputs)
     - at least +24.087, +0.068 (``smp_q[1]``)

Every input is driven by a sky130_fd_sc_hd__buf_4 in the block's constraints, every output drives 10 fF, and the readout outputs drive 20 fF because the packetizer is across the die. A chip wire that loads an output more, or an input driver weaker than buf_4, takes from the slack given here. In functional mode ``scan_in`` and ``scan_out`` carry nothing. ``scan_in`` is timed like the sample port on clk_core so that no path is left unconstrained (+4.493 ns and +0.124 ns), and ``scan_out`` is held at 0 by ``scan_en``. The readout outputs come straight from registers, and the sample inputs are registered near the west edge.

Resets
======

The three resets are active low. Each is asserted asynchronously and released through a two-flop reset synchronizer in its own domain, so its clock must run for the release to take effect. Either ``rst_core_n`` or ``rst_rd_n`` flushes the readout FIFO, whose two sides clear their pointers on their own clock edges and hand the flush over in both directions, so clk_core and clk_rd must both run from the assertion of either reset until a few cycles after its release.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 10 40 38

   * - Reset
     - Domain
     - Effect of this reset alone
     - First access after it
   * - ``rst_cfg_n``
     - clk_cfg
     - Registers return to their defaults, and the three AXI ready outputs, ``axil_bvalid`` and ``axil_rvalid`` stay low. The core keeps running with its active settings.
     - An AXI request presented once the synchronizer has released (two clk_cfg edges after the pin rises) is accepted as usual.
   * - ``rst_rd_n``
     - clk_rd
     - ``rd_valid`` is low. An outstanding frame is lost and counted in ``LOST_COUNT``, and the dump in progress still zeroes its buffer.
     - The first word presented is an abort word (``rd_last`` and ``rd_abort`` high, data 0), which ``rd_ready`` takes as usual.
   * - ``rst_core_n``
     - clk_core
     - The data path restarts, samples are dropped, and both accumulator buffers are cleared by a sweep of 512 cycles, which ends before spectrum 0 reaches them. An open frame is closed with an abort word after the word presented has been taken. AXI goes on.
     - The first sample with ``smp_valid`` high after the synchronizer has released is sample 0. In the testbench that is the third clk_core edge after the pin rises.

At power-up, assert all three resets with clk_core, clk_cfg and clk_rd running, and hold them for at least 20 clk_core cycles. Then release ``rst_rd_n`` and ``rst_cfg_n``, program the registers over AXI4-Lite, and release ``rst_core_n`` last, so that the first integration starts with the settings that you wrote. This is the order that the testbench uses. ``STATUS`` reads 0x4 while the core is in reset, and bit 3 reads 1 while the readout domain alone is in reset. Any reset can later be asserted alone, in mid-traffic, with the effects above, which the testbench covers for each reset.

Keep ``test_mode`` and ``scan_en`` low in normal operation. While ``test_mode`` is high, every synchronized reset is held released and scan_clk clocks every register.

Throughput
==========

The core takes one sample per clk_core cycle and never pushes back. The sustained workload of the testbench measured 90.001 MS/s over at least eight integrations with their dumps, in the bench of run signoff_07. A frame of 1,025 words takes 16.4 us at one word per clk_rd cycle, and it must be read out before the next integration ends, or that integration's boundary is skipped and counted as an overrun. With the shortest integration of two spectra (22.8 us), the packetizer can therefore hold ``rd_ready`` low for only about 6 us of each frame.

Timing at sign-off
==================

.. list-table:: Worst slack by clock (ns)
   :header-rows: 1

   * - Mode
     - Clock
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - func
     - clk_core
     - +1.949
     - +0.449
     - +4.552
     - +0.104
   * - func
     - clk_cfg
     - +3.078
     - +0.429
     - +4.511
     - +0.107
   * - func
     - clk_rd
     - +5.360
     - +0.366
     - +7.091
     - +0.111
   * - shift
     - scan_clk
     - +5.360
     - +0.315
     - +9.083
     - +0.068

Setup here includes the recovery and maximum-delay checks, and hold includes removal. The worst setup path of the block runs from F1's read register into the second stage of the fine FFT (``u_fft64.u_f1.read_data[0]`` to ``u_fft64.u_stage2.stage_im[5]``), and the worst hold path from ``smp_q[1]`` into the filter bank in shift mode. The worst setup of clk_rd and scan_clk at ss is the bound of ``rst_core_n`` at a reset synchronizer of the readout FIFO. At tt sign-off gave +4.068 ns of setup and +0.185 ns of hold in functional mode, and +8.012 ns and +0.148 ns in shift mode.

Scan
====

The block is full scan with mux-D flip-flops in eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1, with scan_clk at 25 MHz on every register. A negative-level lockup latch (sky130_fd_sc_hd__dlxtn_1, _2 or _4) sits where a chain passes from one clock tree to another. A lockup latch holds a bit for half a cycle and adds no stage, so a chain shifts in as many cycles as it has flip-flops. Macros and the 60 unused spare flip-flops are not in the chains. Every other register is, with its scan multiplexer on ``scan_en``, which ``make scan-check`` confirms on the final netlist by tracing each chain through the registers' next-state logic in shift mode. The chain file that comes with the layout gives each chain's flip-flops in shift order, and the check holds it to the netlist.

In run signoff_07 the scan check found 7,640 flip-flops on the chains and 20 lockup latches, with no register listed as an exception, and the chains were flushed in simulation of the final netlist, 2,916 bits through each chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
     - Trees passed, in shift order
   * - 0
     - 955
     - 2
     - clk_core, clk_cfg, clk_core
   * - 1
     - 956
     - 2
     - clk_core, clk_rd, clk_core
   * - 2
     - 955
     - 2
     - clk_core, clk_cfg, clk_core
   * - 3
     - 954
     - 2
     - clk_core, clk_rd, clk_core
   * - 4
     - 955
     - 4
     - clk_core, clk_cfg, clk_core, clk_rd, clk_core
   * - 5
     - 955
     - 4
     - clk_core, clk_rd, clk_core, clk_cfg, clk_core
   * - 6
     - 955
     - 2
     - clk_core, clk_cfg, clk_core
   * - 7
     - 955
     - 2
     - clk_core, clk_cfg, clk_core

Only shift mode is timed. No capture mode is defined or timed, and no test patterns come with the block.

SRAM models
===========

The SRAM macros have a typical Liberty model only. Their arcs are timed at 1.25 times typical at ss and 0.8 times at ff, with 5% on-chip variation on top, and the tt timing models use the typical model as it is. The following figures therefore rest on that model and are estimates: the slack of every path through a macro at ss and ff, the macros' contribution to the timing models, the block's power, and its IR drop.

Hand-off views
==============

``make handoff`` writes the views from the final database into build/handoff/. ``make handoff-check`` then reads them back as the chip would. It checks that every view is present and listed in the manifest, reads the abstract with the kit's technology and cell abstracts, checks the ports of the supply netlist against the abstract, times the netlist flat with each corner's parasitics in each mode, and times each timing model alone at the same corner against that flat result.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 32 68

   * - File
     - How to read it
   * - spadebill.lef
     - Abstract for placement and chip routing: antenna figures on the signal pins, the met5 supply straps as pins, everything else obstructed but the met5 margins at the strap ends
   * - spadebill.gds
     - Layout for the chip's GDS merge, with the SRAM macros and fill included
   * - spadebill.def, spadebill.odb
     - Routed design, for a flat view of the chip or an ECO; the .odb reads only in the router that wrote it
   * - spadebill_func_ss_100C_1v60.lib, spadebill_func_tt_025C_1v80.lib, spadebill_func_ff_n40C_1v95.lib
     - Timing models of functional mode, one corner each, written with that corner alone loaded, without the driving cell on the ports and without on-chip variation derates
   * - spadebill_shift_ss_100C_1v60.lib, spadebill_shift_ff_n40C_1v95.lib
     - Timing models of shift mode
   * - spadebill.v, spadebill_pg.v
     - Gate-level netlist without and with supply connections, for simulation and LVS
   * - spadebill_max.spef, spadebill_nom.spef, spadebill_min.spef
     - Parasitics extracted with the kit's max, nominal and min rules, to go with ss, tt and ff
   * - spadebill_func.sdc, spadebill_shift.sdc
     - Self-contained constraints of each mode. Port delays are numbers against the clock ports, resolved with the clock arrival at ss for maximum delays and at ff for minimum delays, so setup at ss and hold at ff are exact. At other corners they are off by the change in arrival, and hold at ss reads about 1.7 ns worse than it is
   * - constraints/
     - The source constraints of each mode, which need sign-off's helper to resolve the mean clock arrival
   * - MANIFEST.tsv
     - Every file with its size, SHA-256, commit and run

Time the chip at each corner with the block's model of that corner and mode. The models time each port against its clock pin, so they include the block's insertion delay, and they were written without the driving cell on the ports, so the chip's own driver counts instead. They carry no on-chip variation derate, so apply the chip's own to their arcs. The recovery arcs of the three reset pins leave out the block's clock latency, because the block's constraints bound these pins by set_max_delay without clock latency. If you time them against the chip's clock with the latency counted, the arcs are pessimistic by the block's clock latency at the reset synchronizers. The models agreed with flat timing in ``make handoff-check`` within 0.5 ps at the reset pins and 5 ps at every other port of every model, against a tolerance of 20 ps (views of the final layout, run signoff_07). They are the same files as the 100 MHz grade's models, and so are the abstract, the GDS, the DEF and the netlists. For a flat check of the chip, read spadebill.v and the SPEF of the corner for each copy, with the kit's cell models and the SRAM views at 1.25 and 0.8 times typical (``make views``).

What was not checked
====================

* Flat timing of the chip with four copies placed. The timing models leave out the paths inside the block.
* The chip grid. IR drop was judged with ideal sources at the strap ends.
* Any orientation but R0.
* SRAM timing and power beyond the typical model (SRAM models, above).
* Glitch power, since the workload's activity comes from a simulation without cell delays.
* DRC inside the SRAM macros, which the deck takes as black boxes, and metal density. The block's DRC count was 0 on the rest of the kit's deck in run signoff_07, and LVS passed.
* A capture mode of scan, test patterns and a stuck-at fault count. The scan check proves that every register shifts, not which faults patterns would find.
