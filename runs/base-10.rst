base-10: port registers counted in full and pulled in
=====================================================

Base-9 missed one project check besides the clock wire off M6 and M7: ``predict.pred_valid`` routed 40.8 ps
after the flop mean at SS, where 40 ps is allowed. The clock tree stage prints a port register figure, and in
base-9 that figure counted 411 flops, the ones that capture the core's inputs, while the project's check
counts 603.

Cause
-----

``port_register_pins`` (flow/cts_arrivals.tcl) found the flops that drive ``pred_*`` from the timing paths to
those ports, taking each path's first listed pin as its start. A path lists its pins from the end, so the
first pin was the output port itself, whose instance is the top, and no flop was added. Read on base-9's
routed block with the path's ``startpoint`` property instead, all 192 ``pred_*`` paths start at a flop, and
the figure counts the same 603 flops as the check:

::

    first pin pred_meta[133] start predict.pred_meta[133]$_SDFF_PP0_/QN
    paths to pred: 192
    Test slow: 603 port register pins -32 to +41 ps from the mean

The six port flops more than 30 ps after the mean at SS were all valid flags of the ungated register tree,
on leaf copies that the tree stage's splits had made, fed by one BUFx8 (``clkbuf_0_clk_regs``, 13 loads)
below a chain of delay buffers:

::

    LATE hist_valid_q$_SDFF_PP0_/CLK +36.8          clock_split_1:BUFx16f <- clkbuf_0_clk_regs:BUFx8 <- ...
    LATE p0_valid$_SDFF_PP0_/CLK +38.2              clock_split_0:BUFx12  <- clkbuf_0_clk_regs:BUFx8 <- ...
    LATE predict.pred_ready$_SDFF_PP0_/CLK +40.0    clock_split_3:BUFx12  <- clkbuf_0_clk_regs:BUFx8 <- ...
    LATE predict.pred_valid$_SDFF_PP0_/CLK +40.8    clock_split_3:BUFx12  <- clkbuf_0_clk_regs:BUFx8 <- ...
    LATE redirect_valid_q$_SDFF_PP0_/CLK +38.1      clock_split_1:BUFx16f <- clkbuf_0_clk_regs:BUFx8 <- ...
    LATE u0_valid$_SDFF_PP0_/CLK +39.0              clock_split_8:BUFx12  <- clkbuf_0_clk_regs:BUFx8 <- ...

The trial global route had put the latest port flop at +16 ps, so the routed block moved these leaves 25 ps
later against the mean, which fell from 320 to 304 ps.

Fix
---

Commit fca0a98 takes the start from the path's ``startpoint`` property and adds ``pull_late_port_registers``
(flow/clock_tune.tcl). Each buffer above a port flop later than a window after the mean goes up one size
alone, the leaf driver first, and the step stays only if the latest port flop comes in, no port flop goes
more than 37 ps early, and the latest flop and the skew grow past neither their values before nor 356 ps
(348 or 349 ps in the ECO) and 75 ps. The clock tree stage runs it on the trial global route with a window
of 15 ps, and each ECO round on the extracted parasitics with a window of 37 ps.

Trials
------

An ECO round on base-9's eco variant (trial eco_pt, ``make -f flow/flow.mk eco ECO_FROM=eco``) upsized the
shared BUFx8 and changed nothing else in the clock:

::

    Clock port: clock_split_0 stays BUFx12_ASAP7_75t_SL, one size up gave +41.5 ps, latest flop 347.8 ps, skew 76.3 ps
    Clock port: clkbuf_0_clk_regs BUFx8_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL, worst port flop +40.8 to -32.2 ps from the mean
    Final slow: setup WNS 12.8 ps, TNS 0.0 ps, hold WNS 23.4 ps, TNS 0.0 ps
    Final fast: setup WNS 295.2 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
    Final slow: insertion 348 ps, 4445 flops 271 to 348 ps (skew 76, mean 304)
    Final slow: 603 port register pins -32 to +27 ps from the mean

