`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime CORE_HALF = 0.5555;
  localparam realtime FABRIC_HALF = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLED_CYCLES = 8;
  localparam int RUN_CYCLES = 64;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         br_ready;
  logic         iss_valid;
  logic [29:0]  iss_pc;
  logic [31:0]  iss_mask;
  logic [191:0] iss_slots;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         hsel = 1'b0;
  logic [1:0]   htrans = 2'b00;
  logic [31:0]  ctrl_value;
  logic [15:0]  scan_out;
  int           core_cycle;
  int           fabric_cycle;
  int           errors;
  int           checked;

  wfu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .br_valid        (1'b0),
    .br_ready        (br_ready),
    .br_slot         ('0),
    .br_active       ('0),
    .br_taken        ('0),
    .br_taken_pc     ('0),
    .br_not_taken_pc ('0),
    .iss_valid       (iss_valid),
    .iss_pc          (iss_pc),
    .iss_mask        (iss_mask),
    .iss_slots       (iss_slots),
    .iss_credit      (1'b0),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (hsel),
    .ahb_haddr       (12'h000),
    .ahb_htrans      (htrans),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #(CORE_HALF) clk = !clk;
  always #(FABRIC_HALF) hclk = !hclk;

  task automatic report(string what);
    errors++;
    if (errors <= 20) begin
      $error("%s", what);
    end
  endtask

  // core outputs, from late in the reset on
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > RESET_CYCLES - SETTLED_CYCLES) begin
      checked++;
      if ($isunknown(br_ready)) report($sformatf("core cycle %0d: br_ready is %b", core_cycle, br_ready));
      if ($isunknown(iss_valid)) report($sformatf("core cycle %0d: iss_valid is %b", core_cycle, iss_valid));
      if (iss_pc !== '0) report($sformatf("core cycle %0d: iss_pc is %h", core_cycle, iss_pc));
      if (iss_mask !== '0) report($sformatf("core cycle %0d: iss_mask is %h", core_cycle, iss_mask));
      if (iss_slots !== '0) report($sformatf("core cycle %0d: iss_slots is %h", core_cycle, iss_slots));
    end
  end

  // fabric outputs
  always @(negedge hclk) begin
    fabric_cycle++;
    if (fabric_cycle > RESET_CYCLES / 2 - SETTLED_CYCLES / 2) begin
      checked++;
      if ($isunknown(ahb_hreadyout)) report($sformatf("fabric cycle %0d: ahb_hreadyout is %b", fabric_cycle, ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report($sformatf("fabric cycle %0d: ahb_hresp is %b", fabric_cycle, ahb_hresp));
    end
  end

  // both resets from the start, released apart on their own clocks
  initial begin
    repeat (RESET_CYCLES / 2) @(negedge hclk);
    hresetn = 1'b1;
    wait (core_cycle >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    // CTRL read
    // The control bits reach the rest of the core only through clock gates and enables, so one
    // left unknown after reset shows at no other output.
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ctrl_value = ahb_hrdata;
    checked++;
    if (ahb_hresp !== 1'b0 || ctrl_value !== 32'h7) report($sformatf("CTRL reads %h with response %b after reset", ctrl_value, ahb_hresp));
    if (errors == 0 && checked > 0) begin
      $display("PASS four-state: no unknown control output and zero issue data in %0d checked cycles", checked);
    end else begin
      $error("FAIL four-state: %0d errors in %0d checked cycles", errors, checked);
    end
    $finish;
  end

endmodule
