--- a/tb/wfu_tb.sv
+++ b/tb/wfu_tb.sv
@@ -168,10 +168,31 @@
   longint credit_plan[$];
   bit credit_in_reset = 1'b0;
 
+  // urgency trace, counted from hold_from
+  wfu_hold_model urgency;
+  longint hold_from = 0;
+
+  // register state as the core can see it, open while a write is in flight
+  typedef struct {
+    logic [11:0] address;
+    logic [31:0] data;
+  } reg_write_t;
+
+  reg_write_t writes_pending[$];
+  logic [2:0] ctrl_state = 3'h7;
+  bit ctrl_lost = 1'b0;
+  logic [5:0] age_state = 6'(AGE_LIMIT_RESET);
+  int age_lost_low = 63;
+  int age_lost_high = 1;
+  bit age_lost = 1'b0;
+  longint age_written = -1000;
+  bit bist_maybe = 1'b0;
+
   // core clock monitor, intake driver and receiver, in this order at every edge
   always @(posedge clk) begin
     longint now;
     bit accepted;
+    int parts;
     warp_t w;
     bit give;
     now = cycle;
@@ -209,11 +230,13 @@
 
     // intake
     accepted = judge && br_valid && br_ready === 1'b1;
+    parts = 0;
     if (accepted) begin
       if (offers.size() == 0) begin
         fail($sformatf("cycle %0d: bench offer queue empty at a transfer", now));
       end else begin
         take_outcome(offers[0], now);
+        parts = outcome_parts(offers[0]);
         buffer_parts.push_back(outcome_parts(offers[0]));
         buffer_accepted.push_back(now);
         void'(offers.pop_front());
@@ -234,6 +257,19 @@
       stall_exact = 1'b0;
     end
 
+    // urgency trace
+    if (!rst_n) begin
+      core_register_reset();
+    end
+    if (reset_window) begin
+      urgency.restart(now + 1);
+    end else begin
+      urgency.record(now, '{valid: br_valid, ready: br_ready === 1'b1, issued: iss_valid === 1'b1, credit: iss_credit,
+                         parts: 2'(parts), ctrl_known: ctrl_known(), ctrl: ctrl_state,
+                         bist: bist_maybe, age_changing: write_pending(REG_AGE) || age_lost || now - age_written <= AGE_TICK + 1,
+                         limit_low: limit_bound(1'b0), limit_high: limit_bound(1'b1)});
+    end
+
     // issue port
     if (judge && !reset_window && iss_valid === 1'b1) begin
       w.pc = iss_pc;
@@ -306,6 +342,119 @@
     end
   end
 
+  function automatic void core_register_reset();
+    ctrl_state = 3'h7;
+    ctrl_lost = 1'b0;
+    age_state = 6'(AGE_LIMIT_RESET);
+    age_lost = 1'b0;
+    age_written = -1000;
+    bist_maybe = 1'b0;
+  endfunction
+
+  function automatic bit write_pending(logic [11:0] address);
+    foreach (writes_pending[i]) begin
+      if (writes_pending[i].address == address) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic int min_int(int a, int b);
+    return (a < b) ? a : b;
+  endfunction
+
+  function automatic int max_int(int a, int b);
+    return (a > b) ? a : b;
+  endfunction
+
+  // CTRL bits that no write in flight can change
+  function automatic logic [2:0] ctrl_known();
+    logic [2:0] known;
+    known = ctrl_lost ? 3'b000 : 3'b111;
+    foreach (writes_pending[i]) begin
+      if (writes_pending[i].address == REG_CTRL) begin
+        known = known & ~(writes_pending[i].data[2:0] ^ ctrl_state);
+      end
+    end
+    return known;
+  endfunction
+
+  // a write is taken with its address phase and performed before its data phase ends
+  function automatic void write_begin(logic [11:0] address, logic [31:0] data);
+    writes_pending.push_back('{address: address, data: data});
+    if (address == REG_BIST && data[0]) begin
+      bist_maybe = 1'b1;
+    end
+  endfunction
+
+  function automatic void write_end(bit okay);
+    reg_write_t item;
+    if (writes_pending.size() == 0) begin
+      return;
+    end
+    item = writes_pending.pop_front();
+    if (!okay) begin
+      return;
+    end
+    case (item.address)
+      REG_CTRL: begin
+        ctrl_state = item.data[2:0];
+        ctrl_lost = 1'b0;
+      end
+      REG_AGE: begin
+        age_state = item.data[5:0];
+        age_lost = 1'b0;
+        age_written = cycle;
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // a write abandoned by a fabric reset is performed at most once
+  function automatic void writes_lost();
+    foreach (writes_pending[i]) begin
+      if (writes_pending[i].address == REG_CTRL) begin
+        ctrl_lost = 1'b1;
+      end
+      if (writes_pending[i].address == REG_AGE) begin
+        if (!age_lost) begin
+          age_lost_low = limit_ticks(age_state);
+          age_lost_high = age_lost_low;
+        end
+        age_lost_low = min_int(age_lost_low, limit_ticks(writes_pending[i].data[5:0]));
+        age_lost_high = max_int(age_lost_high, limit_ticks(writes_pending[i].data[5:0]));
+        age_lost = 1'b1;
+      end
+    end
+    writes_pending.delete();
+  endfunction
+
+  // the lowest or highest AGE.LIMIT, in ticks, that a tick can apply
+  function automatic logic [5:0] limit_bound(bit highest);
+    int bound;
+    int value;
+    bound = limit_ticks(age_state);
+    for (int i = -1; i < writes_pending.size(); i++) begin
+      if (i < 0) begin
+        value = age_lost ? (highest ? age_lost_high : age_lost_low) : bound;
+      end else if (writes_pending[i].address == REG_AGE) begin
+        value = limit_ticks(writes_pending[i].data[5:0]);
+      end else begin
+        continue;
+      end
+      if (highest ? value > bound : value < bound) begin
+        bound = value;
+      end
+    end
+    return 6'(bound);
+  endfunction
+
+  function automatic void zero_counts();
+    counts = '{default: 0};
+    hold_from = cycle;
+  endfunction
+
   // cycles an outcome spends at the head of the intake buffer
   function automatic int outcome_parts(outcome_t o);
     return ((o.active & o.taken) != 0 && (o.active & ~o.taken) != 0) ? 2 : 1;
@@ -325,11 +474,13 @@
     outcomes_accepted++;
     last_accept = now;
     if (taken_lanes != 0) begin
+      urgency.accept(now, pc_set(o.taken_pc, sets));
       void'(board.enter(o.taken_pc, taken_lanes, o.slot, now, o.tag));
       counts.merges++;
       parts_accepted++;
     end
     if (not_taken_lanes != 0) begin
+      urgency.accept(now, pc_set(o.not_taken_pc, sets));
       void'(board.enter(o.not_taken_pc, not_taken_lanes, o.slot, now, o.tag));
       counts.merges++;
       parts_accepted++;
@@ -342,6 +493,7 @@
       $display("cycle %0d: issue %s", w.cycle, warp_text(w));
     end
     void'(board.issue(w));
+    urgency.issue(w.cycle, board.last_oldest, pc_set(w.pc, sets));
     for (int lane = 0; lane < LANES; lane++) begin
       if (w.mask[lane]) begin
         lane_busy[lane_slot(w.slots, lane)][lane] = 1'b0;
@@ -365,7 +517,7 @@
 
   logic [11:0] reg_list[$] = '{REG_CTRL, REG_AGE, REG_STATUS, REG_BIST, REG_CLEAR, REG_PARAMS,
                                REG_OUTCOMES, REG_MERGES, REG_JOINS, REG_ALLOCS, REG_DIRECT, REG_ISSUED,
-                               REG_LANES, REG_URGENT, REG_INTAKE_STALL, REG_CREDIT_STALL};
+                               REG_LANES, REG_URGENT, REG_INTAKE_STALL, REG_CREDIT_STALL, REG_URGENT_HOLD};
 
   // outcomes
   function automatic int offer(slot_t slot, mask_t active, mask_t taken, pc_t taken_pc, pc_t not_taken_pc);
