r20: closing run of the tests beside the sign-off's bench
==========================================================

Run r20 rebuilt the project from a fresh clone of commit d91ff21 with an
empty ``build/`` and followed the README: ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, the release runs of the ECO, the grade and the
low-power part (each with its own ``--out``, four threads each, side by
side), ``signoff lock`` and ``make handoff``. It changes no design: the RTL,
constraints and flow of every build are those of release 1.3.

An earlier start of this run, on commit d3ed15b, ran only the sign-offs of
releases 1.0 and 1.1: the Makefile expanded its list of configurations before
the grade and the part were named. Commit d91ff21 mends that and fails ``make
signoff`` on a build without a verdict. That start was stopped; its machine
was then restarted, and this run began again from an empty ``build/``.

make signoff
------------

From 11:36 to 12:21 UTC (45 min). Every step passed (``make signoff`` exit 0):

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   (each configuration) signoff-run scan-sim fourstate slvt clock-check liberty-latency ir-list paths floorplan-routed passed
   wfu_eco1 eco-equiv passed
   wfu_eco1 eco-read-paths passed
   wfu_1ghz grade-equiv passed
   wfu_lp lp-equiv passed
   wfu_lp lp-rtl-equiv passed
   wfu_lp lp-power passed
   tests counter-wrap passed
   tests counter-wrap-faults passed
   tests eco-mutants passed
   tests bench-faults passed
   tests lp-enable passed
   tests lp-enable-faults passed

``runs/signoff.csv`` was left unchanged by ``--record``. The part's power
targets gave the figures of run r19 (standard cells 23.6% less in the virus
run, 24.7% in the typical run, leakage 51.4% less).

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
     - 29 of 30 caught
     - 20 of 20 caught

The one survivor is mutant 28 of ``wfu_lp``,
``u_selector.g_node[13].g_stage.below`` stuck at 1, as in runs r18 and r19:
the stage node then loads in every cycle, which changes no output. The part's
clock-enable test catches it at RTL (``lp-enable-faults``,
``stage13_below_stuck``), but it cannot run in the sign-off's mutant run. A
probe on the same commit, in a clone of its own, added the clock-enable test
to a copy of ``signoff/wfu_lp.toml`` as an extra bench (not committed): it
passed the design and bench checks (16 of 16 items), and the mutant check
stopped with an error, because the mutant runs build the bench against a
flattened design:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 33 s
           error run: the bench does not build: %Error: build/probe/lp_probe_tb.sv:114:31:
           Can't find definition of 'u_pool_array' in dotted scope/variable: 'dut.u_pool_array'

So the survivor stays in the sign-off's table; no bench that sees only the
ports can tell a stage that loads every cycle from one that loads when its
enable rises.

Faults of the sign-off's fault check (``signoff/wfu.toml``)
-----------------------------------------------------------

10 of 10 caught, among them the three new ones of this run:

.. code-block:: text

   lane_macro_west_edge   exited with 2 and printed 'FAIL  pin channels'
   bump_sources_dropped   exited with 1 and printed 'bump (125, 75) VSS feeds no source point'
   eco_clock_tight        exited with 2 and printed 'FAIL eco setup'

Tests beside the bench, and their failures on bad inputs
--------------------------------------------------------

- ``counter-wrap``: every event counter reads ``fffffffd``, ``fffffffe``,
  ``ffffffff``, 0 and 1 over four events, on release 1.0 (10 counters, 71
  reads) and release 1.1, the grade and the part (11 counters, 79 reads).
- ``counter-wrap-faults``: ``counter_saturates`` and ``counter_wraps_to_one``
  both caught (``ERROR URGENT_HOLD event 3: read 0xffffffff, expected
  0x00000000`` for the first).
- ``eco-mutants``: 9 of 9 caught, none in error; the unmutated copy passes
  all twelve runs:

  .. code-block:: text

                    random1 random2 random3 merge order credit urgent ahb  reset bist thru virus
     beats_clear    pass    pass    pass    pass  pass  pass   pass   FAIL pass  pass pass pass
     double_at_40   FAIL    FAIL    FAIL    pass  pass  FAIL   FAIL   FAIL pass  pass FAIL pass
     early          FAIL    FAIL    FAIL    pass  pass  FAIL   FAIL   FAIL FAIL  pass FAIL pass
     full_buffer    FAIL    FAIL    FAIL    pass  pass  FAIL   FAIL   FAIL pass  pass FAIL pass
     intake_en      FAIL    pass    FAIL    pass  pass  pass   FAIL   pass pass  pass pass pass
     late           FAIL    FAIL    FAIL    pass  pass  FAIL   FAIL   FAIL pass  pass FAIL pass
     no_core_reset  pass    pass    pass    pass  pass  FAIL   pass   pass FAIL  pass pass pass
     no_count_en    pass    pass    pass    pass  pass  pass   pass   FAIL pass  pass pass pass
     stuck_at_40    FAIL    FAIL    FAIL    pass  pass  FAIL   FAIL   FAIL FAIL  pass FAIL pass

- ``bench-faults``: ``URGENT_HOLD`` one too high and one too low each fail all
  nine runs that read the counter (random seeds 1 to 3, credit, urgent, ahb,
  reset, throughput, virus) on release 1.1, the grade and the part; the wrong
  read-data bit of one register file fails the bist run of release 1.0.
- ``lp-enable``: passes on the part's RTL; ``lp-enable-faults`` catches all
  twelve enable faults of ``lowpower/faults/``, among them the surviving
  mutant (``stage13_below_stuck``).

Release runs, lock and hand-off
-------------------------------

From 12:21 to 12:37 UTC, side by side:

.. code-block:: text

   SIGNOFF PASS wfu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS wfu_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS wfu_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   (each) PASS  record       27 of 27 items passed
   LOCK PASS

``make handoff`` collected release 1.3 (commit d91ff21, clean): 51 files in
each of ``build/handoff/900mhz/`` and ``build/handoff/1ghz/``, one more than
in run r19, the IR lists' own record ``reports/ir/ir_record.txt``. The
manifests differ from run r19's in the commit line, the sign-off report's
checksum and time, and the two ``# own record`` lines of the clock check's
report and the IR record. Manifest SHA-256: 900mhz b04255fc...f662327e,
1ghz d3c0655d...44302231.

The manifest step refused the part's folder with the grade's clock-check
report put into it, and wrote the same manifest again with the right one:

.. code-block:: text

   FAIL handoff: /tmp/hdemo/reports/clock.log judged build/wfu_1ghz/final.def with
   sha256 0add25a44dd791e3, which differs from design/final.def of the hand-off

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

CI
--

``.ci/run`` on commit d91ff21 from a fresh clone with an empty ``HOME``:
passed in 471 s (8 steps passed, 0 failed).
