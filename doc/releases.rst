Releases and parts
==================

Releases 1.0 to 1.4 of ``wfu`` were each built from a fresh clone with an
empty ``build/``, signed off and collected by ``make handoff``. Release 1.0
is the block at 900 MHz. Release 1.1 adds the counter ``URGENT_HOLD`` to it
as an ECO, release 1.2 adds the 1.0 GHz grade, release 1.3 makes the
low-power part the 900 MHz part, and release 1.4 adds the compact part.
Release 1.5 replaces the compact part by its metal fix. Release 1.6 mends
the selector's issue rate and ``STATUS.BUSY`` in all three parts and lays
each of them out again, and release 1.7 rebuilds the selector as a pipelined
heap and lays the three parts out once more. Releases 1.0 to 1.5 are built at
commit 0d084f7.

Release 1.7
-----------

Release 1.7 is prepared and signed off from the working tree (run r33), but
not yet built from a fresh clone or handed off. It holds the same three parts
as release 1.6, built the same way,
with the selector of ``mends/selector.patch`` rebuilt as a pipelined heap
(specification, section Selector; interface, section Selection and issue).
Each stage register holds the pool of least key below it that no stage above
it holds, so after a commit the next candidate is already held one level down
and the unit issues one warp a cycle from any set of selectable pools. Under
release 1.6 a commit left the candidate empty for two cycles when the next
pool shared the committed pool's subgroup of eight or its level-2 entry
(run r33):

.. list-table::
   :header-rows: 1

   * - Bench figure (``+test=order``, ``+test=throughput``)
     - Release 1.6
     - Release 1.7
   * - 8 pools of one subgroup released at once, cycles from first to last warp
     - 16
     - 8
   * - pools in sets 0, 1 and 8, cycles
     - 5
     - 3
   * - 20 bursts of 2 to 12 pools in random sets of way 0, idle cycles
     - 19
     - 0
   * - fresh-PC merge rates at ``AGE.LIMIT`` 32 (uniform, divergent)
     - 0.996, 0.997
     - 1.000, 1.000

A pool that a stage gives up for a lesser key and that neither an empty stage
below it nor the spare takes is not selectable for up to four cycles. The
selector test alone (``make selector-random``) counts the cycles that this
leaves without a candidate after a commit.



Release 1.6
-----------

Release 1.6 holds the low-power part, the 1.0 GHz grade and the compact part,
each built from release 1.1's sources with release 1.1's patches, the mends
(``mends/``) and its own patches, and laid out again. The compact part takes
the gate bit of release 1.5 (``CTRL.PORT_GATE_OFF``, ``PARAMS.REVISION`` = 3)
in its RTL, from the fix's RTL, model and bench patches, in place of the metal
fix. The mends (run r31):

- After a commit, a level-6 entry of the selector that holds the committed
  pool gives way to what it loads at the same edge, and a level-4 entry that
  holds it to a second entry that each level-4 stage keeps, so the next cycle
  has a candidate unless every other selectable pool lies below the committed
  pool's level-3 node (specification, section Selector; interface, section
  Selection and issue). The unit issues one warp a cycle with the pools of
  ways 0 and 1, and with a fresh PC for every partial warp the merge rate is
  0.996 and 0.997 at ``AGE.LIMIT`` 32, against 0.811 and 0.833 before.
- ``STATUS.BUSY`` counts the intake, the placement stages, a waiting direct
  issue and the commit-to-port stages, not the selector's candidate.
- The placement tells a synchronizer's first stage by its instance and keeps
  every scan chain from ending on one; the floorplan check fails a chain that
  does and prints each chain's last flop.

The mends cost about 900 synthesized cells in each part. The compact part's
targets, set from the low-power part's figures before the mends, are missed
for ``cell_area_um2`` and the virus run's standard-cell power, both parts
miss ``macro_power_mw`` by 18 and 16 uW, and the low-power part's typical-run
power no longer reaches 15% below release 1.1's, whose random run carried
other traffic. Each miss is a row of ``signoff/pending`` and is given in the
README with its figure.

Run r32 rebuilt the release from a fresh clone with an empty ``build/``
(``runs/r32_release_1_6.rst``). The three layouts equal run r31's byte for
byte. The grade gave SIGNOFF PASS in ``make signoff`` and in its release run;
the two 900 MHz parts gave SIGNOFF OPEN, and SIGNOFF FAIL at a release run,
on the listed goals alone, so ``make handoff`` refuses them and release 1.6 is
handed off for the grade alone.

Release 1.5
-----------

Release 1.5 holds the low-power part as the 900 MHz part and the 1.0 GHz
grade as released in 1.4, and the fixed compact part in the compact part's
slot. The fixed compact part is the compact part of release 1.4 with
``CTRL.PORT_GATE_OFF`` and ``PARAMS.REVISION`` = 3, made from 12 spare cells
and metal alone on the compact part's final database (specification, section
Gate defeature bit; the gate defeature plan,
``eco/port_gate_off/plan.rst``). The plan and the specification section were
reviewed before the first layout run (rows F1 to F4 of the design review).

Run r27 made the fix: the layout stage found its taps by query, used 12
spares of groups 06 and 02, and rerouted 52 nets against the plan's 62, with
no cell added, removed, resized or moved. The first sign-off failed only the
bench's limits of twelve runs and no file writes and the missing record row;
the bench was reworked and passed. The mask report finds every cell instance
and the 17 layers below M1 and of the outline unchanged, and 13 metal and via
masks changed (M1 to M7, V1 to V6). With the bit at 1 the typical run draws
0.274 mW more standard-cell power than with it at 0, the same traffic.

Run r28 rebuilt the release from a fresh clone of commit 2c744f8 with an
empty ``build/``: ``make signoff`` gave SIGNOFF PASS for all six builds with
every own check, proof and test passing, the release run of the fixed part
passed, ``signoff lock`` passed, and ``make handoff`` collected release 1.5.
The final DEF and GDS of the five other builds equal run r26's. The working
build of run r27 was lost before it could be compared; the fixed part's DEF
and GDS equal those of a rebuild of its layout stage in the working tree,
and the DEF also the checksum that run r27 gave (``runs/r28_release_1_5.rst``).

.. list-table:: The fixed compact part against release 1.4's compact part
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact part (r26)
     - Fixed compact part (r28)
   * - setup at SS, hold at FF
     - +25.8 ps (shift +159.0), +10.0 ps
     - +24.5 ps (shift +138.3), +10.0 ps
   * - ``power_mw``, ``leakage_power_mw``, ``macro_power_mw``
     - 58.998, 1.0773, 51.0807 mW
     - 58.999, 1.0773, 51.0807 mW
   * - standard cells, typical run
     - 4.829 mW (plain run)
     - 4.614 mW with the bit written to 0, 4.888 mW with it at 1 (r27, r28)
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 0, 0, 0, 0; 52
   * - spares free
     - 570 (1.17%)
     - 558 (1.15%)
   * - IR at 1.25 times the virus power
     - 2.27% VSS, 1.60% VDD
     - 2.27% VSS, 1.60% VDD

Release history
---------------

