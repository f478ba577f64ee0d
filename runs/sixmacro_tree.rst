Six-macro derivative, clock tree against the trial bar
======================================================

The trial layout sixmacro_trial_07 put the latest register of clk_core at
3.720 ns at ss (mean 3.351 ns, skew 0.666 ns), against the trial bar of
3.45 ns and release 4.0's 3.391 ns. These runs look for the cause and try the
levers that the specification allows, on trial 07's placement (placed
database MD5 369f417ef6da7b2f7ac2d00e793777c3) and never on a new one. Each
run worked on copies, in its own folder outside the repository, with ``make
GRADE=sixmacro ROUTE_WORK=... ROUTE_PLACED=... gds`` on 4 threads and the
hooks under trial taken from a copy of the flow. Runs that change only the
trim after routing start from trial 07's own tree and global route, copied
before any other run touched that folder. Each layout was judged with ``make
GRADE=sixmacro skew-report`` on its final DEF, extracted at ss and ff. Runs
sixmacro_tree_04 and 05 gave the same final DEF (MD5
daae22ea6021d30a4226f08063b41363), so the flow repeats itself on the same
inputs. The runs started from commit 186226b.

Cause
-----

The tree below the centre buffer is two levels deeper than release 4.0's.
A register of release 4.0 is five to seven cells below the centre buffer
(53 % six, 45 % seven), one of the derivative eight to ten (32 % eight, 67 %
nine). The builder's own figures:

.. list-table::
   :header-rows: 1

   * - Tree below the centre buffer
     - Release 4.0 (lp_route_01)
     - sixmacro_trial_07
   * - sinks counted by the builder
     - 6,130
     - 12,291
   * - word gates taken for leaves
     - 122
     - 318
   * - buffers and inverters, of them leaves
     - 843, 558
     - 1,063, 897
   * - levels, path depth
     - 8, 6 to 8
     - 10, 8 to 10
   * - latency (builder's estimate)
     - 2.097 to 2.236 ns
     - 2.224 to 2.413 ns
   * - wire
     - 96.4 mm
     - 146.9 mm

Traced on trial 07's extracted DEF at ss, the clock leaves the centre buffer
earlier than in release 4.0 (1.089 against 1.221 ns), since the trunk is
shorter. The builder then spends five levels of inverters on the way down
(an inv_8 beside the centre buffer, then clkinv_16 and clkinv_8 over wires of
400 to 1,200 um) and reaches the last inverter level at 2.40 to 2.56 ns,
where release 4.0, with two inverter levels and one buffer, reaches it at
2.08 to 2.20 ns. The three buffer levels below are a little faster than
release 4.0's, and the mean register comes out 0.16 ns later. The 6,144
memory registers count as sinks behind their 192 word gates, and they lie
packed in the two slots, so twice as many sinks and the slots' uneven spread
give the builder its two extra levels.

The latest registers fall in two kinds. Trial 07's two latest, at 3.720 ns,
are ``u_fft64.f2_read_address[0:1]`` behind clkbuf_leaf_451. The trim after
routing moved F2's six read leaves in its second round from clkbuf_7_24 (a
buf_12 driving 531 um) to the net above, clkbuf_6_9_0, a buf_4. That buf_4
then drove seven loads in 0.537 ns, and leaf 451, left alone on the buf_12's
long net, came 0.14 ns later than before. The trim measures only the groups
that it trims, so it did not see this. Without those moves the latest are
``u_fft64.stage3_index``, stage 4 of the fine FFT and the fft16 twiddle
registers at 3.55 to 3.58 ns, by the mouths of the memory slots. Each sits on
a small leaf of two to five registers (buf_2 or buf_4) below a weak or
long branch::

    u_fft64.stage3_index[0]  3.582 ns
      5_9 inv_16 (12 loads, 388 um) 2.508   6_10_0 buf_4 (1 load) 2.796
      7_25 buf_16 (11 loads, 774 um) 3.201   leaf_461 buf_2 (4 loads) 3.581
    u_fft16.u_twiddle.coefficient_re[14]  3.578 ns
      5_14 inv_16 (12 loads, 570 um) 2.52   6_14_0 buf_12 (6 loads, 419 um) 2.91
      7_33 buf_4 (4 loads, 156 um) 3.28   leaf_500 buf_2 (3 loads) 3.58

