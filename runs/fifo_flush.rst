Readout FIFO flushed on clock edges
===================================

The readout FIFO's pointers were reset by the AND of ``rst_core_n`` and
``rst_rd_n`` through two reset synchronizers, whose outputs cleared
``fifo_free``, ``fifo_drained``, both pointers, ``word_held`` and both pointer
synchronizers asynchronously. Registers in other reset domains sampled them:
the dump (``rst_core_n`` only) read ``fifo_free`` and ``fifo_drained``, the
output stage (``rst_rd_n`` only) read the read pointer, the storage and the
synchronized write pointer, and the frame-taken toggle (``rst_core_n`` only)
read ``word_held`` and ``rd_last``. A reset near an edge of the sampling clock
could therefore take some of those registers and not others. A readout reset
could make the dump skip words of a buffer that it then left unzeroed, a core
reset could corrupt the presented word or end a cut frame on a false last
word, and a readout reset just before a clk_rd edge could count an untaken
frame as delivered.

Commit 9b724f1 clears the pointers on clock edges instead. Each side of the
FIFO clears its pointers while a registered flush level of its own clock is
high. The write side sends a request level for each flush, keeps it until the
read side acknowledges, and stays flushed until the acknowledge has ended.
The read side, after its own flush level rises, waits for that request. The
write pointer moved from the dump clock to the free clk_core, so that a flush
clears it while no dump runs. The read side judges each take one clk_rd edge
later, against the registered readout reset level of the same edge, so a word
that the readout reset withdrew before an edge frees no entry and toggles
nothing. Entries are freed at that later edge too, so the toggle still reaches
the dump one cycle before the drained flag. The dump's judging window grew
from three to five clk_core cycles to cover the extra clk_rd edge.

Checks on the RTL
-----------------

``make reset-domains`` (commit 1475c3c) elaborates each grade's RTL in the open
synthesis tool, flattens it, and lists every register that reads, through
logic, a register cleared by an asynchronous reset that does not clear it.
Synchronizer first stages and the stages and levels of reset synchronizers are
exempt, and a register without a reset counts as in its clock's reset domain.

.. list-table::
   :header-rows: 1

   * - RTL
     - Registers judged
     - Listed
   * - Before the mend (``make reset-domains-case``, the mend reversed by patch)
     - 481
     - 45: ``u_dump.issue_valid``, ``header_pending``, ``issuing``, ``next_word``, ``outstanding``, ``dump_word``, ``issue_header``, ``issue_last``, ``u_rd_fifo.rd_valid``, ``rd_last``, ``rd_abort``, ``rd_data``, ``frame_taken_toggle`` and the 32 storage words
   * - Release 1.0's sources (design_1_0.json)
     - 
     - 44
   * - design.json, after the mend
     - 488
     - 0
   * - design_lp.json, after the mend
     - 625
     - 0
   * - design_sixmacro.json, after the mend
     - 1,013
     - 0

On the mended RTL, with ``make bench-checks`` on the 90 MHz grade's
configuration: the locked testbench passed 17 of 17 runs unchanged (the
``lost_window`` run's 33 trials among them), lines 99.15 % and branches
98.56 %, mutants 30 of 30 and control mutants 19 of 20, the same survivor
(``u_doppler.product_valid`` without its reset) as before. The four-state reset
simulation of the RTL passed (33,011 checks). ``make frame-taken-case`` passed
with the planted every-word toggle moved to the new condition.

Two assertions added in commit 919bf8f hold the pointers against each other
outside a flush: the write side writes only free entries, judged against the
read side's own count of freed entries, and the read side loads only words
written since the last flush. ``make fifo-assertions-case`` shows each firing
on planted RTL (a free count four too high, a FIFO never empty) while the RTL
as it stands passes the same ``overrun`` run. The short lock-step run
(``make lockstep-short``: seeds 101 and 102, 5,000,000 clk_core cycles each,
498 core, 226 register and 284 readout resets, of which about one in ten is a
pulse of 0.2 to 5 ns) passed with no port difference and neither assertion
firing.

The full lock-step run (``make lockstep``: eight seeds of 10,000,000 clk_core
cycles at commit 919bf8f, whose RTL differs from the final one only in the
text of the read-pointer assertion) passed with no port difference and no
assertion firing, over 2,580 core, 1,196 register and 1,415 readout resets.

What was not checked
--------------------

No proof covers the flush handshake. Its order of events was reasoned from
the RTL, and the simulations above exercise it at random points, but a
zero-delay simulation orders a reset before or after each edge and cannot
show a race at an edge. The reset-domain check is structural: it takes a
register without a reset to be unused after its own domain's reset, which it
does not verify. After ``rst_core_n`` the read side can still load one word
from the FIFO at the first clk_rd edge after the assertion, before its flush
level has risen; the testbench's core-reset cases hold ``rd_ready`` low at the
reset, so they do not take such a word.
