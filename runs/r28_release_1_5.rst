r28: release 1.5 with the fixed compact part
============================================

Run r28 rebuilt the project from a fresh clone of commit 2c744f8 with an
empty ``build/`` and followed the README: ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, the release run of the fixed compact part's
sign-off with its own ``--out``, ``signoff lock`` and ``make handoff``.
Before the release run the clone was fast-forwarded to commit 4ba965c, which
adds a make rule for fix targets called on their own (01ff204) and the fixed
part's record rows; no build input changed, and nothing was rebuilt.

Two earlier fresh-clone runs did not finish. The first, of commit 82f4170,
was stopped after 12 minutes, when its typical power runs of the fixed part
were found to name a configuration that does not exist (mended in c2c8b35).
The second, of c2c8b35, was cut off with the machine's cache, which also
removed the working build of run r27.

make signoff
------------

From 08:03 to 09:32 UTC (89 min; the six sign-off runs side by side with two
threads each), exit 0:

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_compact_eco1: 30 passed; not applicable: antenna, levels, faults, record
   (each configuration) signoff-run scan-sim fourstate slvt clock-check liberty-latency ir-list paths floorplan-routed passed
   wfu_eco1 eco-equiv, eco-read-paths passed
   wfu_1ghz grade-equiv passed
   wfu_lp lp-equiv, lp-rtl-equiv, lp-power passed
   wfu_compact compact-equiv, compact-rtl-equiv, compact-issue-proof-fault, compact-power,
               compact-macro-power, compact-spares, compact-area passed
   wfu_compact_eco1 fix-issue-proof-fault, fix-traffic, fix-mutants, fix-spares, fix-scan-fault,
               fix-floorplan-fault, fix-mask, fix-power passed
   tests counter-wrap, counter-wrap-faults, eco-mutants, bench-faults, lp-enable, lp-enable-faults passed

The five earlier builds' recorded figures equal the committed
``runs/signoff.csv``. The fixed part had no rows yet; its 25 figures were
written and committed as 4ba965c.

The fixed compact part
----------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Goal or limit
     - Run r28
   * - setup at SS (``func``, ``shift``), hold at FF
     - at least +10 ps; met
     - +24.5 ps, +138.3 ps; +10.0 ps
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0 each
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 62
     - 52
   * - ``die_area_um2``, ``cell_area_um2``
     - at most 14,089 and 7,141.3
     - 13,962 (143.64 x 97.2 um), 7,097.3
   * - ``power_mw``, ``leakage_power_mw``, ``macro_power_mw`` (virus)
     - at most 59.947, at most 1.078, at least 51.08
     - 58.999, 1.0773, 51.0807
   * - lines, branches, mutants (make signoff)
     - sign-off's bars
     - 99.1%, 98.2%, 100% (control 100%)
   * - gate-level runs
     - both latency bounds, memory test of all eight register files
     - 24 of 24
   * - ``clk`` insertion max at SS, TT, FF; skew
     - at most 350 ps; at most 80 ps
     - 254.7, 187.4, 149.9 ps; 38.7, 27.8, 21.9 ps
   * - static IR at 1.25 times the virus power, worst region
     - at most 3% a rail
     - 2.27% VSS, 1.60% VDD
   * - SLVT share
     - at most 25%
     - 5.1%
   * - spare cells free
     - at least 1%, every site within 25 um
     - 558, 1.15%; worst site 20.20 um from group 03

Project checks of the fix, from the same log:

.. code-block:: text

   PASS  used table    12 used spares with 38 pins in eco/port_gate_off/spares.tsv
   PASS  used spares   38 pins of 12 used spares, each on the table's net
   PASS  count         558 free spare cells among 48699 placed standard cells, 1.15% (at least 1%)
   PASS  instances    100078 placed cell instances of 255 cells equal in name, placement and orientation
   PASS  base layers  17 layers below M1 or outside the metal stack unchanged: well, well pin, fin, P_SUB pin,
                      Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT, SLVT, LVT, BOUNDARY, DIEAREA
   changed mask layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   fix-traffic: 12 runs, each with +port_gate_off=0 and =1
   PASS hand mutants: 8 caught, 0 survive, 0 in error of 8; unmutated copy passes every run
   PASS hand mutants: 2 caught, 0 survive, 0 in error of 2; unmutated copy passes every run   (gate probe)

Each of the fix's faulted copies failed as it must: the spare check on a used
spare left on its tie net and on a free spare's output loaded, the scan-shift
simulation and the floorplan check on a functional flop with its clock on a
tie cell, the mask report on a GDS with one cell moved, and the issue-gate
proof on its faulted copy.

.. code-block:: text

   run                           power_mw  cells_mw   change  leak_uw
   compact part, plain             55.870     4.829   +0.000    43.16
   fixed part, bit written 0       55.637     4.614   -0.216    40.68
   fixed part, bit written 1       55.912     4.888   +0.059    40.66
   compact part, virus             58.998     7.917   +0.000    46.08
   fixed part, virus               58.999     7.919   +0.001    46.08

The typical-run figures are reported, not targets; the plain run's traffic
differs from the runs that write the bit (README, known weaknesses).

Release run
-----------

``signoff run signoff/wfu_compact_eco1.toml --release -j 8 --out
build/release-wfu_compact_eco1`` (09:42 to 09:57 UTC) gave

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS wfu_compact_eco1: 31 passed; not applicable: antenna, levels, faults

