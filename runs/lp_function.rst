Low-power revision, function against release 1.2
================================================

The revision's RTL of commit 322002e (frozen) was run through the locked
testbench, the four-state reset simulation, the capture-mode clock test, the
lock-step simulation against release 1.2 and the unit proofs. Every check
below ran on that RTL, on 4 threads or fewer.

Locked testbench
----------------

``make GRADE=lp bench-checks`` (sign-off's lock, design, bench, coverage and
mutants on design_lp.json, output in build/grade_lp/signoff-bench)::

    PASS  bench        17 of 17 items passed
    PASS  coverage     lines 99.16 % (823 of 830), branches 98.58 % (347 of 352)
    PASS  mutants      29 of 30 (96.7 %), control 19 of 20 (95.0 %)
    bench_sustained_msps = 90.001

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - State
   * - 18 (all): ``rtl/clock_mux.sv:10``, ``scan_clk`` inverted at pin A1 of ``u_clock_mux_cfg``
     - The locked testbench runs functional mode only. ``make scan-clock-case`` plants the same inversion at each of the three clock multiplexers and at all of them, and the capture-mode clock test fails each time (2,944 output changes off the rising edge of scan_clk for the cfg multiplexer); the test passes on release 1.2 and on the revision. Sign-off's mutant count does not run the project's test, so the survivor stays in its figure.
   * - 101 (control): ``rtl/lp/doppler_lp.sv:189``, ``u_doppler.product_valid`` never reset
     - The same survivor as release 1.2's (finding D2 of the review table): the line is unchanged from ``doppler``, and the register takes 0 from ``bin_valid`` on the clk_core edges before the synchronized reset is released, so no test can tell the two forms apart. Open, as in release 1.2.

Reset and clock checks
----------------------

``make GRADE=lp reset-xprop`` ran the four-state reset simulation on the
revision's source list: 3,000 cycles, 33,011 checks, 0 errors. The gated
configuration registers come out of ``rst_cfg_n`` with SPECTRA = 0x10 and
SCALE = 0x3FF, and every shadow, count, running value and PFB register at 0.

``make GRADE=lp scan-clock`` (capture mode, test_mode high, every domain on
scan_clk) passed with 4,498 comparisons and one frame of 1,025 words, as did
``make scan-clock`` on release 1.2's RTL.

Lock-step simulation
--------------------

``make lockstep`` ran release 1.2's RTL and the revision side by side, eight
seeds of 10,000,000 clk_core cycles, three at a time (561 s), and compared
every output but ``scan_out`` at every rising edge of clk_core, clk_cfg and
clk_rd. No port differed. Over the eight seeds the runs saw:

.. list-table::
   :header-rows: 1

   * - Event
     - Count
   * - spectra
     - 63,383
   * - frames read out whole, aborted, lost
     - 9,152, 2,692, 691
   * - overruns
     - 7,069
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_rd_n``
     - 2,571, 1,188, 1,407
   * - resets right after a step, in a gap, after a spectrum's first bin
     - 705, 493, 673
   * - AXI writes and reads (random strobes, 53,218 error responses)
     - 486,180 and 397,657
   * - Doppler loads
     - 29,505

``make lockstep-short`` (two seeds of 5,000,000 cycles, 99 s) runs in
continuous integration. ``make lockstep-case`` delays ``rd_last`` and
``axil_rdata`` of one side by a cycle, and each run failed at that port with
both values, while the same seed without the delay passed.