The memory words themselves stay within -0.147 to +0.133 ns of the mean in
every run that keeps the tree as built. The word-gate hook raised 137 of the
318 gates a level and removed 124 buffers, against 53 and 46 in release 4.0,
and left the latest word, F4's word 53 behind a buf_4 that drives two gates,
at +0.133 ns. With the mean at 3.351 ns that word alone reaches 3.484 ns, so
the bar of 3.45 ns cannot be met by cutting the late plain registers alone.

Tries
-----

At the tree stage (placement estimates, the hook after the tree), from the
same placement:

.. list-table::
   :header-rows: 1

   * - Try
     - What the builder or the hook gave
     - Kept
   * - trial 07's tree
     - 8 to 10 levels, 2.224 to 2.413 ns, mean register 3.296 ns
     - reference
   * - two centre buffers on the trunk, one for each half of the registers
     - west half 8 to 9 levels, east 6 to 7, but the trunk runs to both, and
       the mean register came to 3.569 ns
     - no
   * - F3's and F4's word gates fed apart from the mux, each slot with its own
       tree below a junction
     - the rest of the tree, with 6,069 sinks, still took 9 to 10 levels and
       2.558 to 2.700 ns, so the run was stopped before the delay at the
       feeds was tried
     - no
   * - leaf clusters of 64 registers (``-sink_clustering_size 64``)
     - 6 to 7 levels, 2.053 to 2.345 ns, mean 3.247 ns, but word offsets up
       to +0.310 ns
     - routed as sixmacro_tree_03
   * - the inv_8 and clkinv_16 pair below the centre buffer taken out
     - mean 3.318 to 3.306 ns before the word-gate hook, so the pair costs
       only 0.012 ns
     - no
   * - late leaves (over +0.08 ns) raised a level, the upper net held within
       0.02 ns
     - 9 of 359 raised, the latest leaf 3.481 to 3.509 ns. Unheld, the raised
       leaves loaded small buffers above and took groups to +0.87 ns
     - no

Routed, with the skew report on the final DEF (offsets of groups off their
plan by more than 0.15 ns, earliest and latest member):

.. list-table::
   :header-rows: 1

   * - Run
     - Change from trial 07
     - ss: latest, mean, skew (ns)
     - ss: groups off plan
     - ff: latest, mean, skew (ns)
     - ff: groups off plan
   * - trial 07
     -
     - 3.720, 3.351, 0.666
     - F1r -0.297
     - 1.388, 1.258, 0.227
     - AO1r -0.159
   * - sixmacro_tree_01
     - trim without moves of late jobs (``TRIM_MOVE_LATE`` off)
     - 3.926, 3.353, 0.745
     - F1r +0.494, AO1r -0.151
     - 1.463, 1.259, 0.285
     - F1r +0.168, AO1r -0.159
   * - sixmacro_tree_02
     - F1's and F2's read leaves left out of the trim
     - 3.582, 3.352, 0.401
     - AO1r -0.150
     - 1.359, 1.259, 0.181
     - AO1r -0.159
   * - sixmacro_tree_03
     - 02, with leaf clusters of 64 (tree rebuilt)
     - 3.800, 3.380, 0.672
     - AE1r -0.156, AO1r -0.198
     - 1.385, 1.256, 0.213
     - AO1r -0.159
   * - sixmacro_tree_04
     - 02, and the branch buffers above late leaves trimmed, with moves
     - 3.614, 3.351, 0.429
     - none
     - 1.361, 1.259, 0.183
     - AO1r -0.159
   * - sixmacro_tree_05
     - 04, the branches above late word gates taken too
     - 3.614, 3.351, 0.429
     - none
     - 1.361, 1.259, 0.183
     - AO1r -0.159
   * - sixmacro_tree_06
     - 05, the branches resized only, never moved
     - 3.582, 3.350, 0.401
     - none
     - 1.359, 1.258, 0.181
     - AO1r -0.159

