Urgent-hold counter ECO plan
============================

Release 1.1 adds the read-only counter ``URGENT_HOLD`` at offset 0x068 and the
field ``PARAMS.REVISION`` (bits 27:24, reading 1) to the register block, as
the interface specification defines them in its Registers section. The change
is made as an ECO on the final database of release 1.0, so that every cell,
wire and clock buffer of the signed-off block stays where it is.

RTL change
----------

The patch to the register block (``rtl.patch``) makes these changes:

* ``COUNTERS`` goes from 10 to 11, so counter 10 is read at offset 0x068 and
  ``counter_hit`` maps it as a read-only register.
* A new flop ``urgent_q`` samples ``urgent_waiting``, the urgency term of the
  intake rule, with a synchronous reset to 0. It is high in exactly the cycles
  after those in which an urgent pool was live, which are the cycles in which
  urgency holds ``br_ready`` low.
* ``event_q[10]`` is ``ev_intake_stall & urgent_q``, gated by ``COUNT_EN``
  like every other event. Counter 10 follows the generate block of the other
  counters: its own clock gate, a synchronous clear by reset and ``CLEAR``,
  and an increment of 1.
* ``PARAMS_VALUE`` gets ``REVISION`` = 1 in bits 27:24.

The testbench (``tb.patch``) and the reference model (``model.patch``) are
changed the same way. Release 1.0's sources stay unchanged, and ``make``
applies the patches to a copy in ``build/wfu_eco1/src``.

Netlist change
--------------

The whole patched RTL is synthesized once (``build/wfu_eco1/synth.v``). That
netlist is the reference of the equivalence and RTL proofs, but it differs
from release 1.0 in many gates that the change does not touch (43,987 cells
against 44,056), since synthesis restructures freely. Copying the cones of the
changed registers from it would replace the whole read multiplexer of
``rdata`` and a share of the decode. The layout therefore takes only the added
logic, which ``wfu_urgent_hold.sv`` describes against the signals of the
release 1.0 netlist and which is synthesized alone with the same libraries,
cell choice and register policy (``build/wfu_eco1/delta.v``):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - flops ``urgent_q``, ``event_q[10]``, ``g_counter[10].value[31:0]``
     - 34
   * - clock gate ``g_counter[10].u_clock_gate.u_icg`` (ICGx4)
     - 1
   * - incrementer, clear and hold of the counter, decode of 0x068,
       ``PARAMS`` and ``CLEAR``, event logic, inverters of the flops' QN
     - 148
   * - AO21 and OR terms into the ``rdata`` and ``err`` next states
     - 33
   * - total
     - 216

The release 1.0 read multiplexer already returns 0 for word 0x068 and
``access_error`` is 1 for it, so the new read data enter as OR terms after the
old next-state logic of each ``rdata`` flop (one AO21 or OR gate a bit), bit
24 also takes the ``PARAMS`` read, and the old error term is masked for a read
of 0x068. The ``CLEAR`` decode is built again from the transfer flops (four
gates) rather than tapped, since the release netlist has no net that carries
``clear_counters`` alone.

Connections to the release database
-----------------------------------

Every tap is found by query on the database, never by a generated net name:

.. list-table::
   :header-rows: 1

   * - Input of the added logic
     - Found as
   * - ``urgent_waiting``
     - the net in the fan-in of the D pin of ``u_intake.ready_q`` whose
       register fan-in is exactly the 256 ``live`` and ``urgent`` flops of the
       pool array and that is 0 with no pool live (polarity by evaluation)
   * - ``br_valid``, ``br_ready``
     - the core-side nets of those ports' buffers, so that the ports keep
       their one load or driver
   * - ``rst``
     - the net, in true polarity, of the buffer and inverter tree behind the
       reset synchronizer's bypass gate whose driver is nearest counter 9's
       clock gate
   * - ``cg_test``
     - the SE net of the clock gate of counter 9
   * - ``count_bit_n``, ``req_sync_n``, ``armed_n``, ``write_n``, ``addr_n``,
       ``wdata_n``
     - the QN nets of the flops ``u_regs.count_bit``, ``u_regs.u_req_sync.q``,
       ``u_regs.armed``, ``u_ahb_bridge.write``, ``u_ahb_bridge.addr[11:2]``
       and ``u_ahb_bridge.wdata[0]``
   * - ``rdata_base``, ``err_base``
     - the D nets of ``u_regs.rdata[31:0]`` and ``u_regs.err``, whose D pins
       move to the new outputs

The added cells are named with the register block's prefix, so that the flops
carry the names of the patched netlist (``u_regs.urgent_q``,
``u_regs.event_q[10]``, ``u_regs.g_counter[10].value[*]``) and the proofs
pair them. Synthesis of the added logic alone names the event flop
``event_q``, since it has one bit there, and the script gives it its index.

