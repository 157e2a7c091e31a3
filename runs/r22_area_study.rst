r22: area study of the low-power part
=====================================

Run r22 measured where the low-power part spends its placed area, ahead of a
compact part in an outline 15% smaller. It read run r21's build of the part
(``/var/cache/wfu-r21-build/wfu_lp``, built from commit 414f520: final.def,
final.v, final.odb, final.spef, cts.odb, synth.v), read-only, with the
study's four files not yet committed. The sign-off's figures for that
database: cell_area_um2 7141.3, placed_cells 49,343, macro_area 1532.16,
core 152.28 x 101.52 um, die 156.6 x 105.84 um, utilisation 56.6%, setup
+28.7 ps at SS. Scratch files are in ``/var/cache/wfu-study``.

Area by class
-------------

::

  B=/var/cache/wfu-r21-build/wfu_lp
  python3 checks/area_classes.py --def $B/final.def --netlist $B/final.v --expect-total 7141.3

The script reproduces cell_area_um2 (7141.30 um2, 49,343 cells) and the
utilisation (56.62%); every one of the 111,505 components falls into one
class. Given a DEF copy whose component ``_60456_`` has the master
``NOSUCHx1_ASAP7_75t_L`` it stops with ``FAIL component _60456_: master
NOSUCHx1_ASAP7_75t_L has no LEF`` (exit 1), and on a copy with ``+ GARBAGE``
added to that component with ``FAIL ...:78436: unread part of component``.
No spare cells are in this database.