Release 1.4 is commit f638842, built from a fresh clone with an empty
``build/`` in run r26 and handed off at commit ec7e0db (section Release 1.4).
It adds the compact part (section Compact part) to the low-power part and the
1.0 GHz grade of release 1.3. ``make signoff`` rebuilt all five builds and
gave SIGNOFF PASS for each: releases 1.0 and 1.1, the grade and the
low-power part with final DEF and GDS equal to run r19's, and the compact
part with every target met, after run r25 added a clock gate to its issue
port for the typical run's power. Every own check, proof and test passed, the
compact part's release run gave SIGNOFF PASS, and ``make handoff`` collected
release 1.4. It replaces the hand-off of run r24 (commit 2310f51), whose
compact part missed the typical run's power target. The later commit f197b24
only lets the ECO stage share the fill step of the other stages; all five
builds rebuilt with it in the working build to the same DEF and GDS as run
r26's.

Run r21 on commit 414f520 gave the part's clock-enable test a build that
finds the clock gates by their instance names, and made it an extra bench of
the part's sign-off: its mutant check now catches all 30 mutants drawn,
among them the stage enable that survived runs r18 to r20. ``make signoff``
from a fresh clone gave SIGNOFF PASS for all four builds with every own check
and test passing, the release runs passed, and the final DEF and GDS of all
four are again byte-equal to run r19's (``runs/r21_lp_enable_bench.rst``).

Run r20 on commit d91ff21 added tests beside the sign-off's bench (counter
wrap, the ECO's hand mutants, the bench's faults and the part's clock-enable
test) and mended four of the project's own checks, with no design change:
``make signoff`` from a fresh clone gave SIGNOFF PASS for all four builds
with every own check and test passing, the release runs of the ECO, the grade
and the part passed, and the final DEF and GDS of all four are byte-equal to
run r19's (section Tests beside the sign-off's bench).

Release 1.3 is commit 52992c5, built from a fresh clone with an empty
``build/`` in run r19. It holds the low-power part as the 900 MHz part and the
1.0 GHz grade as released in 1.2 (sections Low-power part and Release 1.3).
``make signoff`` rebuilt releases 1.0 and 1.1, the grade and the part and gave
SIGNOFF PASS for all four, the project's own checks, proofs and the part's
power targets passed, the part's release run gave SIGNOFF PASS, and ``make
handoff`` collected release 1.3.

Release 1.2 is commit b7bdd01, built from a fresh clone with an empty
``build/`` in run r16. It holds release 1.1, unchanged, as the 900 MHz part,
and the 1.0 GHz grade (section 1.0 GHz grade below). ``make signoff`` rebuilt
releases 1.0 and 1.1 and the grade and gave SIGNOFF PASS for all three, the
project's own checks passed on all three databases, the grade's release run
gave SIGNOFF PASS, and ``make handoff`` collected release 1.2 (section
Release 1.2).

Release 1.1 is commit 1bdc2aa, built from a fresh clone with an empty
``build/`` in run r13. It adds the counter ``URGENT_HOLD`` and the field
``PARAMS.REVISION`` as an ECO on the database of release 1.0, and supersedes
release 1.0. ``make signoff`` rebuilt release 1.0 and the ECO and gave SIGNOFF
PASS for both (``signoff/wfu.toml`` and ``signoff/wfu_eco1.toml``), the
project's own checks passed on both databases, the release run of the ECO's
sign-off gave SIGNOFF PASS, and ``make handoff`` collected release 1.1.
Release 1.4
-----------

Run r26 (fresh clone of commit f638842, fast-forwarded to ec7e0db before the
hand-off, empty ``build/``, ``runs/r26_release_1_4.rst``) gave:

- ``signoff/wfu.toml`` on release 1.0 and ``signoff/wfu_eco1.toml`` on
  release 1.1: SIGNOFF PASS, 30 checks each.
- ``signoff/wfu_1ghz.toml`` on the 1.0 GHz grade, ``signoff/wfu_lp.toml``
  on the low-power part and ``signoff/wfu_compact.toml`` on the compact
  part: SIGNOFF PASS, 29 checks each. The compact part's release run
  (``--release``, own ``--out``) gave SIGNOFF PASS with 30 checks.
- The project's own checks on all five databases, the ECO's proof and read
  paths, the grade's proof, the low-power part's two proofs and power
  targets, and the compact part's proofs (netlist, RTL against the
  low-power part's, the issue port's sequential proof and its faulted copy),
  power targets (7.917 mW virus, 4.829 mW typical), register-file power,
  spare check and area report: all passed.
- The tests beside the sign-off's bench passed.
- ``signoff lock``: LOCK PASS.
- ``make handoff``: ``build/handoff/900mhz/`` (the low-power part),
  ``build/handoff/1ghz/`` (the grade) and ``build/handoff/compact/`` (the
  compact part), each with its manifest, and the release manifest naming
  release 1.4 and each part's clock.
- The final DEF and GDS of releases 1.0 and 1.1, the grade and the
  low-power part equal run r19's, and the compact part's its layout in run
  r25.
- CI (``.ci/run``, fresh clone, empty ``HOME``) passed in 616 s on ec7e0db
  and in 540 s on 05382b7. A run on f29700f also passed (536 s), but its
  ``HOME`` still held the first run's ``.local`` and ``.rustup``, so it is
  not counted as an empty-``HOME`` run.

The first hand-off of release 1.4 (run r24, commit 2310f51) held the compact
part's earlier layout, which met every target but the typical run's power
(5.140 against 5.081 mW) and was open on a 'tool:' row for
``macro_power_mw``. Runs r24 and r25 keep its records.

Release 1.3
-----------

