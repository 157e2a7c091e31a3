`timescale 1ns/1ps

// COUNTERS is 10 for release 1.0 and 11 from release 1.1, given with +define+COUNTERS=N
`ifndef COUNTERS
`define COUNTERS 10
`endif

module counter_wrap_tb;

  localparam int COUNTERS = `COUNTERS;
  localparam int EVENTS = 10;
  localparam int LANES = 6;
  localparam int INTAKE_STALL = 8;
  localparam int URGENT_HOLD = 10;
  localparam logic [9:0] PARAMS = 10'h005;
  localparam logic [9:0] COUNTER_BASE = 10'h010;
  localparam logic [31:0] START = 32'hFFFF_FFFD;
  localparam int STEPS = 4;
  localparam int ACCESS_CYCLES = 64;

  string names [11] = '{"OUTCOMES", "MERGES", "JOINS", "ALLOCS", "DIRECT", "ISSUED", "LANES", "URGENT",
                        "INTAKE_STALL", "CREDIT_STALL", "URGENT_HOLD"};

  real          period_ns = 1.111;
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         req = 1'b0;
  logic [9:0]   addr = '0;
  logic         ack;
  logic         err;
  logic [31:0]  rdata;
  logic [EVENTS-1:0] events = '0;
  logic [5:0]   lanes = '0;
  logic         urgent_waiting = 1'b0;
  logic [31:0]  expected [COUNTERS];
  int           errors = 0;
  int           checks = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  wfu_regs dut (
    .clk             (clk),
    .rst             (rst),
    .cg_test         (1'b0),
    .req             (req),
    .write           (1'b0),
    .addr            (addr),
    .wdata           (32'd0),
    .ack             (ack),
    .rdata           (rdata),
    .err             (err),
    .ev_outcome      (events[0]),
    .ev_merge        (events[1]),
    .ev_join         (events[2]),
    .ev_alloc        (events[3]),
    .ev_direct       (events[4]),
    .ev_issue        (events[5]),
    .ev_lanes        (lanes),
    .ev_lanes_valid  (events[6]),
    .ev_urgent       (events[7]),
    .ev_intake_stall (events[8]),
    .ev_credit_stall (events[9]),
    .intake_en       (),
    .issue_en        (),
    .age_limit       (),
    .bist_start      (),
    .pools_live      (1'b0),
    .issue_busy      (1'b0),
    .urgent_waiting  (urgent_waiting),
    .bist_busy       (1'b0),
    .bist_done       (1'b0),
    .bist_fail       (8'd0)
  );

  // preset of a count, written straight into the counter's register
  int          preset_index;
  logic [31:0] preset_value;
  event        preset_request;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_preset
    always @(preset_request) begin
      if (preset_index == i) begin
        dut.g_counter[i].value = preset_value;
      end
    end
  end

  task automatic preset(int index, logic [31:0] value);
    @(negedge clk);
    preset_index = index;
    preset_value = value;
    ->preset_request;
    @(negedge clk);
    expected[index] = value;
  endtask

  // register read over the request and acknowledge handshake
  task automatic read_word(logic [9:0] word, output logic [31:0] value, output logic error);
    int cycles = 0;
    @(negedge clk);
    addr = word;
    req = 1'b1;
    while (!ack && cycles < ACCESS_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    value = rdata;
    error = err;
    if (!ack) begin
      $display("ERROR no acknowledge for word 0x%03h", word);
      errors++;
      error = 1'b1;
    end
    req = 1'b0;
    while (ack && cycles < 2 * ACCESS_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic check(int index, string step, output logic [31:0] value);
    logic error;
    read_word(COUNTER_BASE + 10'(index), value, error);
    checks++;
    if (error) begin
      $display("ERROR %s %s: error response", names[index], step);
      errors++;
    end else if (value !== expected[index]) begin
      $display("ERROR %s %s: read 0x%08h, expected 0x%08h", names[index], step, value, expected[index]);
      errors++;
    end
  endtask

  // one event of a counter; an URGENT_HOLD event is an intake stall with urgency the cycle before
  task automatic cause(int index, logic [5:0] amount);
    @(negedge clk);
    if (index == URGENT_HOLD) begin
      urgent_waiting = 1'b1;
      @(negedge clk);
    end
    events[index == URGENT_HOLD ? INTAKE_STALL : index] = 1'b1;
    lanes = amount;
    @(negedge clk);
    events = '0;
    lanes = '0;
    urgent_waiting = 1'b0;
    repeat (3) @(negedge clk);
    expected[index] += index == LANES ? 32'(amount) : 32'd1;
    if (index == URGENT_HOLD) begin
      expected[INTAKE_STALL] += 32'd1;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    int          revision;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      expected[i] = '0;
      check(i, "after reset", value);
    end

    // counter set of the revision
    read_word(PARAMS, value, error);
    revision = int'(value[27:24]);
    if (error || COUNTERS != (revision == 0 ? 10 : 11)) begin
      $display("ERROR revision %0d has %0d counters, not %0d", revision, revision == 0 ? 10 : 11, COUNTERS);
      errors++;
    end
    read_word(COUNTER_BASE + 10'(COUNTERS), value, error);
    if (!error) begin
      $display("ERROR offset 0x%03h after the last counter answers without an error response",
               4 * (COUNTER_BASE + COUNTERS));
      errors++;
    end

    // wrap of each counter
    for (int i = 0; i < COUNTERS; i++) begin
      string reads;
      preset(i, START);
      check(i, "preset", value);
      reads = $sformatf("%08h", value);
      for (int step = 1; step <= STEPS; step++) begin
        cause(i, 6'd1);
        check(i, $sformatf("event %0d", step), value);
        reads = {reads, $sformatf(" %08h", value)};
      end
      if (i == URGENT_HOLD) begin
        check(INTAKE_STALL, "beside URGENT_HOLD", value);
      end
      $display("counter %s reads %s", names[i], reads);
    end

    // several lanes across the wrap
    preset(LANES, 32'hFFFF_FFF0);
    cause(LANES, 6'd32);
    check(LANES, "32 lanes", value);
    $display("counter LANES reads %08h after 32 lanes from fffffff0", value);

    // no other counter moved
    for (int i = 0; i < COUNTERS; i++) begin
      check(i, "at the end", value);
    end

    $display("counter wrap: %0d counters, %0d reads checked", COUNTERS, checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in counter wrap", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL time-out in counter wrap");
    $finish;
  end

endmodule
