Integration notes
=================

The warp-formation unit is delivered as one flat ASAP7 block, ``wfu``, with
one instance in each of the 96 shader cores. Branch outcomes enter on the
north edge and issued warps leave on the south edge toward the register
banks. Ports and registers are given in the interface specification, and the
design in the specification. Figures below come from the closing run r11 and
name it; ``make handoff`` collects the files of that run.

Outline and pins
----------------

The die is 156.6 x 105.84 um (16,575 um2) with the core 2.16 um inside it.
The block is placed in R0. Its power grid and bump phase are built for that
orientation, and any other orientation needs the bump phase checked again.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Layer
     - Ports, in order
   * - north
     - M5
     - ``clk`` at the centre of the edge (x = 78.3 um) and ``rst_n`` 2 um west
       of it; the ``br_*`` ports may take the middle 70% of the edge, clear
       of the two directory stacks, and the pin placer puts all 132 of them
       between x = 52.8 and 83.5 um
   * - south
     - M5
     - ``iss_mask[l]`` followed by ``iss_slots[6l+5:6l]`` for each lane l, in
       four groups of eight lanes from west to east, each group between two
       lane-record register files; ``iss_pc[14:0]``, ``iss_valid``,
       ``iss_credit`` and ``iss_pc[29:15]`` in the middle 8 um of the edge
   * - west
     - M4
     - ``ahb_*``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, in the order that pin placement chose (see
       the LEF)
   * - east
     -
     - none

Signals use M2 to M7, and M1 only for pin access. M8 and M9 hold the block's
power straps and no signals. The LEF blocks M1 to M9 over the whole block, so
no chip wire can cross it.

Bumps and power
---------------

The block takes its supply from the chip's bump array at 50 um pitch. In the
block's coordinates bump (i, j) stands at x = 25 + 50 i and y = 25 + 50 j um
from the lower-left corner of the die, and it is VDD when i + j is even and
VSS when it is odd. The block's lower-left die corner must therefore lie
25 um west and 25 um south of a VDD bump of the chip, whose bumps follow the
same pattern. A placement one pitch off in x or in y swaps VDD and VSS over
the whole block. The six bumps over the block are VDD at (25, 25), (125, 25)
and (75, 75) um and VSS at (75, 25), (25, 75) and (125, 75) um.

VDD and VSS are pins of the LEF on M9, 25 straps of 2 um each, VDD and VSS
alternating every 3 um. Each bump's 16 um pad covers two or three straps of
its own net, which ``make handoff`` checks in the LEF for every bump.

The virus workload (a divergent branch every other cycle, half-density masks,
fresh PCs, every pool live, an issue every cycle) draws 61.5 mW in run r11.
Of that, 51.1 mW is the register files, 2.8 mW the clock network and 1.1 mW
leakage. The register files' share is an estimate (see below).

The block's static IR limit is 3% a rail at 1.25 times the virus power, which
is 2.4% at the virus power, since static drop scales with current. It is
measured from the bumps over the block to the cell rails and is the block's
share of the chip's IR budget. Run r11 measures 1.95% on VSS and 1.43% on VDD
at the virus power (2.43% and 1.78% at 1.25 times). The drops of the levels
add, so the drop in the package, the bumps and any grid above the block must
fit in the chip's budget beside the block's 3%. A parent level that feeds the
block through its own grid instead of directly from bumps takes that drop
from its own share.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.111 ns (900 MHz)
     - Insertion at most 350 ps from the pin, skew at most 80 ps.
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - Asynchronous to ``clk``. Serves only the AHB bridge.
   * - both, ``shift`` mode
     - 10 ns (100 MHz)
     - ``scan_en`` and ``test_mode`` at 1.

The register-bank and operand-collector neighbours balance their clock
insertion to the block's measured mean insertion of ``clk``, which is 213 ps
at SS, 157 ps at TT and 125 ps at FF. The port budgets assume that the
registers on both sides of each port see the same mean clock arrival, and any
difference comes out of the port budget. 350 ps stays the cap of the block's
insertion.