Run r19 (fresh clone of commit 5899364, fast-forwarded to 52992c5 before the
part's sign-off, empty ``build/``, ``runs/r19_release_1_3.rst``) gave:

- ``signoff/wfu.toml`` on release 1.0 and ``signoff/wfu_eco1.toml`` on
  release 1.1: SIGNOFF PASS, 30 checks each.
- ``signoff/wfu_1ghz.toml`` on the 1.0 GHz grade: SIGNOFF PASS, 29 checks.
- ``signoff/wfu_lp.toml`` on the low-power part: SIGNOFF PASS, 29 checks; its
  release run (``--release``) also gave SIGNOFF PASS, 30 checks with the
  recorded figures compared.
- The project's own checks on all four databases, the ECO's proof and read
  paths, the grade's proof, the part's two proofs and its power targets: all
  passed. Every figure equals the committed record.
- ``make handoff``: ``build/handoff/900mhz/`` (the low-power part) and
  ``build/handoff/1ghz/`` (the grade), each with its manifest, and the release
  manifest naming release 1.3 and each part's clock (1.111 ns and 1.000 ns).
- Releases 1.0 and 1.1 and the grade rebuilt with final DEFs byte-equal to
  run r16's; the record gives the GDS checksums of this first fresh-clone
  build with the stamp-free merge.
- The first release run, on commit 5899364, failed ``rebuilt`` on the part's
  committed Liberty and SDC views, which were stale (run r18); commit 52992c5
  committed the views built in this run.

Release 1.2
-----------

Run r16 (commit b7bdd01, fresh clone, empty ``build/``,
``runs/r16_release_1_2.rst``) gave:

- ``signoff/wfu.toml`` on release 1.0: SIGNOFF PASS, 30 checks, every figure
  of run r11.
- ``signoff/wfu_eco1.toml`` on release 1.1: SIGNOFF PASS, 30 checks, every
  figure of run r13.
- ``signoff/wfu_1ghz.toml`` on the 1.0 GHz grade: SIGNOFF PASS, 29 checks,
  every figure of run r15; its release run (``--release``) also gave SIGNOFF
  PASS, 30 checks with the recorded figures compared.
- The project's own checks on all three databases, the ECO's proof and read
  paths, and the grade's proof: all passed.
- ``make handoff``: ``build/handoff/900mhz/`` and ``build/handoff/1ghz/``, 49
  files each, and the release manifest naming release 1.2 and each grade's
  clock (1.111 ns and 1.000 ns).
- Releases 1.0 and 1.1 rebuilt with final DEFs byte-equal to run r13's. Their
  GDS files differ from r13's only in the time stamps of the 188 library and
  structure headers (``checks/gds_compare.py``); since commit 01aed83 the
  merge writes no time stamps, so later rebuilds give equal GDS bytes.

CI passed on the same commit from a fresh clone with an empty ``HOME`` in
14.7 min, judging the sources of all three configurations.

Release 1.1
-----------

Release 1.1 adds the read-only counter ``URGENT_HOLD`` at 0x068, which counts
the intake stalls in which urgency holds ``br_ready`` low, so that software
can tune ``AGE.LIMIT`` from the urgency share of ``INTAKE_STALL``, and
``PARAMS.REVISION`` (bits 27:24), which reads 1. The interface specification
defines both and says what release 1.0 answers. The change is an ECO on the
routed database of release 1.0 (``eco/urgent_hold/``, ``make eco-layout``):
the RTL, testbench and model changes are patches that ``make`` applies to a
copy, release 1.0's sources and scripts are unchanged, and ``make`` still
rebuilds release 1.0 first. The ECO adds 216 cells of the added logic and
3 clock leaf buffers in free sites, most of them beside the other counters,
moves,
resizes and removes no cell of release 1.0, hangs the new clock gate and two
flops on existing leaves of the ``clk`` tree, stitches its 34 flops into scan
chain 0 (536 to 570 flops), and reroutes 304 nets with no router marker.
The plan, reviewed before the first ECO run, estimated at most 240 cells and
450 nets, and those are the goals of ``signoff/wfu_eco1.toml``.

Run r13 (commit 1bdc2aa, fresh clone, empty ``build/``) gave:

- ``signoff/wfu.toml`` on release 1.0: SIGNOFF PASS, 30 checks, every figure
  of run r11 again.
- ``signoff/wfu_eco1.toml`` on release 1.1: SIGNOFF PASS, 30 checks, with the
  frozen table against release 1.0's database (ports, pins, pin order,
  outline, placement and clock tree; 38 clock-tree changes excepted, all of
  them new cells), the equivalence and RTL proofs against the patched RTL and
  the ECO's goals; the release run of this configuration (``--release``) also
  gave SIGNOFF PASS.
- The project's own checks on both databases: scan shift through all 16
  chains (8,135 flops in release 1.1), four-state, SLVT 3.1%, clock tree,
  Liberty latency, IR list, path report and floorplan; and on the ECO alone,
  the equivalence checker's proof and the read paths through the new
  read-data terms (setup +806.1 ps from the counter, hold +25.0 ps).
- IR drop of the virus run of the patched testbench: 1.95% VSS and 1.43% VDD
  (2.43% and 1.78% at 1.25 times), as in release 1.0. The new cells' worst
  drop is 1.52% on VSS.

``make handoff`` now collects release 1.1 (the ECO database and its views),
and its manifest names the release. The LEF of release 1.1 equals the
committed ``views/wfu.lef`` of release 1.0, which the ECO's sign-off checks,
and its Liberty and SDC views are committed in ``views/release-1.1/``.

Release 1.0
-----------

Release 1.0 is commit 2612218, built from a fresh clone with an empty
``build/`` in run r11, and is superseded by release 1.1. The three exit
criteria hold on the one clean rebuild of run r11:

- The sign-off passes, with the virus run's IR drop at 1.95% on VSS and 1.43%
  on VDD at the virus power (2.43% and 1.78% at 1.25 times, limit 3%).
- The hot-spot record is complete: every spot of the first IR run with its
  drop before, after the grid fix and on the final database, and the
  register-file clock buffers before and after their move onto the core
  straps.
- In simulation of the final netlist, the ``order`` runs hold both latency
  bounds, and the ``bist`` runs pass the memory test on all eight register
  files and catch an injected fault in each.

