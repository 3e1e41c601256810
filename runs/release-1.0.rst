Release 1.0
===========

Release 1.0 is the database of run base-9 (``make signoff`` from a clean checkout of commit 6fccb0b, variant
``eco``), judged at commit d3d6d18, which removed the stale pending row of FF hold and committed the run's LEF
and slow and fast models under ``views/``. The repository keeps no tags, so the release is marked here and in
the README.

``signoff run signoff/tarvos_itp.toml --release -j 8 --out build/signoff/release`` on that build:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        45 of 45 items passed, 95 s
    PASS  clocks       16 of 16 items passed, 487 s
    PASS  gatesim      24 of 24 items passed, 919 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarvos_itp: 30 passed; not applicable: frozen, antenna, levels, faults

The release bar passes because every row left in signoff/pending names one of the project's own checks,
which the sign-off command does not judge. Those two targets are open in this release:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - base-9
   * - port registers (scripts/check_clocks.tcl)
     - within 40 ps of the flop mean at SS and FF
     - +40.8 ps at SS at ``predict.pred_valid``, 1 of 603 flops; +29.1 ps at FF
   * - clock wire above the last buffer level (scripts/layer_report.tcl)
     - on M6 and M7 only
     - 97.7 um on M2 to M5, in runs of up to 2.4 um beside pins

The views were built by ``make views`` inside ``make signoff`` from the eco variant, and every check of
theirs passed: the abstract read back (15 items), the layout against the openings (10 items), the abstract
with one reserved M6 track blocked (refused, as it must be), the three models in corner order (7 items), and the
models against the routed block (36 groups, 2,166 arcs a corner, worst 2.0 ps at ``pred_target[23]`` at SS).
The clean runs base-7 to base-9 were each made from a fresh clone by the README's ``make signoff`` alone,
and CI runs ``make test`` and ``make ci-flow`` the same way.
