=============
Design review
=============

Each finding below is a fault found in the plan before design work, with a failing case, and the plan was changed as stated. Findings N1 to N6 came from a second reading of the plan and the requirements, after the specification was written. Findings D1 to D3 are weaknesses of the built design. D1 was fixed in release 1.1 and D3 in release 1.2; D2 remains open. Findings G1 to G5 came from a review of the plan for the 100 MHz speed grade against the figures of release 1.2, and the fixes are stated in the specification (100 MHz speed grade). Findings H1 to H5 came from a review of the plan for the area-reduced derivative against its limits and the released figures, and the fixes are stated in the specification (Area-reduced derivative). Findings P1 to P5 came from a review of the plan for the low-power revision against the requirements, release 1.2's RTL and run records and the kit's Liberty, and the fixes are stated in the specification (Low-power revision). Findings S1 to S6 came from a review of the plan for the six-macro derivative against the requirements, release 4.0's RTL, power table and run records, the floorplan script and the kit's LEF and Liberty, and the fixes are stated in the specification (Six-macro derivative). The last column names the test run (``+test=NAME`` of the top-level testbench) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The last update of a spectrum reads buffer X one cycle before the swap and writes it one cycle after. A dump that starts at the swap misses that update, and its zero write meets the accumulate write on port 0. With S = -0.99 and O = -10, bin 1,023 puts most of its power on word 0 in every spectrum.
     - serious
     - The dump starts only after the last accumulate write to its buffer has been committed. The forwarding compare includes the buffer bit. A dump finishes only after its last zero write.
     - ``doppler`` (folded slope across every boundary, each frame checked against the model)
   * - R2
     - After a complete dump both FIFO pointers stand at the same non-zero value and the write side is gated. A readout reset that clears only the read pointer makes ``rd_valid`` rise on a stale entry; a core reset alone leaves 31 stale words the other way.
     - serious
     - Both pointers are reset by the AND of the core and readout resets, released through a synchronizer in each domain, so they return to zero together and neither side leaves the reset first.
     - ``reset_rd``, ``reset_core`` (while the dump path is gated and in mid-dump)
   * - R3
     - A readout reset at bin 414 abandons the dump, and bins 415 to 1,023 keep their sums into the next integration of that buffer.
     - serious
     - An abandoned dump goes on reading and zeroing its buffer without writing the FIFO. The buffer is idle only after that.
     - ``reset_rd`` (mid-dump, then the next integration in the same buffer checked)
   * - R4
     - A core reset while bin 299 is presented leaves the frame without ``rd_last``, so the receiver joins it to the next frame.
     - serious
     - The read side closes a cut frame with an abort word that carries ``rd_last``. See also N3.
     - ``reset_core`` (mid-dump with ``rd_ready`` stalling)
   * - R5
     - The overrun event crosses as a toggle. After three overruns a clk_cfg reset alone clears the receiver's copy and raises a false overrun. A clk_cfg reset near a boundary can leave the core with a mix of old and default settings.
     - serious
     - Reset levels pass between the domains, receivers copy a toggle while either side is in reset, registers that clk_core reads are reset on clk_cfg edges, and the core takes no settings while the clk_cfg domain is in reset.
     - ``reset_cfg``, ``reset_core`` (after overruns, and just before a boundary)
   * - R6
     - Writing O, S, dO and dS takes at least eight clk_cfg cycles, so a boundary can fall between them: with old S = 0.5 and new S = -0.5, bin 1,000 is dropped at word 1,500. Taking the settings at every boundary also reloads O, so dO never accumulates.
     - serious
     - Shadow registers and a load request. The core copies all four at the next boundary, once per request, advances O and S by dO and dS at every spectrum, and reports the spectrum of the load.
     - ``doppler`` (loads on and beside a boundary, advance over many spectra)
   * - R7
     - One sample per cycle at 11.111 ns is 90.0009 MS/s. One extra cycle in a 2,048-sample window, or a testbench clock rounded to 11.112 ns, gives a figure under 90.0.
     - moderate
     - The figure counts the samples of checked dumps over the cycles from the first counted sample to one cycle after the last, over at least eight integrations, with the clock taken from the run's period.
     - ``workload``
   * - R8
     - With the first plan's control zone and gaps, the north macro row needed more width than the outline gives at a small standard-cell area.
     - serious
     - A control channel of 150 um in the north row, gaps of 60 um and row ends of 40 um. The south row needs about 2.79 mm, which fits while the standard-cell area is at least about 0.34 mm^2.
     - trial synthesis area; floorplan check
   * - R9
     - The locked cell count admits three times the estimate.
     - serious
     - None. The locked figure is a guard at twice the estimate, because synthesis settings alone move the count by half. The design is sized by the tap count, and the trial synthesis reports how near it comes.
     - trial synthesis cell count (runs table)
   * - R10
     - Scaled slow and fast macro views count as real views, so any scale passes the sign-off.
     - moderate
     - The views are made at build time at exactly 1.25 and 0.8 times the typical tables, and a test holds them to that scale. The typical-view derate is 25%.
     - ``make check-views``, seen to fail on a view at the wrong scale
   * - R11
     - One gate for buffer 0 drove two macros 1.58 mm apart, while their capture registers sat on ungated branches, and the tree builder balanced such branches only to 270 to 330 ps.
     - moderate
     - One gate at each accumulator macro clock pin, with the capture registers behind the read-clock gate. Macro clock pins are hung on the register tree after it is built.
     - skew schedule report at ss and ff (clock tree stage)
   * - R12
     - Most of each macro's read address sits on its write edge. With the read edge facing the logic, every read address ran 0.5 to 0.8 mm round the macro to pins with a 0.04 ns slew limit.
     - moderate
     - The write edge faces the centre band, and only the registered read data go round each macro from capture registers in the outer channel.
     - floorplan check (orientation); placed timing of the read address
   * - N1
     - In natural FFT order, k = 0 is DC and k = 512 to 1,023 are negative frequencies. With O = -3, a line at k = 1 is dropped instead of moving to -176 kHz, a line at k = 513 wraps to the other band edge, and S x k jumps by 1,024 S between two neighbouring frequencies.
     - serious
     - Bin k is in frequency order with DC at 512 (specification, Bin numbering), for the map, the drops and the dump order.
     - ``doppler`` (shifts across DC and both band edges)
   * - N2
     - Under the strobe source with no strobe arriving, a change to the count source waits for an integration boundary that never comes. Only a core reset recovers.
     - serious
     - A changed source makes the next spectrum boundary a candidate and takes effect there.
     - ``strobe`` (source change with the strobe held low)
   * - N3
     - The receiver has taken the header and bins 0 to 1,022 when a core reset comes. The abort word is then the 1,025th word, and a frame of full length cannot be told from a good one by ``rd_data``.
     - serious
     - A new output ``rd_abort``, valid with ``rd_last``, is the only mark of an aborted frame.
     - ``reset_core`` (after exactly 1,024 accepted words)
   * - N4
     - An asynchronous core reset clears toggles and counters that clk_cfg samples without synchronizers, between two clk_cfg edges, so a receiver can see a false event or a half-cleared counter.
     - serious
     - Every clk_core register that clk_cfg samples is reset synchronously from a registered copy of the synchronized core reset. The same holds the other way.
     - constraints (timed clk_core to clk_cfg paths); ``reset_core`` (no false event after the reset)
   * - N5
     - A readout reset after the dump's last FIFO write, with the last 16 words still in the FIFO, loses the frame's end without counting it, and the next header continues the cut frame.
     - serious
     - After every readout reset the stream starts with an abort word. A frame stays outstanding on the write side until its last word has been read, and a readout reset before that counts it as lost.
     - ``reset_rd`` (after the last FIFO write)
   * - N6
     - The strobe is not tied to the samples. A strobe with the first sample of spectrum 10 reaches the accumulator after spectrum 9 has started there, so the new integration could start with spectrum 9.
     - moderate
     - The strobe is registered with the samples and tags the frame whose first sample arrives with or after it. The tag travels with the spectrum to the accumulator.
     - ``strobe`` (power step at the strobe)
   * - D1
     - A readout reset comes within about three clk_core cycles after the receiver has taken the last word of a frame. The write side still sees the frame as outstanding through the pointer synchronizer, so ``LOST_COUNT`` advances and ``IRQ_STATUS.LOST`` is set for a frame that was delivered whole.
     - minor
     - Fixed in release 1.1, as a functional ECO on the routed layout of release 1.0. The read side toggles a flag, cleared only by the core reset, when the port takes the last word of a frame, and the write side brings it across a two-flop synchronizer. A frame written whole is counted as lost only if no take has arrived within six clk_core cycles of the readout reset (specification, Dump and frame).
     - ``lost_window``, which fails on the release-1.0 RTL and passes on release 1.1; the testbench now expects the exact count after every readout reset
   * - D2
     - The register ``u_doppler.product_valid`` with its reset removed (mutant 99 of sign-off's control mutants in run signoff_03) survives every test.
     - none
     - No test can kill it, so the design is left as it is. Without its reset the register is a plain flip-flop loaded from ``bin_valid`` on every clk_core edge. ``bin_valid`` is held at 0 while the core reset is asserted, and the core reset is released only through its two-flop synchronizer on clk_core, so the register takes 0 from ``bin_valid`` on at least two clk_core edges before the release and holds 0 at the release, as with its reset. In test mode the synchronized resets are held released, and scan loads the register like every other flip-flop. From the first edge on, both forms follow ``bin_valid`` alike.
     - argument here; sign-off mutants (survivor listed)
   * - D3
     - The scan check of a final layout judges every edge-triggered register. On release 1.1 it fails: the nine flip-flops that the lost-count fix added (``u_dump.judge_count[1:0]``, ``u_dump.judging``, ``u_dump.taken_seen``, the two stages of ``u_dump.u_sync_frame_taken`` and of ``u_rd_fifo.u_reset_sync_rd_core``, and ``u_rd_fifo.frame_taken_toggle``) are on no chain, so their stuck-at faults and those of the logic that only they observe are not tested.
     - moderate
     - Fixed in release 1.2, as a metal-only ECO on the routed layout of release 1.1. Six of the flip-flops get a multiplexer selected by ``scan_en`` in front of D, made of spare gates of clusters c27 and c28, and three second stages shift through D from the flip-flop ahead of them. They sit in chains 0, 1 and 3 on their own clock trees, so no lockup latch is added.
     - run scan_check_r1_1 (fails on release 1.1); ``make scan-check`` on every final layout, with the chain file compared, and the scan shift simulation of the final netlist
   * - G1
     - At a clk_core period of 10.0 ns every path of the 90 MHz layout loses 1.111 ns of slack. Release 1.2's worst path, the fft16 twiddle multiplier at +0.888 ns in runs signoff_03 and signoff_06, falls to about -0.22 ns, and F2's din0 loop, at +0.123 ns in run route_05, to about -0.99 ns. The accumulate loop and the delay-line loops cannot be retimed.
     - serious
     - Each loop's budget is derived at 10 ns (specification, Timing budget at 10 ns), and synthesis and placement target 10 ns. The grade's skew schedule starts with every offset at zero. A write port that still misses takes a later port-0 clock, derived from its path at 10 ns and stated with its hold cost at ff (specification, Skew schedule of the grade). An RTL stage is added only where the grade's placed timing shows a path that the flow cannot close, in the grade's own sources.
     - the grade's placed and routed timing by path class at ss (``make GRADE=100 path-classes``), and its skew report at ss and ff (``make skew-report-100``). After placement every class was positive at 10 ns, the worst the PFB multipliers at +0.433 ns (run g100_place_03), so no RTL change and no later port-0 clock was needed. The final layout met setup by +0.809 ns at ss and the skew report passed with every group at its plan of zero (run g100_signoff_01)
   * - G2
     - The worst clk_cfg to clk_core crossing of release 1.2 had +1.069 ns of setup at ss at one clk_core period (Spadebill-SPEC integration notes, Clocks), so about -0.04 ns at 10 ns, before the chip's alignment of the two clocks (plus and minus 0.17 ns) comes off the same slack. There is no synchronizer to fall back on.
     - serious
     - The crossings stay timed at one clk_core period and are closed at 10 ns by placement and sizing, with at least 0.17 ns of setup slack at ss and of hold slack at ff in each direction, so that the alignment window stays plus and minus 0.17 ns (specification, Crossings of the grade).
     - crossing slack at ss and ff in the grade's timing figures (``make timing-figures-100`` on the routed layout). The first routed layout left clk_cfg 0.164 ns of lag (hold at ff of a clk_core to clk_cfg toggle capture), and a scripted ECO put a delay cell in front of three such captures (run g100_hold_eco_04). The final layout leaves +0.809 ns of setup at ss and +0.198 and +0.283 ns of hold at ff, so clk_cfg may lag by 0.283 ns and lead by 0.198 ns (run g100_signoff_01)
   * - G3
     - The func, shift and flow constraints bounded the rd_fifo pointers, the frame-taken toggle and the reset pins with seven ``set_max_delay 11.111`` lines. Left at 11.111 ns in the grade, a Gray pointer's bits could land more than one 10 ns cycle apart and every check would still pass.
     - serious
     - Every bound is derived from the clk_core period in the constraints, and the grade's locked limits set the longest set_max_delay to 10.0 ns (``max_delay_ns = 10.0``).
     - sign-off's sdc check of the grade (signoff/spadebill_100.toml), which passed its 25 items in run g100_signoff_01 and passes in the early sign-off of ``make ci-100``
   * - G4
     - The testbench fails the workload only below 90.0 MS/s, so at 10 ns a core that drops one sample in ten would still pass it.
     - serious
     - The grade's locked limits set the throughput goal at 100.0 MS/s, which one sample a cycle meets exactly (100.0000), so the counting rule of R7 must hold to the cycle (specification, Throughput).
     - ``workload`` at ``+period_ns=10.0`` through sign-off; the bench run of the release-1.2 RTL at 10 ns (``signoff run signoff/spadebill_100.toml --only lock,design,bench``, all 11 runs passed in 82 s) gave ``bench_sustained_msps`` = 100
   * - G5
     - A spectrum takes 10.24 us at 100 MHz, so the shortest integration of two spectra lasts 20.48 us against a frame readout of 16.4 us. The packetizer may hold ``rd_ready`` low for only about 4.1 us a frame, not the 6 us of the 90 MHz grade.
     - moderate
     - The specification states the grade's allowance with its derivation (100 MHz speed grade, Frequencies and times).
     - ``overrun`` at ``+period_ns=10.0`` (two-spectrum integrations read out under random stalls without overrun, then skipped boundaries counted with the readout held), which passed in the same bench run
   * - H1
     - Nothing holds the +/-0.17 ns alignment window of clk_cfg against clk_core. The derivative's limits keep 0.05 ns of hold uncertainty on every clock, and the flow's hold repair works to 0.1 ns, so a layout with +0.10 ns of crossing hold at ff (``u_dump.lost_toggle`` to ``u_cfg_regs.lost_seen``) would sign off and miss hold by 0.07 ns on a chip whose clk_cfg lags by 0.17 ns. The 100 MHz grade's routed layout before its crossing ECO had +0.164 ns with every sign-off check that was run passing.
     - serious
     - The window goes into the derivative's constraints as ``CLK_CFG_WINDOW_NS`` = 0.17, which adds to the uncertainty of every clk_core and clk_cfg path, so that repair and sign-off close the crossings with it. The project's timing figures measure the crossings without it, and ``make crossing-window`` fails when one leaves less than 0.17 ns of hold at ff or of setup at ss. No ECO after routing is planned for it (specification, Crossings of the derivative).
     - ``make crossing-window-case``: on the 100 MHz grade's run 03 layout, with sign-off's parasitics, the check fails on ``u_dump.lost_toggle`` to ``u_cfg_regs.lost_seen`` at +0.164 ns, and passes on the grade's final layout (lag 0.283, lead 0.198 ns). On the derivative's final layout, signed off in run compact_signoff_02 and closed through the constraints with no ECO, ``make GRADE=compact crossing-window`` passed with +0.275 ns of clk_core to clk_cfg hold and +0.380 ns of clk_cfg to clk_core hold at ff, and +0.550 and +3.014 ns of setup at ss, so clk_cfg may lag by 0.275 ns and lead by 0.380 ns (run compact_signoff_01's layout gave 0.281 and 0.376 ns)
   * - H2
     - The south macro row makes the core 2,789.44 um wide (6,064 sites) and the die 2,809.68 um, so the 4,130,000 um^2 ceiling allows at most 532 rows. The plan's core of about 2.79 by 1.45 mm snaps to 533 rows, a die of 4,135,177 um^2 over the ceiling, and the 1.6:1 end of the aspect range cannot be reached.
     - serious
     - The first outline is 6,064 sites by 532 rows (4,126,858 um^2, 1.913:1, 60.2%), and room for the band comes from the channels: 45 um outer channels give 11 more rows, a 5 um core margin about 6 more (specification, Outline of the derivative).
     - the outline report and the floorplan check (die 4,126,858 um^2, at most 4,130,000); global route overflowed by one to four tracks on 60 um outer channels and at densities of 0.60 and 0.55, and was clean with 45 um outer channels, blocked channel mouths and a density of 0.50 (runs compact_trial_01 to compact_trial_05), where the outline was frozen
   * - H3
     - Release 1.1's tile table puts 9,327 of the band's cells, about 106,000 um^2, in the column from x = 366 to 722 um (the PFB and fft16 multipliers). In a 494 um band less the halos that column would be 62% full raw and about 76% padded, against a target density of 0.50, and the placer would push a third of it east and stretch the F1 and F2 loops.
     - moderate
     - The derivative sets its own density and padding and states how far the west units may spread: 95% of the registers of ``pfb`` and ``fft16`` west of F3's east edge (specification, Placement of the derivative). The trials showed that the target density decides the global route (0.60 and 0.55 overflowed), not the west column, so the target stays at 0.50.
     - ``make GRADE=compact band-density`` and ``path-classes`` against the 90 MHz grade's placement (run compact_trial): the west third held 31.8% (22.5% in the 90 MHz grade), the units spread west into the empty first column, and the F1 and F2 loops kept +0.500 and +1.384 ns at ss (+0.490 and +1.210). The F3 loop fell from +0.881 to +0.211 ns and the fft64 butterflies from +0.574 to +0.105 ns
   * - H4
     - Every build reads the shared flow constraints and every grade's sign-off the shared functional constraints. A 0.17 ns window written there would make the flow's hold repair buffer crossings near +0.17 ns, so release 1.0 would not rebuild at its MD5 sum, the ECOs of 1.1 and 1.2 could not start, and release 1.2's crossing hold would read about 0.000 ns.
     - moderate
     - The window is a variable that only the derivative's build (``GRADE=compact``) and sign-off configuration set, zero by default. Its own layout settings live in a file of their own, and the shared layout scripts act on a new setting only when the derivative sets it.
     - a clean clone of commit 0e01481, which holds the window, the derivative's settings file and every shared script change but the later ones named here: ``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 at their MD5 sums (f133a3c5..., 6ce30409..., d6f0cd06...) and gave SIGNOFF PASS (32 checks, record equal), ``make signoff-1.1`` and ``make signoff-1.0`` gave SIGNOFF PASS (32 and 31 checks, records equal), and in a second clean clone ``make signoff-100`` rebuilt release 2.0's layout at its MD5 sum (1a1bb591...) and gave SIGNOFF PASS (31 checks, record equal). Clean clones of release 3.0's commit 1341743, which adds the two-corner trim, the tree settings, the write-gate buffer and the leaf trim with its slew bound, each set only by the derivative's build, repeated this: ``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 at their MD5 sums and gave SIGNOFF PASS (32 checks, record equal), ``make signoff-1.1`` and ``make signoff-1.0`` gave SIGNOFF PASS (32 and 31 checks, records equal), and ``make signoff-100`` rebuilt release 2.0 at its MD5 sums and gave SIGNOFF PASS (31 checks, record equal) (run record "Release 3.0")
   * - H5
     - The requirements fix a 1.6:1 rectangle at 48%, which needs a core of 5,065,698 um^2, above the derivative's ceiling, and the floorplan settings and check derived and held 48% and 1.6:1.
     - moderate
     - The specification states that the derivative is a product whose outline it sets, with the requirements' outline binding for the two released grades. The floorplan check takes the derivative's utilization, aspect and die ceiling from its build.
     - ``make GRADE=compact check-floorplan`` passed with 60.21% at 1.928:1 and a die of 4,126,858 um^2, and ``make GRADE=compact check-floorplan-outline-case`` shows the same placement failing the released grades' 48% at 1.6:1
   * - P1
     - Counted gross, the low ends of the planned savings give 145.5 mW, above the goal. The sequential saving of 12 to 16 mW is nearly all that the delay lines draw, though 176 read registers still clock on every step, each word clocks once in D steps, the 1- and 2-word lines stay, and every word's D pin follows the write bus. The SRAM item saves nothing in sign-off's figure, since the kit's Liberty charges the same energy per clock edge whatever the chip select does.
     - serious
     - Each saving is budgeted net of what stays clocked and of what the change adds, the SRAM item is dropped, and the trial layout had to show at least 3 mW under the goal before the RTL freeze (specification, Power budget).
     - sign-off's power check on trial layout lp_route_01 (run lp_signoff_power_01): 141.90 mW, 3.10 mW under, and the RTL of commit 322002e was frozen; the final layout came to 140.93 mW (run lp_signoff_02), with the table by unit and class from ``make power-breakdown-lp-doc``
   * - P2
     - Read combinationally at the branch pointer, a PFB line puts a 16-to-1 multiplexer and the pointer's fanout to 48 multiplexers into the worst clk_core path class, about 0.6 to 1.6 ns short at ss. Registered at the pointer on the step, the read gives the previous branch's sample from the first spectrum on.
     - serious
     - Each of the three 16-word lines is read at ``next_branch`` into a read register that ``rst_core_n`` clears with the history, and lines 2 and 3 are written from the read register of the line before (specification, Circular delay lines).
     - the PFB line-read class at ss in the trial placement: +2.292 ns (run lp_place_01); the PFB unit proof with resets on any cycle; the lock-step run with gaps right after ``rst_core_n`` (eight seeds of 10,000,000 cycles, no port differed, run record "Low-power revision, function against release 1.2")
   * - P3
     - The project's clock gate takes 0.35 to 0.6 ns at ss at a word's load, and the tree builder does not balance a gated branch against the net it is built on, so the 2,688 gated flip-flops would land 0.6 to 0.9 ns late, with about 0.8 to 1.1 ns of skew and 3.65 to 3.95 ns of insertion.
     - serious
     - The word gates are the tree's leaf level, sized for their load and raised into the place of the buffer above them after the tree, each word's registers are placed together, and the skew report gives the gated words, read registers and other gated registers as classes of their own (specification, Clock tree of the revision).
     - the skew report at ss and ff on the routed trial (run lp_route_01: insertion 3.398 ns and skew 0.337 ns at ss, words -0.123 to +0.088 ns, only the loop groups over their limit) and on the final layout (run lp_recover_05): insertion 3.391 and 1.262 ns, skew 0.323 and 0.163 ns, words within -0.122 to +0.154 ns of the reference at ss, every scheduled member within 0.116 ns of plan, hold buffers 0.41%
   * - P4
     - Sign-off's equivalence compares the revision only with its own RTL, and no circular-buffer register maps to a shift-register word, so nothing but the lock-step run's stimulus links the two releases. A fault that needs a rare alignment, such as a reset between a read-ahead load and its step, would pass. The chains grow, so ``scan_out`` cannot match in shift mode.
     - moderate
     - Equality is stated for functional mode only. Each changed unit is proved sequentially equal to release 1.2's, each proof is seen to fail on a planted off-by-one pointer, and an undecided proof is a listed miss (specification, Equality with release 1.2).
     - ``make unit-proofs``: ``doppler_lp``, ``cfg_regs_lp`` and ``pfb_lp`` proved equal with the reset free on every cycle; ``delay_ring`` at four depths, ``fft16_lp`` and ``fft64_lp`` proved equal at every output from the power-up reset, and with later resets on ``out_valid`` on every cycle and on their data while ``out_valid`` is high, the lines once refilled (15 unbounded proofs, 317 s); each proof failing on an off-by-one pointer (``make unit-proofs-case``, 9 cases); ``make unit-proof-differences`` finding the expected difference of the data outputs while ``out_valid`` is low; and the lock-step run of eight seeds of 10,000,000 cycles, in which no port differed
   * - P5
     - ``cfg_regs`` clears SOURCE, SPECTRA, SCALE and the four shadows, and ``doppler`` clears its spectrum and drop counts, synchronously from the reset synchronizers. A gate enabled by the AXI write or the spectrum advance alone would leave them at old or unknown values after a reset.
     - moderate
     - Each of the 11 gates takes the register's whole load condition as its enable, synchronous clears included (specification, Gates on rarely written registers).
     - ``reset_cfg`` and ``reset_core`` in the locked testbench; the four-state reset simulation of the revision (33,011 checks, 0 errors); the equivalence proofs of ``doppler_lp`` and ``cfg_regs_lp`` against release 1.2's units with the reset free on every cycle (``make unit-proof-doppler unit-proof-cfg-regs``)
   * - S1
     - Centred as in release 1.2, on a core about 2,740 um wide, the south row puts F1 at x = 284 to 967 um and AO0 at 1,027 to 1,710 um, and the north row puts AE0 at 1,271 um. The write edges of AO0 and AE0, where buffer 0's accumulate loop (release 4.0's worst setup path) must lie, then face the place of F3 and F4 in release 1.2, and only about 300 um of band is left between F1 and AE0 for that loop and for memories that need about 0.45 mm^2 at a placement density of 0.50.
     - serious
     - F1 and F2 stand at the west ends of their rows, and the banks flush east with AO0 under AE0. The memories take the freed slots beside the stage 3 and 4 butterflies, 425.1 um wide in the south row and 538.4 um in the north row in the trial floorplan of run sixmacro_trial_01 (specification, Macro rows and memory slots).
     - tile density of the trial placement and global route at the slots (``make GRADE=sixmacro place`` and ``congestion-map``), and the path class ``buffer0_accumulate_loop`` (``make GRADE=sixmacro path-classes``); the floorplan check holds each slot at 300 um or more. Run sixmacro_trial_07: F3 in the north slot and F4 in the south slot, global route without overflow, buffer 0's loop +1.160 ns at ss on extracted parasitics. On the present settings (run sixmacro_trial_08) one met3 edge beside the north pins overflowed, outside the slots, with the tree of that run; with the tree in regions, the same placement routed globally without overflow and detailed routing ended with no violation (run sixmacro_trial_12)
   * - S2
     - The plan's fallback for a trial tree over its bar was to size the word gates up or to hang the memories on a branch of their own. No gate drives a 32-bit word within sign-off's 150 ps slew, so a larger gate removes no level, and release 4.0 found that the tree builder does not balance a branch taken from high on the trunk. The builder's endpoints are the gates, about 5,100 against release 4.0's about 4,990, not 13,800 flip-flops. Release 4.0's latest register arrived at 3.398 ns on its trial tree and 3.391 ns at sign-off and was not a ring word, so a bar of 3.35 ns that only the memory words could move would block the freeze.
     - serious
     - The words are clocked by release 4.0's word gate and word clock buffer through its tree hook, with the 192 word buffers in the area and power budgets. The trial tree is budgeted level by level against release 4.0's, and its bar is at most 3.45 ns at ss for the whole tree, with the memory words' latest arrival no later than the other registers' latest. The levers are the memory words' placement toward the trunk and the upper levels (specification, Clock tree of the six-macro derivative).
     - the skew report of the trial tree at ss and ff with the memory words as the class ``memory_words`` (``make GRADE=sixmacro skew-report``). Run sixmacro_trial_07: insertion 3.720 ns at ss, over the bar, and the builder's tree moved by 0.9 ns between placements (run sixmacro_trial_08). With the upper levels changed, the tree in regions below the trunk (specification, Clock tree of the six-macro derivative), run sixmacro_trial_12: insertion 3.397 ns at ss, mean 3.221 ns, skew 0.345 ns, the memory words' latest at 3.365 ns, before the other registers' latest; at ff 1.264 ns and skew 0.141 ns; every group on its plan
   * - S3
     - With free inputs, word 200 is written and read back. The 256-word model returns the data and a 128-word memory does not, and the one-word rule does not exclude the case. At power-up and after a scan test the flip-flop words and the macro words hold unrelated values, so a proof of ``fft64`` on every data cycle against release 4.0 fails or stays undecided.
     - serious
     - The memory proof assumes addresses below ``WORDS`` and starts from equal contents, with word i equal to macro word i as its invariant. The ``fft64`` proof proves the zero upper address bits and the one-word rule for F3's and F4's address sequences and compares ``out_valid`` on every cycle and the data wherever ``out_valid`` is high, from any contents and with resets on any cycle. The SRAM model is given a form that the checker reads (specification, Equality with release 4.0).
     - both proofs (``make sixmacro-proofs``), each seen to fail on its planted decode fault and early read (``make sixmacro-proofs-case``)
   * - S4
     - The kit's 256x32 macro charges 9.589 pJ on each edge of each clock pin, 3.45 mW a macro on two pins at 90 MHz, so removing F3 and F4 saves 2 x 9.45 = 18.9 mW, not 19.5. In address order, read address bit 0 toggles on every step and drives 1,536 first-level select pins of about 3.9 fF, about 6 pF before wire, so the read side costs 2 to 3.5 mW, not 1.5. The estimate moves to about 131.5 to 133 mW, at or over the 132.0 mW that the freeze gate asks.
     - serious
     - The budget uses the kit's figures, and the memories take two savings from the start: the read multiplexer with the fastest-changing address bits at its last level, and write data that reach a group of sixteen words only while it is written (specification, Flip-flop memories and Power budget of the six-macro derivative).
     - sign-off's power check on the trial layout (``make power-sixmacro``), at least 3 mW under 135.0 mW before the RTL freeze, with the memories' rows in the table by unit and class (``make power-breakdown-sixmacro``). Run sixmacro_trial_07: 129.00 mW, 6.00 mW under the goal; the 6,144 memory flip-flops draw 0.74 mW. Run sixmacro_trial_12, with the tree in regions: 130.29 mW, 4.71 mW under the goal; the memory words draw 0.74 mW and their read addresses and read registers 0.64 mW
   * - S5
     - The plan misquoted the read multiplexers' area. A four-input multiplexer cell is 26.28 um^2, as large as a scan flip-flop, so the multiplexers take about 53,000 um^2 and the memories about 220,000 um^2. It also gave release 4.0's 0.64 mW for 1,472 words, where it is for 1,472 ring flip-flops (46 words).
     - minor
     - The plan's figures are corrected: standard cells at the floorplan about 645,000 um^2 and a die of about 4.80 mm^2, still under the bounds of 717,000 um^2 and 4,950,000 um^2 (specification, Area budget).
     - trial synthesis area (``make GRADE=sixmacro synth``, run sixmacro_trial_01): 543,071 um^2 synthesized and 629,729 um^2 at the floorplan, under the 717,000 um^2 bound, for a die of 4,765,030 um^2
   * - S6
     - F3 is about 140,000 um^2 of cells. With its read multiplexer gathered on the side that faces its butterfly, all 4,096 word outputs cross one edge. A 447 um edge offers about 972 met2 tracks and 486 met4 tracks, about 1,460 before the straps and about 2.8 times too few, and F4's 2,048 outputs meet about 1,030 tracks on a 316 um edge. Signals route on met1 to met4 only, and the write buses, selects and hold buffers share the blocks.
     - serious
     - The multiplexer is built with the words, a first level beside each group of four words and a second beside each group of sixteen, so that only a few 32-bit buses leave a block. The blocks' areas are judged against the slots at the flow's placement density of 0.50 (specification, Flip-flop memories and Macro rows and memory slots).
     - global route of the trial placement with its congestion map at the memory slots (``make GRADE=sixmacro grt`` and ``congestion-map``). Runs sixmacro_trial_04 to 06: the last overflowing edges among the words were cleared by legalizing word registers two sites apart and a met2 share of 0.25; trial 07 had no overflow
