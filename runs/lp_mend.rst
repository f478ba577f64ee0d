Low-power revision: the readout FIFO's mend as an ECO on release 4.0
====================================================================

The revision's layout of the mended RTL, placed and routed again from its
own placement, missed the clk_core insertion delay: 3.784 ns at ss against
3.5 ns (runs lp_route_09 and lp_recover_06), and 3.580 ns with the tree
builder's two smallest cells left out (run lp_route_10). Release 4.0's
layout met it at 3.391 ns on the same die, macros and pins, and its RTL
differs from the mended RTL only in the readout FIFO, the dump's judging
counter and their connections. The revision's layout is therefore release
4.0's, with the mend brought in as a functional ECO that keeps every cell of
the release where it was, the clock tree included (flow/lp_mend.mk). This
record gives the runs in order. The release's layout is built at 4 threads,
as released, and the ECO round at 8; both repeat exactly at those counts.

The start
---------

Release 4.0's layout is built by the flow of its own commit, ccecd21, from a
copy of the repository at that commit (``git archive``), with ``make
GRADE=lp views synth place power-recovery``, and the ECO starts only if the
final DEF has the release's MD5 sum (``make GRADE=lp lp-mend-start-check``,
with a failing case that moves one cell). In a clone checked out at ccecd21
with an empty build folder (run lp40_rebuild_01) the final DEF came out as
96464226717e03ab2fbfa3a51699ce9c, the release's, and its skew report gave
3.391 ns of insertion and 0.323 ns of skew at ss, as in run lp_recover_05.

The patch
---------

``scripts/eco_patch.py`` compares release 4.0's final netlist with the
synthesized netlist of the mended RTL, register by register, on random
patterns, with the clock pins judged on release 4.0's synthesized netlist,
since the layout's tree adds clock gates that synthesis does not have. It
found 117 registers changed, 12 added and 2 removed:

* the changed registers' fan-in cones, copied whole from the new netlist
  down to registers, macros and ports: 1,148 gates, among them the read
  multiplexer of the FIFO's storage behind ``rd_data`` and the lost count's
  incrementer, which reads the new third bit of ``judge_count``;
* the 12 new registers of the flush handshake, the judged takes and
  ``judge_count[2]``, each made the kit's scan twin of its flip-flop;
* the two stages of ``u_sync_pointer_ready``, which the mend removes;
* the write pointer and its Gray copy (12 flip-flops), which the mend moves
  from the dump's gated clock to the free clock;
* 62 asynchronous resets that the mend drops, on the pointers, the counts of
  the write side and the two pointer synchronizers, tied inactive, each
  register keeping its cell.

The same patch on release 4.0's synthesized netlist, with its dead gates
swept (1,082), is the synthesized netlist that sign-off reads.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - lp_mend_01 (flow of commit a102d45)
     - the first round, after five starts that stopped on the script's own
       checks: a removed register's output still read before the sweep
       (the check moved after it), the row check's padding on a load cell
       of the release's tree that abuts a tie cell (checked without the
       tie cells' padding, as the revision's power recovery does), that load
       cell moved by the repair although held (released cells locked through
       the repair), and chain links through repair buffers and inverter
       pairs (the link check follows them)
     - 1,172 cells added, 49 repair buffers, 1,203 cells swept, no released
       cell moved, 2,485 nets routed again with no violation left and no
       antenna; skew report PASS at ss and ff, insertion 3.391 ns; final DEF
       1985b5ba..., the same in a second build from the files of a102d45
   * - lp_signoff_04 (sign-off of lp_mend_01)
     - the whole sign-off in the working copy
     - SIGNOFF FAIL, 29 of 30 checks passed: clock slew at tt 205.03 ps on
       17 pins, over 150 ps. The 12 write-pointer flip-flops had all gone
       onto the nearest leaf of the free tree, a buf_4, whose 5 registers
       became 17. Setup +0.366 ns, hold +0.058 ns, 141.08 mW. Not recorded
   * - lp_mend_02
     - at most three of the round's registers on a leaf
     - the four nearest leaves, buf_4 each, took three moved flip-flops
       each; sign-off's clock check still failed, 163.61 ps on 9 pins
   * - lp_mend_03 (commit b31a76b)
     - the moved flip-flops on a leaf buffer of their own, a twin of the
       nearest peer's leaf fed from that leaf's input net, a buf_8 for its
       12 loads; new registers at most three to a leaf
     - sign-off's clock and frozen checks PASS; skew report PASS, insertion
       3.391 ns at ss and 1.262 ns at ff, skew 0.323 and 0.163 ns; final DEF
       8b42d3e3...