``make handoff`` collected release 1.0 in run r11 and release 1.1 in run
r13, and collects release 1.2 now, into one folder a grade under
``build/handoff/``, each with: the routed database and DEF, the GDS, the LEF,
the Liberty at SS, TT and FF, the netlist, the SPEF, the SDC of both modes, the sign-off's timing reports (setup, hold, slew,
capacitance and fanout of each mode at each corner), the clock check's
report of ``clk`` and ``hclk``, the per-rail IR maps and per-instance IR lists
of the virus run, and the hot-spot record, with a manifest of SHA-256 sums
that names the release, the commit, the run and the clock period. The text views are also
committed in ``views/`` (release 1.1's Liberty and SDC in
``views/release-1.1/``, the grade's in ``views/grade-1ghz/``). The integration notes (``doc/integration.rst``) describe their
use.

Targets of release 1.1
----------------------

.. figure:: floorplan.png
   :width: 480

   Floorplan of release 1.0, drawn from the routed DEF; release 1.1 adds
   219 cells to it and moves none (``runs/r12_eco_cells.png``). The directory
   register files stand in two stacks near the north edge and the
   lane-record register files along the south edge, each with its pin edge
   in black. Ports are ticks on the die edge, and the grey shows the
   standard-cell density without fill, tap and decap cells.

Figures are those of release 1.1 in run r13 (``runs/r13_release_1_1.rst``)
unless another run is named. Release 1.0 gave the same figures in the same
run, except where both are given.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - core clock at SS, 0.63 V, 100 C
     - 1.111 ns
     - setup +32.0 ps at SS (release 1.0 +32.5), hold +8.8 ps at FF, both
       modes
   * - cells
     - about 50,000
     - 44,048 synthesized and 49,157 placed in release 1.0, and 219 added by
       the ECO
   * - utilization, outline
     - 53% at RTL freeze, 1.5:1 long east-west; die at most 16,600 um2
     - 53% at sizing, 56.5% routed (56.3% in release 1.0); core
       152.28 x 101.52 um, die 156.6 x 105.84 um (16,575 um2)
   * - SLVT share
     - at most 25% of cells
     - 3.1%
   * - ``clk`` insertion delay, skew
     - at most 350 ps, 80 ps
     - 234.9 ps, 30.7 ps at SS over every register and register-file pin
       (mean 213.2 ps, 213.1 in release 1.0)
   * - static IR drop at 1.25 times the virus power
     - at most 3% a rail
     - 2.43% VSS, 1.78% VDD (estimate, see below)
   * - uniform, divergent merge rate, issue rate
     - 1.0 each
     - 1.000, 1.000, 1.000; with a fresh PC in every partial warp 0.924 and
       0.937 at ``AGE.LIMIT`` 63, and 0.821 and 0.844 at its reset value of
       32 (``+test=throughput``)
   * - acceptance to selectable; selection to port
     - at most 7; at most 6 cycles
     - selectable within 7 with the selector's lag of 4; 3 from the commit
       to the port, in the final netlist's runs
   * - memory BIST on all eight register files
     - passes in simulation of the final netlist
     - passes, and sets the fail bit of each register file under an
       injected fault, in the final netlist's runs
   * - hot-spot record
     - every spot's drop before and after
     - ``runs/r06_ir_hot_spots.rst``, with the final database's column

The register files have typical-only timing views, which carry a 10%
derate, and placeholder Liberty power. The sign-off adds the requirements'
macro figures (1.0 and 1.8 mW) to that placeholder, so the IR drop is
measured at 61.5 mW (61.51 in release 1.1), about three times the 21.6 mW that the block draws with
the register files at the requirements' figures, and all figures that rest on
the register files are estimates.

1.0 GHz grade
-------------

The 1.0 GHz grade is the release 1.1 function rebuilt from synthesis to GDS
for ``clk`` at 1.000 ns at SS, in the outline, pins and bump map of release
1.1, so that the chip takes it in the same slot. Its targets are in the
specification (section 1.0 GHz grade), its plan, timing study and fixes in
``grades/1ghz/plan.rst``, and its sources are release 1.1's patched copy plus
the patches in ``grades/1ghz/``: the constraints at 1,000 ps, the design
description's period, and a sharper urgent-hold reference in the model (moved
into release 1.1's model patch after release 1.3). The
RTL is release 1.1's, unchanged. ``make grade-gds`` builds it in
``build/wfu_1ghz/``, and ``signoff/wfu_1ghz.toml`` judges it. Figures are
those of run r15 (files of commit 34cce54, ``runs/r15_1ghz_grade.rst``),
which run r16 gave again on commit b7bdd01, beside release 1.1's of run r13:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0 GHz grade (r15)
     - Release 1.1, 900 MHz (r13)
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1.000 ns (grade), 1.111 ns (release 1.1)
     - setup +35.7 ps, hold +7.9 ps at FF, both modes
     - setup +32.0 ps, hold +8.8 ps
   * - function and latency
     - release 1.1's; selectable within 7, port within 6 cycles
     - release 1.1's RTL; selector lag 4, port 3 cycles after the commit in
       the final netlist's runs
     - the same
   * - merge rates, issue rate
     - 1.0 each
     - 1.000, 1.000, 1.000; fresh PCs at ``AGE.LIMIT`` 63: 0.919, 0.935
     - 1.000, 1.000, 1.000; 0.924, 0.937
   * - outline and abstract
     - release 1.1's; die at most 16,600 um2
     - LEF equal to ``views/wfu.lef``, 16,575 um2, 56.9% routed
     - 16,575 um2, 56.5%
   * - cells
     - about 50,000
     - 44,055 synthesized, 50,397 placed
     - 44,048 and 49,376
   * - SLVT share
     - at most 25%
     - 15.7%
     - 3.1%
   * - ``clk`` insertion, skew at SS
     - at most 350 ps, 80 ps
     - 232.9 ps, 37.7 ps (mean 209.6 ps)
     - 234.9 ps, 30.7 ps (mean 213.2 ps)
   * - virus power
     - register files above 1.11 and 2.0 mW at 1.0 GHz
     - 67.05 mW, register files 6.5 to 7.3 mW each (estimate)
     - 61.51 mW
   * - static IR drop at 1.25 times the virus power
     - at most 3% a rail
     - 2.66% VSS, 1.94% VDD (estimate)
     - 2.43%, 1.78%
   * - mutants, coverage
     - 85% and 70% at least; 90% lines and branches
     - 100%, 100%; 99.1%, 98.2%
     - the same

What limits the clock: the selector's stage registers, with the two ripple
least-key compares of a stage in SLVT behind the pool flops' clock gates
(+26.5 ps by the flow's extraction, +35.7 ps by the sign-off's, 209 of the 212
endpoints within 50 ps). The grade would close at about 0.965 ns. The intake
input path, which missed by 83.8 ps in release 1.1's netlist at 1.000 ns, has
+49.5 ps. No RTL change was needed: synthesis at the new period with SLVT in
repair closed every class (run r14), so a log-depth compare and an earlier
clock for the pool flops stay the next steps for a faster grade.

Low-power part
--------------

The low-power part is the release 1.1 function at 900 MHz with less power,
rebuilt from synthesis to GDS in the outline, pins and bump map of release
1.1, so that the chip takes it in the same slot. Its targets are in the
specification (section Low-power part), its power study and plan in
``lowpower/plan.rst`` (study run r17), and its sources are release 1.1's
patched copy and ``lowpower/rtl.patch`` (until release 1.3 also the 1.0 GHz
grade's model patch, whose rule release 1.1's model patch now holds).
``make lp-gds`` builds it in ``build/wfu_lp/``, with the threshold-voltage
stage after routing, and ``signoff/wfu_lp.toml`` judges it. Figures are those
of run r18 (files of commit 9e024c8, ``runs/r18_lp_part.rst``), whose
database release 1.3 rebuilt byte for byte in run r19, against release 1.1's
final database measured the same way (run r17).

.. figure:: ../runs/r18_lp_floorplan.png
   :width: 480

   Floorplan of the low-power part, drawn like release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Target
     - Specification
     - Low-power part
     - Release 1.1
   * - ``clk`` at SS; setup, hold
     - 1.111 ns; setup at least +10 ps, hold met
     - +28.7 ps setup at SS, +9.1 ps hold at FF, both modes
     - +32.0 ps, +8.8 ps
   * - standard-cell power, virus run
     - at least 15% below release 1.1
     - 7.974 mW (-23.6%)
     - 10.431 mW
   * - standard-cell power, typical run (``random``, seed 1)
     - at least 15% below release 1.1
     - 5.081 mW (-24.7%)
     - 6.750 mW
   * - standard-cell leakage, virus run
     - at least 40% below release 1.1
     - 0.038 mW (-51.4%)
     - 0.079 mW
   * - register files (placeholder)
     - release 1.1's figure
     - 51.080 mW
     - 51.082 mW
   * - outline, pins, abstract
     - release 1.1's
     - LEF equal to ``views/wfu.lef``, die 16,575 um2
     - the same
   * - ``clk`` insertion and skew at SS, TT, FF
     - at most 350 ps and 80 ps
     - 244.5, 180.3, 144.8 ps; 38.3, 30.5, 26.1 ps
     - 234.9 ps and 30.7 ps at SS
   * - SLVT share; cells
     - at most 25%; about 50,000
     - 3.5%, with 78.8% RVT; 49,343 placed
     - 3.1%; 49,376
   * - static IR drop at 1.25 times the virus power
     - at most 3% a rail
     - 2.28% VSS, 1.72% VDD (``runs/r18_lp_ir_hot_spots.rst``)
     - 2.43%, 1.78%
   * - scan
     - 16 chains, every gated flop reached in shift
     - 16 chains, 8,178 flops shifted
     - 16 chains

The leakage target is on the standard cells: the sign-off's
``leakage_power_mw`` also holds the register files' placeholder leakage of
1.031 mW, which no change to the part can lower, so the goal of
``signoff/wfu_lp.toml`` adds that unchanged figure to 60% of release 1.1's
0.079 mW (at most 1.078 mW; the part reads 1.070 mW).

Where the power went, in mW (virus run, then typical run):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Part
   * - register clock pins
     - 3.936, 2.738
     - 2.300, 1.644
   * - clock tree buffers and inverters
     - 2.534, 2.025
     - 1.830, 1.538
   * - clock gates
     - 0.272, 0.160
     - 0.195, 0.121
   * - logic
     - 2.713, 1.423
     - 2.661, 1.369
   * - registers, rest; hold and port buffers
     - 0.980, 0.404
     - 0.987, 0.410

The saving is in the clocks. The selector's stage nodes and candidate register
load only when an input may have changed, so they are clocked in 30% of the
virus run's cycles instead of all; the pools' ``live`` and ``urgent`` bits sit
behind the pool's own gate; each intake entry is clocked only when written.
Every such enable is exact, and an assertion in the RTL checks in every bench
run that a skipped load would have written the value already held. After
routing, 38,871 cells with slack moved to RVT without any wire change, which
halved the standard cells' leakage but left their dynamic power about as it
was.

What limits further saving: the registers of the lookup, issue and commit
stages (981 bits) load in every cycle with data behind a valid bit, so an
exact enable would have to compare the data, which costs about what it saves;
the logic (2.66 mW in the virus run) is mostly the lookup's compares and the
pool array's gather, whose inputs move with every branch; the SLVT cells that
repair put on the selector's first stage hold half of the remaining leakage,
and that stage sets the clock (+20.0 ps by the flow's extraction after
recovery, +28.7 ps by the sign-off's). The register files' placeholder power
is 86% of the block's total and is not the part's to change.

What stays open for the part: the mutant ``u_selector.g_node[13].g_stage.below``
stuck at 1 survives the sign-off's mutant runs (a stage node that loads every
cycle changes only the power, and the sign-off's bench may not look inside
the design). The part's own clock-enable test catches it at RTL (section
Tests beside the sign-off's bench). The equivalence checker proves every
unit that the part leaves unchanged equal to release 1.1's, both ways
(``make lp-rtl-equiv``); the selector, the pool array and the intake have new
ports and registers, and are covered by the assertions and the bench.

Compact part
------------

The compact part is the low-power part laid out again in a die 15.8% smaller,
143.64 x 97.2 um, with 30 groups of spare cells for metal-only fixes, for
chips that place many shader cores. Its function, constraints and register
map are the low-power part's, its pins keep release 1.1's order on each edge,
and it has its own slot and abstract (``views/compact/``). Its RTL adds one
clock gate to the low-power part's, on the issue port's data flops
(``compact/issue_port_gate.patch``). Its targets are in the specification
(section Compact part), its area study in ``runs/r22_area_study.rst``, and its
plan in ``compact/plan.rst``. ``make compact-gds`` builds it in
``build/wfu_compact/``, and ``signoff/wfu_compact.toml`` judges it. Figures
are those of run r26 (fresh clone of commit f638842,
``runs/r26_release_1_4.rst``); the layout attempts are in
``runs/r23_compact_part.rst`` and ``runs/r25_compact_power.rst``.

.. figure:: ../runs/r25_compact_floorplan.png
   :width: 480

   Floorplan of the compact part, drawn like release 1.0's, with the spare
   groups outlined.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Target
     - Specification
     - Compact part (r26)
     - Low-power part (r21)
   * - die area; core
     - at most 14,089 um2; 1.5:1
     - 13,962 um2 (143.64 x 97.2 um); 139.32 x 92.88 um
     - 16,575 um2; 152.28 x 101.52 um
   * - ``cell_area_um2``, spares included
     - at most 7,141.3 um2
     - 7,097.3 um2 (47.2 of spares)
     - 7,141.3 um2
   * - utilization (cells, taps and register files)
     - -
     - 67.2%
     - 56.6%
   * - ``clk`` at SS; setup, hold
     - 1.111 ns; setup at least +10 ps, hold met
     - +25.8 ps setup at SS (shift +159.0), +10.0 ps hold at FF, both modes
     - +28.7 ps, +9.1 ps
   * - standard-cell power, virus run
     - at most 7.974 mW
     - 7.917 mW
     - 7.974 mW
   * - standard-cell power, typical run (``random``, seed 1)
     - at most 5.081 mW
     - 4.829 mW
     - 5.081 mW
   * - ``power_mw``; ``leakage_power_mw``
     - at most 59.947; at most 1.078 mW
     - 58.998; 1.0773 mW
     - 59.054; 1.0695 mW
   * - ``macro_power_mw``
     - at least 51.08 mW
     - 51.0807 mW
     - 51.080 mW
   * - ``clk`` insertion and skew at SS, TT, FF
     - at most 350 ps and 80 ps
     - 254.7, 187.4, 149.9 ps; 38.7, 27.8, 21.9 ps
     - 244.5, 180.3, 144.8 ps; 38.3, 30.5, 26.1 ps
   * - SLVT share; cells
     - at most 25%; about 50,000
     - 5.1%; 48,699 placed, 570 of them spares
     - 3.5%; 49,343
   * - static IR drop at 1.25 times the virus power
     - at most 3% a rail
     - 2.27% VSS, 1.60% VDD (``runs/r25_compact_ir_hot_spots.rst``)
     - 2.28%, 1.72%
   * - scan
     - full scan in 16 chains
     - 16 chains, 8,178 flops shifted; spare flops on no chain
     - 16 chains
   * - spare cells
     - at least 1% of the placed cells, every site within 25 um of a group
     - 570 (1.17%) in 30 groups, worst site 20.2 um from a group
     - none

Where the area came from: the scan chains are stitched by location before the
clock tree exists, so in the low-power part neighbours in a chain often hung
on different leaf nets, and 1,585 of its 2,109 hold delay cells sat on shift
paths. The compact part regroups each chain by leaf net once the tree is
built, which cut the shift paths between leaf nets by about 80%. Hold repair
on global routes takes the hold delay cells, which give more delay for their
area than buffers. That paid for the 47.2 um2 of spare cells. The largest
lever left is the hold multiplexer in front of the 3,840 pool PC flops (about
405 um2, run r22), which a clock gate of their own would remove; it is not
taken, because it changes the clock gates that the part's clock-enable test
counts.

Where the power came from: in the denser core the clock tree and the
selector's logic draw more than in the low-power part, so the first signed-off
layout (run r24) missed the typical run's target by 1.2% (5.140 mW). The 260
data flops of the issue port loaded every cycle, although the port reads them
only in the cycle after the output stage holds a record, about a third of the
typical run's cycles. A clock gate on ``o_valid`` skips the other loads, which
no port can see (a sequential proof and two assertions, section Clock gate of
the issue port in the specification), and cut the typical run to 4.829 mW.

What limits a smaller outline: a core of 42 row groups (die 13,344 um2, 19.5%
below the low-power part's) placed and routed without a marker in run r23 and
was not signed off, so the limit lies beyond it. The part's figures move from
one placement to the next by up to 1% of cell area and 0.1 mW of virus power
(run r25), against margins of 0.6% and 0.06 mW, so a change that moves every
cell (any RTL change) needs a new check of every target.

What stays open for the part: the global route ends with about 20 gcell edges
one track over the derated capacity, which detailed routing clears; the
sign-off's ``macro_power_mw`` still counts the switching of the read-data
wires that the register files drive, and meets its goal by 0.7 uW only
(51.0807 against 51.08 mW; in run r24 the shorter wires took it under, as a
pending row with a 'tool:' reason recorded); ``leakage_power_mw`` meets its
goal by 0.0007 mW.

Tests beside the sign-off's bench
---------------------------------

The sign-off runs the bench's twelve runs on the RTL and on both netlists,
with coverage and its own mutants. Its bench may not reach into the design,
and its mutant runs build the bench against a flattened netlist. The tests
below reach into the RTL hierarchy, or apply hand-made mutants and faults to
a copy of the sources and require the bench to fail. Each builds with the
simulator (Verilator) on the patched copies that ``make`` writes, and runs on
the RTL only: the netlists have neither the hierarchy nor the counters by
name, and the sign-off's gate-level runs cover them with the bench alone.
The one exception is the part's clock-enable test, which finds the clock
gates by their instance names and so also builds on the flattened copy: the
part's sign-off (``signoff/wfu_lp.toml``) runs it as an extra bench in its
coverage and mutant checks.

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - Target
     - What fails it
     - Builds
     - Run
   * - ``counter-wrap``
     - An event counter, preset inside ``wfu_regs`` to 2^32 - 3, that does
       not read ``fffffffd``, ``fffffffe``, ``ffffffff``, 0 and 1 over four
       events, or another counter that moves
     - 1.0 (10 counters), 1.1, grade, part (11)
     - CI, ``make signoff``
   * - ``counter-wrap-faults``
     - The wrap test passing on ``URGENT_HOLD`` that saturates, or wraps to 1
       (``tests/faults/``)
     - 1.1
     - ``make signoff``
   * - ``eco-mutants``
     - A hand mutant of ``URGENT_HOLD`` (``eco/urgent_hold/mutants/``, nine)
       that fails no run of the bench
     - 1.1
     - ``make signoff``
   * - ``bench-faults``
     - ``URGENT_HOLD`` one too high or one too low
       (``eco/urgent_hold/faults/``) passing any of the nine runs that read
       it, or a wrong read-data bit of one register file
       (``tb/faults/regfile_read_bit.patch``) passing the bist run
     - 1.1, grade, part; 1.0
     - ``make signoff``
   * - ``lp-enable``
     - A clock gate of the part that opens where the port activity and the
       tree's depth allow no load (see below), in the build with the RTL's
       hierarchy or in the build by instance names
     - part
     - CI, ``make signoff``; the build by names also as the part's extra
       bench in the sign-off's coverage and mutants
   * - ``lp-enable-faults``
     - The clock-enable test passing on one of the thirteen faults of
       ``lowpower/faults/`` (twelve enable faults and intake entries in a
       renamed generate block) in the build with the hierarchy, or on one of
       twelve in the build by names (``stage_clock_bypass`` is a listed miss
       there), or catching the listed one
     - part
     - ``make signoff``

Each mutant and fault is a patch, and each target also fails when a patch
does not apply, a copy does not build, a run gives no verdict or the
unmutated copy fails a run (``tests/hand_mutants.py``). The nine mutants of
``URGENT_HOLD`` are the seven that release 1.1's plan listed (counting only
with ``INTAKE_EN`` set, a cycle early, a cycle late, ungated by
``COUNT_EN``, winning over ``CLEAR``, kept over a core reset, missing the
holds with a full buffer) and two found in review (a double count at 41,
a count stuck at 40).

The clock-enable test (``tests/lp_enable_tb.sv``) fills all 128 pools of
the part with the credits withheld, so nothing issues, and watches every
pool gate, stage node, the candidate register and both intake entries,
through a probe bound to every clock-gate cell that finds its gate from its
own instance name; the test fails unless each of those 173 gates has
exactly one probe. In
idle windows only live pools may load, only in the tick cycle, and a stage
register or the candidate at most once a tick, within the four register
stages after it and only above a live pool. Windows with a single commit or
a single allocation allow loads only on that pool's ancestors, two sparse
windows put live pools in every even and every odd group of four pools, and
in the build with the RTL's hierarchy (``LP_ENABLE_RTL``) a marker
deposited into a closed stage node must hold through a window, and the
pools' live flags must follow the allocations and issues. The build by
names leaves out those two, and the RTL's assertions, as the sign-off's
mutant runs do. Among its faults are the mutant that survived the sign-off
until run r21 (``u_selector.g_node[13].g_stage.below`` stuck at 1) and one
selector, one pool-gate and one intake-gate enable term forced on; the bench
alone catches only the forced intake write.

The bench's ``URGENT_HOLD`` reference is the same for release 1.1, the
grade and the part. It follows the intake buffer as the set of states that
agree with ``br_ready`` in every cycle, and lets a commit end urgency only
where its pool may be urgent, which makes it exact in every read taken while
the design is idle, in all twelve runs, ``random`` with seed 2 included. A
read in traffic is judged against the stall cycles up to the first and the
last cycle of its transfer. The memory-test monitor of every register-file
port finds the start of the sequence by its first operation, wherever it
comes, and checks every read against the words the sequence wrote.

Figures of these tests are those of run r20 on commit d91ff21
(``runs/r20_test_debts.rst``), and for ``lp-enable``, ``lp-enable-faults``
and the part's mutants those of run r21 on commit 414f520 and its reruns on
commit 3ba679e, which added ``intake_block_renamed``
(``runs/r21_lp_enable_bench.rst``).

Sign-off, CI and hand-off of release 1.4
----------------------------------------

The make targets, the sign-off and CI stood as follows at release 1.4, with
five builds.

``make gds`` builds release 1.0 to GDS in ``build/wfu/``, ``make views`` its
hand-off views, ``make eco-layout`` the ECO of release 1.1 on that database
in ``build/wfu_eco1/`` (``make eco-gds`` and ``make eco-views`` its GDS and
views), ``make grade-gds`` and ``make grade-views`` the 1.0 GHz grade in
``build/wfu_1ghz/``, ``make lp-gds`` and ``make lp-views`` the low-power
part in ``build/wfu_lp/``, and ``make compact-gds`` and ``make
compact-views`` the compact part in ``build/wfu_compact/``. ``make signoff``
rebuilds all five and runs the whole sign-off of each, the five side by side
with ``SIGNOFF_THREADS`` (3) each, then the project's own checks on each
database, the ECO's own proofs and read paths, the grade's equivalence proof,
the low-power part's equivalence proofs (its netlist against its RTL, and its
unchanged units against release 1.1's) and power targets (``make lp-power``:
the typical run on release 1.1 and on the part, each with its own ``--out``,
compared with ``checks/power_targets.py``), the compact part's equivalence
proofs (its netlist against its RTL, its unchanged units against the
low-power part's with ``make compact-rtl-equiv``, and the sequential proof of
its issue unit with a faulted copy, ``make compact-issue-proof-fault``), power targets against the low-power part (``make compact-power``),
register-file power (``make compact-macro-power``), spare-cell check with its
two faulted copies (``make compact-spares``) and area by class (``make
compact-area``), and last the tests beside the sign-off's bench. CI judges
the sources of all five (lock, design and bench), the coverage and mutants
of the first four (the low-power part's with the clock-enable test as an
extra bench; the compact part differs from the low-power part's RTL only by
the issue port's clock gate, whose mutants ``make signoff`` judges), runs
``counter-wrap`` and ``lp-enable``, places release 1.0 and proves it, and
leaves the compact part's coverage and mutants, the hand mutants and the
fault targets to ``make signoff``. ``make handoff`` collects release 1.4
from the last whole sign-off runs of the low-power part, the grade and the
compact part, and takes the clock check's report and the IR lists only where
the checksums that they record equal those of the files it hands over:
``build/handoff/900mhz/`` (the low-power part), ``build/handoff/1ghz/`` and
``build/handoff/compact/``, each with its manifest, and
``build/handoff/MANIFEST.tsv`` over the three with each part's clock. A
release run of the compact part's sign-off (``signoff run
signoff/wfu_compact.toml --release --out build/release-wfu_compact``) goes
between the two, with its own folder so that the run that ``make handoff``
takes stays as it was. The grade's and the two parts' folders take only their own
settings; ``make`` stops a call on any of them without them.

