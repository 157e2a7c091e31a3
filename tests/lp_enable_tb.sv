`timescale 1ns/1ps

// Clock-enable test of the low-power part. It sees the clock gates through a probe bound to the
// clock-gate cell, which finds its gate by its own instance name, so the same test builds on the
// part's RTL and on a flattened copy of it whose instance names keep the RTL's path (the
// sign-off's mutant and coverage runs build the extra bench that way). With LP_ENABLE_RTL
// defined it also reaches into the RTL hierarchy: the pools' live flags and a marker deposited
// into a closed stage node's position register. Those parts build on the RTL only.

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

  // position just after the first text in a name, or -1 when the text is not there
  function automatic int after(string name, string text);
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text) return i + text.len();
    end
    return -1;
  endfunction

  // decimal index after a text in a name, or -1 when the text or the digits are not there
  function automatic int index_after(string name, string text);
    int value;
    int j;
    j = after(name, text);
    if (j < 0 || j >= name.len() || name[j] < "0" || name[j] > "9") return -1;
    value = 0;
    for (; j < name.len() && name[j] >= "0" && name[j] <= "9"; j++) value = value * 10 + int'(name[j] - "0");
    return value;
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
    if (lp_gate_pkg::after(name, "u_selector.u_root_clock_gate.") >= 0) begin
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

  // ticks from an allocation to the pool's turn to urgent at the reset age limit
  localparam int URGENT_TICKS = 32;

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

  // Loads that one commit or allocation adds. A commit opens the candidate register and one
  // stage per level along the path it takes, in the next cycle that path's level-2 stage for
  // its change above and the committed pool's level-2 and level-4 stages, and every register
  // above them a cycle later in turn: 5 + 4 + 3 + 2 loads on the path taken and 1 + 2 + 2 on
  // the committed pool's own, the last DEPTH cycles after the commit. An allocated pool opens
  // its level-2 stage when it arrives, when the parent takes it and for the change above, and
  // every register above four times, the last DEPTH + 2 cycles after the allocation.
  localparam int COMMIT_LOADS = 19;
  localparam int ALLOCATION_LOADS = 15;
  localparam int COMMIT_SETTLE = DEPTH;
  localparam int ALLOCATION_SETTLE = DEPTH + 2;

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
  assign stage_gate = lp_gate_pkg::stage_gate;
  assign entry_gate = lp_gate_pkg::entry_gate;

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

  // the gates of the cycle before a window, for the loads in its first cycle, and every pool
  // load since time zero, for the pools' ages
  logic [POOLS-1:0] pool_before;
  logic [1:63]      stage_before;
  logic [POOLS-1:0] pool_last = '0;
  logic [1:63]      stage_last = '0;
  logic [POOLS-1:0] pool_history [$];
  int               history_start;

  always @(posedge clk) begin
    if (pool_history.size() == 0) history_start = cycle;
    pool_history.push_back(pool_gate);
    if (watching) begin
      if (pool_log.size() == 0) begin
        window_start = cycle;
        pool_before = pool_last;
        stage_before = stage_last;
      end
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
    pool_last = pool_gate;
    stage_last = stage_gate;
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

  // the register that takes a stage's pool, the candidate register for level 6
  function automatic int parent_of(int n);
    return n < 4 ? 1 : n / 4;
  endfunction

  // A pool of a level-2 stage, or a stage register below any other, loaded. A level-4 stage
  // reads its pools' keys through the level-2 stages, so a pool load below it counts as well.
  function automatic bit below_loaded(int n, logic [POOLS-1:0] pools, logic [1:63] stages);
    if (n == 1) return stages[2] || stages[3];
    if (stages_to(n) == 1) return covers(n, pools);
    if (stages_to(n) == 2 && covers(n, pools)) return 1'b1;
    return stages[4 * n] || stages[4 * n + 1] || stages[4 * n + 2] || stages[4 * n + 3];
  endfunction

  // A tick's pool loads open a level-2 stage one cycle after the tick, and a register n stages
  // up from the pools both n - 1 and n cycles after it, since a level-4 stage also loads with
  // its level-2 stages.
  function automatic bit tick_opens(int n, int offset);
    return offset == stages_to(n) || stages_to(n) > 1 && offset == stages_to(n) - 1;
  endfunction

  function automatic int tick_loads(int n);
    int count = 0;
    for (int k = 1; k <= DEPTH; k++) count += int'(tick_opens(n, k));
    return count;
  endfunction

  // stage nodes over some pools, counted by register stages up to them
  function automatic int nodes_over(int stages, logic [POOLS-1:0] pools);
    int count = 0;
    for (int n = 2; n < 64; n++) count += int'(is_stage(n) && stages_to(n) == stages && covers(n, pools));
    return count;
  endfunction

  function automatic string kind_name(int kind);
    return kind == COMMIT ? "commit" : kind == ALLOCATION ? "allocation" : "idle";
  endfunction

  // Pools that turn urgent at each tick, from each pool's loads. A live pool loads at every
  // tick, so a load outside a tick, or at a tick while the pool is not live, is an allocation
  // when the pool loads again by the next tick and a commit otherwise.
  logic [POOLS-1:0] turning [int];

  function automatic bit loads_by_next_tick(int p, int i);
    for (int j = i + 1; j < pool_history.size(); j++) begin
      if (pool_history[j][p] || phase(history_start + j) == 0) return pool_history[j][p];
    end
    return 1'b1;
  endfunction

  task automatic find_turns();
    int age [POOLS];
    bit alive [POOLS];
    int at;
    turning.delete();
    for (int p = 0; p < POOLS; p++) begin
      age[p] = 0;
      alive[p] = 1'b0;
    end
    for (int i = 0; i < pool_history.size(); i++) begin
      at = history_start + i;
      for (int p = 0; p < POOLS; p++) begin
        if (pool_history[i][p]) begin
          if (alive[p] && phase(at) == 0) begin
            age[p]++;
            if (age[p] == URGENT_TICKS) begin
              if (!turning.exists(at)) turning[at] = '0;
              turning[at][p] = 1'b1;
            end
          end else begin
            age[p] = 0;
          end
          alive[p] = loads_by_next_tick(p, i);
        end
      end
    end
  endtask

  // Every load of a stage or the candidate register needs one of its enable terms, judged
  // from the gates of its own cycle and of the cycle before:
  //   below    a stage register below it, or a pool below a level-2 or level-4 stage, loaded
  //            in the cycle before
  //   urgency  the cycle after a tick at which a pool below it turns urgent (not level 2,
  //            which holds no key)
  //   commit   the candidate register in the commit cycle
  //   take     its parent loads in the same cycle and takes its pool: along one path in the
  //            commit cycle, once on the path of an allocated pool, and once a tick on the path
  //            of a pool that turns urgent and may pass the pool held above it
  //   kept     its parent gives up its own pool for a lesser key in the same cycle
  //   lost     the candidate register, in a cycle in which a level-6 stage gives its pool up
  //   above    a level-2 stage in the cycle after its pool was taken or it kept one
  // The committed pool's own load opens its level-2 stage in the cycle of that stage's change
  // above. An allocated pool has a higher PC than every live pool and is not urgent, so it
  // climbs only into empty stages and gives nothing up.
  // Pools load only at ticks while live, and the pool of a commit or an allocation once more.
  //
  // Bounds on the totals: a tick opens each level-2 stage over a live pool once and every
  // register above twice. A pool that turns urgent adds one load of a level-6 stage holding it
  // and one of the candidate register, for its own urgency or the spare's or as the echo of
  // the level-6 load. A level-4 stage holding it loads for the pools below it in that cycle
  // anyway. In one tick that makes at most one load of each level-6 stage over such pools and
  // two of the candidate register. In an idle window a register keeps its pool unless it takes
  // another, so the pools of the level-6 stages, the candidate and the spare turn urgent once
  // each at most. A take, kept pool or lost pool after a turn to urgent adds at most seven
  // stage and three candidate loads (its own, the level-2 change above after it, their echoes,
  // and the moved pool's turn to urgent).
  int judged_from;
  int ticks;
  int pool_loads;
  int stage_loads;
  int root_loads;
  int entry_loads;

  task automatic judge(logic [POOLS-1:0] live, int judged_ticks, int kind = IDLE, int event_pool = -1);
    int first;
    int last;
    int offset;
    int event_at;
    int settle;
    int outside_loads;
    int parent;
    int turned;
    int stage_urgency;
    int root_urgency;
    int moved;
    int echoes;
    int stage_bound;
    int root_bound;
    int event_bound;
    bit cause;
    bit may_take;
    logic [POOLS-1:0] others;
    logic [POOLS-1:0] single;
    logic [POOLS-1:0] rising;
    logic [POOLS-1:0] prior_pools;
    logic [1:63]      prior_stages;
    logic [1:63]      open;
    logic [1:63]      took;
    logic [1:63]      took_before;
    logic [1:63]      kept;
    logic [1:63]      kept_before;
    logic [1:63]      child_taken;
    logic [1:63]      gives;
    logic [1:63]      allocation_held;
    logic [1:63]      allocation_taken;
    logic [1:63]      climb_taken;

    find_turns();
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

    outside_loads = 0;
    ticks = 0;
    pool_loads = 0;
    stage_loads = 0;
    root_loads = 0;
    entry_loads = 0;
    turned = 0;
    stage_urgency = 0;
    root_urgency = 0;
    moved = 0;
    took = '0;
    kept = '0;
    allocation_held = '0;
    allocation_taken = '0;
    climb_taken = '0;

    for (int i = first; i < last; i++) begin
      when = window_start + i;
      offset = phase(when);
      prior_pools = i == 0 ? pool_before : pool_log[i - 1];
      prior_stages = i == 0 ? stage_before : stage_log[i - 1];
      rising = turning.exists(when - offset) ? turning[when - offset] : '0;
      took_before = took;
      kept_before = kept;
      took = '0;
      kept = '0;
      child_taken = '0;
      gives = '0;
      open = '0;
      if (offset == 0) begin
        ticks++;
        climb_taken = '0;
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

      // below, urgency, commit, take and above, from the root down
      for (int n = 1; n < 64; n++) begin
        if (!stage_log[i][n]) continue;
        if (n == 1) root_loads++;
        else stage_loads++;
        if (!is_stage(n)) begin
          report($sformatf("node %0d has no stage register", n));
          continue;
        end
        if (!covers(n, live)) begin
          report($sformatf("%s loads with no live pool below it", name_of(n)));
          continue;
        end

        parent = parent_of(n);
        may_take = 1'b0;
        if (n > 1 && stage_log[i][parent]) begin
          if (kind == COMMIT && i == event_at) may_take = 1'b1;
          if (kind == ALLOCATION && allocation_held[n] && !allocation_taken[n]) begin
            may_take = 1'b1;
            allocation_taken[n] = 1'b1;
          end
          if (offset >= 2 && offset <= DEPTH && covers(n, rising) && !climb_taken[n]) begin
            may_take = 1'b1;
            climb_taken[n] = 1'b1;
            gives[parent] = 1'b1;
          end
          if (may_take) took[parent] = 1'b1;
        end

        if (below_loaded(n, prior_pools, prior_stages)) begin
          cause = 1'b1;
        end else if ((n == 1 || stages_to(n) > 1) && offset == 1 && covers(n, rising)) begin
          cause = 1'b1;
        end else if (n == 1 && kind == COMMIT && i == event_at) begin
          cause = 1'b1;
        end else if (may_take && !child_taken[parent]) begin
          child_taken[parent] = 1'b1;
          if (!(kind == COMMIT && i == event_at || kind == ALLOCATION && covers(n, single))) moved++;
          cause = 1'b1;
        end else if (stages_to(n) == 1 && kept_before[n]) begin
          cause = 1'b1;
        end else if (stages_to(n) == 1 && took_before[parent] && prior_stages[n]) begin
          took_before[parent] = 1'b0;
          cause = 1'b1;
        end else begin
          cause = 1'b0;
          open[n] = 1'b1;
        end

        // a stage on the allocated pool's path may hold it from its first load after it
        if (kind == ALLOCATION && covers(n, single) && event_at >= 0 && i > event_at) allocation_held[n] = 1'b1;
      end

      // kept or lost, once for each stage that gave its pool up
      for (int n = 1; n < 64; n++) begin
        if (!open[n]) continue;
        cause = 1'b0;
        for (int giver = 2; giver < 4 && n == 1 && !cause; giver++) begin
          cause = gives[giver];
          gives[giver] = 1'b0;
        end
        if (n > 1 && gives[parent_of(n)]) begin
          cause = 1'b1;
          gives[parent_of(n)] = 1'b0;
        end
        if (cause) begin
          moved++;
          if (stages_to(n) == 1) kept[n] = 1'b1;
        end else begin
          report($sformatf("%s loads %0d cycles after a tick for none of its enable terms", name_of(n), offset));
        end
      end

      entry_loads += $countones(entry_log[i]);
      if (entry_log[i] != '0 && kind != ALLOCATION) report($sformatf("intake entries %b load with no outcome offered", entry_log[i]));
    end
    when = -1;

    if (judged_ticks > 0 && ticks != judged_ticks) report($sformatf("%0d ticks judged, %0d expected", ticks, judged_ticks));

    // urgency allowance of the ticks whose loads reach into the window
    for (int i = first - DEPTH; i < last; i++) begin
      if (phase(window_start + i) != 0 || !turning.exists(window_start + i)) continue;
      rising = turning[window_start + i];
      turned += $countones(rising);
      stage_urgency += nodes_over(3, rising);
      root_urgency += $countones(rising) < 2 ? $countones(rising) : 2;
    end

    if (kind == IDLE) begin
      if (stage_urgency > nodes_over(3, live)) stage_urgency = nodes_over(3, live);
      if (root_urgency > nodes_over(3, live) + 2) root_urgency = nodes_over(3, live) + 2;
      stage_bound = stage_urgency + 7 * moved;
      for (int n = 2; n < 64; n++) begin
        if (is_stage(n) && covers(n, live)) stage_bound += tick_loads(n) * ticks;
      end
      root_bound = tick_loads(1) * ticks + root_urgency + 3 * moved;
      if (stage_loads > stage_bound) report("more stage loads than the stage nodes over live pools and the ticks allow");
      if (root_loads > root_bound) report("more candidate loads than ticks allow");
      $display("lp-enable: window of %0d ticks from the tick in cycle %0d, %0d pools live under %0d of %0d stage nodes, %0d turn urgent",
               ticks, judged_from, $countones(live), stage_nodes_over(live), stage_nodes(), turned);
      $display("lp-enable: loads pools %0d (bound %0d), stage nodes %0d (bound %0d), candidate %0d (bound %0d), intake entries %0d (bound 0)",
               pool_loads, $countones(live) * ticks, stage_loads, stage_bound, root_loads, root_bound, entry_loads);
    end else begin
      // the ticks' own loads that reach into the window, from the pools live at each tick
      echoes = 0;
      for (int i = first - DEPTH; i < last; i++) begin
        if (phase(window_start + i) != 0) continue;
        others = live;
        if (kind == COMMIT && i >= event_at || kind == ALLOCATION && i <= event_at) others[event_pool] = 1'b0;
        for (int n = 1; n < 64; n++) begin
          for (int k = 1; k <= DEPTH; k++) begin
            if (is_stage(n) && covers(n, others) && tick_opens(n, k) && i + k >= first && i + k < last) echoes++;
          end
        end
      end
      event_bound = echoes + (kind == COMMIT ? COMMIT_LOADS : ALLOCATION_LOADS) + stage_urgency + root_urgency + 10 * moved;
      settle = kind == COMMIT ? COMMIT_SETTLE : ALLOCATION_SETTLE;
      if (event_pool < 0) begin
        report($sformatf("no pool known for the %s", kind_name(kind)));
      end else if (event_at < 0) begin
        report($sformatf("pool %0d never loads for its %s", event_pool, kind_name(kind)));
      end else if (event_at + settle >= last) begin
        report($sformatf("window ends within %0d cycles of the %s of pool %0d", settle, kind_name(kind), event_pool));
      end
      if (stage_loads + root_loads > event_bound) begin
        report($sformatf("%0d stage and candidate loads in the window of a %s, bound %0d", stage_loads + root_loads, kind_name(kind), event_bound));
      end
      if (kind == ALLOCATION && entry_loads > window_accepted) begin
        report($sformatf("%0d intake entry loads for %0d outcomes", entry_loads, window_accepted));
      end
      $display("lp-enable: %s of pool %0d in cycle %0d (%0d after a tick), %0d cycles, %0d ticks: pool loads outside ticks %0d (bound 1), stage and candidate loads %0d (bound %0d), intake entries %0d (bound %0d)",
               kind_name(kind), event_pool, event_at < 0 ? -1 : window_start + event_at,
               event_at < 0 ? -1 : phase(window_start + event_at), last - first, ticks, outside_loads,
               stage_loads + root_loads, event_bound, entry_loads, kind == ALLOCATION ? window_accepted : 0);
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

  // marker deposit into a level-2 stage node's position register, RTL only
`ifdef LP_ENABLE_RTL
  localparam bit RTL_PATHS = 1'b1;

  function automatic logic [1:0] stage_position(int n);
    case (n)
      42: return dut.u_selector.g_node[42].g_stage.local_q;
      43: return dut.u_selector.g_node[43].g_stage.local_q;
      default: return 'x;
    endcase
  endfunction

  task automatic set_stage_position(int n, logic [1:0] value);
    case (n)
      42: dut.u_selector.g_node[42].g_stage.local_q = value;
      43: dut.u_selector.g_node[43].g_stage.local_q = value;
      default: report($sformatf("no deposit path to stage node %0d", n));
    endcase
  endtask

  function automatic logic [POOLS-1:0] pools_live();
    return dut.pool_live;
  endfunction