That trial printed the worst port flop by its distance from the mean on either side; the committed step
follows the latest one, since the earliest (-32 ps) would otherwise hide it. The clock tree stage on base-9's
placement (trial cts_pt, six threads) upsized one buffer of the history clock on the trial route:

::

    Clock port: clkbuf_3_7__f_hist_clk BUFx8_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL, latest port flop +15.9 to +8.3 ps from the mean
    Trial global route after upsizing slow: insertion 359 ps, 4445 flops 286 to 359 ps (skew 73, mean 319)
    Trial global route after upsizing slow: 603 port register pins -32 to +8 ps from the mean

base-10: commit fca0a98
-----------------------

``make signoff`` in a fresh clone at eight threads, with no stage run by hand. The tree stage took the same
step as trial cts_pt. The base variant routed with the valid flags late again (+42 ps), and the first ECO
round pulled them in by the same buffer as trial eco_pt, after one upsize for the latest flop:

::

    Final slow: setup WNS -9.4 ps, TNS -17.2 ps, hold WNS 25.0 ps, TNS 0.0 ps      (base)
    Final fast: setup WNS 295.5 ps, TNS 0.0 ps, hold WNS -0.5 ps, TNS -0.5 ps       (base)
    Final slow: insertion 350 ps, 4445 flops 272 to 350 ps (skew 79, mean 304)     (base)
    Final slow: 603 port register pins -32 to +42 ps from the mean                 (base)
    Clock upsize: clkbuf_3_4_0_clk_regs BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, latest flop 350.4 to 347.0 ps
    Clock port: clkbuf_0_clk_regs BUFx8_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL, latest port flop +42.6 to +30.2 ps from the mean
    ECO: 2 cells added, 14 resized (1 moved), 1 rewired, 0 removed                 (eco_1)
    Clock port: latest port flop +27.4 ps before, +27.4 ps after, 0 beyond 37 ps, 0 buffers upsized
    ECO: 2 cells added, 1 resized (0 moved), 2 rewired, 0 removed                  (eco)

The sign-off run of ``make signoff`` failed one check, ``rebuilt``: the committed models were base-9's, and
base-10's clock arcs differ (for example ``clk`` cell_fall 339.7 against 332.1 ps at SS). The LEF was equal.
With base-10's models committed (commit 98ca709), ``signoff run --record`` on the same build gave SIGNOFF
PASS, 29 checks: setup +11.3 ps at SS, hold +3.4 ps at FF, clock pin slew 41.2 ps at TT, IR drop 1.10%,
power 147.9 mW, 51.81% utilization.

The project's checks passed, but for the clock wire off M6 and M7:

::

    check_floorplan: PASS utilization: 51.81% of 18387.7 um2 core, 52% +- 1 required
    check_floorplan: PASS slvt_share: 3142 of 36601 cells SLVT, 8.6%, at most 25% allowed
    check_clocks slow: PASS insertion_delay: 347.8 ps at history.buffer[122].odd_group[0]$_SDFFE_PP0P_/CLK, at most 350 ps allowed
    check_clocks slow: PASS skew: 76.0 ps over 4445 flops, at most 80 ps allowed
    check_clocks slow: PASS macro_advance: 42 macro clock pins 8.8 to 36.4 ps before the mean, 0 to 40 ps required
    check_clocks slow: PASS port_registers: 603 port flops, worst -31.9 ps from the mean at u0_target\[28\]$_DFF_P_, 0 beyond 40 ps
    check_clocks fast: PASS insertion_delay: 215.8 ps; skew 46.4 ps; macro_advance 4.8 to 19.4 ps
    check_clocks fast: PASS port_registers: 603 port flops, worst +24.1 ps from the mean at redirect_valid_q$_SDFF_PP0_
    layer_report: FAIL clock_trunk_layers: 91.6 um of clock wire above the last buffer level off M6 and M7
    layer_report: PASS reserved_tracks: 0.0 um of wire and 0 pads on reserved M6 and M7 tracks
    scan_shift: PASS 8 chains

