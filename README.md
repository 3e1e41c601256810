# Tarvos-ITP

Tarvos-ITP is the indirect branch target predictor of a server core's fetch unit. Every cycle it takes a 48-bit
fetch-block address and answers five cycles later with a hit, a 48-bit target and 141 bits of metadata, and it
takes one history update, one resolved branch and one redirect a cycle. It is an ITTAGE-style predictor with seven
tagged tables, a tagless base table, a 32-entry region table and a 32-slot checkpoint ring, built as one flat block,
`tarvos_itp`, on ASAP7 at 850 MHz (slow corner, 0.63 V, 100 C) with 21 SRAM macros.

<img src="doc/images/routed_small.png" alt="Routed tarvos_itp" width="360">

The picture shows the GDS of run base-15 (variant `eco`; see Status for its commits), drawn by
scripts/layout_picture.py: the five checkpoint macros on the west edge, the 16 table macros in two rows of four
tables facing their channels, and the centre band between the rows. The placed view is in
doc/images/placed.png.

## Status

Release 1.2 is the pair of runs base-15 and base-16 ([runs/base-15.rst](runs/base-15.rst)), made side by side
at 8 threads in two fresh clones at different paths: `make signoff` of commit f03b3c7 up to the routed base
variant, and `make signoff` of commit db38f68 in the same clones from the ECO on (every earlier stage was up to
date, and db38f68 changes none of their steps). Their databases are equal at every stage up to the clock tree
but for the clone's folder name; from global route on about 800 bytes more differ, in data that the DEF does
not hold (the guides, net by net, are equal), while the DEF, the netlist, the SPEF and the LEF, slow, typical
and fast views are equal. Base-15's views are committed under `views/`, and with them `signoff run --record`
on base-15's build gives **SIGNOFF PASS** (28 checks), and `signoff run --release` on base-16's build gives
**SIGNOFF PASS** (30 checks) ([runs/release-1.2.rst](runs/release-1.2.rst)). Base-14, a clean `make signoff` of release 1.1
(commit 806e65f) on a new machine, built views byte for byte equal to release 1.1's and signed off by itself.

The macro clocks are back in their window: 14.1 to 35.2 ps ahead of the flop mean at SS and 5.6 to 23.4 ps at
FF (0 to 40 ps required), where base-12 had one macro 1.9 ps late. The feed now also tries the taps one level
up, an early macro first tries a slower flavour of its buffer, and the ECO swaps the flavour of a macro's clock
drivers when the routed tree moves it near the ends of its window. One target of the requirements is still
missed and stands in signoff/pending: 71.3 um of clock wire above the last buffer level lies off M6 and M7
(68.8 um in base-12 and base-14). In base-14, half of it ran between two loads of one net that stand under
3 um apart; moving such loads apart left 32.9 um there (trial sep1), but that step is not in this release. The block therefore does not yet
meet every target.

