Base-12 and base-13: a build that repeats itself, and clock gates as the last level
===================================================================================

Release 1.1 needed two things. A clean ``make signoff`` of commit 677cfa4, made on another machine, failed
sign-off's ``rebuilt`` check alone: 891 entries of the slow model and 446 of the fast one differed from
base-10's committed views, so a clean checkout did not sign off by itself. And 91.6 um of clock wire above
the last buffer level lay off M6 and M7 in base-10, the one target of the requirements still missed. This
record holds the comparison runs, the clock tree trials, and the pair of clean runs that is the release.

Repeat of commit 677cfa4 to global route (rep_a, rep_b)
-------------------------------------------------------

Two fresh clones of commit 677cfa4 (the scan tie nets removed by name, DR-25), at ``/var/cache/tarvos/rep_a``
and ``/var/cache/tarvos/rep_b``, each ran ``make -f flow/flow.mk cts`` and the flow's ``grt`` step at eight
threads, side by side, with an empty HOME. Every stage database was compared byte by byte with ``cmp -l``:

.. list-table::
   :header-rows: 1

   * - Database
     - Bytes
     - Bytes that differ
   * - 1_synth.odb
     - 14,968,861
     - 16, each ``a`` against ``b``
   * - 2_1_floorplan.odb to 2_floorplan.odb (five)
     - 15,394,208 to 21,007,721
     - 16 each, ``a`` against ``b``
   * - 3_1_place_gp_skip_io.odb to 3_place.odb (six)
     - 21,005,065 to 21,264,050
     - 16 each, ``a`` against ``b``
   * - 4_1_cts.odb
     - 37,037,128
     - 16, ``a`` against ``b``
   * - 5_1_grt.odb
     - 40,405,909
     - 16, ``a`` against ``b``

The 16 bytes are the last letter of the clone's folder in the file paths that the database keeps (the RTL
sources), so the paths are held but steer nothing. ``route.guide`` and the SDC files of every stage are equal.
Base-10 and base-11 first parted at ``3_1_place_gp_skip_io``; after commit 677cfa4 two runs do not part up to
global route. The guides also equal base-10's, whose commit predates the change. The runs stopped there, since
the clock tree work below changed the stages after placement.

Clock tree trials
-----------------

Each trial ran the clock tree stage (and, where listed, the flow's global route) on base-10's placement, in its
own variant at four threads. The structure figures count the nets above the last level, whose loads are all
buffers or clock gates, by the span of their pins (width plus height).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - gc_a
     - Each gate copied for each leaf cluster (20 flops, 40 um); the tree builder given ``-clk_nets {clk
       cfg_clk}``; trims kept
     - 223 gates and 234 copies. Tree built at 234 to 312 ps (skew 78) at SS, ports -22 to +50 ps; trial
       route 243 to 319 ps. Clock cells 675 (177.8 um2) against 1,462 (261.9 um2) in base-10. Global
       route: no overflow, setup +10.8 ps after repair. The stage took 40 minutes, 20 of them feeding the
       macros. The trial route's last figures (skew 47 ps) were read on nets without parasitics (see gc_c).
   * - gc_b
     - Trims off; buffers of short nets moved apart; gates copied where their flops are slow
     - Stopped in the new spread step on a Tcl type error (a length in microns passed where database
       units were expected). Gates whose flops were all slow were moved to them, which changes nothing, since
       a gate already stands at its flops' centre.
   * - gc_c
     - Leaf clusters of 16 flops and 30 um; a slow gate gives its far half a copy; macro trials limited
       to three taps
     - 572 gates. Tree built at 246 to 324 ps (skew 78), trial route after splits 256 to 331 ps (skew 75),
       ports -29 to +36 ps, macros 6 to 49 ps early at SS, 0 to 28 ps at FF. The port step then read the
       latest flop down to 235 ps, though every trial size but two was undone: a swapped cell drops the
       estimated parasitics of its nets, which then time as bare pins. Shown on one leaf buffer: 214.3 ps at
       its load, 202.0 ps after an upsize, 203.7 ps after the swap back, 214.3 ps after a new estimate.
       Parasitics read from SPEF stay through a swap (255.1 ps before and after).
   * - first pair, commit 6cb40ed
     - Estimates made again after every trial swap; gates sized in rounds; the spread before the macro feed
     - Both clean runs stopped by hand in the clock tree stage, which read 247 to 490 ps at SS.
   * - gc_d
     - The first pair's clock tree stage up to the spread, on the pair's placement
     - Before the spread 226 to 304 ps; after it 247 to 455 ps. The chain from the root buffer through five
       delay buffers of the builder to the register tree's top buffer had been set out sideways, 20 um a
       buffer, and its top buffer stood 60 um outside the core. With chains of several buffers spread along
       their own path and every point held inside the core (commit 4b7cd78): 246 to 314 ps (skew 68), ports
       -28 to +33 ps, and 7 of 180 nets above the last level under 15 um (6 under 6 um, all in a delay chain
       of the ``cfg_clk`` tree and at one split), against 475 of 584 on base-10's clock tree stage.
   * - second pair, commit 4b7cd78
     - Chains spread along their own path
     - Both clean runs stopped by hand after the clock tree stage: on the trial route the tree read 261 to
       314 ps at SS (skew 53), ports -27 to +14 ps, but macros -1 to 17 ps early at SS and -5 to 9 ps at FF.
       The last feed pass, timed with the wire to each macro buffer, counted a tap that landed a macro 38 ps
       early as bad a miss as one that landed it 2 ps late, and only the early miss can be mended by a delay
       buffer. Commit ab41838 counts the early miss at a tenth.

The pair: base-12 and base-13
-----------------------------

Commit ab41838 was cloned twice, to ``/var/cache/tarvos/rel_a`` (base-12) and ``/var/cache/tarvos/rel_b``
(base-13), each with ``build/`` linked to an empty folder, and ``make signoff`` ran in both at once with an
empty HOME, at the flow's eight threads, from 08:17 to 10:10. Nothing else ran by hand. Each run's own
sign-off gave SIGNOFF FAIL on ``rebuilt`` alone (27 checks passed), since the committed views were still
base-10's.

Every file under ``build/flow/results`` and ``build/views`` was then compared byte by byte (``cmp -l``):

- Every database from ``1_synth.odb`` to the ``eco`` variant's ``6_final.odb``: equal but for 16 bytes, the
  letter ``a`` against ``b`` of the clone's folder in the file paths that the database keeps.
- The Verilog, RTLIL and ``mem.json`` files: the same letter in their paths; every SDC, the DEF and netlist
  of each variant, and ``route.guide``: equal.
- The GDS files: 400 bytes, the time stamps of the library and its structures. The SPEF files: the digits of
  the date in the header.
- ``build/views``: the LEF, the slow, typical and fast models and the netlist equal; the layer report and the
  model comparison differ in the folder letter, the SPEF in its date and the GDS in its time stamps.

So the two runs do not part anywhere, and the views of one are those of the other. Base-12's LEF and slow and
fast models were committed (commit 7117f6e), and:

- ``signoff run signoff/tarvos_itp.toml --record -j 8 --out build/signoff/final`` on base-12's build (in its
  clone, where ``../shared/lock`` is absent, so ``lock`` is not applicable): SIGNOFF PASS, 28 checks. It wrote
  runs/signoff.csv (commit 0bf1c33).
