Base-17 to base-20: the macro check margin, trunk loads apart, and wires kept through the ECO
==============================================================================================

Release 1.2 (runs/base-15.rst) timed the register file macros with their typical view at SS and FF and
derated their delays by 10%, but left their library setup and hold checks without that margin: the worst
hold path of base-15 ended at a macro input with the view's 50 ps hold time and +3.1 ps of slack. Commit
a3992d3 gives the checks the same 10% (``set_timing_derate -cell_check`` 1.10, early and late, on
``*/fakeregfile_*`` in both modes, DR-30) and turns on the spread of close trunk loads at 4 um
(``CLOCK_LOAD_GAP``, trial sep1). This record holds the pair of that commit, which stopped in the ECO, the
fix, and the clean pair that is release 1.3.

OpenSTA scales a hold check by the early factor, so an early derate below 1 would have lowered the margin. A
two-cell netlist (a flop into ``fakeregfile_32x46/wdata_in[0]``) read in ``sta`` gave a hold check of
50.0 ps without derate, 55.0 ps with ``-cell_check -early 1.10`` and 45.0 ps with ``-early 0.90``; the setup
check went from 50.0 to 55.0 ps with ``-late 1.10``.

Base-17 and base-18: commit a3992d3
-----------------------------------

Commit a3992d3 was cloned to ``/var/cache/tarvos/rel15a`` (base-17) and ``rel15b`` (base-18), and ``make
signoff`` started in both at 23:44, side by side at eight threads with an empty HOME. On this machine the
flow took 48 minutes from synthesis to the routed base variant. Every database up to the routed base variant was equal in the two runs but for the 16 bytes of
the clone's folder name, ``5_1_grt.odb`` included. The clock tree stage spread the loads of the nets above
the last level:

::

    Clock spread: 287 loads of nets above the last level moved apart from each other
    Clock spread: 183 pairs of loads of nets above the last level within 4 um after legalizing
    Clock tree built slow: insertion 331 ps, 4445 flops 247 to 331 ps (skew 85, mean 284)
    Trial global route after upsizing slow: insertion 319 ps, 4445 flops 261 to 319 ps (skew 58, mean 295)
    Trial global route after upsizing slow: 42 macro clock pins 9 to 40 ps early
    Trial global route after upsizing fast: 42 macro clock pins 3 to 26 ps early

The first ECO round swapped three cells, all flavour swaps that keep every pin shape: the macro buffer
``clock_macro_14`` (SL to R, which took its macro from 39.9 to 18.8 ps early at SS) and two placement
buffers, ``place6013`` and ``place6326`` (BUFx5, L to SL, for setup). Its detailed route then stopped both
runs at 00:50:

::

    [ERROR DRT-1231] Pin tagged_table\[1\].channel.p3_index\[4\]$_DFF_P_/SE does not have access point
    ECO: routing attempt 1 stopped on a pin without access, wires of 5 nets taken off
    [INFO DRT-0199]   Number of violations = 62.
    ECO: 62 routing violations
    Error: eco.tcl, 478 ECO: detailed routing left 62 violations

Of the 62 markers (35 shorts, 18 end-of-line keep-outs, 4 spacing, 3 end-of-line spacing, a cut short and a
cut spacing) every one names ``net6004``, ``net6005``, ``net6317`` or ``net6320``: the input and output nets
of the two swapped placement buffers, with 24 to 58 pins over 25 to 30 um each. The swaps need no new wire,
but the incremental global route takes the wires off every net of a swapped cell, and the detailed router
then rerouted these four long nets into the routed block, where it keeps every other net's wires. The count
stayed at 62 through every iteration.