Sign-off from a clean clone
---------------------------

A clone of commit b31a76b with an empty build folder and an empty HOME ran
``make signoff-lp THREADS=4 SIGNOFF_ARGS=--record`` in 52 minutes (run
lp_rebuild_01): release 4.0's layout at ccecd21 with its final DEF at the
release's sum, the start check and its case, the ECO round, whose final DEF
came out as lp_mend_03's (8b42d3e3...), the skew report, the frozen
exceptions against the round's cell list, the pin comparison, the scan check
with its cases, the shift and reset simulations of the final netlist, the
whole sign-off (run lp_signoff_05), the timing figures and the crossing
window. The clone was then moved to commit 970ea2d, which changes no step of
the layout, and ``make GRADE=lp lp-mend-scan-case``, ``make handoff-lp`` and
``make handoff-check-lp`` ran on the same build.

Verdict: SIGNOFF PASS, 31 checks passed, figures recorded in runs/signoff.csv
as spadebill_lp; rebuilt, levels and record not applicable.

::

    PASS  equiv        6 of 6 items passed, 142 s
    PASS  frozen       9 of 9 items passed, 651 s
            note: placement: frozen.except allows 1205 changes
            note: clock_tree: frozen.except allows 27 changes
    PASS  slack        45 of 45 items passed, 722 s
    PASS  clocks       16 of 16 items passed, 899 s
    PASS  lvs          11 of 11 items passed, 980 s
    PASS  power        6 of 6 items passed, 1087 s
    PASS  rtl          7 of 7 items passed, 1304 s
            note: not a full proof: 726 of 23657 compare points rest on 20000 random cycles (u_doppler.fraction_high_product[10], ...)
    PASS  drc          3 of 3 items passed, 1809 s
    figures: bench_sustained_msps=90.001 synth_cells=37093 die_area_um2=5.1628e+06 core_area_um2=5.0644e+06
      cell_area_um2=4.673e+05 wire_length_um=2.6088e+06 power_mw=141.1 period_ns=11.111
      setup_slack_ns=0.36576 hold_slack_ns=0.057957 timed_endpoints=33312 exceptions=12
      excepted_endpoints=160 max_delays_ns=11.111
    SIGNOFF PASS spadebill_lp: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (lp_signoff_02)
     - Revision with the mend (lp_signoff_05)
   * - clk_core insertion, latest register, ss / ff
     - 3.391 / 1.262 ns
     - 3.391 / 1.262 ns
   * - Mean register arrival, ss / ff
     - 3.188 / 1.183 ns
     - 3.194 / 1.185 ns
   * - Skew of unscheduled flip-flops, ss / ff
     - 0.323 ns at ss
     - 0.323 / 0.163 ns
   * - Scheduled offsets, furthest from plan, ss / ff
     - 0.116 ns at ff
     - 0.110 (AE1r) / 0.118 ns (AE0r)
   * - Hold buffers of standard-cell area
     - 0.41%
     - 0.41% (304)
   * - Setup, worst, with the clk_cfg window
     - +0.366 ns
     - +0.366 ns
   * - Hold, worst
     - +0.056 ns
     - +0.058 ns
   * - Workload power at tt (estimate)
     - 140.93 mW
     - 141.10 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 6.83 / 6.73 mV
     - 6.83 / 6.73 mV
   * - clk_cfg window, lag / lead
     - 0.277 / 0.344 ns
     - 0.277 / 0.344 ns
   * - Scan chains
     - 8 chains, 7,692 flip-flops
     - 8 chains of 960 to 973, 7,702 flip-flops

The worst clk_rd setup path now runs from ``rd_ready`` to the output
register's load, through logic that the ECO brought in, at +2.440 ns at ss,
where release 4.0 had +5.308 ns. The hand-off's read-back passed: every
compared port of the five models within 7 ps of flat timing, the reset pins
within 0.5 ps, against a tolerance of 20 ps, and the LEF's 188 pins and size
equal to release 1.2's table. The chain-link check's case passed, and at commit c30c0de the frozen-exception comparison's new failing case (``make GRADE=lp lp-mend-frozen-check-case``) refused a file without the new leaf buffer on the same build. The skew
schedule table, the spare cell document, the power table and the picture were
generated from this build.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 970ea2d with an empty HOME passed its
20 parts in 1,277 s.
After the frozen comparison's case was added, ``.ci/run`` on a clean clone
of commit 1ad765a passed its 20 parts in 1,274 s.
