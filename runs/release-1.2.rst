Release 1.2
===========

Release 1.2 is the database of run base-16 (variant ``eco``; its stages to the routed base variant made by
commit f03b3c7 and its ECO rounds and views by commit db38f68, runs/base-15.rst), judged at commit 215c3a6
with the edits to the README and the documents of the next commit not yet committed. Commit 215c3a6 holds
base-15's slow and fast models under ``views/`` (the LEF is unchanged from release 1.1) and base-15's recorded
figures in runs/signoff.csv. Base-15 and base-16 were made side by side from two clones; their DEF, netlist,
SPEF and views are equal (runs/base-15.rst). The repository keeps no tags, so the release is marked here and in
the README.

``signoff run signoff/tarvos_itp.toml --release -j 8 --out build/signoff/release``, in the project's folder
with ``build/`` linked to base-16's build, from 17:24 to 17:48, beside the record run below:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  slack        45 of 45 items passed, 179 s
    PASS  corners      11 of 11 items passed, 191 s
    PASS  crossings    7 of 7 items passed, 215 s
    PASS  macros       11 of 11 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 349 s
    PASS  bench        16 of 16 items passed, 389 s
    PASS  coverage     3 of 3 items passed, 572 s
    PASS  power        4 of 4 items passed, 633 s
    PASS  routing      6 of 6 items passed, 658 s
    PASS  exceptions   3 of 3 items passed, 685 s
    PASS  clocks       16 of 16 items passed, 685 s
    PASS  constrained  19 of 19 items passed, 685 s
    PASS  sdc          21 of 21 items passed, 687 s
    PASS  ir           2 of 2 items passed, 960 s
    PASS  drc          3 of 3 items passed, 1139 s
    PASS  rtl          6 of 6 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  gatesim      24 of 24 items passed, 1376 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarvos_itp: 30 passed; not applicable: frozen, antenna, levels, faults

The release bar passes with one row left in signoff/pending, which names one of the project's own checks, which
the sign-off command does not judge:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - base-15 and base-16
   * - clock wire above the last buffer level (scripts/layer_report.tcl)
     - on M6 and M7 only
     - 71.3 um on M2 to M5 (release 1.1: 68.8 um); trial sep1 left 32.9 um with the loads of each trunk net
       moved 4 um apart, a step not in this release

Every other project check passes on both runs, the macro clock advance among them (14.1 to 35.2 ps early at
SS, 5.6 to 23.4 ps at FF). With base-15's views committed, ``signoff run --record -j 8 --out
build/signoff/final`` on base-15's own build, in its clone at commit 215c3a6, also gave SIGNOFF PASS (28
checks; ``lock`` and ``record`` are not applicable in a clone outside the project's folder), so each run of the
pair signs off by itself. Its figures: setup +15.1 ps at SS, hold +3.1 ps at FF, 147.75 mW, clock pin slew
44.6 ps at TT, IR drop 1.10%, 24,924 timed endpoints. The views were built by ``make views`` inside ``make
signoff`` from the eco variant, and every check of theirs passed in both runs; the models against the routed
block: 36 groups, worst 1.76 ps at ``pred_target[23]`` at SS, within 7.0 ps.