Closed and open at release 1.4
------------------------------

Closed: the specification and review table (``doc/``); the RTL, frozen at
commit 513277f with 32 sets (``runs/index.rst``); the testbench (twelve runs,
coverage above 98%, every mutant caught, with a monitor of the memory test at
every register-file port); constraints for the functional and scan-shift
modes; the flow from synthesis through the ECO stage to GDS, with 16 scan
chains, the hand-off views and ``make handoff``; the IR hot-spot record; the
worst-path record of the final database (run r11); faults that show each of
the project's own checks failing; the ECO of release 1.1 with its plan, review,
patches, layout script, sign-off configuration and records (runs r12 and
r13); the 1.0 GHz grade with its targets, timing study, plan, review, patches,
sign-off configuration, committed views and records (runs r14 and r15);
release 1.2 with its closing run (r16) and hand-off; the low-power part with
its targets, power study (r17), plan, review, RTL patch, threshold-voltage
stage, sign-off configuration, committed views, equivalence proofs and
records (r18); release 1.3 with its closing run (r19) and hand-off; the
tests beside the sign-off's bench (counter wrap, the ECO's hand mutants, the
bench's faults and the part's clock-enable test), the exact urgent-hold
reference, the memory-test monitor's read check and the mended own checks,
with their closing run r20; the clock-enable test as an extra bench of the
part's sign-off, which catches every mutant drawn (run r21); the compact part
with its targets, area study (r22), plan, review, spare cells and their
check, pin order, regrouped scan chains, sign-off configuration, committed
views, layout records (r23), the clock gate of the issue port with its
proofs and review rows C5 to C8 (r25), and release 1.4 with its closing run
(r26) and hand-off; CI, which judges the sources of all five builds side by
side.

