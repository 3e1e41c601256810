Design review
=============

The plan was reviewed against the requirements before design work, in three passes by reading only:
ordinary operation, limits and mode changes, and budgets. Each finding below was shown with a concrete
failing case. The plan now carries the fix, and the last column names the testbench run (``+test=NAME``,
tests/cases/NAME) or the layout run that covers it, with the figure it gave where it is a layout figure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pointer 20, a taken redirect names slot 7 and the pointer becomes 8. The fetch in the next cycle is
       hashed with the old state but would carry identifier 20, so a later redirect for it restores
       wrong-path folds, and every later fold update removes groups that were never added.
     - high
     - The fetch in the cycle after a redirect is answered with ``pred_hit`` low and carries the pointer
       that the redirect produces.
     - ``redirect``: a redirect, a fetch in the next cycle, and a second redirect naming that fetch's
       identifier
   * - DR-2
     - A core reset in mid-traffic, then a redirect naming a pre-reset identifier. The slot holds stale or
       unknown contents over a cleared buffer, so the folds stay wrong and ``pred_hit`` goes unknown in
       four-state simulation.
     - high
     - The ring is never swept. Each slot has a valid bit that reset clears and a save sets, and a redirect
       to an invalid slot keeps the current history.
     - ``reset_core`` and the four-state run on it
   * - DR-3
     - A prediction with identifier 7, then 32 history updates wrap a 5-bit pointer back to 7, and the
       redirect keeps the current state, 128 bits ahead.
     - medium
     - Six-bit identifier and pointer compared in all six bits, so 32 updates in flight restore the slot
       and 0 keep the state.
     - ``redirect``: exactly 32 and exactly 0 updates between a prediction and its redirect
   * - DR-4
     - A fetch reads a row before the init sweep has cleared it, so its metadata is unknown and its
       resolve writes unknown values into the tables.
     - medium
     - During the sweep, predictions are forced to the base table with confidence 0 and every useful bit
       1, with ``pred_hit`` low and target 0.
     - ``init`` and the four-state run on it
   * - DR-5
     - A fetch block at 0x7F00_1000 with its branch at 0x7F00_103C. The prediction reads base entry 0x000,
       while an update from the branch address trains entry 0x00F, so a base target is never learned.
     - medium
     - The resolve port carries ``resolve_addr``, the fetch-block address of the prediction.
     - ``base``
   * - DR-6
     - A redirect's ring read is sampled on the edge that writes the save of the same slot, and the macro
       returns the contents from 32 updates earlier.
     - medium
     - Plain saves are written in the cycle their update is applied, and a restore whose slot was written
       on its read edge takes the bypass register.
     - ``redirect``: a redirect naming the most recent identifier at every cycle offset from its save
   * - DR-7
     - A branch resolves every cycle into table 1, whose write port is never free, so an aging sweep that
       waits for free cycles never ends.
     - medium
     - After three blocked cycles on a row the sweep takes the port for one cycle, and the update's write
       is dropped and counted.
     - ``aging``
   * - DR-8
     - The core raises its acknowledge, then ``rst_n`` falls and clears it after the port sampled it, so
       ``cfg_ack`` rises with cleared data and a write is acknowledged and then erased.
     - medium
     - The core-in-reset flag is synchronized to ``cfg_clk``. An acknowledge seen with it set is discarded
       and the request is issued again after the reset.
     - ``regs``: a core reset at every phase of a read and of a write
   * - DR-9
     - 176 by 117 um gives (5,300 + 5,005) / 20,592 = 50.0%, and cell area grows 8 to 24% from the scan
       netlist to routing.
     - medium
     - Utilization is defined on the routed design, 52% within one point, and the core is fixed from the
       first full pass.
     - the utilization check (scripts/check_floorplan.tcl): 50.77% on routed run base-4 and 53.31% on the
       signed-off ECO of base-5, whose hold buffers grew the cells 25% against the 18% allowed for, both misses,
       and 51.89% on base-6 (DR-18)
   * - DR-10
     - With 100 to 120 ps for the clock gate and leaves, a gate's clock pin leads its flops by 60 to 80 ps,
       and macros taken early lead by a further 30 to 45 ps, so skew over every sink is 60 to 120 ps.
     - medium
     - Skew is taken over flop clock pins. The macro clock advance has its own limit of 40 ps, and gate
       enable setup is timed against the gate's earlier clock.
     - the clock check (scripts/check_clocks.tcl) on the ECO of base-5: flop skew 74.0 ps at SS and 46.8 ps at
       FF, macro advance -2.0 to 29.2 ps at SS and -3.2 to 20.9 ps at FF (a miss by 2 and 3 ps at one macro)
   * - DR-11
     - The modelled pin driver adds about 40 ps at SS, so 120 + 80 + 120 + 39 = 359 ps exceeds the 350 ps
       insertion limit.
     - medium
     - The budget gives 40 ps to the driver and first buffer, uses SLVT trunk and H-tree buffers, and keeps
       20 ps in reserve.
     - the clock check on the ECO of base-5: 349.0 ps at SS and 220.7 ps at FF
   * - DR-12
     - Sign-off holds port registers within max(5% of 1,176 ps, 30 ps) = 58.8 ps of the mean arrival, and a
       tree from 235 to 315 ps with a mean near 250 ps fails the north-edge output flops.
     - medium
     - Port registers within 40 ps of the mean at SS and FF, with the north and south edge registers
       balanced in the tree design.
     - sign-off's clocks check (port registers pass) and the clock check on the ECO of base-5: within 35.8 ps
       at SS and 19.9 ps at FF