Where the chip balances a neighbour to the 350 ps cap instead, the chip's tree
must reach the block's ``clk`` pin later than the neighbour's clock pin by the
difference between the neighbour's insertion and the block's mean insertion,
so that both sides again see the same mean arrival. For a neighbour at 350 ps,
run r11 gives that difference in the table below as 350 ps less the mean. A
neighbour built to the cap at SS has less insertion at TT and FF, so the delay
at those corners is the neighbour's own insertion there less the block's mean.
The TT and FF figures of that row hold only for a neighbour that reaches
350 ps at that corner.

The figures are the clock check's on the final database of run r11, with the
routed parasitics and without derates, from the pin to every register and
register-file clock pin. They count the port's modelled driver
(``BUFx2_ASAP7_75t_R``), which adds about 17 ps at SS, and take the late
arrival at each pin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Insertion (ps)
     - SS
     - TT
     - FF
   * - ``clk``, minimum
     - 204.2
     - 150.2
     - 119.1
   * - ``clk``, mean
     - 213.1
     - 156.7
     - 125.1
   * - ``clk``, maximum
     - 234.9
     - 171.3
     - 138.0
   * - ``clk``, 350 ps less the mean
     - 136.9
     - 193.3
     - 224.9
   * - ``hclk``, minimum
     - 93.8
     - 67.2
     - 52.5
   * - ``hclk``, mean
     - 96.2
     - 68.9
     - 53.8
   * - ``hclk``, maximum
     - 99.0
     - 71.2
     - 55.9

The Liberty views are timing models of the routed block with its propagated
clock tree. Their clock-to-output arcs from ``clk`` start at the pin and
include the tree up to the launching register, and their setup and hold arcs
at the inputs have the capture register's clock arrival taken off. A chip
timing run with propagated clocks that reads the Liberty therefore sees the
block's latency and adds nothing. A run with ideal clocks, before the chip's
tree is built, loses the block's tree through the views' clock-tree-path arcs
on ``clk``, and must add it as a latency on the block's ``clk`` pin. The
figures that ``make liberty-latency`` reads from the views of run r11 are
given in the table below, at a clock transition of 0 ps. They start at the pin
with no driver, so they lie 18 to 29 ps below the clock check's figures at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Liberty figure (ps)
     - SS
     - TT
     - FF
   * - clock-tree path of ``clk``, minimum
     - 175.6
     - 130.7
     - 105.7
   * - clock-tree path of ``clk``, maximum
     - 217.2
     - 159.8
     - 130.1

Port budgets and timing views
-----------------------------

Each budget is the part of the period that lies outside the block, measured
from the mean clock arrival at the block's registers. An input budget is the
latest arrival of the signal at the pin after that reference. An output
budget is the time that the outside logic needs between the pin and its
register. The outside share holds the neighbour's clock-to-output time and
logic, the chip's wiring and any clock offset between the two ends. Minimum
delays are 0 in both directions.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 18 18

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - branch intake
     - ``br_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - issue
     - ``iss_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - other ports
     - resets, ``test_mode``, scan
     - their clock
     - 40% of the period
     - 40% of the period

Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs with a 5 fF
load. The Liberty views are written from constraints without the port
drivers, so a driver is never counted twice.

The block's own timing carries 5% OCV, early and late, on cells and nets, and
10% on the register files, whose views are typical-only. The Liberty
clock-to-output and clock-tree arcs carry no derate, while the setup and hold
arcs already include it. A chip run must therefore put a cell-delay derate of
0.95 and 1.05 on the block's clock-to-output arcs, or they come out about 5%
optimistic (about 28 ps on the slowest ``iss_*`` output at SS), and no check
derate on its setup and hold arcs. Each output pin's Liberty capacitance
includes its internal net. The Liberty views model the functional mode only:
``scan_en`` and ``test_mode`` have no arcs and are held at 0.

