Low-power revision, sign-off 01
===============================

The whole sign-off (``signoff run signoff/spadebill_lp.toml``, 4 jobs) ran
twice. Both took about 18 minutes.

On trial layout lp_route_01 (final DEF 91c99a0b4e2e18f124e4987749d5fd94) it
gave 30 checks passed and failed only on ``record``, because
runs/signoff.csv had no row for the revision yet: setup +0.749 ns, hold
+0.064 ns, 141.9 mW, DRC, LVS, antenna, IR, equivalence, crossings, bench,
coverage, mutants and gate simulation passed.

With ``--record`` on the recovered layout of lp_route_04 (variant
``recover``, final DEF MD5 2e09e8fe2362908c4cd39e17e081d9ff) it ended in
SIGNOFF FAIL with 29 checks passed::

    FAIL  electrical   15 of 19 items passed, 460 s
        fail slew/func/ss_100C_1v60: 44 pins over; worst _60323_/A1 1.721 ns (at most 1.5), rebuffer2556/X 1.72 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 5 pins over; worst rebuffer2556/X 93.68 fF (at most 81.49), rebuffer3717/Y 120.2 fF (at most 115.4)

The same misses stand in shift mode. Figures: setup +0.365 ns at ss, hold
+0.049 ns, 140.7 mW at tt, standard-cell area 464,500 um2. Slack, clocks,
DRC, LVS, antenna, IR, routing, equivalence and the rest passed. The cause is
the power recovery stage (runs/lp_route.rst), which shrank drivers of long
nets. The routed layout before recovery (variant ``base``) passed the
electrical, slack, clocks and power checks (141.77 mW, setup +0.749 ns,
hold +0.061 ns), but had no whole sign-off run of its own. The timing
figures and crossing-window check were not run on either layout.
