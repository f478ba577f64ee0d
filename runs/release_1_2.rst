Release 1.2
===========

Release 1.2 is commit b7c85a9: release 1.1's routed layout with a metal-only
ECO that puts the nine flip-flops of the lost-count fix on the scan chains
(finding D3). A fresh clone of that commit, beside the project's locked limits
and with an empty ``build/``, ran ``make signoff THREADS=4
SIGNOFF_ARGS=--release`` in 58 minutes: release 1.0's layout from its own
sources, release 1.1's functional ECO, release 1.2's metal-only ECO, the
project's own checks, and the whole sign-off under the release bars. On the
same build and at the same commit, ``make handoff THREADS=4`` (7 minutes) and
``make handoff-check THREADS=4`` (1 minute) followed.

Verdict: SIGNOFF PASS under the release bars, 32 checks passed (record compared
the figures with runs/signoff.csv from run signoff_06); rebuilt and levels were
not applicable. Nothing was open.

::

    PASS  equiv        6 of 6 items passed, 333 s
    PASS  frozen       8 of 8 items passed, 724 s
    PASS  gatesim      22 of 22 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 2211 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sustained_msps=90.001 synth_cells=42504 die_area_um2=5.1628e+06
             cell_area_um2=4.7909e+05 wire_length_um=2.1993e+06 power_mw=157.53 ...
    SIGNOFF PASS spadebill: 32 passed; not applicable: rebuilt, levels

What repeated
-------------

Both earlier releases were rebuilt exactly before the ECO started: the final
DEFs of release 1.0 and 1.1 have the sums of their release records
(f133a3c5fbb9a4c88e1dc1cca8cc8a39 and 6ce3040960a49d48f88a74db3ff754a7), which
``make eco-start-check`` and ``make metal-start-check`` require. The metal-only
ECO gave the same layout as run signoff_06: the final DEF and the final netlist
have the MD5 sums d6f0cd06c0437715f09769d7b6f76d3b and
61807b56190e88ee6cfce4bd2e4e6faf in both builds, and all 14 recorded figures
are equal. The project's checks in ``make signoff`` passed as in signoff_06:
the start-check case, the scan check (7,630 flip-flops on chains of 952 to
956, equal to the chain file) and its four failing cases, the mask comparison
(11 of 56 layers changed, all in mcon to met4) and its moved-cell case, the
scan shift simulation and the reset check of the final netlist. The frozen
check held release 1.1's ports, pins, pin order, outline, base layers, clock
tree, met5 and via4, with 0 cells added, removed, resized or moved and 45 nets
rerouted.

Hand-off
--------

``make handoff`` ran at the release commit on the release build, and
``make handoff-check`` read the views back: every view present and in the
manifest, 186 ports agreeing across the abstract, netlists, models and
constraints, and every model within 4 ps of flat timing (0.5 ps at the reset
pins), against a tolerance of 20 ps::

    readback: worst differences, model minus flat (ns)
      func ss_100C_1v60      rd_data[12]        setup      6.998     7.001   +0.004
      shift ss_100C_1v60     scan_out[6]        hold       4.174     4.179   +0.004
      func ff_n40C_1v95      rst_core_n         setup      9.172     9.172   +0.000
    readback: PASS

The manifest names commit b7c85a9 as commit and run. The abstract
(spadebill.lef) is byte for byte that of release 1.1.

Continuous integration on a clean clone of b7c85a9, with an empty home
folder, passed in 13 minutes beside the release run.
