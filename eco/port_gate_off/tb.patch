--- a/design.json
+++ b/design.json
@@ -58,9 +58,9 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=random +seed=2 +port_gate_off=1",
       "+test=random +seed=3",
-      "+test=merge",
+      "+test=merge +port_gate_off=1",
       "+test=order",
       "+test=credit",
       "+test=urgent",
--- a/tb/wfu_tb.sv
+++ b/tb/wfu_tb.sv
@@ -188,6 +188,12 @@
   longint age_written = -1000;
   bit bist_maybe = 1'b0;
 
+  // CTRL.PORT_GATE_OFF, and the run's value from +port_gate_off (-1 without it)
+  bit gate_state = 1'b0;
+  int gate_run = -1;
+  bit gate_restore_due = 1'b0;
+  int gate_restore_id = -1;
+
   // core clock monitor, intake driver and receiver, in this order at every edge
   always @(posedge clk) begin
     longint now;
@@ -196,6 +202,7 @@
     warp_t w;
     bit give;
     now = cycle;
+    port_line(0, now);
 
     // reset window
     if (!rst_n) begin
@@ -344,6 +351,8 @@
 
   function automatic void core_register_reset();
     ctrl_state = 3'h7;
+    gate_state = 1'b0;
+    gate_restore_due = gate_run >= 0;
     ctrl_lost = 1'b0;
     age_state = 6'(AGE_LIMIT_RESET);
     age_lost = 1'b0;
@@ -380,6 +389,23 @@
     return known;
   endfunction
 
