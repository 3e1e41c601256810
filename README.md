# Tarvos-ITP

Tarvos-ITP is the indirect branch target predictor of a server core's fetch unit. Every cycle it takes a 48-bit
fetch-block address and answers five cycles later with a hit, a 48-bit target and 141 bits of metadata, and it
takes one history update, one resolved branch and one redirect a cycle. It is an ITTAGE-style predictor with seven
tagged tables, a tagless base table, a 32-entry region table and a 32-slot checkpoint ring, built as one flat block,
`tarvos_itp`, on ASAP7 at 850 MHz (slow corner, 0.63 V, 100 C) with 21 SRAM macros.

<img src="doc/images/routed_small.png" alt="Routed tarvos_itp" width="360">

The picture shows the GDS of run base-12 (`make signoff` from a clean checkout of commit ab41838, variant
`eco`), drawn by scripts/layout_picture.py: the five checkpoint macros on the west edge, the 16 table macros in two
rows of four tables facing their channels, and the centre band between the rows. The placed view is in
doc/images/placed.png.

## Status

Release 1.1 is the pair of clean runs base-12 and base-13 ([runs/base-12.rst](runs/base-12.rst)): `make signoff`
from fresh clones of commit ab41838 at two paths, side by side at 8 threads, with no stage run by hand. Their
databases are equal at every stage but for the clone's folder name, which the database keeps in its file paths
(the GDS and SPEF files differ only in their time stamps), and so are their views. Base-12's views are
committed under `views/` (commit 7117f6e), and with them `signoff run --record` on base-12's build gives
**SIGNOFF PASS** (28 checks) and `signoff run --release` on base-13's build gives **SIGNOFF PASS**
([runs/release-1.1.rst](runs/release-1.1.rst)). So a clean checkout of the release signs off by itself. The
pair followed steps 1 and 3 of "Building from a fresh clone" below (with `build/` linked to an empty folder
elsewhere, the one step not in it), the release check is step 4, and CI runs step 2 on every landing.

Each clock gate is now the last level of its branch: the flow copies the gate for each leaf cluster of its
flops before the tree builder runs, and no buffer stands behind a gate. That removed the nets between cells
standing side by side that held most of base-10's clock wire off M6 and M7, cut the clock cells from 1,462 to
811, and brought the insertion delay from 347.8 to 304.6 ps and the skew from 76.0 to 54.1 ps at SS. Two
targets of the requirements and the specification are still missed, and stand in signoff/pending: 68.8 um of
clock wire above the last buffer level lies off M6 and M7 (91.6 um in base-10), nearly all of it in via-stack
jogs within 2.5 um of a clock pin, and one macro clock, `history.ring[3]`, lands 1.9 ps after the flop mean at
SS and 5.2 ps after it at FF, where 0 to 40 ps early is required. The block therefore does not yet meet
every target.

The figures below are from base-12; [runs/README.rst](runs/README.rst) lists the runs. Release 1.0 (commit
d3d6d18, [runs/release-1.0.rst](runs/release-1.0.rst)) was base-9.

