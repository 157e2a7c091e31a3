r12: urgent-hold ECO on the release 1.0 database
================================================

The ECO of release 1.1 (``URGENT_HOLD`` and ``PARAMS.REVISION``) was run three
times with ``make eco-layout`` on the final database of release 1.0, each
time from that same database, after the plan had been reviewed (findings E1
to E6 of the design review). A run took 33 s on 8 threads, and 65 s with a
round of hold repair and a second detailed route. The third run was then judged by the sign-off's
layout and logic checks (``--only``, without the bench) and by the project's
own checks.

.. image:: r12_eco_cells.png
   :width: 600

The picture (``make eco-picture``) shows the 219 cells that the third run
added, against the release's cells. The counter, its gate and leaf buffers and
the read-data terms lie beside the other counters and the ``rdata`` flops at
the west end of the core. ``urgent_q`` and the gates of the event stand
between the intake at the north edge and the pool array.

Run r12a: setup miss through the reset
--------------------------------------

The added logic was first synthesized against input delays that took the
core reset 300 ps after the clock edge and held nothing back for skew. The
synthesis then built the counter's clear and increment as one ripple chain of
about 20 gates, which the reset enters at its head. Routed, that path missed
setup at SS:

.. code-block:: text

   eco after round 0 at ss: setup -22.4 total -36.1, hold -22.2 total -22.2

   u_reset_sync/rebuffer1697/Y (BUFx3_ASAP7_75t_L)        547.3
   u_regs.eco1_198/Y (AO21x1_ASAP7_75t_L)                  614.4
   ... 19 gates ...
   u_regs.g_counter[10].value[31]$_SDFFE_PP0P_/D          1268.5
   slack (VIOLATED)                                        -22.4

The reset leaves its buffer tree 324 ps after the launching edge, and the
capturing flop is clocked 40 ps earlier than the reset synchronizer. The
synthesis constraints of the added logic (``delta.sdc``) now take the reset
450 ps after the edge and hold back 120 ps for skew, uncertainty and wires.
The synthesis then met 1,111 ps with 116 ps to spare, with 216 cells in place
of 212.

Run r12b: an ungated flop on a gate-level net
---------------------------------------------

Setup then met, but hold missed by 20.7 ps at SS and 20.1 ps at FF, and the
clock tree's skew rose to 86.9 ps at SS, from ``u_regs.event_q[10]``. The
script had joined each new sink to the nearest net of the ``clk`` tree that
clocks registers, and for ``event_q[10]`` that was ``clknet_leaf_6_clk``,
which clocks five clock gates and no flop. The flop was clocked there at
154 ps at SS, one gate and one leaf buffer ahead of the flops around it. The
clock gate now joins the nearest net that clocks other clock gates, and each
ungated flop the nearest that clocks flops. Hold repair in this run had added
6 delay cells, which run r12c did not need.

Run r12c: the result
--------------------

.. code-block:: text

   urgency term: _27399_, driven by _63137_
   added logic: 216 cells, 34 flops, 216 new nets
   clock: 3 leaf buffers of BUFx6f_ASAP7_75t_L under the new clock gate, 32 flops
   clock: u_regs.g_counter\[10\].u_clock_gate.u_icg/CLK joins clknet_leaf_7_clk, 1.4 um from its driver
   clock: u_regs.event_q\[10\]$_SDFF_PP0_/CLK joins clknet_leaf_32_clk, 7.8 um from its driver
   clock: u_regs.urgent_q$_SDFF_PP0_/CLK joins clknet_leaf_96_clk, 3.1 um from its driver
   scan chain 0: 536 to 570 flops, the new flops after u_regs.g_counter\[1\].value\[0\]$_SDFFE_PP0P_
   eco: 277 nets to reroute
   eco after round 0 at ss: setup 26.5 total 0.0, hold 26.1 total 0.0
   eco after round 0 at ff: setup 315.9 total 0.0, hold 8.5 total 0.0

