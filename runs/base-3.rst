base-3: placed at the real clock
================================

base-3 is the first placement of the RTL of commit 4c38395 with the flow of commit ac419f2. It meets the
placement goal: setup WNS +62.8 ps and TNS 0 at SS with scan flops, clock gates, OCV and 35 ps of uncertainty,
against a limit of -59 ps (5% of the period).

Settings
--------

Synthesis maps LVT first, then RVT and SLVT, with Yosys's own mapping instead of ABC and no adder map, and keeps
DFFHQx4 out because it has no scan twin. The core is sized from the synthesized area with 24% of growth to routing
at 52% utilization, at 1.5:1. Setup is repaired after detailed placement with placement parasitics.

Result
------

::

    Core 169.34 x 112.86 um, 33829 cells, cell area 4138.0 um2, macros 5005.1 um2, utilization 47.8%
    Setup WNS 62.8 ps, TNS 0.0 ps (slow corner, placement parasitics)
    history.table_fold[1].outgoing[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1104.28 1041.48   62.81 (MET)
    history.table_fold[2].outgoing[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1110.93 1047.97   62.96 (MET)
    region.entry[20].gate.latch_gate/ENA (ICGx1_ASAP7_75t_R) 1081.73  966.34  115.39 (MET)

The worst path starts at the ring macro's read data (240 ps with the macro derate) and reloads a leaving-group
register through the buffer read at the restored head. The cell mix is 39.5% LVT, 55.4% RVT and 5.2% SLVT. Global
placement overflow is 0.27% of the tiles. The placement check (scripts/check_placement.tcl) passes its 26 checks:
utilization, macro orientations and channels, pin edges, eight scan chains with ``cfg_clk`` on its own chain, and no
grid shape on a reserved track.

Clean checkout
--------------

The same commit built from a clean checkout by ``.ci/run`` (run ci-ac419f2) synthesized the same 27,774 cells and
placed 33,849 cells with WNS +4.3 ps and TNS 0, on the same leaving-group reload path
(``history.table_fold[5].outgoing[3]``, 1,101.6 ps against 1,106.0). base-3 was built in a working tree whose late
settings differed, so ci-ac419f2 is the run of record for that commit. The path is the first to watch once the
ring macros get their early clock.

Not yet checked
---------------

Clocks are ideal at this stage, so the macro read paths move with the clock tree. Hold, routing, IR drop and
utilization after routing are open. The growth left for routing at 52% is 795 um2 (19%), and hold buffers on about
2,400 macro inputs will take much of it.
