`timescale 1ns/1ps

// Clock-enable test of the low-power part. It sees the clock gates through a probe bound to the
// clock-gate cell, which finds its gate by its own instance name, so the same test builds on the
// part's RTL and on a flattened copy of it whose instance names keep the RTL's path (the
// sign-off's mutant and coverage runs build the extra bench that way). With LP_ENABLE_RTL
// defined it also reaches into the RTL hierarchy: the pools' live flags and a marker deposited
// into a closed stage node's key register. Those parts build on the RTL only.

// open clock gates, by enable or test enable, as the bound probes see them
package lp_gate_pkg;

  localparam int POOLS = 128;
  localparam int NODES = 64;
  localparam int ENTRIES = 2;

  logic [POOLS-1:0]   pool_gate = '0;
  logic [1:NODES-1]   stage_gate = '0;
  logic [ENTRIES-1:0] entry_gate = '0;

  // probes found for each gate, so that a gate that no probe finds fails the test
  int pool_probes [POOLS];
  int stage_probes [1:NODES-1];
  int entry_probes [ENTRIES];
  int other_probes;

  // decimal index in brackets after a text in a name, or -1 when the text is not there
  function automatic int index_after(string name, string text);
    int value;
    int digits;
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text) begin
        value = 0;
        digits = 0;
        for (int j = i + text.len(); j < name.len() && name[j] >= "0" && name[j] <= "9"; j++) begin
          value = value * 10 + int'(name[j] - "0");
          digits++;
        end
        return digits > 0 ? value : -1;
      end
    end
    return -1;
  endfunction

  function automatic bit has(string name, string text);
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

// bound into every clock-gate cell; kind 1 is a pool, 2 a stage node or the candidate register
// (node 1), 3 an intake entry, 0 any other gate
module lp_gate_probe (
  input logic ENA,
  input logic SE
);

  int kind = -1;
  int index = -1;

  task automatic update();
    case (kind)
      1: lp_gate_pkg::pool_gate[index] = ENA | SE;
      2: lp_gate_pkg::stage_gate[index] = ENA | SE;
      3: lp_gate_pkg::entry_gate[index] = ENA | SE;
      default: ;
    endcase
  endtask

  initial begin
    string name;
    int n;
    name = $sformatf("%m");
    kind = 0;
    if (lp_gate_pkg::has(name, "u_selector.u_root_clock_gate.")) begin
      kind = 2;
      index = 1;
    end else begin
      n = lp_gate_pkg::index_after(name, "u_selector.g_node[");
      if (n >= 2 && n < lp_gate_pkg::NODES) begin
        kind = 2;
        index = n;
      end
      n = lp_gate_pkg::index_after(name, "u_pool_array.g_pool[");
      if (n >= 0 && n < lp_gate_pkg::POOLS) begin
        kind = 1;
        index = n;
      end
      n = lp_gate_pkg::index_after(name, "u_intake.g_entry[");
      if (n >= 0 && n < lp_gate_pkg::ENTRIES) begin
        kind = 3;
        index = n;
      end
    end
    case (kind)
      1: lp_gate_pkg::pool_probes[index]++;
      2: lp_gate_pkg::stage_probes[index]++;
      3: lp_gate_pkg::entry_probes[index]++;
      default: lp_gate_pkg::other_probes++;
    endcase
    update();
  end

  always @(ENA or SE) update();

endmodule

module lp_enable_tb;

  localparam realtime CORE_HALF = 0.5555;
  localparam realtime FABRIC_HALF = 1.25;
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int POOLS = WAYS * SETS;
  localparam int CREDITS = 8;
  localparam int RESET_CYCLES = 16;

  // tick period and register stages from the pools to the candidate
  localparam int TICK_CYCLES = 16;
  localparam int DEPTH = 4;

  localparam int STAGE_LEVELS [3] = '{2, 4, 6};

  // 80 ticks pass the turn to urgent at the reset limit of 32 ticks and the age's saturation at 63
  localparam int WINDOW_TICKS = 80;

  // pools left live in the second window, spread over both halves of the tree
  localparam int SPARSE_LIVE [5] = '{3, 44, 77, 90, 121};
  localparam int SPARSE_POOLS = 5;
  localparam int SPARSE_TICKS = 16;

  // sets filled in all four ways for the last two windows, one pool in every even group of four
  // pools and then one in every odd group, so that every level-2 node has both neighbours live
  // while it has no live pool itself
  localparam int EVEN_SETS [4] = '{0, 8, 16, 24};
  localparam int ODD_SETS [4] = '{4, 12, 20, 28};

  // closed level-2 nodes that hold a marker in those windows, each the high child or a low child
  // with a live sibling, so that its parent's pick does not see the marker
  localparam int EVEN_MARKED = 43;
  localparam int ODD_MARKED = 42;

  localparam int EVENT_LEAD = 2;
  localparam int EVENT_SETTLE = 12;

  localparam int IDLE = 0;
  localparam int COMMIT = 1;
  localparam int ALLOCATION = 2;

  localparam int SETTLE_CYCLES = 2 * TICK_CYCLES;
  localparam int TIMEOUT_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         br_valid = 1'b0;
  logic         br_ready;
  logic [5:0]   br_slot = '0;
  logic [31:0]  br_active = '0;
  logic [31:0]  br_taken = '0;
  logic [29:0]  br_taken_pc = '0;
  logic [29:0]  br_not_taken_pc = '0;
  logic         iss_valid;
  logic [29:0]  iss_pc;
  logic [31:0]  iss_mask;
  logic [191:0] iss_slots;
  logic         iss_credit = 1'b0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  // credits are withheld, so the unit commits CREDITS warps and then holds
  wfu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .br_valid        (br_valid),
    .br_ready        (br_ready),
    .br_slot         (br_slot),
    .br_active       (br_active),
    .br_taken        (br_taken),
    .br_taken_pc     (br_taken_pc),
    .br_not_taken_pc (br_not_taken_pc),
    .iss_valid       (iss_valid),
    .iss_pc          (iss_pc),
    .iss_mask        (iss_mask),
    .iss_slots       (iss_slots),
    .iss_credit      (iss_credit),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #(CORE_HALF) clk = !clk;
  always #(FABRIC_HALF) hclk = !hclk;

  // open clock gates, by enable or test enable
  bind ICGx4_ASAP7_75t_L lp_gate_probe u_lp_gate_probe (.ENA(ENA), .SE(SE));

  logic [POOLS-1:0] pool_gate;
  logic [1:63]      stage_gate;
  logic [1:0]       entry_gate;

  assign pool_gate = lp_gate_pkg::pool_gate;
  assign entry_gate = lp_gate_pkg::entry_gate;

  for (genvar n = 1; n < 64; n++) begin : g_stage_probe
    assign stage_gate[n] = lp_gate_pkg::stage_gate[n];
  end

  function automatic bit is_stage(int n);
    int level;
    level = 8 - $clog2(n + 1);
    return n == 1 || level inside {STAGE_LEVELS[0], STAGE_LEVELS[1], STAGE_LEVELS[2]};
  endfunction

  function automatic string name_of(int n);
    return n == 1 ? "candidate register" : $sformatf("stage node %0d", n);
  endfunction

  function automatic int stage_nodes();
    int count = 0;
    for (int n = 2; n < 64; n++) count += int'(is_stage(n));
    return count;
  endfunction

  // pool p is leaf 128 + p of the heap-ordered tree
  function automatic bit covers(int n, logic [POOLS-1:0] live);
    int level;
    level = 8 - $clog2(n + 1);
    for (int p = 0; p < POOLS; p++) begin
      if (live[p] && (128 + p) >> level == n) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int stage_nodes_over(logic [POOLS-1:0] live);
    int count = 0;
    for (int n = 2; n < 64; n++) count += int'(is_stage(n) && covers(n, live));
    return count;
  endfunction

  // directory hash
  function automatic int set_of(logic [29:0] pc);
    logic [9:0] fold;
    logic [9:0] mixed;
    fold = pc[9:0] ^ pc[19:10] ^ pc[29:20];
    mixed = 10'(fold * 10'd677);
    return (int'(mixed) * SETS) >> 10;
  endfunction

  int cycle;
  int accepted;
  int issued;
  int errors;

  int when = -1;

  task automatic report(string what);
    errors++;
    if (errors <= 20) begin
      $display("lp-enable: cycle %0d: %s", when < 0 ? cycle : when, what);
    end
  endtask

  int entry_writes;

  always @(posedge clk) begin
    cycle++;
    if (br_valid && br_ready) accepted++;
    if (iss_valid) issued++;
    entry_writes += $countones(entry_gate);
  end

  // one uniform outcome of all lanes, offered from a falling edge until taken
  task automatic offer(logic [29:0] pc, logic [5:0] slot);
    @(negedge clk);
    br_valid = 1'b1;
    br_slot = slot;
    br_active = '1;
    br_taken = '1;
    br_taken_pc = pc;
    br_not_taken_pc = pc;
    while (!br_ready) @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    br_valid = 1'b0;
  endtask

  // windows are logged and judged afterwards, since the tick's phase comes from the port
  // (br_ready falls two cycles after the tick in which the first pool turns urgent)
  logic             watching = 1'b0;
  int               window_kind = IDLE;
  int               window_start;
  int               window_accepted;
  int               action_index;
  int               urgent_cycle = -1;
  logic [29:0]      window_issues [$];
  logic [POOLS-1:0] pool_log [$];
  logic [1:63]      stage_log [$];
  logic [1:0]       entry_log [$];

  always @(posedge clk) begin
    if (watching) begin
      if (pool_log.size() == 0) window_start = cycle;
      pool_log.push_back(pool_gate);
      stage_log.push_back(stage_gate);
      entry_log.push_back(entry_gate);
      if (!br_ready && urgent_cycle < 0) urgent_cycle = cycle;
      if (iss_valid) begin
        window_issues.push_back(iss_pc);
        if (window_kind != COMMIT) report("issue in an idle window");
      end
      if (br_valid && window_kind != ALLOCATION) report("outcome offered in an idle window");
      if (br_valid && br_ready) window_accepted++;
    end
  end

  int tick_cycle = -1;

  function automatic int phase(int at);
    return ((at - tick_cycle) % TICK_CYCLES + TICK_CYCLES) % TICK_CYCLES;
  endfunction

  // register stages from a pool up to node n, the node's own included
  function automatic int stages_to(int n);
    int level;
    level = 8 - $clog2(n + 1);
    if (n == 1) return DEPTH;
    return int'(level >= STAGE_LEVELS[0]) + int'(level >= STAGE_LEVELS[1]) + int'(level >= STAGE_LEVELS[2]);
  endfunction

  function automatic string kind_name(int kind);
    return kind == COMMIT ? "commit" : kind == ALLOCATION ? "allocation" : "idle";
  endfunction

  // In every tick period only live pools may load, and only in the tick cycle, and a stage
  // register with a live pool below it at most once in the DEPTH cycles after it. In a window
  // with one commit or allocation the pool it names may load once more, and a stage register
  // above that pool in the cycles from that load to the load's arrival at its own stage.
  int judged_from;
  int ticks;
  int pool_loads;
  int stage_loads;
  int root_loads;
  int entry_loads;
  int period_loads [1:63];

  task automatic judge(logic [POOLS-1:0] live, int judged_ticks, int kind = IDLE, int event_pool = -1);
    int first;
    int last;
    int offset;
    int event_at;
    int event_loads;
    int event_bound;
    int outside_loads;
    int ancestors;
    logic [POOLS-1:0] others;
    logic [POOLS-1:0] single;

    if (judged_ticks > 0) begin
      first = ((tick_cycle - window_start) % TICK_CYCLES + TICK_CYCLES) % TICK_CYCLES;
      last = first + judged_ticks * TICK_CYCLES;
    end else begin
      first = 0;
      last = pool_log.size();
    end
    if (last > pool_log.size()) last = pool_log.size();
    judged_from = window_start + first;
    single = '0;
    if (event_pool >= 0) single[event_pool] = 1'b1;

    // an allocated pool loads first for its allocation, a committed one last for its commit
    event_at = -1;
    for (int i = action_index; i < last && event_pool >= 0; i++) begin
      if (pool_log[i][event_pool] && (event_at < 0 || kind == COMMIT)) event_at = i;
    end

    event_loads = 0;
    outside_loads = 0;
    ticks = 0;
    pool_loads = 0;
    stage_loads = 0;
    root_loads = 0;
    entry_loads = 0;
    for (int n = 1; n < 64; n++) period_loads[n] = 0;

    for (int i = first; i < last; i++) begin
      when = window_start + i;
      offset = phase(when);
      if (offset == 0) begin
        ticks++;
        for (int n = 1; n < 64; n++) period_loads[n] = 0;
      end

      pool_loads += $countones(pool_log[i]);
      if (offset != 0) outside_loads += $countones(pool_log[i]);
      others = pool_log[i];
      if (i == event_at) others[event_pool] = 1'b0;
      if (offset != 0 && others != '0) begin
        report($sformatf("pools %h load %0d cycles after a tick", others, offset));
      end else if ((others & ~live) != '0) begin
        report($sformatf("pools %h load but are not live", others & ~live));
      end

      for (int n = 1; n < 64; n++) begin
        if (stage_log[i][n]) begin
          if (n == 1) root_loads++;
          else stage_loads++;
          if (!is_stage(n)) begin
            report($sformatf("node %0d has no stage register", n));
          end else if (event_at >= 0 && i >= event_at && i - event_at <= stages_to(n) && covers(n, single)) begin
            event_loads++;
          end else if (covers(n, live) && offset != 0 && offset <= DEPTH && period_loads[n] == 0) begin
            period_loads[n]++;
          end else if (!covers(n, live)) begin
            report($sformatf("%s loads with no live pool below it", name_of(n)));
          end else if (offset == 0 || offset > DEPTH) begin
            report($sformatf("%s loads %0d cycles after a tick", name_of(n), offset));
          end else begin
            report($sformatf("%s loads again %0d cycles after a tick", name_of(n), offset));
          end
        end
      end

      entry_loads += $countones(entry_log[i]);
      if (entry_log[i] != '0 && kind != ALLOCATION) report($sformatf("intake entries %b load with no outcome offered", entry_log[i]));
    end
    when = -1;

    if (judged_ticks > 0 && ticks != judged_ticks) report($sformatf("%0d ticks judged, %0d expected", ticks, judged_ticks));

    if (kind == IDLE) begin
      if (stage_loads > stage_nodes_over(live) * ticks) report("more stage loads than stage nodes over live pools and ticks");
      if (root_loads > ticks) report("more candidate loads than ticks");
      $display("lp-enable: window of %0d ticks from the tick in cycle %0d, %0d pools live under %0d of %0d stage nodes",
               ticks, judged_from, $countones(live), stage_nodes_over(live), stage_nodes());
      $display("lp-enable: loads pools %0d (bound %0d), stage nodes %0d (bound %0d), candidate %0d (bound %0d), intake entries %0d (bound 0)",
               pool_loads, $countones(live) * ticks, stage_loads, stage_nodes_over(live) * ticks, root_loads, ticks, entry_loads);
    end else begin
      ancestors = 0;
      event_bound = 0;
      for (int n = 1; n < 64; n++) begin
        if (is_stage(n) && covers(n, single)) begin
          ancestors++;
          event_bound += stages_to(n) + 1;
        end
      end
      if (event_pool < 0) begin
        report($sformatf("no pool known for the %s", kind_name(kind)));
      end else if (event_at < 0) begin
        report($sformatf("pool %0d never loads for its %s", event_pool, kind_name(kind)));
      end else if (event_at + DEPTH >= last) begin
        report($sformatf("window ends within %0d cycles of the %s of pool %0d", DEPTH, kind_name(kind), event_pool));
      end
      if (kind == ALLOCATION && entry_loads > window_accepted) begin
        report($sformatf("%0d intake entry loads for %0d outcomes", entry_loads, window_accepted));
      end
      $display("lp-enable: %s of pool %0d in cycle %0d (%0d after a tick), %0d cycles, %0d ticks: pool loads outside ticks %0d (bound 1), loads above the pool %0d of %0d stage registers (bound %0d), intake entries %0d (bound %0d)",
               kind_name(kind), event_pool, event_at < 0 ? -1 : window_start + event_at,
               event_at < 0 ? -1 : phase(window_start + event_at), last - first, ticks, outside_loads, event_loads,
               ancestors, event_bound, entry_loads, kind == ALLOCATION ? window_accepted : 0);
    end

    pool_log.delete();
    stage_log.delete();
    entry_log.delete();
  endtask

  // receiver that returns one credit at a time, a cycle after each issue
  int returned;

  task automatic return_credits(int count);
    for (int k = 0; k < count; k++) begin
      int issued_before;
      issued_before = issued;
      @(negedge clk);
      iss_credit = 1'b1;
      @(negedge clk);
      iss_credit = 1'b0;
      returned++;
      while (issued == issued_before && cycle < TIMEOUT_CYCLES) @(negedge clk);
    end
  endtask

  bit issued_pc [logic [29:0]];
  int pool_of_pc [logic [29:0]];

  always @(posedge clk) begin
    if (iss_valid) issued_pc[iss_pc] = 1'b1;
  end

  // one commit or one allocation in a window of its own
  task automatic event_window(int kind, logic [POOLS-1:0] live, logic [29:0] pc, int expected, output int pool);
    window_kind = kind;
    window_accepted = 0;
    window_issues.delete();
    watching = 1'b1;
    repeat (EVENT_LEAD) @(negedge clk);
    action_index = pool_log.size();
    if (kind == COMMIT) return_credits(1);
    else offer(pc, 6'(expected));
    repeat (EVENT_SETTLE) @(negedge clk);
    watching = 1'b0;
    window_kind = IDLE;

    pool = expected;
    if (kind == COMMIT) begin
      if (window_issues.size() != 1) report($sformatf("%0d issues for one returned credit", window_issues.size()));
      else if (!pool_of_pc.exists(window_issues[0])) report($sformatf("issue of unknown PC %h", window_issues[0]));
      else pool = pool_of_pc[window_issues[0]];
    end else if (window_accepted != 1) begin
      report($sformatf("%0d outcomes accepted for one offered", window_accepted));
    end
    if (pool >= 0) live[pool] = 1'b1;
    judge(live, 0, kind, pool);
  endtask

  // marker deposit into a stage node's key register, RTL only
`ifdef LP_ENABLE_RTL
  localparam bit RTL_PATHS = 1'b1;

  function automatic logic [wfu_pkg::KEY_W-1:0] stage_key(int n);
    case (n)
      42: return dut.u_selector.g_node[42].g_stage.key_q;
      43: return dut.u_selector.g_node[43].g_stage.key_q;
      default: return 'x;
    endcase
  endfunction

  task automatic set_stage_key(int n, logic [wfu_pkg::KEY_W-1:0] value);
    case (n)
      42: dut.u_selector.g_node[42].g_stage.key_q = value;
      43: dut.u_selector.g_node[43].g_stage.key_q = value;
      default: report($sformatf("no deposit path to stage node %0d", n));
    endcase
  endtask

  function automatic logic [POOLS-1:0] pools_live();
    return dut.pool_live;
  endfunction