The memory words lay within -0.148 to +0.136 ns of the mean at ss in every
run but sixmacro_tree_03 (-0.252 to +0.359 ns) and sixmacro_tree_04 and 05
(-0.146 to +0.264 ns). Every routed run had no routing violation. The flow's
final report gave setup at ss and hold at ff of +0.603 and +0.065 ns
(tree_01), +0.723 and +0.090 (tree_02), +0.213 and +0.085 (tree_03), +0.528
and +0.050 (tree_04 and 05) and +0.641 and +0.075 ns (tree_06).

Run sixmacro_tree_01 shows why the read leaves go wrong in the trim. Sizing
F1's leaves from buf_2 to buf_8 loaded the buf_4 and buf_12 above them, and
the leaf moved at its fastest size loaded the level above that, so two
leaves ended +0.49 ns late. In sixmacro_tree_02, left as routed, F1r and F2r
came to +0.133 and +0.143 ns at ss, inside the limit but near it. AO1r, a
group hung by a buffer, stands at 0.149 to 0.159 ns in every run, as the
trim leaves it. At ff it is the same miss as in trial 07.

In sixmacro_tree_04 the trim took 24 branch buffers whose registers came
over +0.10 ns on placement estimates, and brought each group within 0.05 ns.
Where a branch was already a buf_16, or stayed late at buf_12, the trim moved
it up a level, and those moves loaded the inverters above (clkbuf_5_14 from
12 to 19 loads, 2.52 to 2.64 ns at its output), so that F4's word 25, behind
a buf_2 on that inverter, became the latest register at 3.614 ns. Run 05 also
looks above the word gates, but on placement estimates no word was over
+0.10 ns, so it added no job. Held in place (run 06), the branches are only
resized, and the latest group, ``u_fft64.stage3_index`` below clkbuf_7_25, a
buf_16 already and driven by a buf_4 with that one load, stays at +0.207 ns.
The fft16 and fine FFT twiddle registers below buf_4 branches of seven loads
come next at 3.57 ns. On placement estimates they were under the +0.10 ns
that picks a branch.

Regions below the trunk
-----------------------

