# Tarvos-ITP

Tarvos-ITP is the indirect branch target predictor of a server core's fetch unit. Every cycle it takes a 48-bit
fetch-block address and answers five cycles later with a hit, a 48-bit target and 141 bits of metadata, and it
takes one history update, one resolved branch and one redirect a cycle. It is an ITTAGE-style predictor with seven
tagged tables, a tagless base table, a 32-entry region table and a 32-slot checkpoint ring, built as one flat block,
`tarvos_itp`, on ASAP7 at 850 MHz (slow corner, 0.63 V, 100 C) with 21 SRAM macros.

<img src="doc/images/routed_small.png" alt="Routed tarvos_itp" width="360">

The picture shows the GDS of run base-19 (variant `eco`, commit 80423d9), drawn by scripts/layout_picture.py:
the five checkpoint macros on the west edge, the 16 table macros in two rows of four tables facing their
channels, and the centre band between the rows. The placed view is in doc/images/placed.png.

## Status

Release 1.3 is the pair of runs base-19 and base-20 ([runs/base-17.rst](runs/base-17.rst)): `make signoff` of
commit 80423d9 from synthesis to the project's checks, in two fresh clones at different paths, side by side at
8 threads with an empty HOME and nothing run by hand. Their databases are equal at every stage but for the
clone's folder name, and so are their DEF, netlist, LEF and slow, typical and fast models (the SPEF and GDS
files differ only in their dates). Base-19's views are committed under `views/`, and with them `signoff run
--record` on base-19's build gives **SIGNOFF PASS** (28 checks), and `signoff run --release` on base-20's build
gives **SIGNOFF PASS** (30 checks) ([runs/release-1.3.rst](runs/release-1.3.rst)).

The register file macros have only a typical view (0.7 V, 25 C), which the flow and sign-off use at SS and FF
with a 10% derate on the macros' delays and on their setup and hold checks. Every setup and hold figure below
that rests on a path from or to a macro pin is therefore an estimate, and so is the sign-off verdict as far as
it rests on those paths. In base-19 both worst paths touch a macro: the worst setup path at SS starts at
`history.ring[4].bank.macro/rdata_out` and the worst hold path at FF, in both modes, ends at
`tagged_table[4].channel.low_macro.macro/wdata_in[62]`, whose 50 ps hold time counts as 55 ps. The macros'
power (134.8 of the 147.8 mW) comes only from their typical Liberty and the power stated for each macro in
the limits, so the power and the IR drop are estimates too.

Since release 1.2 the constraints give the macros' checks the 10% margin as well (DR-30), the clock tree stage
moves loads of a trunk net that stand within 4 um of each other apart (DR-29), and the ECO keeps the wires of
every net whose pins stay where they were: in the first clean run of the margin (base-17) the incremental
global route had taken the wires off the four long nets of two swapped buffers, and the detailed router left
62 violations on them. One target of the requirements is still missed and stands in signoff/pending: 50.4 um
of clock wire above the last buffer level lies off M6 and M7 (71.3 um in release 1.2), spread over 46 nets.
The block therefore does not yet meet every target.

The figures below are from base-19; [runs/README.rst](runs/README.rst) lists the runs. Release 1.2 (base-15
and base-16, [runs/release-1.2.rst](runs/release-1.2.rst)), release 1.1 (base-12 and base-13, commit ab41838,
[runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 (base-9, commit d3d6d18,
[runs/release-1.0.rst](runs/release-1.0.rst)) came before.

| Target | Limit | base-19, `eco` (the signed-off variant) | base-19, `base` (before the ECO) | base-15, `eco` (release 1.2) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, an estimate (base-20's build passes `--release`) | not run | SIGNOFF PASS, an estimate |
| Routed setup WNS, `func` at SS | >= 0 | +14.9 ps (estimate) | +1.2 ps (estimate) | +15.1 ps (estimate, checks without margin) |
| Routed hold WNS, `func` and `shift` at FF | >= 0 | +3.5 ps (estimate) | +3.9 ps (estimate) | +3.1 ps (estimate, checks without margin) |
| Insertion delay at SS / FF | 350 ps | 313.0 / 197.3 ps | 313 / 197 ps | 311.5 / 197.5 ps |
| Flop clock skew at SS / FF | 80 ps | 60.0 / 40.9 ps | 60 / 41 ps | 61.8 / 44.5 ps |
| Port registers from the mean at SS / FF | 40 ps | worst -29.5 / -18.4 ps | -30 to +17 / -18 to +16 ps | -29.7 / +21.1 ps |
| Macro clock advance at SS / FF | 0 to 40 ps early | 10.8 to 37.5 / 5.3 to 25.2 ps | 11 to 40 / 5 to 25 ps | 14.1 to 35.2 / 5.6 to 23.4 ps |
| Clock pin slew at TT | 60 ps | 36.9 ps | | 44.6 ps |
| Data slew at SS | 0.32 ns | passes | | passes |
| Utilization, routed | 52% +- 1 | 51.68% | | 51.68% |
| Aspect ratio, SLVT share | 1.5:1, 25% | 166.10 x 110.70 um core (1.5005), 6.0% | | 1.5005, 6.0% |
| Clock wire above the last buffer off M6/M7 | 0 | 50.4 um (open) | | 71.3 um |
| Wire on reserved M6/M7 tracks, padding, pin edges, scan shift of 8 chains | pass | pass | | pass |
| Die | at most 19,850 um2 | 18,990 um2 (168.26 x 112.86 um) | same | same |
| Hold buffers: scan, port, other, macro | | 749, 700, 286, 3 (1,738, 172.5 um2) | same | 740, 672, 247, 2 (1,661, 166.7 um2) |
| Power on the workload at TT, total and clock | | 147.8 mW (estimate), 3.57 mW | | 147.8 mW (estimate), 3.51 mW |
| Bench runs against the model, RTL and both netlists | all pass | bench 16 of 16 items, gatesim 24 of 24 | | all pass |
| Mutants caught, all / control | 85% / 70% | 100% / 95% (the one control survivor is equivalent by inspection) | | same |
| Other sign-off checks | pass | all pass: coverage, equiv, rtl, crossings, electrical, clocks, IR, DRC, LVS, routing, rebuilt views and the rest | | all pass |

The `eco` column comes from `signoff run --record` (runs/signoff.csv) and the project's checks of run base-19,
the `base` column from the flow's final report on the extracted parasitics. runs/base-17.rst holds the report
lines, the worst paths are in runs/base-19-paths.txt, and the layer report of the `eco` variant in
runs/base-19-layers.txt, with the trunk wire by net in runs/base-19-trunk.txt.

### RTL freeze

The RTL was frozen at commit ac419f2. Commit e0d416e changes the register port after the freeze, because a
second review of the plan found that a core reset could clear read data after the acknowledge had crossed the
port's synchronizer (doc/design_review.rst, DR-14); its commit gives the reason. rtl/ has not changed since.

### Open

- Clock wire above the last buffer level off M6/M7 (signoff/pending): 50.4 um in base-19, 71.3 um in base-15,
  68.8 um in base-12 and base-14. With the loads of each trunk net at least 4 um apart (`CLOCK_LOAD_GAP`),
  what is left is spread over 46 nets, at most 5.7 um on one and 37.1 um of it on M5, mostly within 4 um of
  a pin (runs/base-19-trunk.txt lists it by net). It was not read segment by segment. Held wires routed on M6/M7 before the
  detailed route were not tried.
- Timing rests on the macros' typical view at SS and FF, so the setup and hold figures of paths through a
  macro, both worst paths among them, are estimates (see Status).
- Two runs can differ in some hundred bytes of the global route database from equal clock tree databases:
  base-15 and base-16 did, and so did base-17 and base-19, while base-17 and base-18, and base-19 and base-20,
  did not. The router's pin access stores the access patterns of one library master (`BUFx2_ASAP7_75t_R`,
  then `BUFx16f_ASAP7_75t_R`) in another order, and the instances of that master name their pattern by the
  other index. The access points are equal as sets, and so are the guides, the DEF, the SPEF and the views
  (runs/base-17.rst).
- The hold buffers rose from 1,498 (base-10) to 1,721 (base-12) with the gates as the last level, and stand
  at 1,738 in base-19 (1,661 in base-15); the cause was not traced.
- The scan chains are stitched by placement; restitching them by clock branch would remove most of the scan
  hold buffers.
- The own trunk and H-tree were built once for comparison and are not used (runs/trials-6.rst).
- The ECO's detailed route keeps the wires of every net it does not change, so the held-wire route that was
  studied is not used.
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
   checks. It took 90 minutes at 8 threads for base-19 and writes only under `build/`. Its last lines are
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
| `python3 scripts/worst_paths.py RUN build/signoff/final func/SS/setup.rpt func/FF/hold.rpt shift/FF/hold.rpt` | the path with the least slack from each of sign-off's timing reports, as in runs/base-19-paths.txt |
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