Placement
---------

Fill is removed, every cell of the release database is locked, and each new
cell starts at the mean location of the cells it shares signal nets with,
release cells where they are and new cells where the previous of eight rounds
put them, starting from counter 9's clock gate. Clock, reset, test-enable and
scan-enable nets do not pull. The detailed placer then moves only the new
cells, into the nearest free sites.
The counter and its gate land beside the other counters and the ``rdata``
flops at the west end of the core (x 10 to 30 um, y 13 to 47 um), and
``urgent_q`` and ``event_q[10]`` between the intake at the north edge and the
pool array. Fill is then put back in every empty site.

Clock and scan
--------------

The new clock gate's test enable joins counter 9's gate's SE net. The gate
drives its 32 flops through leaf buffers of the same cell and number as
counter 9's gate (three BUFx6f in release 1.0), each placed amid a third of
the flops taken in order of height, so that the new branch has the structure
and insertion of counter 9's. One ICGx4 driving 32 flops directly would give a
clock slew of 45 to 61 ps at TT for 6.6 to 15 fF of wire, against the limit of
60 ps. The gate and the two ungated flops ``urgent_q`` and ``event_q[10]``
then each join the nearest leaf net of the ``clk`` tree, which is a net of the
tree from the ``clk`` port through its buffers that clocks registers. Only
new cells and sinks are added to the tree: no release clock buffer is moved,
resized or removed, and each leaf net that takes a new sink gains one pin.

Synthesis maps the new flops to DFFHQNx1, and the script creates each as its
scan twin SDFHx1, like every other flop, with SE on the scan-enable net of
``u_regs.g_counter[9].value[0]``. They are stitched as one run, nearest
neighbour first, ahead of that flop: the net that drove its SI (through a hold
buffer where the release has one) now drives the first new flop, and the last
new flop drives its SI, so that no release cell is removed and no other link
moves. The script prints each chain's
length before and after. The scan-shift simulation then runs through every
chain of the ECO netlist.

Timing
------

The new read path runs from a counter flop through one inverter and one AO21
into the D pin of an ``rdata`` flop, beside the release's own read paths of
the other counters. The old next-state net now passes through one more gate
(about 15 ps at SS). The worst-path record of the ECO run names the path
through the new input. The release's
worst setup path (+32.5 ps at SS) is in the selector, far from the register
block, so the change cannot reach it. The incrementer of 32 bits is the
longest new path. Synthesized alone against the arrivals of ``delta.sdc``,
which take the reset 450 ps after the clock edge (it leaves a buffer tree at
324 ps) and hold back 120 ps for skew, uncertainty and wires, the added logic
met 1,111 ps with 116 ps to spare before wires.

Hold is repaired only where the change needs it. The script times the patched
database at FF with the routed parasitics of the untouched nets and estimates
of the new ones, and inserts hold buffers only at endpoints that miss, which
can only be new paths: the gated counter flops are clocked earlier than the
``rdata`` flops they feed, and the new scan links are short.

Reset
-----

Every new flop has a synchronous reset from ``rst``, the core reset after its
synchronizer, like the other register-block flops. During a core reset the
counter's clock gate is enabled by ``rst``, so its flops are cleared.
``urgent_q`` is 0 in the first cycle after reset, when no pool is live, so
the counter cannot count before the first urgent period. In test mode the
reset synchronizer's bypass reaches the new flops through the same net.

Routing
-------

The wires of every net on a new cell are removed, which takes in the nets of
the moved ``rdata`` and ``err`` D pins, the scan links that change and the
clock leaf nets that gain a sink, and only those are routed again, between an
incremental start and end of global routing, by a detailed route that must
end with no marker. The release's routing layers hold: signals on M2 to M7,
clock nets on M4 to M7.

Estimate and goals
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - cells added
     - 216 from the netlist, 3 leaf buffers, and up to 15 hold buffers
     - at most 240
   * - cells removed, resized, moved
     - 0
     - 0
   * - nets rerouted
     - about 220 new nets and 60 release nets (taps, ``rdata`` and ``err``,
       scan links, clock leaves), so about 280, plus those the detailed router
       moves beside them
     - at most 450

Checks
------

The ECO configuration includes the locked limits and adds a ``[frozen]``
table against the release 1.0 final database that keeps ports, pins, pin
order, outline, placement and the clock tree, with only the new gate, its leaf
buffers and its 32 sinks, and the two new sinks on release leaves, excepted
from the clock tree. Its ``files.synth`` is the whole netlist
of the patched RTL, so the equivalence and RTL proofs compare the ECO netlist
with the patched design. The project's own checks (scan shift, four-state,
SLVT share, clock tree, IR list, floorplan) run on the ECO database too.
