100 MHz and 90 MHz grades, layout of the mended FIFO and sign-off
=================================================================

The readout FIFO's flush on clock edges (run record "Readout FIFO flushed on
clock edges") changes RTL that every grade shares, so the 100 MHz grade was
built again from its RTL: synthesis at 10.0 ns, placement on release 1.2's
die and pins (run g100_place_04), the tree, routing and the crossing hold ECO.
The 90 MHz grade is the same function on the same die and pins, so this
layout serves it too: ``make signoff`` builds it and signs it off at
clk_core 11.111 ns. Release 1.2's layout, release 1.0's with two ECOs, is no
longer built by ``make signoff``.

Routes
------

Run g100_route_04 (commit da288db) routed without overflow, but the skew
report failed at ff: AO1r's earliest member landed 0.163 ns early against
the schedule's 0.15 ns, since the trim after detailed routing had judged the
read branches at ss alone (AO1r -0.147 ns at ss). Run g100_route_05 (commit
89360ae) trims them at ss and ff, as the area-reduced derivative does, and
its skew report passed at both corners. The trim moved no job up the tree,
so the trim rules added later for the derivatives (commits 3a691f5 to 8fd8d15)
do nothing in this grade. The crossing hold ECO then put its three delay
cells in front of ``u_cfg_regs.lost_seen``, ``load_done_seen`` and
``overrun_seen`` (run g100_hold_eco_05), with no other cell moved or changed.

.. list-table:: Skew report of the final layout (hold variant)
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - clk_core insertion delay, latest register (ns)
     - 2.967
     - 1.122
   * - Skew among 6,877 unscheduled flip-flops (ns)
     - 0.217
     - 0.120
   * - Member furthest from its plan (ns)
     - AE0r +0.103
     - AO1r -0.114
   * - Hold buffers of standard-cell area
     - 0.23 %
     - 0.23 %

Final DEF MD5 0cf36dac6d16241eec0b1439cc23206e, GDS MD5
929db402e0a674dcab470cd9ae2246db.

Sign-off
--------

``make signoff-100 SIGNOFF_ARGS=--record`` (run g100_signoff_02) and
``make signoff SIGNOFF_ARGS=--record`` (run signoff_07, the 90 MHz grade on
the same layout) each ran the project's checks first: the pin comparison
with release 1.2 on the final DEF, the scan check against the chain file (8
chains of 954 to 956 flip-flops, 7,640 on chains, 60 unused spares, no
exceptions) with its failing cases, the scan shift simulation and the
four-state reset check of the final netlist. The first sign-off stopped on
the bench: the two-state simulator could not build the read-pointer
assertion's range of ``inside`` (fixed in commit fa5abb2, which changes no
logic); the runs below are with that commit's RTL.

::

    g100_signoff_02: SIGNOFF PASS spadebill_100: 30 passed; not applicable: frozen, rebuilt, levels, record
    signoff_07:      SIGNOFF PASS spadebill: 30 passed; not applicable: frozen, rebuilt, levels, record

Both wrote their 14 figures into runs/signoff.csv (``--record``), replacing
those of release 2.0 and release 1.2.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - 90 MHz grade (signoff_07)
     - 100 MHz grade (g100_signoff_02)
   * - Worst setup, func at ss (ns)
     - +1.949
     - +0.838
   * - Worst hold, every mode at ff (ns)
     - +0.068 (shift)
     - +0.068 (shift)
   * - Worst hold, func at ff (ns)
     - +0.104
     - +0.104
   * - clk_cfg may lag / lead clk_core (ns)
     - 0.377 / 0.189
     - 0.377 / 0.189
   * - Workload power at tt (mW)
     - 158.2
     - 171.6
   * - SRAMs / clock (mW)
     - 80.4 / 17.4
     - 84.7 / 19.5
   * - Static IR drop (mV)
     - 7.31 (0.41 %)
     - 8.06 (0.45 %)
   * - Sustained throughput (MS/s)
     - 90.001
     - 100.000
   * - Cells synthesized / placed
     - 39,589 / 46,273
     - 39,589 / 46,273
   * - Lines / branches covered
     - 99.15 % / 98.56 %
     - 99.15 % / 98.56 %
   * - Mutants / control mutants
     - 100 % / 95 %
     - 100 % / 95 %
   * - DRC / router violations
     - 0 / 0
     - 0 / 0

The hand-off views of the 100 MHz grade (``make handoff-100``) passed
``make handoff-check-100``: every port of the five timing models within
5 ps of flat timing, and the abstract's 188 pins and size equal to release
1.2's table, with the comparison's bad inputs each refused.

What was not run
----------------

The layout was built in a working copy whose flow files were those of
commit 89360ae; the later commits change the shared scripts only in ways
that this grade's stages do not reach (the trim's guarded moves apply where
late jobs move, the tree's flip-flop count leaves the dump gate the only
large gate), but the layout was not rebuilt from a clean clone of a later
commit. The crossing window's failing case (``make crossing-window-case``)
names the layout before the ECO of release 2.0 and was not run on this one.