Open for the compact part: the global route ends with about 20 gcell edges one
track over the derated capacity, which detailed routing clears (review row
C3); a core of 42 row groups routed but was not signed off. Every target of
the part is met, and ``signoff/pending`` is empty.

Open otherwise: nothing that the sign-off or the project's checks hold. In ``make
signoff`` every mutant drawn is caught in all four builds. At a release run
the sign-off counts the design's own bench alone, and there one mutant of
the low-power part that only the clock-enable test catches survives
(listed below). In run r21 the final DEF and GDS files of all four builds
are byte-equal to run r19's (SHA-256). Known limits:
the merge rate falls to 0.924 and 0.937 at ``AGE.LIMIT`` 63, and to 0.821
and 0.844 at the reset value of 32, when every partial warp brings a fresh
PC, because the selector left a cycle without a candidate after a commit
(mended in release 1.6); DRC is judged on 36
of 176 windows, as the sign-off does for ASAP7; the register files are black
boxes in the GDS, DRC and LVS; the Liberty views model the functional mode
only; the flow's own extraction reads about 6 ps more setup delay than the
sign-off's on the worst path.

Known weaknesses
----------------

Weaknesses of the project's own checks and reports, known and not mended:

- A pool that the selector gives up for a lesser key and cannot keep below
  or in the spare is not selectable for up to four cycles, and a commit in
  that time can leave the candidate empty. The selector test alone counts
  such cycles under random traffic but holds them to no bar; the bench sees
  none.
