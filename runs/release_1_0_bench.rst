Testbench on release 1.0's sources
==================================

Release 1.0's layout is built from its own source list (``design_1_0.json``),
which keeps the dump, the readout FIFO and the top level as released, in
``rtl/release_1_0/``. The equivalence proof and the scan and reset simulations
hold release 1.0's netlists to those sources. This record covers the
functional test of the sources themselves: the testbench on them, and a case
that shows it failing on a one-line fault of their readout FIFO.

The fault
---------

In release 1.0's readout FIFO the output stage owes an abort word from the
readout reset on, and clears the debt when it loads the abort word
(``abort_pending <= 1'b0`` under ``take_abort``). With that line taken out, the
debt is never cleared: after every readout reset the port presents abort words
one after another and no frame ever leaves the block. This shows at the ports
of ``spadebill`` at the default ``PFB_TAPS`` of 4.

What was run
------------

On the working copy of commit 842b286 with the new targets:

* ``make bench-1.0`` (sign-off's lock, design and bench checks with release
  1.0's configuration, ``signoff/spadebill_1_0.toml``, which runs the ten runs
  of ``design_1_0.json``: every run of the testbench but ``lost_window``):
  lock 2 of 2, design 14 of 14, bench 16 of 16 items passed, the bench in
  64 s.
* The same command in a clone of commit 842b286 with the line taken out of
  ``rtl/release_1_0/rd_fifo.sv`` (a clone without the locked limits beside it,
  so the lock check had nothing to compare): bench 0 of 10 items passed. Every
  run ended at 299.217 ns with ``BENCH FAIL ...: abort word after 0 words with
  no reset to explain it``, after the monitor's note ``abort word taken with no
  frame open`` at 283.217 ns.
* ``make bench-1.0-case`` (``tests/cases/release_1_0_abort_kept.sh``): the
  ``reset_rd`` run in the four-state simulator on a copy of release 1.0's
  sources as they stand passed, and on a copy with the clear taken out ended
  with ``BENCH FAIL reset_rd at 299.217 ns: abort word after 0 words with no
  reset to explain it``. The script itself was seen to fail on a bad input: run
  on sources that no longer hold the line, it stopped with ``no single clear of
  abort_pending found``.

Both targets run in continuous integration as its part ``release-bench``.
``.ci/run`` on a clean clone of commit bf899ba with an empty HOME passed its
21 parts in 1,237 s; ``release-bench`` passed in 57 s, its bench check 16 of 16
items in 56 s, and its case on the reset_rd run as above.

What was not run
----------------

Sign-off's coverage and mutant checks were not run on release 1.0's sources,
and continuous integration does not run them there, so how many one-line
faults of release 1.0's own readout units the ten runs catch is not known.