`else
  localparam bit RTL_PATHS = 1'b0;

  function automatic logic [wfu_pkg::KEY_W-1:0] stage_key(int n);
    return 'x;
  endfunction

  task automatic set_stage_key(int n, logic [wfu_pkg::KEY_W-1:0] value);
    report($sformatf("no deposit path to stage node %0d without the RTL's hierarchy", n));
  endtask

  function automatic logic [POOLS-1:0] pools_live();
    return 'x;
  endfunction
`endif

  // Idle window with some pools live. A marked node must have no live pool below it, so it
  // keeps a marker put into its key register two tick periods before the end, which a register
  // on the free-running clock would lose at the next edge. The marker breaks the node's own
  // skipped-load assertion, and the simulator turns off every assertion at once, so all of them
  // are off until the marker is taken out again. Without the RTL's hierarchy no marker is put in,
  // and the window is judged by the gates alone.
  task automatic sparse_window(logic [POOLS-1:0] live, int marked);
    logic [wfu_pkg::KEY_W-1:0] saved;
    logic [wfu_pkg::KEY_W-1:0] marker;

    watching = 1'b1;
    if (marked > 0 && RTL_PATHS) begin
      if (covers(marked, live)) report($sformatf("stage node %0d has a live pool below it", marked));
      repeat ((SPARSE_TICKS - 1) * TICK_CYCLES) @(negedge clk);
      saved = stage_key(marked);
      marker = ~saved;
      $assertoff;
      set_stage_key(marked, marker);
      #(CORE_HALF / 4);
      if (stage_key(marked) !== marker) report($sformatf("marker %h not in stage node %0d", marker, marked));
      repeat (2 * TICK_CYCLES) @(negedge clk);
    end else begin
      repeat ((SPARSE_TICKS + 1) * TICK_CYCLES) @(negedge clk);
    end
    watching = 1'b0;
    if (marked > 0 && RTL_PATHS) begin
      if (stage_key(marked) !== marker) begin
        report($sformatf("stage node %0d holds %h instead of marker %h while closed", marked, stage_key(marked), marker));
      end else begin
        $display("lp-enable: stage node %0d kept marker %h for %0d cycles while closed", marked, marker, 2 * TICK_CYCLES);
      end
      set_stage_key(marked, saved);
      $asserton;
    end
    if (tick_cycle >= 0) judge(live, SPARSE_TICKS);
    $write("lp-enable: pools left");
    for (int p = 0; p < POOLS; p++) if (live[p]) $write(" %0d", p);
    $write("\n");
  endtask

  // every way of four sets, an allocation in a window each
  task automatic fill_sets(int sets [4], ref logic [POOLS-1:0] live, ref logic [29:0] pc);
    int expected;
    int pool;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        while (set_of(pc) != sets[k]) pc++;
        expected = -1;
        for (int way = WAYS - 1; way >= 0; way--) begin
          if (!live[way * SETS + sets[k]]) expected = way * SETS + sets[k];
        end
        event_window(ALLOCATION, live, pc, expected, pool);
        pool_of_pc[pc] = pool;
        if (pool >= 0) live[pool] = 1'b1;
        pc++;
      end
    end
    if (RTL_PATHS && pools_live() != live) report($sformatf("pools live %h, %h expected from the allocations", pools_live(), live));
  endtask

  // single commits until no pool is live
  task automatic empty_pools(ref logic [POOLS-1:0] live);
    int pool;
    int left;
    left = $countones(live);
    for (int k = 0; k < left; k++) begin
      event_window(COMMIT, live, '0, -1, pool);
      if (pool >= 0) live[pool] = 1'b0;
    end
    if (RTL_PATHS && pools_live() != live) report($sformatf("pools live %h, %h expected from the issues", pools_live(), live));
  endtask

  initial begin
    int count [SETS];
    logic [29:0] fill_pc [POOLS];
    int fill_pool [POOLS];
    logic [POOLS-1:0] live;
    int filled;
    logic [29:0] pc;

    // both resets, asserted by an edge so that the core reset acts before the first clock
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES / 4) @(negedge hclk);
    hresetn = 1'b1;
    wait (cycle >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;

    // every gate of a pool, a stage node, the candidate register and an intake entry has
    // exactly one probe, and no node without a stage register has one
    for (int p = 0; p < POOLS; p++) begin
      if (lp_gate_pkg::pool_probes[p] != 1) report($sformatf("%0d probes on the gate of pool %0d", lp_gate_pkg::pool_probes[p], p));
    end
    for (int n = 1; n < 64; n++) begin
      if (lp_gate_pkg::stage_probes[n] != int'(is_stage(n))) begin
        report($sformatf("%0d probes on the gate of node %0d", lp_gate_pkg::stage_probes[n], n));
      end
    end
    for (int e = 0; e < 2; e++) begin
      if (lp_gate_pkg::entry_probes[e] != 1) report($sformatf("%0d probes on the gate of intake entry %0d", lp_gate_pkg::entry_probes[e], e));
    end
    if (RTL_PATHS) begin
      $display("lp-enable: probes on %0d pool, %0d stage and candidate, %0d intake entry and %0d other clock gates, with the RTL's hierarchy",
               POOLS, stage_nodes() + 1, 2, lp_gate_pkg::other_probes);
    end else begin
      $display("lp-enable: probes on %0d pool, %0d stage and candidate, %0d intake entry and %0d other clock gates, by instance names only",
               POOLS, stage_nodes() + 1, 2, lp_gate_pkg::other_probes);
    end

    // spend every credit on pools in distinct sets
    for (int s = 0; s < SETS; s++) count[s] = 0;
    pc = 30'h0100000;
    for (int k = 0; k < CREDITS; k++) begin
      while (count[set_of(pc)] != 0) pc++;
      count[set_of(pc)] = 1;
      offer(pc, 6'(k));
      pc++;
    end
    while (issued < CREDITS && cycle < TIMEOUT_CYCLES) @(negedge clk);
    repeat (TICK_CYCLES) @(negedge clk);
    if (issued != CREDITS) report($sformatf("%0d of %0d warps issued while credits lasted", issued, CREDITS));

    // four new PCs in every set, placed in ways 0 to 3 in turn, so that every pool is live
    // and no placement is a direct issue
    for (int s = 0; s < SETS; s++) count[s] = 0;
    pc = 30'h0200000;
    filled = 0;
    while (filled < POOLS) begin
      if (count[set_of(pc)] < WAYS) begin
        fill_pool[filled] = count[set_of(pc)] * SETS + set_of(pc);
        count[set_of(pc)]++;
        fill_pc[filled] = pc;
        filled++;
      end
      pc++;
    end

    // the pools that stay live in the second window get the highest PCs
    pc = 30'h3000000;
    for (int i = 0; i < POOLS; i++) begin
      if (fill_pool[i] inside {SPARSE_LIVE}) begin
        while (set_of(pc) != fill_pool[i] % SETS) pc++;
        fill_pc[i] = pc;
        pc++;
      end
    end

    for (int i = 0; i < POOLS; i++) begin
      pool_of_pc[fill_pc[i]] = fill_pool[i];
      offer(fill_pc[i], 6'(i));
    end

    repeat (SETTLE_CYCLES) @(negedge clk);
    if (accepted != CREDITS + POOLS) report($sformatf("%0d outcomes accepted, %0d offered", accepted, CREDITS + POOLS));
    if (RTL_PATHS && pools_live() != '1) report($sformatf("pools not live before the idle window: %h", ~pools_live()));
    if (!br_ready) report("br_ready low before the idle window");

    // idle window with every pool live, one period longer than judged
    watching = 1'b1;
    repeat ((WINDOW_TICKS + 1) * TICK_CYCLES) @(negedge clk);
    watching = 1'b0;
    if (urgent_cycle < 0) begin
      report("no pool turned urgent, so the tick is not known");
      pool_log.delete();
      stage_log.delete();
      entry_log.delete();
    end else begin
      tick_cycle = urgent_cycle - 2;
      $display("lp-enable: the first pool turns urgent in cycle %0d, br_ready is low from cycle %0d", tick_cycle, urgent_cycle);
      judge('1, WINDOW_TICKS);
    end

    // every pool is urgent now, so the returned credits issue the pools in the order of their PCs
    return_credits(POOLS - SPARSE_POOLS);
    repeat (SETTLE_CYCLES) @(negedge clk);
    live = '0;
    for (int i = 0; i < POOLS; i++) begin
      if (!issued_pc.exists(fill_pc[i])) live[fill_pool[i]] = 1'b1;
    end
    if (RTL_PATHS && pools_live() != live) report($sformatf("pools live %h, %h expected from the issues", pools_live(), live));
    for (int k = 0; k < SPARSE_POOLS; k++) begin
      if (!live[SPARSE_LIVE[k]]) report($sformatf("pool %0d issued, expected to stay live", SPARSE_LIVE[k]));
    end
    if ($countones(live) != SPARSE_POOLS) report($sformatf("%0d pools left, %0d expected", $countones(live), SPARSE_POOLS));

    // idle window with a few pools live
    sparse_window(live, 0);

    // pools in every even group, then in every odd group, each set up and emptied by single
    // allocations and commits
    empty_pools(live);
    pc = 30'h0400000;
    fill_sets(EVEN_SETS, live, pc);
    sparse_window(live, EVEN_MARKED);
    empty_pools(live);
    fill_sets(ODD_SETS, live, pc);
    sparse_window(live, ODD_MARKED);

    if (issued != CREDITS + returned) report($sformatf("%0d warps issued for %0d credits", issued, CREDITS + returned));
    if (entry_writes > accepted) report($sformatf("%0d intake entry loads for %0d outcomes", entry_writes, accepted));
    $display("lp-enable: %0d outcomes accepted, %0d intake entry loads, %0d warps issued, %0d credits returned",
             accepted, entry_writes, issued, returned);

    if (errors == 0) begin
      $display("PASS lp-enable: no load without a live pool below or outside the %0d cycles after each tick, commit or allocation", DEPTH);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL lp-enable: %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "lp-enable failed");
    end
  end

  initial begin
    wait (cycle >= TIMEOUT_CYCLES);
    $display("FAIL lp-enable: time-out after %0d cycles", cycle);
    $display("BENCH FAIL");
    $fatal(1, "lp-enable timed out");
  end

endmodule
