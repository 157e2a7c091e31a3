r14: timing study of the 1.0 GHz grade
======================================

Run r14 asked where release 1.1 stops at 1.000 ns, and what the release flow
makes of the same RTL synthesized for that period. It ran on commit e9be08b
with the grade's files not yet committed, with 8 threads.

Release 1.1 at 1.000 ns
-----------------------

The final database of release 1.1 (run r13) was timed at SS with its own
parasitics and the grade's constraints (``clk`` at 1,000 ps, everything else
as in the grade's patch). 1,463 endpoints miss, all in ``clk``. Hold within one
clock does not depend on the period.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - selector stage registers
     - 1,407
     - -84.5
   * - intake input (``br_*_pc`` to ``u_intake.entry``)
     - 14
     - -83.8
   * - issue
     - 3
     - -47.7
   * - lookup (``l_way_pc`` and the directory read into L)
     - 39
     - -40.2

The worst selector path launches from ``g_pool[45].pool_pc[2]`` at 223.6 ps,
behind the pool's clock gate, runs through 12 OA332 cells of the first compare
(LVT at the head, SLVT after), five MAJ and OA cells of the second, an OR2x4
driving 7 loads and an INVx6 driving 12, and reaches
``g_node[43].g_stage.local_q[0]`` at 1,246.7 ps against 1,162.3 ps required.
The intake path takes the 400 ps input delay, then the fold and the multiply by
677 in full adders, and reaches ``u_intake.entry[1][9]`` at 1,223.0 ps against
1,139.1 ps. The lookup path runs from ``u_lookup.recent[75]`` through the
forwarding compare (an OR3x4 driving 40) and the PC compare into
``l_way_pc[110]`` at 1,180.3 ps against 1,140.1 ps.

Synthesized at 1.000 ns
-----------------------

The release 1.1 RTL was synthesized with the grade's constraints and laid out
with the release flow, first on the default floorplan (the study folder), then
as the grade (``make grade-gds``), on the release core with the pins of
``views/wfu.lef``. Setup at SS and hold at FF from the stage logs of the grade
build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Utilization
   * - placed, ideal clocks
     - +41.8
     - -
     - 55%
   * - clock tree, after repair
     - +32.7
     - +9.9
     - 57%
   * - global route, after repair
     - +25.0
     - +9.6
     - -
   * - routed and extracted
     - +26.5
     - +7.6
     - 57%

The synthesis made 44,063 cells (release 1.1's whole patched synthesis:
43,987). The ECO stage found nothing to repair. Flow time from the netlist to
GDS was under five minutes. On the default floorplan the pin placer put 221
of the 512 signal pins elsewhere than release 1.0, which is why the grade takes
its pins from the committed abstract; with them, the grade's floorplan pins
and macros equal release 1.0's byte for byte, and the grade's LEF equals
``views/wfu.lef``.

First sign-off of the grade
---------------------------

A whole sign-off of ``signoff/wfu_1ghz.toml`` on that build found the one
failure that the plan then had to answer:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 589 s
           fail run/test=throughput: BENCH FAIL 1 errors in test throughput, after:
           ERROR throughput: urgency reference open in 1 stall cycles from cycle 18746 on

Every check that had finished before the run was stopped passed, slack
included. It was stopped because a call of ``make paths`` on the grade's folder
without the grade's settings had laid the design out again on the default
floorplan while the sign-off was reading it (review finding G2). The class
figures taken from that re-laid-out build, and a floorplan-check failure of
its scan chains (the check did not follow clock inverters that repair had put
on a chain), were set aside; the check was mended, ``grade.mk`` now stops such
a call, and run r15 rebuilt the grade and judged it in one sign-off.

Decision
--------

Synthesis at the new period with SLVT free in repair closes every class, with
the selector stage registers the least (+26.5 ps) and the SLVT share at 15.7%.
No RTL change is made for the grade (plan, section Fixes).