- In the low-power and compact parts a level-4 stage loads in the cycle
  after any pool below it loads, and pools load for their age at every
  tick, although their keys change only when they turn urgent. So every
  level-4 and level-6 stage and the candidate register load twice a tick
  where once would do.
- After each take from a level-2 stage, the change of the pools held above
  its leaves opens that stage again in the next cycle, and the load it
  repeats reaches every stage above it, four loads that change nothing.
  ``make lp-enable`` bounds both as the RTL has them.
- The bench's bursts of ways 0 and 1 take one order of random PCs and PCs
  rising with the pool index, and its released way-0 pools 20 random draws
  of sets and PCs; other orders are not tested.
- The typical-run power is measured on the closed-loop random run, whose
  traffic follows the design's timing, so parts that are not cycle for
  cycle alike are compared on different traffic.
- The chain-end rule knows synchronizers by the register names ``meta`` and
  ``stage[0]`` in ``flow/setup.tcl``. The old trace also kept the bridge's
  ``hrdata`` flops, which take qualified data from ``clk``, off the chain
  ends; they are not synchronizer stages and are no longer kept off.
- The fresh-PC feeds of the throughput run no longer require an urgency
  hold, since the mended selector may leave none; ``URGENT_HOLD`` is held to
  exact and non-zero counts in the urgent and reset runs.
- At ``SETS`` of 16 the bench's urgent, ahb and reset runs fail on the
  unmended and the mended RTL alike; the bench is run at 32 sets only.

- The spare-cell check measures the 25 um reach as a Manhattan distance that
  ignores the register files and blockages, so a site behind a register file
  can count as nearer than any route to a group. It reads connections from
  the DEF alone, and accepts one threshold flavour for the whole group, ties
  included. Since release 1.5 it reads the state of every spare that a fix
  uses from the fix's table (``eco/port_gate_off/spares.tsv``). The Liberty gives the tie cell no fanout or capacitance limit, so the
  check holds each tie to 23 loads, the most that the spare groups put on one,
  which is the project's choice, not a rule of the kit. A used spare may not
  take a constant from a spare tie net. The tie limits come from a line
  reader of the Liberty of its own, which skips every line it does not
  match and takes a fanout load of 1 where a pin gives none; the strict
  Liberty parser of the latency check is not used there, because it takes
  about 7 s for each AND-OR library and the check reads twelve libraries
  in each of its fault copies.
- Until release 1.5 the scan checks left out any scan flop whose clock pin is
  on a tie cell, which is how the spare flops were told apart. Both the
  scan-shift simulation and the floorplan check now tell spare flops by their
  names (``spare_g<NN>_flop``) and the fix's table, and fail a functional flop
  whose clock is tied or missing; a faulted copy of each shows it
  (``make fix-scan-fault``, ``make fix-floorplan-fault``).
- The fixed compact part changes 13 metal and via masks (M1 to M7 and V1 to
  V6), because the fix's nets were routed on every signal layer. A fix routed
  on fewer layers would cost fewer masks; the layout stage does not restrict
  them.
- The fix's gate-enable mutants (the bit ignored or inverted) change no port,
  so the sign-off's bench cannot catch them. The RTL's assertions
  ``port_loaded_gate_off`` and ``port_held`` and the gate probe of the hand
  mutants' build (``eco/port_gate_off/port_gate_probe.sv``) do. The probe
  reads the bench's ``gate_known``, ``gate_state``, ``fail`` and ``cycle`` by
  name. The netlist's enable is proved by the sign-off's equivalence checks,
  which compare clock gates as enables.
- The plain typical run and the typical run with the bit written to 0 carry
  different traffic, because the write shifts the random run's schedule, so
  the fix's power with the bit at 1 is compared with the run that writes 0.