.. list-table::
   :header-rows: 1

   * - Trial, on base-17's routed base variant
     - Change
     - Result
   * - ECO of 258e3ca
     - After a route that leaves violations, take off the wires of every net that the DRC report names and
       route again, up to four attempts
     - Attempt 2 left the same 62 violations, and attempt 3, with the wires of 41 nets taken off, started at
       635 and came back to the same 62. Stopped by hand at 01:14.
   * - ECO of 05bbcc6
     - Detach the wires of the nets of swapped cells before ``global_route -end_incremental`` and attach them
       after it
     - ``ECO: wires of 0 nets of swapped cells kept``: the resizer's incremental global route had taken them
       off during repair already. Stopped by hand.
   * - scratch sessions on base-18's base variant
     - ``global_route -start_incremental``, one ``swapMaster``, ``-end_incremental``
     - The net's wire is gone after ``-end_incremental``. With every wire detached first (32,367 in 0.2 s) and
       attached after (0.1 s), it stays.
   * - ECO of 80423d9
     - Detach every signal and clock wire once the incremental global route is open, attach each again
       after ``-end_incremental``, then take off the wires of nets whose pins changed or moved
     - Both rounds: ``ECO: no wire changed, the routing of the source database stands``. Base-17 went on
       through views and sign-off: 27 checks passed and ``rebuilt`` failed, since its views were not yet
       committed; the project's checks failed only ``clock_trunk_layers`` (50.4 um).

Commit 017d0a6, between them, puts the scaling of the macro target and guard to FF in one proc
(``at_both_corners``); its clock tree database of base-19 equals base-17's (16 bytes, the folder name).

The pair: base-19 and base-20
-----------------------------

Commit 80423d9 was cloned to ``/var/cache/tarvos/rel16a`` (base-19) and ``rel16b`` (base-20), and ``make
signoff`` ran in both from 01:25 to 02:55, side by side at eight threads with an empty HOME, nothing run by
hand (the clock tree stage 27 minutes, detailed routing 15). Base-17's test of the ECO ran beside them
until 01:52. Every file under ``build/flow/results``
and ``build/views`` of the two builds was compared byte by byte:

.. list-table::
   :header-rows: 1

   * - Files
     - Bytes that differ
   * - Every database of every stage and variant, ``1_synth.odb`` to the ``eco`` variant's ``6_final.odb``
     - 16 each, the folder letter
   * - Every SDC, the DEF and netlist of each variant, and in ``build/views`` the LEF, the slow, typical and
       fast models and the netlist
     - none
   * - The SPEF files, the GDS files, the layer report and model comparison; the Verilog, RTLIL and
       ``mem.json`` files
     - the date in the header, the time stamps, the folder letter in their paths

Base-19's ``eco`` variant also equals base-17's in its DEF, netlist, LEF and models, though the two were made
by different commits from the clock tree on (017d0a6 and 80423d9 change no result).

Pin access data
~~~~~~~~~~~~~~~

Base-19's global route database differs from base-17's in 580 bytes beyond the folder name, in the same
places as the 857 bytes between base-15 and base-16: the data of one library master and four stretches of the
block. A study script read every access point of the block (``dbBlock::getAccessPoints``) and every
instance's pin access index from both files. The 14,141 access points are equal as a set, but those of
``BUFx16f_ASAP7_75t_R`` are stored in another order, and the 20 instances of that master (the resizer's
``load_slew*`` and ``wire*`` buffers) name their access pattern by index 2 where the other run has 3, and
the reverse. So the router's pin access, which runs on several threads, can number a master's patterns in
either order; the routes, the DEF and everything after are the same. Base-17 and base-18 were equal there,
and so were base-19 and base-20.

Figures of base-19
~~~~~~~~~~~~~~~~~~

The base variant's final report, and the ``eco`` variant's:

::

    Final slow: setup WNS 1.2 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
    Final fast: setup WNS 276.6 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps

    Final slow: setup WNS 14.9 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
    Final fast: setup WNS 273.0 ps, TNS 0.0 ps, hold WNS 3.5 ps, TNS 0.0 ps
    Final slow: insertion 313 ps, 4445 flops 253 to 313 ps (skew 60, mean 290)
    Final slow: 603 port register pins -30 to +17 ps from the mean
    Final slow: 42 macro clock pins 11 to 38 ps early
    Final fast: insertion 197 ps, 4445 flops 156 to 197 ps (skew 41, mean 180)
    Final fast: 603 port register pins -18 to +16 ps from the mean
    Final fast: 42 macro clock pins 5 to 25 ps early
    Final hold buffers: total      1738 hold buffers,   172.5 um2   (scan 749, port 700, other 286, macro 3)
    Final hold fast: worst hold slack in ps by class: macro 3.5, scan 5.2, port 30.8, gate 23.7, other 7.2