+  // whether no CTRL write in flight or lost can have changed PORT_GATE_OFF since the bench saw it written
+  function automatic bit gate_known();
+    if (ctrl_lost) begin
+      return 1'b0;
+    end
+    foreach (writes_pending[i]) begin
+      if (writes_pending[i].address == REG_CTRL && writes_pending[i].data[3] != gate_state) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic logic [31:0] ctrl_word(logic [31:0] enables);
+    return (gate_run == 1) ? enables | CTRL_PORT_GATE_OFF : enables;
+  endfunction
+
   // a write is taken with its address phase and performed before its data phase ends
   function automatic void write_begin(logic [11:0] address, logic [31:0] data);
     writes_pending.push_back('{address: address, data: data});
@@ -400,6 +426,7 @@
     case (item.address)
       REG_CTRL: begin
         ctrl_state = item.data[2:0];
+        gate_state = item.data[3];
         ctrl_lost = 1'b0;
       end
       REG_AGE: begin
@@ -455,6 +482,28 @@
     hold_from = cycle;
   endfunction
 
+  // port trace
+  // With +port_trace, every cycle in which one clock's ports change prints a line starting with
+  // PORT. The lines of two runs are compared outside the bench.
+  bit port_trace = 1'b0;
+  string port_last[2] = '{"", ""};
+
+  function automatic void port_line(int domain, longint count);
+    string state;
+    if (!port_trace) begin
+      return;
+    end
+    if (domain == 0) begin
+      state = $sformatf("%b %b %h %h %h", br_ready, iss_valid, iss_pc, iss_mask, iss_slots);
+    end else begin
+      state = $sformatf("%b %b %b", hresetn, ahb_hreadyout, ahb_hresp);
+    end
+    if (state != port_last[domain]) begin
+      port_last[domain] = state;
+      $display("PORT %s %0d %s", string'((domain == 0) ? "clk" : "hclk"), count, state);
+    end
+  endfunction
+
   // cycles an outcome spends at the head of the intake buffer
   function automatic int outcome_parts(outcome_t o);
     return ((o.active & o.taken) != 0 && (o.active & ~o.taken) != 0) ? 2 : 1;
@@ -644,6 +693,7 @@
   bit ahb_after_fabric_reset = 1'b0;
 
   always @(posedge hclk) begin
+    port_line(1, hcycle);
     hcycle++;
     if (fabric_reset_edges > 0) begin
       hresetn <= 1'b0;
@@ -711,8 +761,18 @@
     ahb_hsize <= 3'b010;
   endfunction
 
+  // With +port_gate_off the master writes the bit, with the enables as they are, ahead of every
+  // other transfer after a core reset, and repeats the write until it is answered OKAY.
   function automatic void ahb_start_next();
     ahb_request_t item;
+    if (gate_restore_id >= 0) begin
+      ahb_idle();
+      return;
+    end
+    if (gate_restore_due && rst_n === 1'b1) begin
+      gate_restore_id = ahb_submit(REG_CTRL, 1'b1, ctrl_word(32'(ctrl_state)));
+      ahb_queue.push_front(ahb_queue.pop_back());
+    end
     if (ahb_queue.size() == 0 || (ahb_queue[0].block > 0 && data_active)) begin
       ahb_idle();
       return;
@@ -770,6 +830,13 @@
       fail($sformatf("hclk %0d: transfer to %s took %0d wait states, over %0d",
                      hcycle, reg_name(data_item.address), data_waits, AHB_DATA_PHASE_MAX));
     end
+    if (data_item.id == gate_restore_id) begin
+      if (ahb_hresp === 1'b0 && rst_n === 1'b1) begin
+        gate_restore_due = 1'b0;
+      end
+      ahb_results.delete(gate_restore_id);
+      gate_restore_id = -1;
+    end
   endfunction
 
   function automatic int ahb_submit(logic [11:0] address, bit write, logic [31:0] data,
@@ -1003,6 +1070,10 @@
       address_active = 1'b0;
       data_active = 1'b0;
       writes_lost();
+      if (gate_restore_id >= 0) begin
+        ahb_results.delete(gate_restore_id);
+        gate_restore_id = -1;
+      end
       ahb_after_fabric_reset = 1'b1;
       fabric_reset_edges = low_edges;
     endtask
@@ -1227,10 +1298,10 @@
         divergent = (profile == 2) ? 20 : 10 + rng.below(70);
         phase_cycles = 300 + rng.below(300);
         if (phase == 4) begin
-          reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
+          reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_COUNT_EN));
         end
         if (phase == 6) begin
-          reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
+          reg_write(REG_CTRL, ctrl_word(CTRL_ISSUE_EN | CTRL_COUNT_EN));
         end
         for (int c = 0; c < phase_cycles; c++) begin
           @(negedge clk);
@@ -1239,7 +1310,7 @@
           end
         end
         if (phase == 4 || phase == 6) begin
-          reg_write(REG_CTRL, 32'h7);
+          reg_write(REG_CTRL, ctrl_word(32'h7));
         end
       end
       background_stop = 1'b1;
@@ -2333,7 +2404,7 @@
       receiver(RX_PROMPT);
       quiesce("aging sweep");
       use_up_credits();
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_COUNT_EN));
       reg_write(REG_AGE, 32'(limit));
       tick(AGE_TICK + 4);
       expect_begin();
@@ -2393,7 +2464,7 @@
       end
 
       // issue enabled with no credit, then one credit every five cycles
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       tick(8);
       if (seen.size() != 0) begin
         fail($sformatf("aging sweep: %0d warps issued with no credit", seen.size()));
@@ -2613,7 +2684,7 @@
     task automatic hold_setup(int limit);
       receiver(RX_PROMPT);
       quiesce("urgent hold");
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       reg_write(REG_AGE, 32'(limit));
       use_up_credits();
       reg_write(REG_CLEAR, 32'h1);
@@ -2723,7 +2794,7 @@
       hold_begin(where, limit, pc, tick_cycle);
       waiting = offer_uniform(new_slot(), 32'h0000_FF00, fresh_pc(10));
       tick(10);
-      reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_ISSUE_EN | CTRL_COUNT_EN));
       tick(10);
       receiver(RX_PROMPT);
       while (port_cycle(pc) < 0 && cycle < tick_cycle + 400) begin
@@ -2733,7 +2804,7 @@
       if (accepted_at.exists(waiting)) begin
         fail($sformatf("%s: outcome accepted with INTAKE_EN 0", where));
       end
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       wait_accepted(waiting);
       drain(where);
       tick(20);
@@ -2754,7 +2825,7 @@
         fail($sformatf("%s: outcome accepted in cycle %0d, off the planned phase", where, accepted));
       end
       tick_cycle = accepted - 4 + AGE_TICK * limit;
-      reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_ISSUE_EN | CTRL_COUNT_EN));
       disabled = cycle;
       waiting = offer_uniform(new_slot(), 32'h0000_FF00, fresh_pc(11));
       if (disabled + 4 > tick_cycle) begin
@@ -2763,7 +2834,7 @@
       while (cycle < tick_cycle + 24) begin
         tick();
       end
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       tick(8);
       if (accepted_at.exists(waiting) || br_ready !== 1'b0) begin
         fail($sformatf("%s: br_ready high with INTAKE_EN 1 and an urgent pool waiting", where));
@@ -2835,7 +2906,7 @@
       longint outcomes_before;
       logic [31:0] status;
       int tags[$];
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_COUNT_EN));
       tick(4);
       warps_before = warps_issued;
       for (int i = 0; i < 4; i++) begin
@@ -2852,7 +2923,7 @@
       if (status[0] !== 1'b1) begin
         fail($sformatf("STATUS %08h with pools live and ISSUE_EN 0", status));
       end
-      reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_ISSUE_EN | CTRL_COUNT_EN));
       tick(4);
       outcomes_before = outcomes_accepted;
       void'(offer_uniform(new_slot(), 32'hFF, fresh_pc(7)));
