# Tarvos-ITP

Tarvos-ITP is the indirect branch target predictor of a server core's fetch unit. Every cycle it takes a 48-bit
fetch-block address and answers five cycles later with a hit, a 48-bit target and 141 bits of metadata, and it
takes one history update, one resolved branch and one redirect a cycle. It is an ITTAGE-style predictor with seven
tagged tables, a tagless base table, a 32-entry region table and a 32-slot checkpoint ring, built as one flat block,
`tarvos_itp`, on ASAP7 at 850 MHz (slow corner, 0.63 V, 100 C) with 21 SRAM macros.

<img src="doc/images/routed_small.png" alt="Routed tarvos_itp" width="360">

The picture shows the GDS of routed run base-4, drawn by scripts/layout_picture.py: the five checkpoint
macros on the west edge, the 16 table macros in two rows of four tables facing their channels, and the centre band
between the rows. The placed view is in doc/images/placed.png.

## Status

The design is routed and has been through one whole sign-off run, which fails, so it is **not signed off**. The
figures come from commit ac419f2 (RTL) and e905466 (flow), in the runs that the last column names and that
[runs/README.rst](runs/README.rst) lists. Every miss stands in signoff/pending with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Predictions per 1,000 cycles, sustained | 1000 | 1000 | base-4, bench `test=workload` |
| Updates per 1,000 cycles, sustained | 1000 | 1000 | base-4, bench `test=workload` |
| Bench runs against the reference model, RTL and both netlists | all pass | 11 of 11, gatesim 22 of 22 | base-4 |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20 | base-4 |
| Line and branch coverage | 90% | passes | base-4 |
| Equivalence, RTL match, structure, crossings | pass | pass | base-4 |
| Placed setup WNS at SS | >= -59 ps | +4.3 ps (TNS 0) | ci-ac419f2 |
| Routed setup WNS, `func` at SS | >= 0 | -48.2 ps (TNS -0.245 ns, 14 endpoints) | base-4 |
| Routed hold WNS, `func` at FF | >= 0 | -2.9 ps (1 endpoint) | base-4 |
| `shift` mode setup, removal, hold | >= 0 | -2.06 ns, -61 ps, -59 ps | base-4 |
| Insertion delay at SS / FF | 350 ps | 385.7 / 251.6 ps | base-4 |
| Flop clock skew at SS / FF | 80 ps | 89.3 / 66.5 ps | base-4 |
| Port registers from the mean at SS / FF | 40 ps | 37.4 / 23.8 ps | base-4 |
| Macro clock advance at SS | 0 to 40 ps early | -13.1 to 37.9 ps | base-4 |
| Clock pin slew at TT | 60 ps | 73.3 ps at 23 pins | base-4 |
| Slew (scan enable) | 0.32 ns | 1.05 ns at 3,589 pins | base-4 |
| Static IR drop VDD / VSS | 2% | 3.05% / 2.39% | base-4 |
| Router markers, shorts | 0 | 0 markers, 1 VDD to VSS short | base-4 |
| DRC (flow deck, rules beyond stock blocks) | none | none | base-4 |
| Utilization, routed | 52% +- 1 | 50.77% | base-4 |
| Aspect ratio | 1.5:1 | 169.34 x 112.86 um core (1.50) | base-4 |
| SLVT share | 25% | 7.7% | base-4 |
| Wire on reserved M6/M7 tracks | 0 | 0 | base-4 |
| Clock wire above the last buffer off M6/M7 | 0 | 735.1 um | base-4 |
| Standard cells | about 48,000 | 27,774 synthesized, 39,937 routed | base-4 |
| Power, workload at 850 MHz | | 148.6 mW | base-4 |

### RTL freeze

The RTL is frozen at commit ac419f2, and rtl/ has not changed since. After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The routed utilization of 50.77% gives a core of
167.3 x 111.5 um for 52% at 1.5:1, which is a die of 169.5 x 113.7 um with the 1.08 um margin. The current die is
171.50 x 115.02 um.

### Open

- The misses above, which signoff/pending lists. The largest classes are the scan-enable slew (3,589 pins), the
  clock tree (insertion, skew, macro advance, TT clock slew), the IR drop at the west-edge checkpoint macros and one
  grid short; [runs/base-4.rst](runs/base-4.rst) gives their causes.
- The core is resized to the die outline above in the next pass.
- One mutant survives: bit 18 of a 32-bit event counter, which a short test cannot reach.
- The cell count stays well under the 48,000 of the requirements at every table count (see below), and seven
  tables are kept.
- The hand-off views (LEF abstract with the reserved tracks open, Liberty per corner) are not yet built.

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
| `make signoff` | the flow to GDS, the whole `signoff run`, and the project's checks (`make project-checks`) |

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
