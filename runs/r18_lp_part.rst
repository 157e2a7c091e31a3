r18: the low-power part, layout and sign-off
============================================

Run r18 built the low-power part (``lowpower/plan.rst``) from synthesis to GDS
in ``build/wfu_lp`` and signed it off with ``signoff/wfu_lp.toml``. The
database that was signed off has final DEF sha256 0091fd04...b69152d1 and GDS
e93d3f8f...a972b1f. The flow and the part were at commit 9e024c8, with the
records not yet committed; 8 threads for the clock tree, routing, recovery
and sign-off.

Attempts
--------

Four layouts decided something, each judged by the sign-off's power analysis
or its checks:

1. The RTL patch without the threshold-voltage stage. The virus run drew
   8.242 mW in the standard cells and the typical run 5.310 mW, 21.0% and
   21.3% below release 1.1, which met both power targets. Standard-cell
   leakage fell only 7.8% (0.073 mW), which missed its target, so the
   threshold-voltage stage followed.
2. With the stage. A first version moved 12,943 cells on a copy of release
   1.0's routed database: its large batches, started with the SLVT cells,
   used the slack of the worst paths first, and later batches were undone
   whole. Moving LVT cells first, in batches of at most 2,500, moved 39,053.
   On the part the stage moved 38,757 cells, but the views failed: the
   RVT FF view of XNOR2x1, XNOR2x2 and XOR2x2 carries a timing arc that the
   other corners lack, and the timer's warning stopped the reading of the
   constraints. Those cells now keep their flavour (review L1 widened it to
   all seven such cells).
3. The first whole sign-off was stopped after its ``rtl`` check ended in an
   error: both intake entries in one array written under two gated clocks
   were read as a memory cell without a Liberty view. Each entry now has its
   own register.
4. The layout recorded here. Its view step stopped on the timer's warning
   for an RVT XOR2x1, a fourth cell with the extra FF arc (review row L1),
   and that failure was missed: ``build/wfu_lp/views`` kept the Liberty and
   SDC views of attempt 2, which had been committed. The stage then kept all
   seven such cells, and the same database came out byte for byte, since
   the part's final netlist held none of them after the change. The first
   whole sign-off passed 29 checks and failed only ``record``, since
   ``runs/signoff.csv`` had no row for the part; the second, with
   ``--record``, gave SIGNOFF PASS. Its ``rebuilt`` check compared the
   stale views with the same stale committed views, so for the five Liberty
   and SDC files it proved nothing. The fresh clone of run r19 built the
   right views, its release run failed on those five files alone, and
   commit 52992c5 committed them; ``make lp-views`` here then gave the same
   bytes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - synthesis
     - -
     - -
     - 44,150 cells, 8,180 registers (43 more than release 1.1)
   * - placement
     - +58.8
     - -
     -
   * - clock tree and repair
     - +41.1
     - +17.2 (SS)
     - ``clk`` insertion 245.6 ps, skew 41.3 ps at SS
   * - global route
     - -
     - -
     - overflow 1 track on 1 edge after repair, routed clean
   * - threshold-voltage recovery
     - +21.9 to +20.0
     - +8.1 to +9.7
     - 38,823 cells LVT to RVT, 48 SLVT to RVT, 43 SLVT to LVT; leakage at
       TT 67.5 to 29.2 uW by the flow's report
   * - ECO stage
     - +20.0
     - +9.7
     - nothing to repair, database passed on unchanged
   * - sign-off
     - +28.7 (func), +196.1 (shift)
     - +9.1 (both modes); +16.1 at TT
     - SIGNOFF PASS, 29 checks

Sign-off
--------

``signoff run signoff/wfu_lp.toml --record`` gave SIGNOFF PASS: 29 checks
passed, with frozen, antenna, levels, faults and record not applicable (the
record check wrote 25 figures). The goals: setup slack +28.7 ps (at least
+10), ``power_mw`` 59.054 (at most 59.947), ``macro_power_mw`` 51.080 (at
least 51.08), ``leakage_power_mw`` 1.0695 (at most 1.078), die 16,575 um2.
The rebuilt LEF equals ``views/wfu.lef``; the Liberty and SDC views were
stale in this run (attempt 4 above). Mutants 96.7% (29 of 30 caught, 2
proved equivalent), control mutants 100%, coverage 99.1% of lines and 98.2%
of branches. The mutant that survived is
``u_selector.g_node[13].g_stage.below`` stuck at 1: a stage node of level 4
that loads in every cycle. Its loads are all exact, so no port and no
assertion shows it; only the power does. It is a listed miss.

Power
-----

The typical run on the part (``make lp-typical``) gave 56.122 mW, of which
51.041 mW in the register files. ``checks/power_classes.py`` on both runs:

.. list-table:: Standard-cell power by class (mW), release 1.1 (r17) and the part
   :header-rows: 1

   * - Class
     - Virus, 1.1
     - Virus, part
     - Typical, 1.1
     - Typical, part
   * - clock tree buffers and inverters
     - 2.534
     - 1.830
     - 2.025
     - 1.538
   * - clock gates
     - 0.272
     - 0.195
     - 0.160
     - 0.121
   * - register clock pins
     - 3.936
     - 2.300
     - 2.738
     - 1.644
   * - registers, rest
     - 0.708
     - 0.720
     - 0.286
     - 0.296
   * - logic
     - 2.713
     - 2.661
     - 1.423
     - 1.369
   * - hold buffers
     - 0.107
     - 0.098
     - 0.048
     - 0.043
   * - port buffers
     - 0.165
     - 0.169
     - 0.070
     - 0.071
   * - standard cells
     - 10.431
     - 7.974 (-23.6%)
     - 6.750
     - 5.081 (-24.7%)
   * - leakage, in the classes above
     - 0.079
     - 0.038 (-51.4%)
     - 0.076
     - 0.037

Leakage in the part is LVT 0.013, RVT 0.005 and SLVT 0.020 mW. The SLVT
share grew from 0.018 mW in release 1.1, since the part's repair used 1,723
SLVT cells (3.5%) against release 1.1's 3.1%, and those now hold half of the
leakage. The selector's stage registers are clocked in 30% of the virus run's
cycles (100% in release 1.1) and 14% of the typical run's (48%), the intake's
in 27% and 16% (100%), and the pool array's in 7.4% and 2.1% (11.6% and
6.7%).

Own checks
----------

Scan shift through 16 chains and 8,178 flops, four-state on the synthesized
and final netlists, SLVT 3.5% of 49,343 cells (8,749 LVT, 38,871 RVT), clock
check (``clk`` insertion 244.5, 180.3 and 144.8 ps and skew 38.3, 30.5 and
26.1 ps at SS, TT and FF; slew 41.8 ps at TT), Liberty latency, IR list
(VSS 2.28% and VDD 1.72% at 1.25 times the virus power,
``runs/r18_lp_ir_hot_spots.rst``), path report and the floorplan check all
passed. The path report reads +20.0 ps at SS on the selector's first stage
(``g_pool[*].pool_pc`` into level-2 ``key_q``), 8.7 ps less than the
sign-off.

Not run here: the release run and the hand-off, which are in the closing run
of release 1.3.
