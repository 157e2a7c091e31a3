r15: the 1.0 GHz grade, built and signed off
============================================

Run r15 built the 1.0 GHz grade from the reviewed plan and judged it in one
whole sign-off, with 8 threads. Its inputs are the files of commit 34cce54,
which was committed while the sign-off ran (the sign-off compares the lock and
the committed views, not the commit).

.. code-block:: text

   make grade-views THREADS=8                                  4 min 19 s
   signoff run signoff/wfu_1ghz.toml -j 8 --record             25 min
   make scan-sim fourstate slvt clock-check liberty-latency floorplan-routed
     ir-list paths (grade settings), make grade-equiv

The build regenerated the grade's copy with the model patch of review finding
G1 and laid the grade out again from the floorplan on, since the floorplan's
key had changed with the re-laid-out build of finding G2. Every stage figure
of the study's grade build came back to the picosecond (run r14's table).

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  slack        39 of 39 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 595 s
   PASS  bench        16 of 16 items passed, 645 s
   PASS  clocks       16 of 16 items passed, 1141 s
   PASS  coverage     3 of 3 items passed, 1179 s
   PASS  gatesim      24 of 24 items passed, 1247 s
   PASS  power        4 of 4 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1413 s
   PASS  rtl          7 of 7 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (r15)
     - Release 1.1 (r13)
   * - ``clk`` period
     - 1.000 ns
     - 1.111 ns
   * - setup at SS, hold at FF (both modes)
     - +35.7 ps, +7.9 ps
     - +32.0 ps, +8.8 ps
   * - setup at TT and FF
     - +203.7 ps, +284.7 ps
     - +220.5 ps, +318.2 ps
   * - synthesized cells, placed cells
     - 44,055; 50,397
     - 43,987 (whole patched synthesis); 49,376
   * - cell area, utilization
     - 7,190 um2, 56.9%
     - 7,118 um2, 56.5%
   * - die
     - 156.6 x 105.84 um, 16,575 um2
     - the same
   * - SLVT share
     - 15.7% (7,927 of 50,397)
     - 3.1%
   * - power of the virus run
     - 67.05 mW, 55.39 mW in the register files
     - 61.51 mW, 51.08 mW
   * - IR drop at the virus power (at 1.25x)
     - VSS 2.13% (2.66%), VDD 1.55% (1.94%)
     - VSS 1.95% (2.43%), VDD 1.43% (1.78%)
   * - ``clk`` insertion, skew at SS (clock check)
     - 232.9 ps, 37.7 ps; mean 209.6 ps
     - 234.9 ps, 30.7 ps; mean 213.2 ps
   * - ``clk`` insertion, skew at TT and FF
     - 170.8 ps, 25.2 ps; 136.4 ps, 20.9 ps
     - 171.3 ps; 138.0 ps
   * - mutants, control mutants, line and branch coverage
     - 100%, 100%, 99.1%, 98.2%
     - the same
   * - merge rates, issue rate; fresh PCs at ``AGE.LIMIT`` 63
     - 1.000, 1.000, 1.000; 0.919 and 0.935
     - 1.000, 1.000, 1.000; 0.924 and 0.937

The fresh-PC rates differ from release 1.1's because the bench's fabric-clock
stimulus falls on other ``clk`` cycles at 1.000 ns; the RTL is the same.

In the gate-level runs of the final netlist, the ``order`` runs hold both
latency bounds (the commit 11 cycles after acceptance took the new lowest PC,
selectable within 7 with the selector's lag of 4, at the port 3 cycles after
the commit, bound 6), and the ``bist`` runs pass the memory test on all eight
register files and set the fail bit of each under an injected fault.

Own checks
----------

.. code-block:: text

   PASS scan shift: 16 chains, 8135 flops, 1563 shift cycles at scan_en=1 test_mode=1 (4 s)
   PASS four-state: 2 netlists
   PASS slvt: 15.7% of cells (limit 25%)
   clk at ss: insertion 232.9 ps (limit 350) at g_lane[1].u_lane_ram.u_macro/rclk, skew 37.7 ps (limit 80)
   clk at tt: insertion 170.8 ps (limit 350), skew 25.2 ps (limit 80)
   clk at ff: insertion 136.4 ps (limit 350), skew 20.9 ps (limit 80)
   PASS clock: insertion, skew and slew within their limits
   PASS liberty latency: 3 libraries read
   FLOORPLAN PASS (16 chains over 8135 flops; clk at the die centre; pins on their sides)
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power
   equivalence of build/wfu_1ghz/final.v with the RTL: EQUIVALENT

The LEF that the grade builds equals ``views/wfu.lef`` (sign-off ``rebuilt``),
and the final DEF's pins equal release 1.0's. The IR hot spots are in
``r15_1ghz_ir_hot_spots.rst`` and the floorplan in ``r15_1ghz_floorplan.png``.

Paths
-----

The path report of the routed grade (the flow's extraction, which reads 9.2 ps
less setup slack than the sign-off on the worst path) has 212 endpoints within
50 ps of their limit at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps), release 1.1 at 1.000 ns (r14)
     - Worst (ps), grade
     - Endpoints within 50 ps, grade
   * - selector stage registers
     - -84.5
     - +26.5
     - 209
   * - issue
     - -47.7
     - +39.1
     - 2
   * - intake input
     - -83.8
     - +49.5
     - 1
   * - lookup
     - -40.2
     - +90.4
     - 0

What limits the clock is the selector stage: pool PC flop behind its clock
gate, the two ripple least-key compares in SLVT, the select and the key and
index muxes. By the sign-off's +35.7 ps, the grade would close at about
0.965 ns. Hold at FF (+7.9 ps) is least between flops of the pool array.
