r32: release 1.6 from a fresh clone
===================================

Run r32 cloned commit a4a0763 into an empty ``build/`` and ran
``make signoff SIGNOFF_THREADS=4`` from 01:42 to 02:50 UTC. The final DEF and
GDS of the three parts equal those of run r31's kept layouts (SHA-256):

.. code-block:: text

   wfu_lp       final.def 3725fe58a97f9ab2...  final.gds 8ca4317bc537839a...
   wfu_1ghz     final.def e421ee907380c8bc...  final.gds d6e72a9af7122655...
   wfu_compact  final.def b1b59fdf1b6d8ab2...  final.gds be7181fa7aa7660c...

Sign-off, with the record of run r31 compared:

.. code-block:: text

   SIGNOFF PASS wfu_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN wfu_lp (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN wfu_compact (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The open goals are those of ``signoff/pending``: ``macro_power_mw`` of both
900 MHz parts (51.062 and 51.064 mW against at least 51.08) and the compact
part's ``cell_area_um2`` (7,416.1 against at most 7,141.3 um2).

Every own check of the three layouts passed: scan-shift simulation,
four-state reset, SLVT share, clock check, Liberty latency, IR list, path
report, the floorplan check on the routed DEF with the chain ends, and the
chain-end fault. So did the equivalence of each final netlist with its RTL,
the RTL comparisons of the low-power part against the grade and of the
compact part against the low-power part, the gate bit's proof and its fault,
its port traffic and hand mutants, the compact part's register-file power,
spares and area, and the tests counter-wrap, counter-wrap-faults, eco-mutants
and lp-enable. ``make signoff`` ended with exit 2 on these, all listed:

.. code-block:: text

   wfu_lp lp-power failed              typical run 6.053 mW, 10.3% below 6.750 (at least 15%)
   wfu_compact compact-power failed    virus run 8.233 mW against the low-power part's 8.221
   tests bench-faults failed           the grade's random seeds 1 and 3 pass one URGENT_HOLD fault each
   tests lp-enable-faults failed       four fault patches did not apply to the mended selector

``make lp-power`` stopped at the missed targets before its faulted copy of
the recorded figures ran, so that copy was not judged in this run. The
faulted copy now runs first; run in the same clone afterwards, it was refused
(``power targets: FAIL build/wfu_lp/reference_fault.toml has no
cells_typical_mw``) before the targets failed again as above.

The four fault patches were rewritten on the mended selector in commit
8660bc0. After the clone was fast-forwarded to it, ``make lp-enable-faults``
passed: every fault is caught by both builds, except the listed miss
``stage_clock_bypass`` in the build by names.

Release runs (``signoff run ... --release``, each with an ``--out`` of its
own, on 8660bc0):

.. code-block:: text

   SIGNOFF PASS wfu_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL wfu_lp (not signed off): 29 passed; failed: goals
   SIGNOFF FAIL wfu_compact (not signed off): 29 passed; failed: goals

At a release nothing may be open, so the goals of ``signoff/pending`` fail
the two 900 MHz parts. Their release runs count the design's own bench alone
for the mutants, and two mutants that change only the clock enables survive
(28 of 30, above the bar): ``pool_load[20]`` inverted in the enable of stage
node 37 and ``u_selector.g_node[13].g_stage.below`` stuck at 1. The grade's
record, coverage and mutants passed.

``signoff lock`` passed on b6a29d6. ``make handoff`` stopped at the
low-power part: the manifest step refuses a sign-off that is open for a reason
that is not the tool's (``goals:macro_power_mw``). The grade's folder alone,
made with the hand-off rule of the grade's level, passed with 50 files:

.. code-block:: text

   release 1.6, commit b6a29d6e4e3a (clean), sign-off run wfu_1ghz 1.6d PASS of 2026-12-24T02:11:20Z
   PASS handoff: 50 files in build/handoff/1ghz, listed in build/handoff/1ghz/MANIFEST.tsv

CI (``.ci/run`` from a fresh clone of 8660bc0 with an empty ``HOME``) passed
11 of 11 steps. A first attempt passed an empty ``PLATFORM_DIR`` into the
environment, so synthesis looked for the kit at ``/lib`` and the place step
failed; that run is not counted.

Figures, beside run r28's of release 1.5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power part (r18, r32)
     - 1.0 GHz grade (r15, r32)
     - Compact part (r28, r32)
   * - setup at SS, hold at FF (ps)
     - +28.7, +9.1; +28.5, +9.4
     - +35.7, +7.9; +33.9, +8.8
     - +24.5, +10.0; +20.8, +10.4
   * - ``cell_area_um2``
     - 7,141.3; 7,471.4
     - 7,189.7; 7,509.7
     - 7,097.3; 7,416.1
   * - ``power_mw``
     - 59.054; 59.283
     - 67.05; 67.755
     - 58.999; 59.297
   * - SLVT share
     - 3.5%; 2.9%
     - 15.7%; 20.2%
     - 5.1%; 2.8%
   * - IR at 1.25x, VSS and VDD
     - 2.28%, 1.72%; 2.25%, 1.72%
     - 2.66%, 1.94%; 2.65%, 1.95%
     - 2.27%, 1.60%; 2.30%, 1.60%
