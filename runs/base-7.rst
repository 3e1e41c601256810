base-7: slow clock leaves split before routing
==============================================

In base-6 the ECO had to split four clock leaf nets whose routed flop clock slew passed the TT limit (60 ps,
about 62 ps at SS), and the detailed route after those splits moved the tree past its insertion, skew and port
register limits and broke FF hold. Timing the clock tree stage's database showed that the four nets were slow
on placement estimates already, whatever layers the estimate took for clock wires:

::

    Net                              placement, M6/M7   placement, M2/M3   routed (base-6)
    clknet_3_5__leaf_select.p3_clk   81.7 ps            82.9 ps            102.7 ps
    clknet_3_2_0_clk_regs            80.2               80.3               101.8
    clknet_3_6_0_clk_regs            88.2               88.9                85.1
    clknet_3_0_0_clk_regs            72.3               72.9                75.4

Each is a leaf net of the ungated tree that the tree builder gathered from scattered flops, up to 90 um
across, driven by a BUFx12 at one end. The flow's slew checks at the tree stage covered only the taps that a
bypass or a macro feed changed, so these nets were not looked at until the ECO. The estimate's clock layers
were not the cause, as the README of base-6 had assumed.

Commit 9635812 adds a split at the clock tree stage: every leaf net with a flop above 50 ps at SS gives its
slow flops a copy of its driver at their centre, fed from the same net. It runs before the bypass of delay
buffers, after the macro feeds, and on the trial global route, which is then run again, because the route
estimate read some leaves up to 10 ps slower than the placement estimate.

Trial on base-6's placement (variant split)
-------------------------------------------

::

    Clock tree: split round 1, worst flop clock slew 87.9 ps at SS, 6 leaf nets split
    Clock tree: split round 2, worst flop clock slew 49.5 ps at SS, 0 leaf nets split
    Clock tree: split round 1, worst flop clock slew 60.4 ps at SS, 5 leaf nets split
    Trial global route after splits slow: insertion 365 ps, 4445 flops 286 to 365 ps (skew 79, mean 321)
    Trial global route after splits slow: 411 port register pins -33 to +39 ps from the mean
    Trial global route: worst flop clock slew 48.0 ps at SS, 0 pins on 0 leaf nets over 50 ps

The detailed route of that trial stopped at once:

::

    [ERROR DRT-0222] Pin clkbuf_2_1__f_tagged_table\[3\].channel.port_clk/Y is not visited by any guide

All 13 flops of that leaf were slow on the trial route, so the split left the builder's buffer with no load.
Commit d8bc37b moves a driver whose loads are all slow to their centre instead. The clean run below was
started from that commit.

base-7: commit d8bc37b, sign-off open by 0.4 ps of FF hold
----------------------------------------------------------

``make signoff`` in a fresh clone, eight threads, no stage by hand. Synthesis to detailed route took 45
minutes, as in base-6, and the tree stage split the same leaves as the trial. The base variant's final report:

::

    Final slow: setup WNS -3.8 ps, TNS -7.4 ps, hold WNS 20.1 ps, TNS 0.0 ps
    Final fast: setup WNS 294.1 ps, TNS 0.0 ps, hold WNS 2.3 ps, TNS 0.0 ps
    Final slow: insertion 352 ps, 4445 flops 279 to 352 ps (skew 73, mean 308)
    Final slow: 411 port register pins -29 to +39 ps from the mean
    Final slow: 42 macro clock pins 9 to 39 ps early
    Final hold buffers: total      1524 hold buffers,   152.0 um2

No clock leaf needed a split in the ECO. It upsized four clock leaf buffers for the latest flops (352.3 to
349.4 ps on its estimate) and resized three data cells for setup:

::

    ECO clock: latest flop 352.3 ps before, 351.4 ps after
    ECO clock: latest flop 351.4 ps before, 349.4 ps after
    ECO: 0 cells added, 7 resized (1 moved), 0 rewired, 0 removed
    ECO after slow: setup WNS 9.5 ps, TNS 0.0 ps, hold WNS 20.1 ps, TNS 0.0 ps
    ECO after fast: setup WNS 294.6 ps, TNS 0.0 ps, hold WNS 2.3 ps, TNS 0.0 ps
    ECO: 0 routing violations

``signoff run`` then passed every check but two items of one, by less than half a picosecond:

::

    OPEN  slack        43 of 45 items passed, 97 s
            fail hold/func/FF: -0.000424 ns (at least 0), u0_meta[121]$_DFF_P_/QN to update.monitor[5]$_SDFFE_PP0P_/SI
            fail hold/shift/FF: -0.000424 ns (at least 0), u0_meta[121]$_DFF_P_/QN to update.monitor[5]$_SDFFE_PP0P_/SI
    SIGNOFF OPEN tarvos_itp (not signed off): 26 passed; open: slack

The clock slew at TT passed at every pin. Of the project's checks, the insertion delay missed by 0.1 ps and the
clock wire off M6/M7 stayed:

::

    check_clocks slow: FAIL insertion_delay: 350.1 ps at update.u2_provider[1]$_SDFF_PP0_/CLK, at most 350 ps allowed
    check_clocks slow: PASS skew: 71.2 ps over 4445 flops, at most 80 ps allowed
    check_clocks slow: PASS macro_advance: 42 macro clock pins 8.6 to 38.8 ps before the mean
    check_clocks slow: PASS port_registers: 603 port flops, worst +39.0 ps from the mean at redirect_valid_q$_SDFF_PP0_
    check_clocks fast: PASS insertion_delay: 225.1 ps; skew 52.7 ps; macro_advance 5.0 to 21.0 ps; port_registers +28.0 ps
    layer_report: FAIL clock_trunk_layers: 104.9 um of clock wire above the last buffer level off M6 and M7
    layer_report: PASS reserved_tracks: 0.0 um of wire and 0 pads on reserved M6 and M7 tracks

Utilization (51.84%), aspect ratio, SLVT share (8.6%), padding, pin edges and the shift of all eight chains
passed. Sign-off's setup slack was +4.6 ps and its power 147.9 mW.

The ECO's route changed only its own nets. Comparing the NETS sections of the base and eco DEF files, 14 of
32,769 nets differ, and every one of them is on a resized cell: the four leaf nets and two input nets of the
upsized clock buffers, and eight nets of the three data cells. The earlier reading that an ECO route rebuilds
every net from its guides (runs/base-6.rst) was wrong for this case, so a held-wire route gains nothing here. A
try of the held-wire route on this base stopped on its own check, because the router writes every held
net's wire anew even where it keeps the shapes, and it is not taken into the flow.

The misses come from the ECO's estimate of its own changes. It times the nets of resized cells on their global
routes, and the upsized buffers drive leaf nets of up to 21 flops, whose routed wires gave 0.7 ps more
insertion and 2.7 ps less FF hold at a scan link than estimated. Commit e6f51a6 runs a second ECO round on
the first one's routed result, timed on extracted parasitics, with its insertion target at 348 ps and its
hold margin at 3 ps.

Second ECO round, trials on base-7
----------------------------------

A second ECO round from base-7's eco variant (``make -f flow/flow.mk eco ECO_FROM=eco``, insertion target
348 ps, hold margin 3 ps, parasitics extracted in its own session) was tried twice.

With the ECO of commit e6f51a6 (trial eco_2), the round upsized all six drivers of the latest leaves
together. Four of them were leaf copies from the tree stage's splits, fed from one net, and the larger inputs
slowed that net:

::

    ECO clock: latest flop 350.1 ps before, 353.4 ps after
    ECO clock: latest flop 353.4 ps before, 353.4 ps after

The ECO kept those sizes. Commit 1da2247 undoes a step that moves the latest flop out or takes the skew past
75 ps, and then tries each leaf driver and each buffer above the latest flop alone. With it (trial eco_t2):

::

    ECO clock: 6 leaf drivers up together gave 353.4 ps latest and 74.5 ps skew, undone
    ECO clock: clkbuf_3_4_0_clk_regs BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, latest flop 350.1 to 349.5 ps
    ECO: 1 cells added, 11 resized (1 moved), 1 rewired, 0 removed
    ECO after fast: setup WNS 294.6 ps, TNS 0.0 ps, hold WNS 3.1 ps, TNS 0.0 ps
    Final fast: setup WNS 294.6 ps, TNS 0.0 ps, hold WNS 1.1 ps, TNS 0.0 ps
    Final slow: insertion 351 ps, 4445 flops 279 to 351 ps (skew 72, mean 308)
    Final slow: 411 port register pins -29 to +40 ps from the mean

