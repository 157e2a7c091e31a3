`timescale 1ns/1ps

// Selector alone under random pool traffic: pools turn live with random PCs, some
// turn urgent at ticks, and the candidate is committed with a given probability.
// Built with LOW_POWER the selector takes the pools' load flags.
module selector_tb;
  import wfu_pkg::*;

  parameter int SETS = 32;
  localparam int POOLS = WAYS * SETS;
  localparam int IDX_W = $clog2(POOLS);

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic [POOLS-1:0]            live = '0;
  logic [POOLS-1:0][KEY_W-1:0] key = '1;
  logic [POOLS-1:0]            pool_load;
  logic                        drop_valid;
  logic [IDX_W-1:0]            drop_idx;
  logic                        cand_valid;
  logic [KEY_W-1:0]            cand_key;
  logic [IDX_W-1:0]            cand_idx;

  wfu_selector #(.SETS(SETS)) dut (
    .clk        (clk),
    .rst        (rst),
    .cg_test    (1'b0),
    .pool_live  (live),
    .pool_key   (key),
`ifdef LOW_POWER
    .pool_load  (pool_load),
`endif
    .drop_valid (drop_valid),
    .drop_idx   (drop_idx),
    .cand_valid (cand_valid),
    .cand_key   (cand_key),
    .cand_idx   (cand_idx)
  );

  always #1 clk = ~clk;

  // traffic: per-mille chance of an allocation per free pool and cycle, percent chance
  // of a commit per cycle with a candidate and of a live pool turning urgent at a tick,
  // and the PC range. With a burst size, pools of way 0 are made live every other
  // period of phase cycles and released in the period between.
  int seed;
  int cycles;
  int alloc_rate;
  int commit_rate;
  int urgent_rate;
  int pc_range;
  int phase;
  int burst;

  int cycle = 0;
  int since [POOLS];
  bit filling;
  bit committed = 1'b0;
  logic [POOLS-1:0]            plan_alloc;
  logic [POOLS-1:0]            plan_urgent;
  logic [POOLS-1:0][KEY_W-1:0] plan_key;

  int commits = 0;
  int empty_after_commit = 0;
  int misses = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("alloc=%d", alloc_rate)) alloc_rate = 30;
    if (!$value$plusargs("commit=%d", commit_rate)) commit_rate = 100;
    if (!$value$plusargs("urgent=%d", urgent_rate)) urgent_rate = 20;
    if (!$value$plusargs("pcs=%d", pc_range)) pc_range = 1000;
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("burst=%d", burst)) burst = 0;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // plan of the next edge
  always @(negedge clk) begin
    filling = phase > 0 && cycle % (2 * phase) < phase;
    drop_valid = !rst && cand_valid && !filling && $urandom % 100 < commit_rate;
    drop_idx = cand_idx;
    for (int p = 0; p < POOLS; p++) begin
      plan_alloc[p] = burst == 0 && !live[p] && (phase == 0 || filling) && $urandom % 1000 < alloc_rate;
      plan_key[p] = {1'b1, PC_W'($urandom % pc_range)};
      plan_urgent[p] = live[p] && (cycle + 1) % 16 == 0 && $urandom % 100 < urgent_rate;
    end
    if (burst > 0 && phase > 0 && cycle % (2 * phase) == 1) begin
      for (int i = 2 + $urandom % (burst - 1); i > 0; i--) begin
        int p;
        p = $urandom % SETS;
        plan_alloc[p] = !live[p];
      end
    end
    for (int p = 0; p < POOLS; p++) begin
      pool_load[p] = plan_alloc[p] || drop_valid && drop_idx == IDX_W'(p) || live[p] && (cycle + 1) % 16 == 0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycle++;

      // after a commit, an empty candidate with a pool live for four cycles
      if (committed && !cand_valid) begin
        empty_after_commit++;
        for (int p = 0; p < POOLS; p++) begin
          if (live[p] && since[p] <= cycle - 4) begin
            misses++;
            if (misses <= 5) $display("selector: cycle %0d, no candidate after a commit while pool %0d is live from cycle %0d", cycle, p, since[p]);
            break;
          end
        end
      end
      committed = drop_valid;
      commits += int'(drop_valid);

      for (int p = 0; p < POOLS; p++) begin
        if (drop_valid && drop_idx == IDX_W'(p)) begin
          live[p] <= 1'b0;
        end else if (plan_alloc[p]) begin
          live[p] <= 1'b1;
          key[p] <= plan_key[p];
          since[p] = cycle + 1;
        end else if (plan_urgent[p]) begin
          key[p][KEY_W-1] <= 1'b0;
        end
      end
    end
  end

  initial begin
    wait (!rst);
    repeat (cycles) @(posedge clk);
    $display("FIGURE selector_commits %0d", commits);
    $display("FIGURE selector_empty_after_commit %0d", empty_after_commit);
    $display("FIGURE selector_misses %0d", misses);
    $finish;
  end
endmodule
