r16: closing run and release 1.2
================================

Commit b7bdd01 was cloned into a new folder with an empty ``build/`` (a link to
an empty folder) and built and signed off as the README's Use section says,
with 8 threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record       99 min
   signoff run signoff/wfu_1ghz.toml -j 8 --release   24 min
   make handoff THREADS=8                             49 s

The first step rebuilt release 1.0 from synthesis to GDS and its views, the
ECO of release 1.1 on it, and the 1.0 GHz grade from its patched copy, then ran
the whole sign-off of each configuration, the project's own checks on each
database, the ECO's equivalence proof and read paths, and the grade's
equivalence proof. No recorded figure moved (``runs/signoff.csv`` unchanged),
and no committed view differs from the rebuilt one. CI (``make ci``, which
now judges the sources of all three configurations) ran from another fresh
clone of the same commit with an empty ``HOME`` at the same time and passed in
14.7 min.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.0 gave every figure of run r11 (setup +32.5 ps, hold +8.8 ps,
61.50 mW, IR 1.95% on VSS), release 1.1 every figure of run r13 (setup
+32.0 ps, 219 cells added, 304 nets rerouted), and the grade every figure of
run r15 (setup +35.7 ps at SS, hold +7.9 ps at FF, 67.05 mW, IR 2.13% on VSS,
2.66% at 1.25 times). Every own check passed on each database:

.. code-block:: text

   wfu        signoff-run scan-sim fourstate slvt clock-check liberty-latency ir-list paths floorplan-routed: passed
   wfu_eco1   the same, and eco-equiv, eco-read-paths: passed
   wfu_1ghz   the same, and grade-equiv: passed

The release run of the grade's configuration, which runs every check and
allows no open item, compared the figures with ``runs/signoff.csv`` as well:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  slack        39 of 39 items passed, 319 s
   PASS  coverage     3 of 3 items passed, 870 s
   PASS  bench        16 of 16 items passed, 954 s
   PASS  gatesim      24 of 24 items passed, 1172 s
   PASS  power        4 of 4 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1417 s
   PASS  ir           2 of 2 items passed, 1447 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS wfu_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Hand-off
--------

.. code-block:: text

   release 1.2, commit b7bdd015de82 (clean): 900mhz at 1.111 ns, 1ghz at 1.000 ns
   PASS handoff: 2 grades in build/handoff, listed in build/handoff/MANIFEST.tsv

``build/handoff/900mhz/`` holds release 1.1 and ``build/handoff/1ghz/`` the
grade, 49 files each, each with a manifest that names release 1.2, the commit,
its sign-off run and its clock period.

Releases 1.0 and 1.1 against run r13
------------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in r13
     - SHA-256 in r16
   * - ``build/wfu/final.def``
     - b646c8599d6e0f5e5a5be441309c6195f4028aa5c26dc6d81c0e68a17ba7fa92
     - the same
   * - ``build/wfu/final.gds``
     - 2b9368d2b67a60826d1d48805f634140f08c2b550eb674ee16ac67209897ffc5
     - b4c9aab1b0774501ca70bba854f8b6ab5aec132156ee7a47d3ad34c3fa94f609
   * - ``build/wfu_eco1/final.def``
     - d1083b8b63e8870aa5a537dbbd0b09200e74479d8b9e5dac1f9818e3c36d4ca4
     - the same
   * - ``build/wfu_eco1/final.gds``
     - 321512675ebf5418a57e625301c1f4ad3f61d995f7ff84540fcd180bc26a023f
     - 72bd6ad53aef654b12a6355a495f67dcb2de03b9fd7b9c8794239aa2693716a0
   * - ``build/wfu_1ghz/final.def``
     - (no grade)
     - 0add25a44dd791e33ae7e1dfd0a6847be18235a192ee8fffe03525a695f221d5, as in
       r15
   * - ``build/wfu_1ghz/final.gds``
     - (no grade)
     - 4cade115e617c873ce08eebfd917529a35a4e49abadd940845bda273062a4138

The final DEFs are byte-equal. The GDS files are not: the stream writer stamped
the library and structure headers with the time of writing. Record by record
they are equal but for those time stamps:

.. code-block:: text

   $ python3 checks/gds_compare.py r13/wfu/final.gds r16/wfu/final.gds
   PASS gds compare: 7998842 records equal, 188 of them differing only in their time stamps
   $ python3 checks/gds_compare.py r13/wfu_eco1/final.gds r16/wfu_eco1/final.gds
   PASS gds compare: 8041408 records equal, 188 of them differing only in their time stamps

After the release, commit 01aed83 made the merge write no time stamps, and two
builds of release 1.0's GDS then gave the same bytes, which the sign-off's
``drc`` and ``lvs`` checks passed (``--only drc,lvs``). From that commit on a
rebuild gives byte-equal GDS files, though not those of r13 or r16, whose
stamps are their own. CI passed on commit 92902d6, after the records, in
13.4 min.
