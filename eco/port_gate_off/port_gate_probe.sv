// The issue port's clock gate must be open in every cycle with PORT_GATE_OFF set, and otherwise
// in exactly the cycles before those with iss_valid. The probe reads the RTL's hierarchy and the
// bench's record of the bit, so it is bound into the bench only for the gate mutants.
module port_gate_probe (
  input logic clk,
  input logic rst_n,
  input logic judge,
  input logic iss_valid,
  input logic enable
);

  int edges_since_release = 0;
  logic open_last = 1'b0;
  bit sure_last = 1'b0;
  longint cycles_checked = 0;

  always @(posedge clk) begin
    bit sure;

    // The reset window is counted here from rst_n, as the bench counts it, because the bench's
    // own flag is updated at the same edge and could be read before or after its update.
    if (!rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
    sure = judge && rst_n && edges_since_release > 2 && wfu_tb.gate_known();

    if (sure && sure_last) begin
      cycles_checked++;
      if (wfu_tb.gate_state && enable !== 1'b1) begin
        wfu_tb.fail($sformatf("cycle %0d: port clock gate enable %b with PORT_GATE_OFF set", wfu_tb.cycle, enable));
      end
      if (!wfu_tb.gate_state && open_last !== iss_valid) begin
        wfu_tb.fail($sformatf("cycle %0d: port clock gate enable %b in the cycle before, iss_valid %b, PORT_GATE_OFF clear",
                              wfu_tb.cycle, open_last, iss_valid));
      end
    end
    open_last = enable;
    sure_last = sure;
  end

  // A probe that checked nothing must not let the run pass, so it adds a verdict line after the
  // bench's own, which the run's last verdict line then reports.
  final begin
    if (cycles_checked == 0) begin
      $display("BENCH FAIL port gate probe: no cycle checked");
    end
  end

endmodule

bind wfu_tb port_gate_probe u_port_gate_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .judge    (judge),
  .iss_valid(iss_valid),
  .enable   (dut.u_issue.u_port_clock_gate.enable)
);