- The fix's traffic compare leaves out ``ahb_hrdata``, which differs with the
  bit by design, and the ahb run's pair leaves out the port-gate checks, which
  write the bit themselves. The hand mutant ``no_core_reset`` is caught only
  by those checks, because the runs with the bit set write it again after
  every reset.
- The four-state check reads ``CTRL`` alone over AHB after reset; another
  register's bit left unknown shows only where it reaches a port.
- The layout stage of the fix finds its decode taps by register support and
  the reference function over every vector of that support, and takes the
  nearest of several matches (``take_n`` has two). A tap right in function
  but wrong in timing would show only in the sign-off's timing.
- The compact part's pin script spreads the north and west pins evenly over
  their spans; it keeps release 1.1's order, not its spacing.
- The sequential proof of the issue port gate (``checks/issue_ports.*``)
  reads the issue unit alone, at the default of 32 sets; the unit's new
  ``cg_test`` pin is judged only by the scan-shift simulation of the final
  netlist, which failed 13 of 16 chains on a copy with the pin tied low (run
  r25). The part's clock-enable test counts the new gate among its other
  gates and judges none of its loads; ``port_loaded`` and the proof do.
- ``macro_power_mw`` of the compact part meets its goal by 0.7 uW and
  ``leakage_power_mw`` by 0.7 uW, and a new placement moves either by more
  (run r25), so any change that moves cells needs the goals checked again.

- Two mutants of the low-power part change no output, only the power, and
  only the clock-enable test, as the part's extra bench, catches them:
  ``u_selector.g_node[13].g_stage.below`` stuck at 1 (the stage node loads
  in every cycle) and the enable of pool 88's gate stuck at 1. The sign-off
  counts an extra bench in ``make signoff``, not at a release, so the part's
  release run judges its mutants by the design's own bench alone: there the
  sign-off's proof sets the pool-gate mutant aside as changing no output and
  draws another, and mutant 28 survives, 29 of 30 (inside the bar of 26; run
  r21).
- The clock-enable test's build by names finds the gates by the paths that
  flattening keeps in the clock-gate cells' instance names
  (``u_pool_array.g_pool[``, ``u_selector.g_node[``,
  ``u_selector.u_root_clock_gate.``, ``u_intake.g_entry[``) and binds to the
  cell ``ICGx4_ASAP7_75t_L``; a renamed generate block or unit instance on
  those paths, or another gate cell, makes its probe count fail, not pass
  (``intake_block_renamed``); a renamed gate instance inside them does not
  matter. That build leaves out the marker and the
  RTL's assertions, so it misses a stage register moved to the free-running
  clock with its enable intact (``stage_clock_bypass``, a listed miss of
  ``lp-enable-faults``), which the build with the hierarchy catches.
- The part's clock-enable test judges windows of idle, single commits and
  single allocations, not loads in full traffic. It watches the gates'
  enable pins, and its marker covers ``key_q`` of stage nodes 42 and 43
  only, so a ``valid_q`` or the candidate register moved to the free-running
  clock would pass it. Its bound after an allocation (14 loads) is loose
  against the 4 seen, and the RTL's assertions are off for the 32 cycles of
  each marker. Its bounds are upper ones: a load that is missing is left to
  the RTL's skipped-load assertions and the bench.
- The counter-wrap test drives ``wfu_regs`` alone, with its events at the
  unit's ports and its reads through the unit's register port, not through
  the AHB bridge, and runs on RTL only.
- The hand mutants ``beats_clear`` and ``no_count_en`` are caught by the ahb
  run alone, and ``intake_en`` by the urgent and two other runs, so a change
  to those runs could let them survive. A hand-mutant run that stops on an
  assertion without a ``BENCH`` line counts as an error, not as a catch.
- The bench's ``URGENT_HOLD`` reference is exact in every read taken while
  the design is idle in all twelve runs of release 1.1, the grade and the
  part. A read in traffic (the reset run) is judged against the span of its
  transfer, about 12 counts wide. On other seeds of the random run the
  reference can stay open where ``br_ready`` is low for ``INTAKE_EN`` or for
  a full buffer behind a direct issue waiting for a credit: in 10 of 60
  extra seeds, at most 74 stall cycles wide (grade, seed 13). A ``CLEAR`` in
  the same core cycle as an event is checked against ``INTAKE_STALL``,
  because the ports do not show that cycle.
- The memory-test monitor misses a bridge between two read-data bits that
  the memory test's solid and alternating backgrounds always write alike
  (``tb/faults/regfile_bridge_41_39.patch``); the bist run then fails only
  later, on wrong traffic. The monitor no longer bounds when the memory test
  starts, so a start that is late but within the bench's polling limit
  passes.
- The hand-off's IR record takes the DEF checksum from the sign-off run's
  own list of inputs, but the netlist checksum is that of the file when the
  list was made, because the sign-off run reads no routed netlist. The hand-off
  check's bump array (first pad, pitch and pad size) is written into the
  check from the specification.
- The ECO's layout script stops on any setup miss at SS, not only on new
  paths, and still only reports a hold miss left after its repair rounds.
- ``checks/power_classes.py`` splits a register's power into its clock pin
  and the rest by its master's power for each clock edge, taken from
  registers of that master whose output never moves, and gives a logic cell
  the unit of the first register that it reaches; both are estimates.
- The threshold-voltage stage times the recovered design in its own session,
  whose extraction read up to 5.5 ps more setup slack at SS than the later
  stages' on the same database, so its +20 ps margin was +14.2 ps by the
  final stage's extraction on one layout (+20.0 ps on the layout signed off).
- A view step that fails leaves the views of an earlier layout in
  ``build/``, and a sign-off run by hand after it compares those stale views
  with the committed ones; in run r18 that let stale Liberty and SDC views
  pass ``rebuilt``. ``make signoff`` stops before any sign-off when a view
  step fails.
- The low-power part's abstract leaves out the RVT implant's obstruction,
  which covers the same whole block as the LVT implant's, so that it equals
  the committed abstract of the slot.
- The path report gives a unit to each numbered synthesis cell from the
  units of the cells around it, which is a heuristic.
- The Liberty latency report compares the clock check's late arrivals, which
  include the port's modelled driver, with the Liberty's tree arcs, which do
  not, so its difference columns carry no limit.
- The Liberty views drop the max-delay exceptions between the clocks.
- The faults find their targets by today's names (scan flops ``SDF*``, leaf
  buffers ``clkbuf_leaf_*``, the reset synchronizer's flops); a renaming
  makes their build fail, which the sign-off reports, rather than pass.
- In the throughput run, ``URGENT_HOLD`` is checked to stay unchanged over the
  feeds with repeating PCs, the set drain and the issue-rate part, not to read
  0 at the end, since the same run also holds the fresh-PC feeds.
- The ECO's added logic is described twice, by the RTL patch and by the
  netlist source in ``eco/urgent_hold/``; only the proofs tie them together.
  Its synthesis script repeats the libraries, cell choice and register policy
  of the whole design's, which stays unchanged with release 1.0, so a change
  to one must be made to the other by hand.
- The floorplan check does not judge utilization on a routed DEF, where fill
  takes every free site, and only reports it.
- Until the grade, the floorplan check followed scan chains only through
  BUF, HB and INV cells, and a chain through a clock inverter that repair
  had put on a data net failed it; it now follows CKINV cells too.
