Six-macro derivative, proofs of the memories and the fine FFT
=============================================================

The derivative builds F3 and F4 as ``flop_memory`` (128 and 64 words) in
``fft64_sixmacro``, which is otherwise release 4.0's ``fft64_lp``. These
proofs show that the memories act as the SRAM wrapper and that the fine FFT
gives release 4.0's outputs. They run on the open sequential checker
(SymbiYosys, k-induction with one step), one task a job, because the
equivalence checker could not pair the macro's words with the flip-flops and
takes no assumptions (tools/README.rst gives its verdicts). Every run below
is ``make sixmacro-proofs`` and ``make sixmacro-proofs-case`` at commit
b11cc16, four jobs, on the shared machine at a load of 6 to 8.

Macro model
-----------

The project's SRAM model writes and reads on the falling edge and returns
unknown data on a read of the word being written, which the checker cannot
read. tests/unit_proofs/sram_256x32_checker.sv has the same pins and does the
falling edge's work at the next rising edge: a registered write lands there,
and port 1 reads the words as they stood before it. Unknown data are free
values, and a read of the word being written is checked: assumed where the
macro is the reference for a memory, asserted in the fine FFT's rules run.
``sixmacro-proof-model`` runs it beside the simulation model on random pins
from one clock (20,000 cycles after a fill of all 256 words, with masks and
port 0 reads) and compared 18,784 reads with none differing. The check holds
one seed and one clock, not every sequence.

Flip-flop memory
----------------

From equal contents (``words128``, ``words64``) word i of the memory is
equal to macro word i with its registered write landed, as the inductive
invariant, and ``read_data`` is compared on every cycle. From any contents
(``any_contents128``, ``any_contents64``) the macro takes write data of its
own, a shadow (``flop_memory_shadow``) marks each word that both last wrote
alike and the read register as the memory reads it, and ``read_data`` is
compared wherever the shadow marks the word read. That proof follows one word
at an address chosen freely at power-up, and it is the form that the fine
FFT's proof takes as given. Both kinds assume each enabled address below
WORDS, the one-word rule, ``scan_en`` low and both ports on one clock.

Fine FFT
--------

``fft64_sixmacro`` is compared with ``fft64_lp`` from reset on the first
cycle, with resets on any later cycle and free inputs and gaps. The F3 and F4
words of both designs, the macros' port registers and the data registers
after F3 are free at power-up; the control and the registers ahead of F3
power up as their partners. The claim is ``out_valid`` and
``out_index`` equal on every cycle and ``out_re`` and ``out_im`` equal
wherever ``out_valid`` is high. It rests on these tasks:

* ``rules``: the one-word rule of F2, F3 and F4 on the pins and on the
  macros' registered ports, the zero address bits above 128 and 64 words,
  and equal F3 and F4 pins in both designs, all as assertions.
* ``valid_f3``, ``valid_f4``, ``valid_output``: counts of stage steps since
  the last reset, tied to the index registers, give the step from which each
  word is equal. F3 is read equal from stage 3's step 128, F4 from stage 4's
  step 192, line 5 from 224 and line 6 from 240, far ahead of the 1,008
  outputs that the fill-up drops. The F3 and F4 read data are cut out and
  taken as equal where the shadow marks the word read, by the memory proof.
  Each part assumes the invariants of the parts before it.

They also take F1's and F2's read data as equal (equal contents at power-up,
as release 4.0's proofs did), a twiddle product as equal in both designs
after equal operands and factors (the multipliers are cut out), the clock
gates as enables and the asynchronous reset as acting within the cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - checker's macro model against the simulation model
     - 18,784 reads, none differ
     - 0 s
   * - ``flop_memory`` from equal contents, 128 and 64 words
     - proved
     - 86 and 19 s
   * - ``flop_memory`` from any contents, 128 and 64 words
     - proved
     - 130 and 25 s
   * - ``fft64_sixmacro`` rules
     - proved
     - 3 s
   * - ``fft64_sixmacro`` valid_f3, valid_f4, valid_output
     - proved
     - 12, 25 and 17 s

``make sixmacro-proofs`` passed 9 of 9 in 131 s and ``make
sixmacro-proofs-case`` saw all 11 planted faults fail in 21 s, so both take
about 2.5 minutes on four jobs. The smtbmc engine runs its base case beside
the induction, which ends within seconds, so a job briefly holds two solver
processes.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Check
     - Failed assertion
   * - word k+1 enabled on a write to word k
     - ``flop_memory`` at 128 and 64 words, both kinds
     - ``read_data`` at step 2 (equal contents) and 3 (any contents)
   * - read data taken on the read edge, one edge early
     - ``flop_memory`` at 128 and 64 words, both kinds
     - ``read_data`` at step 1 and 3
   * - F3 read one word ahead in ``fft64_sixmacro``
     - ``rules``, from reset
     - equal F3 pins (fft64_sixmacro_proof.sv line 149)
   * - F4 written with stage 3's data in ``fft64_sixmacro``
     - the fine FFT's invariants, from a state that meets them
     - F4's marks at step 1 (line 413)
   * - port 1 of the checker's model read at the unregistered address
     - model against the simulation model
     - 14,964 of 18,784 reads differ

What failed or stays open
-------------------------

A first taint proof on release 4.0's control by PDR, as release 4.0's fine
FFT proof has it, with the F3 and F4 taint kept per word and then as runs of
clean writes, was still open after 15 minutes. So was a k-induction run with
the memories and macros whole. The step counts replaced the taint, and the
memory proof the memories. One run over the whole data path then passed in
127 to 203 s in some forms and was stopped after 7 to 10 minutes in others,
by solver and by how the assertions were grouped, so it was split into three
parts. The solvers differ per task: yices proves ``valid_f3`` in 12 s but
was stopped after 10 minutes on ``valid_f4`` and ``valid_output``, which z3
proves in under 30 s, so each task names its solver.

The F4 write fault is searched from any state that meets the proof's
invariants, since a search from reset must reach stage 4's step 128 (about
135 cycles) and had reached step 50 after 98 s. The same search on the
unchanged design was stopped undecided after 10 minutes at step 1, so the
search start is not shown free of false failures, but the trace shows the
planted cause: word 63 written with stage 3's data at stage 4's step 191.
The early-read fault is caught by the memory proofs, not by the fine FFT's,
which take the memories' read data from them. The checker's macro model is
held to the simulation model by one random run, not proved equal to it.