The latest port flop lies 27 ps after the mean at SS. Padding, pin edges and aspect ratio passed, and the
hold buffers stayed at 1,498 (150.1 um2) plus four ECO delay cells.

Clock wire off M6 and M7, by net
--------------------------------

Clock wire by layer from the layer report of base-10's eco variant, in um:

::

    Layer  Clock above last buffer  Trunk pin access  Clock to sinks  All nets
       M2                     23.6             231.8          4418.5   60098.7
       M3                     49.9             166.6          5499.7  107122.1
       M4                      9.3             138.1          1226.1   64160.7
       M5                      8.8              63.8           227.9   30050.1
       M6                   2555.7               0.0          1135.9   25310.5
       M7                   2283.4               0.0           624.2    6241.4

A study script, run on the routed database with the layer report's own tracing and 1 um pin allowance,
listed the off-layer wire by net: 91.6 um on 65 of the 510 nets above the last buffer level, at most 4.8 um
on one net. Sorted by the spread of the net's pins (half perimeter):

::

    pins within 6 um      35 nets   60.8 um   25 from a gated net's first buffer to the two buffers beside it,
                                              9 from a clock gate to that first buffer, 1 from clk to the root buffer
    pins 6 to 15 um apart 13 nets   20.1 um
    pins farther apart    17 nets   10.8 um

Two thirds of it lie on nets between cells that stand side by side. The global route gives them an M6 guide
with via stacks in the pins' global routing cells. In base-9, for example, ``history.buffer[88].gate.gated_clk``
(clock gate to buffer, 1.5 um apart) had M1 to M5 guides only in the two pin cells and M6 between them. The detailed
router lays a single 1.55 um M2 wire straight between the pins, across cells where the net has no M2 guide.

A fourth attempt took every net above the last buffer level off base-9's routed block and routed them again
with the routing layers set to M6 and M7 alone (``set_routing_layers -signal M6-M7`` before
``detailed_route``; the router refuses ``-bottom_routing_layer``, DRT-0509). It stopped at once, since the
cells' clock pins are on M1:

::

    [ERROR DRT-0255] Maze Route cannot find path of net delaynet_1_cfg_clk in worker of routeBox ( 0 7980 ) ( 3990 11970 ).
    Failed to find a path between pin clkbuf_1_1__f_cfg_clk_regs/A and source aps:

The target stays in signoff/pending with base-10's figure. Removing the wire would need a tree without
neighbouring buffers on its gated nets, or a router that keeps one net to its guides.

base-11: commit 98ca709, a second clean run
-------------------------------------------

``make signoff`` in another fresh clone at eight threads, with base-10's models committed, to see whether a
clean run gives SIGNOFF PASS by itself. Synthesis, placement, the clock tree stage and the global route came
out as in base-10 (the same report lines and the same DEF after global routing), but the detailed route did
not: its first iteration left 12,509 violations against base-10's 12,474. Each routed again from its own
global route database at eight threads repeated its own count (12,474 from base-10's, 12,509 from base-11's),
so the router repeats itself and the two databases differ. Written out as DEF they are equal, and their
guides hold the same boxes, but four nets (``clknet_2_1__leaf_regs.counter[0].count_clk``,
``clknet_2_1__leaf_regs.counter[2].count_clk``, ``clknet_2_2__leaf_regs.rdata_clk``, ``net6877``) list them
in another order. The databases also hold the absolute paths of the RTL files, which differ between the
clones, and with those made equal 3,494 bytes still differ. A study that took each net's guides off and
created them again in sorted order did not give the two databases one order (the database keeps its own
order of new guides), and each still routed to its own count, so what makes the routes differ is not
settled.

The run then closed on its own figures:

::

    Final slow: setup WNS 13.7 ps, TNS 0.0 ps, hold WNS 22.4 ps, TNS 0.0 ps
    Final fast: setup WNS 295.0 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps
    check_clocks slow: PASS insertion_delay: 347.6 ps; skew 76.0 ps; macro_advance 8.8 to 36.2 ps
    check_clocks slow: PASS port_registers: 603 port flops, worst -32.3 ps from the mean at u0_target\[28\]$_DFF_P_, 0 beyond 40 ps
    check_clocks fast: PASS insertion_delay: 219.1 ps; skew 49.6 ps; macro_advance 4.8 to 19.2 ps
    check_clocks fast: PASS port_registers: 603 port flops, worst +24.8 ps from the mean at redirect_valid_q$_SDFF_PP0_
    layer_report: FAIL clock_trunk_layers: 97.0 um of clock wire above the last buffer level off M6 and M7
    SIGNOFF FAIL tarvos_itp (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Sign-off failed only ``rebuilt``: base-11's models differ from base-10's committed ones beyond its tolerance
(1% or 0.5 ps) in 742 entries at SS and 425 at FF (for example ``clk`` cell_rise at FF, 198.5 against 201.7 ps). Every other
check passed: setup +13.7 ps at SS, hold +3.9 ps at FF, clock pin slew 40.2 ps at TT, IR drop 1.10% on VDD
and 1.00% on VSS, power 147.9 mW, 51.81% utilization. Utilization, aspect ratio, SLVT share (8.6%), padding,
pin edges and the shift of all eight chains passed among the project's checks.

So two clean runs of the same flow close every target but the clock wire off M6 and M7, and a clean run
gives SIGNOFF PASS by itself only when its detailed route repeats the run whose models are committed.

Where the runs part
-------------------

With the clones' paths made equal in the files, the databases of the two runs are equal up to floorplan and
first differ after global placement without pins (``3_1_place_gp_skip_io.odb``), in 44 bytes, with equal DEF
files. That step was run again four times from base-10's floorplan database: twice at eight threads and
twice at four, and all four gave the same database as base-11, 44 bytes from base-10's. The step ends in the
scan stitch (flow/scan_stitch.tcl), which removes the eight tie cells that held ``scan_out`` low and their
nets, taking the nets in the order of ``lsort -unique`` over their database handles. A handle's text holds
the object's address, so that order can change from run to run, and the database reuses freed entries in
the order they were freed. Removing the same nets by name in increasing and in decreasing order gave
databases 56 and 92 bytes from base-10's and 92 bytes each from base-11's. The order of removal alone thus
changes the database in the way seen; nothing else in the step is known to vary.

The commit that adds this section removes the tie nets by name. No clean run has been made with it, so it is not yet
shown that a clean run then repeats the route in any clone; base-10 and base-11 ran without it.

.. list-table::
   :header-rows: 1

   * -
     - base-9 eco
     - base-10 eco
     - base-11 eco
   * - sign-off
     - PASS (after its views were committed)
     - PASS (after its views were committed)
     - FAIL (rebuilt only, against base-10's views)
   * - setup SS / hold FF
     - +12.8 / +4.3 ps
     - +11.3 / +3.4 ps
     - +13.7 / +3.9 ps
   * - insertion SS / FF
     - 347.8 / 222.3 ps
     - 347.8 / 215.8 ps
     - 347.6 / 219.1 ps
   * - skew SS / FF
     - 76.3 / 52.8 ps
     - 76.0 / 46.4 ps
     - 76.0 / 49.6 ps
   * - port registers SS / FF
     - +40.8 / +29.1 ps
     - -31.9 (latest +27) / +24.1 ps
     - -32.3 (latest +27) / +24.8 ps
   * - macro advance SS / FF
     - 8.7 to 36.7 / 4.6 to 19.5 ps
     - 8.8 to 36.4 / 4.8 to 19.4 ps
     - 8.8 to 36.2 / 4.8 to 19.2 ps
   * - clock wire off M6/M7
     - 97.7 um
     - 91.6 um
     - 97.0 um
