Interface specification
=======================

The warp-formation unit ``wfu`` takes the outcomes of divergent and uniform
branches, pools the resulting partial warps by target PC and issues each pool
as one warp, lowest PC first. A thread never leaves its home lane, so a pool is
a 32-bit lane mask, a 30-bit PC and a 6-bit home warp slot for each lane. This
document defines everything that can be seen at the ports and through the
registers. It is written to be verified against, so each rule is given once,
with its cycle timing where the timing is fixed and with the freedom allowed
where it is not.

Cycles are counted in ``clk`` cycles. "Cycle n" is the clock period that ends
with the n-th rising edge after the reference event, and a signal sampled "in
cycle n" is sampled at that edge.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``SETS``
     - 32
     - 16 to 32
     - Sets of the pool directory. The unit holds ``POOLS`` = 4 x ``SETS`` pools.
   * - ``CREDITS``
     - 8
     - 1 to 15
     - Entries of the receiver's buffer on the issue port, and the reset value of
       the credit counter.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``br_valid``
     - in
     - 1
     - ``clk``
     - A branch outcome is offered
   * - ``br_ready``
     - out
     - 1
     - ``clk``
     - The unit takes the offered outcome; driven from a flop
   * - ``br_slot``
     - in
     - 6
     - ``clk``
     - Warp slot of the branching warp
   * - ``br_active``
     - in
     - 32
     - ``clk``
     - Lanes that executed the branch
   * - ``br_taken``
     - in
     - 32
     - ``clk``
     - Lanes that took the branch (bits outside ``br_active`` are ignored)
   * - ``br_taken_pc``
     - in
     - 30
     - ``clk``
     - Target PC of the taken lanes
   * - ``br_not_taken_pc``
     - in
     - 30
     - ``clk``
     - Target PC of the lanes that did not take the branch
   * - ``iss_valid``
     - out
     - 1
     - ``clk``
     - A warp is issued in this cycle
   * - ``iss_pc``
     - out
     - 30
     - ``clk``
     - PC of the issued warp
   * - ``iss_mask``
     - out
     - 32
     - ``clk``
     - Lanes of the issued warp
   * - ``iss_slots``
     - out
     - 192
     - ``clk``
     - Home warp slot of lane i in bits 6i+5 to 6i
   * - ``iss_credit``
     - in
     - 1
     - ``clk``
     - The receiver returns one buffer entry in each cycle it is high
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel`` .. ``ahb_hready``
     - in
     - AHB-Lite
     - ``hclk``
     - Slave select, address (12 bits), transfer type, write, size, write data, ready
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - AHB-Lite
     - ``hclk``
     - Slave ready, response, read data
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Bypasses the core reset synchronizer and enables every clock gate
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``hclk``
     - Scan chain inputs. Chains 0 to 14 are clocked by ``clk``, chain 15 by ``hclk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``hclk``
     - Scan chain outputs. Low in the RTL, driven once the chains are stitched

In functional operation ``test_mode`` and ``scan_en`` are low.

Branch intake
-------------

An outcome is transferred in every cycle in which ``br_valid`` and ``br_ready``
are both high. The offered fields must stay stable while ``br_valid`` is high
and ``br_ready`` is low, and ``br_valid`` must not fall before the transfer.
``br_ready`` is a flop output and does not depend on ``br_valid`` in the same
cycle.

``br_ready`` is low while the core reset is asserted, that is while ``rst_n``
is low and in the two cycles that end with the first and second rising edges
of ``clk`` after ``rst_n`` rises. It is high in the cycle that ends with the
third rising edge, so an outcome can be taken at that edge.
Otherwise ``br_ready`` in cycle t + 1 is high exactly when all of the
following held in cycle t:

* ``CTRL.INTAKE_EN`` was 1 and the memory test was not running,
* no urgent pool was live (see Aging),
* after the transfer and the departure of cycle t, the two-entry intake buffer
  holds at most one outcome. An outcome is held until its last partial warp
  has been split off.

An accepted outcome is split into at most two partial warps. The taken part
has the lanes ``br_active & br_taken`` and the PC ``br_taken_pc``. The
not-taken part has the lanes ``br_active & ~br_taken`` and the PC
``br_not_taken_pc``. The taken part is processed first, and an empty part is
skipped, so a uniform outcome gives one partial warp and a divergent one gives
two, in consecutive cycles. An outcome with an empty ``br_active`` is consumed
and counted but gives no partial warp. Every lane of a partial warp carries
``br_slot`` as its home warp slot.

