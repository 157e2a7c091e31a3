r25: typical-run power of the compact part
==========================================

Run r24 signed off the compact part with one target missed: its standard
cells drew 5.140 mW in the typical run (``+test=random +seed=1``) against at
most 5.081 mW. Run r23 had tried the clock tree's cluster sizes and spans
without closing it. This run looked for the saving in the power by instance
of that typical run, changed the RTL for it, and took six layouts, of which
the last is kept. Layouts were built with ``make compact-gds`` on commit
322790e and its working tree, judged by the sign-off's power check with an
``--out`` of their own, and the kept one by a whole sign-off.

Cause
-----

By class (``checks/power_classes.py`` on the sign-off's power runs of the
typical run; logic includes repair buffers):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Low-power part (r21)
     - Compact part (r24)
     - Layout E (kept)
   * - clock tree
     - 1.538
     - 1.567
     - 1.449
   * - register clock pins
     - 1.644
     - 1.636
     - 1.447
   * - registers, data
     - 0.296
     - 0.300
     - 0.308
   * - clock gates
     - 0.121
     - 0.114
     - 0.115
   * - logic
     - 1.369
     - 1.403
     - 1.395
   * - port buffers
     - 0.071
     - 0.079
     - 0.076
   * - hold buffers
     - 0.043
     - 0.040
     - 0.036
   * - leakage
     - 0.036
     - 0.036
     - 0.043
   * - standard cells
     - 5.081
     - 5.140
     - 4.829

