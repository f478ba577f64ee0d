Scan check of release 1.1
=========================

Run scan_check_r1_1 is the scan check (``make scan-check``, commit 1ceb022) on
the final netlist of release 1.1 (MD5 7a0bf643a3f651f56d0e207953f02f8b, as in
the release record), with the spare list of the ECO round of that build (MD5
154a082eff49c894c9983c1efcdfb388) and an empty exceptions list. The check
traces every chain in shift (``scan_en`` = 1, ``test_mode`` = 1) from the
next-state functions of the registers, so it finds each register's scan
predecessor from the logic and not from pin names.

Verdict: FAIL, with exactly the nine flip-flops that the functional ECO of
release 1.1 added, each on no chain. Nothing else failed: the 7,621 other
flip-flops are on exactly one chain with a scan multiplexer on ``scan_en``,
and the 60 spare flip-flops are unused::

    kind          name                                             detail
    no chain      u_dump.judge_count[0]$_DFFE_PP0P_                its next state in shift follows no register, latch or scan input
    no chain      u_dump.judge_count[1]$_DFFE_PP0P_                its next state in shift follows no register, latch or scan input
    no chain      u_dump.judging$_DFFE_PP0P_                       its next state in shift follows no register, latch or scan input
    no chain      u_dump.taken_seen$_DFF_PP0_                      follows u_dump.u_sync_frame_taken.q$_DFF_PP0_ in shift, which is on no chain
    no chain      u_dump.u_sync_frame_taken.q$_DFF_PP0_            follows u_dump.u_sync_frame_taken.stage1$_DFF_PP0_ in shift, which is on no chain
    no chain      u_dump.u_sync_frame_taken.stage1$_DFF_PP0_       follows u_rd_fifo.frame_taken_toggle$_DFFE_PP0P_ in shift, which is on no chain
    no chain      u_rd_fifo.frame_taken_toggle$_DFFE_PP0P_         its next state in shift follows no register, latch or scan input
    no chain      u_rd_fifo.u_reset_sync_rd_core.stage1$_DFF_PN0_  its next state in shift follows no register, latch or scan input
    no chain      u_rd_fifo.u_reset_sync_rd_core.stage2$_DFF_PN0_  follows u_rd_fifo.u_reset_sync_rd_core.stage1$_DFF_PN0_ in shift, which is on no chain

    scan_check: FAIL, 9 failures (9 no chain)

Four of the nine already follow another of the nine in shift, because their D
is that flip-flop's Q: both stages of the frame-taken synchronizer,
``taken_seen`` and the second stage of the read-side core reset synchronizer.
They form short chains that no scan input reaches.

Chains
------

=====  ==========  ==============
Chain  Flip-flops  Lockup latches
=====  ==========  ==============
0      953         4
1      952         4
2      953         2
3      953         4
4      953         4
5      952         4
6      953         2
7      952         2
Total  7,621       26
=====  ==========  ==============

The longest chain is one flip-flop longer than the shortest (0.1%). A second
run with the chain file that scan stitching wrote
(``SCAN_CHECK_CHAINS=.../base/scan_chains.txt``) found no difference in chain,
position, instance or clock tree on any of its 7,647 lines. The two files
differ only in drive strength at 489 lines, which repair changed after
stitching and which the check does not compare. One of them is the lockup
latch ``scan_lockup_2_0``, a dlxtn_2 in the final netlist.

The report also names 59 scan flip-flops whose D and SCD are on the same net:
19 synchronizer second stages and 40 pipeline registers, each stitched behind
its own source. These shift whatever ``scan_en`` is, but the check counts them
as scan registers, because three-valued evaluation leaves their multiplexer
unknown when ``scan_en`` is unknown.

Bad inputs
----------

``make scan-check-case`` on the same netlist passed in 43 s. Each bad copy was
refused with a failure row that the netlist as given does not have:

==================  ===========================================================  ==============================
Case                Edit                                                         New failure row
==================  ===========================================================  ==============================
sce_tied_low        SCE of chain 3's flip-flop 100 on a tie-low net              no chain (that flip-flop)
scd_on_tie          SCD of chain 5's flip-flop 200 on a tie-low net              chain end: stops after 199
sce_tied_high       SCE of chain 6's flip-flop 300 on a tie-high net             no scan mux (that flip-flop)
unknown_exception   exceptions list with ``u_missing.register``                  exception: matches no register
==================  ===========================================================  ==============================

Commands
--------

The commands ran from the repository root, with ``$REL11`` the build folder of
release 1.1::

    make scan-check SCAN_CHECK_NETLIST=$REL11/route/results/sky130hd/spadebill/eco/6_final.v \
        SCAN_CHECK_SPARES=$REL11/route/reports/sky130hd/spadebill/eco/spare_cells.tsv
    make scan-check-case SCAN_CHECK_NETLIST=$REL11/route/results/sky130hd/spadebill/eco/6_final.v \
        SCAN_CHECK_SPARES=$REL11/route/reports/sky130hd/spadebill/eco/spare_cells.tsv

The check took 6.3 s of wall time (42,512 instances, 7,690 registers), and 9.1
s with the chain file.

Not checked
-----------

The check judges the logic of shift alone. It does not look at the clock of
each register in shift, the reset and set pins, hold on the shift paths, or
whether a lockup latch is needed where a chain changes clock tree.