@@ -2863,7 +2934,7 @@
       if (warps_issued - warps_before != 4) begin
         fail($sformatf("%0d warps issued after ISSUE_EN was set, expected 4", warps_issued - warps_before));
       end
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       drain("enables");
       tick(20);
     endtask
@@ -2898,7 +2969,7 @@
       end
 
       // COUNT_EN 0 stops it, and COUNT_EN 1 resumes it
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_ISSUE_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_ISSUE_EN));
       for (int i = 0; i < 2; i++) begin
         reg_read(REG_URGENT_HOLD, hold_value[i]);
         reg_read(REG_INTAKE_STALL, stall_value[i]);
@@ -2908,7 +2979,7 @@
         fail($sformatf("%s: with COUNT_EN 0, URGENT_HOLD went from %0d to %0d and INTAKE_STALL from %0d to %0d",
                        where, hold_value[0], hold_value[1], stall_value[0], stall_value[1]));
       end
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       tick(8);
       reg_read(REG_URGENT_HOLD, value);
       if (value <= hold_value[1]) begin
@@ -2955,9 +3026,11 @@
       logic [11:0] read_only[$];
       logic [31:0] frozen[COUNTERS];
 
-      // reset values
+      // reset values, where a run with +port_gate_off=1 has set the bit already
       foreach (reg_list[i]) begin
-        if (reg_readable(reg_list[i])) begin
+        if (reg_list[i] == REG_CTRL) begin
+          reg_expect(REG_CTRL, ctrl_word(reg_reset_value(REG_CTRL)), "reset value");
+        end else if (reg_readable(reg_list[i])) begin
           reg_expect(reg_list[i], reg_reset_value(reg_list[i]), "reset value");
         end
       end
@@ -2969,8 +3042,8 @@
         reg_expect(REG_AGE, value & reg_stored_bits(REG_AGE), "AGE write");
       end
       reg_write(REG_CTRL, 32'hFFFF_FFF8 | 32'h3);