No endpoint missed hold, so no repair round ran, and the detailed route ended
with no marker. The new cells moved 1.7 um on average (4.6 um at most) from
their start points into free sites. The sign-off's checks of the layout and
logic, run without the bench, gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 264 s
           note: clock_tree: frozen.except allows 38 changes
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  rtl          7 of 7 items passed, 688 s
   PASS  slack        39 of 39 items passed, 285 s
   PASS  clocks       16 of 16 items passed, 908 s
   PASS  drc          3 of 3 items passed, 958 s
   figures: cells_added=219 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=304

The equivalence checker proved the ECO netlist equal to the patched RTL
(``make eco-equiv``: EQUIVALENT, 25 s). The 38 changes of the clock tree are
the new gate, its 3 leaf buffers, its 32 flops and the 2 ungated flops, which
the frozen table excepts.

Plan against result
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate of the plan
     - Goal
     - r12c
   * - cells added
     - 212 of the netlist (216 after r12a), 3 leaf buffers, up to 15 hold
       buffers
     - at most 240
     - 219 (216 and 3 leaf buffers)
   * - cells removed, resized, moved
     - 0
     - 0
     - 0, 0, 0
   * - nets rerouted
     - about 280
     - at most 450
     - 304 by the sign-off, 277 by the script

The sign-off counts 27 more rerouted nets than the script destroyed, which are
the release nets beside the new wires that the detailed router moved.

Before and after
----------------

Release 1.0 figures are those of run r11. Clock figures come from the clock
check, with the routed parasitics and no derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r11)
     - ECO (r12c)
   * - setup at SS, hold at FF (sign-off)
     - +32.5, +8.8 ps
     - +32.0, +8.8 ps
   * - ``clk`` sinks
     - 8,060
     - 8,094
   * - ``clk`` insertion at SS: min, mean, max
     - 204.2, 213.1, 234.9 ps
     - 204.2, 213.2, 234.9 ps
   * - ``clk`` skew at SS, TT, FF
     - 30.7, 21.1, 18.9 ps
     - 30.7, 21.1, 18.9 ps
   * - ``clk`` slew at TT
     - 49.2 ps
     - 49.2 ps
   * - scan chains
     - 16, chain 0 with 536 flops, 8,101 flops in all
     - 16, chain 0 with 570 flops, 8,135 flops in all
   * - SLVT share
     - 3.1%
     - 3.1% (1,517 of 49,376 cells)
   * - cell area without fill and decaps
     - 56.3% of the core
     - 56.5% of the core

The other 15 chains keep their lengths (536 or 537 flops, and 59 on
``hclk``). The scan-shift simulation passed through all 16 chains of the ECO
netlist (8,135 flops, 1,594 shift cycles), the four-state simulation on the
patched synthesis and on the ECO netlist, the SLVT, clock and floorplan checks
on the ECO database. The read paths through the new terms, from
``make eco-read-paths``:

.. code-block:: text

   read path read            at ss: setup 451.7 ps, u_ahb_bridge.addr[4]$_DFF_P_ to u_regs.rdata[17]$_DFFE_PP_
   read path counter_read    at ss: setup 806.1 ps, u_regs.g_counter[10].value[5]$_SDFFE_PP0P_ to u_regs.rdata[5]$_DFFE_PP_
   read path read_to_fabric  at ss: setup 976.6 ps, u_regs.rdata[18]$_DFFE_PP_ to u_ahb_bridge.hrdata[18]$_DFF_P_
   read path read            at ff: hold 25.0 ps, u_regs.g_counter[10].value[29]$_SDFFE_PP0P_ to u_regs.rdata[29]$_DFFE_PP_

The first path is timed against the crossing's maximum delay and the others
against the ``clk`` and ``hclk`` periods. The worst setup path of the design
is still in the selector, where release 1.0 had it.

Not checked in this run
-----------------------

The bench, gate-level simulation, power, IR, coverage, mutants and the
comparison of the committed views were left to the closing run of release 1.1,
r13, which also rebuilds release 1.0 and the ECO from an empty ``build/``.
