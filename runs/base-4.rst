base-4: first full pass and sign-off run
========================================

base-4 takes the placement of commit ac419f2 (run ci-ac419f2, copied as the ``base`` variant) through the clock
tree, routing, fill and GDS with the flow of commit e905466, and then runs ``signoff run signoff/tarvos_itp.toml``
whole and the project's checks (``make project-checks``). RTL is frozen at commit ac419f2.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 6.7 min
     - insertion 368 ps at SS (298 to 368 ps, skew 70 ps), 227 ps at FF; 4,182 hold buffers
   * - global route
     - 9.1 min
     - no overflow, 376,477 um of wire; 497 hold buffers more
   * - detailed route
     - 45.9 min
     - 12,879 markers after the first pass, 2,266 after the second, 0 at the end
   * - fill and GDS
     - 3 min
     - the final report first stopped on PSM-0021, because M8 and M9 have no resistance; commit 6d6936a gives them one

Sign-off
--------

22 checks pass: lock, design, bench, coverage, mutants, gatesim (22 of 22 on the synthesized and final netlists),
size, equiv, rtl, structure, crossings, placement, macros, grid, power (148.6 mW on the workload), drc (no rule
beyond those stock blocks break), corners, parasitics, sdc, constrained, exceptions and goals. Antenna, frozen,
rebuilt, levels and faults do not apply. Seven fail:

::

    FAIL  slack    setup/func/SS: -0.048151 ns, history.ring[4].bank.macro/rdata_out[15] to history.table_fold[1].outgoing[0]
    FAIL  slack    hold/func/FF: -0.002904 ns, resolve_valid to u0_valid
    FAIL  slack    setup/shift/SS: -2.0602 ns, rst_n to cfg_port.core_reset_synchronizer.first_stage
    FAIL  clocks   slew/func/TT: 73.339 ps (at most 60), 23 of 4503 pins over
    FAIL  electrical  slew/func/SS: 3589 pins over; worst predict.pred_hit$_SDFF_PP0_/SE 1.053 ns (at most 0.32)
    FAIL  ir       drop/VDD: 3.0451 % (at most 2), 21.3 mV at history.ring[0].bank.macro
    FAIL  routing  shorts: 1 shorts: VDD to VSS on V5 at 170.181 21.883 um (lvs finds the same short)

The record check failed because runs/signoff.csv did not exist yet. A second whole run with ``--record`` wrote it
(16 figures) and gave the same verdicts for every other check. The worst setup and hold path of each mode and
corner, and the whole worst functional setup path, are in base-4-paths.txt.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - SS
     - FF
   * - utilization
     - 52% +- 1
     - 50.77%
     -
   * - aspect ratio
     - 1.5:1 within 1%
     - 1.5005
     -
   * - SLVT share
     - 25%
     - 7.7%
     -
   * - insertion delay
     - 350 ps
     - 385.7 ps (fail)
     - 251.6 ps
   * - flop skew
     - 80 ps
     - 89.3 ps (fail)
     - 66.5 ps
   * - macro clock advance
     - 0 to 40 ps early
     - -13.1 to 37.9 ps (fail)
     - -6.9 to 26.0 ps (fail)
   * - port registers from the mean
     - 40 ps
     - 37.4 ps
     - 23.8 ps
   * - padding, pin edges, scan shift of 8 chains
     - pass
     - pass
     -
   * - wire on reserved tracks
     - 0
     - 0.0 um, 0 pads
     -
   * - clock wire above the last buffer level off M6 and M7
     - 0
     - 735.1 um (fail)
     -

Causes and next steps
---------------------

The largest class is the scan-enable net (3,589 slew misses): route_prepare.tcl splits its 4,722 pins into 58
groups under one root buffer, one level too few. The clock tree is the stock builder's with a root buffer, macro
taps and leaf trimming, not the planned trunk and H-tree, and ICGx1 gates drive 40 to 50 um to their first
buffer, which gives the late tail (insertion 385.7 ps, skew 89.3 ps) and the TT clock slew misses. The macro taps
land some macro clocks after the mean flop arrival. The functional setup miss is the leaving-group reload in the
restore cycle, which gains the 40 ps of macro advance once the ring macros are clocked early as planned. The shift
misses are constraints: the test-mode reset path crosses into the cfg_clk synchronizer under the 1,176 ps
crossing bound with the pin's 2.5 ns input delay counted, and scan inputs get no hold repair. The IR drop peaks at
the west-edge checkpoint macros, fed by one M6 and one M7 strap each, and one hand-placed grid via at the east
edge shorts VDD to VSS. The routed utilization of 50.77% gives a core of 167.3 x 111.5 um (die 169.5 x 113.7 um)
for 52%.
