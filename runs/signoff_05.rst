Sign-off run 05: release 1.1 under its own configuration
=========================================================

Once release 1.2 took over the main sign-off configuration, release 1.1 got a
configuration of its own, signoff/spadebill_1_1.toml (name spadebill-1.1),
which judges the same files as the release run of 1.1 did: the final DEF and
GDS of the functional ECO, release 1.0's synthesized netlist patched as the
layout was, and the frozen table against release 1.0's final DEF. Run 05 is
``signoff run signoff/spadebill_1_1.toml -j 4 --record`` at commit 6eb5178 on
the build of the release-1.1 run (a clean clone of a43adc4, whose final DEF has
the release's MD5 6ce3040960a49d48f88a74db3ff754a7). It took 41 minutes.

Verdict: SIGNOFF PASS, 31 checks passed, and rebuilt, levels and record had
nothing to judge. The run wrote the spadebill-1.1 rows of runs/signoff.csv,
which every later run of that configuration is held to.

::

    PASS  frozen       9 of 9 items passed, 1037 s
    PASS  slack        45 of 45 items passed, 1060 s
    PASS  rtl          7 of 7 items passed, 1217 s
    PASS  gatesim      22 of 22 items passed, 1786 s
    PASS  mutants      2 of 2 items passed, 2087 s
    PASS  drc          3 of 3 items passed, 2442 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spadebill-1.1: 31 passed; not applicable: rebuilt, levels, record

The figures equal those of the release run: setup +0.888 ns, hold +0.076 ns,
157.53 mW, 479,088 um2 of standard cells and 2,196,320 um of wire. The
synthesized-cell figure is 38,356, the count of the patched netlist that the
configuration names. ``make signoff-1.1`` rebuilds this layout from committed
files and runs the same configuration; that whole make target was not run
here, because the build it would make is the one that the release-1.1 run
made from a43adc4.
