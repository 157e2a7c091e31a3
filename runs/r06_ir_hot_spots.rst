r06: IR hot spots under the virus load
======================================

Run r05b measured the drop of the routed database under the virus workload
with the bumps of the 50 um array as the only sources, and failed both rails.
Power was 61.4 mW, of which the eight register files drew 51.1 mW: each has
about 4.85 mW of internal power in the kit's Liberty, and the limits add
1.0 mW (32x46) or 1.8 mW (128x64) to it. A directory macro then draws about
8.5 mA and a lane-record macro about 9.7 mA, all of it through their M4 pin
bars.

.. code-block:: text

   fail drop/VDD: 7.15 % (at most 2.4), 50 mV at g_dir[2].u_dir_ram.u_macro (96.568, 95.424)
   fail drop/VSS: 8.32 % (at most 2.4), 58.2 mV at g_dir[2].u_dir_ram.u_macro
   VDD: 111794 instances, 16153 over 3% at 1.25x
   VSS: 111794 instances, 62376 over 3% at 1.25x

Cause
-----

Every register file was reached only by the core straps that happened to
cross it. The core M5 straps are 0.12 um wide at a 5.4 um pitch, so a 6.08 um
directory macro had one strap of each net over it, and the macro grid added
only M4 to M5 vias under those. Over ``g_dir[2]`` the VDD grid had 22 V4
cuts and 6 V5 cuts, and the macro itself dropped about 24 mV below the cells
beside it.

The rest of the drop lay in the M8/M9 mesh. Its straps were 1.6 um wide at
12 um for each net, about 3 ohms a square per layer and net at the sign-off's
0.4 ohms a square, and each bump fed one or two straps of its net. The
directory stacks lie at the north edge, 35 to 40 um from the nearest VSS
bumps, and the standard cells there and along the east edge reached 26 mV on
VDD and 33 mV on VSS.

Clock buffers were no cause. With the power of the whole clock tree set to
zero, the grid analysis of the layout tool lowered the worst register file by
0.3 mV, and the densest tile of clock buffers (10 x 10 um in the lookup
region) carried 0.08 mW. The one exception is the buffer that clocks each
register file (``BUFx12f``, 28 uW), which the clock-tree stage puts in the
first row past the macro's halo, 2 to 3 um from the nearest core M5 strap.

Fix
---

The M8 and M9 straps are now 2.0 um wide, the layer's maximum, with VDD and
VSS alternating every 3 um at the 1.0 um wide-metal spacing. Every bump pad
covers two or three straps of its own net, so each net has 64 feed points
instead of 32. The former extra M8 straps over the selector band are no longer
needed, and M5 to M7 over the selector keep their pitch and tracks.

Each register file has its own grid: M5 straps of 0.216 um at 0.96 um, M6 of
0.416 um at 1.2 um and M7 of 0.544 um at 1.6 um, with via arrays from M4 up to
the M8 straps of the core. The M5 straps keep 0.4 um clear of both sides, so
that none lies over the signal pin column, where the router's M5 blockage
stands. A first version that ran them across the whole macro put four supply
straps into those blockages, and the detailed router reported eight shorts on
M5. Over ``g_dir[2]`` the VDD cuts are now 100 V4, 1,170 V5, 1,820 V6,
2,184 V7 and 918 V8.

Each change was judged first with the layout tool's grid analysis on a copy of
the clock-tree database, the grid rebuilt in place, with the per-instance power
of r05b and the bump feed points as sources (about 5 s a try). On r05b's
database that analysis gave 60.9 mV on VDD and 64.8 mV on VSS, with the same
worst instances as the sign-off. It charges about 40% more than the sign-off
to the entry into the macro pins, while standard cells agreed within 1 mV.
Wider M8/M9 alone lowered the worst macro from 64.8 to 46.9 mV (VSS), and
the macro grid then to 18.0 mV, and keeping its M5 straps off the pin column
cost 0.7 mV of that. Denser M6 and M7 in the macro grid and wider
M5 there gained less than 1 mV. Core M7 at half the pitch gained 0.6 mV and
was left out, since it costs the selector's tracks.

Result
------

