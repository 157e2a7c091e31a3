r11: closing run and release 1.0
================================

Commit 2612218 was cloned into a new folder with an empty ``build/`` (a link
to an empty folder) and built and signed off in three steps, with 8 threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record      29 min
   signoff run signoff/wfu.toml -j 8 --release       21 min
   make ir-list; make handoff                        1 min

The first step rebuilt the design from synthesis to GDS, with the ECO stage
passing the routed database on unchanged, wrote the views, ran the whole
sign-off with ``--record`` and then the project's own checks and reports on
the same database. The release run then ran every check again with the
faults for release, and ``make handoff`` collected the hand-off from it.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  parasitics   3 of 3 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 301 s
   PASS  slack        39 of 39 items passed, 306 s
   PASS  corners      11 of 11 items passed, 306 s
   PASS  crossings    7 of 7 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 365 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 621 s
   PASS  macros       11 of 11 items passed, 745 s
   PASS  bench        16 of 16 items passed, 808 s
   PASS  rtl          7 of 7 items passed, 846 s
   PASS  drc          3 of 3 items passed, 953 s
   PASS  gatesim      24 of 24 items passed, 971 s
   PASS  constrained  19 of 19 items passed, 986 s
   PASS  clocks       16 of 16 items passed, 986 s
   PASS  exceptions   3 of 3 items passed, 986 s
   PASS  sdc          21 of 21 items passed, 987 s
   PASS  power        4 of 4 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  ir           2 of 2 items passed, 1110 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record

The release run (``--release``, which runs every check and allows no open
item or pending row) gave the same verdict, and its report lists no check as
not run. Some of its lines:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  ir           2 of 2 items passed, 1165 s
   PASS  mutants      2 of 2 items passed, 1190 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 62 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS wfu: 31 passed; not applicable: frozen, antenna, levels

The outline goal and the faults of the project's own checks:

.. code-block:: text

   goals/bench_uniform_merge_rate: 1 (at least 1)
   goals/bench_divergent_merge_rate: 1 (at least 1)
   goals/bench_issue_rate: 1 (at least 1)
   goals/die_area_um2: 16575 (at most 16600)
   faults/ir_hot_flop: the command exited with 2 and printed 'FAIL ir: 1 rails have instances over 3% at 1.25 x virus power'
   faults/lane_macro_turned: the command exited with 2 and printed 'FAIL  lane-record macros'
   faults/core_reset_cut: the command exited with 2 and printed 'FAIL four-state: 1 of 2 netlists'
   faults/scan_enable_tied: the command exited with 2 and printed 'FAIL scan shift: 1 of 16 chains give a wrong pattern at scan_out'
   faults/weak_clock_buffer: the command exited with 2 and printed 'figures over their limits'
   faults/slvt_over_limit: the command exited with 2 and printed 'FAIL slvt: 26.0% of cells (limit 25%)'

Nothing is marked ``release = true`` among the faults, since each one takes
under two minutes; the release run ran the same six. The antenna check does
not apply, since the kit has no antenna rules. DRC ran on 36 of the die's 176
windows, and markers of the twelve rules that stock ASAP7 blocks break too
were not judged. The register files are black boxes in DRC and LVS.

Own checks
----------

