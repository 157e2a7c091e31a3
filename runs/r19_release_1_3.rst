r19: closing run of release 1.3
===============================

Run r19 rebuilt the project from a fresh clone of commit 5899364 with an empty
``build/`` and followed the README: ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, the release run of the low-power part's sign-off, and
``make handoff``. During the run the clone was fast-forwarded to commit
52992c5, which changes only the committed Liberty and SDC views of the part
(and documents); the build reads neither.

make signoff
------------

From 01:30 to 03:59 UTC (149 min). Every step passed (``make signoff`` exit 0):

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   (each configuration) scan-sim fourstate slvt clock-check liberty-latency ir-list paths floorplan-routed passed
   wfu_eco1 eco-equiv passed
   wfu_eco1 eco-read-paths passed
   wfu_1ghz grade-equiv passed
   wfu_lp lp-equiv passed
   wfu_lp lp-rtl-equiv passed
   wfu_lp lp-power passed

The part's power targets (``make lp-power``, typical runs of both databases
with their own --out):

.. code-block:: text

   target                         release 1.1 mW  part mW  saving %  least %  result
   standard cells, virus          10.431          7.974    23.6      15       pass
   standard cells, typical        6.750           5.081    24.7      15       pass
   standard-cell leakage, virus   0.079           0.038    51.4      40       pass
   register files, virus          51.082          51.080   -         -        pass
   power targets: PASS

Every figure of the four sign-offs equals the committed record
(``runs/signoff.csv`` was left unchanged by ``--record``). The mutant
``u_selector.g_node[13].g_stage.below`` stuck at 1 survives again, as in run
r18.

Release run
-----------

The first release run of ``signoff/wfu_lp.toml``, on commit 5899364 beside
``make signoff``, failed only ``rebuilt``: the committed Liberty and SDC views
of the part were those of an earlier layout (run r18, attempt 4). Commit
52992c5 committed the views that this clone had built, and ``make lp-views``
on the r18 database gave the same bytes. The release run on 52992c5 then gave:

.. code-block:: text

   SIGNOFF PASS wfu_lp: 30 passed; not applicable: frozen, antenna, levels, faults

with the record compared (27 of 27 items). That run wrote to an --out of its
own; a second release run into ``build/signoff/wfu_lp``, which the hand-off
reads, replaced the one that ``make signoff`` had left there after a run
that was started and stopped by mistake had emptied that folder.

The release run into ``build/signoff/wfu_lp`` (04:04 to 04:30 UTC) gave the
same SIGNOFF PASS with 30 checks, and the surviving mutant of run r18.

Hand-off
--------

``make handoff`` on commit 52992c5, clean, collected release 1.3:

.. code-block:: text

   # release	1.3
   # commit	52992c5e74cca3a9eefdc9cfa986b3b918b85861	clean
   grade	clk period	sign-off run	manifest sha256
   900mhz	1.111 ns	build/signoff/wfu_lp	74560cd34bf16937c30c6abaf7c7b26de64623d026b06ece894a0e3bf09cc3e2
   1ghz	1.000 ns	build/signoff/wfu_1ghz	3b55aa185467678ca244df8b4967578e0eeeabd92e197b29cfcff84fa95071c1
   PASS handoff: 2 grades in build/handoff, listed in build/handoff/MANIFEST.tsv

``build/handoff/900mhz/`` holds the low-power part and ``build/handoff/1ghz/``
the grade, 50 files each with the manifest. The part's hand-off check passed:
VDD and VSS as M9 pins under all six bump pads, and both modes' constraints
read at SS, TT and FF with the hand-off netlist and the kit's Liberty alone.

Releases 1.0 and 1.1 and the grade against run r16
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in r16
     - SHA-256 in r19
   * - ``build/wfu/final.def``
     - b646c8599d6e0f5e5a5be441309c6195f4028aa5c26dc6d81c0e68a17ba7fa92
     - the same
   * - ``build/wfu/final.gds``
     - b4c9aab1b0774501ca70bba854f8b6ab5aec132156ee7a47d3ad34c3fa94f609
     - b89231d8ea57c08beacd3d9ec3b70fa41a35ea32dbfde979cd1f1f27e27a8286
   * - ``build/wfu_eco1/final.def``
     - d1083b8b63e8870aa5a537dbbd0b09200e74479d8b9e5dac1f9818e3c36d4ca4
     - the same
   * - ``build/wfu_eco1/final.gds``
     - 72bd6ad53aef654b12a6355a495f67dcb2de03b9fd7b9c8794239aa2693716a0
     - b4dcb5686d0306460b37ecd2d0782f1e4667f7d62b633131312f86ac0ab1e6e2
   * - ``build/wfu_1ghz/final.def``
     - 0add25a44dd791e33ae7e1dfd0a6847be18235a192ee8fffe03525a695f221d5
     - the same
   * - ``build/wfu_1ghz/final.gds``
     - 4cade115e617c873ce08eebfd917529a35a4e49abadd940845bda273062a4138
     - 545acd6ab37aaa36ec77c0d302028dde7aa494e57947a942494a902706536480
   * - ``build/wfu_lp/final.def``
     - (no part)
     - 0091fd04c2e30ed557345f1b6a8a47540083aff02f3defed41115b8fb69152d1, as in
       r18
   * - ``build/wfu_lp/final.gds``
     - (no part)
     - e93d3f8fe0d94287133319926653b0e7c84f904c06eeede501b2c3668a972b1f, as in
       r18

The final DEFs of releases 1.0 and 1.1 and the grade are byte-equal to run
r16's. This is the first fresh-clone build with the stamp-free GDS merge, so
its GDS checksums above are the ones that the next release compares byte for
byte; the GDS of releases 1.0 and 1.1 built in the working tree after commit
01aed83 already had the same bytes.
