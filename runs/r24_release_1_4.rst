r24: release 1.4
================

Run r24 rebuilt the project from a fresh clone of commit e45b6ab with an
empty ``build/`` and followed the README: ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, the release run of the compact part's sign-off with
its own ``--out`` (six threads, beside the end of ``make signoff``),
``signoff lock`` and ``make handoff``. Before the hand-off the clone was
fast-forwarded to commit 2310f51, which adds records, the compact part's IR
hot-spot record and two mends of the hand-off; no build input changed, and
``make handoff`` rebuilt nothing.

make signoff
------------

From 22:49 to 00:19 UTC (90 min; the five sign-off runs side by side with
three threads each). ``make signoff`` exited 2, because one own check failed:

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN wfu_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   (each configuration) signoff-run scan-sim fourstate slvt clock-check liberty-latency ir-list paths floorplan-routed passed
   wfu_eco1 eco-equiv, eco-read-paths passed
   wfu_1ghz grade-equiv passed
   wfu_lp lp-equiv, lp-rtl-equiv, lp-power passed
   wfu_compact compact-equiv, compact-macro-power, compact-spares, compact-area passed
   wfu_compact compact-power failed
   tests counter-wrap, counter-wrap-faults, eco-mutants, bench-faults, lp-enable, lp-enable-faults passed

The compact part's one open item is the goal on ``macro_power_mw``, whose
pending row gives the tool's reason:

.. code-block:: text

   OPEN  goals        9 of 10 items passed, 0 s
           fail macro_power_mw: 51.079 (at least 51.08) [open: tool: ...]

``make compact-macro-power`` stands in for it: each of the eight register
files has internal and leakage power equal to the low-power part's (4.976878
to 4.977188 mW for the directory files, 4.971384 mW for the lane files), and
only the switching of the wires that they drive differs (0.0855 against
0.0869 mW in all).

``make compact-power`` failed on the typical run, a listed miss:

.. code-block:: text

   target                        reference mW  part mW  saving %  least %  result
   standard cells, virus         7.974         7.957     0.2      0        pass
   standard cells, typical       5.081         5.140    -1.2      0        FAIL
   standard-cell leakage, virus  0.038         0.039    -0.9     -        shown only
   register files, virus         51.080        51.079   -        -        pass

Coverage and mutants of the sign-off runs: every configuration caught 30 of
30 mutants and 20 of 20 in control logic. Lines and branches: release 1.0
99.107% and 98.222%; release 1.1 and the grade 99.117% and 98.238%; both
parts 99.132% and 98.238%.

Compact part
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24
   * - die, core
     - 143.64 x 97.2 um (13,962 um2), 139.32 x 92.88 um
   * - ``cell_area_um2``, placed cells
     - 7,089.1 um2, 48,218 (570 spares)
   * - utilization (cells, taps and register files)
     - 67.1%
   * - setup at SS, func and shift
     - +28.6 ps, +92.4 ps
   * - hold at FF, TT, SS (func)
     - +3.2 ps, +5.1 ps, +7.2 ps
   * - ``power_mw``, ``leakage_power_mw``, ``macro_power_mw``
     - 59.036, 1.0699, 51.079 mW
   * - static IR drop (sign-off, 1.0 times)
     - 1.73%
   * - SLVT share
     - 3.4%
   * - spare check
     - 570 spare cells, 1.18% of the placed cells, worst site 20.0 um from
       group 03; both faulted copies fail

Release run
-----------

``signoff run signoff/wfu_compact.toml --release --out
build/release-wfu_compact`` gave SIGNOFF FAIL with 29 checks passing, the
record compared (27 of 27), and the same goal as its only failure: at a
release the pending row is not taken, so the tool's row fails it. The design's
own bench alone judged the mutants there: 29 of 30 caught, with 2 proved
equivalent, and 20 of 20 in control logic. The survivor is the low-power
part's known one, ``u_selector.g_node[13].g_stage.below`` stuck at 1, which
only the clock-enable test catches.

``signoff lock`` gave LOCK PASS.

Hand-off
--------

``make handoff`` collected release 1.4 at commit 2310f51:

.. code-block:: text

   release 1.4, commit 2310f51c682a (clean), sign-off run wfu_lp 1.6d PASS of 2026-12-22T23:37:05Z
   PASS handoff: 50 files in build/handoff/900mhz, listed in build/handoff/900mhz/MANIFEST.tsv
   release 1.4, commit 2310f51c682a (clean), sign-off run wfu_1ghz 1.6d PASS of 2026-12-22T23:36:42Z
   PASS handoff: 50 files in build/handoff/1ghz, listed in build/handoff/1ghz/MANIFEST.tsv
   release 1.4, commit 2310f51c682a (clean), sign-off run wfu_compact 1.6d OPEN of 2026-12-22T23:37:06Z
   PASS handoff: 52 files in build/handoff/compact, listed in build/handoff/compact/MANIFEST.tsv
   release 1.4, commit 2310f51c682a (clean): 900mhz at 1.111 ns, 1ghz at 1.000 ns, compact at 1.111 ns
   PASS handoff: 3 grades in build/handoff, listed in build/handoff/MANIFEST.tsv

The compact part's manifest lists its open row (``# open on the tool``). The
first two calls of ``make handoff`` failed: the manifest step took only a run
with the verdict PASS, and then missed the IR tables by region, which the
compact part's IR record lists among its outputs. Commits 2bcb36e and 2310f51
mended both.

Byte equality
-------------

The final DEF and GDS of release 1.0, release 1.1, the grade and the
low-power part have the SHA-256 of runs r19 and r21. The compact part's
final DEF (1ff4fc70...1198bed8f) and GDS (55fefa87...25d17a92038) equal
those of its layout run in the working build (run r23).

CI
--

``.ci/run`` on a fresh clone of commit 2310f51 with an empty ``HOME`` passed
all eight steps in 474 s, the compact part's lock, design and bench checks
among them.

After the release
-----------------

Commits 332290c and 8b012c9 changed scripts without meaning to change any
result: the floorplan scripts share one reader of the committed abstract's
pins, the route stage and the congestion study share one blockage of the
register files' pin columns, and the spare-cell table gives each cell's row.
In the clone of this run, ``make gds``, ``make grade-gds``, ``make lp-gds``
and ``make compact-gds`` then ran the stages whose scripts changed
(floorplan and route, and the compact part's placement). Each gave a
database byte-equal to the one before, so no later stage ran and the final
DEF and GDS of all five builds are unchanged. The congestion study gave run
r22's table again on run r21's database. ``.ci/run`` on a fresh clone of commit 8b012c9
with an empty ``HOME`` passed all eight steps in 540 s.

Unchecked
---------

The release runs of the other four configurations were not repeated, since
none of their inputs changed since run r21. ``checks/gds_compare.py`` was not
run.