These runs start from run sixmacro_trial_08's placement (placed database MD5
5e6ec5cd10c413635f4af68d1c207fbe), which the committed settings give and on
which the floorplan check passes, and where the builder alone gave a mean
clk_core arrival of 4.16 ns after the hooks. Each changed only the tree stage
(``make GRADE=sixmacro cts`` with ``ROUTE_PLACED`` on that placement, 4
threads, in a folder of its own outside the repository), and the figures are
the hook's own on placement estimates at ss, unless routed. Runs 07 to 18
worked on a copy of the flow with the changes under trial; the changes kept
are in flow/cts.tcl (``CTS_REGIONS``), flow/hooks_route/post_cts.tcl, the
word-gate hook and the trim after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Result on placement estimates at ss
   * - sixmacro_tree_07
     - the builder told to ignore the delay behind the word gates
       (``-no_insertion_delay``)
     - registers outside the gates at 2.917 ns, the words 0.40 to 0.86 ns
       after them, and the word-gate hook raised 6; mean 3.441 ns
   * - sixmacro_tree_08
     - 2 by 2 regions of equal register counts, each with a buffer at its
       centre, driven by the centre buffer; the builder grows each region
       alone, and the hook after the tree delays the early regions
     - the centre buffer's output slew 0.57 ns, 0.62 ns for its stage;
       regions 3.49 to 3.93 ns before the delays, mean 3.814 ns
   * - sixmacro_tree_09
     - 08 with 4 by 2 regions
     - every region near 4.0 ns
   * - sixmacro_tree_10
     - F3's and F4's word gates as two regions of their own, 2 by 2 regions
       of the rest, and a spoke buffer beside the centre buffer for each
       region
     - F3's region latest at 3.553 ns (the builder 6 to 7 levels, 1.75 to
       1.89 ns for 128 gates); mean 3.525 ns
   * - sixmacro_tree_11
     - 10 with 3 by 2 regions of the rest
     - F3's region 3.524 ns, latest; mean 3.512 ns
   * - sixmacro_tree_12
     - 11 with F3 and F4 in two regions each
     - F3's halves 3.304 and 3.605 ns; mean 3.591 ns
   * - sixmacro_tree_13
     - 11 with F3's and F4's regions built by hand, a buffer for each 16 word
       gates
     - F3's region 3.579 ns: its buffer drove 9 buffers in 0.71 ns and those
       their gates in 0.60 ns. The word-gate hook then raised 229 gates onto
       the region buffers (mean 4.044 ns), so it now leaves gates on a
       region's own buffers
   * - sixmacro_tree_14
     - 13 with the spokes on the trunk and the centre buffer removed
     - F3's region 3.393 ns, latest; mean 3.394 ns
   * - sixmacro_tree_15
     - 14 with 24 word gates a buffer
     - F3's region 3.350 ns; mean 3.361 ns
   * - sixmacro_tree_16
     - 14 with F3 and F4 in two regions each
     - regions 2.76 to 3.18 ns before the delays, the latest a region of
       plain registers; mean 3.187 ns
   * - sixmacro_tree_17
     - 16 with 24 word gates a buffer
     - mean 3.240 ns
   * - sixmacro_tree_18
     - 16 with 4 by 2 regions of the rest
     - the north-west corner's region 3.474 ns, latest; mean 3.470 ns

Run sixmacro_tree_15 was routed to GDS: global route had no overflow, and the
flow's report gave setup +0.651 ns at ss and hold +0.087 ns at ff. The skew
report on its final DEF gave an insertion delay of 3.622 ns, mean 3.421 ns
and skew 0.899 ns at ss. The regions balanced within 0.03 ns on the
estimates spread from 3.317 to 3.474 ns once routed, the memory regions
latest, and the read-pending registers of F3 and F4, plain registers matched
by the memory's name and hung on the slot buffers, came at 2.72 ns. The
groups now take word gates alone, and the trim after routing sizes the last
delay in front of each region's buffer as one of its jobs, judged by up to 64
of the region's registers.

The routed trial
----------------

The committed settings (commit 829be20) build that tree as run
sixmacro_tree_16 does, with the plain registers of F3 and F4 left to the
other regions and the region delays in the trim after routing. They were
routed on run sixmacro_trial_08's placement as runs sixmacro_trial_10 to 12
(``make GRADE=sixmacro gds skew-report``, 4 threads). In run 10 the trim
moved a hang buffer of AE1's read group, late at its fastest size, up onto
the net of the clock mux: a 1,300 um wire from the mux took its output slew
to 0.77 ns, and every register came 0.65 ns later (mean 3.838 ns). Run 11
barred moves onto any net not driven by a buffer, which also kept AO0's read
pin on its gate's leaf, 0.301 ns late. Run 12 bars only the mux's net.