| Target | Limit | base-12, `eco` (the signed-off variant) | base-12, `base` (before the ECO) | base-10, `eco` |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (with its own views committed; base-13's build passes `--release`) | not run | SIGNOFF PASS |
| Routed setup WNS, `func` at SS | >= 0 | +12.4 ps | -6.7 ps | +11.3 ps |
| Routed hold WNS, `func` and `shift` at FF | >= 0 | +4.4 ps | -0.7 ps | +3.4 ps |
| Insertion delay at SS / FF | 350 ps | 304.6 / 189.0 ps | 305 / 189 ps | 347.8 / 215.8 ps |
| Flop clock skew at SS / FF | 80 ps | 54.1 / 36.3 ps | 54 / 36 ps | 76.0 / 46.4 ps |
| Port registers from the mean at SS / FF | 40 ps | -28.9 to +17 / at most -19.3 ps | -29 to +17 / -19 to +12 ps | -31.9 to +27 / +24.1 ps |
| Macro clock advance at SS / FF | 0 to 40 ps early | -1.9 to 20.3 / -5.2 to 10.9 ps (open) | -2 to 20 / -5 to 11 ps | 8.8 to 36.4 / 4.8 to 19.4 ps |
| Clock pin slew at TT | 60 ps | 35.6 ps | | 41.2 ps |
| Data slew at SS | 0.32 ns | passes | | passes |
| Utilization, routed | 52% +- 1 | 51.70% | | 51.81% |
| Aspect ratio, SLVT share | 1.5:1, 25% | 166.10 x 110.70 um core (1.5005), 6.0% | | 1.5005, 8.6% |
| Clock wire above the last buffer off M6/M7 | 0 | 68.8 um (open) | 68.8 um | 91.6 um |
| Wire on reserved M6/M7 tracks, padding, pin edges, scan shift of 8 chains | pass | pass | | pass |
| Die | at most 19,850 um2 | 18,990 um2 (168.26 x 112.86 um) | same | same |
| Clock cells: gates, buffers, dummy loads | | 579, 220, 12 (213.6 um2) | | 223, 1,075, 164 (261.9 um2) |
| Hold buffers | | 1,721 (172.6 um2) and 2 ECO delay cells | 1,721 | 1,498 (150.1 um2) and 4 |
| Power on the workload at TT, total and clock | | 147.7 mW, 3.47 mW | | 147.9 mW, 3.67 mW |
| Bench runs against the model, RTL and both netlists | all pass | bench 16 of 16 items, gatesim 24 of 24 | | all pass |
| Mutants caught, all / control | 85% / 70% | 100% / 95% (the one control survivor is equivalent by inspection) | | same |
| Other sign-off checks | pass | all pass: coverage, equiv, rtl, crossings, electrical, clocks, IR (1.10%), DRC, LVS, routing, rebuilt views and the rest | | all pass |
| Time, 8 threads, two runs side by side | | 1 h 53 min for `make signoff`: 54 min to the routed base variant (16 in the clock tree stage), 33 min for two ECO rounds, views, sign-off and checks 26 min | | about 2 h alone |

The `eco` column comes from `signoff run --record` (runs/signoff.csv) and the project's checks of run base-12, the
`base` column from the flow's final report on the extracted parasitics. runs/base-12.rst holds the report lines,
the worst paths are in runs/base-12-paths.txt, and the layer report of the `eco` variant in
runs/base-12-layers.txt.

### RTL freeze

The RTL was frozen at commit ac419f2. Commit e0d416e changes the register port after the freeze, because a
second review of the plan found that a core reset could clear read data after the acknowledge had crossed the
port's synchronizer (doc/design_review.rst, DR-14); its commit gives the reason. rtl/ has not changed since.

### Open

- Clock wire above the last buffer level off M6/M7 (signoff/pending): 68.8 um in base-12, against 91.6 um in
  base-10 (115.5 um counted as now, with nets into clock gates above the last level). The nets between cells
  side by side behind the clock gates are gone. What is left lies on 59 nets, about 1 um each, and 61.0 um of
  it within 2.5 um of a clock pin: via-stack jogs on M2 to M5 just past the 1 um that the check counts as pin
  access (runs/base-12-trunk.txt). 6.5 um lie on a delay chain of the tree builder in the `cfg_clk` tree
  whose pins are under 4 um apart. Held wires routed on M6/M7 before the detailed route were not tried.
- Macro clock advance (signoff/pending): `history.ring[3].bank.macro` lands 1.9 ps after the flop mean at SS
  and 5.2 ps after at FF. The macro feed should also look one level up from the nearest leaf taps, so that a
  delay buffer can bring the macro back into its window (runs/base-12.rst).
- The ECO's clock steps run on the routed tree, and none of them feeds a macro from another tap.
- The own trunk and H-tree were built once for comparison and are not used (runs/trials-6.rst).
- The scan chains are stitched by placement; restitching them by clock branch would remove most of the 712
  scan hold buffers. The hold buffers grew from 1,498 to 1,721 with the new tree, and the cause was not traced.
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
- flow/clock_gates.tcl finds a cluster's centre the way flow/htree.tcl does (duplicates tool).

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
   `check-clocks-slow`, `check-clocks-fast` and `check-layers` fail on the two rows of signoff/pending, so
   the target ends with an error.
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
| `python3 scripts/worst_paths.py RUN build/signoff/final func/SS/setup.rpt func/FF/hold.rpt shift/FF/hold.rpt` | the path with the least slack from each of sign-off's timing reports, as in runs/base-12-paths.txt |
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
