r23: the compact part, layout attempts and closure
===================================================

Run r23 built the compact part (``compact/plan.rst``) in ``build/wfu_compact``
from the low-power part's sources in a 143.64 x 97.2 um die and judged each
layout at placement, global route and by the sign-off. The flow and settings
of the layout that was kept are those of commit e45b6ab; earlier attempts are
named by what they changed. Eight threads for the tree, routing and recovery
unless said; a layout at four or six threads gave the same DEF where both
were built. The layout kept was signed off again from a fresh clone in run
r24 (Releases and parts, section Release 1.4).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Attempt
     - Change and result
     - Decision
   * - A
     - Core 139.32 x 92.88 um with the flow of the low-power part and 30
       spare groups. Setup +45.3 ps placed, +22.8 ps at global route, +20.0
       ps after recovery, hold +8.5 ps at FF. ``cell_area_um2`` 7,194.8,
       53.5 um2 over the target: hold delay cells 136.2 um2, repair
       323.3 um2, spares 47.2 um2.
     - over area; the hold cells were studied
   * - B
     - Scan chains regrouped by leaf net after the tree: shift paths between
       leaf nets fell from 5,129 to 1,015, hold delay cells from 136.2 to
       55.6 um2, ``cell_area_um2`` 7,096.6.
     - kept
   * - B, sign-off
     - The first trial sign-off stopped its netlist checks: each tie net had
       the name of its tie cell, which Verilog does not allow, and the tie
       nets, set ``dont_touch``, were left unrouted by the router (60 nets
       without parasitics). The nets were renamed ``spare_g<NN>_low0/1``
       and left free. The spare check then failed all 30 spare flops, which
       the threshold-voltage stage had moved to RVT: the stage now skips
       every spare. The next sign-off passed 28 checks and left one goal
       open (below).
     - mended
   * - 42 groups
     - Core 136.08 x 90.72 um (die 13,344 um2, 19.5% below the low-power
       part's): placed +45.6 ps at 69% of the core, global route +50.4 ps
       after repair with 4 gcell edges over the derated capacity, detailed
       routing without a marker.
     - not taken to sign-off; the 43-group core meets the target with more
       room
   * - C, review
     - Review rows C1 to C4: ``clk`` and ``rst_n`` had left the north
       centre, 60 west pins stood in front of lane register file 0, and the
       scan checks counted the spare flops. After the pin fix the first
       detailed route left 246 markers on west and north pins off the track
       grid; the pins are now put on tracks. ``cell_area_um2`` 7,124.0.
     - mended
   * - D, power
     - The typical run gave 5.181 mW of standard-cell power against the
       low-power part's 5.081 mW; the clock tree was 1.595 mW against 1.538.
       Leaf clusters of 16 sinks (5.213 mW) and of 32 (5.244 mW) were worse;
       a span of 30 um gave 5.140 mW, 40 um 5.144 mW and 50 um 5.114 mW.
       Power recovery by repair at global route changed nothing at a +30 ps
       margin and only the area at +15 ps (5.183 mW).
     - 30 um kept
   * - D, 50 um
     - Signed off with 28 checks passing, but the project's clock check
       failed: the trunk net into ``clkbuf_2_3__f_clk`` had a 72.2 ps slew
       at TT against the 60 ps limit, and 62.6 ps with the tool's clock-net
       repair.
     - dropped
   * - E (kept)
     - Span of 30 um: setup +20.0 ps after recovery by the flow, hold +9.2
       ps, clock slew 48.1 ps at TT, ``cell_area_um2`` 7,089.1.
     - signed off in run r24

Area
----

``checks/area_classes.py`` on the low-power part's final database (run r21)
and on the kept layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Low-power part (um2)
     - Compact part (um2)
   * - registers
     - 2,987.8
     - 2,993.6
   * - clock gates
     - 57.6
     - 57.6
   * - logic
     - 3,482.2
     - 3,432.2
   * - repair buffers and inverters
     - 335.2
     - 372.9
   * - hold delay cells
     - 141.5
     - 53.0
   * - clock tree
     - 102.1
     - 97.5
   * - port buffers and ties
     - 35.2
     - 35.1
   * - spare cells
     - -
     - 47.2
   * - ``cell_area_um2``
     - 7,141.3
     - 7,089.1

The area came from the hold delay cells on the shift paths, which the
regrouped chains made unneeded (88.5 um2 less). The synthesized logic is
50.0 um2 smaller and the repair class 37.7 um2 larger, partly because repair
remapped more gates, which then count as repair. The saving paid for the
spare cells. The total wire length did not fall with
the core (344,000 um against 341,000 um): the logic's nets are short already,
and the wires that the smaller outline shortens are few.

Power
-----

Standard-cell power against the low-power part (``checks/power_targets.py``,
virus window of each sign-off and the whole typical run):

.. list-table::
   :header-rows: 1

   * - Target
     - Low-power part (mW)
     - Compact part (mW)
     - Result
   * - standard cells, virus run (run r24)
     - 7.974
     - 7.957
     - met
   * - standard cells, typical run
     - 5.081
     - 5.140 (+1.2%)
     - missed
   * - ``power_mw``, virus run (at most 59.947)
     - 59.054
     - 59.036
     - met
   * - ``leakage_power_mw`` (at most 1.078)
     - 1.0695
     - 1.0699
     - met

What still costs power in the denser core is the clock tree, whose trunk
takes larger buffers near the root, and the logic of the selector and pool
array, whose nets are not shorter than before. The typical run's target is
missed by 0.059 mW (1.2%) and stays a listed miss; no setting that was tried
closed it without breaking the clock slew limit.

The register files' own power is unchanged: each one's internal and leakage
power equals the low-power part's to the last digit, and only the switching
of the read-data wires that they drive is lower, which the sign-off counts
into ``macro_power_mw`` (51.079 mW in run r24, under the 51.08 goal by about
1 uW). That goal is a pending row with a 'tool:' reason, and
``checks/macro_power.py`` stands in for it.

Unchecked
---------

The 42-group core was not signed off, so what limits a smaller outline is not
known beyond placement and routing: it routed, and its timing at global route
was better than the kept layout's. The global route of the kept layout ends
with a few gcell edges one track over the derated capacity (review row C3).