The intake processes one partial warp per cycle. With a uniform outcome offered
in every cycle ``br_ready`` stays high. With a divergent outcome offered in
every cycle it is high in about every other cycle. A divergent outcome offered
every second cycle is taken without stall.

Pool directory
--------------

Each partial warp is placed by its PC in one set of the directory. The set is
computed from the 30-bit PC as follows (all values unsigned)::

   fold  = pc[9:0] ^ pc[19:10] ^ pc[29:20]        10 bits
   mixed = (fold * 677) mod 1024                   10 bits
   set   = (mixed * SETS) >> 10                    0 .. SETS-1

A set has four ways, each of which can hold one pool. Pool ``p`` of set ``s``
and way ``w`` has the index ``p = w * SETS + s``. A pool is live from its
allocation until it is committed for issue. A pool's PC does not change while
it is live.

Partial warps are placed in the order in which the intake emits them. Each
placement sees the result of every placement before it, including one made in
the cycle before. The rule for a partial warp with PC ``x`` and lanes ``m`` in
set ``s`` is:

1. Join: the lowest-numbered way ``w`` of set ``s`` whose pool is live, has PC
   ``x``, holds none of the lanes ``m``, and is not excluded (below). The pool
   then holds the union of its lanes and ``m``.
2. Allocate: otherwise the lowest-numbered way of set ``s`` whose pool is not
   live. The pool becomes live with PC ``x``, lanes ``m`` and age 0.
3. Direct issue: otherwise the set is full, and the partial warp is issued on
   its own as a warp with PC ``x``, lanes ``m`` and the partial warp's slot in
   every lane of ``m``.

A pool is excluded from joining while it is the selector's current candidate
(whether or not it is committed in that cycle) and after it has been committed.
As a result, a partial warp may allocate a new pool, or be issued directly,
although a live pool with its PC and free lanes exists in its set. A pool is
never joined after it has been committed, so no thread placed in a pool is
lost and no pool is issued twice.

A partial warp that needs a direct issue waits in the unit's one-entry
direct-issue register. Joins and allocations go on while that register is
full. A second partial warp that needs a direct issue while the register is
full and cannot be issued in that cycle waits, the placements behind it wait
with it, and the intake buffer fills. Its placement is decided again by the
rule above in every cycle that it waits.

Selection and issue
-------------------

In each cycle the unit commits at most one warp for issue. It commits only when
``CTRL.ISSUE_EN`` is 1, the credit counter is above zero and the memory test is
not running. A waiting direct issue is committed first. Otherwise the
selector's candidate is committed: the live pool with the least key, where the
key is the pool's urgency bit (0 for urgent) followed by its PC, and ties go to
the lower pool index. The candidate lags the pool state by four cycles, so a
pool that is live from cycle n can be the candidate from cycle n + 4 at the
earliest, and the candidate need not be the least key at the moment it is
committed. A pool is never committed twice.

Below the candidate register the selector keeps one entry for each block of 4,
16 and 64 consecutive pool positions (every second position holds a pool when
``SETS`` is 16). Each entry holds the live pool of least key in its block that
no entry above it holds, so the pools held on the way from a pool to the
candidate register are distinct and in key order. A spare entry beside the
candidate register keeps a pool that the candidate register gives up. When the
candidate is committed in cycle c, the candidate of cycle c + 1 is the least of
the two 64-position entries and the spare, and each entry on the way to the
pool taken loads the least of the entries below it at the same edge.

A pool is selectable from cycle n + 4 when it is live from cycle n. After a
commit in cycle c, the candidate of cycle c + 1 is empty only when no other
pool is selectable. An entry gives up its pool when a pool of lesser key comes
up below it (a pool turned live or urgent). The pool given up goes to the entry
below it on its own way if that entry is left empty, and one given up by a
64-position entry goes to the spare if the spare is free. Otherwise it is not
selectable again for up to four cycles, while it comes up from its position.

A warp committed in cycle c is presented on the issue port in cycle c + 3 with
``iss_valid`` high for exactly one cycle. ``iss_pc`` is the pool's PC,
``iss_mask`` its lanes and ``iss_slots`` the home warp slot of each of its
lanes. Lanes outside ``iss_mask`` carry slot 0. In every cycle in which
``iss_valid`` is low, ``iss_pc``, ``iss_mask`` and ``iss_slots`` are all zero.

