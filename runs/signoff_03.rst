Sign-off run 03: clean rebuild
==============================

A fresh clone of commit c2949ed, whose limits carry the frozen outline as the
die-area goal (at most 5,162,760 um2), was built from an empty ``build/`` with
``make signoff THREADS=4``: macro views, synthesis, floorplan, placement, clock
tree, routing, fill, GDS, the skew report, the scan shift and reset simulations
on the final netlist, then the whole sign-off. The figures were recorded by a
second whole run on the same build, ``signoff run signoff/spadebill.toml -j 4
--record``.

Verdict: SIGNOFF PASS in both runs, 30 checks passed (31 in the first, where
record compared the figures with runs/signoff.csv and found them within 2%);
frozen, rebuilt and levels were not applicable.

::

    PASS  goals        2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 99 (control): rtl/doppler.sv:144: u_doppler.product_valid is never reset
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_msps=90.001 synth_cells=38302 die_area_um2=5.1628e+06
             cell_area_um2=4.748e+05 power_mw=157.48 setup_slack_ns=0.88826 hold_slack_ns=0.075792
    SIGNOFF PASS spadebill: 30 passed; not applicable: frozen, rebuilt, levels, record

What repeated
-------------

Every stage was rebuilt from committed files, and every figure equals that of
runs route_06 and signoff_02, which were built on another machine of the same
kind. The recorded figures left runs/signoff.csv unchanged. Nothing moved, so no
input was found to be uncommitted or unpinned.

=============================================  =================  =================
Figure                                         signoff_02         signoff_03
=============================================  =================  =================
Cells after synthesis (four filter taps)       38,302             38,302
Setup slack, worst of all modes and corners    +0.888 ns          +0.888 ns
Hold slack, worst of all modes and corners     +0.076 ns          +0.076 ns
Flow setup WNS at ss / hold WNS at ff          +0.818 / +0.079    +0.818 / +0.079
Standard-cell area, flow                       474,685.3 um2      474,685.3 um2
Workload power at tt (estimate)                157.48 mW          157.48 mW
Die area                                       5,162,759 um2      5,162,759 um2
Sustained throughput                           90.001 MS/s        90.001 MS/s
clk_core insertion, latest, ss / ff            3.038 / 1.154      3.038 / 1.154
=============================================  =================  =================

For the release run to compare against, the final files of this build had these
MD5 sums: 6_final.def f133a3c5fbb9a4c88e1dc1cca8cc8a39, 6_final.v
3792b1653717c22c3df6345847b12b1d, 6_final.gds eb9b03bb8944ca6660bad5898af2ca47,
and the synthesized netlist 8ca574aae1bda9c7e9ca0e280f0d3413.

Skew schedule
-------------

From ``make skew-report`` on the final DEF, parasitics extracted with the kit's
maximum rules at ss and minimum rules at ff. Every plan is zero.

========================  ================================  ================================
Group                     ss: mean (range)                  ff: mean (range)
========================  ================================  ================================
F1w, F2w, F3w, F4w        +0.037, -0.026, +0.021, +0.032    +0.005, +0.006, -0.013, +0.008
F1r                       +0.073 (0.064, 0.079)             +0.018 (0.006, 0.024)
F2r                       +0.010 (-0.017, 0.033)            +0.012 (-0.007, 0.014)
F3r                       +0.069 (0.037, 0.072)             +0.013 (0.011, 0.040)
F4r                       +0.051 (0.049, 0.054)             +0.017 (0.012, 0.019)
AE0w, AO0w, AE1w, AO1w    +0.001, +0.062, +0.007, -0.024    -0.094, -0.035, -0.063, -0.076
AE0r                      -0.053 (-0.062, -0.026)           -0.105 (-0.109, -0.096)
AO0r                      -0.014 (-0.044, -0.002)           -0.091 (-0.107, -0.086)
AE1r                      -0.058 (-0.066, -0.031)           -0.105 (-0.108, -0.095)
AO1r                      -0.007 (-0.015, -0.002)           -0.081 (-0.085, -0.079)
loop even                 +0.053 (0.005, 0.064)             +0.023 (-0.008, 0.030)
loop odd                  +0.039 (-0.011, 0.064)            +0.012 (0.003, 0.031)
========================  ================================  ================================

::

    ss: clk_core insertion delay, latest register   3.038 ns (limit 3.50), mean 2.961 ns
        skew among 6867 unscheduled flip-flops       0.173 ns (limit 0.60)
    ff: clk_core insertion delay, latest register   1.154 ns (limit 3.50), mean 1.123 ns
        skew among 6867 unscheduled flip-flops       0.091 ns (limit 0.60)
    hold buffers, 81 instances named hold*          430.4 um2 of 474685.3 um2, 0.09 % (limit 8.0)
    Result: PASS at both corners

The same figures, with the difference from plan of each group's furthest
member, are tabled in the Spadebill-SPEC skew schedule.

Timing by clock, crossing and interface
---------------------------------------