- ``signoff run signoff/tarvos_itp.toml --release -j 8 --out build/signoff/release`` in the project's folder
  on base-13's build: SIGNOFF PASS, 30 checks (runs/release-1.1.rst). A first try before the record was committed failed
  ``record`` alone, on base-10's recorded endpoint counts (24,922 timed endpoints against 24,210).

Figures of base-12
------------------

Clock tree stage (placement estimates, then the trial global route):

::

    Clock gates: 223 gates, 349 copies added for leaf clusters of up to 16 flops and 30 um
    Clock tree built slow: insertion 316 ps, 4445 flops 250 to 316 ps (skew 66, mean 281)
    Clock tree built slow: 603 port register pins -29 to +33 ps from the mean
    Clock tree built slow: 42 macro clock pins -2 to 19 ps early
    Trial global route after upsizing slow: insertion 313 ps, 4445 flops 261 to 313 ps (skew 52, mean 293)
    Trial global route after upsizing slow: 603 port register pins -27 to +13 ps from the mean
    Trial global route after upsizing slow: 42 macro clock pins -1 to 23 ps early

The flow's final report on the extracted parasitics, ``base`` variant and then ``eco`` after two rounds:

::

    Final slow: setup WNS -6.7 ps, TNS -6.7 ps, hold WNS 17.5 ps, TNS 0.0 ps       (base)
    Final fast: setup WNS 269.8 ps, TNS 0.0 ps, hold WNS -0.7 ps, TNS -0.7 ps      (base)
    Final slow: setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 17.5 ps, TNS 0.0 ps        (eco)
    Final fast: setup WNS 268.8 ps, TNS 0.0 ps, hold WNS 4.4 ps, TNS 0.0 ps        (eco)
    Final slow: insertion 305 ps, 4445 flops 250 to 305 ps (skew 54, mean 283)
    Final slow: 603 port register pins -29 to +17 ps from the mean
    Final slow: 42 macro clock pins -2 to 20 ps early
    Final fast: insertion 189 ps, 4445 flops 153 to 189 ps (skew 36, mean 174)
    Final fast: 603 port register pins -19 to +12 ps from the mean
    Final fast: 42 macro clock pins -5 to 11 ps early
    Final hold buffers: macro         3 hold buffers,     0.3 um2
    Final hold buffers: scan        712 hold buffers,    70.2 um2
    Final hold buffers: port        682 hold buffers,    69.3 um2
    Final hold buffers: other       324 hold buffers,    32.8 um2
    Final hold buffers: total      1721 hold buffers,   172.6 um2

