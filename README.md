# Tarvos-ITP

Tarvos-ITP is the indirect branch target predictor of a server core's fetch unit. Every cycle it takes a 48-bit
fetch-block address and answers five cycles later with a hit, a 48-bit target and 141 bits of metadata, and it
takes one history update, one resolved branch and one redirect a cycle. It is an ITTAGE-style predictor with seven
tagged tables, a tagless base table, a 32-entry region table and a 32-slot checkpoint ring, built as one flat block,
`tarvos_itp`, on ASAP7 at 850 MHz (slow corner, 0.63 V, 100 C) with 21 SRAM macros.

<img src="doc/images/placed_small.png" alt="Placed tarvos_itp: five checkpoint macros on the west edge, two rows of four tables" width="360">

The picture shows placement run base-3 (same netlist as ci-ac419f2): the five checkpoint macros on the west edge, the 16 table macros in two
rows of four tables facing their channels, and the centre band between the rows.

## Status

Figures below come from commit `ac419f2` (RTL and flow) and the runs named in the last column, which
[runs/README.rst](runs/README.rst) lists. The design is placed and not yet routed, so it is **not signed off**.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Predictions per 1,000 cycles, sustained | 1000 | 1000 | ci-ac419f2, bench `test=workload` |
| Updates per 1,000 cycles, sustained | 1000 | 1000 | ci-ac419f2, bench `test=workload` |
| Bench runs against the reference model | all pass | 11 of 11 | ci-ac419f2 |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20 | ci-ac419f2 |
| Line and branch coverage | 90% | passes | signoff `--only coverage` at 57ce0a3 |
| Placed setup WNS at SS, with scan, clock gates, OCV and uncertainty | >= -59 ps | +4.3 ps (TNS 0) | ci-ac419f2 |
| Utilization, routed | 52% +- 1 | 47.8% placed (not routed yet) | ci-ac419f2 |
| Aspect ratio | 1.5:1 | 169.34 x 112.86 um core (1.50) | ci-ac419f2 |
| Global placement routing overflow | none at route | 0.21% of tiles at placement | ci-ac419f2 |
| Standard cells | about 48,000 | 27,774 synthesized, 33,849 placed | ci-ac419f2 |
| Setup and hold at SS and FF, routed | >= 0 | open | |
| Insertion delay, skew | 350 ps, 80 ps | open | |
| Static IR drop | 2% | open | |

### Open

- Clock tree, routing, GDS and the whole sign-off run.
- The project's layout scripts (utilization, clock insertion and skew, macro clock advance, port registers, SLVT
  share, padding, pin edges, layer report) and the scan shift simulation.
- One mutant survives: bit 18 of a 32-bit event counter, which a short test cannot reach.
- The cell count stays well under the 48,000 of the requirements at every table count (see below), and seven
  tables are kept.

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
| `make test` | model self-test, the committed cases against the model, the four-state run, and `signoff run --only lock,design,bench,mutants,coverage` |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan and placement of the `base` variant under `build/flow/` |
| `make ci-flow` | placement, the floorplan and scan check, and `signoff run --early` on the placed database |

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
| `runs/` | table of runs and their records |