The hand-off SDC of each mode names inner clock pins as the reference of the
port budgets and suits timing with the block's netlist and SPEF. It reads
without any other file.

Resets
------

``rst_n`` resets the core domain and must be held low for at least eight
``clk`` cycles and four ``hclk`` cycles (10 ns at the nominal clocks).
``hresetn`` resets the AHB bridge, must be held low for at least four
``hclk`` cycles, and is released synchronously to ``hclk``. Both clocks must
run while their resets are asserted. The minimum widths let the bridge see
every core reset, and it answers ERROR until the core has left reset. Only a
transfer that the core performed before ``rst_n`` fell can still end OKAY, up
to the fourth rising edge of ``hclk`` after the fall. An AHB transfer in the
first cycle after ``hresetn`` rises is taken. In ``test_mode`` the core reset
synchronizer is bypassed, and ``rst_n`` acts directly.

During a core reset ``br_ready`` and ``iss_valid`` are low, and every pooled
thread is dropped. The block's credit count restarts at ``CREDITS``, so the
issue receiver must be reset with ``rst_n`` as well. Its buffer is then empty,
and it returns no credit for a warp sent before the reset.

Credits
-------

``CREDITS`` is the depth of the issue receiver's buffer in warps (default 8,
legal 1 to 15). The receiver returns one credit, as one cycle of
``iss_credit`` high, for each warp it frees. A return that would raise the
block's count above ``CREDITS`` is a protocol error.

A warp committed in cycle c appears at the port in c + 3. If the receiver
returns the credit d cycles after ``iss_valid``, the block can spend it again
in c + 4 + d. Full issue rate therefore needs ``CREDITS`` of at least 4 + d.
The default of 8 allows d up to 4. A smaller depth lowers the issue rate to
``CREDITS`` / (4 + d) warps a cycle.

Scan
----

Every flop but the two of the core reset synchronizer is a mux-scan flop of
the kit (``SDFHx*``), whose output is inverted, so a chain passes its data
inverted an odd or even number of times. The chains are stitched by location
in the layout.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - ``clk``
     - 536 each, 537 in chains 3 and 11; chain 0 has 570 from release 1.1
   * - 15
     - ``hclk``
     - 59

A test sets ``test_mode`` to 1 first, which bypasses the core reset
synchronizer and opens every clock gate, then holds ``rst_n`` high, raises
``scan_en`` and shifts at up to 100 MHz on both clocks. Loading the longest
chain takes 537 cycles, and 570 from release 1.1. Capture is one cycle with
``scan_en`` at 0 and ``test_mode`` still at 1. The scan-shift simulation of
the project flushes a pattern through all 16 chains of the routed netlist in
1,561 cycles, and of the release 1.1 netlist in 1,594.

Memory test
-----------

The memory test runs on ``clk`` and tests the eight register files at once.
It is started over AHB by writing ``BIST.START`` = 1, and is taken only when
``CTRL.INTAKE_EN`` is 0, no partial warp is in flight, no pool is live and the
issue path is empty (``STATUS`` reads 0). Otherwise ``BIST.REFUSED`` is set
and the test does not start. A start written while the test runs is refused
as well, and the running test ends as first started, with ``REFUSED`` still
set. ``BIST.DONE`` is set 3,335 or 3,336 ``clk`` cycles after the AHB write
that starts it (about 3.7 us), of which the test itself takes 3,329. The
result is read from
``BIST``: ``DONE``, and one ``FAIL`` bit for each register file (bits 16 to
19 for the directory ways 0 to 3, bits 20 to 23 for the lane-record groups of
lanes 0-7, 8-15, 16-23 and 24-31). While the test runs, ``br_ready`` is low
and nothing is committed. The sequence is given in the specification, section
Memory BIST.

Release 1.1
-----------

