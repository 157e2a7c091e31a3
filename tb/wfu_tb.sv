`timescale 1ns/1ps

module wfu_tb;

  import wfu_ref_pkg::*;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real clk_period_ns = 1.111;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.73;
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  // design
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic br_valid = 1'b0;
  logic br_ready;
  logic [5:0] br_slot = '0;
  logic [31:0] br_active = '0;
  logic [31:0] br_taken = '0;
  logic [29:0] br_taken_pc = '0;
  logic [29:0] br_not_taken_pc = '0;
  logic iss_valid;
  logic [29:0] iss_pc;
  logic [31:0] iss_mask;
  logic [191:0] iss_slots;
  logic iss_credit = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic hready_block = 1'b0;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout & ~hready_block;

  wfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .br_valid(br_valid),
    .br_ready(br_ready),
    .br_slot(br_slot),
    .br_active(br_active),
    .br_taken(br_taken),
    .br_taken_pc(br_taken_pc),
    .br_not_taken_pc(br_not_taken_pc),
    .iss_valid(iss_valid),
    .iss_pc(iss_pc),
    .iss_mask(iss_mask),
    .iss_slots(iss_slots),
    .iss_credit(iss_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "random";
  int seed = 1;
  longint cycle = 0;
  longint hcycle = 0;
  longint watchdog_cycles = 200000;
  bit judge = 1'b0;
  bit ahb_judge = 1'b0;
  int edges_since_release = 0;
  bit reset_window = 1'b1;

  wfu_scoreboard board;
  wfu_credit_account account;
  wfu_random rng;
  wfu_pool_model model;
  count_t counts;
  bit stall_exact = 1'b1;
  bit trace = 1'b0;

  // configuration as built, from PARAMS
  int sets = SETS;
  int credits = CREDITS;
  int pools = POOLS;

  // intake driver
  typedef struct {
    slot_t slot;
    mask_t active;
    mask_t taken;
    pc_t taken_pc;
    pc_t not_taken_pc;
    int tag;
  } outcome_t;

  outcome_t offers[$];
  longint accepted_at[int];
  slot_t slot_of[int];
  int next_tag = 0;
  mask_t lane_busy[SLOTS];
  int slot_cursor = 0;
  longint parts_accepted = 0;
  longint outcomes_accepted = 0;
  longint last_accept = -1;

  // intake buffer model, for stretches without direct-issue waits, urgency or enable changes
  bit ready_model = 1'b0;
  bit ready_expected = 1'b1;
  int buffer_parts[$];
  longint buffer_accepted[$];
  longint first_stall = -1;

  // port records
  warp_t seen[$];
  bit collect = 1'b0;
  longint warps_issued = 0;
  longint last_issue = -1;
  int set_count[SETS_MAX];
  bit track_sets = 1'b0;
  int freed_sets[$];
  bit track_freed = 1'b0;

  // receiver
  typedef enum int {
    RX_PROMPT,
    RX_LATE,
    RX_INTERVAL,
    RX_SCHEDULED
  } rx_mode_t;

  rx_mode_t rx_mode = RX_PROMPT;
  int rx_keep = 0;
  int rx_delay_max = 0;
  int rx_interval = 1;
  longint rx_ready[$];
  longint rx_last_give = -100;
  longint credit_cycles[$];
  longint credit_plan[$];
  bit credit_in_reset = 1'b0;

  // core clock monitor, intake driver and receiver, in this order at every edge
  always @(posedge clk) begin
    longint now;
    bit accepted;
    warp_t w;
    bit give;
    now = cycle;

    // reset window
    if (!rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
    // the synchronized reset is active in the two cycles after rst_n rises
    reset_window = !rst_n || edges_since_release <= 2;
    if (judge && reset_window && (br_ready !== 1'b0 || iss_valid !== 1'b0)) begin
      fail($sformatf("cycle %0d: br_ready %b iss_valid %b during the core reset", now, br_ready, iss_valid));
    end
    if (judge && edges_since_release == 3 && br_ready !== 1'b1) begin
      fail($sformatf("cycle %0d: br_ready %b in the first cycle after the core reset", now, br_ready));
    end
    if (judge && !reset_window && ($isunknown(br_ready) || $isunknown(iss_valid))) begin
      fail($sformatf("cycle %0d: br_ready or iss_valid unknown", now));
    end

    // br_ready from the intake buffer model
    if (judge && ready_model && !reset_window && br_ready !== ready_expected) begin
      fail($sformatf("cycle %0d: br_ready %b, expected %b with %0d outcomes in the intake buffer",
                     now, br_ready, ready_expected, buffer_parts.size()));
    end
    if (buffer_parts.size() > 0 && buffer_accepted[0] < now) begin
      buffer_parts[0]--;
      if (buffer_parts[0] <= 0) begin
        void'(buffer_parts.pop_front());
        void'(buffer_accepted.pop_front());
      end
    end

    // intake
    accepted = judge && br_valid && br_ready === 1'b1;
    if (accepted) begin
      if (offers.size() == 0) begin
        fail($sformatf("cycle %0d: bench offer queue empty at a transfer", now));
      end else begin
        take_outcome(offers[0], now);
        buffer_parts.push_back(outcome_parts(offers[0]));
        buffer_accepted.push_back(now);
        void'(offers.pop_front());
      end
    end
    ready_expected = buffer_parts.size() <= 1;
    if (reset_window) begin
      buffer_parts.delete();
      buffer_accepted.delete();
    end
    if (judge && br_valid && br_ready !== 1'b1 && !reset_window) begin
      counts.intake_stall++;
      if (first_stall < 0) begin
        first_stall = now;
      end
    end
    if (judge && br_valid && edges_since_release >= 1 && edges_since_release <= 4) begin
      stall_exact = 1'b0;
    end

    // issue port
    if (judge && !reset_window && iss_valid === 1'b1) begin
      w.pc = iss_pc;
      w.mask = iss_mask;
      w.slots = iss_slots;
      w.cycle = now;
      take_warp(w);
    end else if (judge && !reset_window && (iss_pc !== '0 || iss_mask !== '0 || iss_slots !== '0)) begin
      fail($sformatf("cycle %0d: issue port not zero while iss_valid is low (pc %08h mask %08h)", now, iss_pc, iss_mask));
    end

    // receiver
    if (!rst_n) begin
      rx_ready.delete();
      account.reset();
      iss_credit <= credit_in_reset;
    end else begin
      if (iss_credit) begin
        if (trace) begin
          $display("cycle %0d: credit", now);
        end
        account.give_back();
        credit_cycles.push_back(now);
      end
      if (judge && !reset_window && iss_valid === 1'b1) begin
        account.receive(now);
        rx_ready.push_back(now + ((rx_mode == RX_LATE) ? rng.below(rx_delay_max + 1) : 0));
      end
      give = 1'b0;
      if (rx_ready.size() > rx_keep && rx_ready[0] <= now) begin
        case (rx_mode)
          RX_INTERVAL: give = now - rx_last_give >= rx_interval;
          RX_SCHEDULED: give = credit_plan.size() > 0 && credit_plan[0] == now + 1;
          default: give = 1'b1;
        endcase
      end
      if (rx_mode == RX_SCHEDULED) begin
        while (credit_plan.size() > 0 && credit_plan[0] <= now + 1) begin
          void'(credit_plan.pop_front());
        end
      end
      if (give) begin
        void'(rx_ready.pop_front());
        rx_last_give = now;
      end
      iss_credit <= give;
    end

    // present the next outcome
    if (offers.size() > 0) begin
      br_valid <= 1'b1;
      br_slot <= offers[0].slot;
      br_active <= offers[0].active;
      br_taken <= offers[0].taken;
      br_taken_pc <= offers[0].taken_pc;
      br_not_taken_pc <= offers[0].not_taken_pc;
    end else begin
      br_valid <= 1'b0;
      br_slot <= '0;
      br_active <= '0;
      br_taken <= '0;
      br_taken_pc <= '0;
      br_not_taken_pc <= '0;
    end

    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // cycles an outcome spends at the head of the intake buffer
  function automatic int outcome_parts(outcome_t o);
    return ((o.active & o.taken) != 0 && (o.active & ~o.taken) != 0) ? 2 : 1;
  endfunction

  function automatic void take_outcome(outcome_t o, longint now);
    mask_t taken_lanes;
    mask_t not_taken_lanes;
    taken_lanes = o.active & o.taken;
    not_taken_lanes = o.active & ~o.taken;
    accepted_at[o.tag] = now;
    if (trace) begin
      $display("cycle %0d: accept slot %0d active %08h taken %08h pcs %08h %08h", now, o.slot, o.active, o.taken,
               o.taken_pc, o.not_taken_pc);
    end
    counts.outcomes++;
    outcomes_accepted++;
    last_accept = now;
    if (taken_lanes != 0) begin
      void'(board.enter(o.taken_pc, taken_lanes, o.slot, now, o.tag));
      counts.merges++;
      parts_accepted++;
    end
    if (not_taken_lanes != 0) begin
      void'(board.enter(o.not_taken_pc, not_taken_lanes, o.slot, now, o.tag));
      counts.merges++;
      parts_accepted++;
    end
  endfunction

  function automatic void take_warp(warp_t w);
    int set;
    if (trace) begin
      $display("cycle %0d: issue %s", w.cycle, warp_text(w));
    end
    void'(board.issue(w));
    for (int lane = 0; lane < LANES; lane++) begin
      if (w.mask[lane]) begin
        lane_busy[lane_slot(w.slots, lane)][lane] = 1'b0;
      end
    end
    counts.issued++;
    counts.lanes += $countones(w.mask);
    warps_issued++;
    last_issue = w.cycle;
    if (collect) begin
      seen.push_back(w);
    end
    set = pc_set(w.pc, sets);
    if (track_sets && set_count[set] > 0) begin
      set_count[set]--;
    end
    if (track_freed) begin
      freed_sets.push_back(set);
    end
  endfunction

  logic [11:0] reg_list[$] = '{REG_CTRL, REG_AGE, REG_STATUS, REG_BIST, REG_CLEAR, REG_PARAMS,
                               REG_OUTCOMES, REG_MERGES, REG_JOINS, REG_ALLOCS, REG_DIRECT, REG_ISSUED,
                               REG_LANES, REG_URGENT, REG_INTAKE_STALL, REG_CREDIT_STALL};

  // outcomes
  function automatic int offer(slot_t slot, mask_t active, mask_t taken, pc_t taken_pc, pc_t not_taken_pc);
    outcome_t o;
    o.slot = slot;
    o.active = active;
    o.taken = taken;
    o.taken_pc = taken_pc;
    o.not_taken_pc = not_taken_pc;
    o.tag = next_tag;
    next_tag++;
    slot_of[o.tag] = slot;
    if ((lane_busy[slot] & active) != 0) begin
      fail($sformatf("bench: slot %0d lanes %08h offered while busy", slot, lane_busy[slot] & active));
    end
    lane_busy[slot] = lane_busy[slot] | active;
    if (track_sets) begin
      if ((active & taken) != 0) begin
        set_count[pc_set(taken_pc, sets)]++;
      end
      if ((active & ~taken) != 0) begin
        set_count[pc_set(not_taken_pc, sets)]++;
      end
    end
    offers.push_back(o);
    return o.tag;
  endfunction

  function automatic int offer_uniform(slot_t slot, mask_t active, pc_t pc);
    return offer(slot, active, '1, pc, pc ^ 30'h155);
  endfunction

  // a slot with at least minimum free lanes among want
  function automatic bit pick_slot(mask_t want, int minimum, output slot_t slot, output mask_t active);
    int candidate;
    for (int i = 0; i < SLOTS; i++) begin
      candidate = (slot_cursor + i) % SLOTS;
      active = want & ~lane_busy[candidate];
      if ($countones(active) >= minimum && $countones(active) > 0) begin
        slot = slot_t'(candidate);
        slot_cursor = (candidate + 1) % SLOTS;
        return 1'b1;
      end
    end
    slot = '0;
    active = '0;
    return 1'b0;
  endfunction

  // fresh pcs grow with their key and stay at or above 2^20; low pcs stay below
  int unsigned fresh_key = 2048;

  function automatic pc_t fresh_pc(int set);
    fresh_key++;
    return pc_in_set(set, fresh_key, sets);
  endfunction

  function automatic pc_t low_pc(int set, int key);
    return pc_in_set(set, key % 1024, sets);
  endfunction

  function automatic int sets_live();
    int total;
    total = 0;
    for (int s = 0; s < sets; s++) begin
      total += set_count[s];
    end
    return total;
  endfunction

  // the set with a free way, starting the search at start
  function automatic int free_set(int start);
    for (int i = 0; i < sets; i++) begin
      if (set_count[(start + i) % sets] < WAYS) begin
        return (start + i) % sets;
      end
    end
    return -1;
  endfunction

  function automatic void recount_busy();
    for (int s = 0; s < SLOTS; s++) begin
      lane_busy[s] = '0;
    end
    foreach (offers[i]) begin
      lane_busy[offers[i].slot] = lane_busy[offers[i].slot] | offers[i].active;
    end
  endfunction

  // ahb master
  typedef struct {
    int id;
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    int block;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit error;
    bit abandoned;
    logic [31:0] data;
    int waits;
    longint taken_hcycle;
  } ahb_result_t;

  ahb_request_t ahb_queue[$];
  ahb_result_t ahb_results[int];
  int ahb_next_id = 0;
  int fabric_reset_edges = 6;
  bit address_active = 1'b0;
  bit data_active = 1'b0;
  ahb_request_t address_item;
  ahb_request_t data_item;
  int data_waits = 0;
  int data_error_edges = 0;
  bit data_last_error = 1'b0;
  int block_edges = 0;
  longint ahb_last_end = 0;
  string ahb_last_text = "";
  bit ahb_after_fabric_reset = 1'b0;

  always @(posedge hclk) begin
    hcycle++;
    if (fabric_reset_edges > 0) begin
      hresetn <= 1'b0;
      address_active = 1'b0;
      data_active = 1'b0;
      ahb_idle();
      fabric_reset_edges--;
      if (fabric_reset_edges == 0) begin
        hresetn <= 1'b1;
        ahb_start_next();
      end
    end else begin
      if (ahb_judge && !data_active && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("hclk %0d: AHB slave not idle (hreadyout %b hresp %b) with no transfer in its data phase",
                       hcycle, ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hready === 1'b1) begin
        if (data_active) begin
          ahb_finish();
        end
        data_active = 1'b0;
        if (address_active) begin
          if (address_item.trans[1]) begin
            data_active = 1'b1;
            data_item = address_item;
            data_waits = 0;
            data_error_edges = 0;
            data_last_error = 1'b0;
            ahb_hwdata <= address_item.write ? address_item.data : 32'h0;
            ahb_results[address_item.id].taken_hcycle = hcycle;
          end else begin
            ahb_results[address_item.id].done = 1'b1;
          end
          address_active = 1'b0;
        end
        ahb_start_next();
      end else if (data_active) begin
        data_waits++;
        data_last_error = ahb_hresp;
        if (ahb_hresp) begin
          data_error_edges++;
        end
        if (data_waits > 64) begin
          fail($sformatf("hclk %0d: AHB transfer to %s stuck in wait states", hcycle, reg_name(data_item.address)));
          ahb_results[data_item.id].done = 1'b1;
          ahb_results[data_item.id].abandoned = 1'b1;
          data_active = 1'b0;
        end
      end
      if (block_edges > 0) begin
        block_edges--;
        if (block_edges == 0) begin
          hready_block <= 1'b0;
        end
      end
    end
  end

  function automatic void ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= '0;
    ahb_hsize <= 3'b010;
  endfunction

  function automatic void ahb_start_next();
    ahb_request_t item;
    if (ahb_queue.size() == 0 || (ahb_queue[0].block > 0 && data_active)) begin
      ahb_idle();
      return;
    end
    item = ahb_queue.pop_front();
    ahb_hsel <= 1'b1;
    ahb_htrans <= item.trans;
    ahb_hwrite <= item.write;
    ahb_haddr <= item.address;
    ahb_hsize <= item.size;
    address_item = item;
    address_active = 1'b1;
    if (item.block > 0) begin
      hready_block <= 1'b1;
      block_edges = item.block + 1;
    end
  endfunction

  function automatic void ahb_finish();
    ahb_results[data_item.id].done = 1'b1;
    ahb_results[data_item.id].error = ahb_hresp;
    ahb_results[data_item.id].data = ahb_hrdata;
    ahb_results[data_item.id].waits = data_waits;
    if (ahb_hresp === 1'b1) begin
      if (!data_last_error || data_error_edges != 1) begin
        fail($sformatf("hclk %0d: ERROR response to %s is not the two-cycle response", hcycle, reg_name(data_item.address)));
      end
    end else begin
      if (data_error_edges != 0) begin
        fail($sformatf("hclk %0d: hresp high in a wait state of an OKAY transfer", hcycle));
      end
      if (ahb_hresp !== 1'b0) begin
        fail($sformatf("hclk %0d: hresp unknown at the end of a transfer", hcycle));
      end
    end
    // the first transfer after a fabric reset may wait for the core side of an abandoned one
    if (ahb_hresp === 1'b0 && !ahb_after_fabric_reset && (data_waits < (data_item.write ? AHB_WRITE_WAITS_MIN : AHB_READ_WAITS_MIN) ||
                               data_waits > (data_item.write ? AHB_WRITE_WAITS_MAX : AHB_READ_WAITS_MAX))) begin
      fail($sformatf("hclk %0d: %s of %s took %0d wait states, %0d hclk cycles after the %s ended",
                     hcycle, string'(data_item.write ? "write" : "read"), reg_name(data_item.address), data_waits,
                     ahb_results[data_item.id].taken_hcycle - ahb_last_end, ahb_last_text));
    end
    ahb_last_end = hcycle;
    ahb_last_text = {string'(ahb_hresp ? "failed " : ""), string'(data_item.write ? "write" : "read"), " of ", reg_name(data_item.address)};
    ahb_after_fabric_reset = 1'b0;
    if (data_waits > AHB_DATA_PHASE_MAX) begin
      fail($sformatf("hclk %0d: transfer to %s took %0d wait states, over %0d",
                     hcycle, reg_name(data_item.address), data_waits, AHB_DATA_PHASE_MAX));
    end
  endfunction

  function automatic int ahb_submit(logic [11:0] address, bit write, logic [31:0] data,
                                    logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, int block = 0);
    ahb_request_t item;
    item.id = ahb_next_id;
    ahb_next_id++;
    item.address = address;
    item.write = write;
    item.data = data;
    item.size = size;
    item.trans = trans;
    item.block = block;
    ahb_results[item.id] = '{done: 1'b0, error: 1'b0, abandoned: 1'b0, data: 32'h0, waits: 0, taken_hcycle: -1};
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  // test sequences; class methods are compiled once instead of at every call
  class wfu_tests;

    // waiting
    task automatic tick(int n = 1);
      repeat (n) @(negedge clk);
    endtask

    task automatic wait_accepted(int tag, int limit = 4000);
      int waited;
      waited = 0;
      while (!accepted_at.exists(tag) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!accepted_at.exists(tag)) begin
        fail($sformatf("%s: outcome %0d not accepted within %0d cycles", test_name, tag, limit));
      end
    endtask

    function automatic longint accept_cycle(int tag);
      return accepted_at.exists(tag) ? accepted_at[tag] : -1000;
    endfunction

    task automatic receiver(rx_mode_t mode, int keep = 0, int value = 0);
      @(negedge clk);
      rx_mode = mode;
      rx_keep = keep;
      rx_delay_max = (mode == RX_LATE) ? value : 0;
      rx_interval = (mode == RX_INTERVAL) ? value : 1;
    endtask

    // every offered outcome accepted and every accepted thread issued
    task automatic drain(string where, int limit = 6000);
      int waited;
      waited = 0;
      while ((offers.size() > 0 || board.parts.size() > 0) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (offers.size() > 0) begin
        fail($sformatf("%s: %0d outcomes never accepted", where, offers.size()));
        offers.delete();
        recount_busy();
      end
      if (board.parts.size() > 0) begin
        board.report_pending(where);
        board.clear();
        recount_busy();
      end
    endtask

    // idle: drained, and the selector and issue path empty
    task automatic quiesce(string where);
      drain(where);
      tick(16);
    endtask

    // expected warps of a directed case
    typedef struct {
      warp_t warp;
      longint cycle;
      int window;
    } expected_t;

    expected_t expected[$];

    task automatic expect_begin();
      @(negedge clk);
      expected.delete();
      seen.delete();
      collect = 1'b1;
      model.clear();
    endtask

    function automatic void expect_warp(pc_t pc, mask_t mask, slots_t slots, longint at);
      expected_t e;
      e.warp.pc = pc;
      e.warp.mask = mask;
      e.warp.slots = slots;
      e.warp.cycle = at;
      e.cycle = at;
      e.window = 0;
      expected.push_back(e);
    endfunction

    // a warp expected in cycle at, or up to window cycles later
    function automatic void expect_warp_within(pc_t pc, mask_t mask, slots_t slots, longint at, int window);
      expect_warp(pc, mask, slots, at);
      expected[$].window = window;
    endfunction

    function automatic void expect_pools(longint first_pool, longint first_cycle);
      foreach (model.live[p]) begin
        if (model.live[p]) begin
          expect_warp(model.pc[p], model.mask[p], model.slots[p], (p == first_pool) ? first_cycle : -1);
        end
      end
    endfunction

    task automatic expect_check(string name);
      int found;
      drain(name);
      collect = 1'b0;
      foreach (expected[i]) begin
        found = -1;
        foreach (seen[j]) begin
          if (found < 0 && same_warp(seen[j], expected[i].warp)) begin
            found = j;
          end
        end
        if (found < 0) begin
          fail($sformatf("%s: expected warp not issued: %s", name, warp_text(expected[i].warp)));
        end else begin
          if (expected[i].cycle >= 0 && (seen[found].cycle < expected[i].cycle ||
                                         seen[found].cycle > expected[i].cycle + expected[i].window)) begin
            fail($sformatf("%s: warp %s issued in cycle %0d, expected in cycle %0d to %0d",
                           name, warp_text(seen[found]), seen[found].cycle, expected[i].cycle,
                           expected[i].cycle + expected[i].window));
          end
          seen.delete(found);
        end
      end
      foreach (seen[j]) begin
        fail($sformatf("%s: unexpected warp %s in cycle %0d", name, warp_text(seen[j]), seen[j].cycle));
      end
      expected.delete();
      seen.delete();
    endtask

    task automatic ahb_wait(int id, output ahb_result_t result);
      int waited;
      waited = 0;
      while (!ahb_results[id].done && waited < 400) begin
        @(negedge hclk);
        waited++;
      end
      if (!ahb_results[id].done) begin
        fail($sformatf("AHB transfer %0d never completed", id));
      end
      result = ahb_results[id];
      ahb_results.delete(id);
    endtask

    task automatic ahb_access(logic [11:0] address, bit write, logic [31:0] data, output ahb_result_t result,
                              input logic [2:0] size = 3'b010, input int block = 0);
      int id;
      id = ahb_submit(address, write, data, size, 2'b10, block);
      ahb_wait(id, result);
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      ahb_result_t result;
      ahb_access(address, 1'b0, 32'h0, result);
      if (result.error || result.abandoned) begin
        fail($sformatf("%s: read of %s answered ERROR", test_name, reg_name(address)));
      end
      data = result.data;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      ahb_result_t result;
      ahb_access(address, 1'b1, data, result);
      if (result.error || result.abandoned) begin
        fail($sformatf("%s: write of %s answered ERROR", test_name, reg_name(address)));
      end
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] value, string where);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== value) begin
        fail($sformatf("%s: %s reads %08h, expected %08h", where, reg_name(address), data, value));
      end
    endtask

    task automatic expect_error(logic [11:0] address, bit write, logic [31:0] data, logic [2:0] size, string where);
      ahb_result_t result;
      ahb_access(address, write, data, result, size);
      if (!result.error) begin
        fail($sformatf("%s: %s of %s (size %0d) answered OKAY, expected ERROR", where, string'(write ? "write" : "read"),
                       reg_name(address), size));
      end
    endtask

    // resets
    task automatic core_reset(int low_cycles);
      @(negedge clk);
      rst_n = 1'b0;
      board.clear();
      counts = '{default: 0};
      recount_busy();
      for (int s = 0; s < sets; s++) begin
        set_count[s] = 0;
      end
      freed_sets.delete();
      repeat (low_cycles) @(negedge clk);
      rst_n = 1'b1;
    endtask

    // hresetn falls now; a transfer submitted before it rises is taken in the first cycle after
    task automatic fabric_reset(int low_edges);
      @(negedge hclk);
      hresetn <= 1'b0;
      if (address_active && ahb_results.exists(address_item.id)) begin
        ahb_results[address_item.id].done = 1'b1;
        ahb_results[address_item.id].abandoned = 1'b1;
      end
      if (data_active && ahb_results.exists(data_item.id)) begin
        ahb_results[data_item.id].done = 1'b1;
        ahb_results[data_item.id].abandoned = 1'b1;
      end
      address_active = 1'b0;
      data_active = 1'b0;
      ahb_after_fabric_reset = 1'b1;
      fabric_reset_edges = low_edges;
    endtask

    task automatic fabric_reset_wait();
      while (fabric_reset_edges > 0) begin
        @(negedge hclk);
      end
    endtask

    // counters against the port activity since the last clear
    task automatic check_counters(string where);
      logic [31:0] value[COUNTERS];
      for (int i = 0; i < COUNTERS; i++) begin
        reg_read(REG_OUTCOMES + 12'(4 * i), value[i]);
      end
      if (value[0] != 32'(counts.outcomes)) begin
        fail($sformatf("%s: OUTCOMES %0d, %0d outcomes accepted", where, value[0], counts.outcomes));
      end
      if (value[1] != 32'(counts.merges)) begin
        fail($sformatf("%s: MERGES %0d, %0d partial warps accepted", where, value[1], counts.merges));
      end
      if (value[2] + value[3] + value[4] != value[1]) begin
        fail($sformatf("%s: JOINS %0d + ALLOCS %0d + DIRECT %0d differ from MERGES %0d", where, value[2], value[3], value[4], value[1]));
      end
      if (value[3] + value[4] != value[5]) begin
        fail($sformatf("%s: ALLOCS %0d + DIRECT %0d differ from ISSUED %0d after the drain", where, value[3], value[4], value[5]));
      end
      if (value[5] != 32'(counts.issued)) begin
        fail($sformatf("%s: ISSUED %0d, %0d warps at the port", where, value[5], counts.issued));
      end
      if (value[6] != 32'(counts.lanes)) begin
        fail($sformatf("%s: LANES %0d, %0d lanes at the port", where, value[6], counts.lanes));
      end
      if (value[7] > value[3]) begin
        fail($sformatf("%s: URGENT %0d above ALLOCS %0d", where, value[7], value[3]));
      end
      if (stall_exact && value[8] != 32'(counts.intake_stall)) begin
        fail($sformatf("%s: INTAKE_STALL %0d, %0d stall cycles seen", where, value[8], counts.intake_stall));
      end
      if (value[9] > 32'(cycle)) begin
        fail($sformatf("%s: CREDIT_STALL %0d above the cycle count", where, value[9]));
      end
      $display("%s: counters outcomes %0d merges %0d joins %0d allocs %0d direct %0d issued %0d lanes %0d urgent %0d intake_stall %0d credit_stall %0d",
               where, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]);
    endtask

    task automatic read_counter(logic [11:0] address, output logic [31:0] value);
      reg_read(address, value);
    endtask

    // random traffic

    pc_t hot_pcs[$];

    function automatic pc_t random_pc();
      return pc_t'({rng.next(), 2'b00});
    endfunction

    task automatic random_outcome(int density, int divergent, int fresh_percent);
      slot_t slot;
      mask_t active;
      mask_t taken;
      pc_t first;
      pc_t second;
      if (rng.chance(2)) begin
        void'(pick_slot('1, 0, slot, active));
        void'(offer(slot, '0, rng.next(), random_pc(), random_pc()));
        return;
      end
      if (!pick_slot(rng.mask(density), 1, slot, active)) begin
        return;
      end
      first = rng.chance(fresh_percent) ? random_pc() : hot_pcs[rng.below(hot_pcs.size())];
      second = rng.chance(fresh_percent) ? random_pc() : hot_pcs[rng.below(hot_pcs.size())];
      if (rng.chance(divergent)) begin
        taken = rng.mask(50);
      end else begin
        taken = rng.chance(50) ? '1 : '0;
      end
      void'(offer(slot, active, taken, first, second));
    endtask

    task automatic build_hot_pcs(int profile);
      int set;
      hot_pcs.delete();
      case (profile)
        2: begin
          for (int k = 0; k < 3; k++) begin
            set = rng.below(sets);
            for (int i = 0; i < 6; i++) begin
              hot_pcs.push_back(pc_in_set(set, 5000 + 16 * k + i + 100 * seed, sets));
            end
          end
        end
        default: begin
          for (int i = 0; i < 12; i++) begin
            hot_pcs.push_back(random_pc());
          end
          for (int i = 0; i < 8; i++) begin
            hot_pcs.push_back(30'h0001_0000 + 30'(i));
          end
          set = rng.below(sets);
          for (int i = 0; i < 5; i++) begin
            hot_pcs.push_back(pc_in_set(set, 7000 + i + 100 * seed, sets));
          end
        end
      endcase
    endtask

    bit background_stop = 1'b0;

    // reads in the background: every counter only grows between clears
    task automatic background_reads();
      logic [31:0] last[COUNTERS];
      logic [31:0] value;
      int index;
      for (int i = 0; i < COUNTERS; i++) begin
        last[i] = 0;
      end
      while (!background_stop) begin
        index = rng.below(COUNTERS + 1);
        if (index == COUNTERS) begin
          reg_read(REG_STATUS, value);
          if ((value & ~32'h7) != 0) begin
            fail($sformatf("STATUS reserved bits set: %08h", value));
          end
        end else begin
          reg_read(REG_OUTCOMES + 12'(4 * index), value);
          if (value < last[index]) begin
            fail($sformatf("%s fell from %0d to %0d", reg_name(REG_OUTCOMES + 12'(4 * index)), last[index], value));
          end
          last[index] = value;
        end
        tick(20 + rng.below(100));
      end
    endtask

    task automatic test_random();
      int profile;
      int rate;
      int density;
      int divergent;
      int phase_cycles;
      profile = seed % 3;
      build_hot_pcs(profile);
      if (profile == 0) begin
        reg_write(REG_AGE, 32'(1 + rng.below(3)));
      end
      background_stop = 1'b0;
      fork
        background_reads();
      join_none
      for (int phase = 0; phase < 10; phase++) begin
        case (rng.below(7))
          0: receiver(RX_PROMPT);
          1: receiver(RX_LATE, 0, 1 + rng.below(8));
          2: receiver(RX_PROMPT, credits - 1);
          3: receiver(RX_PROMPT, credits - 2);
          4: receiver(RX_INTERVAL, 0, 2 + rng.below(4));
          5: receiver(RX_PROMPT, credits);
          default: receiver(RX_LATE, 0, 3);
        endcase
        rate = 20 + rng.below(81);
        density = 10 + rng.below(91);
        divergent = (profile == 2) ? 20 : 10 + rng.below(70);
        phase_cycles = 300 + rng.below(300);
        if (phase == 4) begin
          reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
        end
        if (phase == 6) begin
          reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
        end
        for (int c = 0; c < phase_cycles; c++) begin
          @(negedge clk);
          if (offers.size() < 3 && rng.chance(rate)) begin
            random_outcome(density, divergent, (profile == 2) ? 5 : 25);
          end
        end
        if (phase == 4 || phase == 6) begin
          reg_write(REG_CTRL, 32'h7);
        end
      end
      background_stop = 1'b1;
      receiver(RX_PROMPT);
      drain("random");
      tick(100);
      check_counters("random");
      $display("random: %0d outcomes, %0d partial warps, %0d warps, %0d joined, longest wait %0d cycles",
               outcomes_accepted, parts_accepted, warps_issued, board.joined_warps, board.max_latency);
    endtask

    // directed placement cases from an idle unit

    typedef struct {
      slot_t slot;
      mask_t active;
      mask_t taken;
      pc_t taken_pc;
      pc_t not_taken_pc;
    } case_outcome_t;

    case_outcome_t case_list[$];
    int case_tags[$];
    longint case_place_cycle[$];

    function automatic void case_add(slot_t slot, mask_t active, mask_t taken, pc_t taken_pc, pc_t not_taken_pc);
      case_list.push_back('{slot: slot, active: active, taken: taken, taken_pc: taken_pc, not_taken_pc: not_taken_pc});
    endfunction

    // offers the list back to back, then applies the placement rules in order; every placement
    // must fall before the first pool can be the candidate, so none is excluded
    task automatic run_case(string name);
      longint s_free;
      longint s_cycle;
      longint l_cycle;
      longint first_commit;
      longint first_pool;
      longint direct_commits[$];
      place_t kind;
      int pool;
      mask_t lanes;
      pc_t pc;
      expect_begin();
      case_tags.delete();
      foreach (case_list[i]) begin
        case_tags.push_back(offer(case_list[i].slot, case_list[i].active, case_list[i].taken,
                                  case_list[i].taken_pc, case_list[i].not_taken_pc));
      end
      foreach (case_tags[i]) begin
        wait_accepted(case_tags[i]);
      end
      for (int i = 1; i < case_tags.size(); i++) begin
        if (accept_cycle(case_tags[i]) != accept_cycle(case_tags[i - 1]) + 1 &&
            (case_list[i - 1].active & case_list[i - 1].taken) != 0 && (case_list[i - 1].active & ~case_list[i - 1].taken) == 0) begin
          fail($sformatf("%s: uniform outcomes not accepted back to back (cycles %0d and %0d)",
                         name, accept_cycle(case_tags[i - 1]), accept_cycle(case_tags[i])));
        end
      end
      s_free = 0;
      first_commit = -1;
      first_pool = -1;
      foreach (case_list[i]) begin
        s_cycle = accept_cycle(case_tags[i]) + 1;
        if (s_cycle < s_free) begin
          s_cycle = s_free;
        end
        for (int part = 0; part < 2; part++) begin
          lanes = (part == 0) ? (case_list[i].active & case_list[i].taken) : (case_list[i].active & ~case_list[i].taken);
          pc = (part == 0) ? case_list[i].taken_pc : case_list[i].not_taken_pc;
          if (lanes == 0) begin
            continue;
          end
          l_cycle = s_cycle + 1;
          if (first_commit >= 0 && l_cycle >= first_commit) begin
            fail($sformatf("%s: case too long, placement in cycle %0d reaches the first commit", name, l_cycle));
          end
          kind = model.place(pc, lanes, case_list[i].slot, -1, pool);
          if (kind == PLACE_ALLOC && first_pool < 0) begin
            first_pool = pool;
            first_commit = l_cycle + 6;
          end
          if (kind == PLACE_DIRECT) begin
            direct_commits.push_back(l_cycle + 1);
            expect_warp(pc, lanes, fill_slots(lanes, case_list[i].slot), l_cycle + 1 + COMMIT_TO_PORT);
          end
          s_cycle++;
        end
        if (s_cycle == accept_cycle(case_tags[i]) + 1) begin
          s_cycle++;
        end
        s_free = s_cycle;
      end
      foreach (direct_commits[i]) begin
        if (direct_commits[i] == first_commit) begin
          first_commit = -1;
        end
      end
      expect_pools(first_pool, (first_commit >= 0) ? first_commit + COMMIT_TO_PORT : -1);
      case_list.delete();
      expect_check(name);
      tick(12);
    endtask

    int next_slot = 0;

    function automatic slot_t new_slot();
      for (int i = 0; i < SLOTS; i++) begin
        next_slot = (next_slot + 1) % SLOTS;
        if (lane_busy[next_slot] == 0) begin
          return slot_t'(next_slot);
        end
      end
      fail("bench: no free warp slot");
      return slot_t'(next_slot);
    endfunction

    // two distinct PCs of one set
    function automatic void pc_pair(int set, output pc_t first, output pc_t second);
      first = fresh_pc(set);
      second = fresh_pc(set);
    endfunction

    task automatic test_merge();
      pc_t x;
      pc_t y;
      pc_t z[4];
      int set;
      longint a;
      longint b;
      longint l;
      int tag_a;
      int tag_b;
      int tags[$];
      int pool;
      int pool_a;
      place_t kind;

      ready_model = 1'b1;

      // r1: same pc, disjoint lanes, back to back
      set = 5;
      x = fresh_pc(set);
      case_add(new_slot(), 32'h0000FFFF, '1, x, 0);
      case_add(new_slot(), 32'hFFFF0000, '1, x, 0);
      run_case("r1 disjoint pair");

      x = fresh_pc(set);
      for (int i = 0; i < 4; i++) begin
        case_add(new_slot(), 32'hFF << (8 * i), '1, x, 0);
      end
      run_case("r1 disjoint four");

      // r1: same pc, overlapping lanes
      x = fresh_pc(7);
      case_add(new_slot(), 32'h0000FFFF, '1, x, 0);
      case_add(new_slot(), 32'h00FFFF00, '1, x, 0);
      run_case("r1 overlap");

      // r1: divergent outcome with both targets in one set
      pc_pair(11, x, y);
      case_add(new_slot(), '1, 32'h0F0F0F0F, x, y);
      run_case("r1 divergent one set");

      pc_pair(11, x, y);
      case_add(new_slot(), '1, 32'h0F0F0F0F, y, x);
      case_add(new_slot(), 32'h00FF00FF, 32'h0000FFFF, x, y);
      run_case("r1 divergent one set twice");

      x = fresh_pc(3);
      case_add(new_slot(), '1, 32'h12345678, x, x);
      run_case("r1 divergent same pc");

      // forwarding of joins and allocations one and two placements back
      pc_pair(13, x, y);
      case_add(new_slot(), 32'h000000FF, '1, x, 0);
      case_add(new_slot(), 32'h0000FF00, '1, x, 0);
      case_add(new_slot(), 32'h000000FF, '1, y, 0);
      case_add(new_slot(), 32'h00FF0000, '1, x, 0);
      case_add(new_slot(), 32'h0000FF00, '1, y, 0);
      run_case("r1 forwarding chain");

      // lowest way first, join after an overlap
      x = fresh_pc(17 % sets);
      case_add(new_slot(), 32'h0000FFFF, '1, x, 0);
      case_add(new_slot(), 32'h0000FFFF, '1, x, 0);
      case_add(new_slot(), 32'hFFFF0000, '1, x, 0);
      case_add(new_slot(), 32'hFFFF0000, '1, x, 0);
      run_case("r1 lowest way");

      x = fresh_pc(19 % sets);
      case_add(new_slot(), 32'h0000FFFF, '1, x, 0);
      case_add(new_slot(), 32'h00FFFF00, '1, x, 0);
      case_add(new_slot(), 32'hFFFF0000, '1, x, 0);
      run_case("r1 overlap then join");

      // full set: three pools, then a divergent outcome whose second part is issued directly
      set = 2;
      for (int i = 0; i < 3; i++) begin
        case_add(new_slot(), 32'hFFFF, '1, fresh_pc(set), 0);
      end
      pc_pair(set, x, y);
      case_add(new_slot(), 32'hFFFFFFFF, 32'hFF00FF00, x, y);
      run_case("r1 full set divergent");

      set = 23 % sets;
      for (int i = 0; i < 4; i++) begin
        case_add(new_slot(), 32'hF0F0F0F0, '1, fresh_pc(set), 0);
      end
      x = fresh_pc(set);
      case_add(new_slot(), 32'h0000FFFF, '1, x, 0);
      case_add(new_slot(), 32'hFFFF0000, '1, x, 0);
      run_case("full set direct issues");

      // join into a pool committed one cycle earlier, over a sweep of offsets
      for (int d = 0; d <= 10; d++) begin
        expect_begin();
        x = fresh_pc(9);
        tag_a = offer_uniform(new_slot(), 32'h0000FFFF, x);
        wait_accepted(tag_a);
        tick(d > 0 ? d - 1 : 0);
        tag_b = offer_uniform(new_slot(), 32'hFFFF0000, x);
        wait_accepted(tag_b);
        a = accept_cycle(tag_a);
        b = accept_cycle(tag_b);
        l = b + 2;
        kind = model.place(x, 32'h0000FFFF, case_slot(tag_a), -1, pool_a);
        if (l < a + 2 + 6) begin
          kind = model.place(x, 32'hFFFF0000, case_slot(tag_b), -1, pool);
          expect_pools(pool_a, a + IDLE_POOL_LATENCY);
        end else begin
          expect_warp(x, 32'h0000FFFF, fill_slots(32'h0000FFFF, case_slot(tag_a)), a + IDLE_POOL_LATENCY);
          expect_warp(x, 32'hFFFF0000, fill_slots(32'hFFFF0000, case_slot(tag_b)), b + IDLE_POOL_LATENCY);
        end
        expect_check($sformatf("join after commit, offset %0d", b - a));
        tick(12);
      end

      // r3: a full set whose lowest pc is the candidate, and a partial warp with that pc
      for (int k = 3; k <= 9; k++) begin
        expect_begin();
        set = 14;
        for (int i = 0; i < 4; i++) begin
          z[i] = pc_in_set(set, 20000 + 16 * k + i, sets);
        end
        tags.delete();
        for (int i = 0; i < 4; i++) begin
          tags.push_back(offer_uniform(new_slot(), 32'h0000FFFF, z[i]));
        end
        wait_accepted(tags[0]);
        tick(k - 1);
        tags.push_back(offer_uniform(new_slot(), 32'hFFFF0000, z[0]));
        foreach (tags[i]) begin
          wait_accepted(tags[i]);
        end
        a = accept_cycle(tags[0]);
        l = accept_cycle(tags[4]) + 2;
        for (int i = 0; i < 4; i++) begin
          if (accept_cycle(tags[i]) != a + i) begin
            fail($sformatf("r3: set fill not back to back"));
          end
          void'(model.place(z[i], 32'h0000FFFF, case_slot(tags[i]), -1, pool));
        end
        if (l < a + 8) begin
          void'(model.place(z[0], 32'hFFFF0000, case_slot(tags[4]), -1, pool));
          expect_pools(set, a + IDLE_POOL_LATENCY);
        end else if (l == a + 8) begin
          kind = model.place(z[0], 32'hFFFF0000, case_slot(tags[4]), set, pool);
          if (kind != PLACE_DIRECT) begin
            fail("r3: model expected a direct issue");
          end
          expect_warp(z[0], 32'hFFFF0000, fill_slots(32'hFFFF0000, case_slot(tags[4])), l + 1 + COMMIT_TO_PORT);
          expect_pools(set, a + IDLE_POOL_LATENCY);
        end else begin
          expect_warp(z[0], 32'h0000FFFF, fill_slots(32'h0000FFFF, case_slot(tags[0])), a + IDLE_POOL_LATENCY);
          void'(model.commit(set));
          void'(model.place(z[0], 32'hFFFF0000, case_slot(tags[4]), -1, pool));
          expect_pools(-1, -1);
        end
        expect_check($sformatf("r3 candidate pc in lookup, placement %0d cycles after the set fill", l - a));
        tick(12);
      end

      // r3 with no credit: the candidate is excluded although it is not committed
      r3_held();

      // two direct issues in a row with no credit: the second waits for the register
      direct_held();

      // a join and allocations pass a direct issue that waits for a credit
      join_past_direct();
    endtask

    function automatic slot_t case_slot(int tag);
      return slot_of.exists(tag) ? slot_of[tag] : slot_t'(0);
    endfunction

    // fills the receiver with warps of fresh pcs, so no credit is left
    task automatic use_up_credits();
      int tags[$];
      int waited;
      receiver(RX_PROMPT);
      waited = 0;
      while (rx_ready.size() > 0 && waited < 400) begin
        tick();
        waited++;
      end
      tick(2);
      receiver(RX_PROMPT, credits);
      for (int i = 0; i < credits; i++) begin
        tags.push_back(offer_uniform(new_slot(), 32'h1, fresh_pc(i % sets)));
      end
      foreach (tags[i]) begin
        wait_accepted(tags[i]);
      end
      waited = 0;
      while (rx_ready.size() < credits && waited < 200) begin
        tick();
        waited++;
      end
      if (rx_ready.size() < credits) begin
        fail($sformatf("%s: only %0d of %0d warps issued with credits available", test_name, rx_ready.size(), credits));
      end
      tick(8);
    endtask

    task automatic r3_held();
      pc_t z[4];
      slot_t slot[6];
      int set;
      int pool;
      set = 21 % sets;
      use_up_credits();
      expect_begin();
      for (int i = 0; i < 4; i++) begin
        z[i] = pc_in_set(set, 30000 + i, sets);
        slot[i] = new_slot();
        void'(offer_uniform(slot[i], 32'h0000FFFF, z[i]));
      end
      tick(30);
      slot[4] = new_slot();
      void'(offer_uniform(slot[4], 32'hFFFF0000, z[0]));
      slot[5] = new_slot();
      void'(offer_uniform(slot[5], 32'hFFFF0000, z[1]));
      tick(30);
      for (int i = 0; i < 4; i++) begin
        void'(model.place(z[i], 32'h0000FFFF, slot[i], -1, pool));
      end
      void'(model.place(z[0], 32'hFFFF0000, slot[4], set, pool));
      void'(model.place(z[1], 32'hFFFF0000, slot[5], set, pool));
      expect_warp(z[0], 32'hFFFF0000, fill_slots(32'hFFFF0000, slot[4]), -1);
      expect_pools(-1, -1);
      if (seen.size() != 0) begin
        fail($sformatf("r3 held: %0d warps issued with no credit", seen.size()));
      end
      receiver(RX_PROMPT);
      tick(16);
      if (seen.size() > 0 && (seen[0].pc != z[0] || seen[0].mask != 32'hFFFF0000)) begin
        fail($sformatf("r3 held: first warp after the credits return is %s, expected the direct issue", warp_text(seen[0])));
      end
      expect_check("r3 candidate excluded without a credit");
      tick(12);
    endtask

    task automatic direct_held();
      pc_t z[6];
      slot_t slot[6];
      mask_t lanes[6];
      int set;
      int pool;
      place_t kind;
      set = 25 % sets;
      use_up_credits();
      expect_begin();
      for (int i = 0; i < 6; i++) begin
        z[i] = pc_in_set(set, 31000 + 7 * i, sets);
        slot[i] = new_slot();
        lanes[i] = 32'h0101_0101 << i;
        void'(offer_uniform(slot[i], lanes[i], z[i]));
      end
      tick(40);
      if (seen.size() != 0) begin
        fail($sformatf("direct held: %0d warps issued with no credit", seen.size()));
      end
      for (int i = 0; i < 6; i++) begin
        kind = model.place(z[i], lanes[i], slot[i], -1, pool);
        if (kind == PLACE_DIRECT) begin
          expect_warp(z[i], lanes[i], fill_slots(lanes[i], slot[i]), -1);
        end
      end
      expect_pools(-1, -1);
      receiver(RX_PROMPT);
      expect_check("two direct issues held without a credit");
      tick(12);
    endtask

    bit ready_watch = 1'b0;
    int ready_low = 0;

    task automatic watch_ready();
      ready_low = 0;
      while (ready_watch) begin
        @(negedge clk);
        ready_low += (br_ready !== 1'b1);
      end
    endtask

    task automatic join_past_direct();
      pc_t z[5];
      slot_t slot[5];
      mask_t lanes[5];
      slot_t join_slot;
      pc_t other_pc;
      slot_t other_slot;
      int tags[$];
      int set;
      int pool;
      int excluded;
      int credit_index;
      int waited;
      place_t kind;
      logic [11:0] counter[3];
      logic [31:0] start_value[3];
      logic [31:0] end_value[3];
      int advance[3];
      string where;

      where = "join past a waiting direct issue";
      counter = '{REG_MERGES, REG_JOINS, REG_ALLOCS};
      set = 27 % sets;
      use_up_credits();
      expect_begin();

      // four pools fill the set, and a fifth pc waits as a direct issue
      for (int i = 0; i < 5; i++) begin
        z[i] = pc_in_set(set, 32000 + i, sets);
        slot[i] = new_slot();
        lanes[i] = (i < 4) ? 32'h0000_00FF : 32'h00FF_0000;
        void'(offer_uniform(slot[i], lanes[i], z[i]));
      end
      tick(30);
      for (int i = 0; i < 5; i++) begin
        kind = model.place(z[i], lanes[i], slot[i], -1, pool);
        if (kind != ((i < 4) ? PLACE_ALLOC : PLACE_DIRECT)) begin
          fail($sformatf("%s: model placed pc %0d of the set fill as %s", where, i, kind.name()));
        end
      end
      for (int i = 0; i < 3; i++) begin
        reg_read(counter[i], start_value[i]);
      end

      // br_ready is checked on its own here, so that a miss reads as one line and not one per cycle
      ready_model = 1'b0;
      ready_watch = 1'b1;
      fork
        watch_ready();
      join_none

      // a join into the highest pc of the set, which is never the candidate, then allocations elsewhere
      model.reset_tally();
      excluded = model.least_pool();
      join_slot = new_slot();
      tags.push_back(offer_uniform(join_slot, 32'h0000_FF00, z[3]));
      if (model.place(z[3], 32'h0000_FF00, join_slot, excluded, pool) != PLACE_JOIN) begin
        fail($sformatf("%s: model expected a join", where));
      end
      for (int i = 1; i <= 4; i++) begin
        other_pc = fresh_pc((set + i) % sets);
        other_slot = new_slot();
        tags.push_back(offer_uniform(other_slot, '1, other_pc));
        void'(model.place(other_pc, '1, other_slot, excluded, pool));
      end

      // accepted back to back
      waited = 0;
      while (!accepted_at.exists(tags[$]) && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      foreach (tags[i]) begin
        if (!accepted_at.exists(tags[i]) || accept_cycle(tags[i]) != accept_cycle(tags[0]) + i) begin
          fail($sformatf("%s: outcome %0d of %0d not accepted back to back with the first (cycle %0d, first %0d)",
                         where, i, tags.size(), accept_cycle(tags[i]), accept_cycle(tags[0])));
        end
      end

      // every placement counted while the register stays full
      tick(12);
      for (int i = 0; i < 3; i++) begin
        reg_read(counter[i], end_value[i]);
      end
      advance = '{model.joins + model.allocs + model.directs, model.joins, model.allocs};
      for (int i = 0; i < 3; i++) begin
        if (end_value[i] - start_value[i] != 32'(advance[i])) begin
          fail($sformatf("%s: %s advanced by %0d while the direct issue waits, expected %0d",
                         where, reg_name(counter[i]), end_value[i] - start_value[i], advance[i]));
        end
      end
      ready_watch = 1'b0;
      tick();
      if (ready_low > 0) begin
        fail($sformatf("%s: br_ready low in %0d cycles between the join and the counter reads", where, ready_low));
      end
      ready_model = 1'b1;
      if (seen.size() != 0) begin
        fail($sformatf("%s: %0d warps issued with no credit", where, seen.size()));
      end

      // the direct issue takes the first credit, then every pool follows
      credit_index = credit_cycles.size();
      receiver(RX_PROMPT);
      waited = 0;
      while (credit_cycles.size() <= credit_index && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      if (credit_cycles.size() <= credit_index) begin
        fail($sformatf("%s: no credit returned", where));
        expect_warp(z[4], lanes[4], fill_slots(lanes[4], slot[4]), -1);
      end else begin
        expect_warp(z[4], lanes[4], fill_slots(lanes[4], slot[4]), credit_cycles[credit_index] + 1 + COMMIT_TO_PORT);
      end
      expect_pools(-1, -1);
      expect_check(where);
      tick(12);
    endtask

    // latency bounds and lowest-pc-first order

    task automatic test_order();
      pc_t x;
      pc_t y;
      int tag;
      longint a;
      int set;

      reg_write(REG_AGE, 32'd63);
      ready_model = 1'b1;

      // idle latency of a pool, a divergent outcome and a direct issue
      expect_begin();
      x = fresh_pc(4);
      tag = offer_uniform(new_slot(), 32'hFFFF, x);
      wait_accepted(tag);
      expect_warp(x, 32'hFFFF, fill_slots(32'hFFFF, case_slot(tag)), accept_cycle(tag) + IDLE_POOL_LATENCY);
      expect_check("idle latency, one pool");
      tick(12);

      x = fresh_pc(6);
      y = fresh_pc(15);
      expect_begin();
      tag = offer(new_slot(), '1, 32'hAAAA5555, x, y);
      wait_accepted(tag);
      a = accept_cycle(tag);
      expect_warp(x, 32'hAAAA5555, fill_slots(32'hAAAA5555, case_slot(tag)), a + IDLE_POOL_LATENCY);
      // the second pool refills the tree stages that held the first one
      expect_warp_within(y, ~32'hAAAA5555, fill_slots(~32'hAAAA5555, case_slot(tag)), a + IDLE_POOL_LATENCY + 1,
                         SELECTOR_LAG - 1);
      expect_check("idle latency, divergent outcome");
      tick(12);

      set = 8;
      for (int i = 0; i < 4; i++) begin
        case_add(new_slot(), 32'hFFFF << (i * 4), '1, pc_in_set(set, 40000 + i, sets), 0);
      end
      case_add(new_slot(), 32'h3, '1, pc_in_set(set, 40010, sets), 0);
      run_case("idle latency, direct issue");

      // selectable within the bound under load: a queue of outcomes ahead, then a lowest pc
      ready_model = 1'b0;
      use_up_credits();
      track_sets = 1'b1;
      for (int s = 0; s < sets; s++) begin
        set_count[s] = 0;
      end
      for (int variant = 0; variant < 3; variant++) begin
        selectable_bound(variant);
      end
      track_sets = 1'b0;
      receiver(RX_PROMPT);
      quiesce("selectable bound");

      // strict lowest-pc-first order with one credit every twelve cycles, then a prompt release
      order_run(1, 12);
      order_run(2, 0);

      // every pool joined through the pool array and every selector node compared both ways
      pool_sweep();
    endtask

    // pc ranks are grouped by pool index modulo 8, so most pools follow one of the same residue.
    // each round inverts another pair of pc fields: the set stays, every pc bit takes both values
    // in any three rounds, and the least pool, which cannot be joined, differs from round to round
    task automatic pool_sweep();
      int by_key[longint];
      int rank[];
      pc_t base[];
      pc_t flip[4];
      mask_t first_lanes[];
      int position;
      int placed;
      int candidate;
      int pool;
      int set;
      int tags[$];
      int by_pc[pc_t];
      int expected_order[$];
      int mismatches;
      slot_t slot;
      mask_t active;
      mask_t want;
      pc_t pc;
      place_t kind;

      rank = new[pools];
      base = new[pools];
      first_lanes = new[pools];
      for (int p = 0; p < pools; p++) begin
        by_key[(longint'(p % 8) << 32) | (longint'(rng.below(1 << 16)) << 8) | longint'(p)] = p;
      end
      position = 0;
      foreach (by_key[key]) begin
        rank[by_key[key]] = position;
        position++;
      end
      for (int p = 0; p < pools; p++) begin
        set = p % sets;
        base[p] = pc_from_fold(fold_for_set(set, 10'(rng.next()), sets), {rank[p][6:0], 3'(rng.next())}, 10'(rng.next()));
      end
      flip[0] = '0;
      flip[1] = {10'h1FF, 10'h3FF, 10'h200};
      flip[2] = {10'h200, 10'h3FF, 10'h1FF};
      flip[3] = {10'h3FF, 10'h000, 10'h3FF};

      for (int round = 0; round < 4; round++) begin
        use_up_credits();
        expect_begin();

        // allocation, way by way
        tags.delete();
        for (int way = 0; way < WAYS; way++) begin
          for (set = 0; set < sets; set++) begin
            pool = pool_index(way, set, sets);
            pc = base[pool] ^ flip[round];
            want = rng.mask(10);
            if (want == 0) begin
              want[rng.below(LANES)] = 1'b1;
            end
            if (!pick_slot(want, 1, slot, active)) begin
              fail("pool sweep: no warp slot with free lanes");
            end
            first_lanes[pool] = active;
            kind = model.place(pc, active, slot, -1, placed);
            if (kind != PLACE_ALLOC || placed != pool) begin
              fail($sformatf("pool sweep: model placed pool %0d as %s in pool %0d", pool, kind.name(), placed));
            end
            tags.push_back(offer_uniform(slot, active, pc));
          end
        end
        foreach (tags[i]) begin
          wait_accepted(tags[i]);
        end
        tick(12);

        // joins in allocation order, so none is forwarded from the write stage
        candidate = model.least_pool();
        tags.delete();
        for (int way = 0; way < WAYS; way++) begin
          for (set = 0; set < sets; set++) begin
            pool = pool_index(way, set, sets);
            if (pool == candidate) begin
              continue;
            end
            want = rng.mask(10) & ~first_lanes[pool];
            while (want == 0) begin
              want = rng.mask(10) & ~first_lanes[pool];
            end
            if (!pick_slot(want, 1, slot, active)) begin
              fail("pool sweep: no warp slot with free lanes");
            end
            kind = model.place(model.pc[pool], active, slot, candidate, placed);
            if (kind != PLACE_JOIN || placed != pool) begin
              fail($sformatf("pool sweep: model placed the join for pool %0d as %s in pool %0d", pool, kind.name(), placed));
            end
            tags.push_back(offer_uniform(slot, active, model.pc[pool]));
          end
        end
        foreach (tags[i]) begin
          wait_accepted(tags[i]);
        end
        tick(12);

        // all pools turn urgent at one tick, so the pc alone orders them
        reg_write(REG_AGE, 32'd1);
        tick(AGE_TICK + SELECTOR_LAG + 8);
        if (seen.size() != 0) begin
          fail($sformatf("pool sweep %0d: %0d warps issued with no credit", round, seen.size()));
        end
        by_pc.delete();
        foreach (model.live[p]) begin
          if (model.live[p]) begin
            by_pc[model.pc[p]] = p;
          end
        end
        expected_order.delete();
        foreach (by_pc[key]) begin
          expected_order.push_back(by_pc[key]);
        end

        // one credit every five cycles, past the selector lag
        receiver(RX_INTERVAL, 0, 5);
        drain($sformatf("pool sweep %0d", round));
        if (seen.size() != expected_order.size()) begin
          fail($sformatf("pool sweep %0d: %0d warps for %0d pools", round, seen.size(), expected_order.size()));
        end
        mismatches = 0;
        foreach (expected_order[i]) begin
          pool = expected_order[i];
          if (i < seen.size() && !same_warp(seen[i], model.commit(pool))) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("pool sweep %0d: warp %0d in cycle %0d is %s, expected pool %0d with pc %08h mask %08h",
                             round, i, seen[i].cycle, warp_text(seen[i]), pool, model.pc[pool], model.mask[pool]));
            end
          end
        end
        if (mismatches > 4) begin
          fail($sformatf("pool sweep %0d: %0d warps differ from the least live pool", round, mismatches));
        end
        $display("pool sweep %0d: %0d joins, pool %0d left out as the candidate, %0d warps from cycle %0d to %0d",
                 round, tags.size(), candidate, seen.size(), seen.size() > 0 ? seen[0].cycle : -1,
                 seen.size() > 0 ? seen[$].cycle : -1);
        collect = 1'b0;
        seen.delete();
        expected.delete();
        reg_write(REG_AGE, 32'd63);
        tick(AGE_TICK + 4);
      end
      receiver(RX_PROMPT);
    endtask

    // lowest pc offered behind other outcomes; one credit arrives so that the commit falls
    // SELECTABLE_MAX + SELECTOR_LAG cycles after acceptance, and must take the new pool
    task automatic selectable_bound(int variant);
      pc_t low;
      int tag;
      longint a;
      longint port;
      int set;
      for (int i = 0; i < 12; i++) begin
        void'(offer_uniform(new_slot(), 32'hF0, fresh_pc(free_set(3 * i + variant))));
      end
      tick(40);
      collect = 1'b1;
      seen.delete();
      for (int i = 0; i < 3; i++) begin
        set = free_set(5 * i + 2);
        if (variant == 2) begin
          void'(offer(new_slot(), 32'hFFFF, 32'h00FF, fresh_pc(set), fresh_pc(free_set(set + 1))));
        end else begin
          void'(offer_uniform(new_slot(), 32'hFFFF, fresh_pc(set)));
        end
      end
      low = low_pc(free_set(7 + variant), 100 + variant);
      if (variant == 1) begin
        tag = offer(new_slot(), 32'hFF00FF00, 32'hFF000000, fresh_pc(free_set(9)), low);
      end else begin
        tag = offer_uniform(new_slot(), 32'hFF00FF00, low);
      end
      wait_accepted(tag);
      a = accept_cycle(tag);
      credit_plan.delete();
      credit_plan.push_back(a + SELECTABLE_MAX + SELECTOR_LAG - 1);
      rx_keep = 0;
      rx_mode = RX_SCHEDULED;
      tick(SELECTABLE_MAX + SELECTOR_LAG + COMMIT_TO_PORT + 4);
      port = a + SELECTABLE_MAX + SELECTOR_LAG + COMMIT_TO_PORT;
      if (seen.size() != 1) begin
        fail($sformatf("selectable bound %0d: %0d warps after one credit, expected one", variant, seen.size()));
      end else begin
        if (seen[0].pc != low) begin
          fail($sformatf("selectable bound %0d: the commit %0d cycles after acceptance took pc %08h, not the new lowest pc %08h",
                         variant, SELECTABLE_MAX + SELECTOR_LAG, seen[0].pc, low));
        end
        if (seen[0].cycle != port) begin
          fail($sformatf("selectable bound %0d: warp at the port in cycle %0d, expected %0d", variant, seen[0].cycle, port));
        end
        $display("latency: selectable bound %0d: the commit %0d cycles after acceptance took the new lowest pc (selectable within %0d, selector lag %0d), at the port %0d cycles after the commit (bound %0d)",
                 variant, SELECTABLE_MAX + SELECTOR_LAG, SELECTABLE_MAX, SELECTOR_LAG,
                 seen[0].cycle - (a + SELECTABLE_MAX + SELECTOR_LAG), COMMIT_TO_PORT_MAX);
      end
      collect = 1'b0;
      seen.delete();
      rx_keep = credits;
      rx_mode = RX_PROMPT;
      tick(4);
    endtask

    // many pools while no credit is left, then released slowly (strict order) or at once
    task automatic order_run(int round, int interval);
      pc_t pcs[$];
      int set;
      int tags[$];
      int out_of_order;
      bit follows;
      use_up_credits();
      track_sets = 1'b1;
      for (int s = 0; s < sets; s++) begin
        set_count[s] = 0;
      end
      collect = 1'b1;
      seen.delete();
      for (int i = 0; i < 40; i++) begin
        set = free_set(rng.below(sets));
        pcs.push_back(pc_in_set(set, 200000 + 50000 * round + (i * 7919) % 50000, sets));
        tags.push_back(offer_uniform(new_slot(), rng.mask(60) | 32'h1, pcs[i]));
      end
      foreach (tags[i]) begin
        wait_accepted(tags[i]);
      end
      tick(20);
      pcs.sort();
      credit_cycles.delete();
      if (interval > 0) begin
        receiver(RX_INTERVAL, 0, interval);
      end else begin
        receiver(RX_PROMPT);
      end
      drain($sformatf("order %0d", round));
      if (seen.size() != pcs.size()) begin
        fail($sformatf("order %0d: %0d warps for %0d pools", round, seen.size(), pcs.size()));
      end
      if (seen.size() > 0 && seen[0].pc != pcs[0]) begin
        fail($sformatf("order %0d: first warp after release has pc %08h, lowest live pc %08h", round, seen[0].pc, pcs[0]));
      end
      if (interval > 0) begin
        foreach (seen[i]) begin
          if (i < pcs.size() && seen[i].pc != pcs[i]) begin
            fail($sformatf("order %0d: warp %0d has pc %08h, expected %08h (lowest pc first)", round, i, seen[i].pc, pcs[i]));
          end
        end
        // a credit in cycle r allows a commit in r + 1, at the port in r + 4
        foreach (seen[i]) begin
          follows = 1'b0;
          foreach (credit_cycles[j]) begin
            if (credit_cycles[j] + 1 + COMMIT_TO_PORT == seen[i].cycle) begin
              follows = 1'b1;
            end
          end
          if (!follows) begin
            fail($sformatf("order %0d: warp in cycle %0d follows no credit by %0d cycles", round, seen[i].cycle, 1 + COMMIT_TO_PORT));
          end
        end
      end else begin
        out_of_order = 0;
        for (int i = 1; i < seen.size(); i++) begin
          if (seen[i].pc < seen[i - 1].pc) begin
            out_of_order++;
          end
        end
        $display("order %0d: %0d of %0d warps below the pc of the warp before, after a prompt release", round, out_of_order, seen.size());
      end
      collect = 1'b0;
      seen.delete();
      track_sets = 1'b0;
      tick(12);
    endtask

    // credits: receivers that hold credits, and a core reset in mid-traffic

    task automatic traffic(int cycles, int rate, int density, int divergent);
      for (int c = 0; c < cycles; c++) begin
        @(negedge clk);
        if (offers.size() < 3 && rng.chance(rate)) begin
          random_outcome(density, divergent, 30);
        end
      end
    endtask

    task automatic test_credit();
      int tags[$];
      longint warps_before;
      build_hot_pcs(1);

      // r2: one and then two credits in circulation
      for (int held = credits - 1; held >= credits - 2; held--) begin
        receiver(RX_PROMPT, held);
        warps_before = warps_issued;
        traffic(1500, 90, 60, 50);
        if (warps_issued - warps_before < 100) begin
          fail($sformatf("credit: only %0d warps issued with %0d credits in circulation", warps_issued - warps_before, credits - held));
        end
        receiver(RX_PROMPT);
        drain($sformatf("credit, %0d held", held));
      end

      // a late receiver
      receiver(RX_LATE, 0, 10);
      traffic(1500, 90, 60, 50);
      receiver(RX_PROMPT);
      drain("credit, late receiver");
      check_counters("credit");

      // r7: a core reset in mid-traffic, with outcomes offered through it
      for (int r = 0; r < 3; r++) begin
        receiver(r == 1 ? RX_LATE : RX_PROMPT, r == 2 ? credits - 1 : 0, 6);
        traffic(200 + rng.below(200), 100, 70, 50);
        for (int i = 0; i < 2; i++) begin
          random_outcome(70, 50, 30);
        end
        core_reset(8 + rng.below(8));
        traffic(300, 100, 70, 50);
        receiver(RX_PROMPT);
        drain($sformatf("credit, core reset %0d", r));
      end

      // the counter starts at credits after the reset, and credits returned during it are ignored:
      // exactly that many warps without a credit
      credit_in_reset = 1'b1;
      core_reset(10);
      credit_in_reset = 1'b0;
      tick(8);
      receiver(RX_PROMPT, credits);
      tags.delete();
      warps_before = warps_issued;
      for (int i = 0; i < credits + 4; i++) begin
        tags.push_back(offer_uniform(new_slot(), 32'h3, fresh_pc(i % sets)));
      end
      tick(80);
      if (warps_issued - warps_before != credits) begin
        fail($sformatf("credit: %0d warps issued after a core reset with no credit returned, expected %0d",
                       warps_issued - warps_before, credits));
      end
      receiver(RX_PROMPT);
      drain("credit, after reset");
      tick(40);
      check_counters("credit after reset");
    endtask

    // aging: a direct-issue burst passes over a low-pc pool until it is urgent

    task automatic starve(int limit);
      int set_low;
      int set_full;
      int tag_low;
      longint a;
      longint issued_at;
      longint lower;
      longint upper;
      int limit_value;
      slot_t slot;
      mask_t active;
      pc_t low;
      limit_value = (limit == 0) ? 63 : limit;
      reg_write(REG_AGE, 32'(limit));
      receiver(RX_PROMPT);
      quiesce("starve");
      set_low = 4;
      set_full = 16;
      low = low_pc(set_low, 200 + limit);
      collect = 1'b1;
      seen.delete();
      tag_low = offer_uniform(new_slot(), 32'h0000000F, low);
      for (int i = 0; i < 4; i++) begin
        void'(offer_uniform(new_slot(), 32'hFFFFFFF0, fresh_pc(set_full)));
      end
      issued_at = -1;
      first_stall = -1;
      wait_accepted(tag_low);
      a = accept_cycle(tag_low);
      lower = a + 2 + 1 + AGE_TICK * (limit_value - 1) + COMMIT_TO_PORT;
      upper = a + 4 + aging_bound(limit, pools) + COMMIT_TO_PORT;
      while (issued_at < 0 && cycle < upper + 40) begin
        @(negedge clk);
        if (offers.size() < 2) begin
          if (pick_slot('1, 32, slot, active)) begin
            void'(offer_uniform(slot, active, fresh_pc(set_full)));
          end
        end
        foreach (seen[i]) begin
          if (seen[i].pc == low) begin
            issued_at = seen[i].cycle;
          end
        end
        while (seen.size() > 16) begin
          void'(seen.pop_front());
        end
      end
      if (issued_at < 0) begin
        fail($sformatf("aging limit %0d: low-pc pool not issued within %0d cycles of its acceptance", limit, upper - a));
      end else begin
        $display("aging limit %0d: low-pc pool issued %0d cycles after acceptance behind a direct burst (bound %0d, not before %0d)",
                 limit, issued_at - a, upper - a, lower - a);
        if (issued_at > upper) begin
          fail($sformatf("aging limit %0d: low-pc pool issued %0d cycles after acceptance, bound %0d", limit, issued_at - a, upper - a));
        end
        if (issued_at < lower) begin
          fail($sformatf("aging limit %0d: low-pc pool issued %0d cycles after acceptance, before it can be urgent (%0d)",
                         limit, issued_at - a, lower - a));
        end
      end
      if (first_stall >= 0 && first_stall < lower - COMMIT_TO_PORT - 4) begin
        fail($sformatf("aging limit %0d: intake stalled %0d cycles into a direct burst, before any pool can be urgent",
                       limit, first_stall - a));
      end
      collect = 1'b0;
      seen.delete();
      drain("starve");
    endtask

    // an urgent pool wins over a live pool of lower pc, and holds the intake
    task automatic urgent_order();
      pc_t high;
      pc_t low;
      int tag;
      logic [31:0] status;
      int waited;
      longint accepted_before;
      reg_write(REG_AGE, 32'd63);
      use_up_credits();
      collect = 1'b1;
      seen.delete();
      high = fresh_pc(10);
      low = low_pc(12, 300);
      tag = offer_uniform(new_slot(), 32'hFF, high);
      wait_accepted(tag);
      tick(AGE_TICK * 30);
      tag = offer_uniform(new_slot(), 32'hFF00, low);
      wait_accepted(tag);
      tick(2);

      // the older pool has 29 ticks or more, the newer one a few, so only the older is urgent
      reg_write(REG_AGE, 32'd20);
      status = 0;
      waited = 0;
      while (!status[2] && waited < 20) begin
        reg_read(REG_STATUS, status);
        waited++;
      end
      if (!status[2]) begin
        fail("urgent order: STATUS.URGENT never set");
      end
      accepted_before = outcomes_accepted;
      tag = offer_uniform(new_slot(), 32'hFF0000, fresh_pc(13));
      tick(20);
      if (outcomes_accepted != accepted_before) begin
        fail("urgent order: outcome accepted while an urgent pool waits");
      end
      credit_plan.delete();
      credit_plan.push_back(cycle + 2);
      rx_keep = 0;
      rx_mode = RX_SCHEDULED;
      tick(12);
      if (seen.size() < 1 || seen[0].pc != high) begin
        fail($sformatf("urgent order: first warp is %s, expected the urgent pool at pc %08h",
                       seen.size() > 0 ? warp_text(seen[0]) : "none", high));
      end
      receiver(RX_PROMPT);
      drain("urgent order");
      collect = 1'b0;
      seen.delete();
      tick(10);
      reg_read(REG_STATUS, status);
      if (status[2]) begin
        fail("urgent order: STATUS.URGENT still set after the drain");
      end
    endtask

    // a pool allocated in cycle n, one to seven cycles after its acceptance, turns urgent at the
    // end of the limit-th tick after n. br_ready must stay high until the first pool can be urgent
    // and be low once the last one must be
    task automatic aging_sweep(int limit, bit descending);
      int limit_value;
      int tags[$];
      int set;
      int pool;
      int by_pc[pc_t];
      int expected_order[$];
      int mismatches;
      pc_t pc;
      slot_t slot;
      mask_t active;
      mask_t want;
      place_t kind;
      longint first;
      longint last;
      longint ready_until;
      longint held_from;
      longint fell;
      bit rose;
      limit_value = (limit == 0) ? 63 : limit;
      receiver(RX_PROMPT);
      quiesce("aging sweep");
      use_up_credits();
      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
      reg_write(REG_AGE, 32'(limit));
      tick(AGE_TICK + 4);
      expect_begin();

      // four pools in each set in turn
      for (int i = 0; i < sets; i++) begin
        set = descending ? sets - 1 - i : i;
        for (int way = 0; way < WAYS; way++) begin
          pc = pc_in_set(set, (i * WAYS + way) * 4096 + rng.below(4096), sets);
          want = rng.mask(15);
          if (want == 0) begin
            want[rng.below(LANES)] = 1'b1;
          end
          if (!pick_slot(want, 1, slot, active)) begin
            fail("aging sweep: no warp slot with free lanes");
          end
          kind = model.place(pc, active, slot, -1, pool);
          if (kind != PLACE_ALLOC) begin
            fail($sformatf("aging sweep: model placed pc %08h as %s", pc, kind.name()));
          end
          tags.push_back(offer_uniform(slot, active, pc));
        end
      end
      foreach (tags[i]) begin
        wait_accepted(tags[i]);
      end
      first = accept_cycle(tags[0]);
      last = accept_cycle(tags[$]);
      ready_until = first + AGE_TICK * limit_value - 13;
      held_from = last + AGE_TICK * limit_value + 9;
      if (last + 2 >= ready_until) begin
        fail($sformatf("aging sweep: outcomes accepted up to cycle %0d, too late for the limit %0d", last - first, limit_value));
      end

      // br_ready against the earliest and the latest urgency
      fell = -1;
      rose = 1'b0;
      while (cycle <= held_from + AGE_TICK) begin
        @(negedge clk);
        if (cycle > last + 1 && br_ready === 1'b0 && fell < 0) begin
          fell = cycle;
        end
        if (fell >= 0 && br_ready !== 1'b0 && !rose) begin
          fail($sformatf("aging sweep, limit %0d: br_ready high in cycle %0d with every pool live and urgent pools waiting",
                         limit_value, cycle));
          rose = 1'b1;
        end
      end
      if (fell < 0) begin
        fail($sformatf("aging sweep, limit %0d: br_ready never fell", limit_value));
      end else if (fell <= ready_until) begin
        fail($sformatf("aging sweep, limit %0d: br_ready low in cycle %0d after the first acceptance, before any pool can be urgent (%0d)",
                       limit_value, fell - first, ready_until + 1 - first));
      end else if (fell > held_from) begin
        fail($sformatf("aging sweep, limit %0d: br_ready still high %0d cycles after the first acceptance, every pool is urgent by %0d",
                       limit_value, fell - first, held_from - first));
      end

      // issue enabled with no credit, then one credit every five cycles
      reg_write(REG_CTRL, 32'h7);
      tick(8);
      if (seen.size() != 0) begin
        fail($sformatf("aging sweep: %0d warps issued with no credit", seen.size()));
      end
      foreach (model.live[p]) begin
        if (model.live[p]) begin
          by_pc[model.pc[p]] = p;
        end
      end
      foreach (by_pc[key]) begin
        expected_order.push_back(by_pc[key]);
      end
      receiver(RX_INTERVAL, 0, 5);
      drain($sformatf("aging sweep, limit %0d", limit_value));
      if (seen.size() != expected_order.size()) begin
        fail($sformatf("aging sweep, limit %0d: %0d warps for %0d pools", limit_value, seen.size(), expected_order.size()));
      end
      mismatches = 0;
      foreach (expected_order[i]) begin
        pool = expected_order[i];
        if (i < seen.size() && !same_warp(seen[i], model.commit(pool))) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("aging sweep, limit %0d: warp %0d in cycle %0d is %s, expected urgent pool %0d with pc %08h",
                           limit_value, i, seen[i].cycle, warp_text(seen[i]), pool, model.pc[pool]));
          end
        end
      end
      if (mismatches > 4) begin
        fail($sformatf("aging sweep, limit %0d: %0d warps out of pc order", limit_value, mismatches));
      end
      $display("aging sweep, limit %0d: br_ready fell %0d cycles after the first of %0d acceptances (window %0d to %0d), %0d warps in pc order",
               limit_value, fell - first, tags.size(), ready_until + 1 - first, held_from - first, seen.size() - mismatches);
      collect = 1'b0;
      seen.delete();
      expected.delete();
      receiver(RX_PROMPT);
      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));
    endtask

    // distinct expected values, so a swapped or lost read shows
    task automatic check_counters_exact(string where, logic [31:0] expected_value[COUNTERS]);
      logic [31:0] value;
      for (int i = 0; i < COUNTERS; i++) begin
        reg_read(REG_OUTCOMES + 12'(4 * i), value);
        if (value !== expected_value[i]) begin
          fail($sformatf("%s: %s reads %0d, expected %0d", where, reg_name(REG_OUTCOMES + 12'(4 * i)), value, expected_value[i]));
        end
      end
      for (int i = 0; i < COUNTERS; i++) begin
        for (int j = 0; j < i; j++) begin
          if (expected_value[i] == expected_value[j]) begin
            fail($sformatf("%s: bench case gives %s and %s the same value %0d", where,
                           reg_name(REG_OUTCOMES + 12'(4 * j)), reg_name(REG_OUTCOMES + 12'(4 * i)), expected_value[i]));
          end
        end
      end
    endtask

    // with no credit the first pool waits as the candidate from the cycle in which an idle unit
    // would commit it, so CREDIT_STALL counts exactly the cycles up to the returned credit
    task automatic counter_case();
      logic [31:0] value;
      logic [31:0] expected_value[COUNTERS];
      pc_t z[5];
      pc_t y;
      slot_t slot[7];
      int tags[$];
      int set;
      int pool;
      int hold;
      longint ready_cycle;
      longint credit_cycle;
      set = 6 % sets;
      hold = 80;
      receiver(RX_PROMPT);
      reg_write(REG_AGE, 32'd63);
      quiesce("counter case");
      reg_write(REG_CLEAR, 32'h1);
      counts = '{default: 0};
      use_up_credits();
      reg_read(REG_CREDIT_STALL, value);
      if (value != 0) begin
        fail($sformatf("counter case: CREDIT_STALL %0d although no warp waited for a credit", value));
      end

      // z[0] has the least pc and is never joined
      for (int i = 0; i < 5; i++) begin
        z[i] = pc_from_fold(fold_for_set(set, 10'(rng.next()), sets), 10'(100 + 50 * i), 10'(rng.next()));
      end
      y = pc_from_fold(fold_for_set(19 % sets, 10'(rng.next()), sets), 10'd120, 10'(rng.next()));
      for (int i = 0; i < 7; i++) begin
        slot[i] = new_slot();
      end
      expect_begin();
      model.reset_tally();
      tags.push_back(offer_uniform(slot[0], 32'h0000_000F, z[0]));
      tags.push_back(offer(slot[1], 32'h0000_0FF0, 32'h0000_00F0, z[1], y));
      tags.push_back(offer(slot[2], 32'h000F_F000, 32'h0000_F000, z[2], z[1]));
      tags.push_back(offer_uniform(slot[3], 32'h00F0_0000, z[3]));
      tags.push_back(offer_uniform(slot[4], 32'h0F00_0000, z[2]));
      tags.push_back(offer_uniform(slot[5], 32'hF000_0000, z[3]));
      tags.push_back(offer_uniform(slot[6], 32'h0000_FFFF, z[4]));
      void'(model.place(z[0], 32'h0000_000F, slot[0], -1, pool));
      void'(model.place(z[1], 32'h0000_00F0, slot[1], -1, pool));
      void'(model.place(y, 32'h0000_0F00, slot[1], -1, pool));
      void'(model.place(z[2], 32'h0000_F000, slot[2], -1, pool));
      void'(model.place(z[1], 32'h000F_0000, slot[2], -1, pool));
      void'(model.place(z[3], 32'h00F0_0000, slot[3], -1, pool));
      void'(model.place(z[2], 32'h0F00_0000, slot[4], -1, pool));
      void'(model.place(z[3], 32'hF000_0000, slot[5], -1, pool));
      void'(model.place(z[4], 32'h0000_FFFF, slot[6], -1, pool));
      foreach (tags[i]) begin
        wait_accepted(tags[i]);
      end
      ready_cycle = accept_cycle(tags[0]) + IDLE_POOL_LATENCY - COMMIT_TO_PORT;
      credit_cycle = ready_cycle + hold;
      expect_warp(z[4], 32'h0000_FFFF, fill_slots(32'h0000_FFFF, slot[6]), credit_cycle + 1 + COMMIT_TO_PORT);
      expect_pools(-1, -1);

      // all pools urgent before the credit
      tick(10);
      reg_write(REG_AGE, 32'd1);
      if (cycle + AGE_TICK + SELECTOR_LAG + 4 >= credit_cycle) begin
        fail($sformatf("counter case: limit written in cycle %0d, too late for the credit in cycle %0d", cycle, credit_cycle));
      end
      credit_plan.delete();
      for (int i = 0; i < credits; i++) begin
        credit_plan.push_back(credit_cycle + i);
      end
      rx_keep = 0;
      rx_mode = RX_SCHEDULED;
      while (cycle <= credit_cycle + credits) begin
        tick();
      end
      if (seen.size() == 0 || seen[0].cycle != credit_cycle + 1 + COMMIT_TO_PORT) begin
        fail($sformatf("counter case: first warp after the credit in cycle %0d %s", credit_cycle,
                       seen.size() == 0 ? "missing" : $sformatf("in cycle %0d", seen[0].cycle)));
      end
      receiver(RX_PROMPT);
      expect_check("counter case");
      tick(40);
      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));

      expected_value[0] = 32'(counts.outcomes);
      expected_value[1] = 32'(counts.merges);
      expected_value[2] = 32'(model.joins);
      expected_value[3] = 32'(credits + model.allocs);
      expected_value[4] = 32'(model.directs);
      expected_value[5] = 32'(counts.issued);
      expected_value[6] = 32'(counts.lanes);
      expected_value[7] = 32'(model.allocs);
      expected_value[8] = 32'(counts.intake_stall);
      expected_value[9] = 32'(hold + 1);
      check_counters_exact("counter case", expected_value);
      $display("counter case: %0d outcomes, %0d joins, %0d allocations, %0d direct, %0d intake stall cycles, %0d credit stall cycles",
               counts.outcomes, model.joins, credits + model.allocs, model.directs, counts.intake_stall, hold + 1);
    endtask

    task automatic test_urgent();
      logic [31:0] value;
      starve(2);
      starve(5);
      urgent_order();
      starve(0);
      reg_read(REG_URGENT, value);
      if (value == 0) begin
        fail("urgent: URGENT counter is zero after urgent pools were issued");
      end
      check_counters("urgent");

      // aging of every pool
      reg_write(REG_CLEAR, 32'h1);
      counts = '{default: 0};
      aging_sweep(12, 1'b0);
      aging_sweep(0, 1'b1);
      reg_read(REG_URGENT, value);
      if (value != 32'(2 * pools)) begin
        fail($sformatf("aging sweep: URGENT %0d after %0d urgent pools were committed", value, 2 * pools));
      end
      check_counters("aging sweep");

      counter_case();
    endtask

    // registers and the AHB port

    task automatic enables();
      longint warps_before;
      longint outcomes_before;
      logic [31:0] status;
      int tags[$];
      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
      tick(4);
      warps_before = warps_issued;
      for (int i = 0; i < 4; i++) begin
        tags.push_back(offer_uniform(new_slot(), 32'hF << (4 * i), fresh_pc(i)));
      end
      foreach (tags[i]) begin
        wait_accepted(tags[i]);
      end
      tick(40);
      if (warps_issued != warps_before) begin
        fail($sformatf("%0d warps issued with ISSUE_EN 0", warps_issued - warps_before));
      end
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1) begin
        fail($sformatf("STATUS %08h with pools live and ISSUE_EN 0", status));
      end
      reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
      tick(4);
      outcomes_before = outcomes_accepted;
      void'(offer_uniform(new_slot(), 32'hFF, fresh_pc(7)));
      tick(40);
      if (outcomes_accepted != outcomes_before) begin
        fail("outcome accepted with INTAKE_EN 0");
      end
      if (warps_issued - warps_before != 4) begin
        fail($sformatf("%0d warps issued after ISSUE_EN was set, expected 4", warps_issued - warps_before));
      end
      reg_write(REG_CTRL, 32'h7);
      drain("enables");
      tick(20);
    endtask

    task automatic test_ahb();
      logic [31:0] data;
      logic [31:0] value;
      ahb_result_t result;
      int ids[$];
      logic [11:0] unmapped[$];
      logic [11:0] read_only[$];
      logic [31:0] frozen[COUNTERS];

      // reset values
      foreach (reg_list[i]) begin
        if (reg_readable(reg_list[i])) begin
          reg_expect(reg_list[i], reg_reset_value(reg_list[i]), "reset value");
        end
      end

      // stored and reserved bits
      for (int i = 0; i < 8; i++) begin
        value = rng.next();
        reg_write(REG_AGE, value);
        reg_expect(REG_AGE, value & reg_stored_bits(REG_AGE), "AGE write");
      end
      reg_write(REG_CTRL, 32'hFFFF_FFF8 | 32'h3);
      reg_expect(REG_CTRL, 32'h3, "CTRL write");
      reg_write(REG_CTRL, 32'h7);
      reg_write(REG_AGE, 32'd32);

      // errors: size, alignment, unmapped, read-only, write-only
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          expect_error(REG_AGE, 1'b1, 32'h11, 3'(size), "size");
          expect_error(REG_AGE, 1'b0, 32'h0, 3'(size), "size");
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(REG_AGE + 12'(offset), 1'b1, 32'h12, 3'b010, "alignment");
        expect_error(REG_PARAMS + 12'(offset), 1'b0, 32'h0, 3'b010, "alignment");
      end
      unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h068, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        expect_error(unmapped[i], 1'b0, 32'h0, 3'b010, "unmapped");
        expect_error(unmapped[i], 1'b1, 32'h13, 3'b010, "unmapped");
      end
      read_only = '{REG_STATUS, REG_PARAMS, REG_OUTCOMES, REG_ISSUED, REG_CREDIT_STALL};
      foreach (read_only[i]) begin
        expect_error(read_only[i], 1'b1, 32'hFFFF_FFFF, 3'b010, "read-only");
      end
      expect_error(REG_CLEAR, 1'b0, 32'h0, 3'b010, "write-only");
      reg_expect(REG_AGE, 32'd32, "AGE after refused writes");
      reg_expect(REG_PARAMS, params_value(sets, credits), "PARAMS after a refused write");

      // idle and busy transfers get a zero-wait OKAY; the idle check runs at every edge
      ids.delete();
      ids.push_back(ahb_submit(REG_AGE, 1'b1, 32'h15, 3'b010, 2'b00));
      ids.push_back(ahb_submit(REG_AGE, 1'b1, 32'h16, 3'b010, 2'b01));
      ids.push_back(ahb_submit(REG_AGE, 1'b0, 32'h0));
      foreach (ids[i]) begin
        ahb_wait(ids[i], result);
      end
      if (result.error || result.data != 32'd32) begin
        fail($sformatf("AGE reads %0d after IDLE and BUSY transfers, expected 32", result.data));
      end

      // an address phase held by another slave's wait state is taken once
      ahb_access(REG_AGE, 1'b1, 32'h21, result, 3'b010, 3);
      if (result.error) begin
        fail("write after a bus wait state answered ERROR");
      end
      ahb_access(REG_AGE, 1'b0, 32'h0, result, 3'b010, 2);
      if (result.error || result.data != 32'h21) begin
        fail($sformatf("read after a bus wait state: %08h, expected 00000021", result.data));
      end

      // pipelined transfers are performed in order
      ids.delete();
      ids.push_back(ahb_submit(REG_AGE, 1'b1, 32'h05, 3'b010));
      ids.push_back(ahb_submit(REG_AGE, 1'b0, 32'h0));
      ids.push_back(ahb_submit(REG_AGE, 1'b1, 32'h06, 3'b010));
      ids.push_back(ahb_submit(REG_STATUS, 1'b1, 32'h0, 3'b010));
      ids.push_back(ahb_submit(REG_AGE, 1'b0, 32'h0));
      ids.push_back(ahb_submit(REG_PARAMS, 1'b0, 32'h0));
      ids.push_back(ahb_submit(REG_AGE, 1'b0, 32'h0, 3'b010, 2'b11));
      for (int i = 0; i < ids.size(); i++) begin
        ahb_wait(ids[i], result);
        case (i)
          1: if (result.error || result.data != 32'h05) fail($sformatf("pipelined read 1: %08h", result.data));
          3: if (!result.error) fail("pipelined write to STATUS answered OKAY");
          4: if (result.error || result.data != 32'h06) fail($sformatf("pipelined read 2: %08h", result.data));
          5: if (result.error || result.data != params_value(sets, credits)) fail($sformatf("pipelined PARAMS: %08h", result.data));
          6: if (result.error || result.data != 32'h06) fail($sformatf("SEQ read of AGE: %08h", result.data));
          default: if (result.error) fail($sformatf("pipelined transfer %0d answered ERROR", i));
        endcase
      end
      reg_write(REG_AGE, 32'd32);

      // counters follow the ports; COUNT_EN stops them, CLEAR clears them
      build_hot_pcs(1);
      receiver(RX_LATE, 0, 4);
      traffic(1500, 70, 50, 40);
      receiver(RX_PROMPT);
      drain("ahb traffic");
      tick(40);
      check_counters("ahb");
      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_ISSUE_EN);
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(REG_OUTCOMES + 12'(4 * i), frozen[i]);
      end
      traffic(300, 70, 50, 40);
      drain("ahb traffic, counting off");
      tick(40);
      for (int i = 0; i < COUNTERS; i++) begin
        reg_expect(REG_OUTCOMES + 12'(4 * i), frozen[i], "counter with COUNT_EN 0");
      end
      reg_write(REG_CLEAR, 32'h1);
      for (int i = 0; i < COUNTERS; i++) begin
        reg_expect(REG_OUTCOMES + 12'(4 * i), 32'h0, "counter after CLEAR");
      end
      reg_write(REG_CTRL, 32'h7);
      counts = '{default: 0};
      stall_exact = 1'b1;
      traffic(500, 70, 50, 40);
      drain("ahb traffic after clear");
      tick(40);
      check_counters("ahb after clear");

      // ISSUE_EN 0 keeps pools live; INTAKE_EN 0 stops acceptance alone
      enables();

      // memory test refused while the intake is enabled
      reg_write(REG_BIST, BIST_START);
      reg_read(REG_BIST, data);
      if ((data & (BIST_REFUSED | BIST_RUNNING)) != BIST_REFUSED) begin
        fail($sformatf("BIST start with INTAKE_EN 1: BIST reads %08h, expected REFUSED alone", data));
      end
      reg_expect(REG_STATUS, 32'h0, "STATUS when idle");
    endtask

    // each reset alone in mid-traffic, and an access right after it

    bit traffic_stop = 1'b0;

    task automatic background_traffic();
      while (!traffic_stop) begin
        @(negedge clk);
        if (offers.size() < 3 && rng.chance(70)) begin
          random_outcome(60, 40, 30);
        end
      end
    endtask

    task automatic test_reset();
      ahb_result_t result;
      ahb_result_t first;
      int id;
      int ids[$];
      longint warps_before;
      logic [31:0] expected_age;
      build_hot_pcs(1);
      receiver(RX_LATE, 0, 3);
      traffic_stop = 1'b0;
      fork
        background_traffic();
      join_none

      // fabric reset alone: a write abandoned in flight, an access in the first cycle after
      reg_write(REG_AGE, 32'd40);
      tick(200);
      warps_before = warps_issued;
      id = ahb_submit(REG_AGE, 1'b1, 32'd41);
      @(negedge hclk);
      @(negedge hclk);
      fabric_reset(5);
      id = ahb_submit(REG_AGE, 1'b0, 32'h0);
      fabric_reset_wait();
      ahb_wait(id, result);
      if (result.error || (result.data != 32'd40 && result.data != 32'd41)) begin
        fail($sformatf("fabric reset: read in the first cycle after release answered %s with %0d, expected 40 or 41",
                       string'(result.error ? "ERROR" : "OKAY"), result.data));
      end
      if (result.taken_hcycle < 0) begin
        fail("fabric reset: read after release never taken");
      end
      fabric_reset(4);
      id = ahb_submit(REG_AGE, 1'b1, 32'd42);
      fabric_reset_wait();
      ahb_wait(id, result);
      if (result.error) begin
        fail("fabric reset: write in the first cycle after release answered ERROR");
      end
      reg_expect(REG_AGE, 32'd42, "fabric reset: write in the first cycle after release");
      reg_expect(REG_CTRL, 32'h7, "fabric reset: CTRL kept");
      tick(200);
      if (warps_issued - warps_before < 20) begin
        fail("fabric reset: traffic stopped");
      end

      // core reset alone: a transfer in flight and those during the reset answer ERROR
      id = ahb_submit(REG_PARAMS, 1'b0, 32'h0);
      tick(3);
      fork
        core_reset(100);
      join_none
      @(negedge hclk);
      @(negedge hclk);
      ids.delete();
      ids.push_back(ahb_submit(REG_AGE, 1'b1, 32'd50));
      ids.push_back(ahb_submit(REG_PARAMS, 1'b0, 32'h0));
      ahb_wait(id, result);
      if (!result.error && result.data != params_value(sets, credits)) begin
        fail($sformatf("core reset: transfer in flight returned %08h with OKAY", result.data));
      end
      foreach (ids[i]) begin
        ahb_wait(ids[i], result);
        if (rst_n !== 1'b0) begin
          fail("core reset: reset ended before the accesses during it completed");
        end else if (!result.error) begin
          fail($sformatf("core reset: %s during the core reset answered OKAY", string'(i == 0 ? "write" : "read")));
        end
      end
      @(posedge rst_n);
      id = ahb_submit(REG_AGE, 1'b1, 32'd51);
      ahb_wait(id, first);
      $display("reset: write in the first hclk cycle after rst_n rose answered %s", string'(first.error ? "ERROR" : "OKAY"));
      expected_age = first.error ? 32'(AGE_LIMIT_RESET) : 32'd51;
      ahb_access(REG_AGE, 1'b0, 32'h0, result);
      if (result.error) begin
        fail("core reset: read after the write following rst_n answered ERROR");
      end else if (result.data != expected_age) begin
        fail($sformatf("core reset: AGE reads %0d, expected %0d", result.data, expected_age));
      end
      reg_expect(REG_CTRL, 32'h7, "core reset: CTRL");

      // the port serves transfers taken 8 hclk cycles after rst_n rises
      tick(300);
      fork
        core_reset(10);
      join_none
      @(posedge rst_n);
      repeat (AHB_CORE_RESET_RECOVERY) @(posedge hclk);
      id = ahb_submit(REG_PARAMS, 1'b0, 32'h0);
      ahb_wait(id, result);
      if (result.error || result.data != params_value(sets, credits)) begin
        fail($sformatf("core reset: read taken %0d hclk cycles after rst_n rose answered %s with %08h",
                       AHB_CORE_RESET_RECOVERY + 1, string'(result.error ? "ERROR" : "OKAY"), result.data));
      end
      tick(300);

      // both resets together
      reg_write(REG_AGE, 32'd43);
      fork
        core_reset(12);
        fabric_reset(6);
      join
      fabric_reset_wait();
      repeat (AHB_CORE_RESET_RECOVERY) @(posedge hclk);
      reg_expect(REG_AGE, AGE_LIMIT_RESET, "both resets: AGE");
      tick(300);

      traffic_stop = 1'b1;
      receiver(RX_PROMPT);
      drain("reset");
      tick(40);
      check_counters("reset");
    endtask

    // memory test

    task automatic bist_run(string where, output logic [31:0] bist);
      longint started;
      realtime requested;
      string faulty;
      int wrong_reads;
      wfu_fault_pkg::bist_watch_begin();
      requested = $realtime;
      reg_write(REG_BIST, BIST_START);
      started = cycle;
      bist = BIST_RUNNING;
      while ((bist & BIST_RUNNING) != 0 && cycle - started < BIST_CYCLES_MAX + 200) begin
        tick(100);
        reg_read(REG_BIST, bist);
      end
      if ((bist & (BIST_RUNNING | BIST_DONE | BIST_REFUSED)) != BIST_DONE) begin
        fail($sformatf("%s: BIST reads %08h after %0d cycles, expected DONE", where, bist, cycle - started));
      end

      // port monitors of all eight macros
      tick(2);
      wfu_fault_pkg::bist_watch_end();
      if (wfu_fault_pkg::bist_monitors != 8 || wfu_fault_pkg::bist_started != 8 || wfu_fault_pkg::bist_complete != 8) begin
        fail($sformatf("%s: %0d macro port monitors, %0d saw the memory test start and %0d saw all of it, expected 8",
                       where, wfu_fault_pkg::bist_monitors, wfu_fault_pkg::bist_started, wfu_fault_pkg::bist_complete));
      end else if (wfu_fault_pkg::bist_mismatches != 0) begin
        fail($sformatf("%s: %0d macro port cycles differ from the memory-test sequence", where, wfu_fault_pkg::bist_mismatches));
      end else if (wfu_fault_pkg::bist_start_time < requested) begin
        fail($sformatf("%s: memory test began %0.3f ns before the write of BIST.START was issued",
                       where, requested - wfu_fault_pkg::bist_start_time));
      end

      // read data against the words written, wrong only in a macro with an injected fault
      faulty = wfu_fault_pkg::target_path();
      wrong_reads = 0;
      foreach (wfu_fault_pkg::bist_read_errors[path]) begin
        if (faulty == "" || !wfu_fault_pkg::contains(path, faulty)) begin
          fail($sformatf("%s: %0d memory-test reads of %s differ from the words written", where,
                         wfu_fault_pkg::bist_read_errors[path], path));
        end else begin
          wrong_reads += wfu_fault_pkg::bist_read_errors[path];
        end
      end
      if (faulty != "" && wrong_reads == 0) begin
        fail($sformatf("%s: no memory-test read of %s shows the injected fault", where, faulty));
      end
    endtask

    task automatic test_bist();
      logic [31:0] bist;
      logic [31:0] status;
      int match_count;
      int expected_group;
      logic [7:0] fail_bits;
      logic [7:0] seen_bits;
      string kind;
      int count;
      string paths[$];
      int types[$];

      // refused while the intake is on or a pool is live
      reg_write(REG_BIST, BIST_START);
      reg_read(REG_BIST, bist);
      if ((bist & (BIST_REFUSED | BIST_RUNNING)) != BIST_REFUSED) begin
        fail($sformatf("BIST start with INTAKE_EN 1: %08h", bist));
      end
      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
      void'(offer_uniform(new_slot(), 32'h7, fresh_pc(3)));
      tick(30);
      reg_write(REG_CTRL, CTRL_COUNT_EN);
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        fail($sformatf("STATUS.POOLS_LIVE clear with a pool live: %08h", status));
      end
      reg_write(REG_BIST, BIST_START);
      reg_read(REG_BIST, bist);
      if ((bist & (BIST_REFUSED | BIST_RUNNING)) != BIST_REFUSED) begin
        fail($sformatf("BIST start with a pool live: %08h", bist));
      end
      reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
      drain("bist setup");
      tick(20);
      reg_expect(REG_STATUS, 32'h0, "STATUS before the memory test");

      // a clean pass
      bist_run("bist pass", bist);
      if (bist[23:16] != 0) begin
        fail($sformatf("memory test failed with no fault injected: FAIL %02h", bist[23:16]));
      end

      // one fault in each macro in turn
      count = wfu_fault_pkg::macro_paths.size();
      if (count != 8) begin
        fail($sformatf("fault package lists %0d macros, expected 8", count));
      end
      seen_bits = 0;
      for (int m = 0; m < count; m++) begin
        kind = wfu_fault_pkg::macro_types[m];
        match_count = wfu_fault_pkg::inject(wfu_fault_pkg::fault_kind_t'(1 + m % 3), kind,
                                        wfu_fault_pkg::macro_paths[m],
                                        (kind == "fakeregfile_32x46") ? m * 3 % 32 : m * 17 % 128, m * 5 % 32);
        if (match_count != 1) begin
          fail($sformatf("fault injection into %s matched %0d macros", wfu_fault_pkg::macro_paths[m], match_count));
          continue;
        end
        bist_run($sformatf("bist fault %0d", m), bist);
        fail_bits = bist[23:16];
        wfu_fault_pkg::clear();
        if ($countones(fail_bits) != 1) begin
          fail($sformatf("fault in %s: FAIL %02h, expected exactly one bit", wfu_fault_pkg::macro_paths[m], fail_bits));
        end else if ((kind == "fakeregfile_32x46") != (fail_bits[3:0] != 0)) begin
          fail($sformatf("fault in %s (%s) reported as FAIL %02h", wfu_fault_pkg::macro_paths[m], kind, fail_bits));
        end else if ((seen_bits & fail_bits) != 0) begin
          fail($sformatf("fault in %s reported on FAIL %02h, as an earlier macro", wfu_fault_pkg::macro_paths[m], fail_bits));
        end
        seen_bits = seen_bits | fail_bits;
        $display("bist: fault %0d in %s gives FAIL %02h", 1 + m % 3, wfu_fault_pkg::macro_paths[m], fail_bits);
      end
      bist_run("bist pass after faults", bist);
      if (bist[23:16] != 0) begin
        fail($sformatf("memory test failed after the fault was cleared: FAIL %02h", bist[23:16]));
      end

      // every pool free afterwards
      reg_write(REG_CTRL, 32'h7);
      build_hot_pcs(1);
      receiver(RX_LATE, 0, 3);
      traffic(1500, 80, 60, 50);
      receiver(RX_PROMPT);
      drain("after the memory test");
    endtask

    // throughput

    int window = 2000;

    // pcs: 0 a loop of 300 consecutive pcs, 1 300 random pcs, 2 a fresh random pc each time;
    // in the first two, outcomes near in time share a few pcs, as warps in one loop do
    pc_t working_set[$];

    function automatic pc_t stream_pc(int pcs, int index);
      int position;
      if (pcs == 2) begin
        return random_pc();
      end
      position = (index / 8 + int'(rng.below(4))) % working_set.size();
      return working_set[position];
    endfunction

    task automatic feed(int cycles, bit divergent, int pcs, output real rate, output real issue_share);
      longint start_stalls;
      longint start_parts;
      longint start_warps;
      longint start_cycle;
      slot_t slot;
      mask_t active;
      mask_t taken;
      int index;
      pc_t pc;
      working_set.delete();
      for (int i = 0; i < 300; i++) begin
        working_set.push_back(pcs == 0 ? 30'h0040_0000 + 30'(i) : random_pc());
      end
      index = 0;
      start_parts = 0;
      start_warps = 0;
      start_cycle = 0;
      start_stalls = 0;
      ready_model = pcs < 2;
      for (int c = 0; c <= 200 + cycles; c++) begin
        @(negedge clk);
        if (c == 200) begin
          start_parts = parts_accepted;
          start_warps = warps_issued;
          start_cycle = cycle;
          start_stalls = counts.intake_stall;
          first_stall = -1;
        end
        if (divergent) begin
          if (c % 2 == 0 && pick_slot(rng.mask(35), 2, slot, active)) begin
            taken = rng.mask(50) & active;
            if (taken == 0 || taken == active) begin
              taken = active & (active - 1);
            end
            void'(offer(slot, active, taken, stream_pc(pcs, index), stream_pc(pcs, index + 4)));
            index++;
          end
        end else begin
          while (offers.size() < 3) begin
            if (pick_slot(rng.mask(15), 1, slot, active)) begin
              pc = stream_pc(pcs, index);
              void'(offer(slot, active, (index % 2) ? '1 : '0, pc, pc));
            end
            index++;
          end
        end
      end
      rate = real'(parts_accepted - start_parts) / real'(cycle - start_cycle);
      issue_share = real'(warps_issued - start_warps) / real'(parts_accepted - start_parts + 1);
      $display("feed: %0d parts in %0d cycles, %0d stall cycles from cycle %0d of the window, %0d outcomes waiting",
               parts_accepted - start_parts, cycle - start_cycle, counts.intake_stall - start_stalls,
               first_stall < 0 ? -1 : first_stall - start_cycle, offers.size());
      if (pcs < 2 && counts.intake_stall != start_stalls) begin
        fail($sformatf("throughput: %0d intake stall cycles with a %s outcome offered %s",
                       counts.intake_stall - start_stalls, divergent ? "divergent" : "uniform",
                       divergent ? "every two cycles" : "every cycle"));
      end
      ready_model = 1'b0;
    endtask

    // every set filled to four pools of fresh pcs while no credit is left
    task automatic fill_pools();
      slot_t slot;
      mask_t active;
      int set;
      track_sets = 1'b1;
      for (int s = 0; s < sets; s++) begin
        set_count[s] = 0;
      end
      receiver(RX_PROMPT, credits);
      set = 0;
      while (sets_live() < pools || rx_ready.size() < credits) begin
        @(negedge clk);
        if (offers.size() < 2 && sets_live() < pools) begin
          set = free_set(set + 1);
          if (set >= 0 && pick_slot(rng.mask(50), 1, slot, active)) begin
            void'(offer_uniform(slot, active, fresh_pc(set)));
          end
        end
      end
      tick(20);
    endtask

    realtime window_start_ns = 0;
    realtime window_end_ns = 0;

    // pools issued per cycle: each issue frees a way that a fresh outcome refills
    task automatic feed_refill(int cycles, bit divergent, output real merge_rate, output real issue_rate,
                               output longint window_start, output longint window_end, output int lowest_live);
      longint start_parts;
      longint start_warps;
      slot_t slot;
      mask_t active;
      mask_t taken;
      int first;
      int second;
      freed_sets.delete();
      track_freed = 1'b1;
      receiver(RX_PROMPT);
      start_parts = 0;
      start_warps = 0;
      window_start = 0;
      lowest_live = pools;
      for (int c = 0; c <= 200 + cycles; c++) begin
        @(negedge clk);
        if (c == 200) begin
          start_parts = parts_accepted;
          start_warps = warps_issued;
          window_start = cycle;
          window_start_ns = $realtime;
        end
        if (c > 200 && sets_live() < lowest_live) begin
          lowest_live = sets_live();
        end
        if (divergent) begin
          if (c % 2 == 0 && freed_sets.size() >= 2 && offers.size() < 2) begin
            first = freed_sets.pop_front();
            second = freed_sets.pop_front();
            if (pick_slot(rng.mask(50), 2, slot, active)) begin
              taken = rng.mask(50) & active;
              if (taken == 0 || taken == active) begin
                taken = active & (active - 1);
              end
              void'(offer(slot, active, taken, fresh_pc(first), fresh_pc(second)));
            end else begin
              freed_sets.push_front(second);
              freed_sets.push_front(first);
            end
          end
        end else begin
          if (freed_sets.size() >= 1 && offers.size() < 2) begin
            first = freed_sets.pop_front();
            if (pick_slot(rng.mask(50), 1, slot, active)) begin
              void'(offer_uniform(slot, active, fresh_pc(first)));
            end else begin
              freed_sets.push_front(first);
            end
          end
        end
      end
      window_end = cycle;
      window_end_ns = $realtime;
      merge_rate = real'(parts_accepted - start_parts) / real'(window_end - window_start);
      issue_rate = real'(warps_issued - start_warps) / real'(window_end - window_start);
      track_freed = 1'b0;
    endtask

    task automatic test_throughput();
      real rate[2][3];
      real share[2][3];
      real uniform_rate;
      real divergent_rate;
      real merge_rate;
      real issue_rate;
      longint window_start;
      longint window_end;
      int lowest_live;
      logic [31:0] direct_before;
      logic [31:0] direct_after;
      string names[3] = '{"loop-like pcs", "random pcs", "a fresh pc for every part"};

      // placements per cycle: a uniform outcome every cycle, a divergent one every two
      reg_write(REG_AGE, 32'd63);
      receiver(RX_PROMPT);
      for (int divergent = 0; divergent < 2; divergent++) begin
        for (int pcs = 0; pcs < 3; pcs++) begin
          feed(window, divergent, pcs, rate[divergent][pcs], share[divergent][pcs]);
          drain($sformatf("throughput, %s", names[pcs]));
          tick(20);
          $display("throughput: %s outcomes with %s: %0.3f placements per cycle, %0.3f warps issued per placement",
                   divergent ? "divergent" : "uniform", names[pcs], rate[divergent][pcs], share[divergent][pcs]);
        end
      end
      uniform_rate = (rate[0][0] < rate[0][1]) ? rate[0][0] : rate[0][1];
      divergent_rate = (rate[1][0] < rate[1][1]) ? rate[1][0] : rate[1][1];

      // one set's four pools drain at the full rate
      set_drain();

      // pools issued per cycle with every pool live and a fresh pool placed for each one issued
      read_counter(REG_DIRECT, direct_before);
      fill_pools();
      feed_refill(window, 1'b0, merge_rate, issue_rate, window_start, window_end, lowest_live);
      drain("throughput, issue");
      track_sets = 1'b0;
      tick(40);
      read_counter(REG_DIRECT, direct_after);
      if (direct_after != direct_before) begin
        fail($sformatf("throughput: %0d direct issues in the issue-rate run, where every placement had a free way",
                       direct_after - direct_before));
      end
      $display("throughput: issue run with at least %0d pools live, placements per cycle %0.3f", lowest_live, merge_rate);
      check_counters("throughput");

      $display("FIGURE uniform_merge_rate %0.3f", uniform_rate);
      $display("FIGURE divergent_merge_rate %0.3f", divergent_rate);
      $display("FIGURE issue_rate %0.3f", issue_rate);
      $display("FIGURE fresh_pc_uniform_merge_rate %0.3f", rate[0][2]);
      $display("FIGURE fresh_pc_divergent_merge_rate %0.3f", rate[1][2]);
    endtask

    // the four pools of one set, released together, reach the port in consecutive cycles
    task automatic set_drain();
      int set;
      longint first;
      longint last;
      use_up_credits();
      collect = 1'b1;
      seen.delete();
      set = 5 % sets;
      for (int i = 0; i < WAYS; i++) begin
        void'(offer_uniform(new_slot(), 32'h00FF << (8 * i), fresh_pc(set)));
      end
      tick(30);
      receiver(RX_PROMPT);
      drain("set drain");
      tick(20);
      if (seen.size() != WAYS) begin
        fail($sformatf("set drain: %0d warps for the %0d pools of one set", seen.size(), WAYS));
      end else begin
        first = seen[0].cycle;
        last = seen[WAYS - 1].cycle;
        $display("set drain: the four pools of set %0d reached the port in cycles %0d to %0d", set, first, last);
        $display("FIGURE set_drain_cycles %0d", last - first + 1);
      end
      collect = 1'b0;
      seen.delete();
    endtask

    // issue rate with the live pools below one input of the selector's root

    int burst_ways = 1;
    bit burst_rising = 1'b0;
    int join_cycles = 20000;
    int fresh_cycles = 10000;

    // warps left out at each end of a burst: the first ones are spent before any credit can
    // return, and the last ones come from the few pools still live
    localparam int BURST_EDGE = 8;

    // pools in the lowest ways of every set, made live with ISSUE_EN 0 and then released, with
    // every credit returned one to four cycles after its warp
    task automatic test_burst();
      int tags[$];
      int count;
      int first;
      int last;
      longint span;
      int unsigned key;
      bit keys[longint];
      slot_t slot;
      mask_t active;
      count = burst_ways * sets;
      first = BURST_EDGE;
      last = count - 1 - BURST_EDGE;
      if (burst_ways < 1 || burst_ways > WAYS || last <= first) begin
        fail($sformatf("burst: %0d ways of %0d sets leave no warp between the first and the last %0d", burst_ways, sets, BURST_EDGE));
        return;
      end
      if (credits < 8) begin
        fail($sformatf("burst: %0d credits, where one warp a cycle with credits returned within four cycles needs 8", credits));
        return;
      end

      // one pool in each way of every set, with pcs in random order or rising with the pool index
      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
      collect = 1'b1;
      seen.delete();
      for (int way = 0; way < burst_ways; way++) begin
        for (int set = 0; set < sets; set++) begin
          if (!pick_slot(32'hFF << (8 * way), 8, slot, active)) begin
            fail("burst: no warp slot with free lanes");
          end
          key = burst_rising ? pool_index(way, set, sets) + 1 : rng.below(1 << 20);
          while (keys.exists({set, key})) begin
            key = rng.below(1 << 20);
          end
          keys[{set, key}] = 1'b1;
          tags.push_back(offer_uniform(slot, active, pc_in_set(set, key, sets)));
        end
      end
      foreach (tags[i]) begin
        wait_accepted(tags[i]);
      end
      tick(SELECTABLE_MAX + 10);
      if (seen.size() != 0) begin
        fail($sformatf("burst: %0d warps issued with ISSUE_EN 0", seen.size()));
      end

      // release
      receiver(RX_LATE, 0, 3);
      reg_write(REG_CTRL, 32'h7);
      drain("burst");
      if (seen.size() != count) begin
        fail($sformatf("burst: %0d warps for %0d pools", seen.size(), count));
      end else begin
        span = seen[last].cycle - seen[first].cycle;
        $display("burst: %0d pools in ways 0 to %0d, pcs %s, warps %0d to %0d reached the port in %0d cycles (%0d at one warp a cycle)",
                 count, burst_ways - 1, burst_rising ? "rising" : "random", first + 1, last + 1, span, last - first);
        if (span != last - first) begin
          fail($sformatf("burst: warps %0d to %0d of %0d took %0d cycles, expected %0d at one warp a cycle",
                         first + 1, last + 1, count, span, last - first));
        end
      end
      collect = 1'b0;
      seen.delete();
      receiver(RX_PROMPT);
      tick(40);
      check_counters("burst");
    endtask

    // Pools of way 0 made live with ISSUE_EN 0 and then released together, with every credit
    // returned one to four cycles after its warp. The warps must reach the port least pc first
    // and one a cycle. first and last are the port cycles of the first and the last warp.
    task automatic release_pools(string where, int chosen[$], pc_t pcs[$], output longint first, output longint last);
      int tags[$];
      pc_t order[$];
      string cycles;
      slot_t slot;
      mask_t active;
      int placed;
      place_t kind;
      first = -1;
      last = -1;

      // pools
      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
      receiver(RX_LATE, 0, 3);
      model.clear();
      collect = 1'b1;
      seen.delete();
      foreach (chosen[i]) begin
        if (!pick_slot(32'hFFFF, 16, slot, active)) begin
          fail($sformatf("%s: no warp slot with free lanes", where));
        end
        kind = model.place(pcs[i], active, slot, -1, placed);
        if (kind != PLACE_ALLOC || placed != pool_index(0, chosen[i], sets)) begin
          fail($sformatf("%s: model placed pc %08h as %s in pool %0d, expected way 0 of set %0d",
                         where, pcs[i], kind.name(), placed, chosen[i]));
        end
        tags.push_back(offer_uniform(slot, active, pcs[i]));
      end
      foreach (tags[i]) begin
        wait_accepted(tags[i]);
      end
      while (buffer_parts.size() > 0) begin
        tick();
      end
      tick(10);
      if (seen.size() != 0) begin
        fail($sformatf("%s: %0d warps issued with ISSUE_EN 0", where, seen.size()));
      end

      // release
      reg_write(REG_CTRL, 32'h7);
      drain(where);
      order = pcs;
      order.sort();
      cycles = "";
      foreach (seen[i]) begin
        cycles = {cycles, $sformatf(" %0d", seen[i].cycle)};
      end
      if (seen.size() != order.size()) begin
        fail($sformatf("%s: %0d warps for %0d pools, in cycles%s", where, seen.size(), order.size(), cycles));
      end else begin
        first = seen[0].cycle;
        last = seen[$].cycle;
        if (last - first != order.size() - 1) begin
          fail($sformatf("%s: %0d warps in cycles%s, expected one a cycle", where, seen.size(), cycles));
        end
        foreach (seen[i]) begin
          if (seen[i].pc != order[i]) begin
            fail($sformatf("%s: warp %0d in cycle %0d has pc %08h, expected %08h (least pc first)",
                           where, i, seen[i].cycle, seen[i].pc, order[i]));
          end
        end
      end
      collect = 1'b0;
      seen.delete();
      receiver(RX_PROMPT);
      tick(20);
    endtask

    // releases where the next pool shares the committed one's subgroup or level-2 entry, then random bursts
    task automatic test_pool_release();
      int subgroup;
      int chosen[$];
      pc_t pcs[$];
      int free[$];
      int count;
      int pick;
      int warps;
      int idle;
      longint first;
      longint last;

      reg_write(REG_AGE, 32'd63);

      // Up to 64 pools each take two of the selector's 128 leaves, so a subgroup of eight leaves
      // holds four pools.
      subgroup = (pools > 64) ? 8 : 4;

      // way 0 of every set of the first subgroup
      for (int set = 0; set < subgroup; set++) begin
        chosen.push_back(set);
        pcs.push_back(fresh_pc(set));
      end
      release_pools("subgroup release", chosen, pcs, first, last);
      $display("subgroup release: the pools of sets 0 to %0d reached the port in cycles %0d to %0d",
               subgroup - 1, first, last);
      $display("FIGURE subgroup_release_cycles %0d", last - first + 1);

      // sets 0 and 1 share a level-2 entry and the third set is in the next subgroup, pcs rising
      chosen = '{0, 1, subgroup};
      pcs.delete();
      foreach (chosen[i]) begin
        pcs.push_back(fresh_pc(chosen[i]));
      end
      if (!(pcs[0] < pcs[1] && pcs[1] < pcs[2])) begin
        fail($sformatf("level-2 release: pcs %08h %08h %08h not rising", pcs[0], pcs[1], pcs[2]));
      end
      release_pools("level-2 release", chosen, pcs, first, last);
      $display("level-2 release: the pools of sets 0, 1 and %0d (pcs %08h %08h %08h) reached the port in cycles %0d to %0d",
               subgroup, pcs[0], pcs[1], pcs[2], first, last);
      $display("FIGURE level2_release_cycles %0d", last - first + 1);

      // bursts in distinct random sets with random pcs
      warps = 0;
      idle = 0;
      for (int round = 0; round < 20; round++) begin
        count = 2 + rng.below(11);
        free.delete();
        for (int set = 0; set < sets; set++) begin
          free.push_back(set);
        end
        chosen.delete();
        pcs.delete();
        for (int i = 0; i < count; i++) begin
          pick = rng.below(free.size());
          chosen.push_back(free[pick]);
          free.delete(pick);
          pcs.push_back(pc_in_set(chosen[i], rng.below(1 << 20), sets));
        end
        release_pools($sformatf("random release %0d", round), chosen, pcs, first, last);
        warps += count;
        if (first >= 0) begin
          idle += last - first + 1 - count;
        end
      end
      $display("random release: 20 bursts of 2 to 12 pools, %0d warps, %0d cycles without a warp", warps, idle);
      $display("FIGURE random_release_idle_cycles %0d", idle);
      check_counters("pool release");
    endtask

    // uniform outcomes every cycle to one pc in each set, chosen at random, with each pc's partial
    // warps taking its next four lanes in turn, so that many of them join
    task automatic test_join_stream();
      pc_t pcs[$];
      int group[$];
      int choice;
      int low_cycles;
      int idle_cycles;
      int held;
      longint start_parts;
      longint start_cycle;
      longint start_stalls;
      longint stalled;
      longint measured;
      logic [31:0] start_value[3];
      logic [31:0] end_value[3];
      logic [11:0] counter[3];
      mask_t lanes;
      slot_t slot;
      mask_t active;
      real rate;
      counter = '{REG_MERGES, REG_JOINS, REG_URGENT};
      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));
      receiver(RX_PROMPT);
      for (int i = 0; i < 3; i++) begin
        read_counter(counter[i], start_value[i]);
      end
      for (int set = 0; set < sets; set++) begin
        pcs.push_back(fresh_pc(set));
        group.push_back(0);
      end
      low_cycles = 0;
      idle_cycles = 0;
      held = 0;
      start_parts = 0;
      start_cycle = 0;
      start_stalls = 0;
      for (int c = 0; c <= 200 + join_cycles; c++) begin
        @(negedge clk);
        if (c == 200) begin
          start_parts = parts_accepted;
          start_cycle = cycle;
          start_stalls = counts.intake_stall;
        end
        if (c >= 200 && c < 200 + join_cycles) begin
          low_cycles += (br_ready !== 1'b1);
          idle_cycles += (br_valid !== 1'b1);
          held += (br_valid === 1'b1 && br_ready !== 1'b1 && ready_expected);
        end
        while (offers.size() < 3) begin
          choice = rng.below(sets);
          lanes = 32'hF << (4 * group[choice]);
          if (!pick_slot(lanes, 4, slot, active)) begin
            break;
          end
          group[choice] = (group[choice] + 1) % 8;
          void'(offer_uniform(slot, active, pcs[choice]));
        end
      end
      measured = cycle - start_cycle;
      rate = real'(parts_accepted - start_parts) / real'(measured);
      stalled = counts.intake_stall - start_stalls;
      drain("join stream");
      tick(40);
      for (int i = 0; i < 3; i++) begin
        read_counter(counter[i], end_value[i]);
      end
      $display("join stream: %0.3f placements per cycle over %0d cycles, br_ready low in %0d, %0d stalled cycles, %0d of them with room in the intake buffer, %0d of %0d partial warps joined, %0d urgent commits",
               rate, measured, low_cycles, stalled, held, end_value[1] - start_value[1],
               end_value[0] - start_value[0], end_value[2] - start_value[2]);
      if (low_cycles != 0) begin
        fail($sformatf("join stream: br_ready low in %0d of %0d cycles with a uniform outcome offered in every cycle",
                       low_cycles, measured));
      end
      if (idle_cycles != 0) begin
        fail($sformatf("join stream: no outcome offered in %0d cycles for want of free lanes", idle_cycles));
      end
      if (end_value[1] == start_value[1]) begin
        fail("join stream: no partial warp joined a pool");
      end
      check_counters("join stream");
    endtask

    logic [31:0] urgent_mark[2];
    bit urgent_marked[2];

    task automatic mark_urgent(int index);
      logic [31:0] value;
      reg_read(REG_URGENT, value);
      urgent_mark[index] = value;
      urgent_marked[index] = 1'b1;
    endtask

    // Every partial warp brings a fresh pc and a full mask, so pools are never joined and the ones
    // of high pc wait until they turn urgent. The measurement starts once the first pools can have
    // turned urgent.
    task automatic fresh_stream(int limit, bit divergent, real bar, output real rate);
      int warm;
      int missed;
      longint start_parts;
      longint start_cycle;
      longint start_stalls;
      longint stalled;
      longint waiting;
      longint measured;
      int held;
      slot_t slot;
      mask_t active;
      mask_t taken;
      string name;
      name = $sformatf("fresh pcs, %s, AGE.LIMIT %0d", string'(divergent ? "divergent" : "uniform"), limit);
      receiver(RX_PROMPT);
      reg_write(REG_AGE, 32'(limit));
      tick(AGE_TICK + 4);
      warm = AGE_TICK * limit + 300;
      urgent_marked = '{1'b0, 1'b0};
      missed = 0;
      waiting = 0;
      held = 0;
      start_parts = 0;
      start_cycle = 0;
      start_stalls = 0;
      for (int c = 0; c <= warm + fresh_cycles; c++) begin
        @(negedge clk);
        if (c == warm) begin
          start_parts = parts_accepted;
          start_cycle = cycle;
          start_stalls = counts.intake_stall;
          fork
            mark_urgent(0);
          join_none
        end
        if (c >= warm && c < warm + fresh_cycles) begin
          waiting += board.parts.size();
          held += (br_valid === 1'b1 && br_ready !== 1'b1 && ready_expected);
        end
        if (divergent) begin
          if (c % 2 == 0) begin
            if (pick_slot('1, LANES, slot, active)) begin
              taken = rng.mask(50);
              if (taken == 0 || taken == '1) begin
                taken = 32'h0000_FFFF;
              end
              void'(offer(slot, active, taken, random_pc(), random_pc()));
            end else if (c > warm && offers.size() == 0) begin
              missed++;
            end
          end
        end else begin
          while (offers.size() < 3 && pick_slot('1, LANES, slot, active)) begin
            void'(offer_uniform(slot, active, random_pc()));
          end
          if (c > warm && offers.size() == 0) begin
            missed++;
          end
        end
      end
      measured = cycle - start_cycle;
      rate = real'(parts_accepted - start_parts) / real'(measured);
      stalled = counts.intake_stall - start_stalls;
      fork
        mark_urgent(1);
      join_none
      drain(name);
      while (!urgent_marked[0] || !urgent_marked[1]) begin
        tick();
      end

      // each partial warp waiting holds a pool of its own, but for the few in the pipeline
      $display("%s: %0.3f placements per cycle over %0d cycles (bar %0.3f), %0d stalled cycles, %0d of them with room in the intake buffer, %0d urgent commits, %0.1f pools live on average, %0d outcomes missed for want of a free warp slot",
               name, rate, measured, bar, stalled, held, urgent_mark[1] - urgent_mark[0], real'(waiting) / real'(measured), missed);
      if (rate < bar) begin
        fail($sformatf("%s: %0.3f placements per cycle, below %0.3f", name, rate, bar));
      end
      if (missed != 0) begin
        fail($sformatf("%s: %0d outcomes missed for want of a free warp slot", name, missed));
      end
    endtask

    task automatic test_fresh_stream();
      real rate[2][2];
      int limits[2] = '{AGE_LIMIT_RESET, 63};
      for (int i = 0; i < 2; i++) begin
        for (int divergent = 0; divergent < 2; divergent++) begin
          fresh_stream(limits[i], divergent != 0, (divergent != 0) ? FRESH_DIVERGENT_RATE_MIN : FRESH_UNIFORM_RATE_MIN,
                       rate[i][divergent]);
        end
      end
      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));
      tick(40);
      check_counters("fresh pcs");
      for (int i = 0; i < 2; i++) begin
        $display("fresh pcs, AGE.LIMIT %0d: %0.3f uniform and %0.3f divergent placements per cycle", limits[i], rate[i][0], rate[i][1]);
      end
    endtask

    // STATUS.BUSY

    // STATUS read while the port shows a warp in one of the two cycles after each cycle of the
    // read, so that a committed warp is in flight in every cycle in which the read can sample it
    task automatic status_in_flight(output logic [31:0] value, output int uncovered);
      longint read_start;
      longint read_end;
      bit at_port[longint];
      collect = 1'b1;
      seen.delete();
      reg_write(REG_CTRL, 32'h7);
      read_start = cycle;
      reg_read(REG_STATUS, value);
      read_end = cycle;
      drain("status");
      foreach (seen[i]) begin
        at_port[seen[i].cycle] = 1'b1;
      end
      uncovered = 0;
      for (longint c = read_start; c <= read_end; c++) begin
        if (!at_port.exists(c + 1) && !at_port.exists(c + 2)) begin
          uncovered++;
        end
      end
      collect = 1'b0;
      seen.delete();
    endtask

    task automatic test_status();
      logic [31:0] value[4];
      int tags[$];
      int uncovered;
      slot_t slot;
      mask_t active;

      // one pool waits for ISSUE_EN
      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
      tags.push_back(offer_uniform(new_slot(), 32'h0000_00FF, fresh_pc(3)));
      wait_accepted(tags[0]);
      tick(100);
      reg_read(REG_STATUS, value[0]);
      if (value[0] !== status_value(1'b1, 1'b0, 1'b0)) begin
        fail($sformatf("status: STATUS reads %08h with one pool waiting for ISSUE_EN, expected %08h",
                       value[0], status_value(1'b1, 1'b0, 1'b0)));
      end
      reg_write(REG_CTRL, 32'h7);
      drain("status");
      tick(20);
      reg_expect(REG_STATUS, status_value(1'b0, 1'b0, 1'b0), "status: idle after ISSUE_EN was set");

      // one pool waits for a credit that the receiver never returns
      use_up_credits();
      tags.delete();
      tags.push_back(offer_uniform(new_slot(), 32'h0000_FF00, fresh_pc(9)));
      wait_accepted(tags[0]);
      tick(100);
      reg_read(REG_STATUS, value[1]);
      if (value[1] !== status_value(1'b1, 1'b0, 1'b0)) begin
        fail($sformatf("status: STATUS reads %08h with one pool waiting for a credit, expected %08h",
                       value[1], status_value(1'b1, 1'b0, 1'b0)));
      end
      receiver(RX_PROMPT);
      drain("status");
      tick(20);
      reg_expect(REG_STATUS, status_value(1'b0, 1'b0, 1'b0), "status: idle after the credits returned");

      // every pool live with ISSUE_EN 0, then released with STATUS read while warps are committed
      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
      tags.delete();
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < sets; set++) begin
          if (!pick_slot(32'hFF << (8 * way), 8, slot, active)) begin
            fail("status: no warp slot with free lanes");
          end
          tags.push_back(offer_uniform(slot, active, fresh_pc(set)));
        end
      end
      foreach (tags[i]) begin
        wait_accepted(tags[i]);
      end
      tick(SELECTABLE_MAX + 10);
      reg_read(REG_STATUS, value[2]);
      if (value[2] !== status_value(1'b1, 1'b0, 1'b0)) begin
        fail($sformatf("status: STATUS reads %08h with %0d pools waiting for ISSUE_EN, expected %08h",
                       value[2], pools, status_value(1'b1, 1'b0, 1'b0)));
      end
      status_in_flight(value[3], uncovered);
      if (uncovered != 0) begin
        fail($sformatf("status: %0d cycles of the STATUS read had no warp committed in the two cycles before, so the read cannot show BUSY for a committed warp",
                       uncovered));
      end else if (value[3] !== status_value(1'b1, 1'b1, 1'b0)) begin
        fail($sformatf("status: STATUS reads %08h while warps are committed in every cycle, expected %08h",
                       value[3], status_value(1'b1, 1'b1, 1'b0)));
      end
      tick(20);
      reg_expect(REG_STATUS, status_value(1'b0, 1'b0, 1'b0), "status: idle at the end");
      $display("status: %08h with a pool waiting for ISSUE_EN, %08h with one waiting for a credit, %08h with %0d waiting for ISSUE_EN, %08h while warps are committed",
               value[0], value[1], value[2], pools, value[3]);
      check_counters("status");
    endtask

    // power virus

    task automatic test_virus();
      real merge_rate;
      real issue_rate;
      longint window_start;
      longint window_end;
      int lowest_live;
      logic [31:0] direct_before;
      logic [31:0] direct_after;
      logic [31:0] issued_before;
      logic [31:0] issued_after;

      read_counter(REG_DIRECT, direct_before);
      ready_model = 1'b1;
      fill_pools();
      read_counter(REG_ISSUED, issued_before);
      feed_refill(window, 1'b1, merge_rate, issue_rate, window_start, window_end, lowest_live);
      ready_model = 1'b0;
      read_counter(REG_DIRECT, direct_after);
      read_counter(REG_ISSUED, issued_after);
      if (direct_after != direct_before) begin
        fail($sformatf("virus: %0d direct issues, where every placement had a free way", direct_after - direct_before));
      end
      drain("virus");
      track_sets = 1'b0;
      tick(40);
      check_counters("virus");
      $display("virus: at least %0d pools live in the window, %0d issued", lowest_live, issued_after - issued_before);
      if (issue_rate < 0.95 || lowest_live < pools - 8) begin
        fail($sformatf("virus: %0.3f warps issued per cycle with at least %0d of %0d pools live, not every pool live and an issue every cycle",
                       issue_rate, lowest_live, pools));
      end
      $display("FIGURE virus_merge_rate %0.3f", merge_rate);
      $display("FIGURE virus_issue_rate %0.3f", issue_rate);
      $display("FIGURE virus_direct_issues %0d", direct_after - direct_before);
      $display("FIGURE virus_min_live_pools %0d", lowest_live);
      $display("FIGURE virus_window_start_ns %0.1f", window_start_ns);
      $display("FIGURE virus_window_end_ns %0.1f", window_end_ns);
    endtask

    task automatic read_params();
      logic [31:0] value;
      reg_read(REG_PARAMS, value);
      if (value[15:8] >= 16 && value[15:8] <= SETS_MAX && value[7:0] == 8'(WAYS * value[15:8]) && value[19:16] != 0) begin
        sets = value[15:8];
        pools = WAYS * sets;
        credits = value[19:16];
      end else begin
        fail($sformatf("PARAMS reads %08h, which is no legal configuration; the specification's defaults are used", value));
      end
      model = new(sets);
      account = new(credits);
      $display("configuration: %0d sets, %0d pools, %0d credits", sets, pools, credits);
    endtask

    task automatic run();
      case (test_name)
        "random": test_random();
        "merge": test_merge();
        "order": begin
          test_order();
          tests.burst_ways = 1;
          test_burst();
          tests.burst_ways = 2;
          test_burst();
          tests.burst_rising = 1'b1;
          test_burst();
          test_pool_release();
        end
        "credit": test_credit();
        "urgent": test_urgent();
        "ahb": begin
          test_ahb();
          test_status();
        end
        "reset": test_reset();
        "bist": test_bist();
        "throughput": begin
          test_throughput();
          test_join_stream();
          test_fresh_stream();
        end
        "virus": test_virus();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain("end of test");
      finish_bench();
    endtask

  endclass

  wfu_tests tests;

  task automatic finish_bench();
    $display("%s: %0d threads in, %0d out, %0d warps, %0d with several partial warps, %0d cycles",
             test_name, board.threads_in, board.threads_out, board.warps_out, board.joined_warps, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = new(seed * 7919 + test_name.len());
    tests = new();
    void'($value$plusargs("window=%d", tests.window));
    board = new();
    account = new(credits);
    model = new(sets);
    counts = '{default: 0};
    for (int s = 0; s < SLOTS; s++) begin
      lane_busy[s] = '0;
    end
    for (int s = 0; s < sets; s++) begin
      set_count[s] = 0;
    end
    case (test_name)
      "virus": watchdog_cycles = 40000 + 2 * tests.window;
      "throughput": watchdog_cycles = 60000 + 12 * tests.window + 2 * tests.join_cycles + 5 * tests.fresh_cycles;
      "bist": watchdog_cycles = 80000;
      default: watchdog_cycles = 60000;
    endcase

    // both resets fall just after time zero, so that asynchronous resets see an edge;
    // the fabric reset is released by the master
    #0.05;
    rst_n = 1'b0;
    hresetn <= 1'b0;
    repeat (3) @(posedge clk);
    judge = 1'b1;
    repeat (13) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (fabric_reset_edges > 0) begin
      @(negedge hclk);
    end
    ahb_judge = 1'b1;
    repeat (10) @(negedge clk);

    tests.read_params();
    tests.run();
  end

endmodule