The clock tree's leaf buffers are larger in the denser core (BUFx12f where the
low-power part has BUFx4), and the logic's nets carry more switching. By
register group (the sign-off's ``power/instances.tsv`` summed by register
name) the ungated flops stand out: a flop clocked every cycle draws
about 1.12 uW at its clock pin, a gated one that rarely opens about 0.02 uW.
The 260 data flops of the issue port (``port_pc``, ``port_mask``,
``port_slots``, ``port_count``) drew 0.29 mW and load every cycle, while the
port reads them only after a cycle with ``o_valid``, whose duty in the
typical run is 0.34 (the sign-off's activity file). In the virus run their
data change and ``o_valid`` is nearly always high. The virus run's activity
also showed 126 flops clocked every cycle whose data never change there: the
direct-issue register, the commit stage's direct fields and the register
read data.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - ``cell_area_um2``
     - Standard cells, virus / typical (mW)
     - Result
   * - A
     - gates on the port flops (``o_valid``), on ``o_pc`` and ``o_direct``
       (``r_valid``) and on ``o_mask`` and ``o_slot``
       (``r_valid && r_direct``): ``compact/trials/issue_clock_gates.patch``
     - 7,167.5
     - 8.036 / 4.913
     - whole sign-off: setup +25.6 ps, hold +11.0 ps; goals failed on area
       and, by the project's check, on the virus run
   * - B
     - A with the hold delay cells freed for hold repair on global routes
       (``ROUTE_HOLD_CELLS``), on A's placement
     - 7,153.9
     - 8.009 / -
     - hold cells 67.1 um2 where A had 80.8; area and virus run missed
   * - C
     - B with a setup margin of 12 ps after the tree and in the
       threshold-voltage stage (``compact/trials/setup_margin_12.patch``)
     - 7,161.3
     - - / -
     - the repair on global routes still sized every cell for +52 ps;
       dropped
   * - D
     - B with gates on the direct-issue, direct-commit and read-data
       registers (``compact/trials/direct_clock_gates.patch``)
     - -
     - - / -
     - stopped at global route: setup -64.6 ps before repair and -22.9 after,
       on pool-to-selector paths, with 162 gcell edges over the capacity
   * - E (kept)
     - the port flops' gate alone (``compact/issue_port_gate.patch``), hold
       cells at global route
     - 7,097.3
     - 7.917 / 4.829
     - every target met; the ECO stage first stopped (below)
   * - F
     - E with the gates of D
     - 7,156.1
     - 7.837 / 4.767
     - area missed

The output-stage gates of A put 36 hold delay cells on the inputs of
``o_pc`` and ``o_mask``, whose capture clock now comes later, and saved
little: in the virus run ``r_valid`` is nearly always high. The other
differences between the layouts lie in cells that no change touched. The
selector's logic ranged from 1,335 to 1,422 um2, the repair classes from 305
to 437 um2, and the hold cells at global route from 362 to 654 with the same
settings. Each RTL change moves every cell of the placement, so a layout's
figures spread by up to 1% of cell area and 0.1 mW in the virus run, against
the part's margins of 0.6% and 0.06 mW in run r24. Layout E was kept because
it is the smallest change that met every target, not as the best of a sweep.

ECO stage
---------

Layout E's ECO stage had work for the first time on a threshold-voltage
recovered database: four slew violations, four resized cells, eight nets to
reroute. Its fill then stopped, because the filler list held LVT and SLVT
cells only, and a gap beside an RVT cell takes an RVT filler. The stage now
fills with all three flavours (``fill_rows {L SL R}`` in ``flow/eco.tcl``). The stage passes the
released builds' databases unchanged, and the compact part of run r24
rebuilt with the mended stage to the same DEF and GDS.

Kept layout
-----------

``signoff run signoff/wfu_compact.toml --record`` on layout E:

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
           note: nothing fails under the pending row wfu_compact:goals:macro_power_mw in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS wfu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   target	reference mW	part mW	saving %	least %	result
   standard cells, virus	7.974	7.917	0.7	0	pass
   standard cells, typical	5.081	4.829	4.9	0	pass
   standard-cell leakage, virus	0.038	0.046	-20.3	-	shown only
   register files, virus	51.080	51.081	-	-	pass
   power targets: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24
     - Layout E
   * - ``cell_area_um2``
     - 7,089.1
     - 7,097.3
   * - setup at SS, hold at FF (ps)
     - +28.6, +3.2
     - +25.8, +10.0
   * - standard cells, virus / typical (mW)
     - 7.957 / 5.140
     - 7.917 / 4.829
   * - ``power_mw``, ``leakage_power_mw``, ``macro_power_mw``
     - 59.036, 1.0699, 51.079
     - 58.998, 1.0773, 51.0807
   * - hold cells, clock tree, repair (um2)
     - 53.0, 97.5, 372.9
     - 69.4, 85.0, 304.3
   * - IR at 1.25x, VSS and VDD
     - 2.16%, 1.58%
     - 2.27%, 1.60% (``r25_compact_ir_hot_spots.rst``)
   * - SLVT share
     - 3.4%
     - 5.1%

The sign-off's ``macro_power_mw`` was the one pending row of run r24, with a
'tool:' reason (the figure counts the switching of the read-data wires).
The sign-off was run again on this layout, as asked for every 'tool:' row,
and its figure is 51.0807 mW: the read-data wires of this placement draw
1.7 uW more. Nothing fails under the row, so it is removed, and the row of
the typical-run miss with it. The figure still counts those wires, and it
meets the goal by 0.7 uW.

All project checks passed on layout E: scan shift (16 chains, 8,178 flops),
four-state, SLVT, clock tree at three corners, Liberty latency, IR list, path
report, floorplan, the final netlist against the part's RTL, the RTL against
the low-power part's (14 modules proved both ways), the sequential proof of
the issue unit (4 s) and its faulted copy (a counterexample), register-file
power, the spare check with its two faulted copies, and the area report. The
12 bench runs passed with the two new assertions, and a copy with the gate
held shut failed ``port_loaded`` at 62 ns of the first random run.

Review
------

A reviewer who wrote none of it read the patch, its proof and the plan's
section before the sign-off of layout E and reported rows C5 to C8 of
``doc/design_review.rst``. For C6 a copy with the issue unit's ``cg_test``
tied low was laid out and its scan-shift simulation failed:

.. code-block:: text

   FAIL scan shift: 13 of 16 chains give a wrong pattern at scan_out (5 s)

Unchecked
---------

Layouts B to D and F were not signed off, and only A and E had a whole
sign-off. Typical power of B and C was not measured. The gates of D and F
have no proof in the project, since neither layout was kept.