Release 1.1 adds the counter ``URGENT_HOLD`` (0x068) and
``PARAMS.REVISION`` (1) as an ECO on the release 1.0 database, and supersedes
it. Software tells the releases apart by ``REVISION``, which reads 0 in
release 1.0. The ECO adds 219 cells in free sites, most of them beside the
other counters, and moves no cell of release 1.0, so the outline, pins, power grid,
bump phase and LEF abstract are those of release 1.0: the LEF that release
1.1 builds equals the committed ``views/wfu.lef``. Its Liberty and SDC views
are committed in ``views/release-1.1/``. They differ from release 1.0's by
fractions of a picosecond, and the SDC names other inner clock pins as the
references of the port budgets, because the 34 new sinks move the mean
insertion of ``clk`` by 0.1 ps. The clock, timing and power figures above hold
for release 1.1 within the figures of run r13 (Releases and parts, section
Targets of release 1.1).

1.0 GHz grade
-------------

The 1.0 GHz grade is the release 1.1 function rebuilt for ``clk`` at
1.000 ns at SS (1.0 GHz), for shader cores that run faster. It takes the same
slot: its outline, pins, power grid and bump map are those of release 1.1, and
the LEF abstract that it builds must equal the committed ``views/wfu.lef``. The
port budgets stay in nanoseconds, since the neighbours do not change: 400 ps
at the branch intake, 450 ps at the issue port and 1.25 ns of ``hclk`` at AHB.
The core reset wire and the clock-domain crossing wires are bounded to one
core period, 1,000 ps, and the test ports to 40% of it, 400 ps. ``hclk`` at
400 MHz and scan shift at 100 MHz are unchanged. The ``clk`` tree keeps its
limits of 350 ps insertion and 80 ps skew at SS, TT and FF. Software sees the
release 1.1 registers, ``PARAMS.REVISION`` = 1 included.

The grade's Liberty and SDC views are committed in ``views/grade-1ghz/``, and
its LEF is ``views/wfu.lef``. The Liberty views are timed at 1.000 ns from the
grade's constraints without the port drivers, in one session a corner, as for
release 1.0. The grade's ``clk`` tree is its own, so a chip that takes the
grade balances to the grade's figures below (clock check on the final
database of run r32, measured as in the table above):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - 1.0 GHz grade, ``clk`` insertion (ps)
     - SS
     - TT
     - FF
   * - minimum
     - 205.4
     - 150.2
     - 118.6

   * - mean
     - 214.4
     - 157.6
     - 125.9

   * - maximum
     - 240.8
     - 178.0
     - 143.9

   * - 350 ps less the mean
     - 135.6
     - 192.4
     - 224.1

Where a neighbour sits at the 350 ps cap, the chip's tree must reach the
grade's ``clk`` pin 135.6 ps later than the neighbour's clock pin at SS, and
192.4 ps and 224.1 ps later at TT and FF for a neighbour that reaches 350 ps
at those corners.

Low-power part
--------------

The low-power part is the release 1.1 function at 900 MHz with less power,
for shader cores whose budget is set by power. It takes the same slot: its
outline, pins, power grid and bump map are those of release 1.1, and the LEF
abstract that it builds must equal the committed ``views/wfu.lef``. Its
constraints, port budgets, reset and clock limits and register map are
release 1.1's, so a chip can take either part without change to its own
timing budgets. Only the ``clk`` insertion differs, since the part has its
own tree, and its Liberty and SDC views are committed in
``views/lowpower/``. Its targets are 15% less standard-cell power than
release 1.1 in the virus and the typical run, 40% less standard-cell leakage,
and setup slack of at least +10 ps at SS.

The Liberty views in ``views/lowpower/`` are timed from the part's final
database in one session a corner, as for release 1.0. The part's ``clk`` tree
is its own, so a chip that takes the part balances to its figures below
(clock check on the final database of run r32):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Low-power part, ``clk`` insertion (ps)
     - SS
     - TT
     - FF
   * - minimum
     - 212.4
     - 156.7
     - 125.0

   * - mean
     - 224.7
     - 165.0
     - 131.5

   * - maximum
     - 248.9
     - 184.1
     - 147.8

   * - 350 ps less the mean
     - 125.3
     - 185.0
     - 218.5

