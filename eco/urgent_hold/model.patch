--- a/model/wfu_ref_pkg.sv
+++ b/model/wfu_ref_pkg.sv
@@ -10,6 +10,7 @@
   localparam int SETS_MAX = 32;
   localparam int POOLS = WAYS * SETS;
   localparam int CREDITS = 8;
+  localparam int REVISION = 1;
 
   // latency, in clk cycles from the acceptance of the outcome
   localparam int IDLE_POOL_LATENCY = 11;
@@ -513,7 +514,8 @@
   localparam logic [11:0] REG_URGENT = 12'h05C;
   localparam logic [11:0] REG_INTAKE_STALL = 12'h060;
   localparam logic [11:0] REG_CREDIT_STALL = 12'h064;
-  localparam int COUNTERS = 10;
+  localparam logic [11:0] REG_URGENT_HOLD = 12'h068;
+  localparam int COUNTERS = 11;
 
   localparam logic [31:0] CTRL_INTAKE_EN = 32'h1;
   localparam logic [31:0] CTRL_ISSUE_EN = 32'h2;
@@ -534,13 +536,13 @@
   endfunction
 
   function automatic logic [31:0] params_value(int sets = SETS, int credits = CREDITS);
-    return {12'b0, 4'(credits), 8'(sets), 8'(WAYS * sets)};
+    return {4'b0, 4'(REVISION), 4'b0, 4'(credits), 8'(sets), 8'(WAYS * sets)};
   endfunction
 
   function automatic bit reg_mapped(logic [11:0] address);
     case (address)
       REG_CTRL, REG_AGE, REG_STATUS, REG_BIST, REG_CLEAR, REG_PARAMS: return 1'b1;
-      default: return address >= REG_OUTCOMES && address <= REG_CREDIT_STALL && address[1:0] == 0;
+      default: return address >= REG_OUTCOMES && address <= REG_URGENT_HOLD && address[1:0] == 0;
     endcase
   endfunction
 
@@ -596,6 +598,7 @@
       REG_URGENT: return "URGENT";
       REG_INTAKE_STALL: return "INTAKE_STALL";
       REG_CREDIT_STALL: return "CREDIT_STALL";
+      REG_URGENT_HOLD: return "URGENT_HOLD";
       default: return $sformatf("0x%03h", address);
     endcase
   endfunction
@@ -609,9 +612,567 @@
     longint intake_stall;
   } count_t;
 
+  function automatic int limit_ticks(logic [5:0] limit);
+    return (limit == 0) ? 63 : int'(limit);
+  endfunction
+
   // a pool allocated in cycle n is committed within this many cycles
   function automatic int aging_bound(int limit, int pools = POOLS);
     return AGE_TICK * ((limit == 0) ? 63 : limit) + pools + 32;
   endfunction
 