Second review
-------------

A second reading of the plan gave two more cases. Both were turned into tests and run on the design as it
stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - Branches B and A were fetched with identifier 10, and wrong-path updates after A moved the pointer
       to 14. A redirects not taken in cycle t and B redirects taken in t+1. If B cancels A's restore and
       compares 10 with the pointer that A has already set, the wrong-path history is kept.
     - high
     - A redirect in the cycle after another is carried out one cycle later, from the state and pointer
       that the first restore leaves. B then compares 10 with pointer 10 and keeps the state that A
       restored from slot 10. The design already worked this way.
     - ``redirect``: nine pairs of redirects in consecutive cycles with equal identifiers, each checked
       against a second model run without the first redirect and the wrong path. A design that compares
       the second identifier with the pointer from before the first restore fails the pairs in which the
       first redirect is taken and names the current pointer.
   * - DR-14
     - A read's acknowledge has crossed the port's synchronizer when a core reset clears the read data.
       The port captures zero at its next edge, two edges before the synchronized core-in-reset flag
       arrives. A reset of three core cycles can also fall between two ``cfg_clk`` edges and never be
       seen.
     - high
     - The core-in-reset flag is a register that stays set until the port's synchronized copy has returned
       to the core. The port holds each acknowledge for three ``cfg_clk`` edges after its capture and
       reissues the request if the flag arrives.
     - ``regs``: core resets of one and six cycles started at every core cycle around a read of the
       identifier and a write and read-back of ``AGE_THRESH`` (181 trials), with the testbench checking
       every identifier read and every read-back. The old port acknowledged zero for 12 identifier reads.

Closure findings
----------------