-      reg_expect(REG_CTRL, 32'h3, "CTRL write");
-      reg_write(REG_CTRL, 32'h7);
+      reg_expect(REG_CTRL, (32'hFFFF_FFF8 | 32'h3) & reg_stored_bits(REG_CTRL), "CTRL write");
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       reg_write(REG_AGE, 32'd32);
 
       // errors: size, alignment, unmapped, read-only, write-only
@@ -3049,7 +3122,7 @@
       drain("ahb traffic");
       tick(40);
       check_counters("ahb");
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_ISSUE_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_ISSUE_EN));
       for (int i = 0; i < COUNTERS; i++) begin
         read_counter(REG_OUTCOMES + 12'(4 * i), frozen[i]);
       end
@@ -3063,7 +3136,7 @@
       for (int i = 0; i < COUNTERS; i++) begin
         reg_expect(REG_OUTCOMES + 12'(4 * i), 32'h0, "counter after CLEAR");
       end
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       zero_counts();
       stall_exact = 1'b1;
       traffic(500, 70, 50, 40);
@@ -3141,7 +3214,7 @@
         fail("fabric reset: write in the first cycle after release answered ERROR");
       end
       reg_expect(REG_AGE, 32'd42, "fabric reset: write in the first cycle after release");
-      reg_expect(REG_CTRL, 32'h7, "fabric reset: CTRL kept");
+      reg_expect(REG_CTRL, ctrl_word(32'h7), "fabric reset: CTRL kept");
       tick(200);
       if (warps_issued - warps_before < 20) begin
         fail("fabric reset: traffic stopped");
@@ -3181,7 +3254,7 @@
       end else if (result.data != expected_age) begin
         fail($sformatf("core reset: AGE reads %0d, expected %0d", result.data, expected_age));
       end
-      reg_expect(REG_CTRL, 32'h7, "core reset: CTRL");
+      reg_expect(REG_CTRL, ctrl_word(32'h7), "core reset: CTRL");
 
       // the port serves transfers taken 8 hclk cycles after rst_n rises
       tick(300);
@@ -3355,10 +3428,10 @@
       if ((bist & (BIST_REFUSED | BIST_RUNNING)) != BIST_REFUSED) begin
         fail($sformatf("BIST start with INTAKE_EN 1: %08h", bist));
       end
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_COUNT_EN));
       void'(offer_uniform(new_slot(), 32'h7, fresh_pc(3)));
       tick(30);
-      reg_write(REG_CTRL, CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_COUNT_EN));
       reg_read(REG_STATUS, status);
       if (!status[0]) begin
         fail($sformatf("STATUS.POOLS_LIVE clear with a pool live: %08h", status));
@@ -3368,7 +3441,7 @@
       if ((bist & (BIST_REFUSED | BIST_RUNNING)) != BIST_REFUSED) begin
         fail($sformatf("BIST start with a pool live: %08h", bist));
       end
-      reg_write(REG_CTRL, CTRL_ISSUE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_ISSUE_EN | CTRL_COUNT_EN));
       drain("bist setup");
       tick(20);
       reg_expect(REG_STATUS, 32'h0, "STATUS before the memory test");
@@ -3413,7 +3486,7 @@
       end
 
       // every pool free afterwards
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       build_hot_pcs(1);
       receiver(RX_LATE, 0, 3);
       traffic(1500, 80, 60, 50);
@@ -3774,7 +3847,7 @@
       end
 
       // one pool in each way of every set, with pcs in random order or rising with the pool index
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_COUNT_EN));
       collect = 1'b1;
       seen.delete();
       for (int way = 0; way < burst_ways; way++) begin
@@ -3800,7 +3873,7 @@
 
       // release
       receiver(RX_LATE, 0, 3);
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       drain("burst");
       if (seen.size() != count) begin
         fail($sformatf("burst: %0d warps for %0d pools", seen.size(), count));
@@ -3835,7 +3908,7 @@
       last = -1;
 
       // pools
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_COUNT_EN));
       receiver(RX_LATE, 0, 3);
       model.clear();
       collect = 1'b1;
@@ -3863,7 +3936,7 @@
       end
 
       // release
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       drain(where);
       order = pcs;
       order.sort();
@@ -4169,7 +4242,7 @@
       bit at_port[longint];
       collect = 1'b1;
       seen.delete();
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       read_start = cycle;
       reg_read(REG_STATUS, value);
       read_end = cycle;