+  // urgency holds
+
+  // one core cycle out of reset, as the bench saw it at the edge that ends the cycle
+  typedef struct packed {
+    bit valid;
+    bit ready;
+    bit issued;
+    bit credit;
+    logic [1:0] parts;
+    logic [2:0] ctrl_known;
+    logic [2:0] ctrl;
+    bit bist;
+    bit age_changing;
+    logic [5:0] limit_low;
+    logic [5:0] limit_high;
+  } hold_cycle_t;
+
+  typedef enum logic [1:0] {
+    URGENCY_NO,
+    URGENCY_YES,
+    URGENCY_UNKNOWN
+  } urgency_t;
+
+  localparam longint NO_CYCLE = 64'sd1 << 60;
+
+  // URGENT_HOLD counts cycle t + 1 when br_valid is high and br_ready low in t + 1 and an urgent
+  // pool was live in t. Urgency in t is read from br_ready in t + 1 wherever the intake buffer is
+  // known to have room and INTAKE_EN is known to be 1, and otherwise from the ages of the pools seen
+  // at the port. What neither settles is carried over from the cycles around, since urgency begins
+  // only after a tick and ends only after the commit of a pool that may be urgent, or after a tick
+  // that may follow a change of AGE.LIMIT. The ports leave urgency open only where br_ready is low
+  // for a full buffer or for INTAKE_EN while a pool may turn urgent or its commit may end urgency,
+  // and the check then takes the range.
+  class wfu_hold_model;
+    hold_cycle_t trace[$];
+    longint first_cycle;
+    longint warp_port[$];
+    longint warp_oldest[$];
+    int warp_set[$];
+    longint part_accepted[$];
+    int part_set[$];
+    int credits;
+    logic [6:0] buffer_states[];
+
+    // results of the last reference
+    int tick_phase;
+    longint lower;
+    longint upper;
+    longint stalls;
+    longint undetermined;
+    longint coincident;
+
+    function new(int credits_value = CREDITS);
+      credits = credits_value;
+      restart(0);
+    endfunction
+
+    function void restart(longint cycle);
+      trace.delete();
+      warp_port.delete();
+      warp_oldest.delete();
+      warp_set.delete();
+      part_accepted.delete();
+      part_set.delete();
+      first_cycle = cycle;
+      tick_phase = -1;
+    endfunction
+
+    function void record(longint cycle, hold_cycle_t entry);
+      if (cycle != first_cycle + trace.size()) begin
+        fail($sformatf("cycle %0d: urgency trace holds cycles %0d to %0d", cycle, first_cycle, first_cycle + trace.size() - 1));
+      end
+      trace.push_back(entry);
+    endfunction
+
+    // a warp at the port, with the acceptance cycle of its oldest partial warp, which allocated the pool
+    function void issue(longint port_cycle, longint oldest, int set);
+      warp_port.push_back(port_cycle);
+      warp_oldest.push_back(oldest);
+      warp_set.push_back(set);
+    endfunction
+
+    function void accept(longint cycle, int set);
+      part_accepted.push_back(cycle);
+      part_set.push_back(set);
+    endfunction
+
+    function bit tick_possible(int index);
+      return tick_phase < 0 || (first_cycle + index) % AGE_TICK == tick_phase;
+    endfunction
+
+    // the first cycle in which a pool allocated in cycle allocated is urgent, for a limit of ticks;
+    // without the prescaler phase the earliest or the latest one
+    function longint urgent_from(longint allocated, int ticks, bit latest);
+      longint first;
+      if (tick_phase < 0) begin
+        return latest ? allocated + AGE_TICK * ticks + 1 : allocated + AGE_TICK * (ticks - 1) + 2;
+      end
+      first = allocated + 1 + ((tick_phase - (allocated + 1)) % AGE_TICK + AGE_TICK) % AGE_TICK;
+      return first + AGE_TICK * (ticks - 1) + 1;
+    endfunction
+
+    function int clip(longint cycle);
+      if (cycle < first_cycle) begin
+        return 0;
+      end
+      if (cycle >= first_cycle + trace.size()) begin
+        return trace.size() - 1;
+      end
+      return int'(cycle - first_cycle);
+    endfunction
+
+    // the cycles in which each pool may be, and must be, urgent: allocated three to seven cycles after
+    // its acceptance unless a direct issue may wait, and no later than four cycles before its commit;
+    // marks the commits of pools that may be urgent
+    function void pool_windows(longint pending, ref bit held[], ref bit may[], ref bit must[], ref bit urgent_commit[]);
+      int size;
+      int low;
+      int high;
+      int first;
+      int last;
+      int may_count[];
+      int must_count[];
+      bit settled;
+      longint at;
+      longint commit_cycle;
+      longint allocated_max;
+      longint left;
+      size = trace.size();
+      may_count = new[size + 1];
+      must_count = new[size + 1];
+      for (int i = 0; i < size; i++) begin
+        urgent_commit[i] = i + COMMIT_TO_PORT >= size;
+      end
+      for (int k = 0; k <= warp_port.size(); k++) begin
+        if (k < warp_port.size()) begin
+          commit_cycle = warp_port[k] - COMMIT_TO_PORT;
+          at = warp_oldest[k];
+        end else if (pending != NO_CYCLE) begin
+          commit_cycle = first_cycle + size;
+          at = pending;
+        end else begin
+          break;
+        end
+        first = clip(at + 1);
+        last = clip(commit_cycle);
+        low = 63;
+        for (int i = first; i <= last; i++) begin
+          if (int'(trace[i].limit_low) < low) begin
+            low = trace[i].limit_low;
+          end
+        end
+        first = clip(urgent_from(at + 3, low, 1'b0));
+        if (urgent_from(at + 3, low, 1'b0) <= commit_cycle) begin
+          may_count[first]++;
+          may_count[last + 1]--;
+          urgent_commit[last] = 1'b1;
+        end
+        if (k == warp_port.size()) begin
+          continue;
+        end
+        settled = 1'b1;
+        for (longint c = at - 8; c <= at + SELECTABLE_MAX; c++) begin
+          if (c >= first_cycle && c < first_cycle + size && held[c - first_cycle]) begin
+            settled = 1'b0;
+          end
+        end
+        allocated_max = settled ? at + SELECTABLE_MAX : commit_cycle - SELECTOR_LAG;
+
+        // a part split off in cycle s reaches lookup in s + 1 and, finding a way, is never held
+        // there, so it allocates in s + 2
+        if (buffer_states.size() == size && at >= first_cycle) begin
+          left = buffer_leaves(at);
+          if (left != NO_CYCLE && left + 2 < allocated_max) begin
+            allocated_max = left + 2;
+          end
+        end
+        high = 1;
+        for (int i = clip(allocated_max); i <= last; i++) begin
+          if (int'(trace[i].limit_high) > high) begin
+            high = trace[i].limit_high;
+          end
+        end
+        if (urgent_from(allocated_max, high, 1'b1) <= commit_cycle) begin
+          must_count[clip(urgent_from(allocated_max, high, 1'b1))]++;
+          must_count[last + 1]--;
+        end
+      end
+      for (int i = 0; i < size; i++) begin
+        if (i > 0) begin
+          may_count[i] += may_count[i - 1];
+          must_count[i] += must_count[i - 1];
+        end
+        may[i] = may_count[i] > 0;
+        must[i] = must_count[i] > 0;
+      end
+    endfunction
+
+    // the last cycle in which the outcome taken in cycle accepted can still be in the intake buffer,
+    // or NO_CYCLE while the buffer states leave it there to the end of the trace
+    function longint buffer_leaves(longint accepted);
+      int later;
+      int most;
+      later = 0;
+      for (int i = clip(accepted) + 1; i < trace.size(); i++) begin
+        most = 0;
+        for (int s = 1; s < 7; s++) begin
+          if (buffer_states[i][s] && ((s < 3) ? 1 : 2) > most) begin
+            most = (s < 3) ? 1 : 2;
+          end
+        end
+        if (most <= later) begin
+          return first_cycle + i - 1;
+        end
+        later += int'(trace[i].parts != 0);
+      end
+      return NO_CYCLE;
+    endfunction
+
+    // intake buffer after one cycle: state 0 is empty, 1 and 2 hold one outcome with that many partial
+    // warps left, 3 to 6 hold two; returns -1 for a transfer into a full buffer
+    function int buffer_next(int state, bit hold, int parts, output bit full);
+      int count;
+      int head;
+      int second;
+      count = (state == 0) ? 0 : (state < 3) ? 1 : 2;
+      head = (state == 0) ? 0 : (state < 3) ? state : 1 + (state - 3) / 2;
+      second = (state < 3) ? 0 : 1 + (state - 3) % 2;
+      if (count > 0 && !hold) begin
+        head--;
+        if (head == 0) begin
+          head = second;
+          second = 0;
+          count--;
+        end
+      end
+      if (parts > 0) begin
+        if (count == 2) begin
+          full = 1'b1;
+          return -1;
+        end
+        if (count == 0) begin
+          head = parts;
+        end else begin
+          second = parts;
+        end
+        count++;
+      end
+      full = count == 2;
+      return (count == 0) ? 0 : (count == 1) ? head : 3 + 2 * (head - 1) + (second - 1);
+    endfunction
+
+    // br_ready in cycle i + 1 against the buffer state after cycle i: high only with room left,
+    // and low with room left only for urgency or with the intake off
+    function bit buffer_fits(int i, bit full, ref bit may[]);
+      if (i + 1 >= trace.size()) begin
+        return 1'b1;
+      end
+      if (trace[i + 1].ready) begin
+        return !full;
+      end
+      if (trace[i].ctrl_known[0] && trace[i].ctrl[0] && !trace[i].bist && !may[i]) begin
+        return full;
+      end
+      return 1'b1;
+    endfunction
+
+    // The buffer state is followed as the set of states that agree with br_ready in every cycle,
+    // from the reset forward and from the end back, with the split held or not in every cycle in
+    // which a hold is possible.
+    function void buffer_witness(ref bit held[], ref bit may[], ref urgency_t witness[], ref bit full_possible[]);
+      int size;
+      int next;
+      bit full;
+      bit can_open;
+      bit can_full;
+      bit lost;
+      logic [6:0] ahead[];
+      logic [6:0] behind[];
+      size = trace.size();
+      ahead = new[size + 1];
+      behind = new[size + 1];
+      buffer_states = new[size];
+      ahead[0] = 7'b1;
+      lost = 1'b0;
+      for (int i = 0; i < size; i++) begin
+        ahead[i + 1] = '0;
+        for (int s = 0; s < 7; s++) begin
+          for (int h = 0; h < 2; h++) begin
+            if (!ahead[i][s] || (h == 1 && (!held[i] || s == 0))) begin
+              continue;
+            end
+            next = buffer_next(s, h, trace[i].parts, full);
+            if (next >= 0 && buffer_fits(i, full, may)) begin
+              ahead[i + 1] = ahead[i + 1] | (7'b1 << next);
+            end
+          end
+        end
+        if (ahead[i + 1] == 0) begin
+          if (!lost) begin
+            fail($sformatf("cycle %0d: no state of the intake buffer agrees with br_ready in cycle %0d", first_cycle + i, first_cycle + i + 1));
+          end
+          lost = 1'b1;
+          ahead[i + 1] = '1;
+        end
+      end
+      behind[size] = '1;
+      for (int i = size - 1; i >= 0; i--) begin
+        behind[i] = '0;
+        for (int s = 0; s < 7; s++) begin
+          for (int h = 0; h < 2; h++) begin
+            if (h == 1 && (!held[i] || s == 0)) begin
+              continue;
+            end
+            next = buffer_next(s, h, trace[i].parts, full);
+            if (next >= 0 && behind[i + 1][next] && buffer_fits(i, full, may)) begin
+              behind[i] = behind[i] | (7'b1 << s);
+            end
+          end
+        end
+        if (behind[i] == 0) begin
+          behind[i] = '1;
+        end
+      end
+      for (int i = 0; i < size; i++) begin
+        can_open = 1'b0;
+        can_full = 1'b0;
+        for (int s = 0; s < 7; s++) begin
+          for (int h = 0; h < 2; h++) begin
+            if (!ahead[i][s] || !behind[i][s] || (h == 1 && (!held[i] || s == 0))) begin
+              continue;
+            end
+            next = buffer_next(s, h, trace[i].parts, full);
+            if (next >= 0 && behind[i + 1][next] && buffer_fits(i, full, may)) begin
+              can_open = can_open || !full;
+              can_full = can_full || full;
+            end
+          end
+        end
+        buffer_states[i] = ahead[i] & behind[i];
+        full_possible[i] = can_full || !can_open;
+        if (i + 1 >= size) begin
+          witness[i] = URGENCY_UNKNOWN;
+        end else if (trace[i + 1].ready) begin
+          witness[i] = URGENCY_NO;
+        end else if (trace[i].ctrl_known[0] && trace[i].ctrl[0] && !trace[i].bist && !full_possible[i]) begin
+          witness[i] = URGENCY_YES;
+        end else begin
+          witness[i] = URGENCY_UNKNOWN;
+        end
+      end
+    endfunction
+
+    // counts the stall cycles in from_cycle to to_cycle - 1; pending is the acceptance cycle of the
+    // oldest partial warp not yet issued, or NO_CYCLE
+    function void reference(longint from_cycle, longint to_cycle, longint pending);
+      int size;
+      int counter;
+      bit commit[];
+      bit urgent_commit[];
+      bit possible[];
+      int waiting[];
+      longint last_commit[longint];
+      bit held[];
+      bit full[];
+      int next_warp;
+      int last;
+      int placed[SETS_MAX];
+      int freed[SETS_MAX];
+      bit rise[];
+      bit fall[];
+      bit may[];
+      bit must[];
+      urgency_t witness[];
+      urgency_t state[];
+      urgency_t forward;
+      urgency_t backward;
+      urgency_t previous;
+      longint tick;
+      longint at;
+
+      size = trace.size();
+      lower = 0;
+      upper = 0;
+      stalls = 0;
+      undetermined = 0;
+      coincident = 0;
+      tick_phase = -1;
+      if (size == 0) begin
+        return;
+      end
+      buffer_states.delete();
+      commit = new[size];
+      urgent_commit = new[size];
+      possible = new[size];
+      waiting = new[size + 1];
+      held = new[size];
+      full = new[size];
+      rise = new[size];
+      fall = new[size];
+      may = new[size];
+      must = new[size];
+      witness = new[size];
+      state = new[size];
+
+      // commits, from the port; the last cycles may hold one not yet seen
+      for (int i = 0; i < size; i++) begin
+        commit[i] = (i + COMMIT_TO_PORT < size) ? trace[i + COMMIT_TO_PORT].issued : 1'b1;
+      end
+
+      // a waiting direct issue can hold up placements only while no commit can be made
+      counter = credits;
+      for (int i = 0; i < size; i++) begin
+        possible[i] = counter > 0 && trace[i].ctrl_known[1] && trace[i].ctrl[1] && !trace[i].bist;
+        counter = counter - int'(commit[i]) + int'(trace[i].credit);
+        if (counter > credits) begin
+          counter = credits;
+        end
+      end
+
+      // A split is held only by a partial warp that finds every way of its set live while a direct
+      // issue waits for a credit. A set can hold no more live pools than partial warps were placed
+      // in it less the warps committed from it. A direct issue waits at most from its acceptance to
+      // the commit of the last warp with that oldest acceptance cycle; a part with no such warp
+      // joined a pool, unless it is still to be issued.
+      foreach (warp_oldest[w]) begin
+        if (!last_commit.exists(warp_oldest[w]) || last_commit[warp_oldest[w]] < warp_port[w] - COMMIT_TO_PORT) begin
+          last_commit[warp_oldest[w]] = warp_port[w] - COMMIT_TO_PORT;
+        end
+      end
+      for (int k = 0; k < SETS_MAX; k++) begin
+        placed[k] = 0;
+        freed[k] = 0;
+      end
+      next_warp = 0;
+      for (int k = 0; k < part_accepted.size(); k++) begin
+        while (next_warp < warp_port.size() && warp_port[next_warp] - COMMIT_TO_PORT < part_accepted[k]) begin
+          freed[warp_set[next_warp]]++;
+          next_warp++;
+        end
+        if (placed[part_set[k]] - freed[part_set[k]] >= WAYS) begin
+          if (last_commit.exists(part_accepted[k])) begin
+            last = clip(last_commit[part_accepted[k]]);
+          end else begin
+            last = (pending != NO_CYCLE && part_accepted[k] >= pending) ? size - 1 : -1;
+          end
+          if (last >= clip(part_accepted[k] + 1)) begin
+            waiting[clip(part_accepted[k] + 1)]++;
+            waiting[last + 1]--;
+          end
+        end
+        placed[part_set[k]]++;
+      end
+      for (int i = 0; i < size; i++) begin
+        if (i > 0) begin
+          waiting[i] += waiting[i - 1];
+        end
+        held[i] = !possible[i] && waiting[i] > 0;
+      end
+
+      // urgency in cycle i, from br_ready in cycle i + 1 and the intake buffer, then the prescaler
+      // phase from every urgency seen to begin
+      pool_windows(pending, held, may, must, urgent_commit);
+      buffer_witness(held, may, witness, full);
+      for (int i = 1; i < size; i++) begin
+        if (witness[i - 1] == URGENCY_NO && witness[i] == URGENCY_YES) begin
+          tick = first_cycle + i - 1;
+          if (tick_phase < 0) begin
+            tick_phase = int'(tick % AGE_TICK);
+          end else if (tick % AGE_TICK != tick_phase) begin
+            fail($sformatf("cycle %0d: urgency holds br_ready low from cycle %0d, but the prescaler ticks in the cycles %0d modulo %0d",
+                           tick, tick + 2, tick_phase, AGE_TICK));
+          end
+        end
+      end
+      pool_windows(pending, held, may, must, urgent_commit);
+
+      // a commit ends urgency only if its pool may be urgent; one not yet seen may be of any pool
+      for (int i = 0; i < size; i++) begin
+        rise[i] = i > 0 && tick_possible(i - 1) && may[i];
+        fall[i] = i > 0 && (urgent_commit[i - 1] || (tick_possible(i - 1) && trace[i - 1].age_changing));
+      end
+
+      // carried forward from the reset, then back from the end
+      forward = URGENCY_NO;
+      for (int i = 0; i < size; i++) begin
+        at = first_cycle + i;
+        if (witness[i] == URGENCY_YES && !may[i]) begin
+          fail($sformatf("cycle %0d: br_ready low for urgency, although no pool can be urgent in cycle %0d", at + 1, at));
+        end
+        if (witness[i] == URGENCY_NO && must[i]) begin
+          fail($sformatf("cycle %0d: br_ready high, although a pool seen at the port must be urgent in cycle %0d", at + 1, at));
+        end
+        if (witness[i] != URGENCY_UNKNOWN) begin
+          if (forward == URGENCY_NO && witness[i] == URGENCY_YES && !rise[i]) begin
+            fail($sformatf("cycle %0d: urgency holds br_ready low, although no tick in cycle %0d can have made a pool urgent",
+                           at + 1, at - 1));
+          end
+          if (forward == URGENCY_YES && witness[i] == URGENCY_NO && !fall[i]) begin
+            fail($sformatf("cycle %0d: urgency ended with no commit of a pool that can be urgent in cycle %0d", at, at - 1));
+          end
+          forward = witness[i];
+        end else if (must[i]) begin
+          forward = URGENCY_YES;
+        end else if (!may[i]) begin
+          forward = URGENCY_NO;
+        end else if ((forward == URGENCY_NO && rise[i]) || (forward == URGENCY_YES && fall[i])) begin
+          forward = URGENCY_UNKNOWN;
+        end
+        state[i] = forward;
+      end
+      backward = URGENCY_UNKNOWN;
+      for (int i = size - 1; i >= 0; i--) begin
+        if (witness[i] != URGENCY_UNKNOWN) begin
+          backward = witness[i];
+        end else if (must[i]) begin
+          backward = URGENCY_YES;
+        end else if (!may[i]) begin
+          backward = URGENCY_NO;
+        end else if (i + 1 < size && ((backward == URGENCY_YES && rise[i + 1]) || (backward == URGENCY_NO && fall[i + 1]))) begin
+          backward = URGENCY_UNKNOWN;
+        end
+        if (state[i] == URGENCY_UNKNOWN) begin
+          state[i] = backward;
+        end else if (backward != URGENCY_UNKNOWN && backward != state[i]) begin
+          fail($sformatf("cycle %0d: urgency follows from the cycles before and contradicts the cycles after", first_cycle + i));
+        end
+      end
+
+      // the stall cycles, each with the urgency of the cycle before
+      for (int i = 1; i < size; i++) begin
+        at = first_cycle + i;
+        if (at < from_cycle || at >= to_cycle || !trace[i].valid || trace[i].ready) begin
+          continue;
+        end
+        stalls++;
+        previous = state[i - 1];
+        if (trace[i].ctrl_known[2] && !trace[i].ctrl[2]) begin
+          continue;
+        end
+        if (previous == URGENCY_YES && trace[i].ctrl_known[2]) begin
+          lower++;
+          upper++;
+          if (full[i - 1] || !trace[i - 1].ctrl_known[0] || !trace[i - 1].ctrl[0]) begin
+            coincident++;
+          end
+        end else if (previous != URGENCY_NO) begin
+          upper++;
+          undetermined++;
+        end
+      end
+    endfunction
+  endclass
+
 endpackage
