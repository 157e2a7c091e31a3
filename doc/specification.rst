Warp-formation unit specification
=================================

The warp-formation unit (``wfu``) collects the threads that leave a divergent
branch and issues them again as refilled warps. Threads are pooled by target
PC. A thread keeps its home lane, so a pool is a 32-bit lane mask, a PC and
one home warp slot for each lane, and the register banks need no crossbar.
Pools are issued lowest PC first, which favours reconvergence because the
reconvergence point of a branch usually lies at a higher address than the code
before it (Brunie and Collange, *Relaxing SIMT constraints at low cost*,
section 4.2). The lowest PC is found by a comparison tree over all pools, as in
the reduction tree of section 5.1 of the same paper. The order decides how
full the issued warps are. It does not decide which threads run.

The unit is one flat block in ASAP7. The core clock ``clk`` runs at 900 MHz
(1.111 ns) at the SS corner (0.63 V, 100 C), and the AHB-Lite control port
runs on the asynchronous fabric clock ``hclk`` at 400 MHz. Ports, registers
and their visible behaviour are given in the interface specification.

The parameters ``SETS`` and ``CREDITS`` are defined in the interface
specification. The pool count is 4 x ``SETS``. It was planned at 96 and is
128 (``SETS`` = 32), the size that comes nearest 50,000 cells.

.. list-table:: Rates and latencies
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Design
     - Requirement
   * - merge rate
     - one partial warp a cycle
     - a uniform outcome every cycle, a divergent one every two
   * - issue rate
     - one warp a cycle
     - one warp a cycle
   * - acceptance to selectable
     - 4 cycles from idle (5 for a second part), at most 7 behind another
       outcome
     - at most 7
   * - commit to ``iss_valid``
     - 3 cycles
     - at most 6

The merge rate of one partial warp a cycle holds while partial warps join
pools, as they do when the branches of a loop or of nearby code send many warps
to a few hundred PCs, and in a stream of uniform outcomes to 32 PCs whose
partial warps each take the PC's next four lanes (``+test=throughput``). When every
partial warp brings a fresh PC, each one allocates a pool, and lowest PC first
leaves the high-PC pools to age. The rate stays at one a cycle because every
commit is followed by the next selectable pool in the next cycle (see
Selector), so the live pools do not grow until they turn urgent. Over 10,000
cycles after the first pools could have turned urgent, the testbench measures
1.000 placements a cycle, with no stalled cycle, for uniform and divergent
outcomes at ``AGE.LIMIT`` 32 and 63 in all three parts, and holds each of
these streams to at least 0.999 (``+test=throughput``, run r33).

Pools and memories
------------------

Pool ``p`` belongs to set ``s`` and way ``w`` with ``p = w * SETS + s``. Its
state is held in four structures.

.. list-table::
   :header-rows: 1
   :widths: 16 26 28 30

   * - Structure
     - Held in
     - Contents
     - Access
   * - pool directory
     - four ``fakeregfile_32x46``, one for each way, address = set
     - lane mask in bits 31..0, bits 45..32 unused
     - read at the end of S for all four ways of a set, written in W
   * - lane-record store
     - four ``fakeregfile_128x64``, one for each group of eight lanes,
       address = pool
     - eight 8-bit fields a word (bit 7 valid, bit 6 unused, bits 5..0 home
       warp slot)
     - written in W, read in R once for each pooled commit
   * - PC array
     - flops
     - PC (30 bits), age (6 bits), live bit and urgent bit of every pool
     - read by the selector every cycle, one set gathered at the end of S
   * - selector
     - flops
     - four register stages of the comparison tree, held as a heap, and the
       candidate register's spare
     - read by commit

The PCs are held in flops because the comparison tree reads all of them every
cycle. The macros are the kit's 1R1W register files with a bit write mask and
separate ``rclk`` and ``wclk``, both tied to ``clk``. Each stands behind its
wrapper (``wfu_dir_ram``, ``wfu_lane_ram``), which also holds the BIST
multiplexers. The read is registered. The kit's behavioural model is wrong, so
simulation uses the project's model (masked write, registered read).

A read and a write of one address in one cycle return the old word. The
design gives the same result whether the old or the new word is returned.
A word that has not been written since power-up reads as X in simulation, and
no decision depends on one, because a directory mask is used only while its
way is live and an allocation writes all 32 lane records of its pool. The
kit has typical timing only. Every macro timing figure carries the sign-off's
10% derate and is an estimate.

Set hash
--------

The target PC is folded to 10 bits, scrambled by a multiply with an odd
constant so that neighbouring PCs land in different sets, and reduced to a set
by a multiply and shift.

.. code-block:: text

   fold  = pc[9:0] ^ pc[19:10] ^ pc[29:20]
   mixed = (fold * 677) mod 1024
   set   = (mixed * SETS) >> 10

The split stage also gathers the set's way PCs across the PC array, so the
fold and the multiply are done as the outcome enters the skid buffer, where
the 400 ps input budget leaves time for them, and S only scales the stored
value by ``SETS``. Multiplication by an odd number permutes the values modulo
1024, so every set
receives exactly 32 of the 1024 folded values at ``SETS`` = 32. PCs with equal
folds share a set and are told apart by the full compare in L.

Merge pipeline
--------------

The merge path takes one partial warp a cycle. An outcome accepted in cycle 0
moves through the stages below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Stage
     - Cycle
     - Work
   * - I, intake
     - 0
     - The outcome enters a two-entry skid buffer. The fold and the multiply
       by 677 of both PCs are computed on the way in and stored with the
       outcome. ``br_ready`` comes from a flop.
   * - S, split and hash
     - 1, and 2 for the not-taken part
     - The head of the skid buffer gives the taken part (``active & taken``,
       taken PC) and then the not-taken part (``active & ~taken``, not-taken
       PC). An empty part is skipped. The stored value is scaled by ``SETS``
       to give the set, the directory read
       of that set is launched on all four macros, and the set's four way PCs
       and live bits are gathered from the PC array into L.
   * - L, lookup
     - 2
     - The directory masks arrive. The partial warp joins a pool, allocates
       one or becomes a direct issue.
   * - W, write
     - 3
     - The directory word and the lane records are written at the edge that
       ends W. The PC, live bit and age of an allocated pool are set at the
       same edge.
   * - selectable
     - 4
     - The selector leaves see the pool.