A reading of the first signed-off database (the ECO of run base-5) against the requirements gave seven more
findings. Each was traced to its cause in the trials of runs/trials-6.rst and fixed in the flow, except where
the last column says otherwise. The clean runs of runs/base-7.rst gave two more (DR-22 and DR-23), and
base-9 to base-11 two more (DR-24 and DR-25, runs/base-10.rst), the release 1.1 work two more (DR-26 and
DR-27, runs/base-12.rst), the release 1.2 work two more (DR-28 and DR-29, runs/base-15.rst), and a reading
of the constraints against the specification's margins one more (DR-30, runs/base-17.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - 328 um of clock wire above the last buffer level lay off M6 and M7. With signals allowed on M6 and M7
       the global router put parts of the trunk on M4 and M5, and the ECO rerouted the clock nets it touched
       with the platform's clock layers.
     - high
     - Signals route on M2 to M5, and the ECO sets the route stage's layer ranges before its incremental
       global route.
     - the layer report (scripts/layer_report.tcl): 108.4 um on base-6 and 91.6 um on base-10, all in short
       runs beside pins, two thirds of it on nets between neighbouring cells (still a miss, listed in
       signoff/pending; runs/base-10.rst)
   * - DR-16
     - Insertion was 349 ps at SS, 1 ps inside the limit, and only after the ECO upsized leaf buffers. The
       tree builder's delay buffers held the latest gated branches 40 to 80 ps behind.
     - medium
     - The flow bypasses the delay buffers above the latest flops down to 335 ps on placement estimates. The
       own H-tree was built for comparison and is not used (specification, Clock tree).
     - the clock check (scripts/check_clocks.tcl): 349 ps at SS on the base variant of base-6, 364.8 ps after
       its ECO's leaf splits (a miss, listed in signoff/pending)
   * - DR-17
     - 6,790 hold buffers (16% of the routed cells) at a 20 ps margin chosen from one port-input miss.
     - medium
     - Hold repair uses the HB delay cells, 10 ps in hand, and 10 ps more on the core port inputs, whose
       budgets move with the mean clock arrival.
     - the hold census and the worst hold slack by class in the final report: 1,630 hold buffers on base-6,
       and sign-off's hold checks
   * - DR-18
     - Utilization was 53.31% against 52% +- 1, because the hold buffers grew the cells 25% where the core
       allowed 18%.
     - medium
     - The core allows 16% growth, measured to global route with the new hold repair.
     - the floorplan check (scripts/check_floorplan.tcl): 51.89% on base-6
   * - DR-19
     - One table macro's clock came 2 to 3 ps after the flop mean. The feed measured each tap without the
       wire to the macro buffer, which made macros land up to 25 ps later than measured.
     - medium
     - Trial connections of a macro outside the guarded window are timed on fresh parasitics at both
       corners, and a macro that no tap lands late enough gets a delay buffer.
     - the clock check: 13.5 to 32.5 ps at SS and 7.6 to 18.1 ps at FF on base-6
   * - DR-20
     - The ECO's first detailed-route pass reroutes nets across the block and cost about 4 ps of setup.
     - low
     - The router keeps the wires of every net that it does not have to change. In base-7 the ECO's route
       changed 14 of 32,769 nets, every one on a resized cell. The damage in base-5 and base-6 came from the
       ECO's clock leaf splits, which the clock tree stage now makes before routing (DR-22), and from the
       estimate of resized clock buffers (DR-23).
     - runs/base-7.rst (the base and eco DEF files compared net by net)
   * - DR-21
     - A mutant of bit 18 of a 32-bit event counter survived, because no test reached 2^18 events.
     - low
     - The ``counters`` test holds one resolve pattern for about a million cycles, so that ``SWEEP_DROPS``,
       which counts at most one event in four cycles, passes 2^18.
     - the mutants check: the bit-18 mutant of ``regs.counter[7]`` now fails ``counters``
   * - DR-22
     - Four clock leaf nets of the ungated tree, gathered by the tree builder from flops up to 90 um apart,
       gave 72 to 88 ps of flop clock slew at SS on placement estimates and up to 103 ps routed, where
       sign-off allows 60 ps at TT. Only the ECO found them, and its splits after routing moved the tree.
     - high
     - The clock tree stage gives the slow flops of every leaf net over 50 ps at SS a copy of the driver at
       their centre, on placement estimates and again on the trial global route, or moves the driver when
       all its loads are slow.
     - sign-off's clock slew check at TT: 39.8 ps worst on base-9, no pin over 60 ps, and no leaf split in its ECO
   * - DR-23
     - The routed tree came out at 352 ps in base-7, and the ECO's leaf buffer upsizes, judged on global
       route estimates of the nets they change, missed routing by 0.7 to 1.5 ps: 350.1 ps after one round
       and 351 ps after a second, with FF hold at -0.4 ps after the first.
     - medium
     - The clock tree stage upsizes the buffers above the latest flops on the trial global route, toward
       356 ps, where routing has come out 13 to 18 ps lower. The ECO undoes an upsize step that moves the
       latest flop out, and a second ECO round times the first one's routed changes on extracted
       parasitics.
     - the clock check: 347.8 ps at SS on base-9, with no clock buffer changed by its ECO
   * - DR-24
     - One port register, ``predict.pred_valid``, routed 40.8 ps after the flop mean at SS in base-9 (40 ps
       allowed). The tree stage's port register figure took each path's first listed pin as its start, but a
       path lists its pins from the end, so the 192 flops that drive ``pred_*`` were never measured.
     - medium
     - The figure takes each path's startpoint (603 flops, as the project's check counts). The buffers above
       port flops later than a window after the mean go up one size alone: 15 ps on the trial global route
       at the tree stage, 37 ps in each ECO round on extracted parasitics.
     - the clock check: latest port flop +27 ps at SS and +24.1 ps at FF on base-10 (runs/base-10.rst)
   * - DR-25
     - Two clean runs of one commit (base-10, base-11) routed differently, so the models committed from one
       failed sign-off's ``rebuilt`` check on the other. Their databases first differ after the scan stitch,
       which removed its tie nets in the order of their database handles, whose text holds addresses.
     - medium
     - The scan stitch removes the tie nets by name.
     - two clean runs of commit 677cfa4 to global route, rep_a and rep_b, whose databases are equal at every
       stage but for the clone's path; and DR-26
   * - DR-26
     - A clean ``make signoff`` of commit 677cfa4 on another machine gave SIGNOFF FAIL on ``rebuilt`` alone:
       891 entries of the slow model and 446 of the fast one differed from base-10's committed views. A clean
       checkout therefore did not sign off by itself.
     - high
     - The build is shown to repeat itself: two clean runs of one commit, in fresh clones at different paths
       on one machine at eight threads, are compared stage by stage, and the views committed from one are
       judged on the other's build.
     - base-12 and base-13, clean runs of commit ab41838 (runs/base-12.rst): every stage database equal but
       for the clone's folder name, and equal views; with base-12's views committed, ``signoff run --record``
       on base-12's build and ``--release`` on base-13's both give SIGNOFF PASS
   * - DR-27
     - Clock wire above the last buffer level ran off M6 and M7 (91.6 um in base-10), two thirds of it on nets
       between cells that stand side by side: behind each clock gate the tree builder put a buffer beside the
       gate and more buffers beside that one, and trim buffers stood beside the leaf drivers they delayed.
     - medium
     - Each clock gate is copied for each leaf cluster of its flops and drives them directly, the builder
       builds only the trees of the clock ports, no trim buffer is added, and the buffers of any net above
       the last level whose pins span less than 15 um move 20 um apart.
     - base-12 (runs/base-12.rst): 68.8 um off M6/M7, none of it between neighbouring cells behind a gate;
       61.0 um are via-stack jogs within 2.5 um of a clock pin, so the target stays open in signoff/pending
   * - DR-28
     - With the clock gates as the last level, the leaf taps of the tree land a macro a few picoseconds
       early or late, and the macro feed tried only the eight nearest taps, all leaf buffers, so
       ``history.ring[3].bank.macro`` landed 1.9 ps late at SS in base-12. A delay buffer in front of a
       macro buffer costs about 23 ps at SS and 16 ps at FF, and left macros 3 ps early at FF. The trial
       route's port register step, which upsizes buffers above the macro taps, can then move macros more
       than 40 ps early.
     - medium
     - The feed also tries the nearest taps of each level of the tree and, for a macro still outside its
       window, the nearest tap of each level on fresh parasitics. An early macro tries its buffer in LVT and
       RVT before a buffer in front. The ECO swaps the flavour of every driver of a macro's clock pins for a
       macro within 3 ps of either end of its window, on the routed parasitics; a flavour swap keeps every
       wire.
     - the clock checks on base-15 and base-16 (runs/base-15.rst)
   * - DR-29
     - Of base-14's 68.8 um of clock wire above the last level off M6/M7 (equal to base-12's), 34.5 um ran
       straight on M2 to M5 between two loads of one net whose clock pins stand 1.1 to 2.7 um apart, mostly
       clock gate copies of two gates whose flop clusters meet, though the global route guided each such
       net up to M7 between them. DR-27's reading of this wire as via-stack jogs at single pins was wrong
       for that half.
     - medium
     - The loads of each net above the last level move apart at the end of the clock tree stage
       (``CLOCK_LOAD_GAP``, 4 um).
     - trial sep1 (runs/base-15.rst): with a gap of 4 um on base-14's clock tree, 32.9 um off M6/M7 after
       routing, against 68.8 um. Base-19 and base-20 (runs/base-17.rst): 50.4 um, spread over many leaf nets,
       so the target stays open in signoff/pending
   * - DR-30
     - The constraints derate the macros' delays by 10% for their typical-only view, but not their library
       setup and hold checks, which the specification's margin covers too. The worst hold path of base-15 in
       both modes ends at a macro input with the view's 50 ps hold time and +3.1 ps of slack, which 55 ps
       would turn into about -1.9 ps.
     - medium
     - Both modes derate the macros' checks by 1.10, early and late, since OpenSTA scales a hold check by the
       early factor. The flow and the ECO read the same constraints, so repair sees the margin from placement
       on.
     - base-19 and base-20 (runs/base-17.rst): worst hold +3.5 ps at FF, at a macro input with 55 ps of
       hold time
