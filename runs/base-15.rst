Base-14 to base-16: a repeat on a new machine, the macro feed, and trunk loads side by side
===========================================================================================

Release 1.1 (runs/base-12.rst) left two targets open: ``history.ring[3].bank.macro`` landed 1.9 ps after the
flop mean at SS and 5.2 ps after it at FF, where 0 to 40 ps early is required, and 68.8 um of clock wire above
the last buffer level lay off M6 and M7. The machine on which base-12 and base-13 ran was replaced before this
work, with every build folder. This record holds a repeat of release 1.1 on the new machine, the trials on the
macro feed and on the trunk wire, and the pair of runs that is release 1.2.

Base-14: release 1.1 again, on a new machine
--------------------------------------------

Commit 806e65f (release 1.1's documents; its flow is that of ab41838) was cloned to
``/var/cache/tarvos/base14``, and ``make signoff`` ran there with an empty HOME at eight threads, from 11:07 to
14:30, alone at first and later beside the trials below. Nothing was run by hand.

- The views it built are byte for byte those committed from base-12: ``tarvos_itp.lef``,
  ``tarvos_itp_slow.lib`` and ``tarvos_itp_fast.lib`` (``cmp``).
- ``signoff run --record``: **SIGNOFF PASS**, 28 checks (``lock`` and ``record`` not applicable in a clone
  outside the project's folder), ``rebuilt`` among them. The figures it wrote to runs/signoff.csv equal the
  committed ones (setup +12.4 ps, hold +4.4 ps, 147.71 mW, 24,922 timed endpoints).
- The project's checks fail the same two rows as base-12: macros -1.9 to 20.3 ps early at SS and -5.2 to
  10.9 ps at FF, and 68.8 um of trunk wire off M6/M7.
- The clock tree stage printed base-12's figures line for line (built 250 to 316 ps, skew 66; trial route
  after upsizing 261 to 313 ps), and so did the final report of the base variant (setup -6.7 ps, hold
  -0.7 ps at FF).
- The first ECO round's detailed route stopped once on DRT-1231 (``hash.base_index_q[6]$_DFF_P_/SE`` without
  an access point); the ECO's retry took the wires off the cell's five nets and routed with no violation.
  Base-12's logs went with the old machine, so whether it met the same stop is not known; its output is the
  same.

So a clean checkout of release 1.1 signs off by itself on a second machine too.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - mf1
     - The feed's candidates: the eight nearest taps and the two nearest of each level of the tree (a tap's
       level is its count of buffers from the ``clk`` pin); clock tree stage on base-14's placement, four
       threads
     - After the timed pass, five macros 4 to 9 ps early at SS and -1 to 4 ps at FF: the timed pass tries
       only the three taps whose arrival predicts the best advance, and the prediction leaves out the wire to
       the new tap. Built: macros 3 to 24 ps early at SS, -1 to 13 ps at FF; trial route after upsizing 3 to
       41 / -1 to 20 ps.
   * - mf2
     - mf1, and a last pass that times the nearest tap of each level for every macro still outside
     - Eight macros moved to taps one level up, 29 to 44 ps early at SS and 14 to 24 ps at FF. A BUFx12f
       in front then took six of them to 13 to 23 / 3 to 10 ps: a buffer in front costs about 23 ps at SS and
       16 ps at FF, where the advance at FF is about half that at SS. Built: 14 to 33 / 2 to 17 ps; trial
       route 16 to 35 / 3 to 19 ps. Stopped by hand after the trial route.
   * - dt1
     - A study script on mf1's clock tree database: the delay buffers taken out, and ``delay_early_macros``
       run again with the macro buffer in LVT and RVT offered before a buffer in front
     - The LVT flavour took four macros from 33 to 38 / 16 to 17 ps early to 23 to 30 / 13 to 14 ps: a
       slower flavour costs more at SS than at FF, the step these macros need.
   * - sep1
     - A study script on base-14's clock tree database: each load of a net above the last level within 4 um
       (width plus height) of its driver or of a load placed before it moves away, four rounds, legalize,
       twice; then the flow's global and detailed route at four threads
     - Pairs of loads within 3 um: 284 before, 13 after (within 4 um: 390 and 190, since legalizing brings
       loads back to just under the gap). Clock insertion 305 ps and skew 51 ps at SS, as before. Routed with
       0 violations, and 32.9 um of clock wire above the last level off M6/M7, where base-14's base variant
       had 68.8 um.
   * - ft1, ft2
     - A study script on a routed database with its SPEF: the ECO's flavour step
     - ft1 on base-14's ``eco`` variant: the five late macros stay, since no flavour is faster than SLVT.
       ft2 on base-15's base variant: see below.

