r26: release 1.4 with the gated compact part
============================================

Run r26 rebuilt the project from a fresh clone of commit f638842 with an
empty ``build/`` and followed the README: ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, the release run of the compact part's sign-off with
its own ``--out`` (six threads, beside the end of ``make signoff``),
``signoff lock`` and ``make handoff``. Before the hand-off the clone was
fast-forwarded to commit ec7e0db, which adds the records of run r25, the
README, the integration notes' figures and a tools README row; no build
input changed, and ``make handoff`` rebuilt nothing. It replaces the
hand-off of run r24, whose compact part missed its typical-run power target.

make signoff
------------

From 02:19 to 03:38 UTC (79 min; the five sign-off runs side by side with
three threads each), exit 0:

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   (each configuration) signoff-run scan-sim fourstate slvt clock-check liberty-latency ir-list paths floorplan-routed passed
   wfu_eco1 eco-equiv, eco-read-paths passed
   wfu_1ghz grade-equiv passed
   wfu_lp lp-equiv, lp-rtl-equiv, lp-power passed
   wfu_compact compact-equiv, compact-rtl-equiv, compact-issue-proof-fault, compact-power,
               compact-macro-power, compact-spares, compact-area passed
   tests counter-wrap, counter-wrap-faults, eco-mutants, bench-faults, lp-enable, lp-enable-faults passed

The recorded figures equal the committed ``runs/signoff.csv``, so the clone
stayed clean.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup at SS (ps)
     - Hold at FF (ps)
     - ``power_mw``
     - ``cell_area_um2``
   * - release 1.0 (``wfu``)
     - +32.5
     - +8.8
     - 61.503
     - 7,090.5
   * - release 1.1 (``wfu_eco1``)
     - +32.0
     - +8.8
     - 61.512
     - 7,118.2
   * - 1.0 GHz grade
     - +35.7
     - +7.9
     - 67.050
     - 7,189.7
   * - low-power part
     - +28.7
     - +9.1
     - 59.054
     - 7,141.3
   * - compact part
     - +25.8 (shift +159.0)
     - +10.0
     - 58.998
     - 7,097.3

The compact part's goals all pass: ``macro_power_mw`` 51.0807 (at least
51.08), ``leakage_power_mw`` 1.0773 (at most 1.078). Its power targets:

.. code-block:: text

   target	reference mW	part mW	saving %	least %	result
   standard cells, virus	7.974	7.917	0.7	0	pass
   standard cells, typical	5.081	4.829	4.9	0	pass
   register files, virus	51.080	51.081	-	-	pass

Release run
-----------

``signoff run signoff/wfu_compact.toml --release --out
build/release-wfu_compact`` gave SIGNOFF PASS with 30 checks, the record
compared (27 of 27). There the design's own bench alone judges the mutants,
and the low-power part's known survivor, ``u_selector.g_node[13].g_stage.below``
stuck at 1, survives again (mutant 28); the bar is met. ``signoff lock`` gave
LOCK PASS.

Hand-off
--------

.. code-block:: text

   release 1.4, commit ec7e0dbc1c2a (clean), sign-off run wfu_compact 1.6d PASS of 2026-12-23T02:59:56Z
   PASS handoff: 50 files in build/handoff/900mhz, listed in build/handoff/900mhz/MANIFEST.tsv
   PASS handoff: 50 files in build/handoff/1ghz, listed in build/handoff/1ghz/MANIFEST.tsv
   PASS handoff: 52 files in build/handoff/compact, listed in build/handoff/compact/MANIFEST.tsv
   PASS handoff: 3 grades in build/handoff, listed in build/handoff/MANIFEST.tsv

Byte equality
-------------

The final DEF and GDS of release 1.0, release 1.1, the grade and the
low-power part equal run r24's (DEF byte for byte, GDS record for record by
``checks/gds_compare.py``), and so run r19's. The compact part's final DEF
(SHA-256 9c52a7750323230b...) and GDS equal those of its layout in the
working build (run r25, layout E).

CI
--

``.ci/run`` on a fresh clone of commit ec7e0db with an empty ``HOME`` passed
all eight steps in 616 s, the compact part's lock, design and bench checks
among them.
It passed again in 536 s on commit f29700f, which adds only this record, an
index row and the README's release section, but that run's ``HOME`` still
held ``.local`` and ``.rustup`` from the first run. On commit 05382b7, after
the ECO stage's fill was shared with the other stages (f197b24), it passed
in 540 s with a new, empty ``HOME``.
