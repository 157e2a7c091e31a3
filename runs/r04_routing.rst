r04: routing, extraction and GDS
================================

Global routing of r03's database left two or three gcell edges over the
adjusted capacity, each with free tracks, and timing at global route held
(+108 ps setup at SS, +9 ps hold at FF). The first detailed route stopped
after nine rounds with 429 markers.

.. code-block:: text

   236 M4 spacing, 94 M4 end-of-line, 47 corner, 43 end-of-line keep-out
   every marker at x 47.68 to 47.81 um, y 2 to 34 um

All of them lay in the pin column of the mirrored lane-record macro
``g_lane[1]``. An M5 track falls right above its M4 pins, so the router
dropped V4 vias onto them, and the landings came within spacing of the
macro's own M4 supply rails. No other macro has a track there. The second
route puts an M5 obstruction over each macro's pin column, so that the pins
are entered along M4, and finished with no marker after seven rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - router markers
     - 429
     - 0
   * - signal wire
     -
     - 325,480 um, 540,170 vias, none on M1, M8 or M9
   * - setup WNS at SS after extraction
     -
     - +117.8 ps
   * - hold WNS at FF after extraction
     -
     - +8.8 ps
   * - ``clk`` insertion and skew at SS
     -
     - 238.5 ps, 39.0 ps
   * - standard-cell area, utilization
     -
     - 8,489 um2, 57%

The GDS is merged from the routed DEF and the kit's cell layouts. The two
register files have no layout and stay as empty cells (black boxes), which
is how the sign-off takes them.

.. image:: layout.png
   :width: 600
