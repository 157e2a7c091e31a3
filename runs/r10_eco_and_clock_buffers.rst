r10: ECO stage and register-file clock buffers on the core straps
=================================================================

Two flow changes were judged on one rebuild from synthesis (commits 89f0f04
and 1714751), with the sign-off's power and IR checks and the project's clock
check on its final database. The RTL and every other stage are unchanged.

ECO stage
---------

``flow/eco.tcl`` now runs between routing and the final stage. It extracts
the routed database, times it at SS and FF, and repairs only what misses its
margins (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, 0 ps by default) or
breaks a slew, capacitance or fanout limit. It then legalizes only the new and
resized cells, removes the wires of the nets on them and routes those nets
again, and fails on any router marker. On the rebuilt design nothing missed,
and the stage passed the routed database on unchanged:

.. code-block:: text

   eco before at ss: setup 26.5 total 0.0, hold 25.6 total 0.0
   eco before at ff: setup 315.9 total 0.0, hold 8.5 total 0.0
   eco before: 0 slew, 0 capacitance and 0 fanout violations
   eco: setup at SS, hold at FF, slew, capacitance and fanout meet their margins; the routed database passes unchanged

The repair path was exercised on a copy of the same routed database with
margins of 40 ps for setup and 15 ps for hold, which the design misses by
13.5 and 6.5 ps. The stage took 56 s on 8 threads:

.. code-block:: text

   eco: 2261 cells added, 85 resized or moved, 0 removed, 4768 nets to reroute
   eco after at ss: setup 40.1 total 0.0, hold 36.8 total 0.0
   eco after at ff: setup 321.2 total 0.0, hold 14.9 total 0.0
   eco after: 0 slew, 0 capacitance and 0 fanout violations

The router left no marker. A first version locked every cell before the
repair, which kept the repair from resizing any of them and left setup at
33.5 ps; the cells are now locked only around legalization. A second version
took its timing from parasitics that were extracted into memory, which
annotated the corners unevenly (setup 53.7 ps and hold -10.3 ps at FF, against
26.5 and +8.5 from the final stage's SPEF); the stage now writes the SPEF and
reads it back, as the final stage does, and agrees with it to 0.1 ps. The
forced run is not part of the flow: the default margins leave the database
unchanged.

Register-file clock buffers
---------------------------

Run r06 found the buffer that clocks each register file (``BUFx12f``, about
40 uA at the virus load) to be the worst instance after the grid was fixed,
and r08's worst VSS instance lay beside the buffer of ``g_dir[0]`` at the
north edge. The clock stage put each buffer in the first sites past the
macro's halo, where the core M5 straps are cut by the halo and the next strap
pair lies up to 3 um away. The stage now finds the core M5 strap pairs by
query and fixes each buffer across the first pair outside the halo, on the
row of the macro's clock pins. The buffer of ``g_dir[2]`` sat on a pair
already, and the others moved by 0.9 to 1.5 um.

The drops are the sign-off's at the virus power, from its IR check on the
rebuilt database (``--only power,ir``, power 61.5 mW), listed by the
project's IR list; the before column is r08's database.

====================  ====  ==============  ==============
Buffer                Rail  r08, mV         r10, mV
====================  ====  ==============  ==============
``g_dir[0]``          VSS   14.23 (2.54%)   13.62 (2.43%)
``g_dir[1]``          VSS   12.63 (2.26%)   12.18 (2.18%)
``g_dir[2]``          VSS   13.06 (2.33%)   12.88 (2.30%)
``g_dir[3]``          VSS   12.31 (2.20%)   11.93 (2.13%)
``g_lane[0]``         VSS   10.76 (1.92%)   9.90 (1.77%)
``g_lane[1]``         VSS   6.85 (1.22%)    5.74 (1.03%)
``g_lane[2]``         VSS   7.54 (1.35%)    6.55 (1.17%)
``g_lane[3]``         VSS   11.53 (2.06%)   10.26 (1.83%)
``g_dir[0]``          VDD   9.56 (1.71%)    8.91 (1.59%)
``g_dir[1]``          VDD   5.38 (0.96%)    4.75 (0.85%)
``g_dir[2]``          VDD   8.63 (1.54%)    8.78 (1.57%)
``g_dir[3]``          VDD   6.30 (1.12%)    6.19 (1.11%)
``g_lane[0]``         VDD   3.57 (0.64%)    2.20 (0.39%)
``g_lane[1]``         VDD   6.17 (1.10%)    5.27 (0.94%)
``g_lane[2]``         VDD   5.72 (1.02%)    4.99 (0.89%)
``g_lane[3]``         VDD   4.40 (0.79%)    3.32 (0.59%)
====================  ====  ==============  ==============

Percentages are at 1.25 times the virus power. The worst VSS instance is still
the buffer of ``g_dir[0]``, now 13.62 mV against 14.24 mV before, and the rest
of its drop lies in the north edge's share of the grid, 35 to 40 um from the
nearest VSS bump, so moving the buffer further gains nothing. The
worst VDD instance is still the register file ``g_dir[2]`` (9.98 mV, 1.78%).
``g_dir[2]``'s buffer moved by 0.05 um to another row, and its VDD drop rose
by 0.15 mV.

The clock check on both databases, with the routed parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - ``clk`` insertion at SS, maximum
     - 235.9 ps
     - 234.9 ps
   * - ``clk`` skew at SS
     - 32.1 ps
     - 30.7 ps
   * - ``clk`` slew at TT
     - 49.0 ps
     - 49.2 ps
   * - setup at SS, hold at FF (final stage)
     - +25.4 ps, +8.5 ps
     - +26.5 ps, +8.5 ps

The change is kept. The rest of the sign-off was not run on this database;
the closing run r11 runs it whole.