The ECO's first round swapped ``place6013`` and ``place6326`` for setup (+1.2 to +14.9 ps) and the buffer of
``tagged_table[4].channel.low_macro.macro``, and the second round changed nothing. The project's checks:

::

    check_floorplan: PASS utilization: 51.68% of 18387.7 um2 core, 52% +- 1 required
    check_floorplan: PASS slvt_share: 2179 of 36182 cells SLVT, 6.0%, at most 25% allowed
    check_clocks slow: PASS insertion_delay: 313.0 ps at region.entry[4].upper[9]$_DFF_P_/CLK, at most 350 ps allowed
    check_clocks slow: PASS skew: 60.0 ps over 4445 flops, at most 80 ps allowed
    check_clocks slow: PASS macro_advance: 42 macro clock pins 10.8 to 37.5 ps before the mean, 0 to 40 ps required
    check_clocks slow: PASS port_registers: 603 port flops, worst -29.5 ps from the mean at predict.pred_target\[47\]$_SDFF_PP0_, 0 beyond 40 ps
    check_clocks fast: PASS insertion_delay: 197.3 ps at region.entry[4].upper[9]$_DFF_P_/CLK, at most 350 ps allowed
    check_clocks fast: PASS skew: 40.9 ps over 4445 flops, at most 80 ps allowed
    check_clocks fast: PASS macro_advance: 42 macro clock pins 5.3 to 25.2 ps before the mean, 0 to 40 ps required
    check_clocks fast: PASS port_registers: 603 port flops, worst -18.4 ps from the mean at predict.pred_target\[47\]$_SDFF_PP0_, 0 beyond 40 ps
    layer_report: PASS clock_routed: 0 of 798 clock nets unrouted
    layer_report: FAIL clock_trunk_layers: 50.4 um of clock wire above the last buffer level off M6 and M7
    layer_report: PASS reserved_tracks: 0.0 um of wire and 0 pads on reserved M6 and M7 tracks

Padding, pins and scan shift pass. Of the 50.4 um off M6 and M7, 37.1 um lie on M5 (runs/base-19-layers.txt),
spread over 46 nets with at most 5.7 um on one (runs/base-19-trunk.txt). The worst paths are in runs/base-19-paths.txt:
setup +14.9 ps at SS from ``history.ring[4].bank.macro/rdata_out`` through ``place6013``, and hold +3.5 ps
at FF in both modes into ``tagged_table[4].channel.low_macro.macro/wdata_in[62]``, whose library hold time
now reads 0.0550 ns.

.. list-table::
   :header-rows: 1

   * - Figure, ``eco`` variant
     - base-15 (release 1.2)
     - base-19 (release 1.3)
   * - setup WNS at SS, hold WNS at FF
     - +15.1 ps, +3.1 ps (macro checks without margin)
     - +14.9 ps, +3.5 ps (macro checks with 10%)
   * - insertion, skew at SS
     - 311.5 ps, 61.8 ps
     - 313.0 ps, 60.0 ps
   * - macro clock advance at SS / FF
     - 14.1 to 35.2 / 5.6 to 23.4 ps
     - 10.8 to 37.5 / 5.3 to 25.2 ps
   * - clock wire above the last level off M6/M7
     - 71.3 um
     - 50.4 um
   * - hold buffers
     - 1,661 (166.7 um2)
     - 1,738 (172.5 um2)
   * - clock pin slew at TT, power, clock power
     - 44.6 ps, 147.75 mW, 3.51 mW
     - 36.9 ps, 147.84 mW, 3.57 mW

Not checked: the clock cell count of release 1.2's study script was not repeated, since the script was not
kept. The wire left off M6 and M7 was not read segment by segment, so how much of it still runs between two
loads of one net, and whether the M5 part comes from pin access or from detours, is not known.