An outcome with an empty active mask is consumed in S without a merge. The
head of the skid buffer is released when its last part leaves S.
``br_ready`` falls early enough that an outcome queued behind a divergent one
is still selectable by cycle 7 after its acceptance.

Lookup
~~~~~~

L sees each way of the set as its directory mask with the gathered PC and live
bit, corrected by forwarding. The way, set, PC, live bit and mask of the last
two merges that left L as a join or an allocation are kept in a history and
forwarded into L. Each merge therefore sees every merge before it, allocations
as well as joins, before the flops and macros show them. Back-to-back merges
into one set run every cycle.

The index of the pool committed in each cycle is registered. A live bit that
L uses, gathered or forwarded, is cleared when its pool was committed in the
cycle of the gather, and the forwarded entries keep that clear for as long as
they are kept. This keeps a partial warp from joining a pool whose lane
records have already been read for issue. No pool is committed while L holds,
since L holds only for a waiting direct issue, which commit serves first.

L never joins the pool that stands in the selector's last register, whether or
not that pool commits. Commit therefore depends on flops alone, and L does not
wait for it. L then decides in this order:

1. Join the lowest-numbered live way, other than the excluded pool, whose PC
   equals the partial warp's PC and whose mask has no lane in common with it.
2. Otherwise allocate the lowest-numbered way that is not live.
3. Otherwise the set is full, and the partial warp becomes a direct issue.