.. code-block:: text

   PASS scan shift: 16 chains, 8101 flops, 1561 shift cycles at scan_en=1 test_mode=1 (4 s)
   PASS four-state: 2 netlists
   PASS slvt: 3.1% of cells (limit 25%)
   clk at ss: insertion 234.9 ps (limit 350) at g_dir[2].u_dir_ram.u_macro/wclk, skew 30.7 ps (limit 80) from u_selector.g_node[36].g_stage.local_q[1]$_DFF_P_/CLK, ok
   clk at tt: insertion 171.3 ps (limit 350) at g_dir[2].u_dir_ram.u_macro/wclk, skew 21.1 ps (limit 80) from u_selector.g_node[36].g_stage.key_q[12]$_DFF_P_/CLK, ok
   clk at ff: insertion 138.0 ps (limit 350) at g_lane[2].u_lane_ram.u_macro/rclk, skew 18.9 ps (limit 80) from u_pool_array.g_pool[106].pool_pc[22]$_DFFE_PP_/CLK, ok
   clk insertion at ss: min 204.2 mean 213.1 max 234.9 ps over 8060 sinks
   clk insertion at tt: min 150.2 mean 156.7 max 171.3 ps over 8060 sinks
   clk insertion at ff: min 119.1 mean 125.1 max 138.0 ps over 8060 sinks
   hclk insertion at ss: min 93.8 mean 96.2 max 99.0 ps over 59 sinks
   hclk insertion at tt: min 67.2 mean 68.9 max 71.2 ps over 59 sinks
   hclk insertion at ff: min 52.5 mean 53.8 max 55.9 ps over 59 sinks
   clk slew at tt: 49.2 ps (limit 60) at g_lane[2].u_lane_ram.u_macro_clock_buffer/A over 8950 pins, ok
   hclk slew at tt: 23.4 ps (limit 60) at clkbuf_0_hclk/A over 67 pins, ok
   PASS clock: insertion, skew and slew within their limits
   library  tree_min  tree_max  out_late out_early     setup      hold   ins_min  ins_mean   ins_max  diff_min  diff_max
   wfu_ss      175.6     217.2     677.0     285.3     429.5     117.9     204.2     213.1     234.9     +28.6     +17.7
   wfu_tt      130.7     159.8     481.8     207.1     298.9      93.1     150.2     156.7     171.3     +19.5     +11.5
   wfu_ff      105.7     130.1     375.5     162.0     233.0      78.4     119.1     125.1     138.0     +13.4      +7.9
   PASS liberty latency: 3 libraries read
   VDD: 111865 instances, worst 9.98 mV (1.43%, 1.78% at 1.25x) at g_dir[2].u_dir_ram.u_macro (96.568, 95.424), 0 over 3%, ok
   VSS: 111865 instances, worst 13.62 mV (1.95%, 2.43% at 1.25x) at g_dir[0].u_dir_ram.u_macro_clock_buffer (67.338, 102.6), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

Worst paths
-----------

The paths report (``make paths``) times the final database once for each
mode and corner, with the flow's extraction and the sign-off's 5% OCV. Its
worst setup slack at SS is 6.0 ps below the sign-off's (26.5 against
32.5 ps). On r08's database, where the gap was 11 ps, the flow's SPEF was
found to carry 3 to 5% more capacitance on the worst path's nets than the
sign-off's own extraction, and the timer versions to differ by 1 to 2 ps;
the cause here was not traced again. Hold at FF agrees within 0.4 ps. The units are the design's top-level instances that a path
runs through.

.. code-block:: text

   func, setup at SS            slack  startpoint                                     endpoint                                           units
   clk                           26.5  u_pool_array.g_pool[45].pool_pc[2]             u_selector.g_node[43].g_stage.local_q[0]           u_pool_array > u_selector
   clk (input)                   27.3  br_not_taken_pc[25]                            u_intake.entry[1][9]                               port > u_intake
   path delay (AHB crossing)    358.6  u_ahb_bridge.addr[4]                           u_regs.g_counter[6].value[1]                       u_ahb_bridge > u_regs
   hclk                         974.9  ahb_hsize[1]                                   u_ahb_bridge.req                                   port > u_ahb_bridge
   asynchronous (recovery)     1066.4  rst_n                                          u_reset_sync/stage[1]                              port > u_reset_sync

   func, hold at FF
   clk                            9.2  u_pool_array.g_pool[103].pool_pc[8]            u_pool_array.g_pool[100].pool_pc[9] (scan in)      u_pool_array
   clk                            9.4  u_pool_array.g_pool[53].pool_pc[23]            u_selector.g_node[45].g_stage.key_q[24]            u_pool_array > u_selector
   hclk                           9.2  ahb_hwdata[4]                                  u_ahb_bridge.wdata[4]                              port > u_ahb_bridge

   shift, setup at SS
   path delay (AHB crossing)    358.7  u_ahb_bridge.addr[4]                           u_regs.g_counter[6].value[1]                       u_ahb_bridge > u_regs
   clk                         5316.3  br_not_taken_pc[25]                            u_intake.entry[1][9]                               port > u_intake
   shift, hold at FF
   clk                            9.2  u_pool_array.g_pool[103].pool_pc[8]            u_pool_array.g_pool[100].pool_pc[9] (scan in)      u_pool_array

