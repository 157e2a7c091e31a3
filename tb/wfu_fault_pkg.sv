package wfu_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_AT_0,
    FAULT_STUCK_AT_1,
    FAULT_MASK_IGNORED
  } fault_kind_t;

  // macros known to the package, in registration order
  string macro_types[$];
  string macro_paths[$];

  // the active fault
  fault_kind_t kind = FAULT_NONE;
  int target = -1;
  int word = 0;
  int bit_position = 0;

  function automatic string normalize(string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (c >= "A" && c <= "Z") begin
        c = c + 8'd32;
      end
      if ((c >= "a" && c <= "z") || (c >= "0" && c <= "9")) begin
        result = {result, string'(c)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // each model calls this once at time zero with its own %m
  function automatic int register_macro(string macro_type, string path);
    macro_types.push_back(macro_type);
    macro_paths.push_back(path);
    return macro_types.size() - 1;
  endfunction

  // returns the number of macros that match; the fault is armed only when exactly one does
  function automatic int inject(fault_kind_t fault, string macro_type, string instance_text,
                                int address, int bit_index);
    int hits = 0;
    int found = -1;
    for (int i = 0; i < macro_paths.size(); i++) begin
      if ((macro_type == "" || macro_type == macro_types[i]) &&
          contains(normalize(macro_paths[i]), normalize(instance_text))) begin
        hits++;
        found = i;
      end
    end
    if (hits == 1) begin
      kind = fault;
      target = found;
      word = address;
      bit_position = bit_index;
    end else begin
      kind = FAULT_NONE;
      target = -1;
    end
    return hits;
  endfunction

  function automatic void clear();
    kind = FAULT_NONE;
    target = -1;
  endfunction

  // memory-test port monitors in the macro models
  bit bist_watch = 1'b0;
  int bist_run = 0;
  int bist_monitors = 0;
  int bist_started = 0;
  int bist_complete = 0;
  int bist_mismatches = 0;
  int bist_read_errors[string];
  realtime bist_start_time = 0.0;

  function automatic void bist_watch_begin();
    bist_run++;
    bist_started = 0;
    bist_complete = 0;
    bist_mismatches = 0;
    bist_read_errors.delete();
    bist_watch = 1'b1;
  endfunction

  function automatic void bist_watch_end();
    bist_watch = 1'b0;
  endfunction

  function automatic string target_path();
    if (target < 0) begin
      return "";
    end
    return macro_paths[target];
  endfunction

endpackage

module wfu_bist_monitor #(
  parameter int WORDS = 32,
  parameter int BITS = 46
) (
  input logic                     clk,
  input logic [$clog2(WORDS)-1:0] read_address,
  input logic                     read_enable,
  input logic [$clog2(WORDS)-1:0] write_address,
  input logic                     write_enable,
  input logic [BITS-1:0]          write_data,
  input logic [BITS-1:0]          write_mask,
  input logic [BITS-1:0]          read_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // the controller sweeps the 128 lane-record words, and a directory macro
  // sees only the accesses to its own 32
  localparam int SWEEP = 128;
  localparam int CYCLES = 26 * SWEEP;
  localparam logic [BITS-1:0] ALTERNATE = BITS'({32{2'b01}});
  localparam int REPORTED = 3;

  typedef struct {
    bit read;
    bit write;
    int element;
    int address;
    logic [BITS-1:0] data;
    logic [BITS-1:0] mask;
  } operation_t;

  string path;
  int run = 0;
  bit started = 1'b0;
  bit finished = 1'b0;
  int index = 0;
  int mismatches = 0;

  // contents as the sequence wrote them, and the read whose data arrive at the next edge
  logic [BITS-1:0] written [WORDS];
  bit read_pending = 1'b0;
  int read_word = 0;
  int read_cycle = 0;
  logic [BITS-1:0] read_expected;

  initial begin
    path = $sformatf("%m");
    wfu_fault_pkg::bist_monitors++;
  end

  // write-mask element, eight masked writes at the even steps
  function automatic bit mask_data(int write);
    return write % 4 < 2;
  endfunction

  function automatic bit mask_inverted(int write);
    return (write % 2 == 1) != (write >= 4);
  endfunction

  // operation in a cycle of the sequence, counted from 0
  function automatic operation_t expected(int cycle);
    operation_t op;
    int first;
    int steps;
    int position;
    int step;

    op.read = 1'b0;
    op.write = 1'b0;
    op.data = '0;
    op.mask = '1;
    if (cycle < SWEEP) begin
      op.element = 0;
      first = 0;
      steps = 1;
    end else if (cycle < 9 * SWEEP) begin
      op.element = 1 + (cycle - SWEEP) / (2 * SWEEP);
      first = SWEEP + (op.element - 1) * 2 * SWEEP;
      steps = 2;
    end else if (cycle < 10 * SWEEP) begin
      op.element = 5;
      first = 9 * SWEEP;
      steps = 1;
    end else begin
      op.element = 6;
      first = 10 * SWEEP;
      steps = 16;
    end
    position = (cycle - first) / steps;
    step = (cycle - first) % steps;
    op.address = (op.element == 3 || op.element == 4) ? SWEEP - 1 - position : position;

    case (op.element)
      0: op.write = 1'b1;
      1, 2, 3, 4: begin
        op.read = step == 0;
        op.write = step == 1;
        op.data = {BITS{op.element % 2 == 1}};
      end
      5: op.read = 1'b1;
      default: begin
        op.read = step % 2 == 1;
        op.write = step % 2 == 0;
        op.data = {BITS{mask_data(step / 2)}};
        op.mask = mask_inverted(step / 2) ? ~ALTERNATE : ALTERNATE;
      end
    endcase

    if (op.address >= WORDS) begin
      op.read = 1'b0;
      op.write = 1'b0;
    end
    return op;
  endfunction

  function automatic string operation_text(operation_t op);
    if (op.read) begin
      return $sformatf("read of word %0d", op.address);
    end
    if (op.write) begin
      return $sformatf("write of word %0d with data %h mask %h", op.address, op.data, op.mask);
    end
    return "no access";
  endfunction

  function automatic string port_text();
    return $sformatf("ren %b raddr %0d wen %b waddr %0d wdata %h wmask %h",
                     read_enable, read_address, write_enable, write_address, write_data, write_mask);
  endfunction

  // the models are also built without the testbench, so mismatches are counted here
  // and the testbench fails the run on that count
  function automatic void report(string message);
    mismatches++;
    wfu_fault_pkg::bist_mismatches++;
    if (mismatches <= REPORTED) begin
      $display("ERROR %s: %s", path, message);
    end
  endfunction

  function automatic void close_run();
    if (mismatches > REPORTED) begin
      $display("ERROR %s: %0d memory-test cycles differ from the sequence in all", path, mismatches);
    end
    mismatches = 0;
  endfunction

  // read data are counted apart, since an injected fault must show up there and nowhere else
  function automatic void report_read(string message);
    if (!wfu_fault_pkg::bist_read_errors.exists(path)) begin
      wfu_fault_pkg::bist_read_errors[path] = 0;
    end
    wfu_fault_pkg::bist_read_errors[path]++;
    if (wfu_fault_pkg::target >= 0 && wfu_fault_pkg::contains(path, wfu_fault_pkg::target_path())) begin
      if (wfu_fault_pkg::bist_read_errors[path] == 1) begin
        $display("%s: injected fault seen, %s", path, message);
      end
    end else if (wfu_fault_pkg::bist_read_errors[path] <= REPORTED) begin
      $display("ERROR %s: %s", path, message);
    end
  endfunction

  function automatic bit opens(operation_t op);
    return read_enable === op.read && write_enable === op.write && (!op.write ||
           (write_address === $clog2(WORDS)'(op.address) && write_data === op.data && write_mask === op.mask));
  endfunction

  always @(posedge clk) begin
    operation_t op;
    bit watching;
    bit access;
    bit wrong;

    // a new run can begin without a clock edge after the last one ended
    watching = wfu_fault_pkg::bist_watch;
    if (wfu_fault_pkg::bist_run != run) begin
      close_run();
      run = wfu_fault_pkg::bist_run;
      started = 1'b0;
      finished = 1'b0;
      index = 0;
    end else if (!watching) begin
      close_run();
    end

    // read data of the last read of the sequence
    if (read_pending && watching) begin
      if (read_data !== read_expected) begin
        report_read($sformatf("memory-test cycle %0d reads word %0d as %h, %h was written", read_cycle, read_word,
                              read_data, read_expected));
      end
    end
    read_pending = 1'b0;

    // the sequence begins with the first write of word 0, and every macro sees it in the same cycle
    access = read_enable !== 1'b0 || write_enable !== 1'b0;
    if (watching && !started && opens(expected(0))) begin
      started = 1'b1;
      if (wfu_fault_pkg::bist_started == 0) begin
        wfu_fault_pkg::bist_start_time = $realtime;
      end else if ($realtime != wfu_fault_pkg::bist_start_time) begin
        report($sformatf("memory test begins at %0.3f ns, another macro's at %0.3f ns",
                         $realtime, wfu_fault_pkg::bist_start_time));
      end
      wfu_fault_pkg::bist_started++;
    end else if (watching && !started && access) begin
      report($sformatf("access before the memory test began: %s", port_text()));
    end

    if (watching && started && !finished) begin
      op = expected(index);
      wrong = read_enable !== op.read || write_enable !== op.write;
      if (op.read && read_address !== $clog2(WORDS)'(op.address)) begin
        wrong = 1'b1;
      end
      if (op.write && (write_address !== $clog2(WORDS)'(op.address) || write_data !== op.data ||
                       write_mask !== op.mask)) begin
        wrong = 1'b1;
      end
      if (wrong) begin
        report($sformatf("memory-test cycle %0d (element %0d, word %0d) expects %s, the port has %s",
                         index + 1, op.element, op.address, operation_text(op), port_text()));
      end else if (op.read) begin
        read_pending = 1'b1;
        read_word = op.address;
        read_cycle = index + 1;
        read_expected = written[op.address];
      end else if (op.write) begin
        written[op.address] = (written[op.address] & ~op.mask) | (op.data & op.mask);
      end
      index++;
      if (index == CYCLES) begin
        finished = 1'b1;
        wfu_fault_pkg::bist_complete++;
      end
    end else if (watching && finished && access) begin
      report($sformatf("access after the end of the memory test: %s", port_text()));
    end
  end

endmodule
