Sign-off run 02
===============

A whole run of ``signoff run signoff/spadebill.toml --record`` on the routed design of run route_06 (layout commit 20667bd, RTL of c2a0b3f), both modes and all three corners.

Verdict: SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record were not applicable.

::

    PASS  clocks 16 of 16, slack 45 of 45, electrical 19 of 19, drc 3 of 3, lvs 11 of 11, ir 2 of 2
    figures: setup_slack_ns=0.88826 hold_slack_ns=0.075792 power_mw=157.48 cell_area_um2=4.748e+05
             die_area_um2=5.1628e+06 bench_sustained_msps=90.001 synth_cells=38302

The shift-mode port skew that failed in run signoff_01 passes with scan_clk balanced at the clock multiplexers. The scan shift simulation and the reset simulation passed on the final netlist, and the skew report passed at ss and ff. Power and IR figures rest on the typical-only SRAM model and are estimates.
