// the units are elaborated with their default SETS
module issue_ports #(
  localparam int SETS = 32,
  localparam int IDX_W = $clog2(wfu_pkg::WAYS * SETS),
  localparam int LANES = wfu_pkg::LANES,
  localparam int PC_W = wfu_pkg::PC_W,
  localparam int SLOT_W = wfu_pkg::SLOT_W,
  localparam int RDATA_W = wfu_pkg::LANE_GROUPS * wfu_pkg::LANE_BITS
) (
  input logic              rst,
  input logic              cg_test,
`ifdef PORT_GATE_OFF
  input logic              port_gate_off,
`endif
  input logic              r_valid,
  input logic              r_direct,
  input logic [IDX_W-1:0]  r_pool,
  input logic [PC_W-1:0]   r_pc,
  input logic [LANES-1:0]  r_mask,
  input logic [SLOT_W-1:0] r_slot,
  input logic [RDATA_W-1:0] lane_rdata
);

  // Each solver step is half a clock period, so the latch in the gate cell sees a low phase
  // before every rising edge. Inputs may change in any step.
  logic clk = 1'b0;
  logic first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

  // reset at the first edge
  always @* begin
    if (first) assume (rst);
  end

  // reference
  logic                        ref_lane_ren;
  logic [wfu_pkg::LANE_ADDR_W-1:0] ref_lane_raddr;
  logic                        ref_iss_valid;
  logic [PC_W-1:0]             ref_iss_pc;
  logic [LANES-1:0]            ref_iss_mask;
  logic [LANES*SLOT_W-1:0]     ref_iss_slots;
  logic [5:0]                  ref_ev_lanes;
  logic                        ref_ev_lanes_valid;
  logic                        ref_busy;

  wfu_issue_reference u_reference (
    .clk            (clk),
    .rst            (rst),
    .r_valid        (r_valid),
    .r_direct       (r_direct),
    .r_pool         (r_pool),
    .r_pc           (r_pc),
    .r_mask         (r_mask),
    .r_slot         (r_slot),
    .lane_ren       (ref_lane_ren),
    .lane_raddr     (ref_lane_raddr),
    .lane_rdata     (lane_rdata),
    .iss_valid      (ref_iss_valid),
    .iss_pc         (ref_iss_pc),
    .iss_mask       (ref_iss_mask),
    .iss_slots      (ref_iss_slots),
    .ev_lanes       (ref_ev_lanes),
    .ev_lanes_valid (ref_ev_lanes_valid),
    .busy           (ref_busy)
  );

  // gated version, with the test enable free, and the defeature bit too where the unit has one
  logic                        new_lane_ren;
  logic [wfu_pkg::LANE_ADDR_W-1:0] new_lane_raddr;
  logic                        new_iss_valid;
  logic [PC_W-1:0]             new_iss_pc;
  logic [LANES-1:0]            new_iss_mask;
  logic [LANES*SLOT_W-1:0]     new_iss_slots;
  logic [5:0]                  new_ev_lanes;
  logic                        new_ev_lanes_valid;
  logic                        new_busy;

  wfu_issue u_gated (
    .clk            (clk),
    .rst            (rst),
    .cg_test        (cg_test),
`ifdef PORT_GATE_OFF
    .port_gate_off  (port_gate_off),
`endif
    .r_valid        (r_valid),
    .r_direct       (r_direct),
    .r_pool         (r_pool),
    .r_pc           (r_pc),
    .r_mask         (r_mask),
    .r_slot         (r_slot),
    .lane_ren       (new_lane_ren),
    .lane_raddr     (new_lane_raddr),
    .lane_rdata     (lane_rdata),
    .iss_valid      (new_iss_valid),
    .iss_pc         (new_iss_pc),
    .iss_mask       (new_iss_mask),
    .iss_slots      (new_iss_slots),
    .ev_lanes       (new_ev_lanes),
    .ev_lanes_valid (new_ev_lanes_valid),
    .busy           (new_busy)
  );

  // outputs match
  always @* begin
    lane_ren_match: assert (new_lane_ren == ref_lane_ren);
    lane_raddr_match: assert (new_lane_raddr == ref_lane_raddr);
    iss_valid_match: assert (new_iss_valid == ref_iss_valid);
    iss_pc_match: assert (new_iss_pc == ref_iss_pc);
    iss_mask_match: assert (new_iss_mask == ref_iss_mask);
    iss_slots_match: assert (new_iss_slots == ref_iss_slots);
    ev_lanes_match: assert (new_ev_lanes == ref_ev_lanes);
    ev_lanes_valid_match: assert (new_ev_lanes_valid == ref_ev_lanes_valid);
  end

  // Before the first edge busy shows the power-up values of o_valid and port_valid, which are
  // free in both copies, so it is compared from that edge on.
  always @* begin
    if (!first) busy_match: assert (new_busy == ref_busy);
  end

endmodule
