# Tarvos-ITP

Tarvos-ITP is the indirect branch target predictor of a server core's fetch unit. Every cycle it takes a 48-bit
fetch-block address and answers five cycles later with a hit, a 48-bit target and 141 bits of metadata, and it
takes one history update, one resolved branch and one redirect a cycle. It is an ITTAGE-style predictor with seven
tagged tables, a tagless base table, a 32-entry region table and a 32-slot checkpoint ring, built as one flat block,
`tarvos_itp`, on ASAP7 at 850 MHz (slow corner, 0.63 V, 100 C) with 21 SRAM macros.

<img src="doc/images/routed_small.png" alt="Routed tarvos_itp" width="360">

The picture shows the GDS of run base-10 (`make signoff` from a clean checkout of commit fca0a98, variant
`eco`), drawn by scripts/layout_picture.py: the five checkpoint macros on the west edge, the 16 table macros in two
rows of four tables facing their channels, and the centre band between the rows. The placed view is in
doc/images/placed.png.

## Status

`make signoff` ran end to end from a clean checkout of commit fca0a98 (run base-10,
[runs/base-10.rst](runs/base-10.rst)) with no stage run by hand. Its own sign-off run failed one check, `rebuilt`,
because the committed timing models were base-9's. With base-10's models committed (commit 98ca709), `signoff run
--record` on the same build gives **SIGNOFF PASS** (29 checks). A second clean run of commit 98ca709 (base-11)
closed on the same terms (setup +13.7 ps, hold +3.9 ps, latest port flop +27 ps) but failed `rebuilt` against
base-10's models, because its detailed route did not repeat base-10's, so a clean `make signoff` gave SIGNOFF PASS
by itself only when its route repeated the run whose views are committed. The two runs first part at the end of
global placement, where the scan stitch removed its tie nets in the order of their database handles, whose text
holds addresses; the latest commit removes them by name, and no clean run has been made of it yet. In both runs
every project check passes but one, which stands in signoff/pending: 91.6 um (97.0 um in base-11) of clock wire
above the last buffer level lies off M6 and M7, two thirds of it on nets between cells that stand side by side, in
runs of a few microns on M2 to M5. The block therefore does not yet meet every target of the requirements. Release
1.0 (commit d3d6d18, [runs/release-1.0.rst](runs/release-1.0.rst)) was base-9, which also missed the port register
window by 0.8 ps. The figures below are from base-10; [runs/README.rst](runs/README.rst) lists the runs.

| Target | Limit | base-10, `eco` (the signed-off variant) | base-10, `base` (before the ECO) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (with its own models committed) | not run |
| Routed setup WNS, `func` at SS | >= 0 | +11.3 ps | -9.4 ps |
| Routed hold WNS, `func` and `shift` at FF | >= 0 | +3.4 ps | -0.5 ps |
| Insertion delay at SS / FF | 350 ps | 347.8 / 215.8 ps | 350 / 225 ps |
| Flop clock skew at SS / FF | 80 ps | 76.0 / 46.4 ps | 79 / 56 ps |
| Port registers from the mean at SS / FF | 40 ps | -31.9 to +27 / at most +24.1 ps | -32 to +42 / -20 to +30 ps |
| Macro clock advance at SS / FF | 0 to 40 ps early | 8.8 to 36.4 / 4.8 to 19.4 ps | 9 to 37 / 5 to 20 ps |
| Clock pin slew at TT | 60 ps | 41.2 ps, no leaf split after routing | |
| Data slew at SS | 0.32 ns | passes | |
| Utilization, routed | 52% +- 1 | 51.81% | |
| Aspect ratio, SLVT share | 1.5:1, 25% | 166.10 x 110.70 um core (1.5005), 8.6% | |
| Clock wire above the last buffer off M6/M7 | 0 | 91.6 um (open) | |
| Wire on reserved M6/M7 tracks, padding, pin edges, scan shift of 8 chains | pass | pass | |
| Die | at most 19,850 um2 | 18,990 um2 (168.26 x 112.86 um) | same |
| Hold buffers | | 1,498 (150.1 um2) and 4 ECO delay cells | 1,498 (150.1 um2), 6,790 in base-5 |
| Bench runs against the model, RTL and both netlists | all pass | 12 of 12, gatesim 24 of 24 | |
| Mutants caught, all / control | 85% / 70% | 30 of 30 (one more shown equivalent) / 19 of 20 | |
| Other sign-off checks | pass | all pass: coverage, equiv, crossings, electrical, clocks (pin slew 41.2 ps at TT), power (147.9 mW), IR (1.10%), DRC, LVS, routing, rebuilt views and the rest | |
| Time, 8 threads | | 45 min synthesis to route, two ECO rounds 25 min, views 6 min, sign-off 16 min | |