A join writes ones on its lanes of the directory word through the bit mask
and writes the lane records of those lanes (valid, home warp slot). An
allocation writes the whole directory word (``{14'b0, mask}``) and all 32
lane records of the pool, with the valid bit set on the lanes of the mask.

A direct issue writes nothing. It waits in a one-entry direct-issue register
(PC, mask, slot) and is issued unpooled as its own warp. When L needs that
register while it is full and not taken by commit in the same cycle, L holds,
and S and the skid buffer hold with it. L keeps the directory words read in
its first cycle, because the read is not repeated.

Issue pipeline
--------------

The issue path commits one warp a cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Stage
     - Cycle
     - Work
   * - C, commit
     - c
     - One warp is chosen from flops, only with a credit, and the credit is
       spent.
   * - R, read
     - c + 1
     - The lane-record read of a pooled commit is launched from flops and
       captured at the end of the cycle.
   * - O, output
     - c + 2
     - The output flops are loaded from the read data.
   * - port
     - c + 3
     - ``iss_valid`` is high with the PC, lane mask and slots.

Selector
~~~~~~~~

A binary tree over the key ``{not urgent, PC}`` and the live bit of every pool
keeps the least key, with ties going to the lower pool index. It has seven
levels for 65 to 128 pools and registers after levels 2, 4 and 6 and at the
root, the candidate register, so its candidate lags the PC array by four
cycles. The registers form a pipelined heap. A stage holds the live pool of
least key below it that no stage above it holds, so the pools held between a
leaf and the root are distinct and in key order, and no pool is issued twice.
A stage keeps its pool until its parent takes it or a lesser key comes up from
below. It then loads the least of the pools held by the stages below it, and
the stage that held that pool is taken in turn at the same edge. A commit in
cycle c takes the candidate, so the candidate of c + 1 is the lesser of the
two level-6 pools, already held in c, and it is empty only when no other pool
is selectable.

A level-2 stage compares its four leaves in every pair (six comparators, each
on the two halves of the key side by side), and the same comparisons give
both its least leaf and its least leaf without its own pool, which it loads
when it is taken. It stores only the position of its
pool, 2 bits, and reads the key from the pool. Leaves whose pool a stage above
holds are left out. Level-4 and level-6 stages keep the key and compare their
own pool, with its urgency read from the pool again, with both of their level-3
or level-5 inputs beside the pick between those inputs, so every stage keeps
two compare levels. The candidate register has a spare entry. When it takes a
level-6 pool without a commit, the spare keeps the lesser of the candidate
and the spare, and the other pool is given up.

A pool given up for a lesser key (a pool turned live or urgent) goes to the
stage below it on its own path if that stage is left empty. A level-6 stage's
pool otherwise fills an empty spare. Any other pool given up is held nowhere
and comes up again from its leaf within four cycles, and only then can a
commit leave the candidate empty while it waits. Up to 64 pools (``SETS`` of
16) take every second leaf, so that the pools of way 0 lie below two level-4
entries, as they do with more sets. The four ways of a set lie ``SETS``
indices apart, in different branches, so the pools of one set do not wait on
one branch.

Commit
~~~~~~

C reads only flops (the direct-issue register, the selector's last register,
the credit count and ``CTRL.ISSUE_EN``). With ``ISSUE_EN`` set and a credit
available, a waiting direct issue commits first, and otherwise the candidate
commits. An urgent pool wins in the tree through its key. While an urgent pool
waits, ``br_ready`` is held low, so the merge path drains within a few cycles.
A pool that turns urgent at the end of cycle T shows its urgent key in the
candidate register from T + 2 if it stands there already, stands there by
T + 5 if its key is then the least, and commits in the first cycle in which it stands there with no
direct issue waiting. Direct issues placed by the
draining merge path, and other urgent pools that win in the tree, commit ahead
of it. A candidate passed over by direct issues therefore waits at most until
it turns urgent and the merge path has drained.

Read and output
~~~~~~~~~~~~~~~

The lane-record read is launched in c + 1, so every join written up to the
end of c is read back. A pool freed in c can be allocated in L at c + 1 at the
earliest and is written at the end of c + 2, after the read. ``iss_mask``
carries the valid bits of the lane records. A direct issue passes through the
same stages without a read, with its mask from the partial warp and its one
slot in every lane of the mask.

From idle, an outcome accepted in cycle 0 stands in the candidate register
and commits in cycle 8, and it reaches the port in cycle 11. The second part
of a divergent outcome follows one cycle later.

Aging and urgency
-----------------

One prescaler for all pools ticks every 16 core cycles. The age of a live pool counts
ticks from its allocation and saturates at 63. The limit is ``AGE.LIMIT``, or
63 when ``AGE.LIMIT`` is 0, so aging cannot be turned off. A live pool whose
age has reached the limit is urgent. The urgent bit is registered for each
pool and follows the age by one cycle. A pool therefore turns urgent about
16 x limit cycles after its allocation, or about 512 cycles at the reset limit
of 32.

Credits
-------

The credit counter resets to ``CREDITS``, so the receiver returns no credit at
reset. It adds one in each cycle with ``iss_credit`` high and subtracts one at
each commit, pooled or direct, where it is checked. A count above ``CREDITS``
is a protocol error and fails an assertion.

A credit spent at commit in cycle c reaches the port at c + 3. If the receiver
returns it d cycles after ``iss_valid`` (d is at least 1), the counter holds
it again at the end of c + 3 + d, and it can be spent at c + 4 + d. The unit
issues one warp a cycle only with ``CREDITS`` of at least 4 + d. The default of
8 covers d up to 4. With 4 credits and d = 1 the issue rate is 0.8 warps a
cycle.

Control and clock domains
-------------------------

The AHB-Lite slave on ``hclk`` is a thin bridge. Each transfer crosses to a
register block in the core domain over a four-phase request and acknowledge
handshake through two-flop synchronizers (``wfu_sync``). Address, write data
and read data stay stable in flops while they cross. The slave adds wait
states until the acknowledge returns. A new request is raised only after the
acknowledge of the previous one has been seen low.

Configuration (enables, aging limit, BIST control) and the 32-bit event
counters live in the core domain. Only 32-bit word accesses are supported.
Other sizes, unmapped addresses and any access while the core domain is in
reset get the two-cycle ERROR response.

``CTRL.INTAKE_EN`` low holds ``br_ready`` low, and outcomes already accepted
finish. ``CTRL.ISSUE_EN`` low stops commit. A running BIST forces both off.

Release 1.1 adds the counter ``URGENT_HOLD`` and the field
``PARAMS.REVISION`` (1) to the register block, as an ECO on the release 1.0
database. ``INTAKE_STALL`` counts every stall of the intake, whatever holds
``br_ready`` low, so software that tunes ``AGE.LIMIT`` for a workload cannot
tell the urgency holds from the rest. A flop ``urgent_q`` samples the urgency
term of the intake rule in the same cycle as ``br_ready``'s flop does, and
counter 10 counts the intake stalls in which it is set, through the same
``COUNT_EN`` gate, clock gate and clear as the other counters. The change adds
34 flops to the register block, and its added logic, layout steps and checks
are described in the urgent-hold ECO plan.

Resets
------

``rst_n`` enters a reset synchronizer (``wfu_reset_sync``) that asserts
asynchronously and releases synchronously to ``clk``. ``hresetn`` is released
synchronously to ``hclk`` by the AHB system, resets the bridge directly and is
timed with an input delay on ``hclk``. Every other flop has a synchronous reset
or none, because the ASAP7 scan flops have no reset pin. Both clocks must
therefore run while their resets are asserted. ``rst_n`` is held low for at
least eight ``clk`` cycles and four ``hclk`` cycles, and ``hresetn`` for at least
four ``hclk`` cycles. The synchronized core reset then lasts over four
``hclk`` cycles, and the bridge always sees it. In ``test_mode`` the
reset synchronizer is bypassed from its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Event
     - Core domain
     - Fabric domain
   * - ``rst_n`` asserted
     - ``br_ready`` and ``iss_valid`` fall at once, gated by the synchronizer
       output. Every pool is dropped. The skid buffer, merge stages,
       direct-issue register, selector and issue stages are emptied. The
       credit count returns to ``CREDITS``. The register block returns to its
       reset values.
     - A transfer that the core performed before the fall can still end OKAY
       up to the fourth rising edge of ``hclk`` after it, a read with the
       value from before the reset. Every other transfer in flight, and every
       one taken until the bridge has seen the release, ends with ERROR.
   * - ``rst_n`` released
     - The core side takes no request until it has seen the request low.
     - Transfers are served once the synchronized core reset has fallen.
   * - ``hresetn`` asserted
     - The core keeps running. A write in flight takes effect or not, and the
       core side completes its handshake when the request falls.
     - The bridge is reset and abandons any transfer in flight.
   * - ``hresetn`` released
     - No effect.
     - A transfer in the first cycle after the release is taken.

Clock gating and scan
---------------------

Clock gates are instances of ``wfu_clock_gate`` around ``ICGx4_ASAP7_75t_L``
or a larger gate, placed among their flops. One gate drives the 36 PC and age
flops of each pool. Further gates hold the selector stages, the counters, the
BIST controller and the bridge registers. Their test enable is
``scan_en | test_mode``. A gate of size x1 on a pool's flops would give about
190 ps of clock slew against the 60 ps limit (design review R10, an estimate
from the Liberty).

Every flop except the two of the core reset synchronizer is a scan flop.
Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``hclk`` flops, and no
chain ends on the first stage of a synchronizer. Scan is inserted after the
floorplan and stitched in placement order. In the ``shift`` mode both clocks
run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Memory BIST
-----------

One controller on ``clk`` (``wfu_bist``) runs a March C- test with a write-mask
phase on all eight macros in parallel through the wrapper multiplexers. It is
started and read back over AHB and reports done and one fail bit for each
macro. A start is refused while the test runs, and unless ``CTRL.INTAKE_EN`` is
low, no pool is live and the issue path is empty. The test leaves every pool
free, and its last write to every macro word is all zeros. These words are
never used, because an allocation rewrites its directory word and all its lane
records. The macro model takes a fault to inject from a testbench package, so
the fail bit of every macro is seen to set in simulation.

Sequence
~~~~~~~~

The test has seven elements, March C- (elements 0 to 5) and the write-mask
element 6. Each element sweeps the 128 lane-record addresses with one
operation a cycle, and the elements follow each other with no idle cycle. An
up sweep runs from address 0 to 127 and a down sweep from 127 to 0. The
lane-record macros take every operation. A directory macro takes the
operations at addresses 0 to 31 only, on its five address bits, and is idle
while the sweep is above 31. All macros of one type take the same operations
in the same cycles.

Cycles are numbered from the first BIST cycle, which follows the ``clk`` edge
at which the controller takes the start pulse of the register block. The
wrappers select the controller's port in cycles 1 to 3,328.

.. list-table::
   :header-rows: 1
   :widths: 10 10 26 20 20 14

   * - Element
     - Sweep
     - Operations at each address
     - Lane-record cycles
     - Directory cycles
     - Cycles
   * - 0
     - up
     - w0
     - 1 to 128
     - 1 to 32
     - 128
   * - 1
     - up
     - r0, w1
     - 129 to 384
     - 129 to 192
     - 256
   * - 2
     - up
     - r1, w0
     - 385 to 640
     - 385 to 448
     - 256
   * - 3
     - down
     - r0, w1
     - 641 to 896
     - 833 to 896
     - 256
   * - 4
     - down
     - r1, w0
     - 897 to 1,152
     - 1,089 to 1,152
     - 256
   * - 5
     - up
     - r0
     - 1,153 to 1,280
     - 1,153 to 1,184
     - 128
   * - 6
     - up
     - eight masked writes, each read back in the next cycle
     - 1,281 to 3,328
     - 1,281 to 1,792
     - 2,048

A write ``w0`` or ``w1`` puts the all-zeros or all-ones word on ``wdata_in``
with every ``wmask_in`` bit set, and a read ``r0`` or ``r1`` expects that word.
In elements 1 to 4 the read of an address comes in the cycle before its write.
A lane-record macro takes 1,664 reads and 1,664 writes, and a directory macro
416 of each.

The write-mask element spends 16 cycles at each address. Steps 0, 2 and so on
to 14 are masked writes, and each odd step reads the word back. The masks are
the checkerboard ``A``, with the even bits set, and its complement. The word
is all zeros when the element starts.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Step
     - ``wdata_in``
     - ``wmask_in``
     - Word read back in the next step
   * - 0
     - ones
     - ``A``
     - ``A``
   * - 2
     - ones
     - ``~A``
     - ones
   * - 4
     - zeros
     - ``A``
     - ``~A``
   * - 6
     - zeros
     - ``~A``
     - zeros
   * - 8
     - ones
     - ``~A``
     - ``~A``
   * - 10
     - ones
     - ``A``
     - ones
   * - 12
     - zeros
     - ``~A``
     - ``A``
   * - 14
     - zeros
     - ``A``
     - zeros

Every bit is written to 1 and to 0 through its mask bit. A bit that is masked
off is held once against opposite data while it stores a 0 and once while it
stores a 1.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Word
     - ``fakeregfile_32x46``
     - ``fakeregfile_128x64``
   * - ones
     - ``3FFF_FFFF_FFFF``
     - ``FFFF_FFFF_FFFF_FFFF``
   * - ``A``
     - ``1555_5555_5555``
     - ``5555_5555_5555_5555``
   * - ``~A``
     - ``2AAA_AAAA_AAAA``
     - ``AAAA_AAAA_AAAA_AAAA``

Comparison and timing
~~~~~~~~~~~~~~~~~~~~~

The macro read is registered. A read on the port in cycle ``n`` returns its
word on ``rdata_out`` in cycle ``n + 1``, where the controller compares all 46
or 64 bits with the word it expected in cycle ``n``. A mismatch sets the
macro's fail bit at the end of cycle ``n + 1``, and the bit stays set until the
next start. Directory words are compared only after reads at addresses 0 to
31. The controller issues one operation a cycle, so a read never meets a write
to the same word.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Event
     - Cycle
   * - first operation, ``w0`` at address 0 in all eight macros
     - 1
   * - last directory read (element 6, address 31, step 15)
     - 1,792
   * - last directory comparison
     - 1,793
   * - last lane-record read (element 6, address 127, step 15)
     - 3,328
   * - last comparison, ``DONE`` and the final fail bits set at the end of
       the cycle
     - 3,329
   * - ``BIST.RUNNING`` high
     - 1 to 3,329

The write of ``BIST.START`` crosses to ``clk`` through the bridge, and the
register block then raises the start pulse for one cycle. In simulation at 900
and 400 MHz the controller takes the start at the sixth or seventh ``clk``
edge after the ``hclk`` edge that takes the address phase of the write,
depending on the phase of the clocks. ``DONE`` is then set 3,335 or 3,336
``clk`` cycles (3.71 us) after that edge, within the 4,096 cycles of the
interface specification.

A monitor in each macro model of the testbench checks the operation, address,
write data and mask of every port access against this sequence, cycle by cycle
from the first operation. It fails the run on any other macro access
between the write of ``BIST.START`` and the read of ``DONE``. The testbench
also fails the run when the first operation comes more than 20 cycles after
the write is issued.

Floorplan
---------

The core is a 1.5:1 rectangle, long east-west, with 53% utilization at RTL
freeze. Data flows from north to south.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Band
     - Contents
   * - north
     - intake, split and hash, lookup and write stages, clock entry at the
       centre of the north edge, and the four directory macros
   * - middle
     - PC array and selector tree, with the leaves grouped by set and the root
       toward the south centre
   * - south
     - commit, read and output stages and the four lane-record macros
   * - west column
     - AHB bridge, register block, counters, BIST controller and the ``hclk``
       domain

The macro pins lie on M4 along the long west edge in R0.

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - Macro
     - Size (um)
     - Placement
     - Orientation
   * - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - two stacks of two beside the lookup logic (ways 0 and 1 west, ways 2
       and 3 east), one macro of each stack flush with the north core edge
       and the other directly below it
     - west stack MY and east stack R0, every pin edge facing the lookup
       logic between the stacks
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - flush with the south core edge, lanes 0 to 7, 8 to 15, 16 to 23 and 24
       to 31 from west to east, each at the outer end of its quarter of the
       edge
     - lanes 0 to 15 MY and lanes 16 to 31 R0, every pin edge facing the
       output flops of its lanes toward the south centre

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Ports
   * - north
     - branch intake (``br_*``), ``rst_n``, and ``clk`` at the centre
   * - south
     - issue port, with ``iss_slots`` and ``iss_mask`` in lane order from west
       to east and ``iss_pc``, ``iss_valid`` and ``iss_credit`` at the centre
   * - west
     - AHB-Lite slave (``ahb_*``), ``hclk``, ``hresetn``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - none

Signals route on M2 to M7, with M1 used only for pin access. The power grid
has M1 and M2 rails, straps on M5 to M7, and 2 um straps on M8 and M9 that
carry power only, VDD and VSS alternating every 3 um, so every bump pad covers
two or three straps of its own net. Each register file has a grid of its own,
with dense M5 to M7 straps and via arrays from its M4 supply bars up to M8,
kept clear of its signal pin column. The supply comes
from a bump array over the block at 50 um pitch. The first bump is at
(25, 25) um from the lower-left corner of the die, and a bump is VDD where
its row and column indices add to an even number and VSS elsewhere. Each bump
feeds the M9 straps under a 16 um square. At an outline of about 155 x 103 um
the array holds two rows of three bumps, VDD at (25, 25), (125, 25) and
(75, 75) um and VSS at (75, 25), (25, 75) and (125, 75) um.

The selector region was expected to be the IR hot spot, because the tree and
its PC flops are the busiest logic under the power virus. Its straps were
therefore planned on M8 and M9 before M5 to M7, so that the tree's fan-in
keeps its tracks. The measured hot spots were the register files and the
cells farthest from the bumps instead (run r06), and the dense M8 and M9 mesh
serves the selector without taking M5 to M7 tracks from it.

Clocking
--------

``clk`` enters at the centre of the north edge. Its tree has an insertion
delay of at most 350 ps and a skew of at most 80 ps, with a clock slew of at
most 60 ps. The tree was planned to reach the clock-gate pins in about
280 ps. On the final database of run r11 the insertion of ``clk`` at SS is
204 to 235 ps, 213 ps on average, with 31 ps of skew. The ``rclk`` and
``wclk`` pins of the macros are sinks of the register tree and are balanced
with the flops, which keeps the skew between a macro and its neighbouring
flops small for hold at the macro inputs and setup in L. Flops and clock
buffers are LVT. ``hclk`` enters on the west edge and serves only the west
column.

Sizes and margins
-----------------

The first synthesis set ``SETS`` to 32, so every budget below is taken at 128
pools.

Pool count
~~~~~~~~~~

The pool count is 4 x ``SETS``. The 32-word directory macros limit ``SETS`` to
32 and the 128-word lane-record macros limit the pools to 128. ``SETS`` ranges
from 16 to 32 (64 to 128 pools) and is 32 (128 pools). The pool
index is 7 bits wide for 65 to 128 pools and 6 bits at 64 pools, and the
lane-record address is 7 bits at every size. Rates and latencies do not depend
on the pool count.

Flops
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Each
     - 96 pools
     - 128 pools
   * - pool state (PC, age, live, urgent)
     - 38 a pool
     - 3,648
     - 4,864
   * - selector registers: level 2 (valid, leaf), levels 4 and 6 (valid, 31-bit
       key, position), candidate and spare (valid, 31-bit key, 7-bit index)
     - 3, 36 or 38, and 39
     - 442 (34 entries)
     - 538 (44 entries)
   * - merge path (skid buffer, S, L, history, W, direct issue)
     -
     - about 1,000
     - about 1,000
   * - issue path (credits, commit, R, O, output)
     -
     - about 420
     - about 420
   * - control (bridge, register block, counters, BIST)
     -
     - about 500
     - about 500
   * - total
     -
     - about 6,100
     - about 7,400

The PC flops alone number 2,880 at 96 pools. The scan chains 0 to 14 hold
about 400 flops each at 96 pools and 480 at 128.

Cells, macros and outline
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - cells before synthesis
     - about 35,000 at 96 pools and 45,000 at 128, plus about 5,000 hold
       buffers (estimate)
   * - cells, first synthesis
     - 34,005 at ``SETS`` = 24 and 43,290 at ``SETS`` = 32, about 1,024 a
       set, so even the largest size stays below 50,000 before hold buffers
       and the clock tree
   * - ``SETS``
     - 32, the size that comes nearest 50,000 cells
   * - macro area
     - 4 x 102.1 + 4 x 280.9 = 1,532 um2 by outline (1,430 um2 by the
       Liberty area, which the synthesis report counts)
   * - core area
     - (standard-cell area + 1,532 um2) / 0.53
   * - outline at 128 pools, planning
     - about 155 x 103 um, which holds about 6,900 um2 of standard cells
   * - outline at 128 pools, trial (run r02)
     - core 149.04 x 99.36 um, from 53% utilization of the first netlist at
       32 sets
   * - outline at RTL freeze (run r05b on)
     - core 152.28 x 101.52 um, die 156.6 x 105.84 um (16,575 um2), from
       53% utilization of 8,182 um2: the synthesized cells with every flop
       counted as its scan version, and the macros by outline

The height is the square root of the core area over 1.5, rounded to a whole
number of eight-row groups, and the width is 1.5 times the height. The die
adds a margin of 2.16 um on every side. The hold buffers add about 350 um2 after the clock
tree, about two points of utilization.

Timing budgets
~~~~~~~~~~~~~~

The period is 1,111 ps with 33 ps of setup uncertainty and 5% OCV on the
logic. The macro read time carries the 10% derate instead. The cells are LVT,
with SLVT on at most 25% of them, spent on the lookup and selector paths. The way-PC gather
across the PC array runs in S and does not load L.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item (ps)
     - Lookup stage (estimate)
     - Selector stage
   * - launch
     - macro read 218, 240 with derate
     - clock to output, drop check and setup, about 150
   * - logic at SS
     - forwarding, PC compare, overlap and way choice, about 700
     - two compare-and-select levels, 2 x 300
   * - OCV 5%
     - 35
     - 38
   * - capture setup
     - about 33
     - (in the launch row)
   * - setup uncertainty
     - 33
     - 33
   * - total
     - 1,041
     - 820
   * - slack against 1,111
     - about 70, for local skew
     - about 290

Three levels in one selector stage would take about 1,135 ps, which is why
the tree has four register stages.

Hold
~~~~

The hold uncertainty is 8 ps. Every macro input requires 50 ps of hold
(55 ps with the derate), so a path from a flop needs about 60 ps of delay
beyond its clock-to-output time at the fast corner. This takes about five
buffers at each of the 992 data and control inputs of the eight macros, or
about 5,000 cells (estimate).

Clock insertion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget (ps)
   * - ``clk`` pin to the clock-gate pins
     - about 280
   * - clock gate and its local net
     - about 70
   * - insertion at any flop or macro clock pin
     - at most 350
   * - skew
     - at most 80

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - ``fakeregfile_32x46``, both ports busy every cycle
     - 1.0 mW each, 4.0 mW in all
   * - ``fakeregfile_128x64``, both ports busy every cycle
     - 1.8 mW each, 7.2 mW in all
   * - block at the virus power
     - about 20 mW planned (estimate); 61.5 mW measured by the sign-off
       (run r11), of which 51.1 mW in the register files, so about 21.6 mW
       with the register files at the figures above
   * - static IR drop at 1.25 times the virus power
     - at most 3% a rail
   * - static IR drop at the virus power
     - at most 2.4% a rail

The sign-off counts the register files' power as the kit Liberty's internal
power, a placeholder of 1.345 pJ for each clock edge on ``rclk`` and
``wclk`` (4.85 mW a macro at 900 MHz), plus the figures above. Each macro
therefore draws about 6 mW in the IR analysis instead of 1.0 or 1.8 mW, and
the measured drop is taken at about three times the planned power. The grid
is built to pass at that load.

Static drop scales with current, so the 3% limit at 1.25 times the virus
power is 2.4% at the virus power, which is the figure checked on the virus
run. The virus run has a divergent outcome every other cycle, random masks of
half density, fresh PCs, every pool live and an issue every cycle. Its PCs are
chosen to hash to sets with a way that has just been freed, so the selector
and PC array stay busy, and it checks that direct issues stay near zero over
the power window.

1.0 GHz grade
-------------

The 1.0 GHz grade is a second speed bin of the release 1.1 function, for
shader cores that run faster. It is rebuilt from synthesis to GDS and fits the
same slot in the chip. Release 1.1 stays the 900 MHz part. The grade's targets
are set here before its first layout.

.. list-table:: Targets of the 1.0 GHz grade
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.0 GHz grade
     - Release 1.1 (900 MHz)
   * - ``clk`` at SS, 0.63 V, 100 C, functional mode
     - 1.000 ns
     - 1.111 ns
   * - setup and hold
     - met at every corner, 33 ps setup and 8 ps hold uncertainty, 5% derates
       (10% on the register files' typical-only views)
     - the same
   * - ``hclk``; scan shift
     - 400 MHz; 100 MHz
     - the same
   * - branch intake input and ``br_ready`` output delay
     - 400 ps, so the intake keeps 600 ps of the cycle
     - 400 ps, leaving 711 ps
   * - issue port input and output delay
     - 450 ps
     - 450 ps
   * - AHB input and output delay
     - 1.25 ns of ``hclk``
     - the same
   * - test ports (40% of the period of each chain's clock)
     - 400 ps on ``clk``, 1,000 ps on ``hclk``
     - 444.4 ps on ``clk``, 1,000 ps on ``hclk``
   * - core reset wire and clock-domain crossing wires
     - at most one core period, 1,000 ps
     - 1,111 ps
   * - function
     - release 1.1 exactly: ``URGENT_HOLD``, ``PARAMS.REVISION`` = 1, every
       register and counter rule
     - release 1.1
   * - merge rate, uniform and divergent; issue rate
     - 1.0 a cycle; 1.0 a cycle
     - the same
   * - acceptance to selectable; commit to ``iss_valid``
     - at most 7 cycles; at most 6 cycles
     - 4 (at most 7 behind another outcome); 3
   * - outline, pins and bump map
     - those of release 1.1: the grade's abstract equals the committed one,
       die area at most 16,600 um2, macros in their release places
     - 156.6 x 105.84 um
   * - ``clk`` insertion and skew, over every register and register-file
       clock pin, at SS, TT and FF
     - at most 350 ps and 80 ps
     - the same
   * - SLVT share of cells
     - at most 25%; LVT unrestricted
     - the same
   * - static IR drop at 1.25 times the virus power at 1.0 GHz
     - at most 3% a rail (2.4% at the virus power)
     - the same at 900 MHz

The grade may use the room inside the latency bounds for a deeper pipeline.
Where it does, this specification and the reference model give the grade's
latencies, and the testbench's latency runs print the measured ones.
Back-to-back merges into one set still run every cycle, and each sees the one
before it, so the lookup loop from the directory read to the way PC of the
next merge stays within one cycle.

The grade keeps release 1.1's RTL unchanged (the timing study and the fixes are
in the grade's plan), so its pipeline and latencies are those of the tables
above: selectable 4 cycles after acceptance (5 for a second part, at most 7
behind another outcome) and ``iss_valid`` 3 cycles after the commit.

The sign-off takes the register files at their placeholder Liberty power plus
the figures for 900 MHz in the power table above. The grade's power must stay
above those figures scaled to 1.0 GHz, 1.11 mW for each 32x46 and 2.0 mW for
each 128x64 register file, so that the IR analysis does not undercount them.

Low-power part
--------------

The low-power part is the release 1.1 function at 900 MHz with less power, for
shader cores whose budget is set by power rather than speed. It is rebuilt
from synthesis to GDS and fits the same slot in the chip. Release 1.1 and the
1.0 GHz grade stay as released. The part's targets are set here before its
first layout, against release 1.1's figures measured on its final database by
the sign-off's power analysis (run r17).

Standard-cell power is the sign-off's ``power_mw`` less its
``macro_power_mw``. The register files' power is a placeholder (see Power and
IR drop above), so it counts toward no target and must stay at release 1.1's
figure. Their placeholder leakage (0.129 mW a macro, 1.031 mW in all) is part
of ``leakage_power_mw``, which for release 1.1 is 1.110 mW, of which only
0.079 mW is in the standard cells. The leakage target is therefore set on the
standard cells, and the sign-off's goal on ``leakage_power_mw`` adds the
register files' unchanged 1.031 mW to it.

.. list-table:: Targets of the low-power part
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Low-power part
     - Release 1.1 (900 MHz)
   * - function
     - release 1.1 exactly, cycle for cycle at the ports: register map,
       selector lag, latencies, merge and issue rates
     - release 1.1
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1.111 ns, setup slack at least +10 ps in both modes by the sign-off's
       extraction; hold met at every corner
     - 1.111 ns, +32.0 ps
   * - uncertainties, derates and port budgets
     - those of release 1.1
     - 33 ps setup and 8 ps hold, 5% derates
   * - standard-cell power of the virus run (window of release 1.1's
       sign-off)
     - at least 15% below release 1.1's, at most 8.866 mW
     - 10.431 mW
   * - standard-cell power of the typical run (``+test=random +seed=1``,
       whole run)
     - at least 15% below release 1.1's, measured the same way, at most
       5.738 mW
     - 6.750 mW
   * - standard-cell leakage of the virus run
     - at least 40% below release 1.1's, at most 0.047 mW
     - 0.079 mW
   * - register-file power (``macro_power_mw``)
     - release 1.1's figure, 51.08 mW
     - 51.08 mW
   * - outline, pins and bump map
     - those of release 1.1: the part's abstract equals the committed one,
       die area at most 16,600 um2, macros in their release places
     - 156.6 x 105.84 um
   * - ``clk`` insertion and skew, over every register and register-file
       clock pin, at SS, TT and FF
     - at most 350 ps and 80 ps
     - the same
   * - SLVT share of cells; cells
     - at most 25%; about 50,000
     - the same
   * - scan
     - 16 chains, and every clock gate's test enable reaches every gated
       flop in shift
     - the same
   * - static IR drop at 1.25 times the virus power
     - at most 3% a rail, with a hot-spot record
     - the same

Power is spent on speed only where the timing needs it. The part's changes
are clock enables on registers that mostly reload their own value, cells with
slack moved to the RVT flavour after routing, and the flow's own choices. An
RTL change is made for power alone. Each added enable carries an assertion
that a load which it skips would have written the value already held, and the
testbench's runs check those assertions.


Compact part
------------

The compact part is the low-power part in an outline at least 15% smaller,
for chips that place many shader cores and want every later fix of the block
to be possible in metal alone. It holds the low-power part's function, speed
and power, pays for its spare cells out of recovered area, and has a slot and
an abstract of its own. The low-power part, the 1.0 GHz grade and releases
1.0 and 1.1 stay as released. The targets below are set against the
low-power part's final database (release 1.3, run r19, measured again in run
r21).

.. list-table:: Targets of the compact part
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Compact part
     - Low-power part
   * - function
     - the low-power part exactly, cycle for cycle at the ports: register
       map, selector lag, commit-to-port latency, merge rate 1.0 (uniform and
       divergent) and issue rate 1.0 per cycle
     - release 1.1
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1.111 ns, setup slack at least +10 ps in both modes by the sign-off's
       extraction; hold met at every corner
     - 1.111 ns, +28.7 ps
   * - uncertainties, derates and port budgets
     - unchanged
     - 33 ps setup and 8 ps hold, 5% derates
   * - die area
     - at most 14,089 um2 (15% below the low-power part's)
     - 16,575 um2 (156.6 x 105.84 um)
   * - core
     - a 1.5:1 rectangle long east-west, in groups of eight rows
     - 152.28 x 101.52 um
   * - pins
     - branch intake north, issue port south, AHB and test west, ``clk`` at
       north centre, each edge's pins in release 1.1's order; an abstract of
       its own
     - release 1.1's abstract
   * - placed standard-cell area (``cell_area_um2``), spare cells included
     - at most 7,141.3 um2
     - 7,141.3 um2
   * - standard-cell power of the virus run
     - at most 7.974 mW
     - 7.974 mW
   * - standard-cell power of the typical run (``+test=random +seed=1``,
       whole run)
     - at most 5.081 mW
     - 5.081 mW
   * - ``power_mw``, ``leakage_power_mw``, ``macro_power_mw``
     - at most 59.947 mW, at most 1.078 mW, at least 51.08 mW
     - 59.054, 1.0695 and 51.080 mW
   * - ``clk`` insertion and skew, over every register and register-file
       clock pin, at SS, TT and FF
     - at most 350 ps and 80 ps
     - the same
   * - SLVT share of cells; cells; scan
     - at most 25%; about 50,000; full scan in 16 chains
     - the same
   * - static IR drop at 1.25 times the virus power
     - at most 3% a rail, on the routed part with extracted parasitics, with
       its own bump map and a hot-spot record, and the drop shown by region
     - 1.82% (sign-off figure at 1.0 times)
   * - spare cells
     - at least 1% of the placed cells, no standard-cell site farther than
       25 um (Manhattan) from a group
     - none

The standard-cell power figures are measured as for the low-power part: the
sign-off's ``power_mw`` less its ``macro_power_mw``, in the virus window of
the sign-off's run and over the whole typical run. The register files' power
is a placeholder and counts toward nothing.

Clock gate of the issue port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact part's RTL is the low-power part's with one more clock gate, in
the issue unit, and every other module unchanged. The port's data flops
(``port_pc``, ``port_mask``, ``port_slots`` and ``port_count``, 260 flops)
load every cycle in the low-power part, although the port reads them only
through ``port_valid``. In the compact part they are clocked by
``u_port_clock_gate``, whose enable is ``o_valid``, the condition under which
``port_valid`` is set at the same edge. After a skipped load ``port_valid`` is
clear, and every issue-port output is zero while it is clear, so no port
differs from the low-power part's in any cycle. The gate's test enable is
``scan_en | test_mode`` as for every other gate, so in test mode the flops
load every cycle as in the low-power part. The clock tree builder puts a
buffered subtree below the gate.

Two assertions hold in every testbench run: ``skipped_port_load`` (a cycle
without ``o_valid`` is followed by a clear ``port_valid`` and zero port
outputs) and ``port_loaded`` (a cycle with ``o_valid`` loads every port
flop). A sequential proof shows the unit's outputs equal to the low-power
unit's in every cycle after reset, for any input and any test enable. The
output stage holds a record in about a third of the typical run's cycles and
in nearly every cycle of the virus run, so the gate saves clock power in the
typical run and little in the virus run.

Spare cells
~~~~~~~~~~~

Each spare group can build one counter bit, one compare bit and one 2:1
multiplexer bit without drawing on another group. A counter bit is the flop
with an XOR of four NAND gates, a compare bit an XNOR of four NOR gates, and a
multiplexer bit the AND-OR gate with an inverter for the select.

.. list-table:: Contents of a spare group
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_L`` (scan flop)
     - 1
     - counter or pipeline bit
   * - ``NAND2xp5_ASAP7_75t_L``
     - 6
     - XOR, enables, any two-level logic
   * - ``NOR2xp33_ASAP7_75t_L``
     - 6
     - XNOR, clears
   * - ``INVx1_ASAP7_75t_L``
     - 3
     - select and polarity
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 2:1 multiplexer
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - gated load or set
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - repeater or hold delay
   * - ``TIELOx1_ASAP7_75t_L``
     - 2
     - ties of the group's inputs

The spares are LVT, the flavour of the flops and of the cells that repair
uses. A later fix lands on a path that may hold as little as +10 ps at SS, and
an RVT gate there would cost several picoseconds a stage more, while SLVT
would raise leakage for cells that are idle nearly always. By the library's
LVT leakage at TT a group leaks about 12 nW (2.6 nW of it in the flop), so the
30 groups add 0.36 uW, under 1% of the standard cells' leakage.

Every spare input is tied low through one of the group's two tie cells, and
every output is left open. The gates and tie cells are ``dont_touch``, so that
repair neither sizes nor removes them. The flop is left free, because the
clock tree builder stops on a ``dont_touch`` register. Spare flops are on no
scan chain. A metal-only fix that uses one connects its clock pin to the
nearest leaf net of the ``clk`` tree, takes its reset from the functional
logic through a spare NOR gate (the library's scan flops have no
asynchronous reset), and either leaves it off the chains or breaks the
nearest chain between two flops and routes the scan input and output through
it, with its scan enable on the ``scan_en`` net.

Gate defeature bit
~~~~~~~~~~~~~~~~~~

The compact part has one control bit more than the low-power part, so that
the late clock gate of the issue port can be turned off in the field. With
the bit at 0 its function, ports, rates, selector lag and latencies are the
low-power part's. The bit was first added to the compact part of release 1.4
as a metal fix built from spare cells (release 1.5); from release 1.6 it is in
the part's RTL and laid out with it.

.. list-table:: Register changes of the compact part
   :header-rows: 1
   :widths: 22 18 60

   * - Field
     - Reset
     - Behaviour
   * - ``CTRL`` bit 3 ``PORT_GATE_OFF``, read/write
     - 0
     - 0: the issue port's data flops load only before a cycle with
       ``port_valid`` set. 1: they load in every cycle, as in the low-power
       part.
   * - ``PARAMS.REVISION`` (bits 27:24), read only
     - 3
     - 1 on the low-power part, the grade, release 1.1 and the compact part of
       release 1.4. A value of 3 or more tells software that ``PORT_GATE_OFF``
       exists.

``PORT_GATE_OFF`` changes power, never function. The port's outputs are the
same, cycle for cycle, for either value and for any sequence of writes,
because a port flop that the gate skips holds a value that no port reads.

A write to ``CTRL`` sets the bit at the same ``clk`` edge as the other ``CTRL``
bits, at the end of the cycle in which the register block takes the request.
From the next cycle the bit is ORed into the enable of ``u_port_clock_gate``,
so the first port load that it adds is at the second ``clk`` edge after the
take. A core reset clears the bit in its first synchronized cycle and holds it
at 0 until the reset is released, so the gate closes between port loads from
the first cycle after reset. A fabric reset alone leaves the bit unchanged. A
write in flight when ``hresetn`` falls takes effect or not, as for every other
register. The first write after either reset ends takes effect like any
other: after a core reset the register block can take it two ``clk`` cycles
after the release at the earliest, and after a fabric reset alone its address
phase may lie in the first ``hclk`` cycle. Revision 2 is not used, because the
fix sets bit 25 alone and leaves the read path of bit 24, which the counters
share, as it was.

The bit's flop is in the register block, reset from the synchronized core
reset and read back through the read-data path, and it is ORed into the
enable of ``u_port_clock_gate``. It is a scan flop on one of the ``clk``
chains.
