Runs
====

Every run that decided something is listed here, failed ones too. Figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 35 ps of setup uncertainty, and placement figures use placement parasitics. The build
folders are ``build/flow/{results,reports,logs}/asap7/tarvos_itp/VARIANT``. A record in this folder explains each
run that changed the design or the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Core (um)
     - Record
   * - base-1
     - RTL of 23:23, RVT, ABC
     - placed
     - -437
     - -102.9
     - not run
     - 6.7% of tiles
     - not run
     - 42,266
     - 5,314
     - 173.34 x 115.56
     - `base-1 <base-1.rst>`_
   * - vt3
     - RTL of 23:23, LVT/RVT/SLVT, no ABC
     - placed
     - -662
     - -85.7
     - not run
     - 13.6% of tiles
     - not run
     - 50,119
     - 6,093
     - 182.30 x 121.50
     - `base-1 <base-1.rst>`_
   * - n6, n7, n8
     - RTL of 23:30, RVT, ABC, N = 6, 7, 8
     - synthesized
     -
     -
     -
     -
     -
     - 30,892 / 37,369 / 38,211
     - 4,091 / 4,843 / 4,974
     -
     - `table count <table-count.rst>`_
   * - m6, m8
     - commit 4c38395, flow setting, N = 6, 8
     - synthesized
     -
     -
     -
     -
     -
     - 24,831 / 28,674
     - 3,277 / 3,697
     -
     - `table count <table-count.rst>`_
   * - base-3
     - commit 4c38395 RTL, commit ac419f2 flow
     - placed
     - +62.8
     - 0
     - not run
     - 0.27% of tiles
     - not run
     - 33,829
     - 4,138
     - 169.34 x 112.86
     - `base-3 <base-3.rst>`_
   * - ci-ac419f2
     - commit ac419f2 from a clean checkout
     - placed
     - +4.3
     - 0
     - not run
     - 0.21% of tiles
     - not run
     - 33,849
     - 4,138
     - 169.34 x 112.86
     - `base-3 <base-3.rst>`_
   * - base-4
     - commit ac419f2 RTL, commit e905466 flow
     - routed, signed off (FAIL)
     - -48.2
     - -0.245
     - -2.9 (FF)
     - 0
     - 0 router markers, 1 short
     - 39,937
     - 4,697.9
     - 169.34 x 112.86
     - `base-4 <base-4.rst>`_
   * - b5
     - commit e0d416e RTL, flow under test (grid of base-4)
     - global route
     - +0.1 (after repair)
     - 0
     - +20 (margin met)
     - 0
     - not run
     - 33,731 placed
     - 4,149.1 placed
     - 166.91 x 111.24
     - `base-5 <base-5.rst>`_
   * - base-5
     - commit e0d416e RTL, commit 434168c flow
     - routed, signed off (FAIL)
     - -47.8
     - -0.445
     - +4.3 (FF)
     - 0
     - 0 router markers, 0 shorts
     - 42,142
     - 4,883.8
     - 166.91 x 111.24
     - `base-5 <base-5.rst>`_
   * - eco5
     - base-5 and the first ECO script
     - ECO routed, signed off (FAIL)
     - +8.7
     - 0
     - +1.1 (FF)
     - 0
     - 0 router markers
     - 42,225
     - 4,892.4
     - 166.91 x 111.24
     - `eco-5 <eco-5.rst>`_
   * - eco
     - base-5 and the ECO of flow/eco.tcl
     - ECO routed, signed off (PASS)
     - +7.2
     - 0
     - +1.4 (FF)
     - 0
     - 0 router markers
     - 42,229
     - 4,892.8
     - 166.91 x 111.24
     - `eco-5 <eco-5.rst>`_
   * - before, trial, trial2, trial4
     - placement of commit cc87344; clock tree stage of cc87344 (before) and of the changes in 2c82e7c
     - clock tree
     - 
     - 
     - hold buffers 6,580 (before), 1,760, 1,690, 1,719
     - 
     - not run
     - 
     - 
     - 166.91 x 111.24
     - `trials-6 <trials-6.rst>`_
   * - trial2, trial3
     - as above, signals on M2-M7 (trial2) and M2-M5 (trial3)
     - global route
     - +1.6 / +1.3 (after repair)
     - 0
     - +10 (margin met)
     - 0 / 0
     - not run
     - 
     - 4,551.4 / 4,536.8
     - 166.91 x 111.24
     - `trials-6 <trials-6.rst>`_
   * - htree
     - same placement, flow/htree.tcl
     - clock tree, before hold repair
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - 166.91 x 111.24
     - `trials-6 <trials-6.rst>`_
   * - 6a
     - commit 2c82e7c, clean make signoff
     - stopped in detailed route (DRT-0155)
     - 
     - 
     - 
     - 0
     - not run
     - 
     - 
     - 166.10 x 110.70
     - `base-6 <base-6.rst>`_
   * - 6b
     - commit d3f3441, clean make signoff
     - routed; ECO routed; sign-off stopped
     - -5.4 (base), +7.7 (eco)
     - -0.009 (base), 0 (eco)
     - +3.3 (base), -18.8 (eco, FF)
     - 0
     - 0 router markers
     - 36,642 (base)
     - 4,521.2 (base)
     - 166.10 x 110.70
     - `base-6 <base-6.rst>`_
   * - 6c, 6d
     - commits cc0efaa, f1cc1e6, clean make signoff
     - stopped at the clock tree
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - 166.10 x 110.70
     - `base-6 <base-6.rst>`_
   * - base-6
     - commit 6ba7b3f, clean make signoff
     - routed, ECO, signed off (FAIL)
     - -29.4 (base), +14.2 (eco)
     - -0.080 (base), 0 (eco)
     - +3.1 (base), -13.8 (eco, FF)
     - 0
     - 0 router markers
     - 36,767
     - 4,537.1
     - 166.10 x 110.70
     - `base-6 <base-6.rst>`_
   * - split
     - placement of base-6, commit 9635812
     - clock tree, trial route; detailed route stopped (DRT-0222)
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - 166.10 x 110.70
     - `base-7 <base-7.rst>`_
   * - base-7
     - commit d8bc37b, clean make signoff
     - routed, ECO, signed off (OPEN)
     - -3.8 (base), +4.6 (eco)
     - -0.007 (base), 0 (eco)
     - +2.3 (base), -0.4 (eco, FF)
     - 0
     - 0 router markers
     - 36,644
     - 4,368.8
     - 166.10 x 110.70
     - `base-7 <base-7.rst>`_
   * - eco_2, eco_t2
     - second ECO round on base-7's eco, commits e6f51a6, 1da2247
     - ECO routed
     - +12.6 (eco_t2)
     - 0
     - +1.1 (eco_t2, FF)
     - 0
     - 0 router markers
     - 
     - 
     - 166.10 x 110.70
     - `base-7 <base-7.rst>`_
   * - base-8
     - commit 1da2247, clean make signoff
     - routed, two ECO rounds, signed off (FAIL, stale pending row)
     - -3.8 (base), +12.6 (eco)
     - -0.007 (base), 0 (eco)
     - +2.3 (base), +1.1 (eco, FF)
     - 0
     - 0 router markers
     - 
     - 4,368.9
     - 166.10 x 110.70
     - `base-7 <base-7.rst>`_
   * - base-9a
     - commit 59c880f, clean make signoff
     - stopped after the clock tree
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - 166.10 x 110.70
     - `base-7 <base-7.rst>`_
   * - base-9
     - commit 6fccb0b, clean make signoff
     - routed, two ECO rounds, views, signed off (see record)
     - -3.2 (base), +12.8 (eco)
     - -0.004 (base), 0 (eco)
     - -0.6 (base), +4.3 (eco, FF)
     - 0
     - 0 router markers
     - 36,601
     - 4,363.5
     - 166.10 x 110.70
     - `base-7 <base-7.rst>`_
   * - release-1.0
     - base-9's build at commit d3d6d18
     - signoff run --release: SIGNOFF PASS
     - +12.8
     - 0
     - +4.3 (FF)
     - 0
     - 0 router markers
     - 36,601
     - 4,363.5
     - 166.10 x 110.70
     - `release-1.0 <release-1.0.rst>`_
   * - eco_pt, cts_pt
     - commit fca0a98 on base-9's eco variant and placement
     - ECO round; clock tree stage
     - +12.8 (eco_pt)
     - 0
     - +4.3 (eco_pt, FF)
     - 
     - 0 router markers
     - 
     - 
     - 166.10 x 110.70
     - `base-10 <base-10.rst>`_
   * - base-10
     - commit fca0a98, clean make signoff
     - routed, two ECO rounds, views, signed off once its views were committed (commit 98ca709)
     - -9.4 (base), +11.3 (eco)
     - -0.017 (base), 0 (eco)
     - -0.5 (base), +3.4 (eco, FF)
     - 0
     - 0 router markers
     - 36,601
     - 4,363.7
     - 166.10 x 110.70
     - `base-10 <base-10.rst>`_
   * - base-11
     - commit 98ca709, clean make signoff
     - routed, two ECO rounds, views; sign-off fails only rebuilt against base-10's views
     - -8.3 (base), +13.7 (eco)
     - -0.008 (base), 0 (eco)
     - -0.5 (base), +3.9 (eco, FF)
     - 0
     - 0 router markers
     - 36,601
     - 4,363.5
     - 166.10 x 110.70
     - `base-10 <base-10.rst>`_
   * - rep_a, rep_b
     - commit 677cfa4, make cts and global route in two clones
     - global route; every stage database equal but for the clone's name
     -
     -
     -
     - 0
     -
     -
     -
     - 166.10 x 110.70
     - `base-12 <base-12.rst>`_
   * - gc_a to gc_d
     - clock gates as the last level, on base-10's placement and on the pair's
     - clock tree stage (gc_a also global route)
     - +10.8 (gc_a, global route)
     -
     -
     - 0 (gc_a)
     -
     -
     -
     - 166.10 x 110.70
     - `base-12 <base-12.rst>`_
   * - base-12, base-13
     - commit ab41838, clean make signoff in two clones side by side
     - routed, two ECO rounds, views; each signed off once base-12's views were committed (commit 7117f6e)
     - -6.7 (base), +12.4 (eco)
     - -0.007 (base), 0 (eco)
     - -0.7 (base), +4.4 (eco, FF)
     - 0
     - 0 router markers
     - 36,202
     - 4,343.4
     - 166.10 x 110.70
     - `base-12 <base-12.rst>`_
   * - release-1.1
     - base-13's build at commit 0bf1c33
     - signoff run --release: SIGNOFF PASS
     - +12.4
     - 0
     - +4.4 (FF)
     - 0
     - 0 router markers
     - 36,202
     - 4,343.4
     - 166.10 x 110.70
     - `release-1.1 <release-1.1.rst>`_
   * - base-14
     - commit 806e65f (release 1.1), clean make signoff on a new machine
     - routed, two ECO rounds, views byte for byte release 1.1's; signoff run --record: SIGNOFF PASS
     - -6.7 (base), +12.4 (eco)
     - -0.007 (base), 0 (eco)
     - -0.7 (base), +4.4 (eco, FF)
     - 0
     - 0 router markers
     - 36,202
     - 4,343.4
     - 166.10 x 110.70
     - `base-15 <base-15.rst>`_
   * - mf1, mf2, dt1
     - the macro feed's taps one level up, and slower macro buffer flavours, on base-14's placement
     - clock tree stage (mf1 also trial route); dt1 a study script on mf1's database
     -
     -
     -
     -
     -
     -
     -
     - 166.10 x 110.70
     - `base-15 <base-15.rst>`_
   * - sep1
     - loads of trunk nets moved 4 um apart on base-14's clock tree
     - global and detailed route: 32.9 um of trunk wire off M6/M7 (base-14: 68.8 um)
     -
     -
     -
     - 0
     - 0 router markers
     -
     -
     - 166.10 x 110.70
     - `base-15 <base-15.rst>`_
   * - base-15, base-16
     - commit f03b3c7 to the routed base variant, then commit db38f68 from the ECO on, in two clones side by side
     - routed, two ECO rounds, views; base-15 signed off once its views were committed
     - +8.2 (base), +15.1 (eco)
     - 0 (base), 0 (eco)
     - +2.2 (base, FF), +3.1 (eco, FF)
     - 0
     - 0 router markers
     - 36,146
     - 4,339.3
     - 166.10 x 110.70
     - `base-15 <base-15.rst>`_
   * - release-1.2
     - base-16's build, with base-15's views and record committed
     - signoff run --release: SIGNOFF PASS
     - +15.1
     - 0
     - +3.1 (FF)
     - 0
     - 0 router markers
     - 36,146
     - 4,339.3
     - 166.10 x 110.70
     - `release-1.2 <release-1.2.rst>`_
   * - base-17, base-18
     - commit a3992d3 (macro check margin, trunk loads 4 um apart), clean make signoff in two clones side by side
     - routed base variant; stopped in the first ECO round with 62 router violations on the nets of two
       swapped buffers
     - +1.2 (base)
     - 0 (base)
     - +3.9 (base, FF)
     - 0
     - 62 in the ECO route
     -
     -
     - 166.10 x 110.70
     - `base-17 <base-17.rst>`_
   * - ECO trials on base-17
     - 258e3ca (route again without the violating nets' wires), 05bbcc6 (keep the swapped cells' wires),
       80423d9 (set every wire aside during the edits)
     - the first two left the same 62 violations; 80423d9 needed no detailed route, and base-17 went on to
       views and sign-off (27 checks passed, rebuilt failed until its views were committed)
     - +14.9 (eco)
     - 0 (eco)
     - +3.5 (eco, FF)
     - 0
     - 0 router markers
     - 36,182
     - 4,340.1
     - 166.10 x 110.70
     - `base-17 <base-17.rst>`_
   * - base-19, base-20
     - commit 80423d9, clean make signoff in two clones side by side
     - routed, two ECO rounds, views, all equal between the two; base-19 signed off once its views were
       committed
     - +1.2 (base), +14.9 (eco)
     - 0 (base), 0 (eco)
     - +3.9 (base, FF), +3.5 (eco, FF)
     - 0
     - 0 router markers
     - 36,182
     - 4,340.1
     - 166.10 x 110.70
     - `base-17 <base-17.rst>`_
   * - release-1.3
     - base-20's build, with base-19's views and record committed
     - signoff run --release: SIGNOFF PASS
     - +14.9
     - 0
     - +3.5 (FF)
     - 0
     - 0 router markers
     - 36,182
     - 4,340.1
     - 166.10 x 110.70
     - `release-1.3 <release-1.3.rst>`_
