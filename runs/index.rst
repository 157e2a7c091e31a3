Runs
====

The RTL is frozen at commit 513277f, the last change to ``rtl/``, made for a
crossing that the sign-off found. At freeze ``SETS`` is 32 (128 pools), the
netlist has 44,056 synthesized cells with 6,059 um2 of standard cells and
1,430 um2 of register files by their Liberty area (1,532 um2 by outline), and
53% utilization in a 1.5:1 rectangle gives a core of 152.28 x 101.52 um, on
which run r05b was built. From freeze on,
CI runs coverage and mutants with the bench, and a change to the RTL needs a
reason from a report, a review or a failing test.

Each run that decided something has a record beside this table. Slacks are in
ps at the SS corner in the functional mode, hold at the FF corner. Cells count
standard cells without taps and end caps. Area is the standard-cell area in um2
as the stage reports it (r03 with taps); from r04 on it is the sign-off's cell
area, without fill, decap and taps. Overflow counts global-route edges over
the adjusted capacity. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - `r01 <r01_first_synthesis.rst>`_ (24 sets)
     - 3a96ec7
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 34,005
     - 4,624
   * - `r01 <r01_first_synthesis.rst>`_ (32 sets)
     - 3a96ec7
     - synthesis
     - -19 (estimate)
     - -
     - -
     - -
     - -
     - 43,290
     - 5,825
   * - `r02 <r02_trial_placement.rst>`_
     - 8eaaaa5
     - detailed placement, ideal clocks
     - +75
     - 0
     - -
     - -
     - -
     - 45,580
     - 6,643
   * - `r03 <r03_clock_tree.rst>`_
     - 53a9589
     - clock tree, run 2
     - +121
     - 0
     - +10
     - -
     - -
     - 47,497
     - 8,436
   * - `r04 <r04_routing.rst>`_
     - dbbbe1b
     - detailed route, run 2
     - +118
     - 0
     - +9
     - 2 edges
     - 0
     - 48,213
     - 6,880
   * - `r05 <r05_first_signoff.rst>`_
     - dbbbe1b
     - whole sign-off
     - +125
     - 0
     - +9
     - -
     - 0
     - 48,213
     - 6,880
   * - `r05b <r05b_second_signoff.rst>`_
     - f68c023
     - whole sign-off
     - +45
     - 0
     - +9
     - -
     - 0
     - 48,963
     - 7,098
   * - `r06 <r06_ir_hot_spots.rst>`_
     - 47aeeb6
     - power, ir, slack, clocks, routing
     - +37
     - 0
     - +9
     - 3 edges
     - 0
     - -
     - -
   * - `r07 <r07_third_signoff.rst>`_
     - 47aeeb6
     - whole sign-off
     - +37
     - 0
     - +9
     - -
     - 0
     - -
     - 7,102
   * - `r08 <r08_signoff_pass.rst>`_
     - 55d7173
     - whole sign-off, SIGNOFF PASS
     - +37
     - 0
     - +9
     - -
     - 0
     - 49,156
     - 7,093
   * - `r09 <r09_clean_rebuild.rst>`_
     - 873c141
     - clean rebuild, SIGNOFF PASS
     - +37
     - 0
     - +9
     - -
     - 0
     - 49,156
     - 7,093
   * - `r10 <r10_eco_and_clock_buffers.rst>`_
     - 1714751
     - ECO stage, power and ir on the rebuilt database
     - +27 (final stage)
     - 0
     - +9
     - -
     - 0
     - -
     - -
   * - `r11 <r11_release.rst>`_
     - 2612218
     - clean rebuild, SIGNOFF PASS, release run, hand-off
     - +33
     - 0
     - +9
     - -
     - 0
     - 49,157
     - 7,090
   * - `r12 <r12_eco_urgent_hold.rst>`_
     - b434d91
     - ECO of release 1.1 on the release 1.0 database, layout and logic checks
     - +32
     - 0
     - +9
     - -
     - 0
     - 49,376
     - 7,118
   * - `r13 <r13_release_1_1.rst>`_
     - 1bdc2aa
     - clean rebuild of release 1.0 and the ECO, SIGNOFF PASS for both,
       release run, hand-off of release 1.1
     - +32
     - 0
     - +9
     - -
     - 0
     - 49,376
     - 7,118
   * - `r14 <r14_1ghz_timing_study.rst>`_
     - e9be08b
     - timing study of the 1.0 GHz grade: release 1.1 timed at 1.000 ns,
       then synthesized at 1.000 ns and routed; first sign-off stopped
     - -84.5 (release 1.1 at 1.000 ns); +26.5 routed
     - -
     - +8
     - -
     - 0
     - 50,397
     - 7,190
   * - `r15 <r15_1ghz_grade.rst>`_
     - 34cce54
     - the 1.0 GHz grade to GDS and views, SIGNOFF PASS at 1.000 ns, own
       checks
     - +36
     - 0
     - +8
     - -
     - 0
     - 50,397
     - 7,190
   * - `r16 <r16_release_1_2.rst>`_
     - b7bdd01
     - clean rebuild of releases 1.0 and 1.1 and the 1.0 GHz grade, SIGNOFF
       PASS for all three, the grade's release run, hand-off of release 1.2
     - +36 (grade)
     - 0
     - +8
     - -
     - 0
     - 50,397
     - 7,190
   * - `r17 <r17_power_study.rst>`_
     - da437a3
     - power study of release 1.1's final database, virus and typical runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r18 <r18_lp_part.rst>`_
     - 9e024c8
     - low-power part: layout with the threshold-voltage stage, SIGNOFF PASS
       of ``signoff/wfu_lp.toml``, own checks
     - +29
     - 0
     - +9
     - 1
     - 0
     - 49,343
     - 7,141
   * - `r19 <r19_release_1_3.rst>`_
     - 5899364, 52992c5
     - clean rebuild of releases 1.0 and 1.1, the grade and the low-power
       part, SIGNOFF PASS for all four, the part's release run, hand-off of
       release 1.3
     - +29 (part)
     - 0
     - +9
     - -
     - 0
     - 49,343
     - 7,141
   * - `r20 <r20_test_debts.rst>`_
     - d91ff21
     - clean rebuild of all four builds with the tests beside the bench,
       SIGNOFF PASS for all four, release runs, hand-off; DEF and GDS
       byte-equal to r19
     - +29 (part)
     - 0
     - +9
     - -
     - 0
     - 49,343
     - 7,141
   * - `r21 <r21_lp_enable_bench.rst>`_
     - 414f520
     - clean rebuild of all four builds with the part's clock-enable test as
       an extra bench, SIGNOFF PASS for all four with every mutant drawn
       caught, release runs, hand-off; DEF and GDS byte-equal to r19
     - +29 (part)
     - 0
     - +9
     - -
     - 0
     - 49,343
     - 7,141
   * - `r22 <r22_area_study.rst>`_
     - 414f520
     - area study of the low-power part's final database (r21): area by
       class and unit, resized cells by slack, congestion by region
     - -
     - -
     - -
     - 0
     - -
     - 49,343
     - 7,141
   * - `r23 <r23_compact_part.rst>`_
     - e45b6ab
     - compact part: layout attempts in a 143.64 x 97.2 um die with 30 spare
       groups, chains regrouped by leaf net, review rows C1 to C4, clock
       tree settings for power; sign-off of the kept layout in r24
     - +28.6 (sign-off)
     - 0
     - +3.2
     - 7
     - 0
     - 48,218
     - 7,089
   * - `r24 <r24_release_1_4.rst>`_
     - e45b6ab
     - release 1.4: clean rebuild of all five builds, SIGNOFF PASS for four
       and OPEN on one tool row for the compact part, which misses its
       typical-run power target; release run of the compact part, hand-off;
       four DEF and GDS byte-equal to r19, the compact part's to r23
     - +28.6 (compact)
     - 0
     - +3.2
     - 7
     - 0
     - 48,218
     - 7,089
   * - `r25 <r25_compact_power.rst>`_
     - 322790e
     - compact part, typical-run power: six layouts with clock gates in the
       issue, lookup, commit and register units; the issue port's gate alone
       kept (layout E, whole sign-off PASS); ECO stage fill mended; review
       rows C5 to C8
     - +25.8 (sign-off)
     - 0
     - +10.0
     - 20
     - 0
     - 48,699
     - 7,097
   * - `r26 <r26_release_1_4.rst>`_
     - f638842
     - release 1.4 again: clean rebuild of all five builds, SIGNOFF PASS for
       each and for the compact part's release run, hand-off; four DEF and
       GDS equal to r19, the compact part's to r25
     - +25.8 (compact)
     - 0
     - +10.0
     - 20
     - 0
     - 48,699
     - 7,097
   * - `r27 <r27_compact_fix.rst>`_
     - 9682235
     - fixed compact part: gate defeature bit from 12 spares and metal, 52
       nets rerouted, every base layer kept; first sign-off failed the bench's
       run count and file write and the record, bench reworked; typical power
       with the bit at 0 and 1; review rows F1 to F4
     - +24.5 (sign-off)
     - 0
     - +10.0
     - -
     - 0
     - 48,699
     - 7,097
   * - `r28 <r28_release_1_5.rst>`_
     - 2c744f8
     - release 1.5: clean rebuild of all six builds, SIGNOFF PASS for each
       and for the fixed part's release run, hand-off; ten DEF and GDS equal
       to r19 and r26, the fixed part's equal to a working-tree rebuild
     - +24.5 (fixed part)
     - 0
     - +10.0
     - -
     - 0
     - 48,699
     - 7,097
   * - `r29 <r29_checks_rerun.rst>`_
     - 9960923
     - release 1.5 rebuilt after the own checks' mends: twelve DEF and GDS
       equal to r28; release 1.1's sign-off killed out of memory with six
       side by side, SIGNOFF PASS when run again alone; every other sign-off,
       check, proof and test passed
     - +24.5 (fixed part)
     - 0
     - +10.0
     - -
     - 0
     - 48,699
     - 7,097
   * - `r30 <r30_signoff_limit.rst>`_
     - 1b1dfcb
     - make signoff with four sign-off runs at a time: the first four SIGNOFF
       PASS at a peak of 35.1 GB used; stopped at the end of the session
       before the last two runs, the own checks and the tests
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r31 <r31_selector_mend.rst>`_ (first mend)
     - 0f3101e
     - three parts routed with the root's replacement alone; the grade's
       sign-off bench took 51 cycles for warps 9 to 56 of a burst
     - +18.2 (flow, low-power part)
     - 0
     - -
     - -
     - -
     - 44,558 synthesized
     - 7,177.2
   * - `r31 <r31_selector_mend.rst>`_ (runner-up on the level-4 output)
     - 0f3101e and working tree
     - global route; the grade at -73.3 and the compact part at -28.8 ps,
       not routed in detail
     - -73.3 (grade)
     - -2,146
     - +24.1
     - 214 tracks over
     - -
     - 47,564 synthesized
     - -
   * - `r31 <r31_selector_mend.rst>`_ (kept mend)
     - f670d61 to a4a0763
     - three parts routed, signed off with ``--record``: grade PASS, the
       two 900 MHz parts failing goals only
     - +28.5 (low-power part)
     - 0
     - +9.4
     - -
     - 0
     - 45,441 synthesized
     - 7,471.4
   * - `r32 <r32_release_1_6.rst>`_
     - a4a0763, fast-forwarded to 8660bc0
     - release 1.6: make signoff from a fresh clone, grade PASS, low-power
       and compact parts OPEN on listed goals
     - +28.5, +33.9, +20.8
     - 0
     - +9.4, +8.8, +10.4
     - -
     - 0
     - 52,075, 52,880, 51,206 placed
     - 7,471.4, 7,509.7, 7,416.1
   * - `r33 <r33_selector_heap.rst>`_
     - abb65ea to 57eaede
     - heap selector: three parts routed, signed off from the working tree with
       ``--record``: grade PASS, compact part OPEN, low-power part FAIL on
       ``leakage_power_mw``
     - +17.3, +26.5, +28.0
     - 0
     - +8.3, +8.7, +9.7
     - -
     - 0
     - 66,045, 66,281, 64,007 placed
     - 8,490.1, 8,456.1, 8,323.3
