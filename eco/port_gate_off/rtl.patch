--- a/rtl/wfu.sv
+++ b/rtl/wfu.sv
@@ -77,6 +77,7 @@
   logic                   bist_busy;
   logic                   bist_done;
   logic [2*WAYS-1:0]      bist_fail;
+  logic                   port_gate_off;
 
   // merge path
   logic                   hold;
@@ -292,6 +293,7 @@
     .clk            (clk),
     .rst            (rst),
     .cg_test        (cg_test),
+    .port_gate_off  (port_gate_off),
     .r_valid        (r_valid),
     .r_direct       (r_direct),
     .r_pool         (r_pool),
@@ -454,6 +456,7 @@
     .issue_en        (issue_en),
     .age_limit       (age_limit),
     .bist_start      (bist_start),
+    .port_gate_off   (port_gate_off),
     .pools_live      (any_live),
     .issue_busy      (intake_busy | lookup_busy | commit_busy | output_busy),
     .urgent_waiting  (urgent_waiting),
--- a/rtl/wfu_issue.sv
+++ b/rtl/wfu_issue.sv
@@ -8,6 +8,7 @@
   input  logic                                  clk,
   input  logic                                  rst,
   input  logic                                  cg_test,
+  input  logic                                  port_gate_off,
 
   input  logic                                  r_valid,
   input  logic                                  r_direct,
@@ -112,12 +113,12 @@
 
   // The port's data flops are read only through the valid bit, which a cycle without an
   // output-stage record clears, so they are clocked only in the cycles after which the valid bit
-  // is set. In test mode the gate is open and they load every cycle.
+  // is set. In test mode, or with port_gate_off set, the gate is open and they load every cycle.
   logic port_clk;
 
   wfu_clock_gate u_port_clock_gate (
     .clk         (clk),
-    .enable      (o_valid),
+    .enable      (o_valid | port_gate_off),
     .test_enable (cg_test),
     .gated_clk   (port_clk)
   );
@@ -150,6 +151,18 @@
     o_valid |=> port_pc == $past(o_pc) && port_mask == $past(next_mask) && port_slots == $past(next_slots)
       && port_count == $past(next_count));
 
+  // Compared with case equality, because the bit can load the port before the output stage has
+  // held a record, and both sides are then unknown.
+  port_loaded_gate_off: assert property (@(posedge clk)
+    port_gate_off |=> port_pc === $past(o_pc) && port_mask === $past(next_mask)
+      && port_slots === $past(next_slots) && port_count === $past(next_count));
+
+  // A gate that stays open with the bit clear loads the port too, which changes no output, so
+  // the held values are what show it.
+  port_held: assert property (@(posedge clk)
+    !o_valid && !port_gate_off && !cg_test |=> port_pc === $past(port_pc) && port_mask === $past(port_mask)
+      && port_slots === $past(port_slots) && port_count === $past(port_count));
+
   warp_not_empty: assert property (@(posedge clk) disable iff (rst)
     iss_valid |-> iss_mask != '0);
 
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -35,6 +35,7 @@
   output logic        issue_en,
   output logic [5:0]  age_limit,
   output logic        bist_start,
+  output logic        port_gate_off,
 
   // status
   input  logic        pools_live,
@@ -47,7 +48,7 @@
 
   localparam int COUNTERS = 11;
   localparam int LANES_COUNTER = 6;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd3;
   localparam logic [5:0] AGE_RESET = 6'd32;
 
   // word addresses
@@ -76,6 +77,7 @@
   logic                     intake_bit;
   logic                     issue_bit;
   logic                     count_bit;
+  logic                     port_gate_off_bit;
   logic                     start_allowed;
   logic                     refused;
 
@@ -128,7 +130,7 @@
       end
     end else begin
       case (word)
-        CTRL: read_value = {29'd0, count_bit, issue_bit, intake_bit};
+        CTRL: read_value = {28'd0, port_gate_off_bit, count_bit, issue_bit, intake_bit};
         AGE: read_value = {26'd0, age_limit};
         STATUS: read_value = {29'd0, urgent_waiting, issue_busy, pools_live};
         BIST: read_value = {8'd0, bist_fail, 5'd0, refused, bist_done, bist_busy, 8'd0};
@@ -151,11 +153,13 @@
       intake_bit <= 1'b1;
       issue_bit <= 1'b1;
       count_bit <= 1'b1;
+      port_gate_off_bit <= 1'b0;
       age_limit <= AGE_RESET;
     end else if (write_ok && word == CTRL) begin
       intake_bit <= wdata[0];
       issue_bit <= wdata[1];
       count_bit <= wdata[2];
+      port_gate_off_bit <= wdata[3];
     end else if (write_ok && word == AGE) begin
       age_limit <= wdata[5:0];
     end
@@ -163,6 +167,7 @@
 
   assign intake_en = intake_bit & !bist_busy;
   assign issue_en = issue_bit & !bist_busy;
+  assign port_gate_off = port_gate_off_bit;
 
   // self-test start and refusal
   assign start_allowed = !intake_bit && !pools_live && !issue_busy && !bist_busy && !bist_start;