FF hold came back above zero, but the routed leaf of the upsized buffer put the latest flop at 351 ps where
the estimate had 349.5. An upsize in the ECO is judged on the global route of the nets it changes, and the
routed leaf nets differed from it by 0.7 to 1.5 ps in both rounds, which is the whole margin left. The
upsizing therefore moves to the clock tree stage, so that routing starts below the limit and the ECO has no
clock buffer to change.

Upsizing at the clock tree stage
--------------------------------

Commit 59c880f ran the upsizing on placement estimates right after the bypass. In its clean run (base-9a,
stopped at global route) it took the latest flop from 341.0 to 339.2 ps, but the tree as built came out at
351 ps with 80 ps of skew, and at 364 ps with 84 ps of skew on the trial route:

::

    Clock upsize: latest flop 341.0 ps before, 339.2 ps after
    Clock tree built slow: insertion 351 ps, 4445 flops 271 to 351 ps (skew 80, mean 308)
    Trial global route after splits slow: insertion 364 ps, 4445 flops 280 to 364 ps (skew 84, mean 320)

The trial global route reads the tree 13 to 18 ps above the routed figure (367 against 349 ps in base-6, 365
against 352 ps in base-7), and it is the last point before routing where the clock is timed on wires of
the right layers. Commit 6fccb0b runs the upsizing there, after the leaf splits and before the last trim
round, toward 356 ps.


base-8: commit 1da2247, two ECO rounds
--------------------------------------

The clean run of commit 1da2247 repeated base-7 exactly up to the first ECO round (the same stage hashes and
the same ECO steps), and its second round took the steps of trial eco_t2. Sign-off gave SIGNOFF FAIL on one
item, the pending row of FF hold, which no longer failed (hold +1.1 ps, setup +12.6 ps):

::

    FAIL  slack        45 of 46 items passed, 108 s
            fail pending/hold/*/FF: nothing fails under the pending row tarvos_itp:slack:hold/*/FF: remove the row

Two of the project's clock checks missed, as the trial had shown:

::

    check_clocks slow: FAIL insertion_delay: 350.5 ps at tagged_table[5].channel.port_enable[1]$_SDFF_PP0_/CLK
    check_clocks slow: FAIL port_registers: worst +40.9 ps from the mean at predict.pred_valid$_SDFF_PP0_, 2 beyond 40 ps
    layer_report: FAIL clock_trunk_layers: 106.1 um of clock wire above the last buffer level off M6 and M7

The run was made beside base-9, as its fallback, and is not the closing run.

base-9: commit 6fccb0b, the closing run
---------------------------------------

``make signoff`` in a fresh clone at eight threads, with no stage run by hand, beside base-8. On the trial
global route the tree stage split five leaves and then upsized three buffers above the latest flops:

::

    Clock upsize: latest flop 364.6 ps before, 361.7 ps after
    Clock upsize: latest flop 361.7 ps before, 359.3 ps after
    Clock upsize: 3 leaf drivers up together gave 363.3 ps latest and 77.3 ps skew, undone
    Clock upsize: latest flop 359.3 ps before, 358.6 ps after
    Trial global route after upsizing slow: insertion 359 ps, 4445 flops 286 to 359 ps (skew 73, mean 320)
    Trial global route after upsizing slow: 411 port register pins -32 to +16 ps from the mean

The base variant routed at 348 ps with 77 ps of skew (setup -3.2 ps at SS, hold -0.6 ps at FF). The first ECO
round changed no clock buffer: it swapped and resized 19 cells for setup, added three cells for hold and
rerouted 141 nets, and the second added one delay cell on a scan link. The eco variant's final report:

::

    Final slow: setup WNS 12.8 ps, TNS 0.0 ps, hold WNS 24.6 ps, TNS 0.0 ps
    Final fast: setup WNS 295.2 ps, TNS 0.0 ps, hold WNS 3.2 ps, TNS 0.0 ps
    Final slow: insertion 348 ps, 4445 flops 271 to 348 ps (skew 76, mean 304)
    Final slow: 411 port register pins -32 to +39 ps from the mean
    Final slow: 42 macro clock pins 9 to 37 ps early
    Final fast: insertion 222 ps, 4445 flops 169 to 222 ps (skew 53, mean 190)
    Final hold buffers: total      1498 hold buffers,   150.1 um2

``make views`` passed every check, the model comparison among them (2,166 arcs a corner, worst -2.0 ps at
``pred_target[23]`` at SS). The sign-off run of ``make signoff`` passed every check and failed one item, the
pending row of FF hold that this run no longer needed:

::

    FAIL  slack        45 of 46 items passed, 86 s
            fail pending/hold/*/FF: nothing fails under the pending row tarvos_itp:slack:hold/*/FF: remove the row
    SIGNOFF FAIL tarvos_itp (not signed off): 26 passed; failed: slack

With the row removed, the LEF and models of this run committed under ``views/`` and listed as ``[[rebuilt]]``,
``signoff run --record`` on the same build gave SIGNOFF PASS. Sign-off's figures: setup +12.8 ps at SS,
hold +4.3 ps at FF, clock pin slew 39.8 ps at TT (limit 60 ps), IR drop 1.10% on VDD and 1.00% on VSS, power
147.9 mW.

The project's checks:

::

    check_floorplan: PASS utilization: 51.81% of 18387.7 um2 core, 52% +- 1 required
    check_floorplan: PASS slvt_share: 3150 of 36601 cells SLVT, 8.6%, at most 25% allowed
    check_clocks slow: PASS insertion_delay: 347.8 ps at history.buffer[122].odd_group[0]$_SDFFE_PP0P_/CLK
    check_clocks slow: PASS skew: 76.3 ps over 4445 flops, at most 80 ps allowed
    check_clocks slow: PASS macro_advance: 42 macro clock pins 8.7 to 36.7 ps before the mean
    check_clocks slow: FAIL port_registers: 603 port flops, worst +40.8 ps from the mean at predict.pred_valid$_SDFF_PP0_
    check_clocks fast: PASS insertion_delay: 222.3 ps; skew 52.8 ps; macro_advance 4.6 to 19.5 ps; port_registers +29.1 ps
    layer_report: FAIL clock_trunk_layers: 97.7 um of clock wire above the last buffer level off M6 and M7
    layer_report: PASS reserved_tracks: 0.0 um of wire and 0 pads on reserved M6 and M7 tracks

Padding, pin edges and the shift of all eight chains passed. One port register, ``predict.pred_valid``,
lies 0.8 ps beyond the 40 ps window at SS. The tree stage measures port registers as the flops that capture
the core's inputs (411), and the 192 flops that drive ``pred_*`` are left out of that figure, so the flow
never saw this one. It stays in signoff/pending, as does the clock wire off M6 and M7.

Clock wire by layer, in um, from the layer report of the eco variant:

::

    Layer  Clock above last buffer  Trunk pin access  Clock to sinks  All nets
       M2                     25.1             235.0          4436.4   60152.5
       M3                     49.9             168.0          5496.2  106969.3
       M4                     12.9             136.3          1203.3   64146.9
       M5                      9.8              62.9           233.9   30153.4
       M6                   2550.4               0.0          1135.7   25297.6
       M7                   2281.0               0.0           623.9    6244.9

The 97.7 um off M6 and M7 lie in runs of up to 2.4 um. In variant eco6b of base-6, 23 um of 104 lay on 17
two-pin nets between a clock gate and the first buffer beside it, 1.1 to 1.8 um long, and the rest in short
jogs next to pins of longer nets. The global route gives those nets M6 and M7 guides with via stacks at the
pins, and the detailed router leaves the guides for a few microns on M2 to M5, which no setting of the
router controls per net.

.. list-table::
   :header-rows: 1

   * - 
     - base-6 eco
     - base-7 eco
     - base-8 eco
     - base-9 eco
   * - sign-off
     - FAIL (hold -13.8 ps)
     - OPEN (hold -0.4 ps)
     - FAIL (stale pending row only)
     - FAIL (stale pending row only), PASS after
   * - setup SS / hold FF
     - +14.2 / -13.8 ps
     - +4.6 / -0.4 ps
     - +12.6 / +1.1 ps
     - +12.8 / +4.3 ps
   * - insertion SS
     - 364.8 ps
     - 350.1 ps
     - 350.5 ps
     - 347.8 ps
   * - skew SS / FF
     - 84.6 / 63.1 ps
     - 71.2 / 52.7 ps
     - 71.6 / 53.6 ps
     - 76.3 / 52.8 ps
   * - port registers SS / FF
     - +56.1 / +42.4 ps
     - +39.0 / +28.0 ps
     - +40.9 / +29.9 ps
     - +40.8 / +29.1 ps
   * - clock wire off M6/M7
     - 108.4 um
     - 104.9 um
     - 106.1 um
     - 97.7 um