Where a neighbour sits at the 350 ps cap, the chip's tree must reach the
part's ``clk`` pin 125.3 ps later than the neighbour's clock pin at SS, and
185.0 ps and 218.5 ps later at TT and FF for a neighbour that reaches 350 ps
at those corners.

For the chip's power budget, the sign-off's power analysis of run r32 gives
the part's figures below, with the register files at the kit's placeholder
power plus the requirements' figures, as for release 1.1. The standard cells'
share is the budget that the part itself sets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Low-power part, power (mW)
     - Block
     - Register files
     - Standard cells
   * - virus run, sign-off window
     - 59.283
     - 51.062
     - 8.221
   * - typical run (``random``, seed 1, whole run)
     - 57.096
     - 51.043
     - 6.053
   * - release 1.1, virus run
     - 61.512
     - 51.082
     - 10.431
   * - release 1.1, typical run
     - 57.791
     - 51.041
     - 6.750

Compact part
------------

The compact part is the low-power part in a slot of its own, 143.64 x 97.2 um
(13,962 um2, 15.8% below 16,575 um2), for chips that place many shader cores.
Its function, register map, constraints, port budgets, reset and clock limits
are the low-power part's, so the chip's timing budgets stay as they are. Its
core is 139.32 x 92.88 um, 2,580 sites by 344 rows, 2.16 um inside the die on
every side. The LEF abstract and the Liberty and SDC views are committed in
``views/compact/``.

Each edge carries the same pins as in release 1.1 and in the same order, so a
chip that routed to the earlier slot meets the same sequence. Only the
spacing differs, since the edges are shorter and the floorplan places the
pins for the new outline before they take release 1.1's order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Pins
     - Contents, in order
   * - north
     - 134
     - branch intake (``br_*``) with ``rst_n`` and ``clk`` at the centre
   * - south
     - 256
     - issue port: lanes 0 to 31 west to east, each lane's mask bit and warp
       slot together, with ``iss_pc``, ``iss_valid`` and ``iss_credit`` at
       the centre
   * - west
     - 122
     - AHB, ``hclk``, ``hresetn``, ``test_mode`` and scan

The bump map is the block's own 50 um array, alternating VDD and VSS, as for
release 1.1, and lies in ``signoff/wfu_compact_bumps.toml``. The power grid is
that of release 1.1 on the smaller core.

The part's ``clk`` tree is its own. A chip that takes the part balances to
its figures below (clock check on the final database of run r32):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Compact part, ``clk`` insertion (ps)
     - SS
     - TT
     - FF
   * - minimum
     - 215.8
     - 158.8
     - 124.3

   * - mean
     - 225.4
     - 165.8
     - 132.3

   * - maximum
     - 248.4
     - 183.5
     - 147.0

   * - 350 ps less the mean
     - 124.6
     - 184.2
     - 217.7

Where a neighbour sits at the 350 ps cap, the chip's tree must reach the
part's ``clk`` pin 124.6 ps later than the neighbour's clock pin at SS, and
184.2 ps and 217.7 ps later at TT and FF.

For the chip's power budget, the sign-off's power analysis of run r32 gives
the part's figures below, with the register files at the kit's placeholder
power plus the requirements' figures, as for the low-power part.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Compact part, power (mW)
     - Block
     - Register files
     - Standard cells
   * - virus run, sign-off window
     - 59.297
     - 51.064
     - 8.233
   * - typical run (``random``, seed 1, whole run)
     - 56.941
     - 51.044
     - 5.898
   * - low-power part, virus run
     - 59.283
     - 51.062
     - 8.221
   * - low-power part, typical run
     - 57.096
     - 51.043
     - 6.053