The figures below are from base-15; [runs/README.rst](runs/README.rst) lists the runs. Release 1.1 (base-12
and base-13, commit ab41838, [runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 (base-9, commit
d3d6d18, [runs/release-1.0.rst](runs/release-1.0.rst)) came before.

| Target | Limit | base-15, `eco` (the signed-off variant) | base-15, `base` (before the ECO) | base-12, `eco` (release 1.1) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (base-16's build passes `--release`) | not run | SIGNOFF PASS |
| Routed setup WNS, `func` at SS | >= 0 | +15.1 ps | +8.2 ps | +12.4 ps |
| Routed hold WNS, `func` and `shift` at FF | >= 0 | +3.1 ps | +2.2 ps | +4.4 ps |
| Insertion delay at SS / FF | 350 ps | 311.5 / 197.5 ps | 312 / 198 ps | 304.6 / 189.0 ps |
| Flop clock skew at SS / FF | 80 ps | 61.8 / 44.5 ps | 62 / 45 ps | 54.1 / 36.3 ps |
| Port registers from the mean at SS / FF | 40 ps | worst -29.7 / +21.1 ps | -30 to +13 / -20 to +21 ps | -28.9 / -19.3 ps |
| Macro clock advance at SS / FF | 0 to 40 ps early | 14.1 to 35.2 / 5.6 to 23.4 ps | 14 to 44 / 6 to 24 ps | -1.9 to 20.3 / -5.2 to 10.9 ps |
| Clock pin slew at TT | 60 ps | 44.6 ps | | 35.6 ps |
| Data slew at SS | 0.32 ns | passes | | passes |
| Utilization, routed | 52% +- 1 | 51.68% | | 51.70% |
| Aspect ratio, SLVT share | 1.5:1, 25% | 166.10 x 110.70 um core (1.5005), 6.0% | | 1.5005, 6.0% |
| Clock wire above the last buffer off M6/M7 | 0 | 71.3 um (open) | | 68.8 um |
| Wire on reserved M6/M7 tracks, padding, pin edges, scan shift of 8 chains | pass | pass | | pass |
| Die | at most 19,850 um2 | 18,990 um2 (168.26 x 112.86 um) | same | same |
| Clock cells: gates, buffers, inverters (study count) | | 580, 223, 18 (217.4 um2) | | 579, 220, 18 (215.6 um2, base-14) |
| Hold buffers: scan, port, other, macro | | 740, 672, 247, 2 (1,661, 166.7 um2) | 740, 672, 247, 2 (1,661, 166.7 um2) | 712, 682, 324, 3 (1,721) |
| Power on the workload at TT, total and clock | | 147.8 mW, 3.51 mW | | 147.7 mW, 3.47 mW |
| Bench runs against the model, RTL and both netlists | all pass | bench 16 of 16 items, gatesim 24 of 24 | | all pass |
| Mutants caught, all / control | 85% / 70% | 100% / 95% (the one control survivor is equivalent by inspection) | | same |
| Other sign-off checks | pass | all pass: coverage, equiv, rtl, crossings, electrical, clocks, IR, DRC, LVS, routing, rebuilt views and the rest | | all pass |

The `eco` column comes from `signoff run --record` (runs/signoff.csv) and the project's checks of run base-15
(the clock figures from base-16's checks, which equal base-15's), the `base` column from the flow's final
report on the extracted parasitics. runs/base-15.rst holds the report lines, the worst paths are in
runs/base-15-paths.txt, and the layer report of the `eco` variant in runs/base-15-layers.txt, with the trunk
wire by net in runs/base-15-trunk.txt. The clock cell counts come from a study script that walks the clock
nets from the ports, not kept in the repository.

### RTL freeze

The RTL was frozen at commit ac419f2. Commit e0d416e changes the register port after the freeze, because a
second review of the plan found that a core reset could clear read data after the acknowledge had crossed the
port's synchronizer (doc/design_review.rst, DR-14); its commit gives the reason. rtl/ has not changed since.

### Open

- Clock wire above the last buffer level off M6/M7 (signoff/pending): 71.3 um in base-15, 68.8 um in base-12
  and base-14, 91.6 um in base-10. In base-14, 34.5 um of it ran straight on M2 to M5 between two loads of one
  net standing 1.1 to 2.7 um apart, mostly clock gate copies of two gates whose flop clusters meet, though the
  global route guided those nets up to M7; the rest are short via-stack steps at single pins and detours of
  the detailed router (runs/base-15-trunk.txt lists it by net). `CLOCK_LOAD_GAP = 4` moves such loads apart at
  the end of the clock tree stage and left 32.9 um in trial sep1 (base-14's tree, routed without the ECO); it
  is off until a pair of clean runs has it. Held wires routed on M6/M7 before the detailed route were not
  tried.
- Release 1.2's pair made its stages up to the routed base variant with commit f03b3c7 and its ECO with
  commit db38f68 (runs/base-15.rst); that a clean run of db38f68 gives the same base variant follows from the
  change (the only step added before the ECO is off) and was not run.
- From global route on, the two runs of the pair differ in about 800 bytes of each database beyond the
  clone's name, within the stored data of one library master (`BUFx2_ASAP7_75t_R`) and of the block, while
  the guides, the DEF, the netlist, the SPEF and the views are equal. The data was not decoded; it is likely
  the pin access points. Base-12 and base-13 did not differ there.
- The hold buffers rose from 1,498 (base-10) to 1,721 (base-12) with the gates as the last level, and stand
  at 1,661 in base-15; the cause was not traced.
- The scan chains are stitched by placement; restitching them by clock branch would remove most of the scan
  hold buffers.
- The own trunk and H-tree were built once for comparison and are not used (runs/trials-6.rst).
- The ECO's detailed route keeps the wires of every net it does not change (14 of 32,769 nets differed in
  base-7, all on resized cells), so the held-wire route that was studied is not used.
- One mutant survives: bit 1 of the port's check counter stuck at 1 counts 0, 3, 2 instead of 0, 1, 2 and
  acknowledges on the same edge, so it is equivalent by inspection. The bit-18 counter mutant is caught by the
  `counters` test.
- The cell count stays well under the 48,000 of the requirements at every table count (see below), and seven
  tables are kept.
- itp_base and itp_table share about 65 lines (duplicates tool), left as they are after the freeze.
- The views scripts repeat small pieces of the other check scripts, such as the corner choice and the result
  lines (duplicates tool).
- flow/clock_gates.tcl finds a cluster's centre the way flow/htree.tcl does, and the three macro clock steps
  of flow/clock_tune.tcl each scale the target and guard to FF in the same five lines (duplicates tool).

## Table count

The tagged-table count was set by synthesizing N = 6, 7 and 8 ([runs/table-count.rst](runs/table-count.rst)).

| Synthesis | N = 6 | N = 7 | N = 8 |
|---|---|---|---|
| RTL of 23:30 (two buffer reads a table), RVT with ABC: runs n6, n7, n8 | 30,892 | 37,369 | 38,211 |
| commit 4c38395, LVT/RVT/SLVT without ABC (the flow's setting): runs m6, base-3, m8 | 24,831 | 27,774 | 28,674 |

No count reaches 48,000. Eight tables come about 900 cells nearer, but they need 24 macros and a ninth table
outside the two rows of four. Seven tables keep the 21 macros and the floorplan of the plan, so N = 7 is built.

## Building from a fresh clone

1. `git clone` the repository and `cd` into it. The tools listed below must be installed; nothing else is
   fetched.
2. `make test` checks the function.
3. `make signoff` builds the block from the RTL to the hand-off views and judges it: synthesis, floorplan,
   placement, clock tree, routing, two ECO rounds, `make views`, `signoff run --record` and the project's
   checks. It takes about two hours at 8 threads and writes only under `build/`. Its last lines are
   sign-off's verdict and `project-checks: all 7 checks passed`, or the checks that failed; at this release
   `check-layers` fails on the row of signoff/pending, so the target ends with an error.
4. `signoff run signoff/tarvos_itp.toml --release` on that build is the release bar.

## Using the repository

The tools are the machine's: `signoff` (the project's sign-off command, which must be on PATH), OpenROAD and
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13 and Python 3.

| Command | What it does |
|---|---|
| `make test` | model self-test, the committed cases against the model, the four-state run, `signoff run --only lock,design,bench,mutants,coverage`, and the views' model comparison on a saved good case and a case with one moved arc |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan and placement of the `base` variant under `build/flow/` |
| `make ci-flow` | placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS, two timing ECO rounds (`eco_1`, then the `eco` variant), `make views`, the whole `signoff run --record`, and the project's checks (`make project-checks`) |
| `make -f flow/flow.mk eco ECO_FROM=base FLOW_VARIANT=eco_1` | one timing and slew ECO round on a routed variant into a new one (runs/base-6.rst, runs/base-7.rst) |
| `make -f flow/flow.mk htree-trial` | the own trunk and H-tree on the base placement, for comparison with the flow's tree (runs/trials-6.rst) |
| `python3 scripts/worst_paths.py RUN build/signoff/final func/SS/setup.rpt func/FF/hold.rpt shift/FF/hold.rpt` | the path with the least slack from each of sign-off's timing reports, as in runs/base-15-paths.txt |
| `make -f scripts/checks.mk check-layers LAYER_REPORT_NETS=FILE` | the clock and reserved-track layer report, with the clock wire off M6/M7 listed by net in FILE |
| `make views` | the hand-off views of the routed block in `build/views/` and their checks (doc/integration.rst); the LEF and the slow and fast models are committed in `views/` |

`.ci/run` runs `make test` and `make ci-flow`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review |
| `rtl/` | the Verilog, one module a file |
| `model/` | cycle-accurate reference model and the case generator |
| `tb/` | testbench, macro models, four-state script |
| `tests/cases/` | generated stimulus and expected responses |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl hooks |
| `scripts/` | the project's checks of the layout |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `views/` | the committed LEF abstract and timing models of the signed-off run, generated by `make views` |
| `runs/` | table of runs and their records |
