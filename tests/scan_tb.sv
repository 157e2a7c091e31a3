`timescale 1ns/1ps

module scan_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int          cycles;
  int          dump;
  string       dump_name;

  wfu dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .br_valid        (1'b0),
    .br_ready        (),
    .br_slot         ('0),
    .br_active       ('0),
    .br_taken        ('0),
    .br_taken_pc     ('0),
    .br_not_taken_pc ('0),
    .iss_valid       (),
    .iss_pc          (),
    .iss_mask        (),
    .iss_slots       (),
    .iss_credit      (1'b0),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // shift at 100 MHz on both clocks
  // Each line of the dump holds the bits driven into the chains during one period and the
  // bits seen at the chain outputs after that period's rising edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_name)) begin
      $fatal(1, "scan_tb needs +cycles=N and +dump=FILE");
    end
    dump = $fopen(dump_name, "w");
    if (dump == 0) begin
      $fatal(1, "cannot write %s", dump_name);
    end
    repeat (cycles) begin
      scan_in = 16'($urandom());
      #5;
      clk = 1'b1;
      hclk = 1'b1;
      #5;
      clk = 1'b0;
      hclk = 1'b0;
      $fwrite(dump, "%016b %016b\n", scan_in, scan_out);
    end
    $fclose(dump);
    $finish;
  end

endmodule
