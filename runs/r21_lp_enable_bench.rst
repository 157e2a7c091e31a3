r21: the part's clock-enable test as an extra bench of its sign-off
====================================================================

Run r21 rebuilt the project from a fresh clone of commit 414f520 with an
empty ``build/`` and followed the README: ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, the release runs of the ECO, the grade and the
low-power part (each with its own ``--out``, four threads each, side by
side), ``signoff lock`` and ``make handoff``. It changes no design: the RTL,
constraints and flow of every build are those of release 1.3.

Commit 414f520 gives the part's clock-enable test (``tests/lp_enable_tb.sv``)
a probe bound to the clock-gate cell, which finds its pool, stage node or
intake entry from its own instance name. The same test then builds on the
part's RTL and on the flattened copy that the sign-off's mutant and coverage
runs build, where run r20's version, which named the RTL hierarchy, did not.
``signoff/wfu_lp.toml`` lists it as an extra bench.

make signoff
------------

From 17:04 to 18:05 UTC (60 min). Every step passed (``make signoff`` exit 0):

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   (each configuration) signoff-run scan-sim fourstate slvt clock-check liberty-latency ir-list paths floorplan-routed passed
   wfu_eco1 eco-equiv, eco-read-paths passed
   wfu_1ghz grade-equiv passed
   wfu_lp lp-equiv, lp-rtl-equiv, lp-power passed
   tests counter-wrap, counter-wrap-faults, eco-mutants, bench-faults, lp-enable, lp-enable-faults passed

``runs/signoff.csv`` was left unchanged by ``--record``.

Coverage and mutants of the sign-off
------------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants (all)
     - Mutants (control)
   * - ``wfu``
     - 99.107% (444 of 448)
     - 98.222% (221 of 225)
     - 30 of 30 caught
     - 20 of 20 caught
   * - ``wfu_eco1``
     - 99.117% (449 of 453)
     - 98.238% (223 of 227)
     - 30 of 30 caught
     - 20 of 20 caught
   * - ``wfu_1ghz``
     - 99.117% (449 of 453)
     - 98.238% (223 of 227)
     - 30 of 30 caught
     - 20 of 20 caught
   * - ``wfu_lp``
     - 99.132% (457 of 461)
     - 98.238% (223 of 227)
     - 30 of 30 caught
     - 20 of 20 caught

Two of the part's mutants are caught by the extra bench alone, in its one
run (``lp_enable_tb.test=lp_enable``):

.. code-block:: text

   7,all,caught,lp_enable_tb.test=lp_enable,...wfu_clock_gate.sv:8: u_pool_array.g_pool[88].u_gate.enable stuck at 1 at pin ENA of u_pool_array.g_pool[88].u_gate.u_icg
   28,all,caught,lp_enable_tb.test=lp_enable,...wfu_selector.sv:117: u_selector.g_node[13].g_stage.below stuck at 1

Mutant 28 is the survivor of runs r18 to r20. The extra bench's log of it:

.. code-block:: text

   lp-enable: probes on 128 pool, 43 stage and candidate, 2 intake entry and 15 other clock gates, by instance names only
   lp-enable: cycle 354: candidate register loads 0 cycles after a tick
   lp-enable: cycle 354: stage node 3 loads 0 cycles after a tick
   lp-enable: cycle 354: stage node 13 loads 0 cycles after a tick

The sign-off reports that the design's own bench alone catches 93.3% of the
part's draw (28 of 30) and 100% of its control draw, which is what binds at a
release (see below). The extra bench does not change the part's coverage.

Tests beside the bench
----------------------

``lp-enable`` passes in both builds on the part's RTL, each finding one probe
on each of the 173 gates (128 pools, 42 stage nodes and the candidate
register, 2 intake entries) and 15 other gates. ``lp-enable-faults`` ran each
of the twelve faults of ``lowpower/faults/`` in both builds:

.. code-block:: text

   fault                    RTL build   build by names
   alloc_wide               caught      caught
   drop_all                 caught      caught
   entry0_gate_on           caught      caught
   entry1_write_on          caught      caught
   pool77_tick_on           caught      caught
   root_below_on            caught      caught
   stage13_below_stuck      caught      caught
   stage40_drop_on          caught      caught
   stage42_below_low        caught      caught
   stage42_below_wide       caught      caught
   stage50_test_enable_on   caught      caught
   stage_clock_bypass       caught      missed (listed: only the marker shows it)