Credits
-------

The credit counter starts at ``CREDITS`` after a core reset, so the receiver
returns no credit at reset and must itself be reset with ``rst_n``. The counter
is incremented at the end of every cycle with ``iss_credit`` high and
decremented at every commit. A return that would take the counter above
``CREDITS`` is a protocol error of the receiver. The counter then stays at
``CREDITS``, and an assertion reports the error in simulation. Credits
returned while the core reset is asserted are ignored.

Because the counter is checked at commit, three cycles ahead of the port, a
credit is out of use for 4 + d cycles, where d is the number of cycles from
``iss_valid`` to the matching ``iss_credit`` (d is at least 1). One warp per
cycle therefore needs ``CREDITS`` of at least 4 + d. The default of 8 allows a
receiver delay of up to four cycles at full rate.

Latency and throughput
----------------------

On an idle unit with credits available, an outcome accepted in cycle 0 gives
``iss_valid`` for its first partial warp in cycle 11 when the part allocates a
pool, and in cycle 6 when it is issued directly, since a direct issue does not
pass through the selector. The second part of a divergent outcome follows one
to four cycles later. Under load the bounds are:

* A partial warp's pool is selectable (visible to the selector) within 7 cycles
  of the acceptance of its outcome, except while a direct issue waits for a
  credit.
* A committed warp reaches the port exactly 3 cycles after its commit, which is
  within the bound of 6.
* Back-to-back placements into one set, one per cycle, each see the one before.

The unit places one partial warp per cycle (a uniform outcome every cycle, or a
divergent one every two cycles) and issues one warp per cycle while selectable
pools wait and credits return within four cycles.

Aging
-----

A prescaler shared by all pools ticks first in the cycle that ends with the
18th rising edge of ``clk`` after ``rst_n`` rises, and then in every 16th
cycle. Each live pool has a 6-bit age that is cleared at allocation and
incremented, up to 63, at every tick. With ``limit`` equal to ``AGE.LIMIT``, or
63 when ``AGE.LIMIT`` is 0, a live pool whose age is at least ``limit`` is
urgent. Urgent pools win over all others in the selector. A pool turns urgent
at the end of a tick cycle T, and ``br_ready`` is then low from cycle T + 2 up
to and including cycle c + 1, where c is the cycle in which the last urgent
pool is committed. Only live pools age. An allocation's write cycle (W, the
cycle before the pool is live) does not count, so a tick in it leaves the age
at 0, while a tick in the next cycle counts. While ``br_ready`` is held low for
urgency, the placements in flight finish and no further outcome is taken. An
urgent pool is committed in the first cycle in which a commit is allowed, it is
the selector's candidate and no direct issue waits. The selector reads the
urgency of the pools it holds again in every cycle, so a pool that is the
candidate at T shows its urgency in the candidate from cycle T + 2, and an
urgent pool of least key is the candidate by cycle T + 5. A direct issue that the draining
merge path still places, or an urgent pool of lesser key, is committed ahead of
it, so several other warps can be committed between T and its commit. Aging
cannot be disabled. A live pool is therefore committed within 16 x ``limit`` +
``POOLS`` + 32 cycles of its allocation, provided the receiver keeps returning
credits and ``CTRL.ISSUE_EN`` stays 1.

Registers
---------

