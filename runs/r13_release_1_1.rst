r13: closing run and release 1.1
================================

Commit 1bdc2aa was cloned into a new folder with an empty ``build/`` (a link
to an empty folder) and built and signed off in three steps, with 8 threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record      59 min
   signoff run signoff/wfu_eco1.toml -j 8 --release  22 min
   make handoff THREADS=8                            21 s

The first step rebuilt release 1.0 from synthesis to GDS and its views, then
the ECO: the patched copy of the sources, the synthesis of the whole patched
RTL and of the added logic alone, the layout script on release 1.0's final
database, and the ECO's GDS and views. It then ran the whole sign-off of each
configuration with ``--record``, the project's own checks on each database,
and the ECO's equivalence proof and read paths. CI (``make ci``) ran from
another fresh clone of the same commit with an empty ``HOME`` at the same
time and passed in 14.3 min.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record

Release 1.0 gave every figure of run r11 again: setup +32.5 ps at SS, hold
+8.8 ps at FF, 61.5 mW, IR drop 1.95% on VSS and 1.43% on VDD, 16,575 um2,
44,048 synthesized cells, seven faults caught. Some lines of the ECO's run:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 393 s
           note: clock_tree: frozen.except allows 38 changes
   PASS  bench        16 of 16 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  power        4 of 4 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1128 s
   figures: cells_added=219 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=304

The ECO's configuration has no faults of its own, so its ``faults`` check has
nothing to judge; the project's faults run in release 1.0's configuration,
whose own checks are the same scripts. The release run of the ECO's
configuration, which runs every check and allows no open item:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 358 s
   PASS  bench        16 of 16 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 1126 s
   PASS  rtl          7 of 7 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS wfu_eco1: 31 passed; not applicable: antenna, levels, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - scan shift
     - 16 chains, 8,101 flops, 1,561 cycles
     - 16 chains, 8,135 flops, 1,594 cycles
   * - four-state
     - 2 netlists
     - 2 netlists (patched synthesis, ECO netlist)
   * - SLVT
     - 3.1%
     - 3.1%
   * - ``clk`` insertion at SS, TT, FF (mean)
     - 213.1, 156.7, 125.1 ps
     - 213.2, 156.7, 125.2 ps
   * - ``clk`` insertion (max) and skew at SS
     - 234.9, 30.7 ps
     - 234.9, 30.7 ps
   * - IR drop, worst instance, VSS and VDD at 1.25 times
     - 2.43%, 1.78%
     - 2.43%, 1.78%; the new cells 1.90% and 1.25%
   * - floorplan, routed
     - pass, 56.3% without fill
     - pass, 56.5% without fill

On release 1.1, the equivalence checker proved the ECO netlist equal to the
patched RTL (EQUIVALENT, exit 0), and the read paths through the new
read-data terms were:

.. code-block:: text

   read path read            at ss: setup 451.7 ps, u_ahb_bridge.addr[4]$_DFF_P_ to u_regs.rdata[17]$_DFFE_PP_
   read path counter_read    at ss: setup 806.1 ps, u_regs.g_counter[10].value[5]$_SDFFE_PP0P_ to u_regs.rdata[5]$_DFFE_PP_
   read path read_to_fabric  at ss: setup 976.6 ps, u_regs.rdata[18]$_DFFE_PP_ to u_ahb_bridge.hrdata[18]$_DFF_P_
   read path read            at ff: hold 25.0 ps, u_regs.g_counter[10].value[29]$_SDFFE_PP0P_ to u_regs.rdata[29]$_DFFE_PP_

The patched bench printed the fresh-PC figures of the throughput run:

.. code-block:: text

   fresh pcs, AGE.LIMIT 63: 0.924 uniform and 0.937 divergent placements per cycle, INTAKE_STALL 152 and 741,
     URGENT_HOLD 152 and 196 (0 and 5 with the intake buffer full as well)
   fresh pcs, AGE.LIMIT 32: 0.821 uniform and 0.844 divergent placements per cycle, INTAKE_STALL 358 and 1209,
     URGENT_HOLD 358 and 446 (0 and 4 with the intake buffer full as well)

Hand-off
--------

.. code-block:: text

   PASS lef build/handoff/design/wfu.lef: VDD and VSS are M9 pins under all 6 bump pads
   release 1.1, commit 1bdc2aa2d497 (dirty, 1 changed or untracked paths), sign-off run wfu_eco1 1.6d PASS of 2026-12-21T18:32:27Z
   PASS handoff: 49 files in build/handoff, listed in build/handoff/MANIFEST.tsv

The one changed path is ``runs/signoff.csv``, which ``--record`` rewrote with
the figures of both configurations and which is committed after the run. The
``rebuilt`` check of the ECO's configuration compared the LEF just built with
the committed ``views/wfu.lef`` of release 1.0, and the Liberty and SDC views
with ``views/release-1.1/``, and found them equal.

Misses and gaps
---------------

The list of steps that ``make signoff`` prints at its end lost every line but
the last, because the shell read ``$resultswfu_eco1`` as one name in the line
that adds the ECO's own steps. Each step's own PASS line is in the log, and
the exit status counted every step. The line now reads ``${results}``.