`else
  localparam bit RTL_PATHS = 1'b0;

  function automatic logic [1:0] stage_position(int n);
    return 'x;
  endfunction

  task automatic set_stage_position(int n, logic [1:0] value);
    report($sformatf("no deposit path to stage node %0d without the RTL's hierarchy", n));
  endtask

  function automatic logic [POOLS-1:0] pools_live();
    return 'x;
  endfunction
`endif

  // Idle window with some pools live. A marked node must have no live pool below it, so it
  // keeps a marker put into its position register two tick periods before the end. An empty
  // level-2 stage loads position 0, so a register on the free-running clock loses the marker
  // at the next edge. The node's valid flag stays low, so no check sees the marker. Without the
  // RTL's hierarchy no marker is put in, and the window is judged by the gates alone.
  task automatic sparse_window(logic [POOLS-1:0] live, int marked);
    logic [1:0] saved;
    logic [1:0] marker;

    watching = 1'b1;
    if (marked > 0 && RTL_PATHS) begin
      if (covers(marked, live)) report($sformatf("stage node %0d has a live pool below it", marked));
      repeat ((SPARSE_TICKS - 1) * TICK_CYCLES) @(negedge clk);
      saved = stage_position(marked);
      marker = 2'b11;
      set_stage_position(marked, marker);
      #(CORE_HALF / 4);
      if (stage_position(marked) !== marker) report($sformatf("marker %h not in stage node %0d", marker, marked));
      repeat (2 * TICK_CYCLES) @(negedge clk);
    end else begin
      repeat ((SPARSE_TICKS + 1) * TICK_CYCLES) @(negedge clk);
    end
    watching = 1'b0;
    if (marked > 0 && RTL_PATHS) begin
      if (stage_position(marked) !== marker) begin
        report($sformatf("stage node %0d holds %h instead of marker %h while closed", marked, stage_position(marked), marker));
      end else begin
        $display("lp-enable: stage node %0d kept marker %h for %0d cycles while closed", marked, marker, 2 * TICK_CYCLES);
      end
      set_stage_position(marked, saved);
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
    string build_kind;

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
    // literals of unequal length in a ?: would be padded, so the string is set in branches
    if (RTL_PATHS) build_kind = "with the RTL's hierarchy";
    else build_kind = "by instance names only";
    $display("lp-enable: probes on %0d pool, %0d stage and candidate, %0d intake entry and %0d other clock gates, %s",
             lp_gate_pkg::pool_probes.sum(), lp_gate_pkg::stage_probes.sum(), lp_gate_pkg::entry_probes.sum(),
             lp_gate_pkg::other_probes, build_kind);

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
      $display("PASS lp-enable: every stage and candidate load has one of its enable terms, and every window keeps to its bounds");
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