The registers are reached over the AHB-Lite port with 32-bit word transfers.
Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - read/write
     - 0x7
     - bit 0 ``INTAKE_EN``, bit 1 ``ISSUE_EN``, bit 2 ``COUNT_EN``, bit 3
       ``PORT_GATE_OFF`` (compact part only, reserved elsewhere)
   * - 0x004
     - ``AGE``
     - read/write
     - 0x20
     - bits 5:0 ``LIMIT``, in prescaler ticks (0 acts as 63)
   * - 0x008
     - ``STATUS``
     - read only
     - 0x0
     - bit 0 ``POOLS_LIVE``: from the cycle after an allocation's write cycle
       (W) until the end of the commit cycle of the last live pool. bit 1
       ``BUSY``: an outcome in the intake buffer, a partial warp in the cycle
       of its placement or the write cycle after it (L, W) or waiting for
       direct issue, or a committed warp in the three cycles after its commit
       (R, O and the port). bit 2 ``URGENT``: an urgent pool waits. ``STATUS``
       is sampled in one core cycle of the transfer, as the counters are.
   * - 0x00C
     - ``BIST``
     - read/write
     - 0x0
     - bit 0 ``START`` (write 1 to start, reads 0), bit 8 ``RUNNING``, bit 9
       ``DONE``, bit 10 ``REFUSED``, bits 23:16 ``FAIL``
   * - 0x010
     - ``CLEAR``
     - write only
     -
     - bit 0: writing 1 clears every counter (reads 0)
   * - 0x014
     - ``PARAMS``
     - read only
     - as built
     - bits 7:0 pools, bits 15:8 ``SETS``, bits 19:16 ``CREDITS``, bits 27:24
       ``REVISION`` (3 on the compact part, 1 on the low-power part and
       the grade, reserved and 0 in release 1.0)
   * - 0x040
     - ``OUTCOMES``
     - read only
     - 0
     - Outcomes accepted
   * - 0x044
     - ``MERGES``
     - read only
     - 0
     - Partial warps placed (joins, allocations and direct issues)
   * - 0x048
     - ``JOINS``
     - read only
     - 0
     - Partial warps that joined a pool
   * - 0x04C
     - ``ALLOCS``
     - read only
     - 0
     - Pools allocated
   * - 0x050
     - ``DIRECT``
     - read only
     - 0
     - Partial warps issued directly
   * - 0x054
     - ``ISSUED``
     - read only
     - 0
     - Warps committed for issue (pools and direct issues)
   * - 0x058
     - ``LANES``
     - read only
     - 0
     - Lanes issued (the sum of the population counts of ``iss_mask``)
   * - 0x05C
     - ``URGENT``
     - read only
     - 0
     - Pools committed whose key, as the selector last saw it, was urgent
   * - 0x060
     - ``INTAKE_STALL``
     - read only
     - 0
     - Cycles with ``br_valid`` high and ``br_ready`` low, out of reset
   * - 0x064
     - ``CREDIT_STALL``
     - read only
     - 0
     - Cycles in which a direct issue or the selector's candidate waits,
       ``ISSUE_EN`` is set and no credit is left
   * - 0x068
     - ``URGENT_HOLD``
     - read only
     - 0
     - Cycles of ``INTAKE_STALL`` in which urgency holds ``br_ready`` low
       (release 1.1 on)

The counters are 32 bits wide, wrap at 2^32, count only while
``CTRL.COUNT_EN`` is 1 and are cleared by a core reset and by ``CLEAR``.
A counter that reads 2^32 - 1 reads 0 after its next event, and ``LANES``
keeps the sum of its increments modulo 2^32.
An event and a ``CLEAR`` write in the same cycle leave the counter at zero.
A counter value read over AHB is sampled in one core cycle of the transfer, so
it can lag the port activity by the few cycles of the crossing.

``URGENT_HOLD`` counts cycle t + 1 when ``br_valid`` is high and ``br_ready``
is low in cycle t + 1 and an urgent pool was live in cycle t, which is the
urgency condition of the intake rule (see Branch intake). These are the cycles
T + 2 to c + 1 of each urgent period (see Aging) in which an outcome waits.
Such a cycle counts whether or not another condition of the rule also holds
``br_ready`` low in it (``CTRL.INTAKE_EN`` at 0, or a full intake buffer), so
every cycle counted by ``URGENT_HOLD`` is also counted by ``INTAKE_STALL``, and
their difference counts the cycles in which no urgent pool was live in the
cycle before. The memory test starts only with no pool live, so it never
coincides with urgency.

In release 1.0, offset 0x068 maps no register, so a transfer to it gets the
ERROR response, and ``PARAMS`` bits 27:24 read 0.

``CTRL.INTAKE_EN`` = 0 stops acceptance only. Partial warps already accepted
are still placed, and pools are still issued. ``CTRL.ISSUE_EN`` = 0 stops
commits, and pools stay live. Changing ``AGE.LIMIT`` takes effect on the next
tick.

``CTRL.PORT_GATE_OFF`` = 1 makes the issue port's data flops load in every
cycle instead of only before a cycle with ``port_valid`` set. It changes power
only: every port reads the same, cycle for cycle, for either value. It is
cleared by a core reset and kept through a fabric reset alone. On every part
but the compact part the bit is reserved and reads 0.