@@ -539,6 +691,7 @@
           ahb_results[data_item.id].done = 1'b1;
           ahb_results[data_item.id].abandoned = 1'b1;
           data_active = 1'b0;
+          writes_lost();
         end
       end
       if (block_edges > 0) begin
@@ -572,6 +725,9 @@
     ahb_hsize <= item.size;
     address_item = item;
     address_active = 1'b1;
+    if (item.write && item.trans[1]) begin
+      write_begin(item.address, item.data);
+    end
     if (item.block > 0) begin
       hready_block <= 1'b1;
       block_edges = item.block + 1;
@@ -583,6 +739,11 @@
     ahb_results[data_item.id].error = ahb_hresp;
     ahb_results[data_item.id].data = ahb_hrdata;
     ahb_results[data_item.id].waits = data_waits;
+    if (data_item.write) begin
+      write_end(ahb_hresp === 1'b0);
+    end else if (data_item.address == REG_BIST && ahb_hresp === 1'b0 && !ahb_hrdata[8] && !write_pending(REG_BIST)) begin
+      bist_maybe = 1'b0;
+    end
     if (ahb_hresp === 1'b1) begin
       if (!data_last_error || data_error_edges != 1) begin
         fail($sformatf("hclk %0d: ERROR response to %s is not the two-cycle response", hcycle, reg_name(data_item.address)));
@@ -817,7 +978,7 @@
       @(negedge clk);
       rst_n = 1'b0;
       board.clear();
-      counts = '{default: 0};
+      zero_counts();
       recount_busy();
       for (int s = 0; s < sets; s++) begin
         set_count[s] = 0;
@@ -841,6 +1002,7 @@
       end
       address_active = 1'b0;
       data_active = 1'b0;
+      writes_lost();
       ahb_after_fabric_reset = 1'b1;
       fabric_reset_edges = low_edges;
     endtask
@@ -884,10 +1046,66 @@
       if (value[9] > 32'(cycle)) begin
         fail($sformatf("%s: CREDIT_STALL %0d above the cycle count", where, value[9]));
       end
-      $display("%s: counters outcomes %0d merges %0d joins %0d allocs %0d direct %0d issued %0d lanes %0d urgent %0d intake_stall %0d credit_stall %0d",
-               where, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]);
+      if (value[10] > value[8]) begin
+        fail($sformatf("%s: URGENT_HOLD %0d above INTAKE_STALL %0d", where, value[10], value[8]));
+      end
+      hold_check(where, value[10], hold_from);
+      $display("%s: counters outcomes %0d merges %0d joins %0d allocs %0d direct %0d issued %0d lanes %0d urgent %0d intake_stall %0d credit_stall %0d urgent_hold %0d%s",
+               where, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9], value[10],
+               hold_text());
     endtask
 
+    function automatic longint pending_oldest();
+      longint oldest;
+      oldest = NO_CYCLE;
+      foreach (board.parts[id]) begin
+        if (board.parts[id].cycle < oldest) begin
+          oldest = board.parts[id].cycle;
+        end
+      end
+      return oldest;
+    endfunction
+
+    // URGENT_HOLD against the reference count of the stall cycles from from_cycle to to_cycle - 1
+    function automatic void hold_check(string where, logic [31:0] value, longint from_cycle, longint to_cycle = NO_CYCLE);
+      urgency.reference(from_cycle, to_cycle, pending_oldest());
+      if (urgency.lower == urgency.upper && value != 32'(urgency.lower)) begin
+        fail($sformatf("%s: URGENT_HOLD %0d, %0d of the %0d stall cycles follow a cycle with an urgent pool",
+                       where, value, urgency.lower, urgency.stalls));
+      end else if (value < 32'(urgency.lower) || value > 32'(urgency.upper)) begin
+        fail($sformatf("%s: URGENT_HOLD %0d, %0d to %0d of the %0d stall cycles follow a cycle with an urgent pool",
+                       where, value, urgency.lower, urgency.upper, urgency.stalls));
+      end
+    endfunction
+
+    // A read in traffic samples the count in one cycle of the transfer, which the ports do not
+    // show, so the count is judged against the stall cycles up to the transfer's first and last.
+    function automatic void hold_check_span(string where, logic [31:0] value, longint first, longint last);
+      int lower;
+      urgency.reference(hold_from, first - 2, pending_oldest());
+      lower = urgency.lower;
+      urgency.reference(hold_from, last + 1, pending_oldest());
+      if (value < 32'(lower) || value > 32'(urgency.upper)) begin
+        fail($sformatf("%s: URGENT_HOLD %0d read in cycles %0d to %0d, %0d to %0d stall cycles follow a cycle with an urgent pool",
+                       where, value, first, last, lower, urgency.upper));
+      end
+    endfunction
+
+    // the reference where it must be exact
+    function automatic void hold_reference(longint from_cycle, longint to_cycle = NO_CYCLE);
+      urgency.reference(from_cycle, to_cycle, pending_oldest());
+      if (urgency.lower != urgency.upper) begin
+        fail($sformatf("%s: urgency reference open in %0d stall cycles from cycle %0d on", test_name, urgency.undetermined, from_cycle));
+      end
+    endfunction
+
+    function automatic string hold_text();
+      if (urgency.undetermined == 0) begin
+        return "";
+      end
+      return $sformatf(" (reference %0d to %0d, urgency open in %0d stall cycles)", urgency.lower, urgency.upper, urgency.undetermined);
+    endfunction
+
     task automatic read_counter(logic [11:0] address, output logic [31:0] value);
       reg_read(address, value);
     endtask
@@ -2255,7 +2473,7 @@
       reg_write(REG_AGE, 32'd63);
       quiesce("counter case");
       reg_write(REG_CLEAR, 32'h1);
-      counts = '{default: 0};
+      zero_counts();
       use_up_credits();
       reg_read(REG_CREDIT_STALL, value);
       if (value != 0) begin
@@ -2330,6 +2548,8 @@
       expected_value[7] = 32'(model.allocs);
       expected_value[8] = 32'(counts.intake_stall);
       expected_value[9] = 32'(hold + 1);
+      hold_reference(hold_from);
+      expected_value[10] = 32'(urgency.lower);
       check_counters_exact("counter case", expected_value);
       $display("counter case: %0d outcomes, %0d joins, %0d allocations, %0d direct, %0d intake stall cycles, %0d credit stall cycles",
                counts.outcomes, model.joins, credits + model.allocs, model.directs, counts.intake_stall, hold + 1);
@@ -2349,7 +2569,7 @@
 
       // aging of every pool
       reg_write(REG_CLEAR, 32'h1);
-      counts = '{default: 0};
+      zero_counts();
       aging_sweep(12, 1'b0);
       aging_sweep(0, 1'b1);
       reg_read(REG_URGENT, value);
@@ -2359,6 +2579,253 @@
       check_counters("aging sweep");
 
       counter_case();
+      hold_cases();
+    endtask
+
+    // urgency holds, alone and together with the other reasons to hold br_ready low
+
+    int hold_phase = -1;
+
+    // the stall cycles from first to last, as the urgency trace holds them
+    function automatic longint stall_count(longint first, longint last);
+      longint total;
+      longint index;
+      total = 0;
+      for (longint c = first; c <= last; c++) begin
+        index = c - urgency.first_cycle;
+        if (index >= 0 && index < urgency.trace.size() && urgency.trace[index].valid && !urgency.trace[index].ready) begin
+          total++;
+        end
+      end
+      return total;
+    endfunction
+
+    function automatic longint port_cycle(pc_t pc);
+      foreach (seen[i]) begin
+        if (seen[i].pc == pc) begin
+          return seen[i].cycle;
+        end
+      end
+      return -1;
+    endfunction
+
+    // idle, with AGE.LIMIT set and every credit held by the receiver, and the counters cleared
+    task automatic hold_setup(int limit);
+      receiver(RX_PROMPT);
+      quiesce("urgent hold");
+      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_AGE, 32'(limit));
+      use_up_credits();
+      reg_write(REG_CLEAR, 32'h1);
+      zero_counts();
+      collect = 1'b1;
+      seen.delete();
+    endtask
+
+    task automatic wait_ready_low(int limit, output longint fell);
+      fell = -1;
+      for (int i = 0; i < limit && fell < 0; i++) begin
+        @(negedge clk);
+        if (br_ready === 1'b0) begin
+          fell = cycle;
+        end
+      end
+    endtask
+
+    // one pool turns urgent with br_ready watched; returns the tick cycle that made it urgent
+    task automatic hold_begin(string where, int limit, pc_t pc, output longint tick_cycle);
+      int tag;
+      longint accepted;
+      longint fell;
+      tag = offer_uniform(new_slot(), 32'h0000_00FF, pc);
+      wait_accepted(tag);
+      accepted = accept_cycle(tag);
+      wait_ready_low(AGE_TICK * (limit + 2), fell);
+      tick_cycle = fell - 2;
+      if (fell < 0) begin
+        fail($sformatf("%s: br_ready never fell with one pool live and no credit", where));
+      end else if (tick_cycle - accepted < AGE_TICK * (limit - 1) + 2 || tick_cycle - accepted > AGE_TICK * limit + SELECTABLE_MAX) begin
+        fail($sformatf("%s: br_ready fell %0d cycles after the acceptance, outside the %0d ticks of the limit",
+                       where, fell - accepted, limit));
+      end else if (hold_phase < 0) begin
+        hold_phase = int'(tick_cycle % AGE_TICK);
+      end else if (tick_cycle % AGE_TICK != hold_phase) begin
+        fail($sformatf("%s: urgency from the tick in cycle %0d, off the tick phase %0d", where, tick_cycle, hold_phase));
+      end
+    endtask
+
+    // an outcome offered so that it is accepted offset cycles after a tick cycle
+    task automatic offer_at_phase(int offset);
+      while ((cycle + 1 - hold_phase) % AGE_TICK != offset) begin
+        tick();
+      end
+    endtask
+
+    // URGENT_HOLD counts exactly the stall cycles from the second cycle after the tick to the one
+    // after the commit of the last urgent pool; INTAKE_STALL counts every stall cycle
+    task automatic hold_expect(string where, longint tick_cycle, longint commit_cycle);
+      logic [31:0] value;
+      logic [31:0] stall;
+      longint expected;
+      longint all;
+      expected = stall_count(tick_cycle + 2, commit_cycle + 1);
+      all = stall_count(hold_from, cycle);
+      reg_read(REG_URGENT_HOLD, value);
+      reg_read(REG_INTAKE_STALL, stall);
+      if (value != 32'(expected)) begin
+        fail($sformatf("%s: URGENT_HOLD %0d, expected the %0d stall cycles from cycle %0d to %0d",
+                       where, value, expected, tick_cycle + 2, commit_cycle + 1));
+      end
+      if (stall != 32'(all)) begin
+        fail($sformatf("%s: INTAKE_STALL %0d, %0d stall cycles seen", where, stall, all));
+      end
+      hold_check(where, value, hold_from);
+      $display("%s: URGENT_HOLD %0d of INTAKE_STALL %0d, urgent from cycle %0d to %0d%s",
+               where, value, stall, tick_cycle + 1 - hold_from, commit_cycle - hold_from, hold_text());
+    endtask
+
+    task automatic hold_cases();
+      pc_t pc;
+      pc_t z[4];
+      int waiting;
+      int tags[$];
+      int set;
+      int limit;
+      longint tick_cycle;
+      longint commit_cycle;
+      longint disabled;
+      longint accepted;
+      string where;
+
+      // urgency alone
+      where = "urgent hold";
+      limit = 2;
+      hold_setup(limit);
+      pc = fresh_pc(3);
+      hold_begin(where, limit, pc, tick_cycle);
+      waiting = offer_uniform(new_slot(), 32'h0000_FF00, fresh_pc(9));
+      tick(40);
+      receiver(RX_PROMPT);
+      wait_accepted(waiting);
+      drain(where);
+      commit_cycle = port_cycle(pc) - COMMIT_TO_PORT;
+      if (accept_cycle(waiting) != commit_cycle + 2) begin
+        fail($sformatf("%s: outcome taken in cycle %0d, the urgent pool was committed in cycle %0d",
+                       where, accept_cycle(waiting), commit_cycle));
+      end
+      tick(20);
+      hold_expect(where, tick_cycle, commit_cycle);
+
+      // INTAKE_EN cleared while urgency holds the intake, and the hold outlasts the urgency
+      where = "urgent hold, then INTAKE_EN 0";
+      hold_setup(limit);
+      pc = fresh_pc(4);
+      hold_begin(where, limit, pc, tick_cycle);
+      waiting = offer_uniform(new_slot(), 32'h0000_FF00, fresh_pc(10));
+      tick(10);
+      reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
+      tick(10);
+      receiver(RX_PROMPT);
+      while (port_cycle(pc) < 0 && cycle < tick_cycle + 400) begin
+        tick();
+      end
+      tick(30);
+      if (accepted_at.exists(waiting)) begin
+        fail($sformatf("%s: outcome accepted with INTAKE_EN 0", where));
+      end
+      reg_write(REG_CTRL, 32'h7);
+      wait_accepted(waiting);
+      drain(where);
+      tick(20);
+      hold_expect(where, tick_cycle, port_cycle(pc) - COMMIT_TO_PORT);
+
+      // urgency begins while INTAKE_EN is 0 and goes on after it is set again; the pool is allocated
+      // mid-way between two ticks, so the tick that makes it urgent is known
+      where = "INTAKE_EN 0, then an urgent hold";
+      limit = 3;
+      hold_setup(limit);
+      pc = fresh_pc(5);
+      offer_at_phase(4);
+      tags.delete();
+      tags.push_back(offer_uniform(new_slot(), 32'h0000_00FF, pc));
+      wait_accepted(tags[0]);
+      accepted = accept_cycle(tags[0]);
+      if ((accepted - hold_phase) % AGE_TICK != 4) begin
+        fail($sformatf("%s: outcome accepted in cycle %0d, off the planned phase", where, accepted));
+      end
+      tick_cycle = accepted - 4 + AGE_TICK * limit;
+      reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
+      disabled = cycle;
+      waiting = offer_uniform(new_slot(), 32'h0000_FF00, fresh_pc(11));
+      if (disabled + 4 > tick_cycle) begin
+        fail($sformatf("%s: intake disabled in cycle %0d, too close to the tick in cycle %0d", where, disabled, tick_cycle));
+      end
+      while (cycle < tick_cycle + 24) begin
+        tick();
+      end
+      reg_write(REG_CTRL, 32'h7);
+      tick(8);
+      if (accepted_at.exists(waiting) || br_ready !== 1'b0) begin
+        fail($sformatf("%s: br_ready high with INTAKE_EN 1 and an urgent pool waiting", where));
+      end
+      receiver(RX_PROMPT);
+      wait_accepted(waiting);
+      drain(where);
+      commit_cycle = port_cycle(pc) - COMMIT_TO_PORT;
+      if (accept_cycle(waiting) != commit_cycle + 2) begin
+        fail($sformatf("%s: outcome taken in cycle %0d, the urgent pool was committed in cycle %0d",
+                       where, accept_cycle(waiting), commit_cycle));
+      end
+      tick(20);
+      hold_expect(where, tick_cycle, commit_cycle);
+
+      // a full intake buffer behind two direct issues that wait for a credit, while four pools of
+      // one set turn urgent at one tick
+      where = "full intake buffer, then an urgent hold";
+      limit = 2;
+      hold_setup(limit);
+      set = 11 % sets;
+      for (int i = 0; i < WAYS; i++) begin
+        z[i] = fresh_pc(set);
+      end
+      offer_at_phase(3);
+      tags.delete();
+      for (int i = 0; i < WAYS + 2; i++) begin
+        tags.push_back(offer_uniform(new_slot(), 32'h0000_000F << (4 * i), (i < WAYS) ? z[i] : fresh_pc(set)));
+      end
+      for (int i = 0; i < 4; i++) begin
+        tags.push_back(offer_uniform(new_slot(), 32'h0000_00FF, fresh_pc((set + 1 + i) % sets)));
+      end
+      wait_accepted(tags[WAYS - 1]);
+      accepted = accept_cycle(tags[0]);
+      for (int i = 0; i < WAYS; i++) begin
+        if (accept_cycle(tags[i]) != accepted + i) begin
+          fail($sformatf("%s: the four pools of set %0d not accepted back to back", where, set));
+        end
+      end
+      if ((accepted - hold_phase) % AGE_TICK != 3) begin
+        fail($sformatf("%s: outcome accepted in cycle %0d, off the planned phase", where, accepted));
+      end
+      tick_cycle = accepted - 3 + AGE_TICK * limit;
+      while (cycle < tick_cycle + 30) begin
+        tick();
+      end
+      if (accepted_at.exists(tags[$]) || stall_count(tick_cycle - 4, tick_cycle + 1) != 6) begin
+        fail($sformatf("%s: the intake buffer did not stay full up to the tick in cycle %0d", where, tick_cycle));
+      end
+      receiver(RX_PROMPT);
+      drain(where);
+      commit_cycle = -1;
+      for (int i = 0; i < WAYS; i++) begin
+        if (port_cycle(z[i]) - COMMIT_TO_PORT > commit_cycle) begin
+          commit_cycle = port_cycle(z[i]) - COMMIT_TO_PORT;
+        end
+      end
+      tick(20);
+      hold_expect(where, tick_cycle, commit_cycle);
+      collect = 1'b0;
+      seen.delete();
+      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));
     endtask
 
     // registers and the AHB port
@@ -2401,6 +2868,84 @@
       tick(20);
     endtask
 
+    // COUNT_EN and CLEAR while an urgency hold counts in every cycle
+    task automatic hold_counting();
+      logic [31:0] first;
+      logic [31:0] second;
+      logic [31:0] hold_value[2];
+      logic [31:0] stall_value[2];
+      logic [31:0] value;
+      logic [31:0] stall;
+      pc_t pc;
+      int waiting;
+      longint tick_cycle;
+      longint clear_begin;
+      longint clear_end;
+      longint after_end;
+      longint after_begin;
+      string where;
+      where = "urgent hold counting";
+      hold_setup(2);
+      pc = fresh_pc(6);
+      hold_begin(where, 2, pc, tick_cycle);
+      waiting = offer_uniform(new_slot(), 32'h0000_FF00, fresh_pc(12));
+      tick(8);
+      reg_read(REG_URGENT_HOLD, first);
+      tick(20);
+      reg_read(REG_URGENT_HOLD, second);
+      if (second <= first) begin
+        fail($sformatf("%s: URGENT_HOLD went from %0d to %0d while urgency held the intake", where, first, second));
+      end
+
+      // COUNT_EN 0 stops it, and COUNT_EN 1 resumes it
+      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_ISSUE_EN);
+      for (int i = 0; i < 2; i++) begin
+        reg_read(REG_URGENT_HOLD, hold_value[i]);
+        reg_read(REG_INTAKE_STALL, stall_value[i]);
+        tick(30);
+      end
+      if (hold_value[1] != hold_value[0] || stall_value[1] != stall_value[0]) begin
+        fail($sformatf("%s: with COUNT_EN 0, URGENT_HOLD went from %0d to %0d and INTAKE_STALL from %0d to %0d",
+                       where, hold_value[0], hold_value[1], stall_value[0], stall_value[1]));
+      end
+      reg_write(REG_CTRL, 32'h7);
+      tick(8);
+      reg_read(REG_URGENT_HOLD, value);
+      if (value <= hold_value[1]) begin
+        fail($sformatf("%s: URGENT_HOLD %0d after COUNT_EN was set again, %0d before", where, value, hold_value[1]));
+      end
+
+      // CLEAR in a cycle in which both counters count leaves both at zero, and they count alike after it
+      clear_begin = cycle;
+      reg_write(REG_CLEAR, 32'h1);
+      clear_end = cycle;
+      tick(20);
+      if (stall_count(clear_begin, clear_end) != clear_end - clear_begin + 1) begin
+        fail($sformatf("%s: the hold did not last through the write of CLEAR", where));
+      end
+      receiver(RX_PROMPT);
+      wait_accepted(waiting);
+      drain(where);
+      tick(20);
+      reg_read(REG_URGENT_HOLD, value);
+      reg_read(REG_INTAKE_STALL, stall);
+      after_end = stall_count(clear_end + 1, cycle);
+      after_begin = stall_count(clear_begin + 1, cycle);
+      if (value != stall) begin
+        fail($sformatf("%s: after a CLEAR during the hold, URGENT_HOLD reads %0d and INTAKE_STALL %0d", where, value, stall));
+      end
+      if (value < 32'(after_end) || value > 32'(after_begin)) begin
+        fail($sformatf("%s: URGENT_HOLD %0d after the CLEAR, %0d to %0d stall cycles followed it", where, value, after_end, after_begin));
+      end
+      $display("%s: %0d to %0d with COUNT_EN 1, held at %0d with COUNT_EN 0, %0d after a CLEAR during the hold (INTAKE_STALL %0d)",
+               where, first, second, hold_value[0], value, stall);
+      reg_write(REG_CLEAR, 32'h1);
+      zero_counts();
+      collect = 1'b0;
+      seen.delete();
+      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));
+    endtask
+
     task automatic test_ahb();
       logic [31:0] data;
       logic [31:0] value;
@@ -2439,12 +2984,12 @@
         expect_error(REG_AGE + 12'(offset), 1'b1, 32'h12, 3'b010, "alignment");
         expect_error(REG_PARAMS + 12'(offset), 1'b0, 32'h0, 3'b010, "alignment");
       end
-      unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h068, 12'h100, 12'h800, 12'hFFC};
+      unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h06C, 12'h100, 12'h800, 12'hFFC};
       foreach (unmapped[i]) begin
         expect_error(unmapped[i], 1'b0, 32'h0, 3'b010, "unmapped");
         expect_error(unmapped[i], 1'b1, 32'h13, 3'b010, "unmapped");
       end
-      read_only = '{REG_STATUS, REG_PARAMS, REG_OUTCOMES, REG_ISSUED, REG_CREDIT_STALL};
+      read_only = '{REG_STATUS, REG_PARAMS, REG_OUTCOMES, REG_ISSUED, REG_CREDIT_STALL, REG_URGENT_HOLD};
       foreach (read_only[i]) begin
         expect_error(read_only[i], 1'b1, 32'hFFFF_FFFF, 3'b010, "read-only");
       end
@@ -2519,12 +3064,13 @@
         reg_expect(REG_OUTCOMES + 12'(4 * i), 32'h0, "counter after CLEAR");
       end
       reg_write(REG_CTRL, 32'h7);
-      counts = '{default: 0};
+      zero_counts();
       stall_exact = 1'b1;
       traffic(500, 70, 50, 40);
       drain("ahb traffic after clear");
       tick(40);
       check_counters("ahb after clear");
+      hold_counting();
 
       // ISSUE_EN 0 keeps pools live; INTAKE_EN 0 stops acceptance alone
       enables();
@@ -2558,6 +3104,10 @@
       int ids[$];
       longint warps_before;
       logic [31:0] expected_age;
+      logic [31:0] value;
+      logic [11:0] order[2];
+      bit held;
+      longint read_start;
       build_hot_pcs(1);
       receiver(RX_LATE, 0, 3);
       traffic_stop = 1'b0;
@@ -2659,11 +3209,83 @@
       reg_expect(REG_AGE, AGE_LIMIT_RESET, "both resets: AGE");
       tick(300);
 
+      // a core reset while urgency holds the intake, then URGENT_HOLD and PARAMS in the first transfers
+      // the port serves, one first after each reset
+      for (int r = 0; r < 2; r++) begin
+        reg_write(REG_AGE, 32'd1);
+        value = 0;
+        for (int i = 0; i < 40 && value == 0; i++) begin
+          tick(50);
+          read_start = cycle;
+          reg_read(REG_URGENT_HOLD, value);
+          hold_check_span("reset", value, read_start, cycle);
+        end
+        if (value == 0) begin
+          fail("reset: URGENT_HOLD still 0 in traffic with AGE.LIMIT 1");
+        end
+        held = 1'b0;
+        for (int i = 0; i < 4000 && !held; i++) begin
+          @(negedge clk);
+          held = br_valid && br_ready === 1'b0 && ready_expected;
+        end
+        if (!held) begin
+          fail("reset: no cycle in which urgency held an outcome");
+        end
+        fork
+          core_reset(12);
+        join_none
+        @(posedge rst_n);
+        order = (r == 0) ? '{REG_URGENT_HOLD, REG_PARAMS} : '{REG_PARAMS, REG_URGENT_HOLD};
+        result.error = 1'b1;
+        for (int i = 0; i < 16 && result.error; i++) begin
+          ahb_access(order[0], 1'b0, 32'h0, result);
+        end
+        if (result.error) begin
+          fail($sformatf("reset: %s still answered ERROR 16 transfers after rst_n rose", reg_name(order[0])));
+        end else if (result.data != reg_reset_value(order[0])) begin
+          fail($sformatf("reset: the first %s read served after the core reset gives %08h, expected %08h",
+                         reg_name(order[0]), result.data, reg_reset_value(order[0])));
+        end
+        reg_expect(order[1], reg_reset_value(order[1]), "reset: the second read served after the core reset");
+        $display("reset: URGENT_HOLD %0d before a core reset in an urgency hold, %s first served after it", value, reg_name(order[0]));
+        tick(300);
+      end
+
       traffic_stop = 1'b1;
       receiver(RX_PROMPT);
       drain("reset");
       tick(40);
       check_counters("reset");
+      hold_after_reset();
+    endtask
+
+    // an urgency hold counted from the core reset, with no CLEAR in between
+    task automatic hold_after_reset();
+      pc_t pc;
+      int waiting;
+      longint tick_cycle;
+      string where;
+      where = "urgent hold after a core reset";
+      core_reset(10);
+      repeat (AHB_CORE_RESET_RECOVERY) @(posedge hclk);
+      receiver(RX_PROMPT);
+      quiesce(where);
+      reg_write(REG_AGE, 32'd2);
+      use_up_credits();
+      collect = 1'b1;
+      seen.delete();
+      pc = fresh_pc(8);
+      hold_begin(where, 2, pc, tick_cycle);
+      waiting = offer_uniform(new_slot(), 32'h0000_FF00, fresh_pc(13));
+      tick(20);
+      receiver(RX_PROMPT);
+      wait_accepted(waiting);
+      drain(where);
+      tick(20);
+      hold_expect(where, tick_cycle, port_cycle(pc) - COMMIT_TO_PORT);
+      collect = 1'b0;
+      seen.delete();
+      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));
     endtask
 
     // memory test
@@ -2877,6 +3499,55 @@
       ready_model = 1'b0;
     endtask
 
+    // a register read while the unit idles for the given cycles, which keeps the timing of the traffic
+    task automatic idle_read(logic [11:0] address, int cycles, output logic [31:0] value, output longint read_cycle);
+      logic [31:0] data;
+      read_cycle = cycle;
+      fork
+        reg_read(address, data);
+        tick(cycles);
+      join
+      value = data;
+    endtask
+
+    // one feed, with URGENT_HOLD over it against the reference; only a fresh pc for every part
+    // lets pools age to urgency
+    task automatic feed_holds(bit divergent, int pcs, output real rate, output real share, inout logic [31:0] hold_last,
+                              output longint held, output longint stalled, output longint together);
+      logic [31:0] value;
+      longint from_cycle;
+      longint read_cycle;
+      longint stall_before;
+      string where;
+      where = $sformatf("throughput, %s outcomes, pcs %0d", divergent ? "divergent" : "uniform", pcs);
+      from_cycle = cycle;
+      stall_before = counts.intake_stall;
+      feed(window, divergent, pcs, rate, share);
+      drain(where);
+      idle_read(REG_URGENT_HOLD, 20, value, read_cycle);
+      held = value - hold_last;
+      hold_last = value;
+      stalled = counts.intake_stall - stall_before;
+      hold_reference(from_cycle, read_cycle);
+      together = urgency.coincident;
+      if (held != urgency.lower) begin
+        fail($sformatf("%s: URGENT_HOLD advanced by %0d, the reference counts %0d of %0d stall cycles",
+                       where, held, urgency.lower, urgency.stalls));
+      end
+      if (held > stalled) begin
+        fail($sformatf("%s: URGENT_HOLD advanced by %0d, INTAKE_STALL by %0d", where, held, stalled));
+      end
+      if (pcs < 2 && held != 0) begin
+        fail($sformatf("%s: URGENT_HOLD advanced by %0d where pools are joined and issued before they age", where, held));
+      end
+    endtask
+
+    function automatic void fresh_line(int limit, real uniform_rate, real divergent_rate, longint held[2], longint stalled[2],
+                                       longint together[2]);
+      $display("fresh pcs, AGE.LIMIT %0d: %0.3f uniform and %0.3f divergent placements per cycle, INTAKE_STALL %0d and %0d, URGENT_HOLD %0d and %0d (%0d and %0d with the intake buffer full as well)",
+               limit, uniform_rate, divergent_rate, stalled[0], stalled[1], held[0], held[1], together[0], together[1]);
+    endfunction
+
     // every set filled to four pools of fresh pcs while no credit is left
     task automatic fill_pools();
       slot_t slot;
@@ -2976,20 +3647,28 @@
       int lowest_live;
       logic [31:0] direct_before;
       logic [31:0] direct_after;
+      logic [31:0] hold_value;
+      logic [31:0] hold_last;
+      longint holds[2];
+      longint stalls[2];
+      longint together[2];
+      real fresh_rate[2];
+      real fresh_share[2];
       string names[3] = '{"loop-like pcs", "random pcs", "a fresh pc for every part"};
 
       // placements per cycle: a uniform outcome every cycle, a divergent one every two
       reg_write(REG_AGE, 32'd63);
       receiver(RX_PROMPT);
+      hold_last = 0;
       for (int divergent = 0; divergent < 2; divergent++) begin
         for (int pcs = 0; pcs < 3; pcs++) begin
-          feed(window, divergent, pcs, rate[divergent][pcs], share[divergent][pcs]);
-          drain($sformatf("throughput, %s", names[pcs]));
-          tick(20);
+          feed_holds(divergent, pcs, rate[divergent][pcs], share[divergent][pcs], hold_last, holds[divergent], stalls[divergent],
+                     together[divergent]);
           $display("throughput: %s outcomes with %s: %0.3f placements per cycle, %0.3f warps issued per placement",
                    divergent ? "divergent" : "uniform", names[pcs], rate[divergent][pcs], share[divergent][pcs]);
         end
       end
+      fresh_line(63, rate[0][2], rate[1][2], holds, stalls, together);
       uniform_rate = (rate[0][0] < rate[0][1]) ? rate[0][0] : rate[0][1];
       divergent_rate = (rate[1][0] < rate[1][1]) ? rate[1][0] : rate[1][1];
 
@@ -3009,6 +3688,19 @@
                        direct_after - direct_before));
       end
       $display("throughput: issue run with at least %0d pools live, placements per cycle %0.3f", lowest_live, merge_rate);
+      read_counter(REG_URGENT_HOLD, hold_value);
+      if (hold_value != hold_last) begin
+        fail($sformatf("throughput: URGENT_HOLD advanced by %0d in the set drain and the issue-rate run", hold_value - hold_last));
+      end
+
+      // the fresh-pc stream again at the reset value of the limit
+      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));
+      tick(AGE_TICK + 4);
+      for (int divergent = 0; divergent < 2; divergent++) begin
+        feed_holds(divergent, 2, fresh_rate[divergent], fresh_share[divergent], hold_last, holds[divergent], stalls[divergent],
+                   together[divergent]);
+      end
+      fresh_line(AGE_LIMIT_RESET, fresh_rate[0], fresh_rate[1], holds, stalls, together);
       check_counters("throughput");
 
       $display("FIGURE uniform_merge_rate %0.3f", uniform_rate);
@@ -3469,6 +4161,9 @@
     task automatic read_params();
       logic [31:0] value;
       reg_read(REG_PARAMS, value);
+      if (value[27:24] != 4'(REVISION) || value[31:28] != 0 || value[23:20] != 0) begin
+        fail($sformatf("PARAMS reads %08h, REVISION %0d with bits 31:28 and 23:20 at 0 expected", value, REVISION));
+      end
       if (value[15:8] >= 16 && value[15:8] <= SETS_MAX && value[7:0] == 8'(WAYS * value[15:8]) && value[19:16] != 0) begin
         sets = value[15:8];
         pools = WAYS * sets;
@@ -3478,6 +4173,7 @@
       end
       model = new(sets);
       account = new(credits);
+      urgency.credits = credits;
       $display("configuration: %0d sets, %0d pools, %0d credits", sets, pools, credits);
     endtask
 
@@ -3539,6 +4235,7 @@
     board = new();
     account = new(credits);
     model = new(sets);
+    urgency = new(credits);
     counts = '{default: 0};
     for (int s = 0; s < SLOTS; s++) begin
       lane_busy[s] = '0;