Base-14's trunk wire was read net by net (the layer report's per-net listing, with each segment's ends
against the pins of its net): 34.5 um of the 68.8 um are segments whose two ends lie on two different loads
of one net, loads whose clock pins stand 1.1 to 2.7 um apart, most of them clock gate copies of two gates
whose flop clusters meet. The global route gave each such net a guide up to M7 between the two pins; the
detailed router ran them straight on M3 instead. Another 17.3 um leave one pin and stop within 1 um of
another, and 17.0 um lie away from any pin, mostly short via-stack steps of 0.03 to 0.4 um. Trial sep1 takes
out most of the first kind.

The pair: base-15 and base-16
-----------------------------

Commit f03b3c7 (the feed's new candidates and last pass, the slower flavours before a delay buffer) was
cloned to ``/var/cache/tarvos/rel14a`` (base-15) and ``/var/cache/tarvos/rel14b`` (base-16), and ``make
signoff`` started in both at 13:11, side by side at eight threads with an empty HOME, while base-14 and
trial sep1 finished. The clock tree stage of both:

::

    Clock tree: tagged_table\[5\].channel.high_macro.macro delayed by a BUFx12f_ASAP7_75t_R macro buffer from 42 / 23 to 19 / 15 ps early
    Clock tree: tagged_table\[4\].channel.low_macro.macro delayed by a BUFx12f_ASAP7_75t_R macro buffer from 44 / 24 to 20 / 16 ps early
    Clock tree: history.ring\[4\].bank.macro delayed by a BUFx12f_ASAP7_75t_L macro buffer from 33 / 17 to 23 / 14 ps early
    Clock tree: history.ring\[1\].bank.macro delayed by a BUFx12f_ASAP7_75t_L macro buffer from 36 / 19 to 27 / 16 ps early
    Clock tree: history.ring\[0\].bank.macro delayed by a BUFx12f_ASAP7_75t_L macro buffer from 36 / 19 to 27 / 16 ps early
    Clock tree: base.low_macro.macro delayed by a BUFx12f_ASAP7_75t_R macro buffer from 43 / 23 to 20 / 15 ps early
    Clock tree: base.high_macro.macro delayed by a BUFx12f_ASAP7_75t_L macro buffer from 37 / 20 to 28 / 17 ps early
    Clock tree built slow: insertion 337 ps, 4445 flops 250 to 337 ps (skew 87, mean 284)
    Clock tree built slow: 42 macro clock pins 14 to 33 ps early
    Clock tree built fast: 42 macro clock pins 6 to 22 ps early
    Trial global route after upsizing slow: insertion 319 ps, 4445 flops 260 to 319 ps (skew 59, mean 294)
    Trial global route after upsizing slow: 603 port register pins -28 to +12 ps from the mean
    Trial global route after upsizing slow: 42 macro clock pins 15 to 45 ps early
    Trial global route after upsizing fast: 42 macro clock pins 6 to 25 ps early

The tree as built read 337 ps and 87 ps of skew at SS (base-14: 316 and 66), since the macro buffers on
taps one level up load nets above many flops; the trial route's upsizing brought it to 319 and 59 ps. The
port register step of the trial route upsized 13 buffers of the register tree above the port flops
(``clkbuf_regs_1_``, ``clkbuf_0_clk_regs``, ``clock_split_1`` among them), which also lie above the macro
taps, and took the earliest macros past 40 ps. The base variant's final report:

::

    Final slow: setup WNS 8.2 ps, TNS 0.0 ps, hold WNS 3.5 ps, TNS 0.0 ps
    Final fast: setup WNS 263.0 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
    Final slow: insertion 312 ps, 4445 flops 250 to 312 ps (skew 62, mean 286)
    Final slow: 603 port register pins -30 to +13 ps from the mean
    Final slow: 42 macro clock pins 14 to 44 ps early
    Final fast: insertion 198 ps, 4445 flops 153 to 198 ps (skew 45, mean 176)
    Final fast: 42 macro clock pins 6 to 24 ps early
    Final hold buffers: total      1661 hold buffers,   166.7 um2   (scan 740, port 672, other 247, macro 2)

Since the ECO of f03b3c7 had no step that moves a macro clock, both runs were stopped by hand at 15:40 in the
first ECO round. Commit 6db075e added the ECO's flavour step (and the optional load spread of trial sep1, off),
and both clones pulled it and ran ``make signoff`` again at 15:45: every stage of the flow up to the routed
base variant was up to date, so only the place report (a log), the two ECO rounds, the views, sign-off and
the project's checks ran. The step swapped only the buffer named ``clock_macro_N``, but a slow leaf split at
the clock tree stage had given the ``rclk`` pins of ``history.ring[0]`` and ``[1]`` copies of their macro
buffers (``clock_split_7`` and ``clock_split_8``), so those pins moved by 0.1 ps and stayed 42 ps early.
Both runs were stopped again at 15:57. Commit db38f68 swaps every driver of a macro's two clock pins
together; on base-15's routed base variant with its SPEF (study ft2) it brought the five macros 40 to 44 ps
early to 21 to 31 ps, and all 42 pins to 14 to 35 ps early at SS and 6 to 23 ps at FF. Both clones pulled it
and ran ``make signoff`` once more from 16:01, again from the ECO on.

So the pair's stages up to the routed base variant were made by commit f03b3c7, and the ECO rounds, views
and sign-off by commit db38f68. Between the two commits the stages up to the routed base variant differ only
in the load spread, which is off (``CLOCK_LOAD_GAP = 0``) and leaves the stage's steps as they were, so a
clean run of db38f68 would start its ECO from the same database; that was reasoned from the change, not
run.

Comparison of the pair
~~~~~~~~~~~~~~~~~~~~~~

Every file under ``build/flow/results`` and ``build/views`` of the two builds was compared byte by byte
(``cmp -l``) after the views were built:

.. list-table::
   :header-rows: 1

   * - Files
     - Bytes that differ
   * - ``1_synth.odb`` to ``4_cts.odb`` (every database of synthesis, floorplan, placement and the clock tree)
     - 16 each, the letter ``a`` against ``b`` of the clone's folder, as in base-12 and base-13
   * - ``5_1_grt.odb``, ``5_2_route.odb`` to ``6_final.odb`` of ``base``; ``6_final.odb`` of ``eco_1`` and
       ``eco``
     - 857; 838 each; 818; 771
   * - Every SDC, ``route.guide``, the DEF and netlist of each variant, and in ``build/views`` the LEF, the
       slow, typical and fast models and the netlist
     - none
   * - The SPEF files; the GDS files; the Verilog, RTLIL and ``mem.json`` files
     - the date in the header; the time stamps (about 400 bytes); the folder letter in their paths

The bytes that differ from global route on lie in the part of the file that holds library master
``BUFx2_ASAP7_75t_R`` (from offset 654,168 on) and in four stretches of the block's data. The guides, dumped
net by net with every attribute a study script could read, are equal, and so is everything that the DEF and
the SPEF hold, so the two runs place and route alike. The data was not decoded; pin access points, which the
router stores with the masters and the instances, are the likely kind. Base-12 and base-13 did not differ
there, and the two ECO rounds, which find the access points again before they route, gave equal DEFs and
views from these inputs.

Figures of base-15
~~~~~~~~~~~~~~~~~~

The ECO's flavour step in the first round:

::

    Clock macro: history.ring\[0\].bank.macro (clock_split_7 BUFx12f_ASAP7_75t_L, clock_macro_2 BUFx12f_ASAP7_75t_L) -> BUFx12f_ASAP7_75t_R, rclk 41.8 / 22.7 and wclk 41.7 / 22.7 ps early, then 29.7 / 17.8 and 29.7 / 17.8
    Clock macro: history.ring\[1\].bank.macro (clock_split_8 BUFx12f_ASAP7_75t_L, clock_macro_3 BUFx12f_ASAP7_75t_L) -> BUFx12f_ASAP7_75t_R, rclk 43.1 / 24.0 and wclk 42.4 / 23.5 ps early, then 31.2 / 19.3 and 30.5 / 18.8
    Clock macro: history.ring\[3\].bank.macro (clock_macro_5 BUFx12f_ASAP7_75t_SL) -> BUFx12f_ASAP7_75t_R, rclk 41.7 / 20.5 and wclk 41.6 / 20.4 ps early, then 21.2 / 13.1 and 21.1 / 13.0
    Clock macro: tagged_table\[1\].channel.high_macro.macro (clock_macro_7 BUFx12f_ASAP7_75t_SL) -> BUFx12f_ASAP7_75t_L, rclk 39.9 / 18.8 and wclk 39.8 / 18.7 ps early, then 31.9 / 16.0 and 31.8 / 15.9
    Clock macro: tagged_table\[4\].channel.high_macro.macro (clock_macro_13 BUFx12f_ASAP7_75t_SL) -> BUFx12f_ASAP7_75t_R, rclk 43.7 / 22.3 and wclk 42.7 / 21.4 ps early, then 23.3 / 14.9 and 22.3 / 14.0
    Clock macro: 5 macros moved by their buffers' flavour

The second round moved none. The flow's final report of the ``eco`` variant:

::

    Final slow: setup WNS 15.1 ps, TNS 0.0 ps, hold WNS 11.8 ps, TNS 0.0 ps
    Final fast: setup WNS 264.8 ps, TNS 0.0 ps, hold WNS 3.1 ps, TNS 0.0 ps
    Final slow: insertion 312 ps, 4445 flops 250 to 312 ps (skew 62, mean 286)
    Final slow: 603 port register pins -30 to +13 ps from the mean
    Final slow: 42 macro clock pins 14 to 35 ps early
    Final fast: insertion 198 ps, 4445 flops 153 to 198 ps (skew 44, mean 176)
    Final fast: 603 port register pins -20 to +21 ps from the mean
    Final fast: 42 macro clock pins 6 to 23 ps early
    Final hold buffers: total      1661 hold buffers,   166.7 um2   (scan 740, port 672, other 247, macro 2)

The project's checks on base-16's ``eco`` variant (base-15's own are listed in its log, with the same
figures):

::

    check_floorplan: PASS utilization: 51.68% of 18387.7 um2 core, 52% +- 1 required
    check_floorplan: PASS slvt_share: 2173 of 36146 cells SLVT, 6.0%, at most 25% allowed
    check_clocks slow: PASS insertion_delay: 311.5 ps at history.table_fold[6].outgoing[1]$_SDFF_PP0_/CLK, at most 350 ps allowed
    check_clocks slow: PASS skew: 61.8 ps over 4445 flops, at most 80 ps allowed
    check_clocks slow: PASS macro_advance: 42 macro clock pins 14.1 to 35.2 ps before the mean (tagged_table[6].channel.high_macro.macro/wclk, history.ring[4].bank.macro/rclk), 0 to 40 ps required
    check_clocks slow: PASS port_registers: 603 port flops, worst -29.7 ps from the mean at predict.pred_target\[47\]$_SDFF_PP0_, 0 beyond 40 ps
    check_clocks fast: PASS insertion_delay: 197.5 ps at update.u2_provider[5]$_SDFF_PP0_/CLK, at most 350 ps allowed
    check_clocks fast: PASS skew: 44.5 ps over 4445 flops, at most 80 ps allowed
    check_clocks fast: PASS macro_advance: 42 macro clock pins 5.6 to 23.4 ps before the mean (tagged_table[2].channel.high_macro.macro/wclk, tagged_table[4].channel.low_macro.macro/wclk), 0 to 40 ps required
    check_clocks fast: PASS port_registers: 603 port flops, worst +21.1 ps from the mean at u0_valid$_SDFF_PP0_, 0 beyond 40 ps
    layer_report: PASS clock_routed: 0 of 802 clock nets unrouted
    layer_report: FAIL clock_trunk_layers: 71.3 um of clock wire above the last buffer level off M6 and M7
    layer_report: PASS reserved_tracks: 0.0 um of wire and 0 pads on reserved M6 and M7 tracks

Padding, pins and scan shift pass. The clock tree has 580 gates, 223 buffers and 18 inverters (217.4 um2,
counted by a study script from the clock ports; base-14 by the same count: 579, 220 and 18, 215.6 um2). The
trunk wire off M6/M7 is listed by net in runs/base-15-trunk.txt; the row stays in signoff/pending with trial
sep1's figure as the next step.
