r27: metal fix of the compact part, gate defeature bit
======================================================

Run r27 made the fixed compact part of release 1.5 from the compact part's
final database of release 1.4 (run r26, rebuilt byte for byte in the working
build), as the gate defeature plan describes: ``CTRL.PORT_GATE_OFF`` and
``PARAMS.REVISION`` = 3 from 12 spare cells and metal alone. The plan and the
specification section were reviewed before the first layout run (rows F1 to
F4 of the design review), and every build step ran from commit 0d7ae49 on.

Layout
------

The review ran the layout stage of commit 0d7ae49 on a scratch copy and found
that it stops at its second connection: the spare gates are ``dont_touch``,
and the database refuses to disconnect a pin of such a cell (F1). The stage
now lifts the mark on the used gates for the change and sets it again. Its
first run in the project (the stage of commit b0cfecb, 30 s with eight threads)
found every tap by support and function with one match each, except
``take_n``, where the two inverse nets ``net704`` and ``_12970_`` both match
and the nearer is taken:

.. code-block:: text

   spare group spare_g06 serves u_regs.intake_bit$_SDFFE_PP1P_, u_regs.issue_bit$_SDFFE_PP1P_, u_regs.count_bit$_SDFFE_PP1P_, 12.4 um on average
   spare group spare_g02 serves u_issue.u_port_clock_gate.u_icg, 19.0 um on average
   CTRL write: _43024_, driven by _78842_ 12.7 um from the spare flop (1 nets match)
   core reset: net4070, driven 17.1 um from the spare flop
   clock: clknet_leaf_27_clk, driven 1.9 um from the spare flop
   scan: the spare flop goes ahead of u_regs.rdata[20]$_DFFE_PP_, after u_regs.rdata\[22\]$_DFFE_PP_
   fix: 12 spares used, 31 nets to reroute
   fix after at ss: setup 14.7 total 0.0, hold 32.1 total 0.0
   fix after at ff: setup 316.4 total 0.0, hold 10.1 total 0.0

The router left no marker. The flow's own extraction gives the same worst
slacks as before the fix. The table of the used spares that the stage wrote
first lacked the flop's clock pin, whose pin type is a clock, not a signal;
the stage now lists every pin but the supplies, and the table is committed as
``eco/port_gate_off/spares.tsv``.

