Six-macro derivative, lock-step simulation against release 4.0
==============================================================

Lock-step simulation
--------------------

The six-macro derivative must give release 4.0's value at every output port
on every cycle in functional mode. The lock-step run puts release 4.0's RTL
(design_lp.json, its top renamed ``spadebill_release_4_0`` in a build copy)
and the derivative (design_sixmacro.json) side by side in the lock-step
testbench, on the stimulus of the revision's run against release 1.2: random
``smp_valid`` gaps, samples and strobes, AXI traffic with random strobes and
withdrawn transfers, ``rd_ready`` stalls, and ``rst_core_n``, ``rst_cfg_n``
and ``rst_rd_n`` at random points and at chosen points of the data path.
Every output but ``scan_out`` is compared in four states at every rising
edge of clk_core, clk_cfg and clk_rd, with ``scan_en`` low. The two designs
share every unit but the tops, ``fft64_lp`` and ``fft64_sixmacro`` with
``flop_memory``, so both elaborate in one simulation.

The run adds two things for this pair:

* Each side starts its F3 and F4 words at its own random values (release
  4.0's macro words and the derivative's flip-flop words). With unknown words
  on both sides, as in the revision's run, an unknown compares equal to an
  unknown, and the fine FFTs' data never differed in a trial of seed 2 over
  500,000 cycles. With random words, a power-up word that reached a port
  would show as a difference.
* A watch on the fine FFTs holds ``out_valid`` and ``out_index`` equal on
  every clk_core edge and ``out_re`` and ``out_im`` wherever ``out_valid``
  is high, and counts the cycles on which the data differ while ``out_valid``
  is low. A difference at the watch fails the run like one at a port.

You run it with these targets, which build in build/lockstep_sixmacro:

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Wall time, cores
   * - ``make lockstep-sixmacro``
     - seeds 1 to 8 of the revision's full form, 10,000,000 clk_core cycles
       each, three at a time
     - 944 s, about 2.7
   * - ``make lockstep-sixmacro-short``
     - seeds 101 to 103 (a reset event every 20,000, 5,000 and 100,000
       cycles on average), 4,000,000 cycles each, three at a time
     - 121 s, about 3.1
   * - ``make lockstep-sixmacro-case``
     - seed 7, 2,000,000 cycles, once without a plant and four times with one
     - 112 s, 1

The short form is the one for continuous integration. The times were taken
on a machine that other runs shared. A first short run took 138 s.

Results
~~~~~~~

The runs were made at commit c868d05, on the derivative's sources with these
MD5 sums (they were not yet committed): design_sixmacro.json
``24dabb69...``, rtl/sixmacro/fft64_sixmacro.sv ``1401a300...``,
rtl/sixmacro/flop_memory.sv ``4e20869a...``, rtl/sixmacro/spadebill.sv
``b3b2b36a...``.

``make lockstep-sixmacro`` passed every seed, and no port and no valid FFT
output differed::

    sixmacro full: 944 s
    LOCKSTEP PASS: seed 1, 10000000 clk_core cycles, no difference
    ...
    LOCKSTEP PASS: seed 8, 10000000 clk_core cycles, no difference
    sixmacro full: PASS

The stimulus is that of the revision's full run, and the counts equal its
record, so release 1.2, release 4.0 and the derivative met the same inputs:

.. list-table::
   :header-rows: 1

   * - Event, over the eight seeds
     - Count
   * - spectra
     - 63,383
   * - frames read out whole, aborted, lost
     - 9,152, 2,692, 691
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_rd_n`` after power-up
     - 2,571, 1,188, 1,407
   * - reset events at random, right after a step, in a gap, after a
       spectrum's first bin, in a dump, in a frame
     - 1,436, 705, 493, 673, 709, 680
   * - AXI writes and reads (53,218 error responses, 18,243 withdrawn)
     - 486,180 and 397,657
   * - port comparisons (13 ports each)
     - 175,555,008
   * - valid fine FFT outputs compared
     - 63,394,277
   * - cycles with the fine FFTs' data apart while ``out_valid`` was low
     - 1,641 (192 in six seeds, 190 in seed 2, 299 in seed 7)

The 192 cycles of most seeds match the random power-up words of F3 and F4
(128 + 64) coming out as the lines first fill. Seed 2's 190 and seed 7's 299
were not traced. None of them reached a port.
``make lockstep-sixmacro-short`` passed its three seeds with 693, 375 and 245
such cycles.

Planted differences
~~~~~~~~~~~~~~~~~~~

``make lockstep-sixmacro-case`` runs seed 7 without a plant, which must
pass, and then delays ``rd_last`` and ``axil_rdata`` of the derivative by a
cycle of their clocks from clk_core cycle 400,000, and inverts F3 word 5 of
the derivative once at that cycle, first with the watch and then without it.
Each planted run must fail where planted::

    lockstep-sixmacro-case: rd_last delayed by one cycle from clk_core cycle 400000
    LOCKSTEP FAIL at 4484349.600 ns: rd_last differs at clk_core edge 403596, seed 7
    lockstep: difference rd_last at clk_core edge 403596: release 4.0 0, six-macro derivative 1
    lockstep-sixmacro-case: axil_rdata delayed by one cycle from clk_core cycle 400000
    LOCKSTEP FAIL at 4447747.217 ns: axil_rdata differs at clk_rd edge 277985, seed 7
    lockstep: difference axil_rdata at clk_rd edge 277985: release 4.0 000003ff, six-macro derivative 0000001b
    lockstep-sixmacro-case: F3 word 5 of the derivative inverted once at clk_core cycle 400000
    LOCKSTEP FAIL at 4456283.214 ns: the fine FFT's output differs at clk_core edge 401070, seed 7
    lockstep: difference fine FFT: release 4.0 valid 1 index 645 data 035c 0076, six-macro derivative valid 1 index 645 data fc9a fd7c
    lockstep-sixmacro-case: the same upset with the watch on the fine FFTs left out
    LOCKSTEP FAIL at 4504249.401 ns: rd_data differs at clk_core edge 405387, seed 7
    lockstep: difference rd_data at clk_core edge 405387: release 4.0 00255295, six-macro derivative 001ab794
    lockstep-sixmacro-case: PASS, every planted difference was seen

Without the watch, the upset word reaches ``rd_data`` in a frame of the
readout about 5,400 clk_core cycles after it was planted, so the port
comparison alone also catches a wrong memory word that reaches a valid
output.

Release 1.2's targets still put release 1.2 beside the revision and print as
before: ``make lockstep-short`` passed in 66 s and ``make lockstep-case``
gave its two planted failures and PASS.

What the run does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* It compares zero-delay RTL in functional mode only. Rare alignments (a
  reset on a given pointer wrap, or a read and a write of one word in the
  same cycle) are sampled by the random stimulus, not proved.
* Only F3 and F4 start at random. The other macros and every register that
  is not reset start unknown on both sides, where an unknown compares equal
  to an unknown.
* ``scan_out`` is not compared, since the derivative's chains hold other
  registers.
