r29: release 1.5 rebuilt after the mends of its own checks
==========================================================

Run r29 rebuilt the project from a fresh clone of commit 9960923 with an
empty ``build/`` and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, as
the README says. Commit 9960923 follows the release commit 4ba965c and
changes no build input; it mends the project's checks:

- 89af997: ``make fix-mask`` also runs the mask report's metal-only copy,
  which was written but never called. The report must pass it and name
  exactly M2, V2 and M3.
- 46a63b0: one strict reader of the fix's spare table
  (``checks/spare_table.py``) in place of five readers in the spare check,
  the scan-shift simulation, the floorplan check, the spare faults and the
  fix's picture. Seen to fail in the working tree: the spare check on a copy
  of ``eco/port_gate_off/spares.tsv`` with one row doubled gave ``FAIL  used
  table    line 41 lists spare_g06_flop/CLK again``, and on a copy without
  the header gave ``FAIL  used table    line 2 is not the header cell, pin,
  net``. The committed table passes.
- 9960923: ``make fix-scan-fault`` also wants the fixed netlist's synthesis
  output, so that it runs on its own.

make signoff
------------

From 10:45 to 13:42 UTC, exit 2. The builds took until 11:15, and the six
sign-off runs then went side by side with two threads each. At about 11:42
the machine's 47 GB ran out. The kernel killed the sign-off of release 1.1
(``wfu_eco1``), which had passed 15 checks up to ``corners`` (1,525 s).
The six sign-off processes then held 3.8 to 5.1 GB each, and six
layout-tool processes 1.1 to 4.8 GB each: 46.6 GB resident in all, by the
kernel's list. So ``make signoff`` failed
that run, the IR list and path report that read its report, and
``lp-power``, which compares the low-power part against it. Everything else
passed:

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   no sign-off verdict in build/wfu_eco1/logs/signoff.log
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_compact_eco1: 30 passed; not applicable: antenna, levels, faults, record
   (each configuration but wfu_eco1) signoff-run scan-sim fourstate slvt clock-check liberty-latency
               ir-list paths floorplan-routed passed
   wfu_eco1    scan-sim fourstate slvt clock-check liberty-latency floorplan-routed passed;
               signoff-run, ir-list, paths failed
   wfu_eco1 eco-equiv, eco-read-paths passed
   wfu_1ghz grade-equiv passed
   wfu_lp lp-equiv, lp-rtl-equiv passed; lp-power failed
   wfu_compact compact-equiv, compact-rtl-equiv, compact-issue-proof-fault, compact-power,
               compact-macro-power, compact-spares, compact-area passed
   wfu_compact_eco1 fix-issue-proof-fault, fix-traffic, fix-mutants, fix-spares, fix-scan-fault,
               fix-floorplan-fault, fix-mask, fix-power passed
   tests counter-wrap, counter-wrap-faults, eco-mutants, bench-faults, lp-enable, lp-enable-faults passed

In the same clone, alone, from 13:51 to 14:31 UTC: ``make signoff-run`` for
``wfu_eco1`` with four threads and ``--record``, then its ``ir-list`` and
``paths`` with the arguments that ``make signoff`` gives them, then ``make
lp-power``. All passed:

.. code-block:: text

   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   wfu_eco1 ir-list rc=0
   wfu_eco1 paths rc=0
   power targets: PASS

``runs/signoff.csv`` in the clone was written again by all six runs with
``--record`` and is unchanged: every recorded figure equals run r28's.

The mended checks in this run:

.. code-block:: text

   changed mask layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     (the fix against the compact part)
   changed mask layers: M1                                          (the copy with one cell moved, failed as it must)
   changed mask layers: M2 V2 M3                                    (the metal-only copy, passed)
   PASS hand mutants: 8 caught, 0 survive, 0 in error of 8; unmutated copy passes every run
   PASS hand mutants: 2 caught, 0 survive, 0 in error of 2; unmutated copy passes every run   (gate probe)

The spare check passed on the fixed part with its four faulted copies caught,
and the scan and floorplan checks failed on their tied-clock copies, as in
run r28. The fix's power figures equal run r28's: 55.637 and 55.912 mW
(typical run, bit written 0 and 1), 58.999 mW (virus).

The twelve final DEF and GDS files of the clone have the SHA-256 checksums
that run r28 gives, for all six builds.

The cause is mended in 1b1dfcb: ``make signoff`` starts at most
``SIGNOFF_PARALLEL`` (4) sign-off runs at a time. A full ``make signoff``
with that limit has not finished yet: run r30 was stopped after its first
four sign-off runs passed.

CI
--

``.ci/run`` on a fresh clone of commit 9960923 with an empty ``HOME`` passed
all ten steps (10:45 to 11:03 UTC, beside the builds of this run; the steps'
own times add up to 1,025 s).

``.ci/run`` on a fresh clone of commit 9d5e90e, which adds this record and
the limit of four sign-off runs at a time, with another empty ``HOME``,
passed all ten steps too (14:37 to 14:57 UTC, beside the sign-off runs of
run r30).
