Gate defeature plan
===================

The fixed compact part adds ``CTRL.PORT_GATE_OFF`` and ``PARAMS.REVISION`` = 3
to the compact part of release 1.4 as a metal-only change (specification,
section "Metal fix: gate defeature bit"). The change starts from the compact
part's final database as make rebuilds it, uses spare cells of two groups, and
routes only the nets whose pins it moves. No cell is added, removed, resized
or moved, and the fill stays, so every layer below M1 is unchanged.

Logic
-----

The bit is one spare flop. The library's scan flop has only an inverted
output, so the logic is written around ``port_gate_off_n``, the flop's QN.
Every term that the fix reads already exists in the netlist, in one of the two
polarities.

.. list-table:: Terms of the fix
   :header-rows: 1
   :widths: 26 34 40

   * - Net
     - Function
     - Spare cell
   * - ``port_gate_off_hold_n``
     - ``ctrl_write ? !wdata[3] : port_gate_off_n``
     - AO22 of the bit's group
   * - ``port_gate_off_next`` (flop D)
     - ``!(port_gate_off_hold_n | rst)``
     - NOR2
   * - ``ctrl_port_gate_off``
     - ``word == CTRL & bit``
     - NOR2 of ``ctrl_select_n`` and ``port_gate_off_n``
   * - ``ctrl_read_n``, ``ctrl_read``
     - ``!(word == CTRL & bit & !write)`` and its inverse
     - NAND2 with ``write_n``, INV
   * - ``rdata3_next`` (``rdata[3]`` D)
     - ``take & ctrl_read | rdata3_base``
     - AO21
   * - ``revision_read``
     - ``take & word == PARAMS & !write``
     - NOR2 of ``params_read_n`` and ``take_n``
   * - ``rdata25_next_n``, ``rdata25_next`` (``rdata[25]`` D)
     - ``revision_read | rdata25_base``
     - NOR2, INV
   * - ``port_gate_off_far_n``
     - ``port_gate_off_n``, repeated
     - BUFx2
   * - ``port_gate_enable`` (gate ENA)
     - ``!(port_gate_off_far_n & valid_n)``, that is ``o_valid | bit``
     - NAND2 of the gate's group

``rdata3_base`` and ``rdata25_base`` are the read-data flops' present next
states, which hold the flop when no transfer is taken and load the read value
(zero for a write) when one is. The added terms are zero unless a read of
``CTRL`` or ``PARAMS`` is taken, so every other read is unchanged. The
revision sets bit 25 alone. Clearing bit 24 to reach revision 2 would need a
gate inside the read value of bit 24, which the counters share, so revision 2
is skipped.

Taps
----

The netlist names none of the decode terms. The layout stage finds each as
the net in the fan-in of a register-block flop whose register support is
exactly the listed flops and whose value equals the reference function on
every vector of that support, and takes the match nearest the spare flop.
The figures are those of the compact part's final database of run r26.

.. list-table:: Taps on the compact part's nets
   :header-rows: 1
   :widths: 20 30 30 20

   * - Tap
     - Found as
     - Net in run r26's database
     - Driver to spare (um)
   * - ``take``
     - ``req_sync & armed``, fan-in of ``rdata[3]``
     - ``_20324_``
     - 11.9
   * - ``take_n``
     - its inverse, fan-in of ``rdata[25]``
     - ``net704``
     - 6.4
   * - ``ctrl_select_n``
     - ``word != CTRL``, fan-in of ``rdata[2]``
     - ``_20255_``
     - 13.0
   * - ``params_read_n``
     - ``!(word == PARAMS & !write)``, fan-in of ``rdata[24]``
     - ``_20542_``
     - 12.0
   * - ``ctrl_write``, ``ctrl_write_n``
     - ``take & write & word == CTRL`` and its inverse, fan-in of
       ``intake_bit``
     - ``_43024_``, ``_43023_``
     - 10.7, 11.3
   * - ``write_n``, ``wdata_n``, ``valid_n``
     - QN of ``u_ahb_bridge.write``, ``u_ahb_bridge.wdata[3]`` and
       ``u_issue.o_valid``
     - ``_07798_``, ``_00450_``, ``_07936_``
     - 27.5, 23.4, 54.2
   * - ``rst``
     - the reset tree net in true polarity whose driver is nearest the flop
     - ``net4070``
     - 17.0
   * - clock
     - the leaf net of the ``clk`` tree nearest the flop
     - ``clknet_leaf_27_clk`` (BUFx4, 7 sinks)
     - 1.9
   * - scan
     - the chain link on that leaf nearest the flop
     - ``rdata[22]`` to ``rdata[20]`` (``_00055_``), scan enable ``net19``
     - 0.8

