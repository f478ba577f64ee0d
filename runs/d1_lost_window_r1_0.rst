Lost-frame window on the release 1.0 RTL
========================================

This run puts the readout reset at every clk_rd edge around the edge that takes
a frame's last word, and checks the lost-frame count against the rule that a
frame counts as lost only if its last word was not taken before ``rst_rd_n``
was asserted. It ran the testbench's ``lost_window`` run at commit 0dfa9f4 on
the RTL at commit f293b99 (``git rev-parse HEAD`` at the time). The design
sources listed in ``design.json`` were then those of release 1.0 (commit
ada6ea7), and ``rtl/dump.sv`` and ``rtl/rd_fifo.sv`` were unchanged since.

Verdict: BENCH FAIL. 9 of the 33 trials counted a delivered frame as lost.

What was run
------------

The command ran from the repository root, with ``$(SIMULATOR)`` as set in
``tools/tools.mk`` and the kit's functional models of the two standard cells
that the RTL places::

    $(SIMULATOR) --threads 1 --top spadebill_tb -DFUNCTIONAL -DUNIT_DELAY= \
        $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
        $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
        models/sky130_sram_1kbyte_1rw1r_32x256_8.v models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        rtl/spadebill_tables_pkg.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/sync_cell.sv \
        rtl/reset_sync.sv rtl/sram_512x32.sv rtl/sram_256x32.sv rtl/delay_line_flops.sv \
        rtl/sdf_butterfly.sv rtl/twiddle_multiplier.sv rtl/pfb.sv rtl/fft16.sv rtl/fft64.sv \
        rtl/power_detect.sv rtl/doppler.sv rtl/accum_bank.sv rtl/integration_control.sv \
        rtl/accum.sv rtl/dump.sv rtl/rd_fifo.sv rtl/cfg_regs.sv rtl/spadebill.sv \
        model/spadebill_model.sv tb/spadebill_tb_pkg.sv tb/axil_master.sv \
        tb/readout_monitor.sv tb/spadebill_tb.sv +test=lost_window +period_ns=11.111

It simulated 781 us and took 1.1 s of wall time, build included. The sign-off
testbench check builds the same bench two-state in Verilator, where the run
took 0.41 s.

Each trial takes one frame. The receiver takes the header and bins 0 to 1,022
at full rate, holds ``rd_ready`` low with bin 1,023 presented, and takes it at a
chosen clk_rd edge. ``rst_rd_n`` falls 4 ns (a quarter period) after the edge
that lies -3 to +7 edges from the taking edge, so every reset is clearly before
or after the take. Position +7 is 116 ns after the take, or 10.4 clk_core
cycles. The taking edge is chosen 1.0, 4.7 and 8.4 ns after a clk_core edge for
the three sets of eleven trials. Once the abort word has been taken and 32 more
clk_core cycles have passed, the bench reads ``LOST_COUNT`` and ``IRQ_STATUS``,
then clears ``IRQ_STATUS.LOST``. The integration is two spectra long, the
shortest that the core accepts.

Failing lines
-------------

::

    LOST WINDOW MISMATCH last word at clk_rd edge 7506, 1.085 ns after a clk_core edge; reset after edge 7506 (0)
        at 120087.217 ns, 5.085 ns after a clk_core edge: LOST_COUNT advanced by 1 and IRQ_STATUS.LOST is 1,
        expected 0 and 0
    LOST WINDOW MISMATCH last word at clk_rd edge 10340, 1.094 ns after a clk_core edge; reset after edge 10342 (2)
        at 165463.217 ns, 3.761 ns after a clk_core edge: LOST_COUNT advanced by 1 and IRQ_STATUS.LOST is 1,
        expected 0 and 0
    LOST WINDOW MISMATCH last word at clk_rd edge 24563, 4.703 ns after a clk_core edge; reset after edge 24564 (1)
        at 393015.217 ns, 2.481 ns after a clk_core edge: LOST_COUNT advanced by 1 and IRQ_STATUS.LOST is 1,
        expected 0 and 0
    LOST WINDOW MISMATCH last word at clk_rd edge 41645, 8.325 ns after a clk_core edge; reset after edge 41647 (2)
        at 666343.217 ns, 10.992 ns after a clk_core edge: LOST_COUNT advanced by 1 and IRQ_STATUS.LOST is 1,
        expected 0 and 0
    BENCH FAIL lost_window at 780948.746 ns: 9 of 33 lost window trials gave a wrong LOST_COUNT or IRQ_STATUS.LOST

Results
-------

Each cell gives how far ``LOST_COUNT`` advanced and the value of
``IRQ_STATUS.LOST``. Both must be 1 before the take and 0 after it.

.. list-table::
   :header-rows: 1

   * - Reset after edge
     - Reset after the take
     - Expected
     - Take 1.0 ns after clk_core
     - Take 4.7 ns after clk_core
     - Take 8.4 ns after clk_core
   * - -3
     - -44 ns
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 1
   * - -2
     - -28 ns
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 1
   * - -1
     - -12 ns
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 1
   * - 0
     - 4 ns
     - 0, 0
     - 1, 1 (fail)
     - 1, 1 (fail)
     - 1, 1 (fail)
   * - +1
     - 20 ns
     - 0, 0
     - 1, 1 (fail)
     - 1, 1 (fail)
     - 1, 1 (fail)
   * - +2
     - 36 ns
     - 0, 0
     - 1, 1 (fail)
     - 1, 1 (fail)
     - 1, 1 (fail)
   * - +3 to +7
     - 52 to 116 ns
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The 24 other trials passed: every reset before the take counted the frame once,
and every reset 52 ns or more after it counted nothing. In all 33 trials the
stream started again with an abort word, as the readout monitor requires.

Cause
-----

The failures are those of finding D1 in the design review. The write side
learns of the take only through the read pointer's two-flop synchronizer into
clk_core and the drained flag behind it. The readout reset clears that
synchronizer with the FIFO pointers, and one clk_core edge after the assertion
the write side marks a frame that it still sees as outstanding as lost. A take
up to 36 ns (about three clk_core cycles) before the reset had not yet cleared
the outstanding flag, at each of the three phases.

Not checked
-----------

The run does not look at the ``irq`` pin, places no reset between two clk_rd
edges other than a quarter period after one, and covers three phases of the
taking edge out of a continuum. A frame that a readout reset takes before any
of its words reaches the receiver is left to the ``reset_rd`` run.