with the record compared against the committed rows. There the design's own
bench alone judges the mutants: 29 of 30 (96.7%, control 100%), and the
low-power part's known survivor, ``u_selector.g_node[13].g_stage.below``
stuck at 1, survives again (mutant 28); the bar is met. ``signoff lock``
gave LOCK PASS (0 of 15 locked files missing or changed, 0 pending rows).

Hand-off
--------

``make handoff`` (exit 0):

.. code-block:: text

   release 1.5, commit 4ba965cede7b (clean), sign-off run wfu_lp 1.6d PASS of 2026-12-23T08:48:58Z
   PASS handoff: 50 files in build/handoff/900mhz, listed in build/handoff/900mhz/MANIFEST.tsv
   release 1.5, commit 4ba965cede7b (clean), sign-off run wfu_1ghz 1.6d PASS of 2026-12-23T08:47:54Z
   PASS handoff: 50 files in build/handoff/1ghz, listed in build/handoff/1ghz/MANIFEST.tsv
   release 1.5, commit 4ba965cede7b (clean), sign-off run wfu_compact_eco1 1.6d PASS of 2026-12-23T08:49:02Z
   PASS handoff: 52 files in build/handoff/compact, listed in build/handoff/compact/MANIFEST.tsv
   release 1.5, commit 4ba965cede7b (clean): 900mhz at 1.111 ns, 1ghz at 1.000 ns, compact at 1.111 ns
   PASS handoff: 3 grades in build/handoff, listed in build/handoff/MANIFEST.tsv

The compact folder now holds the fixed compact part, with its IR hot-spot
record (run r27). Each folder's IR, abstract and SDC checks passed as in
release 1.4.

Byte equality
-------------

Every final DEF and GDS of the clone, by SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256 in run r28
   * - ``build/wfu/final.def``
     - b646c8599d6e0f5e5a5be441309c6195f4028aa5c26dc6d81c0e68a17ba7fa92
   * - ``build/wfu/final.gds``
     - b89231d8ea57c08beacd3d9ec3b70fa41a35ea32dbfde979cd1f1f27e27a8286
   * - ``build/wfu_eco1/final.def``
     - d1083b8b63e8870aa5a537dbbd0b09200e74479d8b9e5dac1f9818e3c36d4ca4
   * - ``build/wfu_eco1/final.gds``
     - b4dcb5686d0306460b37ecd2d0782f1e4667f7d62b633131312f86ac0ab1e6e2
   * - ``build/wfu_1ghz/final.def``
     - 0add25a44dd791e33ae7e1dfd0a6847be18235a192ee8fffe03525a695f221d5
   * - ``build/wfu_1ghz/final.gds``
     - 545acd6ab37aaa36ec77c0d302028dde7aa494e57947a942494a902706536480
   * - ``build/wfu_lp/final.def``
     - 0091fd04c2e30ed557345f1b6a8a47540083aff02f3defed41115b8fb69152d1
   * - ``build/wfu_lp/final.gds``
     - e93d3f8fe0d94287133319926653b0e7c84f904c06eeede501b2c3668a972b1f
   * - ``build/wfu_compact/final.def``
     - 9c52a7750323230b37dfb8b9cb631f649bfce769fa2e5859e2761378434b4b81
   * - ``build/wfu_compact/final.gds``
     - 490e83df33f399360c6f283aad608fbbb3072792e9a7b076603b94ec491f3882
   * - ``build/wfu_compact_eco1/final.def``
     - 6017233c6c4647086c4c03373c6a57363540a349623eb54cb5e871a11e16af67
   * - ``build/wfu_compact_eco1/final.gds``
     - 68abf7650c6ff357033bbc477d36487c012f6f402f7a3b02fbd72461921965a4

The eight files of releases 1.0 and 1.1, the grade and the low-power part
equal the checksums of run r19, which runs r24 and r26 also gave. The
compact part's DEF begins with the 16 digits that run r26 records, and its
GDS has the checksum that run r26's build gave (kept outside the repository
then, and lost with the cache; r26's record does not hold it).

The working build of run r27, in which the fix's layout stage first ran, was
lost with the cache before it could be compared. Its DEF's checksum began
6017233c, equal to the clone's; its GDS checksum was not kept. The compact
part and the fix's layout were therefore built again in the working tree
(``make compact-gds fix-gds THREADS=8`` on commit 2c744f8, from an empty
``build/``), and gave the same four checksums as the clone for the compact
part's and the fixed part's final DEF and GDS. The layout stage's log there
repeats run r27's: 12 spares used, 31 nets to reroute, worst setup 14.7 ps
at SS and hold 10.1 ps at FF by the flow's extraction, before and after.

CI
--

CI (``make ci`` by ``.ci/run``) judges the sources of all six builds with
the sign-off's ``lock``, ``design`` and ``bench`` checks side by side, the
first four builds' coverage and mutants, the counter-wrap and clock-enable
tests, the fix's traffic compare at both values of the bit
(``fix-traffic``), the fix's issue-gate proof (``fix-issue-proof``), and
release 1.0's placement, floorplan check, equivalence and early sign-off.
Left to ``make signoff`` are every layout, the whole sign-off of each build,
the fix's hand mutants and gate probe, its spare, scan, floorplan and mask
checks with their faulted copies, its power runs, and the tests' faults.

``.ci/run`` on a fresh clone of commit dd3cc86 with an empty ``HOME`` passed
all ten steps in about 7.5 minutes (09:59 to 10:07 UTC; the steps' own times
add up to 439 s, the fix's traffic compare 25 s and its issue-gate proof
3 s). Commit dd3cc86 holds the same build inputs as the release commit
4ba965c and adds only the README, ``doc/releases.rst``, this record and its
index row.