``make timing-figures`` timed the same layout with sign-off's extracted
parasitics, one mode and corner a session. Setup includes recovery and
set_max_delay checks, and hold includes removal. Its block-wide worst slacks
equal sign-off's in each mode and corner.

================  ==============  ==============  ==============  ==============
Clock, mode       setup ss        hold ss         setup ff        hold ff
================  ==============  ==============  ==============  ==============
clk_core, func    +0.888          +0.515          +4.499          +0.119
clk_cfg, func     +2.819          +0.537          +4.409          +0.135
clk_rd, func      +5.319          +0.502          +7.152          +0.147
scan_clk, shift   +5.319          +0.353          +9.078          +0.076
================  ==============  ==============  ==============  ==============

In shift mode scan_clk is the only clock. The worst setup path of the block is
u_fft16.u_twiddle.operand_re[0] to u_fft16.u_twiddle.product_ri[29] (func, ss).
The worst hold path is smp_q[0] to u_pfb.sample_q[0] (shift, ff), and in
functional mode u_doppler.term_tag to u_doppler.position_tag (ff).

=====================  ==============  ==============  ==============  ==============
clk_core and clk_cfg   setup ss        hold ss         setup ff        hold ff
=====================  ==============  ==============  ==============  ==============
clk_core to clk_cfg    +2.819          +0.550          +4.409          +0.174
clk_cfg to clk_core    +1.069          +0.889          +7.730          +0.170
=====================  ==============  ==============  ==============  ==============

A clk_cfg edge that reaches the block later than clk_core's eats into the
clk_core-to-clk_cfg hold slack, and an earlier one into the clk_cfg-to-clk_core
hold slack, so the chip's clock unit must deliver the two edge-aligned at the
pins within 0.17 ns at ff (0.55 ns late and 0.89 ns early at ss).

======================================  =========  =========  =========  =========
Interface, func                         setup ss   hold ss    setup ff   hold ff
======================================  =========  =========  =========  =========
samples and strobe in (4.4 ns outside)  +3.754     +0.515     +5.556     +0.133
AXI4-Lite in (10 ns)                    +6.413     +0.614     +10.164    +0.135
AXI4-Lite and irq out (10 ns)           +9.732     +0.895     +11.191    +0.263
rd_ready in (7 ns)                      +5.612     +0.692     +7.677     +0.185
readout out (8 ns)                      +6.130     +0.934     +7.152     +0.276
scan_in (4.4 ns)                        +3.906     +0.598     +5.577     +0.148
reset pins (11.111 ns max delay)        +5.319     no check   +9.078     no check
======================================  =========  =========  =========  =========

scan_out is untimed in functional mode, where scan_en holds it at 0. In shift
mode every port is timed against scan_clk with 10 ns outside: setup slack is at
least +24.150 ns at ss and +27.874 ns at ff, and hold +0.353 ns at ss and
+0.076 ns at ff.

Sign-off's port-register skew (clocks check), in ns:

=====================================  =======  =======  =======  =======
Clock, mode (port registers)           ss       tt       ff       limit
=====================================  =======  =======  =======  =======
clk_core, func (25)                    0.077    0.045    0.028    0.5
clk_cfg, func (218)                    0.068    0.051    0.042    0.667
clk_rd, func (55)                      0.007    0.005    0.004    0.5
scan_clk, shift (304)                  0.133    0.060    0.052    1.2
=====================================  =======  =======  =======  =======

Power, IR, physical checks and the bench
----------------------------------------

* Power of the workload at tt: 157.5 mW (macros 80.4, sequential 36.8,
  combinational 22.3, clock 18.0, leakage 0.1), an estimate, because the SRAMs
  have typical Liberty only and are counted at 6 mW each.
* Static drop with the 130 strap ends of each net as sources: VDD 7.38 mV
  (0.41%), VSS 7.33 mV (0.41%), both beside the clock buffer
  clkbuf_6_19__f_clock_centre_net at (1285.7, 813.3) um, an estimate for the same
  reason.
* DRC: 0 markers from the kit's KLayout deck sky130A_mr.drc (236 rules), the
  SRAMs as black boxes, density not checked. The layout for LVS was extracted
  by Magic with the kit's rules, and antennas were checked by the open tool on
  the routed wires. LVS: 414,665 instances, 44,981 nets and 188 ports
  compared, 0 opens, 0 shorts. Antenna: 0 nets. Router: 0 violations.
* Coverage: lines 99.11% (783 of 790), branches 98.51% (331 of 336). Mutants:
  30 of 30 caught, control mutants 19 of 20 (the survivor is argued in the
  review table as D2).

Time
----

``make signoff`` took 64 minutes on 4 threads: about 15 for the views,
synthesis, placement, routing, GDS and skew report, and 49 for the sign-off
run, while continuous integration and other work ran beside it. The recording
run took 44 minutes. Continuous integration from a clean checkout (``.ci/run``
with an empty ``build/``) took 1,203 s beside this rebuild; the last landed run
took 655 s alone. Both are near the requirements' 20 minutes, so nothing was
cut.