The compact part's Liberty views (``views/compact/``) are timed from its
final database in one session a corner, and its abstract
(``views/compact/wfu.lef``) gives its own outline with VDD and VSS as M9 pins
under the bump pads.

Each spare group holds one scan flop, six NAND2, six NOR2, three inverters,
an AO22, an AO21 and a buffer, all LVT, with every input tied low through the
group's two tie cells (``spare_g<NN>_tie0`` and ``tie1`` on the nets
``spare_g<NN>_low0`` and ``low1``) and every output open. A metal-only fix
takes a spare's inputs off the tie net and its output into the logic. The
flop joins no scan chain. A fix that uses it connects its clock pin to the
nearest leaf net of the ``clk`` tree (``clkbuf_leaf_*``), builds a reset from
a spare NOR gate, and either leaves it off the chains or routes the nearest
chain through it with its scan enable on ``scan_en``. The groups stand at
these places in run r32 (centre of the group's cells, in um from the die's origin):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - x
     - y
   * - 00
     - 13.7
     - 11.5
   * - 01
     - 34.4
     - 11.6
   * - 02
     - 60.2
     - 11.6
   * - 03
     - 83.4
     - 11.5
   * - 04
     - 109.3
     - 11.6
   * - 05
     - 129.9
     - 11.5
   * - 06
     - 13.7
     - 30.2
   * - 07
     - 34.3
     - 30.1
   * - 08
     - 60.1
     - 30.2
   * - 09
     - 83.5
     - 30.2
   * - 10
     - 109.2
     - 30.1
   * - 11
     - 129.8
     - 30.2
   * - 12
     - 13.7
     - 48.7
   * - 13
     - 37.0
     - 48.8
   * - 14
     - 60.1
     - 48.8
   * - 15
     - 83.4
     - 48.8
   * - 16
     - 106.7
     - 48.9
   * - 17
     - 129.9
     - 48.9
   * - 18
     - 13.7
     - 67.2
   * - 19
     - 36.9
     - 67.2
   * - 20
     - 60.5
     - 67.1
   * - 21
     - 83.1
     - 67.1
   * - 22
     - 106.6
     - 67.1
   * - 23
     - 129.9
     - 67.3
   * - 24
     - 13.8
     - 85.8
   * - 25
     - 37.1
     - 85.8
   * - 26
     - 60.5
     - 85.8
   * - 27
     - 83.1
     - 85.7
   * - 28
     - 106.6
     - 85.7
   * - 29
     - 129.9
     - 85.7

Gate defeature bit
------------------

The compact part holds ``CTRL.PORT_GATE_OFF`` (bit 3, read/write, reset 0) in
its RTL and reads ``PARAMS.REVISION`` = 3 (specification, section Gate
defeature bit), so software can tell it from the compact part of release
1.4, which reads 1 and ignores a write of bit 3. With the bit at 0, as after
reset, the part draws the power given above. With it at 1 the port's 260 data
flops are clocked in every cycle, which on release 1.5's layout cost 0.274 mW
of standard-cell power in the typical run (run r27). Every spare group of the
compact part is free.

Estimates
---------

The register files are the kit's placeholder macros. Their timing views are
typical-only, so every path through them carries a 10% derate in place of
corner data, and their Liberty power is a placeholder of 4.85 mW a macro at
900 MHz to which the sign-off adds the requirements' 1.0 and 1.8 mW. The
virus power, the IR drop and the timing of the directory read path
(``g_dir[*].u_dir_ram.u_macro`` into the lookup stage) are estimates that
rest on these views. The register files are black boxes in the GDS, in DRC
and in LVS.

Known limits
------------

When every partial warp brings a fresh PC, the merge rate is 1.000 for
uniform and divergent branches at ``AGE.LIMIT`` 32 and 63 in all three parts
(run r33). After a commit the selector offers the next selectable pool in the
next cycle. A pool that the selector gives up for a pool of lesser key and
cannot keep in an empty stage below it or in the spare is not selectable
again for up to four cycles (interface, section Selection and issue).
