Clock tree run 02
=================

Run 01e gave 3.0 to 3.07 ns on the placed design of place_06. On that of
place_08, with the same settings, the tree of clk_core came out at 4.0 to
4.1 ns with 862 leaf buffers: the registers had spread, and the 150 um
clusters held about 8.5 registers each, which added a level. Clusters of up
to 32 registers within 300 um gave 340 leaves and one level fewer.

==========================  ==========  ==========  ==========
Clusters (registers / um)   leaves      levels      latency
==========================  ==========  ==========  ==========
24 / 150                    862         12 to 14    4.01 ns
24 / 350                    854         11 to 13    3.51 ns
28 / 300                    459         9 to 11     3.34 ns
32 / 300                    340         11 to 13    3.23 ns
40 / 300                    335         11 to 14    3.82 ns
==========================  ==========  ==========  ==========

The builder's latency moves by up to 0.5 ns between settings that differ
little, and it is not monotonic in the cluster size, so 32 / 300 is kept for
its leaf count rather than as the best of a sweep. The placement estimate
put the mean arrival at 3.25 ns at ss against the planned 3.0 ns. This is
the main risk to the insertion delay limit of 3.5 ns, and it was checked
again on the routed design (run 05).