The lock-step run compares zero-delay RTL in functional mode only. Rare
alignments (a reset on a given line's pointer wrap, for example) are sampled
by the random stimulus, not proved; the unit proofs below hold them.

Unit proofs
-----------

The Doppler and register units were proved equal to release 1.2's units by
the equivalence checker (``make unit-proof-doppler unit-proof-cfg-regs``):
every power-up state of the revision's synthesized unit behaves like some
power-up state of release 1.2's unit, with ``scan_en`` held at 0, resets and
synchronous clears free, and the gates read as enables, in 9 s and under 1 s.
``make unit-proofs-regs-case`` removes ``core_in_reset`` from the enable of
``u_cg_load_spectrum`` and points the slope shadow's gate at the offset
register, and each proof ended with a difference (``load_spectrum[11]``,
``shadow_slope[11]``).

The circular lines, the PFB and the FFTs run on an open sequential checker
(k-induction), with the map from circular-buffer words to shift-register
words as an invariant, because the equivalence checker found no partner for
the circular-buffer registers and gave NOT-EQUIVALENT in every mode tried
(tools/README.rst). Each proof starts in reset with ``scan_en`` at 0 and free
inputs and gaps. In separate runs (``make -j4``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Resets at power-up only
     - Resets on any cycle
   * - ``delay_ring``, depths 4, 8, 16, 32
     - proved, 1 to 3 s
     - differs at step 4
   * - ``pfb_lp``
     - proved
     - proved, 43 s
   * - ``fft16_lp``
     - proved, 4 s
     - ``out_re`` differs at step 15 while ``out_valid`` is low
   * - ``fft64_lp``
     - proved, 59 s
     - undecided at the 900 s budget (a miss)

A reset in mid-run sets the ring pointers back to 0 while release 1.2's
lines keep their word order, so the stale words of the interrupted spectrum
come out rotated. At the FFTs they reach only ``out_re`` and ``out_im`` while
``out_valid`` is low, and the lock-step run saw no port differ. The units are
therefore not equal on every output on every cycle with resets in mid-run,
which the specification's unit-level claim asks; that claim stays open until
the specification states equality of valid outputs at unit level, or the
proofs compare at the ports. ``make unit-proofs-case`` planted an early
pointer wrap in ``delay_ring``, ``fft16_lp`` and ``fft64_lp`` and a read at
``next_branch - 1`` in ``pfb_lp``, and each failed on an output (steps 8, 15,
28 and 20). ``make unit-proofs`` as a whole did not pass at that point.

Unit proofs with later resets
-----------------------------

The specification now states the FFTs' equality with later resets on their
valid outputs: ``out_valid`` on every cycle, and ``out_re`` and ``out_im``
on every cycle where ``out_valid`` is high. Three kinds of task were added
(commits 9ba7b85 to afb970b):

* ``delay_ring`` ``_refilled``: with resets on any cycle, the read port
  equals release 1.2's line once the line has stepped D times since the last
  reset, with the word map held for each word written since then
  (k-induction).
* ``fft16`` and ``fft64`` ``taint``: a taint bit for each data word of
  release 1.2's unit, set by reset and moved with the data through the lines,
  butterflies and multipliers, and a proof on release 1.2's control alone
  (PDR) that no tainted word reaches a valid output.
* ``fft16`` and ``fft64`` ``valid_resets``: with that result assumed, the
  control registers, the word map of every untainted ring word and every
  untainted data register are proved equal, and with them the claim
  (k-induction; ``fft16``'s multipliers are cut out and their products
  assumed equal on equal operands, as in the PFB proof).

``make unit-proofs`` then passed whole, one job at a time on a loaded
machine, in 317 s:

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``delay_ring`` from power-up, depths 4, 8, 16, 32
     - proved
     - 0 to 3 s
   * - ``delay_ring`` refilled after later resets, depths 4, 8, 16, 32
     - proved
     - 0 to 3 s
   * - ``pfb_lp``, resets on any cycle
     - proved
     - 52 s
   * - ``fft16_lp``: from power-up, taint, valid outputs with later resets
     - proved
     - 5, 52 and 20 s
   * - ``fft64_lp``: from power-up, taint, valid outputs with later resets
     - proved
     - 59, 27 and 85 s
   * - ``cfg_regs_lp``, ``doppler_lp`` (equivalence checker)
     - proved
     - 0 and 7 s

``make unit-proofs-case`` saw all 9 planted faults fail (276 s): the early
pointer wrap fails the line at step 8 and its refilled proof at step 9,
``fft16`` at step 15 and its valid-output proof at step 23 on a valid output,
``fft64`` at step 28 and its valid-output proof at step 41 on the word map of
line 5 (a valid output there needs over 1,030 cycles, too deep for the
search), the PFB at step 20 (235 s), and the two register units with a
difference. ``make unit-proof-differences`` found the expected difference
after a later reset in each of its 6 searches (21 s): each line at step 4,
``fft16`` at step 15 and ``fft64`` at step 30. The ``fft64`` searches now
take a sample on every cycle with SCALE at 0, so they check one input
schedule and not all of them; the free search had been undecided after
900 s. The proofs hold the clock gates as enables, ``scan_en`` at 0, the
asynchronous reset as acting within the cycle and the SRAMs' read data as
equal on equal pins, as before, and the ``delay_ring`` proofs assume no step
in reset, which no user of the line gives.

