// Logic that release 1.1 adds to the register block, written against the signals of the
// release 1.0 netlist: flop outputs are taken inverted, since its flops have only QN, and the
// read data and error of a transfer enter as the next-state nets of their release 1.0 flops.
// Register and gate names follow the register block, so that the proofs pair them.
module wfu_urgent_hold (
  input  logic        clk,
  input  logic        rst,
  input  logic        cg_test,
  input  logic        urgent_waiting,
  input  logic        br_valid,
  input  logic        br_ready,
  input  logic        count_bit_n,
  input  logic        req_sync_n,
  input  logic        armed_n,
  input  logic        write_n,
  input  logic [11:2] addr_n,
  input  logic        wdata_n,
  input  logic [31:0] rdata_base,
  input  logic        err_base,
  output logic [31:0] rdata_next,
  output logic        err_next
);

  localparam int COUNTER = 10;
  localparam logic [9:0] CLEAR = 10'h004;
  localparam logic [9:0] PARAMS = 10'h005;
  localparam logic [9:0] URGENT_HOLD = 10'h010 + 10'(COUNTER);
  localparam int REVISION_BIT = 24;

  logic              take;
  logic [9:0]        word;
  logic              read_hold;
  logic              read_params;
  logic              clear_counters;
  logic              urgent_q;
  logic [COUNTER:COUNTER] event_q;

  // transfer decode
  assign take = ~req_sync_n & ~armed_n;
  assign word = ~addr_n;
  assign read_hold = take & write_n & word == URGENT_HOLD;
  assign read_params = take & write_n & word == PARAMS;
  assign clear_counters = take & ~write_n & word == CLEAR & ~wdata_n;

  // urgency term of the intake rule, one cycle behind like br_ready
  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_q <= 1'b0;
    end else begin
      urgent_q <= urgent_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q[COUNTER] <= br_valid & ~br_ready & urgent_q & ~count_bit_n;
    end
  end

  // counter
  for (genvar i = COUNTER; i <= COUNTER; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    wfu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(rst | clear_counters | event_q[i]),
      .test_enable(cg_test),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || clear_counters) begin
        value <= '0;
      end else if (event_q[i]) begin
        value <= value + 32'd1;
      end
    end

    // read data and error of a transfer
    always_comb begin
      rdata_next = rdata_base | ({32{read_hold}} & value);
      rdata_next[REVISION_BIT] = rdata_base[REVISION_BIT] | (read_hold & value[REVISION_BIT]) | read_params;
    end
  end

  assign err_next = err_base & ~read_hold;

endmodule