Each ECO round added one delay cell (shift-mode hold at a macro's ``wen_in``) and resized three cells, then
one. The project's checks on the ``eco`` variant:

::

    check_floorplan: PASS utilization: 51.70% of 18387.7 um2 core, 52% +- 1 required
    check_floorplan: PASS slvt_share: 2188 of 36202 cells SLVT, 6.0%, at most 25% allowed
    check_clocks slow: PASS insertion_delay: 304.6 ps at regs.rdata_q[0]$_SDFF_PP0_/CLK, at most 350 ps allowed
    check_clocks slow: PASS skew: 54.1 ps over 4445 flops, at most 80 ps allowed
    check_clocks slow: FAIL macro_advance: 42 macro clock pins -1.9 to 20.3 ps before the mean (history.ring[3].bank.macro/wclk, ...), 0 to 40 ps required
    check_clocks slow: PASS port_registers: 603 port flops, worst -28.9 ps from the mean, 0 beyond 40 ps
    check_clocks fast: PASS insertion_delay: 189.0 ps, at most 350 ps allowed
    check_clocks fast: PASS skew: 36.3 ps over 4445 flops, at most 80 ps allowed
    check_clocks fast: FAIL macro_advance: 42 macro clock pins -5.2 to 10.9 ps before the mean, 0 to 40 ps required
    check_clocks fast: PASS port_registers: 603 port flops, worst -19.3 ps from the mean, 0 beyond 40 ps
    layer_report: PASS clock_routed: 0 of 798 clock nets unrouted
    layer_report: FAIL clock_trunk_layers: 68.8 um of clock wire above the last buffer level off M6 and M7
    layer_report: PASS reserved_tracks: 0.0 um of wire and 0 pads on reserved M6 and M7 tracks
    scan_shift: PASS 8 chains

Padding, pins and the views' own checks pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base-10
     - base-12
   * - Clock gates, clock buffers, dummy loads (clock cells in all)
     - 223, 1,075, 164 (1,462, 261.9 um2)
     - 579, 220, 12 (811, 213.6 um2)
   * - Insertion at SS / FF (project check)
     - 347.8 / 215.8 ps
     - 304.6 / 189.0 ps
   * - Skew at SS / FF
     - 76.0 / 46.4 ps
     - 54.1 / 36.3 ps
   * - Port registers, worst from the mean at SS / FF
     - +27 / +24.1 ps
     - -28.9 / -19.3 ps
   * - Macro clocks ahead of the mean at SS / FF
     - 8.8 to 36.4 / 4.8 to 19.4 ps
     - -1.9 to 20.3 / -5.2 to 10.9 ps (open)
   * - Clock pin slew at TT (sign-off)
     - 41.2 ps
     - 35.6 ps
   * - Clock wire above the last buffer level off M6/M7
     - 91.6 um (115.5 um counted as now)
     - 68.8 um (open)
   * - Nets above the last level (loads all buffers or gates); pins spanning under 6 um, 6 to 15 um
     - 584; 351, 124
     - 182; 6, 6 (five in the builder's delay chains of the two register trees, one at a split)
   * - Hold buffers: scan, port, other, macro (total)
     - 693, 546, 256, 3 (1,498, 150.1 um2)
     - 712, 682, 324, 3 (1,721, 172.6 um2)
   * - Power on the workload at TT: total, clock (sign-off)
     - 147.9, 3.67 mW
     - 147.7, 3.47 mW
   * - Cell area (sign-off), utilization
     - 4,363.7 um2, 51.81%
     - 4,343.4 um2, 51.70%

The dummy-load inverters are the tree builder's, which balances a net's load with them. The span figures
come from a study script, not kept in the repository, that walks the tree as the layer report does. The hold buffers grew by 223 (port
136, other 68, scan 19); the cause was not traced.

The clock wire that stays off M6 and M7 is listed net by net in runs/base-12-trunk.txt (the layer report
with ``LAYER_REPORT_NETS``). Of its 68.8 um, 33.8 um lie within 1.5 um of a pin of their net, 48.2 um within
2 um and 61.0 um within 2.5 um: via-stack jogs on M2 to M5 at the clock pins of gates and buffers, just past
the 1 um that the check counts as pin access, about 1 um on each of 59 nets. 6.5 um lie on three nets of a
delay chain in the ``cfg_clk`` tree (``delaybuf_1_7669``, ``clkbuf_regs_0_``, ``clkbuf_0_cfg_clk_regs``) whose
pins are under 4 um apart, which the spread left in place because the chain's own path is that short. The
nets between cells side by side behind the clock gates, 60.8 um of base-10's wire, are gone. The row stays in
signoff/pending.

One macro clock misses its window: ``history.ring[3].bank.macro`` lands 1.9 ps after the flop mean at SS and
5.2 ps after at FF. With the gates as the last level, the leaf taps of the tree land a macro a few
picoseconds early or late, and the taps one level up about 38 ps early. The feed's last pass now prefers an
early tap, which a delay buffer mends (two macros were delayed so, from 39 and 38 ps to 19 and 18 ps), but for
this macro it found no earlier tap among the eight nearest. It stays in signoff/pending; the tap search
should also look one level up from the nearest leaf taps.