Spares used
-----------

The bit takes the group nearest the three ``CTRL`` flops, ``spare_g06`` at
(12.26, 29.97) um, 12.4 um from them on average. The enable gate takes the
group nearest ``u_port_clock_gate``, ``spare_g02`` at (58.54, 11.34) um, 19.0 um
from it. Group 6 gives its flop, AO22, AO21, BUF, four of its six NOR2, one of
its six NAND2 and two of its three INV, and group 2 one NAND2. The other 28
groups stay whole, and both used groups keep free cells, so the count and
reach of the free spares hold. The tie cells stay in place, each driving the
inputs that are still free. The spare gates are ``dont_touch``, which the
database also applies to connection changes, so the stage lifts the mark on
the used gates for the change and sets it again after it.

The flop joins the chain between ``rdata[22]`` and ``rdata[20]``, all three on
leaf 27, so the shift path stays on one leaf and needs no delay cell. The chain
grows by one flop and one inversion, which the scan-shift simulation reads
from the netlist.

Wires and timing
----------------

The new nets add about 117 um of wire by half-perimeter, 64.5 um of it on
``port_gate_off_far_n`` from group 6 to group 2 and 17.0 um on
``port_gate_enable`` to the gate. The taps add branches of 1 to 54 um to their
nets, the longest on ``valid_n``. The leaf buffer of leaf 27 takes 0.46 fF more
from the flop's clock pin, against seven flops already, and its net gains a
short branch, so the leaf's insertion moves by about a picosecond.

.. list-table:: Slack before the fix and estimate after it (run r26's database, the flow's extraction)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Before at SS
     - Before at FF (hold)
     - Estimate after
   * - write data and decode to the bit's D
     - (``intake_bit``) +371.2 ps
     - +57.2 ps
     - AO22 and NOR2 add about 80 ps at SS: about +290 ps; hold above +40 ps
   * - bit to the gate's ENA
     - (``o_valid``) +661.8 ps
     - +148.5 ps
     - BUF, 82 um and NAND2 against INV and 70 um: about +600 ps
   * - read value to ``rdata[3]``
     - +256.8 ps
     - +38.6 ps
     - one AO21 more, about +230 ps; hold unchanged or better
   * - read value to ``rdata[25]``
     - +171.4 ps
     - +66.1 ps
     - NOR2 and INV more, about +130 ps
   * - scan link into the chain
     - +955.5 ps (shift)
     - +23.1 ps
     - two links on one leaf, each like today's

The worst setup path of the part (+14.7 ps at SS by the flow's extraction,
+25.8 ps by the sign-off's) lies elsewhere and is not touched.

Nets rerouted
-------------

The stage removes the wires of every net whose pins change: the 12 new nets,
16 tapped or moved signal nets (the clock leaf and the scan enable among
them) and the tie nets of the two groups, 31 nets in all. The router can rip up
a neighbour while it repairs. The ECO of release 1.1 rerouted 304 nets for 277
that it cleared, 10% more, in a core of 56% utilization; the compact part is
denser, so the estimate allows as many neighbours as cleared nets:
``nets_rerouted`` at most 62.

If a base layer cannot be kept
------------------------------

Every spare needed lies within 65 um of its taps, and the slack estimates
leave hundreds of picoseconds, so no cell has to move. Should the router fail
to route a net in metal (a marker that it cannot clear) or a new path miss
hold at FF, the stage stops, and the fix is redone with another spare of the
same groups (group 6 keeps two NOR2, five NAND2 and one INV free for a
repeater or delay pair). A change of any base layer would make this a
functional ECO with its own frozen table, and is not planned.
