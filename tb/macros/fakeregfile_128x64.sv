module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  localparam int WORDS = 128;
  localparam int BITS = 64;

  logic [BITS-1:0] memory [WORDS];
  int id;
  bit warned;

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] bits = '0;
    for (int i = 0; i < BITS; i += 32) begin
      bits = (bits << 32) | BITS'($urandom());
    end
    return bits;
  endfunction

  // power-up contents are arbitrary but never unknown
  initial begin
    id = wfu_fault_pkg::register_macro("fakeregfile_128x64", $sformatf("%m"));
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = random_word();
    end
    rdata_out = random_word();
  end

  function automatic bit faulty(logic [6:0] address, wfu_fault_pkg::fault_kind_t fault);
    return wfu_fault_pkg::target == id && wfu_fault_pkg::kind == fault &&
           wfu_fault_pkg::word == int'(address) &&
           wfu_fault_pkg::bit_position >= 0 && wfu_fault_pkg::bit_position < BITS;
  endfunction

  // masked write
  always @(posedge wclk) begin
    logic [BITS-1:0] mask;
    if ($isunknown(wen_in) || (wen_in === 1'b1 && $isunknown(waddr_in))) begin
      if (!warned) begin
        $warning("%m: write with unknown enable or address ignored");
      end
      warned <= 1'b1;
    end else if (wen_in) begin
      mask = wmask_in;
      if (faulty(waddr_in, wfu_fault_pkg::FAULT_MASK_IGNORED)) begin
        mask[wfu_fault_pkg::bit_position] = 1'b1;
      end
      memory[waddr_in] <= (memory[waddr_in] & ~mask) | (wdata_in & mask);
    end
  end

  // registered read, returns the old word when the write hits the same address
  always @(posedge rclk) begin
    logic [BITS-1:0] data;
    if ($isunknown(ren_in) || (ren_in === 1'b1 && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      data = memory[raddr_in];
      if (faulty(raddr_in, wfu_fault_pkg::FAULT_STUCK_AT_0)) begin
        data[wfu_fault_pkg::bit_position] = 1'b0;
      end
      if (faulty(raddr_in, wfu_fault_pkg::FAULT_STUCK_AT_1)) begin
        data[wfu_fault_pkg::bit_position] = 1'b1;
      end
      rdata_out <= data;
    end
  end

  // port check of the memory test, idle unless the testbench watches a run
  wfu_bist_monitor #(.WORDS(WORDS), .BITS(BITS)) u_bist_monitor (
    .clk(wclk),
    .read_address(raddr_in),
    .read_enable(ren_in),
    .write_address(waddr_in),
    .write_enable(wen_in),
    .write_data(wdata_in),
    .write_mask(wmask_in),
    .read_data(rdata_out)
  );

endmodule