Memory test
-----------

Writing ``BIST.START`` = 1 starts the memory test only when ``INTAKE_EN`` is 0,
no partial warp is in flight, no pool is live and the issue path is empty
(``STATUS`` reads 0). Otherwise the write completes normally, the test does not
start, and ``REFUSED`` is set. A start written while the test runs is refused
in the same way. The running test then ends as first started, and ``REFUSED``
stays set after ``DONE``. A start that is taken clears ``REFUSED``,
``DONE`` and ``FAIL`` and sets ``RUNNING``. The test runs March C- followed by a
write-mask phase on all eight memories at once and ends within 4,096 cycles.
It then clears ``RUNNING`` and sets ``DONE``, with one ``FAIL`` bit for each
memory that returned a wrong word: bits 16 to 19 for the directory ways 0 to 3
and bits 20 to 23 for the lane-record groups of lanes 0-7, 8-15, 16-23 and
24-31. While it runs, ``br_ready`` is low and nothing is committed. It leaves
every pool free, and the contents of the memories are of no further use, since
an allocation writes the whole directory word and all 32 lane records of its
pool.

AHB-Lite port
-------------

The port is a slave with ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans``,
``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready`` in, and
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` out. A transfer is taken in an
address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or
SEQ. IDLE and BUSY transfers get a zero-wait OKAY. Bursts are taken as single
transfers.

Each register access crosses to the core domain and back, so the slave inserts
wait states (``ahb_hreadyout`` low) until the core has performed the access.
At 900 and 400 MHz a read from idle takes 3 or 4 wait states and a write 4 or
5, depending on the phase of the clocks. A transfer is from idle when at least
two ``hclk`` cycles without a transfer to the unit lie between the end of the
previous one and its address phase. A transfer that follows sooner waits for
the previous handshake to finish, and one whose address phase lies in the
first three ``hclk`` cycles after ``hresetn`` rises waits for the fourth.
Either adds up to three more. Every transfer completes within 16 ``hclk``
cycles of its data phase. Accesses are performed one at a time, in the order
they were issued. ``ahb_hrdata`` is
defined only in the last cycle of an OKAY read.

A transfer gets the two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high)
and has no effect when:

* ``ahb_hsize`` is not 0b010 (word), or ``ahb_haddr[1:0]`` is not 0,
* the address maps no register, or a read-only register is written, or the
  write-only ``CLEAR`` is read,
* the core domain is in reset when the transfer is taken, or enters reset
  before it completes. The exception is a transfer that the core performed
  before ``rst_n`` fell. It can still end OKAY up to the fourth rising edge of
  ``hclk`` after the fall, and a read then returns the value from before the
  reset.

Resets
------

Each reset acts on its own domain. A core reset alone (``rst_n`` low, fabric
running):

* drops every pool, every partial warp and every committed warp in flight,
  without issuing them,
* sets the credit counter to ``CREDITS``, every register to its reset value and
  every counter to zero,
* holds ``br_ready`` and ``iss_valid`` low from the cycle in which ``rst_n``
  falls until the synchronized reset is released,
* makes the AHB port answer ERROR to every transfer, including one in flight,
  except one that the core performed before ``rst_n`` fell (see AHB-Lite port).
  The port serves transfers again once the fabric side has seen the core out of
  reset, at most 8 ``hclk`` cycles after ``rst_n`` rises.

A fabric reset alone (``hresetn`` low, core running) abandons any AHB transfer
in flight and leaves the core domain, its registers and all traffic untouched.
A write abandoned so is performed at most once. A transfer whose address phase
is in the first ``hclk`` cycle after ``hresetn`` rises is taken and served
normally.

``rst_n`` must be held low for at least eight ``clk`` cycles and four ``hclk``
cycles, and ``hresetn`` for at least four ``hclk`` cycles. Both resets may be
asserted at any time, together or apart.

Test
----

With ``test_mode`` high, the core reset synchronizer is bypassed so that
``rst_n`` resets the core directly, and every clock gate is enabled. With
``scan_en`` high, every flop except the core reset synchronizer shifts its
chain. Chains 0 to 14 hold ``clk`` flops, chain 15 the ``hclk`` flops. The
chains are stitched in the layout, and ``scan_out`` is low before that.