.. code-block:: text

   PASS  power        4 of 4 items passed, 372 s
   FAIL  ir           2 of 3 items passed, 510 s
           fail pending/*: nothing fails under the pending row wfu:ir: remove the row
   figures: power_mw=61.496 ir_drop_pct=2.096 ir_drop_mv=14.672
   VDD: 111613 instances, worst 10.02 mV (1.43%, 1.79% at 1.25x) at clkbuf_leaf_125_clk (101.088, 93.15), 0 over 3%, ok
   VSS: 111613 instances, worst 14.67 mV (2.10%, 2.62% at 1.25x) at _57989_ (64.665, 85.86), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

Power was 61.5 mW. The ir check itself reported its items within the limit
and failed only on the pending row for ``wfu:ir``, which was then removed.
The table lists every spot of r05b over 16.8 mV (2.4%). Standard cells are
grouped by region: north above y = 68 um, south below y = 36 um, west of
x = 52 um and east of x = 105 um. Figures are the sign-off's at the virus
power, and the percentages are of the 0.7 V supply at that power. The r06
column comes from the database of commit 47aeeb6. The r11 column comes from
the final database of the closing run r11, which is the database handed over:
it was rebuilt from synthesis with the ECO stage and with the register-file
clock buffers on the core straps (run r10), and each spot's figure is the
worst instance of that spot in the sign-off's voltage files, listed by
``make ir-list``.

============================  ====  ============  ============  ============  ============================
Spot (instances over)         Rail  r05b, mV      r06, mV       r11, mV       Done there
============================  ====  ============  ============  ============  ============================
g_dir[2] register file        VDD   50.0 (7.15%)  10.0 (1.42%)  10.0 (1.43%)  macro grid, mesh
g_dir[0] register file        VDD   45.0 (6.43%)  8.9 (1.27%)   8.9 (1.27%)   macro grid, mesh
g_dir[3] register file        VDD   44.6 (6.37%)  8.3 (1.19%)   8.3 (1.19%)   macro grid, mesh
g_dir[1] register file        VDD   38.0 (5.42%)  6.8 (0.97%)   6.8 (0.97%)   macro grid, mesh
cells, north centre (6855)    VDD   25.7 (3.68%)  10.0 (1.43%)  9.1 (1.30%)   mesh
g_lane[0] register file       VDD   21.8 (3.12%)  3.9 (0.55%)   3.9 (0.56%)   macro grid, mesh
cells, north east (8648)      VDD   21.7 (3.10%)  8.2 (1.17%)   8.0 (1.14%)   mesh
g_lane[1] register file       VDD   20.3 (2.90%)  4.6 (0.66%)   4.6 (0.66%)   macro grid, mesh
g_lane[3] register file       VDD   19.9 (2.85%)  5.5 (0.78%)   5.5 (0.79%)   macro grid, mesh
cells, north west (624)       VDD   18.5 (2.65%)  7.7 (1.09%)   7.7 (1.10%)   mesh
cells, middle centre (19)     VDD   17.2 (2.46%)  5.5 (0.79%)   5.8 (0.83%)   mesh
g_dir[2] register file        VSS   58.2 (8.32%)  11.4 (1.62%)  11.4 (1.63%)  macro grid, mesh
g_dir[0] register file        VSS   55.7 (7.96%)  12.7 (1.82%)  12.7 (1.81%)  macro grid, mesh
g_dir[3] register file        VSS   55.4 (7.91%)  9.9 (1.41%)   9.9 (1.41%)   macro grid, mesh
g_dir[1] register file        VSS   53.0 (7.57%)  11.3 (1.61%)  11.3 (1.61%)  macro grid, mesh
g_lane[3] register file       VSS   43.7 (6.25%)  12.1 (1.73%)  12.1 (1.73%)  macro grid, mesh
g_lane[0] register file       VSS   34.4 (4.91%)  11.6 (1.65%)  11.6 (1.66%)  macro grid, mesh
cells, middle east (9863)     VSS   33.5 (4.78%)  9.0 (1.29%)   9.0 (1.29%)   mesh
cells, south east (7699)      VSS   33.4 (4.77%)  11.8 (1.68%)  11.7 (1.67%)  mesh
cells, north centre (12119)   VSS   32.6 (4.66%)  14.7 (2.10%)  13.6 (1.94%)  mesh
g_lane[1] register file       VSS   30.6 (4.38%)  8.3 (1.18%)   8.3 (1.19%)   macro grid, mesh
g_lane[2] register file       VSS   30.3 (4.33%)  8.9 (1.27%)   8.9 (1.27%)   macro grid, mesh
cells, south west (7787)      VSS   28.8 (4.11%)  11.2 (1.60%)  11.3 (1.61%)  mesh
cells, middle centre (11064)  VSS   26.4 (3.77%)  9.6 (1.37%)   9.5 (1.36%)   mesh
cells, middle west (6835)     VSS   25.2 (3.60%)  8.8 (1.25%)   10.1 (1.44%)  mesh
cells, south centre (3311)    VSS   21.8 (3.11%)  6.8 (0.97%)   6.7 (0.96%)   mesh
cells, north east (2019)      VSS   21.3 (3.04%)  6.8 (0.98%)   6.8 (0.97%)   mesh
cells, north west (1663)      VSS   20.5 (2.92%)  7.9 (1.13%)   8.0 (1.14%)   mesh
============================  ====  ============  ============  ============  ============================

The worst instance is now the clock buffer of ``g_dir[1]`` and the cells in
its row, beside the macro's pin edge, whose rails reach the next core M5 strap
only after 2 to 3 um of M1 and M2. With that buffer's power set to zero, the
worst VSS drop of the clock-tree database fell from 14.9 to 12.7 mV (then at
``g_dir[0]``), so moving these buffers onto a core strap is the next step if
the margin of 2.1 mV must grow.

No clock buffer was moved, and the tree is the same as in r05b (225.4 ps
insertion at SS at the tree stage). Global routing ended with 3 gcell edges
over the adjusted capacity, all with free tracks (4 in r05b), and the router
left no marker. The sign-off's slack, clocks and routing checks passed on the
same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r05b
     - r06
   * - setup WNS at SS
     - +45.4 ps
     - +37.0 ps
   * - hold WNS at FF
     - +9.3 ps
     - +9.1 ps
   * - mean ``clk`` arrival at SS, skew
     - 194.2 ps, 20.3 ps
     - 198.9 ps, 23.6 ps
   * - signal wire, vias
     - 329,902 um, 534,193
     - 337,633 um, 537,093
   * - global-route edges over capacity
     - 4
     - 3

.. image:: r06_ir_VDD.png
   :width: 600

.. image:: r06_ir_VSS.png
   :width: 600

Not checked in this run: drc and lvs with the 2.0 um M8/M9 straps and the new
via arrays, and the rest of the sign-off. The register files' power is the
Liberty's placeholder plus the limits' figure, so every drop here is an
estimate.

Final database
--------------

Run r08's worst VSS instance was a filler in the top row at (64.53,
101.52) um, 14.24 mV (2.54% at 1.25 times), beside the clock buffer of
``g_dir[0]``. That row runs from the halo of the west directory stack to the
first core M5 strap pair at x = 67.2 um, and the buffer sat west of the pair,
so its current ran along the row's rails. The clock stage now fixes every
register-file clock buffer across the first core strap pair outside the
macro's halo (run r10). On the final database the worst VSS instance is that
buffer itself, now on the strap pair, at 13.62 mV (2.43% at 1.25 times), and
the rest of its drop is the north edge's share of the grid, 35 to 40 um from
the nearest VSS bumps.

=====================================  ====  ==============  ==============
Spot                                   Rail  r08, mV         r11, mV
=====================================  ====  ==============  ==============
cells beside the ``g_dir[0]`` buffer   VSS   14.24 (2.03%)   13.60 (1.94%)
``g_dir[0]`` clock buffer              VSS   14.23 (2.03%)   13.62 (1.95%)
``g_dir[1]`` clock buffer              VSS   12.63 (1.80%)   12.18 (1.74%)
``g_dir[2]`` clock buffer              VSS   13.06 (1.87%)   12.88 (1.84%)
``g_dir[3]`` clock buffer              VSS   12.31 (1.76%)   11.93 (1.70%)
``g_lane[0]`` clock buffer             VSS   10.76 (1.54%)   9.90 (1.41%)
``g_lane[1]`` clock buffer             VSS   6.85 (0.98%)    5.74 (0.82%)
``g_lane[2]`` clock buffer             VSS   7.54 (1.08%)    6.55 (0.94%)
``g_lane[3]`` clock buffer             VSS   11.53 (1.65%)   10.26 (1.47%)
``g_dir[0]`` clock buffer              VDD   9.56 (1.37%)    8.91 (1.27%)
``g_dir[1]`` clock buffer              VDD   5.38 (0.77%)    4.75 (0.68%)
``g_dir[2]`` clock buffer              VDD   8.63 (1.23%)    8.78 (1.25%)
``g_dir[3]`` clock buffer              VDD   6.30 (0.90%)    6.19 (0.88%)
``g_lane[0]`` clock buffer             VDD   3.57 (0.51%)    2.20 (0.31%)
``g_lane[1]`` clock buffer             VDD   6.17 (0.88%)    5.27 (0.75%)
``g_lane[2]`` clock buffer             VDD   5.72 (0.82%)    4.99 (0.71%)
``g_lane[3]`` clock buffer             VDD   4.40 (0.63%)    3.32 (0.47%)
=====================================  ====  ==============  ==============

The buffers moved by 0.9 to 1.5 um, but for ``g_dir[2]``'s, which sat on a
strap pair already. Its VDD drop rose by 0.15 mV with the rebuild. The clock
tree held its figures (the clock check, routed parasitics, no derate):

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r11
   * - ``clk`` insertion at SS, maximum
     - 235.9 ps
     - 234.9 ps
   * - ``clk`` skew at SS
     - 32.1 ps
     - 30.7 ps
   * - ``clk`` slew at TT
     - 49.0 ps
     - 49.2 ps

Every instance of the final database is within the limit: the worst are
13.62 mV on VSS (2.43% at 1.25 times) and 9.98 mV on VDD (1.78%), against 3%.
The maps of run r11 are ``r11_ir_VDD.png`` and ``r11_ir_VSS.png``.
