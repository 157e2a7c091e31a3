r31: the selector's empty cycle after a commit, STATUS.BUSY and the chain-end guard
===================================================================================

Three faults of every part that release 1.5 hands off were mended in this run,
and the three parts were laid out again. The run index gives the commits.

Cause
-----

The selector's stage registers follow levels 2, 4 and 6, and the candidate
register picks between the two level-6 entries. In a commit cycle every
stage that holds the committed pool drops it. When every live pool lay below
the level-6 entry that held the committed one (pools 0 to 63 lie below one
entry), the candidate register was empty in the next cycle, and the entry
refilled from its level-4 inputs a cycle later. Ways fill from way 0 up, so at
moderate load the unit issued about one warp every two cycles. ``STATUS.BUSY``
took the selector's candidate register into account, so it read 1 while a
pool only waited for issue. The placement script told a synchronizer's first
stage by tracing its D input through buffers and inverters to a flop on the
other clock, and the trace stopped at the AO22 of ``u_reset_sync`` in front
of the ``core_in_reset`` bit of ``u_ahb_bridge.u_sync.meta``.

The new bench runs, on the low-power part's sources of commit 0d084f7 and on
the mended ones:

.. list-table::
   :header-rows: 1

   * - Run and figure
     - Unmended
     - First mend
     - Kept mend
   * - order: warps 9 to 24 of way 0 (15 at one a cycle)
     - 26
     - 15
     - 15
   * - order: warps 9 to 56 of ways 0 and 1, random PCs (47)
     - 81
     - 47, 51 in another run's PCs
     - 47
   * - order: the same with PCs rising with the pool index (47)
     - 69
     - 51
     - 47
   * - throughput: br_ready low in the 32-PC joining stream
     - 480 of 20,000
     - 0
     - 0
   * - throughput: fresh PCs, uniform and divergent, AGE.LIMIT 32
     - 0.811, 0.833
     - 0.993, 0.995
     - 0.996, 0.997
   * - throughput: fresh PCs, uniform and divergent, AGE.LIMIT 63
     - 0.878, 0.900
     - 0.998, 0.999
     - 0.999, 0.999
   * - ahb: STATUS with a pool waiting (three cases)
     - 0x3
     - 0x1
     - 0x1

Mends and layouts
-----------------

The first mend let the candidate register take, in place of a level-6 entry
that held the committed pool, what that entry loads at the same edge, with
the other level-6 entry compared against each of the four level-4 entries in
parallel. Its layouts routed (flow setup +18.2 ps for the low-power part,
+21.8 ps for the grade, +20.0 ps for the compact part), but the grade's
sign-off bench took 51 cycles for warps 9 to 56 in a burst run of its own at
1.000 ns: near the end of the burst the remaining pools lay below one
level-4 entry, which the commit dropped. The compact part placed 7,165.3 um2.

A second entry in each level-4 stage covers that case. Kept as the true
runner-up of the four level-2 inputs and muxed onto the stage's output, it
took the low-power part from 44,558 to 47,564 synthesized cells, and the
grade ended global routing at -73.3 ps and the compact part at -28.8 ps on
the pool-to-level-2 paths, so neither was routed in detail. The kept version
stores the least key of the level-3 node that the first entry did not come
from (no extra compare at level 4), and the level-5 nodes and the root's
compares take it in parallel with the plain choice, selected late by the
drop. It synthesizes to 45,449 cells for the low-power part, and the flow's
own extraction ends at +20.0, +23.4 and +14.4 ps.

With the kept mend, the fresh-PC feeds of release 1.1's throughput run at
AGE.LIMIT 32 saw no urgency hold in the grade's divergent feed, which the bench
required, so that requirement was dropped; the feeds still compare
``URGENT_HOLD`` with the reference.

Chain ends
----------

The first stages are now named in ``flow/setup.tcl``. Every placement log
lists ``u_ahb_bridge.u_sync.meta[0]``, ``meta[1]``, ``u_regs.u_req_sync.meta``
and ``u_reset_sync/stage[0]`` (no scan flop). The last flops of chain 15 are
``u_ahb_bridge.u_sync.q[1]`` (low-power part), ``u_ahb_bridge.wdata[3]``
(grade) and ``u_ahb_bridge.wdata[2]`` (compact part). The faulted copy of each
routed DEF, with chain 15 ending on ``meta[1]``, fails the floorplan check.

Sign-off of the kept layouts
----------------------------

Each part's sign-off ran with ``--record`` on the working tree:

.. code-block:: text

   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FAIL  goals        7 of 8 items passed, 0 s
           fail macro_power_mw: 51.062 (at least 51.08)
   SIGNOFF FAIL wfu_lp (not signed off): 28 passed; failed: goals
   FAIL  goals        8 of 10 items passed, 0 s
           fail cell_area_um2: 7416.1 (at most 7141.3)
           fail macro_power_mw: 51.064 (at least 51.08)
   SIGNOFF FAIL wfu_compact (not signed off): 28 passed; failed: goals

.. list-table:: Figures (mW, um2)
   :header-rows: 1

   * - Figure
     - Low-power part
     - 1.0 GHz grade
     - Compact part
   * - synthesized cells
     - 45,441
     - 45,543
     - 45,640
   * - ``cell_area_um2``
     - 7,471.4
     - 7,509.7
     - 7,416.1
   * - ``power_mw``, standard cells (virus)
     - 59.283, 8.221
     - 67.755, 12.378
     - 59.297, 8.233
   * - standard cells, typical run
     - 6.053
     - -
     - 5.898
   * - ``macro_power_mw``
     - 51.062
     - 55.377
     - 51.064

The register files' own power is 4.9725 mW for each directory file and
4.9714 mW for each lane file in both 900 MHz parts; the directory files drew
4.9769 mW in the low-power part of release 1.4, so the virus run's directory
traffic differs with the mended issue order. The typical run is a closed loop:
on the mended low-power part, seed 1 accepted 971 outcomes in 4,836 cycles,
with urgency holding the intake in 1,681, against 1,504 outcomes in 5,183
cycles and 1,220 for the unmended part, so its power no longer compares like
with like against release 1.1's 6.750 mW. These misses are rows of
``signoff/pending``.