The `eco` column comes from `signoff run --record` (runs/signoff.csv) and the project's checks of run base-10,
the `base` column from the flow's final report on the extracted parasitics. runs/base-10.rst holds the report
lines and the worst paths are in runs/base-10-paths.txt.

### RTL freeze

The RTL was frozen at commit ac419f2. Commit e0d416e changes the register port after the freeze, because a
second review of the plan found that a core reset could clear read data after the acknowledge had crossed the
port's synchronizer (doc/design_review.rst, DR-14); its commit gives the reason. rtl/ has not changed since.

### Open

- Clock wire above the last buffer level off M6/M7: 91.6 um in base-10 (97.7 um in base-9, 328 um in base-5),
  on 65 of 510 nets, at most 4.8 um on one net. 60.8 um lie on 35 nets whose pins are within 6 um of each
  other: from the first buffer below a clock gate to the two buffers beside it, from a clock gate to that
  buffer, and from `clk` to the root buffer. The global route gives these nets M6/M7 guides with via stacks
  at the pins, and the detailed router runs straight between the pins on M2 to M5; a route held to M6 and M7
  cannot reach the M1 pins (DRT-0255). Listed in signoff/pending. Removing it would need a tree without
  neighbouring buffers on its gated nets.
- Sign-off's own checks all pass on base-10's build. On base-11's build all pass but `rebuilt`: its
  databases differ from base-10's from global placement on (equal DEFs), its detailed route differs, and the
  models moved by more than sign-off's tolerance. The scan stitch removed its eight tie nets in the order of
  their handles' text, which holds addresses; four repeats of that step matched base-11 and not base-10, and
  removing the nets in another order changed the database in the same way (runs/base-10.rst). The nets now
  go by name. No clean run of that commit has been made, so it is not shown that two clean runs now repeat
  each other, and until then the committed views match only the run that made them.
- The own trunk and H-tree were built once for comparison and are not used (runs/trials-6.rst).
- The scan chains are stitched by placement; restitching them by clock branch would remove most of the 693
  scan hold buffers.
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
- flow/clock_tune.tcl walks the buffers above a clock pin in two places, the latest-flop upsizing and the
  port register step (duplicates tool); it was left so, because the clean runs ran that code as it is.

## Table count

The tagged-table count was set by synthesizing N = 6, 7 and 8 ([runs/table-count.rst](runs/table-count.rst)).

| Synthesis | N = 6 | N = 7 | N = 8 |
|---|---|---|---|
| RTL of 23:30 (two buffer reads a table), RVT with ABC: runs n6, n7, n8 | 30,892 | 37,369 | 38,211 |
| commit 4c38395, LVT/RVT/SLVT without ABC (the flow's setting): runs m6, base-3, m8 | 24,831 | 27,774 | 28,674 |

No count reaches 48,000. Eight tables come about 900 cells nearer, but they need 24 macros and a ninth table
outside the two rows of four. Seven tables keep the 21 macros and the floorplan of the plan, so N = 7 is built.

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
| `python3 scripts/worst_paths.py RUN build/signoff/final func/SS/setup.rpt func/FF/hold.rpt shift/FF/hold.rpt` | the path with the least slack from each of sign-off's timing reports, as in runs/base-10-paths.txt |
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
