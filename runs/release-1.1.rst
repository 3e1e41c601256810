Release 1.1
===========

Release 1.1 is the database of run base-13 (``make signoff`` from a clean checkout of commit ab41838, variant
``eco``), judged at commit 0bf1c33 with the edits to the README and the documents of commit 80e8630 not yet
committed. Commit 0bf1c33 holds base-12's LEF and slow and fast models under ``views/`` (commit
7117f6e) and base-12's recorded figures in runs/signoff.csv. Base-12 and base-13 were made side by side from
two clones and are equal at every stage but for the clone's folder name (runs/base-12.rst). The repository
keeps no tags, so the release is marked here and in the README.

``signoff run signoff/tarvos_itp.toml --release -j 8 --out build/signoff/release``, in the project's folder
with ``build/`` linked to base-13's build, from 10:31 to 10:49:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  crossings    7 of 7 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  electrical   13 of 13 items passed, 110 s
    PASS  slack        45 of 45 items passed, 112 s
    PASS  corners      11 of 11 items passed, 112 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  lvs          7 of 7 items passed, 176 s
    PASS  macros       11 of 11 items passed, 200 s
    PASS  clocks       16 of 16 items passed, 331 s
    PASS  constrained  19 of 19 items passed, 331 s
    PASS  exceptions   3 of 3 items passed, 331 s
    PASS  sdc          21 of 21 items passed, 332 s
    PASS  routing      6 of 6 items passed, 352 s
    PASS  coverage     3 of 3 items passed, 354 s
    PASS  power        4 of 4 items passed, 419 s
    PASS  ir           2 of 2 items passed, 540 s
    PASS  drc          3 of 3 items passed, 545 s
    PASS  rtl          6 of 6 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  gatesim      24 of 24 items passed, 945 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarvos_itp: 30 passed; not applicable: frozen, antenna, levels, faults

The release bar passes because each row left in signoff/pending names one of the project's own checks, which
the sign-off command does not judge. Those two targets are open in this release:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - base-12 and base-13
   * - clock wire above the last buffer level (scripts/layer_report.tcl)
     - on M6 and M7 only
     - 68.8 um on M2 to M5, 61.0 um of it within 2.5 um of a clock pin (base-10: 91.6 um)
   * - macro clock advance (scripts/check_clocks.tcl)
     - 0 to 40 ps ahead of the flop mean at SS and FF
     - ``history.ring[3].bank.macro`` 1.9 ps after the mean at SS and 5.2 ps after at FF; the other 41
       macro clock pins pass

With base-12's views committed, ``signoff run --record`` on base-12's own build also gave SIGNOFF PASS (28
checks; ``lock`` is not applicable in a clone outside the project's folder), so each run of the pair signs off
by itself. The views were built by ``make views`` inside ``make signoff`` from the eco variant, and every check
of theirs passed in both runs: the abstract read back, the layout against the openings, the abstract with one
reserved M6 track blocked (refused, as it must be), the three models in corner order, and the models against
the routed block (36 groups, worst 1.76 ps at ``pred_target[23]`` at SS, within 7.0 ps).