@@ -4195,7 +4268,7 @@
       mask_t active;
 
       // one pool waits for ISSUE_EN
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_COUNT_EN));
       tags.push_back(offer_uniform(new_slot(), 32'h0000_00FF, fresh_pc(3)));
       wait_accepted(tags[0]);
       tick(100);
@@ -4204,7 +4277,7 @@
         fail($sformatf("status: STATUS reads %08h with one pool waiting for ISSUE_EN, expected %08h",
                        value[0], status_value(1'b1, 1'b0, 1'b0)));
       end
-      reg_write(REG_CTRL, 32'h7);
+      reg_write(REG_CTRL, ctrl_word(32'h7));
       drain("status");
       tick(20);
       reg_expect(REG_STATUS, status_value(1'b0, 1'b0, 1'b0), "status: idle after ISSUE_EN was set");
@@ -4226,7 +4299,7 @@
       reg_expect(REG_STATUS, status_value(1'b0, 1'b0, 1'b0), "status: idle after the credits returned");
 
       // every pool live with ISSUE_EN 0, then released with STATUS read while warps are committed
-      reg_write(REG_CTRL, CTRL_INTAKE_EN | CTRL_COUNT_EN);
+      reg_write(REG_CTRL, ctrl_word(CTRL_INTAKE_EN | CTRL_COUNT_EN));
       tags.delete();
       for (int way = 0; way < WAYS; way++) begin
         for (int set = 0; set < sets; set++) begin
@@ -4301,6 +4374,188 @@
       $display("FIGURE virus_window_end_ns %0.1f", window_end_ns);
     endtask
 
+    // CTRL.PORT_GATE_OFF
+
+    function automatic logic [31:0] gate_word(bit value);
+      return 32'(ctrl_state) | (value ? CTRL_PORT_GATE_OFF : 32'h0);
+    endfunction
+
+    // CTRL against the bench's record of it
+    task automatic ctrl_check(string where);
+      logic [31:0] data;
+      if (!gate_known() || ctrl_known() != 3'b111) begin
+        fail($sformatf("%s: CTRL is open to a write in flight or lost", where));
+        return;
+      end
+      reg_read(REG_CTRL, data);
+      if (data !== gate_word(gate_state)) begin
+        fail($sformatf("%s: CTRL reads %08h, expected %08h", where, data, gate_word(gate_state)));
+      end
+    endtask
+
+    // the first read of CTRL that the port serves after a core reset
+    task automatic ctrl_first_read(string where, output logic [31:0] data);
+      ahb_result_t result;
+      result.error = 1'b1;
+      for (int i = 0; i < 16 && result.error; i++) begin
+        ahb_access(REG_CTRL, 1'b0, 32'h0, result);
+      end
+      if (result.error) begin
+        fail($sformatf("%s: CTRL still answered ERROR 16 reads after rst_n rose", where));
+      end
+      data = result.data;
+    endtask
+
+    task automatic test_port_gate();
+      ahb_result_t result;
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] expected_value;
+      int id;
+      int ids[$];
+      int first_served;
+      longint warps_before;
+
+      // reset value, stored and reserved bits
+      reg_expect(REG_CTRL, reg_reset_value(REG_CTRL), "port gate: reset value");
+      for (int pattern = 0; pattern < 16; pattern++) begin
+        value = (rng.next() & ~32'hF) | 32'(pattern);
+        reg_write(REG_CTRL, value);
+        reg_expect(REG_CTRL, value & reg_stored_bits(REG_CTRL), "port gate: CTRL write");
+      end
+      reg_write(REG_CTRL, 32'h7);
+
+      // writes to other registers and refused writes leave the bit alone
+      for (int bit_value = 1; bit_value >= 0; bit_value--) begin
+        reg_write(REG_CTRL, gate_word(bit_value != 0));
+        reg_write(REG_AGE, (bit_value != 0) ? 32'hFFFF_FFF4 : 32'h0000_001C);
+        reg_write(REG_CLEAR, (bit_value != 0) ? 32'hFFFF_FFF7 : 32'h0000_0009);
+        reg_write(REG_BIST, (bit_value != 0) ? 32'hFFFF_FFF6 : 32'h0000_0008);
+        expect_error(REG_STATUS, 1'b1, gate_word(bit_value == 0), 3'b010, "port gate: write to STATUS");
+        expect_error(REG_CTRL, 1'b1, gate_word(bit_value == 0), 3'b001, "port gate: halfword write to CTRL");
+        expect_error(REG_CTRL + 12'h2, 1'b1, gate_word(bit_value == 0), 3'b010, "port gate: unaligned write to CTRL");
+        ctrl_check("port gate: writes to other registers");
+      end
+      zero_counts();
+      reg_write(REG_AGE, 32'(AGE_LIMIT_RESET));
+
+      // a fabric reset alone in traffic keeps the bit, and a write in the first cycle after the
+      // release is taken
+      build_hot_pcs(1);
+      receiver(RX_LATE, 0, 3);
+      traffic_stop = 1'b0;
+      fork
+        background_traffic();
+      join_none
+      for (int bit_value = 1; bit_value >= 0; bit_value--) begin
+        reg_write(REG_CTRL, gate_word(bit_value != 0));
+        tick(40);
+        fabric_reset(4);
+        fabric_reset_wait();
+        ctrl_check("port gate: bit through a fabric reset");
+        fabric_reset(4);
+        id = ahb_submit(REG_CTRL, 1'b1, gate_word(bit_value == 0));
+        fabric_reset_wait();
+        ahb_wait(id, result);
+        if (result.error || result.taken_hcycle < 0) begin
+          fail($sformatf("port gate: write in the first cycle after a fabric reset %s", string'(result.error ? "answered ERROR" : "never taken")));
+        end
+        ctrl_check("port gate: write in the first cycle after a fabric reset");
+      end
+
+      // a write in flight when hresetn falls takes effect or not
+      reg_write(REG_CTRL, gate_word(1'b0));
+      id = ahb_submit(REG_CTRL, 1'b1, gate_word(1'b1));
+      @(negedge hclk);
+      @(negedge hclk);
+      fabric_reset(5);
+      fabric_reset_wait();
+      reg_read(REG_CTRL, data);
+      if (data !== gate_word(1'b0) && data !== gate_word(1'b1)) begin
+        fail($sformatf("port gate: CTRL reads %08h after a write abandoned by a fabric reset", data));
+      end
+      $display("port gate: write abandoned by a fabric reset %s", string'(data[3] ? "took effect" : "had no effect"));
+      reg_write(REG_CTRL, gate_word(1'b0));
+      ctrl_check("port gate: write after an abandoned one");
+
+      // writes in traffic, both ways, one at a time and back to back
+      warps_before = warps_issued;
+      for (int i = 0; i < 24; i++) begin
+        tick(rng.below(40));
+        reg_write(REG_CTRL, gate_word(!gate_state));
+        if (i % 4 == 3) begin
+          ctrl_check("port gate: write in traffic");
+        end
+      end
+      ids.delete();
+      for (int i = 0; i < 4; i++) begin
+        ids.push_back(ahb_submit(REG_CTRL, 1'b1, gate_word(i % 2 == 0)));
+      end
+      ids.push_back(ahb_submit(REG_CTRL, 1'b0, 32'h0));
+      foreach (ids[i]) begin
+        ahb_wait(ids[i], result);
+        if (result.error) begin
+          fail($sformatf("port gate: transfer %0d of the back-to-back CTRL writes answered ERROR", i));
+        end
+      end
+      if (result.data !== gate_word(1'b0)) begin
+        fail($sformatf("port gate: CTRL reads %08h after back-to-back writes ending with the bit clear", result.data));
+      end
+      tick(200);
+      if (warps_issued - warps_before < 100) begin
+        fail($sformatf("port gate: %0d warps issued around the writes in traffic", warps_issued - warps_before));
+      end
+      traffic_stop = 1'b1;
+      receiver(RX_PROMPT);
+      drain("port gate");
+      tick(40);
+      check_counters("port gate");
+
+      // a core reset clears the bit and refuses a write during the reset
+      reg_write(REG_CTRL, gate_word(1'b1));
+      fork
+        core_reset(40);
+      join_none
+      tick(2);
+      id = ahb_submit(REG_CTRL, 1'b1, 32'h7 | CTRL_PORT_GATE_OFF);
+      ahb_wait(id, result);
+      if (!result.error || rst_n !== 1'b0) begin
+        fail($sformatf("port gate: write during the core reset answered %s, rst_n %b", string'(result.error ? "ERROR" : "OKAY"), rst_n));
+      end
+      @(posedge rst_n);
+      ctrl_first_read("port gate: after a core reset", data);
+      if (data !== reg_reset_value(REG_CTRL)) begin
+        fail($sformatf("port gate: the first CTRL read served after a core reset gives %08h, expected %08h",
+                       data, reg_reset_value(REG_CTRL)));
+      end
+
+      // a write at each hclk cycle after rst_n rises, with the bit set before each reset, is refused
+      // until the port serves again and is taken like any other from then on
+      first_served = -1;
+      for (int offset = 0; offset <= AHB_CORE_RESET_RECOVERY + 1; offset++) begin
+        reg_write(REG_CTRL, gate_word(1'b1));
+        core_reset(8 + offset % 4);
+        repeat (offset) @(posedge hclk);
+        id = ahb_submit(REG_CTRL, 1'b1, 32'h7 | CTRL_PORT_GATE_OFF);
+        ahb_wait(id, result);
+        if (result.error && offset >= AHB_CORE_RESET_RECOVERY) begin
+          fail($sformatf("port gate: write taken %0d hclk cycles after rst_n rose answered ERROR", offset + 1));
+        end
+        if (!result.error && first_served < 0) begin
+          first_served = offset;
+        end
+        expected_value = result.error ? reg_reset_value(REG_CTRL) : 32'h7 | CTRL_PORT_GATE_OFF;
+        ctrl_first_read("port gate: write after a core reset", data);
+        if (data !== expected_value) begin
+          fail($sformatf("port gate: CTRL reads %08h after a write %0d hclk cycles after rst_n rose answered %s, expected %08h",
+                         data, offset, string'(result.error ? "ERROR" : "OKAY"), expected_value));
+        end
+      end
+      $display("port gate: the first write after a core reset was served when submitted %0d hclk cycles after rst_n rose", first_served);
+      reg_write(REG_CTRL, gate_word(1'b0));
+      ctrl_check("port gate: end");
+    endtask
+
     task automatic read_params();
       logic [31:0] value;
       reg_read(REG_PARAMS, value);
@@ -4339,6 +4594,10 @@
         "ahb": begin
           test_ahb();
           test_status();
+          // The port gate checks write the bit themselves, so a run that sets it leaves them out.
+          if (gate_run < 0) begin
+            test_port_gate();
+          end
         end
         "reset": test_reset();
         "bist": test_bist();
@@ -4351,6 +4610,12 @@
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       drain("end of test");
+      if (gate_run >= 0) begin
+        ctrl_check("end of test");
+        if (gate_state != gate_run[0]) begin
+          fail($sformatf("PORT_GATE_OFF %0d at the end of a run with +port_gate_off=%0d", gate_state, gate_run));
+        end
+      end
       finish_bench();
     endtask
 
@@ -4373,6 +4638,11 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
+    if ($value$plusargs("port_gate_off=%d", gate_run) && gate_run != 0 && gate_run != 1) begin
+      fail($sformatf("+port_gate_off=%0d, expected 0 or 1", gate_run));
+      gate_run = -1;
+    end
+    port_trace = $test$plusargs("port_trace");
     rng = new(seed * 7919 + test_name.len());
     tests = new();
     void'($value$plusargs("window=%d", tests.window));
