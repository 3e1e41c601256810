Release 1.3
===========

Release 1.3 is the database of run base-20 (variant ``eco``, commit 80423d9, runs/base-17.rst), judged at commit
11045ce with the edits to the README and the documents of the next commit not yet committed. Commit bd5402e holds
base-19's slow and fast models under ``views/`` (the LEF is unchanged from release 1.2), and commit 11045ce
base-19's recorded figures in runs/signoff.csv. Base-19 and base-20 were made side by side from two clones of
commit 80423d9. Every database of the two is equal but for the clone's folder name, and so are the DEF,
netlist, LEF and timing models, while the SPEF and GDS files differ only in their dates. The repository keeps no tags, so the release is marked here and in the README.

``signoff run signoff/tarvos_itp.toml --release -j 8 --out build/signoff/release``, in the project's folder
with ``build/`` linked to base-20's build, from 03:15 to 03:29:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  crossings    7 of 7 items passed, 70 s
    PASS  electrical   13 of 13 items passed, 71 s
    PASS  slack        45 of 45 items passed, 72 s
    PASS  corners      11 of 11 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  macros       11 of 11 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  bench        16 of 16 items passed, 200 s
    PASS  routing      6 of 6 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 286 s
    PASS  constrained  19 of 19 items passed, 286 s
    PASS  exceptions   3 of 3 items passed, 286 s
    PASS  sdc          21 of 21 items passed, 287 s
    PASS  power        4 of 4 items passed, 315 s
    PASS  ir           2 of 2 items passed, 386 s
    PASS  drc          3 of 3 items passed, 492 s
    PASS  rtl          6 of 6 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 561 s
    PASS  gatesim      24 of 24 items passed, 826 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarvos_itp: 30 passed; not applicable: frozen, antenna, levels, faults

A first run from 02:57, before base-19's figures were committed, failed only ``record`` (``excepted_endpoints:
6600, recorded as 6604``, release 1.2's figure), with the other 29 checks passing.

The release bar passes with one row left in signoff/pending, which names one of the project's own checks, which
the sign-off command does not judge:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - base-19 and base-20
   * - clock wire above the last buffer level (scripts/layer_report.tcl)
     - on M6 and M7 only
     - 50.4 um off M6 and M7, 37.1 um of it on M5, spread over 46 nets (release 1.2: 71.3 um)

Every other project check passes on both runs. With base-19's views committed, ``signoff run --record -j 8
--out build/signoff/final`` on base-19's own build, in its clone at commit bd5402e, from 02:57 to 03:15, gave
SIGNOFF PASS (28 checks; ``lock`` and ``record`` are not applicable in a clone outside the project's folder), so
each run of the pair signs off by itself. Its figures: setup +14.9 ps at SS, hold +3.5 ps at FF (both on
paths through a register file macro, so estimates, as sign-off's own notes say), 147.84 mW, clock pin slew
36.9 ps at TT, IR drop 1.10% on VDD and 1.00% on VSS, 24,916 timed endpoints. The views were built by ``make
views`` inside ``make signoff`` from the eco variant, and every check of theirs passed in both runs; the
models against the routed block: 36 groups, worst 1.98 ps at ``pred_target[23]`` at SS, within 7.3 ps.
