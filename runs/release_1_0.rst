Release 1.0
===========

Release 1.0 is commit ada6ea7. A fresh clone of that commit, with an empty
``build/``, ran ``make signoff THREADS=4``, then ``make handoff THREADS=4
HANDOFF_RUN=release_1.0`` and ``make handoff-check``, and then ``signoff run
signoff/spadebill.toml -j 4 --release`` on the same build.

Verdict: SIGNOFF PASS under the release bars, 31 checks passed (record compared
the figures with runs/signoff.csv); frozen, rebuilt and levels were not
applicable. Nothing was open.

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 99 (control): rtl/doppler.sv:144: u_doppler.product_valid is never reset
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_sustained_msps=90.001 synth_cells=38302 die_area_um2=5.1628e+06
             cell_area_um2=4.748e+05 power_mw=157.48 setup_slack_ns=0.88826 hold_slack_ns=0.075792
    SIGNOFF PASS spadebill: 31 passed; not applicable: frozen, rebuilt, levels

The first attempt passed ``--release --record`` to the sign-off run inside
``make signoff``, and sign-off refused the pair (SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own) before it
checked anything. The release run above was then started by hand on the
finished build. Its record check compared the figures with runs/signoff.csv
from run signoff_03.

What repeated
-------------

The release build repeated the clean rebuild of run signoff_03 exactly: the
synthesized netlist, the final DEF and the final netlist have the same MD5 sums
(8ca574aae1bda9c7e9ca0e280f0d3413, f133a3c5fbb9a4c88e1dc1cca8cc8a39,
3792b1653717c22c3df6345847b12b1d). The GDS files differ only in the date stamps
of their library and structure headers: all 14,868,180 records are equal with
those left out. The skew report gave the same figures at ss and ff, so the
Spadebill-SPEC skew schedule was regenerated from this build with only its run
and commit changed.

=============================================  =================  =================
Figure                                         signoff_03         release_1.0
=============================================  =================  =================
Setup slack, worst of all modes and corners    +0.888 ns          +0.888 ns
Hold slack, worst of all modes and corners     +0.076 ns          +0.076 ns
Workload power at tt (estimate)                157.48 mW          157.48 mW
Die area                                       5,162,759 um2      5,162,759 um2
Sustained throughput                           90.001 MS/s        90.001 MS/s
clk_core insertion, latest, ss / ff            3.038 / 1.154      3.038 / 1.154
=============================================  =================  =================

``make timing-figures`` on the release build gave the same slack by clock,
crossing and interface as on signoff_03, line for line.

Hand-off
--------

``make handoff`` wrote 19 views into ``build/handoff/`` in 6.7 minutes from an
empty folder, each listed in MANIFEST.tsv with commit
ada6ea712c933484d08d639df0d770c18d5ff915 and run release_1.0:

* spadebill.odb, spadebill.def and spadebill.gds;
* spadebill.lef, with 186 signal pins, 65 VDD and 65 VSS met5 straps as supply
  pins, obstructions on li1 to met4 and on met5 between the straps, and antenna
  figures on 182 signal pins (the four unused address bits reach no gate);
* spadebill_func_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib and
  spadebill_shift_{ss_100C_1v60,ff_n40C_1v95}.lib, each in a session of its own
  with one corner loaded, without driving cells and derates;
* spadebill.v and spadebill_pg.v;
* spadebill_{max,nom,min}.spef, whose total capacitance equals that of
  sign-off's own extraction at ss and tt;
* spadebill_func.sdc and spadebill_shift.sdc, with no helper call and every
  port delay a number, and the three source constraint files.

``make handoff-check`` passed in 63 s:

::

    readback: all 17 files present and listed
    readback: LEF SIZE 2867.18 by 1800.64 um matches the DEF die area
    readback: LEF: 186 ports agree
    readback: spadebill_func_ff_n40C_1v95.lib: 186 ports agree
    readback: step 3, model against flat timing, tolerance 20 ps
    readback: worst differences, model minus flat (ns)
      mode corner            port               check       flat     model     diff
      func ss_100C_1v60      rd_data[12]        setup      6.977     6.981   +0.003
    readback: PASS

The reset pins are listed but not judged there: their recovery arcs in the
models include the block's clock latency, so the models read 0.6 to 4.2 ns
more slack than flat timing, which bounds them by set_max_delay without clock
latency.

Time
----

=====================================================  ==============
Step                                                   Minutes
=====================================================  ==============
``make signoff`` up to GDS, skew report and the scan    13.6
and reset simulations of the final netlist
``make handoff``                                       6.7
``make handoff-check``                                 1.1
``signoff run ... --release``                          44.8
=====================================================  ==============

Continuous integration on a clean clone of commit ada6ea7 (``.ci/run``, empty
``build/``) passed in 1,050 s beside this build.

Open at release
---------------

Nothing is on the pending list. The weaknesses listed in the README remain:
the surviving control mutant (finding D2, no test can kill it), a delivered
frame counted as lost near a readout reset (finding D1), the scan shift
simulation without delays, power and IR as estimates on the SRAMs' typical
model, DRC without the SRAMs' insides and density, and the hand-off models'
reset-pin arcs.