.. list-table:: Placed area by class, share of cell_area_um2 (run r21's database)
   :header-rows: 1

   * - Class
     - Cells
     - um2
     - Share
   * - registers: pool array / selector / lookup / regs
     - 4,868 / 1,534 / 569 / 418
     - 1778.2 / 560.8 / 207.6 / 152.6
     - 24.9 / 7.9 / 2.9 / 2.1%
   * - registers: issue, intake, commit, AHB, BIST, reset sync
     - 791
     - 288.7
     - 4.0%
   * - clock gates (ICGx4)
     - 188
     - 57.6
     - 0.8%
   * - logic: selector / pool array / lookup / regs
     - 12,498 / 13,544 / 4,051 / 1,552
     - 1387.6 / 1169.3 / 508.1 / 158.5
     - 19.4 / 16.4 / 7.1 / 2.2%
   * - logic: BIST, issue, intake, commit, AHB, reset sync, register-file ports
     - 2,687
     - 258.7
     - 3.6%
   * - repair: rebuffer / remap / load_slew
     - 2,258 / 1,055 / 25
     - 216.0 / 116.5 / 2.7
     - 3.0 / 1.6 / 0.04%
   * - hold buffers
     - 2,109
     - 141.5
     - 2.0%
   * - clock tree
     - 713
     - 102.1
     - 1.4%
   * - port buffers
     - 481
     - 35.1
     - 0.5%
   * - tie
     - 2
     - 0.1
     - 0.0%
   * - standard cells (cell_area_um2)
     - 49,343
     - 7141.3
     - 100%
   * - taps; fill and decap; register files (outside the total)
     - 2,729; 59,425; 8
     - 79.6; 6271.3; 1532.2
     -

Of the 34,332 synthesized gates, 27,618 reach registers of one unit only,
5,618 reach several and were given the unit of the nearest registers (fewest
cells between), 805 were tied there too and took the first unit in the
script's order (pool array first, so that unit is slightly favoured), and
286 feed only ports and took the unit of their fan-in. The rebuffers in
``u_reset_sync/`` count as repair, the register files' clock buffers as
clock tree.

Routed utilization from the final DEF: cells and macros over the core
56.10%, with taps 56.62% (the sign-off's figure); standard cells over the
core less the macros 51.3%.

Resized and added cells
-----------------------

``$LAYOUT`` stands for the layout tool's command of ``tools/tools.mk``.

::

  FINAL_DB=$B/final.odb FINAL_SPEF=$B/final.spef SYNTH_NETLIST=$B/synth.v SDC=constraints/func.sdc \
  UPSIZED_LIST=/var/cache/wfu-study/upsized_cells.tsv THREADS=8 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
  $LAYOUT flow/upsized_cells.tcl

Timed as ``flow/path_report.tcl`` times, with the SPEF at SS, the worst
setup slack is +20.0 ps, as in ``logs/final.log``; the sign-off's +28.7 ps
comes from its own timing, so the slacks below are 8.7 ps pessimistic at the
worst. 37,351 cells changed only their flavour and 1,290 flops only became
their scan twin; they are not listed. Area in um2 by worst setup slack
through the cell's output at SS (ps):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - um2
     - 10-30
     - 30-60
     - 60-100
     - >100
     - untimed
   * - upsized (area added)
     - 1,030
     - +47.6
     - 10.8
     - 17.7
     - 2.4
     - 16.7
     - 0
   * - downsized
     - 1,557
     - -31.9
     - -19.3
     - -9.8
     - -0.8
     - -2.0
     - 0
   * - added: rebuffer
     - 2,258
     - +216.0
     - 21.2
     - 25.3
     - 12.7
     - 108.5
     - 48.3
   * - added: remap
     - 1,055
     - +116.5
     - 76.3
     - 18.6
     - 4.8
     - 16.8
     - 0
   * - added: hold
     - 2,109
     - +141.5
     - 0.7
     - 1.1
     - 3.8
     - 135.9
     - 0
   * - added: port buffers, load_slew
     - 506
     - +37.8
     - 0.7
     - 1.5
     - 1.3
     - 34.3
     - 0
   * - synthesized cells removed by repair
     - 1,448
     - -152.6
     -
     -
     -
     -
     -
   * - all
     - 9,964
     - +375.1
     - 90.3
     - 54.4
     - 24.2
     - 310.5
     - 48.3

No listed cell has 10 ps or less. Of the area added after synthesis, 389.1
um2 sits on paths with more than +30 ps, 334.7 with more than +60 ps and
310.5 with more than +100 ps (mostly hold buffers and rebuffers on short
paths, which setup slack does not judge). The downsizing headroom of every
timed cell, resized or not (area above the smallest size of the same
function and flavour that repair may use), is 102.6 um2 in 2,617 logic cells
and buffers with more than +10 ps, 68.4 with more than +30 ps, 6.2 in 340
registers with more than +10 ps.

Congestion
----------

::

  CTS_DB=$B/cts.odb SDC=constraints/func.sdc CONGESTION_TILES=/var/cache/wfu-study/congestion_tiles.tsv \
  THREADS=8 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 $LAYOUT flow/congestion.tcl

The script routes cts.odb globally as ``flow/route.tcl`` does, then takes
the tracks blocked by the supply grid, the macros and the 25% layer
adjustment off usage and capacity (from a second global route with one
signal net left), so usage is wire demand over what the router may use. Its
total, 27.4%, matches the router's own 27.6%. No gcell overflows.

.. list-table:: Global-route usage by region, M2 to M7
   :header-rows: 1

   * - Region
     - um2
     - Usage
     - Gcells with a layer at 90% or more
   * - selector band (x 50-100, y 36-60 um)
     - 1,187
     - 40.3%
     - 137
   * - lookup between the directory stacks (x 63-94, y 60 up)
     - 1,132
     - 33.2%
     - 86
   * - pool/PC array (west and east)
     - 7,874
     - 28.1%
     - 766
   * - lane area (south, y below 35.8)
     - 3,987
     - 22.3%
     - 68
   * - register-file pin edges (4 um beside each pin column)
     - 755
     - 21.2%
     - 18
   * - over the register files
     - 1,534
     - 11.6%
     - 763 (M5 blocked over the pin columns)

The tightest 10 um tiles are (70, 70) 54.0% and (70, 60) 51.7% in the lookup
area, then (60, 30), (50, 40) and (60, 40) at 48.7 to 50.5%, where the
selector band meets the lane area.

Recovery levers
---------------

For each class above 2% of cell_area_um2, the fix at its cause. Gains are
estimates unless marked measured.

* Pool array logic (16.4%). 3,813 of the 3,840 ``pool_pc`` flops take D from
  an AO32x1 (measured, 444.7 um2): the hold mux of ``pool_pc <= alloc_pc``,
  which stays because the pool's gate also opens for commit, ticks and
  reset. Giving ``pool_pc`` a gate of its own on ``alloc_hit[p]`` (128 ICGx4,
  39.2 um2) lets ``alloc_pc`` drive D directly: about -405 um2, if the
  ``alloc_pc`` buffering stays as it is.
* Hold buffers (2.0%, near the threshold). 1,585 of the 2,109 feed only scan
  SI pins (measured). Stitching the chains within each clock-tree leaf (or a
  lock-up at each leaf change) removes most: about -80 um2 of their 106.
* Downsizing (all logic classes). Measured bound 68.4 um2 above the smallest
  usable size in cells with more than +30 ps (102.6 above +10 ps); about
  -50 um2 is expected, since a smaller cell slows its neighbours.
* Repair (4.7%). Rebuffers with more than +30 ps hold 146.5 um2, 48.3 um2 are
  on untimed reset and scan nets, and remap cells are mostly near-critical.
  A 15% smaller outline cuts lengths by about 8%; net lengths were not
  measured, so the saving is only guessed at -15 um2.
* Registers, pool array (24.9%), selector (7.9%), lookup (2.9%), regs
  (2.1%). They are the function's state, already 1x scan flops except 304
  SDFHx2 (4.4 um2 to gain at x1). The reset of ``live`` and ``urgent`` sits
  in logic, not in the flops. No lever above 10 um2 was found.
* Selector logic (19.4%), lookup logic (7.1%), regs logic (2.2%). 1,229 of
  the 1,302 ``key_q`` flops take D from an AO22, the comparison tree's
  select, which is the function itself. No lever beyond downsizing was found.

Together about -550 um2 (estimate), giving a cell area near 6,590 um2.

Core for the compact part
-------------------------

At the study's utilisation (56.6%, cells, taps and macros over the core)
the part needs 15,465 um2 of core, its present core, so no die within
14,089 um2 holds it at that utilisation. The candidates:

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Core um2
     - Die
     - Utilisation as built
     - With the levers (-550 um2)
   * - 152.28 x 101.52 (r21)
     - 15,459
     - 156.6 x 105.84, 16,575
     - 56.6%
     - 53.1%
   * - 139.32 x 92.88 (344 rows, 43 groups of eight)
     - 12,940
     - 143.64 x 97.2, 13,962
     - 67.5%
     - 63.3%
   * - 136.08 x 90.72
     - 12,345
     - 140.4 x 95.04, 13,344
     - 70.8%
     - 66.3%

Taps are scaled with the core. With the 2.16 um margins the second core's
die is 140.4 x 95.04 um. Routability, estimated
by scaling today's demand with the density (x1.19 and x1.25): about 33% and
34% overall and 59 to 68% in the tightest tile, with no overflow today, so
both look routable. Only the 139.32 x 92.88 core gives a cell density close
to what has been built (63% with the levers, against ``PLACE_DENSITY``
0.65). The 136.08 x 90.72 core needs the levers and a higher placement
density. Neither was placed or routed in this run.

Not done
--------

No layout was built in the smaller outline. The repair gain from shorter
wires was not measured from the nets' lengths. Registers whose reset no
output can see were not searched for beyond ``live`` and ``urgent``.