The other tests gave run r20's results (``counter-wrap``, both wrap faults,
9 of 9 hand mutants, ``URGENT_HOLD`` one too high and one too low failing all
nine runs that read it on release 1.1, the grade and the part, the read-bit
fault failing the bist run).

Release runs, lock and hand-off
-------------------------------

From 18:05 to 18:29 UTC, side by side:

.. code-block:: text

   SIGNOFF PASS wfu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS wfu_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS wfu_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   (each) PASS  record       27 of 27 items passed
   LOCK PASS

At a release the sign-off counts the design's own bench alone. The part's
release run then sets mutant 7 aside as proved to change no output, draws
another in its place, and keeps mutant 28 as a survivor:

.. code-block:: text

   all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   survivor 28 (all): ...wfu_selector.sv:117: u_selector.g_node[13].g_stage.below stuck at 1

``make handoff`` collected release 1.3 (commit 414f520, clean): each of
``build/handoff/900mhz/`` and ``build/handoff/1ghz/`` lists 50 files in its
manifest. Manifest SHA-256: 900mhz 589e0153...d4b1b50e, 1ghz
139665af...65873450.

Final DEF and GDS against run r19
---------------------------------

Every SHA-256 equals the one of run r19's record, so all eight files are
byte-equal to run r19's:

.. code-block:: text

   b646c8599d6e0f5e5a5be441309c6195f4028aa5c26dc6d81c0e68a17ba7fa92  build/wfu/final.def
   b89231d8ea57c08beacd3d9ec3b70fa41a35ea32dbfde979cd1f1f27e27a8286  build/wfu/final.gds
   d1083b8b63e8870aa5a537dbbd0b09200e74479d8b9e5dac1f9818e3c36d4ca4  build/wfu_eco1/final.def
   b4dcb5686d0306460b37ecd2d0782f1e4667f7d62b633131312f86ac0ab1e6e2  build/wfu_eco1/final.gds
   0add25a44dd791e33ae7e1dfd0a6847be18235a192ee8fffe03525a695f221d5  build/wfu_1ghz/final.def
   545acd6ab37aaa36ec77c0d302028dde7aa494e57947a942494a902706536480  build/wfu_1ghz/final.gds
   0091fd04c2e30ed557345f1b6a8a47540083aff02f3defed41115b8fb69152d1  build/wfu_lp/final.def
   e93d3f8fe0d94287133319926653b0e7c84f904c06eeede501b2c3668a972b1f  build/wfu_lp/final.gds

``checks/gds_compare.py`` was not run: run r19's GDS files are not kept on
this machine, only their checksums, and equal checksums already mean equal
bytes.

After the run
-------------

Commit 3ba679e simplified the test's probe (one substring search, no copy
loop), made its probe line print the probes found, and added the fault
``intake_block_renamed`` (intake entries in a generate block of another
name). It changes no bound, window or assertion. On 3ba679e, in the working
build rather than a fresh clone:

- ``make lp-enable``: both builds pass, and their logs equal this run's but
  for the line number of ``$finish``.
- ``make lp-enable-faults``: the twelve faults above give the same verdicts
  in both builds; ``intake_block_renamed``, run alone, is caught in both:
  ``lp-enable: cycle 16: 0 probes on the gate of intake entry 0``.
- ``signoff run signoff/wfu_lp.toml --only coverage,mutants``: 30 of 30 and
  20 of 20 mutants caught, mutants 7 and 28 by the extra bench, coverage
  99.132% of lines and 98.238% of branches.

The whole ``make signoff`` was not run again on 3ba679e; the layout and the
sign-off's other checks do not read the test.

CI
--

``.ci/run`` on commit 693f419 from a fresh clone with an empty ``HOME``:
passed in 450 s (8 steps passed, 0 failed; the part's coverage and mutants,
now with the extra bench, in the ``mutants`` step of 215 s).
Again on commit f0dd779, after the reruns above: passed in 501 s (8 steps
passed, 0 failed).