.. list-table:: Endpoints within 50 ps of their limit
   :header-rows: 1

   * - Report
     - Endpoints
     - Least slack
     - Where
   * - func, setup at SS
     - 491
     - 26.5 ps
     - 486 in ``u_selector``, 5 in ``u_intake``
   * - func, hold at FF
     - 15,182
     - 9.2 ps
     - 15,069 on ``clk``, 113 on ``hclk``
   * - shift, setup at SS
     - 0
     -
     -
   * - shift, hold at FF
     - 15,168
     - 9.2 ps
     - 15,055 on ``clk``, 113 on ``hclk``

The hold counts are pins and hold the scan input of nearly every flop, which
hold repair brought just over its margin.

The lookup stage's worst path starts at the directory register files, as
the requirements' named risk expects, and has 95.2 ps of slack at SS:

.. code-block:: text

   g_dir[1].u_dir_ram.u_macro/rclk         239.4   clock at the register file, through its clock buffer
   g_dir[1].u_dir_ram.u_macro/rdata_out[10] 479.2  read, 239.8 ps with the 10% derate
   AO32, INV, OA211, AO21, OA211, OA33     693.4   forwarded-mask select and overlap check
   AND4, AND5, AND3, AND4, AO21            873.6   PC compare and way match
   AOI211, AND2, NAND2, OR2x6              987.9   way choice (hold), fanout of 8
   INVx4, BUFx3                           1078.8   fanout to 11 and 12 loads
   AO21, OAI21                            1155.9   forwarding into the way PC of the next merge
   u_lookup.l_way_pc[110]/D               1251.1   required (capture clock 1,298 ps, 33 ps uncertainty, 26 ps setup)

What limits the clock is the selector tree. 486 of the 491 setup endpoints
within 50 ps are selector stage registers, in every stage that holds two
levels of the tree. Each such stage does two 31-bit least-key compares in a
row, each a ripple chain of about 20 AO/OA cells with a select that fans out
to 21 loads. The pool flops also launch behind their clock gate and a leaf
buffer, about 43 ps after the capture clock of the first stage, of which
clock reconvergence pessimism returns 18 ps. The steps to try next for margin
there, in order: SLVT on the compare chains by a post-route repair with a
setup margin (3.1% of cells are SLVT against the 25% cap, and the same OA332
cell is 42.5 ps in LVT and 25.9 ps in SLVT on that chain, at no area); a
log-depth least-key compare in the selector (an RTL change, with equivalence
and the bench run again); and an earlier clock for the pool flops, worth at
most about 25 ps on the first stage only.

Exit criteria on the final netlist
----------------------------------

The sign-off's gate-level runs simulate the testbench on the routed netlist
(``final``) with four start states each (all ones and seeds 1 to 3). The
``order`` runs hold both latency bounds in every start state: the idle pool
reaches the port exactly 11 cycles after acceptance, and in each of the three
selectable-bound cases the commit 11 cycles after acceptance takes the new
lowest pool and it reaches the port 3 cycles later:

.. code-block:: text

   latency: selectable bound 0: the commit 11 cycles after acceptance took the new lowest pc (selectable within 7, selector lag 4), at the port 3 cycles after the commit (bound 6)
   latency: selectable bound 1: the commit 11 cycles after acceptance took the new lowest pc (selectable within 7, selector lag 4), at the port 3 cycles after the commit (bound 6)
   latency: selectable bound 2: the commit 11 cycles after acceptance took the new lowest pc (selectable within 7, selector lag 4), at the port 3 cycles after the commit (bound 6)

The ``bist`` runs pass the memory test on all eight register files, with the
port monitor of every register file checking each operation, and set the
fail bit of each one under an injected fault:

.. code-block:: text

   bist: fault 1 in wfu_tb.dut.u_g_dir[0].u_dir_ram.u_macro gives FAIL 01
   bist: fault 2 in wfu_tb.dut.u_g_dir[1].u_dir_ram.u_macro gives FAIL 02
   bist: fault 3 in wfu_tb.dut.u_g_dir[2].u_dir_ram.u_macro gives FAIL 04
   bist: fault 1 in wfu_tb.dut.u_g_dir[3].u_dir_ram.u_macro gives FAIL 08
   bist: fault 2 in wfu_tb.dut.u_g_lane[0].u_lane_ram.u_macro gives FAIL 10
   bist: fault 3 in wfu_tb.dut.u_g_lane[1].u_lane_ram.u_macro gives FAIL 20
   bist: fault 1 in wfu_tb.dut.u_g_lane[2].u_lane_ram.u_macro gives FAIL 40
   bist: fault 2 in wfu_tb.dut.u_g_lane[3].u_lane_ram.u_macro gives FAIL 80

All eight runs of each test end with ``BENCH PASS`` on both netlists.

Hand-off
--------

``make handoff`` collected 49 files (308 MB) into ``build/handoff/`` from the
final database and the release run, and its checks passed:

.. code-block:: text

   PASS lef build/handoff/design/wfu.lef: VDD and VSS are M9 pins under all 6 bump pads
   PASS sdc build/handoff/design/wfu_func.sdc: 1561 commands, none reads a file, the environment or an absolute path
   PASS sdc build/handoff/design/wfu_shift.sdc: 1560 commands, none reads a file, the environment or an absolute path
   commit 26122186a381 (dirty, 1 changed or untracked paths), sign-off run wfu 1.6d PASS of 2026-12-21T14:59:37Z
   PASS handoff: 49 files in build/handoff, listed in build/handoff/MANIFEST.tsv
   PASS sdc read build/handoff/design/wfu_func.sdc at SS: clocks clk hclk, with the hand-off netlist and the kit's Liberty alone

The tree was dirty only by ``runs/signoff.csv``, which the first step's
``--record`` rewrote and which is committed with this record.

Figures
-------

The release run's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
   * - setup WNS at SS, func
     - +32.5 ps
   * - hold WNS at FF, func and shift
     - +8.8 ps
   * - setup WNS at SS, shift
     - +371.5 ps
   * - mean clk latency at SS, skew (sign-off, derated)
     - 204.7 ps, 26.2 ps
   * - clock slew at TT, port skew
     - 30.1 ps, 13.1 ps
   * - power of the virus run, of it register files
     - 61.5 mW, 51.1 mW
   * - IR drop (worst rail)
     - 1.95% (13.6 mV) at the virus power
   * - synthesized cells, placed cells
     - 44,048, 49,157
   * - cell area, utilization
     - 7,090 um2, 56.3%
   * - core, die
     - 152.28 x 101.52 um, 156.6 x 105.84 um (16,575 um2)
   * - signal wire, vias, router markers
     - 338,127 um, 536,237, 0
   * - coverage: lines, branches
     - 99.1%, 98.2%
   * - mutants caught, control mutants caught
     - 100%, 100% (30 of 30 and 20 of 20)
   * - merge rates, issue rate
     - 1.000, 1.000, 1.000
   * - fresh-PC merge rates
     - 0.924, 0.937