Run sixmacro_trial_12, level by level at ss on its final DEF (extracted with
the kit's max rules), against release 4.0's tree as the first part of this
record gives it:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Arrival at the output, ns (min, mean, max)
   * - clock mux
     - 1
     - 0.394
   * - trunk buffer at the mux
     - 1
     - 0.891
   * - spokes at the centre
     - 10
     - 1.317, 1.413, 1.497
   * - delays in front of early regions
     - 9
     - 1.572, 1.727, 1.938
   * - region buffers
     - 10
     - 1.497, 1.962, 2.141
   * - slot buffers of F3 and F4
     - 20
     - 2.464, 2.518, 2.570
   * - word gates
     - 296
     - 2.734, 2.903, 3.016
   * - word buffers
     - 317
     - 3.052, 3.229, 3.358
   * - the builder's leaves
     - 389
     - 2.417, 3.095, 3.390
   * - registers
     - 13,547
     - mean 3.221, latest 3.397

Release 4.0's centre buffer put out its edge at 1.221 ns and its last
inverter level at 2.08 to 2.20 ns; here the spokes, a level below the trunk,
come at 1.32 to 1.50 ns and the region buffers at 1.50 to 2.14 ns. A register
is five to ten cells below the trunk. The skew report passed at ss and ff:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest, mean, skew (ns)
     - memory_words offsets (ns)
     - Groups off plan
   * - ss
     - 3.397, 3.221, 0.345
     - -0.079 to +0.143
     - none (AO0r +0.067, F2w -0.106 the farthest)
   * - ff
     - 1.264, 1.186, 0.141
     - -0.029 to +0.045
     - none

The memory words' latest arrival, 3.365 ns at ss, is before the latest
register's, 3.397 ns, so the trial bar of 3.45 ns holds in full. Global
route had no overflow, detailed routing ended with no violation, and the
flow's report gave setup +0.691 ns at ss and hold +0.111 ns at ff.

Recommendation after runs 01 to 06
----------------------------------

Set ``export TRIM_SKIP_READ_LEAVES = 1`` in the derivative's layout
settings (flow/config_sixmacro.mk). It leaves F1's and F2's read leaves as
routed, and on trial 07's tree it gave sixmacro_tree_02: the latest register
3.720 to 3.582 ns, skew 0.666 to 0.401 ns, F1r inside its limit. The trim after
routing reads the setting, and no grade sets it yet, so every grade routes as
before.

That does not reach the bar. At a mean of 3.35 ns the latest register may be
only 0.10 ns after the mean, and the memory words alone reach +0.136 ns. The
mean must come down first, which takes the tree's upper levels: the five
inverter levels between the centre buffer and the branches are where the
derivative loses 0.45 ns against release 4.0. The trials here that changed
the upper levels (two centre buffers, word feeds apart) made it later, and
larger clusters made it shallower but moved the words. The trim of late
branches (runs 04 to 06) was not taken into the flow: with moves it made
words late, and without them its latest group sits below a buf_4 in front of
a buf_16, one level higher than the trim sizes. The next tries, untried here,
are a hand-built level between the centre buffer and the builder's branches,
each branch then being given the builder's tree for one part of the core
with a delay to the latest part, and resizing the buffer above a late branch
that is already the largest.

Not done in runs 01 to 06
-------------------------

The bar of 3.45 ns was not reached. The upper levels were not rebuilt by
hand, and the word feeds were not finished with their delay, because the
rest of the tree stayed as deep without them. The memory words' own tail
(+0.136 ns) was not trimmed: their gates and word buffers keep release 4.0's
cells, and no buffer above a gate was late enough on placement estimates to
be taken. The accumulator read group AO1r, 0.159 ns off its plan at ff in
every run here as in trial 07, was not looked at. None of these layouts went
through sign-off, the path classes or the power check, and only trial 07's
placement was used, so the figures rest on that one placement.

Not done in runs 07 to 18
-------------------------

The regions were tried on run sixmacro_trial_08's placement alone, and the
grid of the other registers only at 2 by 2, 3 by 2 and 4 by 2. The latest
regions on the estimates were plain ones whose builder trees took 1.6 to
1.8 ns with a 0.32 ns slew at some register, near the control channel and
the north-west corner; their leaves were not looked at. The delays in front
of early regions cost 9 buffers, and a tree
built to the earliest region with the late ones sped up was not tried.
``TRIM_SKIP_READ_LEAVES`` stays unset: with the regions, F1r and F2r came
within 0.034 ns of their plan without it.

