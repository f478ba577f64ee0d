Sign-off run 01
===============

The first whole sign-off run, on the routed design of run route_05 (layout of
commit 227dbac, RTL of c2a0b3f), both modes and all three corners, with
``signoff run signoff/spadebill.toml``. The testbench list in the design file
still held the workload run alone.

Verdict: SIGNOFF FAIL, 24 checks passed, 7 failed.

::

    FAIL  structure    6 of 7 items passed
          fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
          axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
    FAIL  crossings    5 of 6 items passed
          fail synchroniser/u_rd_fifo.wr_gray: ... stage 1 of 2 (u_rd_fifo.u_sync_rd_gray.stage1[0])
          must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_1_2, ...
    FAIL  coverage     branches: 83.929 % (at least 90)
    FAIL  electrical   port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[3] ...
    FAIL  clocks       port_skew/shift/ss_100C_1v60/scan_clk: 1.5093 ns (at most 1.2),
          u_cfg_regs.axil_rdata[1]$_DFFE_PP_/CLK at 5.709, mean 4.2; 218 of 305 port registers over
    FAIL  mutants      all: 83.333 % (at least 85); control: 65 % (at least 70)
    ERROR record       runs/signoff.csv has no row for spadebill
    PASS  slack 45 of 45, drc 3 of 3, lvs 11 of 11, ir 2 of 2, routing 6 of 6, antenna, gatesim, equiv, rtl

    figures: setup_slack_ns=0.25642 hold_slack_ns=0.031006 power_mw=155.2 cell_area_um2=4.641e+05
             die_area_um2=5.1628e+06 bench_sustained_msps=90.001 synth_cells=38302

Diagnosis and fixes:

* The byte address bits are unread by design: the registers are word aligned.
  They are listed under ``[[allow]]`` with that reason.
* The stitcher kept synchronizer first stages off the chain ends, but a first
  stage could still feed a lockup latch or another flop's scan input in the
  middle of a chain. Each second stage now follows its own first stage.
* Three scan_out ports kept the flow's port buffer; the other five were driven
  straight from the stitcher's AND gate. Each now gets a buffer.
* Coverage and mutants ran the workload alone. With all ten runs listed, a run
  of the function group (``--only lock,design,bench,coverage,mutants``) passed
  all three: coverage above 90% of lines and branches, mutants within both bars
  with one survivor (a lost reset on ``u_doppler.product_valid``, which the clock
  clears while the reset is held).
* In shift mode, scan_clk reaches the three clock multiplexers 1 to 3 ns apart,
  so the port registers of clk_cfg land late against the mean. A balanced
  scan_clk distribution to the multiplexers is the fix (run route_06).
* The record check needs the figures recorded with ``--record`` once the run
  is clean.

Not run here: the scan shift and reset simulations on the routed netlist, the
skew schedule report (run route_05 passed it on the same layout).
