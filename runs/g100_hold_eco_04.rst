100 MHz grade, run 04: crossing hold ECO
=========================================

Run 03's layout passed its skew report and, in a sign-off run on it (stopped
after 29 checks, all passed, lvs included, to sign off the ECO's layout
instead), had no failing check. Its timing figures (``make
timing-figures-100`` on sign-off's parasitics) left the alignment window of
clk_cfg against clk_core short on one side:

.. list-table:: clk_core and clk_cfg crossings, run 03 (ns)
   :header-rows: 1

   * - Direction
     - Setup at ss
     - Hold at ff
   * - clk_cfg to clk_core
     - +0.809
     - +0.198
   * - clk_core to clk_cfg
     - +2.596
     - +0.164

clk_cfg arriving late at the pins comes off the setup of clk_cfg to clk_core
and the hold of clk_core to clk_cfg, so it could lag by 0.164 ns, under the
0.17 ns that the specification asks for (finding G2). Three clk_core to
clk_cfg endpoints had hold at ff under 0.2 ns, all toggle captures of the
configuration registers::

    clk_core->clk_cfg 0.164 u_dump.lost_toggle  -> u_cfg_regs.lost_seen/D
    clk_core->clk_cfg 0.175 u_doppler.load_done_toggle -> u_cfg_regs.load_done_seen/D
    clk_core->clk_cfg 0.184 u_accum.u_control.overrun_toggle -> u_cfg_regs.overrun_seen/D

The next one had more than 0.25 ns. The flow's hold repair works to a margin
of 0.1 ns on every path and knows nothing of the window, and a new clock tree
would have risked the insertion delay, which keeps 24 ps below its limit. So
the three paths were mended by an ECO on the routed layout (``make
hold-eco``, change list flow/grade_eco/crossing_hold.tsv): a
sky130_fd_sc_hd__dlygate4sd1_1 in front of each D pin, placed beside its
flip-flop with every other cell locked, and only the three changed nets and
the three new ones routed again. Fill cells and metal fill were drawn again.

::

    hold_eco: no cell of the routed block moved or changed
    hold_eco: hold at ff on u_cfg_regs.lost_seen$_DFF_P_/D: 0.343 ns (routing estimate)
    hold_eco: setup at ss on u_cfg_regs.lost_seen$_DFF_P_/D: 7.589 ns (routing estimate)
    hold_eco: hold at ff on u_cfg_regs.load_done_seen$_DFF_P_/D: 0.350 ns (routing estimate)
    hold_eco: hold at ff on u_cfg_regs.overrun_seen$_DFF_P_/D: 0.323 ns (routing estimate)

Detailed routing ended with no violation and no antenna violation. The flow's
final report was unchanged in setup (+0.724 ns at ss) and hold (+0.072 ns at
ff), and the skew report passed at both corners with the figures of run 03
(insertion 3.476 ns, skew 0.264 ns at ss). The pin comparison, the scan check
(8 chains of 953 to 954), the scan shift simulation and the reset check passed
on the ECO's final layout and netlist.

The sign-off of this layout is run g100_signoff_01.