.. list-table:: New paths (the stage's extraction)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Plan's estimate at SS
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - write data and decode to the bit
     - about +290
     - +385.9
     - +44.2
   * - bit to the gate enable
     - about +600
     - +658.0 (from ``o_valid``)
     - +143.6
   * - read value to ``rdata[3]``
     - about +230
     - +211.4
     - +58.9
   * - read value to ``rdata[25]``
     - about +130
     - +116.1
     - +88.2
   * - scan link into the bit, out of it
     - like the old link (+23.1 hold)
     - +967.0, +967.7
     - +22.7, +19.3

The two read paths came out 19 and 14 ps under the plan's estimates, and
each keeps over 100 ps.

Sign-off
--------

The first whole sign-off of ``signoff/wfu_compact_eco1.toml`` (eight threads,
15 min) passed every layout, timing, logic and function check, and failed two:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  rtl          7 of 7 items passed, 844 s
   PASS  gatesim      50 of 50 items passed, 710 s
   FAIL  design       12 of 14 items passed, 107 s
           fail bench/runs: 25 runs (at most 12)
           fail bench/writes: 1 places where the bench writes a file: .../src/tb/wfu_tb.sv:4188 $fopen
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wfu_compact_eco1: run once with --record, and commit it
   SIGNOFF FAIL wfu_compact_eco1 (not signed off): 29 passed; failed: design, record

The fix's testbench patch had added the 12 runs again with the bit at 1 and a
run of its own, and wrote a trace file of the port traffic for the compare of
the two values. The sign-off allows twelve runs and no file writes. The fix's
bench now keeps the twelve runs, folds its own checks into one of them and
sets the bit in two, and the compare of all twelve runs at both values runs
beside the sign-off (``make fix-traffic``), from traces printed to the log.
The record row is written by the closing run.

.. list-table:: Figures of the first sign-off against the compact part (run r26)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact part, r26
     - Fixed part, r27
   * - setup, hold (ps)
     - +25.8, +10.0
     - +24.5, +10.0
   * - ``cells_added``, ``removed``, ``resized``, ``moved``
     - -
     - 0, 0, 0, 0
   * - ``nets_rerouted`` (plan: at most 62)
     - -
     - 52
   * - ``cell_area_um2``
     - 7,097.3
     - 7,097.3
   * - ``power_mw``, ``leakage_power_mw``, ``macro_power_mw``
     - 58.998, 1.0773, 51.0807
     - 58.999, 1.0773, 51.0807
   * - IR at 1.25x, VSS and VDD
     - 2.27%, 1.60%
     - 2.27%, 1.60%

The sign-off's setup figure fell by 1.3 ps on a path that the fix does not
touch, through the new extraction of the rerouted neighbours. The nets
rerouted are the 31 that the stage cleared and 21 neighbours that the router
moved, 52 against the plan's 62.

Own checks
----------

On the fixed database every own check passed: the scan-shift simulation (16
chains, 8,179 flops, the spare's chain 542 flops long), the four-state run, the
SLVT share (5.1%), the clock check (``clk`` insertion mean 226.5, 166.9 and
133.8 ps at SS, TT and FF, skew 38.7 ps at SS), the timing-model latencies, the
IR lists (``r27_fix_ir_hot_spots.rst``), the path reports (shift-mode hold of
the two new links +22.7 and +19.3 ps at FF) and the routed floorplan check.
The spare check with the committed table found 12 used spares connected as
listed and 558 free (1.15% of 48,699 placed cells, worst site 20.2 um from a
group), and its four faulted copies failed as they must. The mask report
found every cell instance and the 17 layers below M1 and of the outline
equal, and 13 metal and via masks changed (M1 to M7 with V1 to V6); the copy
with one cell moved fails it. The picture ``r27_fix_cells.png`` shows the used
spares and the 12 new nets on the compact part's floorplan.

Bench and tests
---------------

With the reworked bench (commit 899a0d7) the sign-off's design and bench
checks passed (design 14 of 14, bench 16 of 16, 56 s), as did its gate-level
runs (24 of 24), coverage (99.1% of lines, 98.2% of branches) and mutants (30
of 30, 20 of 20 in control logic), each run alone with an ``--out`` of its
own. ``make fix-traffic`` ran all twelve runs with the bit written to 0 and to
1 and found the port traces of each pair equal (233 to 20,609 lines), and a
seed-1 trace against a seed-2 trace unequal, as it must be. ``make
fix-mutants`` caught all ten hand mutants: the eight of the register side by
the bench, and the gate's two (the bit ignored, the bit inverted) by the gate
probe. The issue-port proof passed on the fixed unit with the bit free, and
its copy whose bit closes the gate failed with a counterexample.

Power
-----

``make fix-power`` ran the typical workload twice on the fixed database, each
run writing the bit after reset, and set both beside the compact part's runs:

.. code-block:: text

   run                           power_mw  cells_mw   change  leak_uw
   compact part, plain             55.870     4.829   +0.000    43.16
   fixed part, bit written 0       55.637     4.614   -0.216    40.68
   fixed part, bit written 1       55.912     4.888   +0.059    40.66

   compact part, virus             58.998     7.917   +0.000    46.08
   fixed part, virus               58.999     7.919   +0.001    46.08

The two runs of the fixed part carry the same traffic, so the bit at 1 costs
0.274 mW of standard-cell power, which is the gate's saving in the typical
run (0.29 mW in run r25's estimate by register group). The plain typical run
issues 1,775 warps and the runs that write the bit 1,591, because the write
shifts the random run's schedule, so the plain run is not compared with them.
