package wfu_ref_pkg;

  // shape
  localparam int LANES = 32;
  localparam int PC_W = 30;
  localparam int SLOT_W = 6;
  localparam int SLOTS = 64;
  localparam int WAYS = 4;
  localparam int SETS = 32;
  localparam int SETS_MAX = 32;
  localparam int POOLS = WAYS * SETS;
  localparam int CREDITS = 8;

  // latency, in clk cycles from the acceptance of the outcome
  localparam int IDLE_POOL_LATENCY = 11;
  localparam int IDLE_DIRECT_LATENCY = 6;
  localparam int COMMIT_TO_PORT = 3;
  localparam int COMMIT_TO_PORT_MAX = 6;
  localparam int SELECTABLE_MAX = 7;
  localparam int SELECTOR_LAG = 4;

  // placements per cycle that a stream with a fresh pc for every partial warp must reach
  localparam real FRESH_UNIFORM_RATE_MIN = 0.999;
  localparam real FRESH_DIVERGENT_RATE_MIN = 0.999;

  // aging
  localparam int AGE_TICK = 16;
  localparam int AGE_LIMIT_RESET = 32;

  // ahb
  localparam int AHB_DATA_PHASE_MAX = 16;
  localparam int AHB_READ_WAITS_MIN = 3;
  localparam int AHB_READ_WAITS_MAX = 7;
  localparam int AHB_WRITE_WAITS_MIN = 4;
  localparam int AHB_WRITE_WAITS_MAX = 8;
  localparam int AHB_CORE_RESET_RECOVERY = 8;
  localparam int BIST_CYCLES_MAX = 4096;

  typedef logic [PC_W-1:0] pc_t;
  typedef logic [LANES-1:0] mask_t;
  typedef logic [SLOT_W-1:0] slot_t;
  typedef logic [LANES*SLOT_W-1:0] slots_t;

  // error log
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR %s", message);
    end
    if (error_count == error_print_limit + 1) begin
      $display("ERROR further errors not printed");
    end
  endfunction

  // hash
  function automatic logic [9:0] pc_fold(pc_t pc);
    return pc[9:0] ^ pc[19:10] ^ pc[29:20];
  endfunction

  function automatic int unsigned fold_set(logic [9:0] fold, int sets = SETS);
    logic [19:0] product;
    logic [9:0] mixed;
    product = 20'(fold) * 20'd677;
    mixed = product[9:0];
    return (int'(mixed) * sets) >> 10;
  endfunction

  function automatic int unsigned pc_set(pc_t pc, int sets = SETS);
    return fold_set(pc_fold(pc), sets);
  endfunction

  function automatic int unsigned pool_index(int way, int set, int sets = SETS);
    return way * sets + set;
  endfunction

  // a PC in the given set, distinct for every key below 2^20
  function automatic pc_t pc_in_set(int set, int unsigned key, int sets = SETS);
    logic [9:0] high;
    logic [9:0] low;
    logic [9:0] fold;
    high = key[19:10];
    low = key[9:0];
    fold = 10'(key * 37);
    for (int i = 0; i < 1024; i++) begin
      if (fold_set(fold, sets) == set) begin
        break;
      end
      fold = fold + 10'd1;
    end
    return {high, low, fold ^ high ^ low};
  endfunction

  // the first fold value from start on that maps to the set
  function automatic logic [9:0] fold_for_set(int set, logic [9:0] start, int sets = SETS);
    logic [9:0] fold;
    fold = start;
    for (int i = 0; i < 1024; i++) begin
      if (fold_set(fold, sets) == set) begin
        break;
      end
      fold = fold + 10'd1;
    end
    return fold;
  endfunction

  function automatic pc_t pc_from_fold(logic [9:0] fold, logic [9:0] high, logic [9:0] middle);
    return {high, middle, fold ^ high ^ middle};
  endfunction

  function automatic slot_t lane_slot(slots_t slots, int lane);
    return slots[lane*SLOT_W +: SLOT_W];
  endfunction

  function automatic slots_t fill_slots(mask_t mask, slot_t slot);
    slots_t slots;
    slots = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        slots[lane*SLOT_W +: SLOT_W] = slot;
      end
    end
    return slots;
  endfunction

  // pseudo-random source, independent of the simulator's seeding
  class wfu_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'h0123456789ABCDEF;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    // each bit set with the given percentage
    function mask_t mask(int unsigned percent);
      mask_t value;
      value = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        value[lane] = chance(percent);
      end
      return value;
    endfunction
  endclass

  // issued warp as seen at the port
  typedef struct {
    pc_t pc;
    mask_t mask;
    slots_t slots;
    longint cycle;
  } warp_t;

  function automatic bit same_warp(warp_t a, warp_t b);
    return a.pc == b.pc && a.mask == b.mask && a.slots == b.slots;
  endfunction

  function automatic string warp_text(warp_t w);
    return $sformatf("pc %08h mask %08h slot0 %0d", w.pc, w.mask, lane_slot(w.slots, first_lane(w.mask)));
  endfunction

  function automatic int first_lane(mask_t mask);
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        return lane;
      end
    end
    return 0;
  endfunction

  // placement rules of the pool directory
  typedef enum int {
    PLACE_JOIN,
    PLACE_ALLOC,
    PLACE_DIRECT
  } place_t;

  class wfu_pool_model;
    int sets;
    bit live[];
    pc_t pc[];
    mask_t mask[];
    slots_t slots[];

    // placements of each kind since the last tally reset
    int joins;
    int allocs;
    int directs;

    function new(int sets_value = SETS);
      sets = sets_value;
      live = new[WAYS * sets];
      pc = new[WAYS * sets];
      mask = new[WAYS * sets];
      slots = new[WAYS * sets];
      clear();
      reset_tally();
    endfunction

    function void reset_tally();
      joins = 0;
      allocs = 0;
      directs = 0;
    endfunction

    function void clear();
      foreach (live[p]) begin
        live[p] = 1'b0;
        pc[p] = '0;
        mask[p] = '0;
        slots[p] = '0;
      end
    endfunction

    // excluded is the candidate pool, or -1
    function place_t place(pc_t part_pc, mask_t part_mask, slot_t slot, int excluded, output int pool);
      int set;
      set = pc_set(part_pc, sets);
      for (int way = 0; way < WAYS; way++) begin
        pool = pool_index(way, set, sets);
        if (live[pool] && pc[pool] == part_pc && (mask[pool] & part_mask) == 0 && pool != excluded) begin
          mask[pool] = mask[pool] | part_mask;
          slots[pool] = slots[pool] | fill_slots(part_mask, slot);
          joins++;
          return PLACE_JOIN;
        end
      end
      for (int way = 0; way < WAYS; way++) begin
        pool = pool_index(way, set, sets);
        if (!live[pool]) begin
          live[pool] = 1'b1;
          pc[pool] = part_pc;
          mask[pool] = part_mask;
          slots[pool] = fill_slots(part_mask, slot);
          allocs++;
          return PLACE_ALLOC;
        end
      end
      pool = -1;
      directs++;
      return PLACE_DIRECT;
    endfunction

    function warp_t commit(int pool);
      warp_t w;
      w.pc = pc[pool];
      w.mask = mask[pool];
      w.slots = slots[pool];
      w.cycle = 0;
      live[pool] = 1'b0;
      return w;
    endfunction

    // least key among live pools, urgency aside; ties to the lower index
    function int least_pool();
      int best;
      best = -1;
      foreach (live[p]) begin
        if (live[p] && (best < 0 || pc[p] < pc[best])) begin
          best = p;
        end
      end
      return best;
    endfunction

    function int live_count();
      int count;
      count = 0;
      foreach (live[p]) begin
        count += live[p];
      end
      return count;
    endfunction

    function int set_live(int set);
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++) begin
        count += live[pool_index(way, set, sets)];
      end
      return count;
    endfunction
  endclass

  // thread scoreboard: a thread is its (warp slot, lane); the bench never sends a thread
  // that is still pending, so every pending thread has one PC and one partial warp
  typedef struct {
    pc_t pc;
    mask_t mask;
    slot_t slot;
    longint cycle;
    int outcome;
  } part_t;

  class wfu_scoreboard;
    bit pending[SLOTS][LANES];
    pc_t thread_pc[SLOTS][LANES];
    int thread_part[SLOTS][LANES];
    part_t parts[int];
    int next_part;
    longint threads_in;
    longint threads_out;
    longint warps_out;
    longint joined_warps;
    longint max_latency;
    int last_parts;
    longint last_oldest;
    longint last_newest;

    function new();
      clear();
      threads_in = 0;
      threads_out = 0;
      warps_out = 0;
      joined_warps = 0;
      max_latency = 0;
    endfunction

    function void clear();
      foreach (pending[s, l]) begin
        pending[s][l] = 1'b0;
        thread_pc[s][l] = '0;
        thread_part[s][l] = -1;
      end
      parts.delete();
      next_part = 0;
    endfunction

    function mask_t free_lanes(slot_t slot);
      mask_t free;
      for (int lane = 0; lane < LANES; lane++) begin
        free[lane] = !pending[slot][lane];
      end
      return free;
    endfunction

    function int pending_count();
      int count;
      count = 0;
      foreach (pending[s, l]) begin
        count += pending[s][l];
      end
      return count;
    endfunction

    function int enter(pc_t pc, mask_t mask, slot_t slot, longint cycle, int outcome);
      int id;
      id = next_part;
      next_part++;
      parts[id] = '{pc: pc, mask: mask, slot: slot, cycle: cycle, outcome: outcome};
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) begin
          if (pending[slot][lane]) begin
            fail($sformatf("bench sent thread slot %0d lane %0d while pending", slot, lane));
          end
          pending[slot][lane] = 1'b1;
          thread_pc[slot][lane] = pc;
          thread_part[slot][lane] = id;
          threads_in++;
        end
      end
      return id;
    endfunction

    // checks one warp from the port; returns the number of partial warps it holds
    function int issue(warp_t w);
      int seen[int];
      int count;
      slot_t slot;
      last_oldest = -1;
      last_newest = -1;
      warps_out++;
      if (w.mask == 0) begin
        fail($sformatf("cycle %0d: warp issued with an empty mask, pc %08h", w.cycle, w.pc));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        slot = lane_slot(w.slots, lane);
        if (!w.mask[lane]) begin
          if (slot != 0) begin
            fail($sformatf("cycle %0d: lane %0d outside iss_mask carries slot %0d", w.cycle, lane, slot));
          end
          continue;
        end
        if (!pending[slot][lane]) begin
          fail($sformatf("cycle %0d: thread slot %0d lane %0d issued at pc %08h but not pending",
                         w.cycle, slot, lane, w.pc));
          continue;
        end
        if (thread_pc[slot][lane] != w.pc) begin
          fail($sformatf("cycle %0d: thread slot %0d lane %0d waits at pc %08h, issued at pc %08h",
                         w.cycle, slot, lane, thread_pc[slot][lane], w.pc));
        end
        pending[slot][lane] = 1'b0;
        threads_out++;
        if (seen.exists(thread_part[slot][lane])) begin
          seen[thread_part[slot][lane]]++;
        end else begin
          seen[thread_part[slot][lane]] = 1;
        end
      end
      count = 0;
      foreach (seen[id]) begin
        count++;
        if (parts.exists(id)) begin
          if ($countones(parts[id].mask) != seen[id]) begin
            fail($sformatf("cycle %0d: partial warp (slot %0d, pc %08h, mask %08h) split, %0d lanes in a warp of mask %08h",
                           w.cycle, parts[id].slot, parts[id].pc, parts[id].mask, seen[id], w.mask));
          end
          if (last_oldest < 0 || parts[id].cycle < last_oldest) begin
            last_oldest = parts[id].cycle;
          end
          if (parts[id].cycle > last_newest) begin
            last_newest = parts[id].cycle;
          end
          if (w.cycle - parts[id].cycle > max_latency) begin
            max_latency = w.cycle - parts[id].cycle;
          end
          parts.delete(id);
        end
      end
      if (count > 1) begin
        joined_warps++;
      end
      last_parts = count;
      return count;
    endfunction

    function void report_pending(string where);
      int shown;
      shown = 0;
      foreach (parts[id]) begin
        if (shown < 8) begin
          fail($sformatf("%s: partial warp lost (slot %0d, pc %08h, mask %08h, accepted in cycle %0d)",
                         where, parts[id].slot, parts[id].pc, parts[id].mask, parts[id].cycle));
        end
        shown++;
      end
      if (shown > 8) begin
        fail($sformatf("%s: %0d partial warps lost in all", where, shown));
      end
    endfunction
  endclass

  // receiver buffer and credit accounting
  class wfu_credit_account;
    int depth;
    int held;
    longint received;
    longint returned;

    function new(int depth_value = CREDITS);
      depth = depth_value;
      reset();
      received = 0;
      returned = 0;
    endfunction

    function void reset();
      held = 0;
    endfunction

    function void receive(longint cycle);
      if (held >= depth) begin
        fail($sformatf("cycle %0d: warp issued with %0d entries held and %0d credits, receiver overrun",
                       cycle, held, depth));
      end
      held++;
      received++;
    endfunction

    function void give_back();
      held--;
      returned++;
    endfunction
  endclass

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_AGE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST = 12'h00C;
  localparam logic [11:0] REG_CLEAR = 12'h010;
  localparam logic [11:0] REG_PARAMS = 12'h014;
  localparam logic [11:0] REG_OUTCOMES = 12'h040;
  localparam logic [11:0] REG_MERGES = 12'h044;
  localparam logic [11:0] REG_JOINS = 12'h048;
  localparam logic [11:0] REG_ALLOCS = 12'h04C;
  localparam logic [11:0] REG_DIRECT = 12'h050;
  localparam logic [11:0] REG_ISSUED = 12'h054;
  localparam logic [11:0] REG_LANES = 12'h058;
  localparam logic [11:0] REG_URGENT = 12'h05C;
  localparam logic [11:0] REG_INTAKE_STALL = 12'h060;
  localparam logic [11:0] REG_CREDIT_STALL = 12'h064;
  localparam int COUNTERS = 10;

  localparam logic [31:0] CTRL_INTAKE_EN = 32'h1;
  localparam logic [31:0] CTRL_ISSUE_EN = 32'h2;
  localparam logic [31:0] CTRL_COUNT_EN = 32'h4;
  localparam logic [31:0] BIST_START = 32'h1;
  localparam logic [31:0] BIST_RUNNING = 32'h100;
  localparam logic [31:0] BIST_DONE = 32'h200;
  localparam logic [31:0] BIST_REFUSED = 32'h400;

  // BUSY is set while a partial warp or a committed warp is in flight, and not for a pool that
  // only waits for a commit
  localparam logic [31:0] STATUS_POOLS_LIVE = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_URGENT = 32'h4;

  function automatic logic [31:0] status_value(bit pools_live, bit in_flight, bit urgent);
    return (pools_live ? STATUS_POOLS_LIVE : 32'h0) | (in_flight ? STATUS_BUSY : 32'h0) | (urgent ? STATUS_URGENT : 32'h0);
  endfunction

  function automatic logic [31:0] params_value(int sets = SETS, int credits = CREDITS);
    return {12'b0, 4'(credits), 8'(sets), 8'(WAYS * sets)};
  endfunction

  function automatic bit reg_mapped(logic [11:0] address);
    case (address)
      REG_CTRL, REG_AGE, REG_STATUS, REG_BIST, REG_CLEAR, REG_PARAMS: return 1'b1;
      default: return address >= REG_OUTCOMES && address <= REG_CREDIT_STALL && address[1:0] == 0;
    endcase
  endfunction

  function automatic bit reg_readable(logic [11:0] address);
    return reg_mapped(address) && address != REG_CLEAR;
  endfunction

  function automatic bit reg_writable(logic [11:0] address);
    return address == REG_CTRL || address == REG_AGE || address == REG_BIST || address == REG_CLEAR;
  endfunction

  // bits that read back what was written
  function automatic logic [31:0] reg_stored_bits(logic [11:0] address);
    case (address)
      REG_CTRL: return 32'h7;
      REG_AGE: return 32'h3F;
      default: return 32'h0;
    endcase
  endfunction

  // the value after a core reset, where it is fixed
  function automatic logic [31:0] reg_reset_value(logic [11:0] address);
    case (address)
      REG_CTRL: return 32'h7;
      REG_AGE: return 32'(AGE_LIMIT_RESET);
      REG_PARAMS: return params_value();
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit ahb_error_expected(logic [11:0] address, logic [2:0] size, bit write);
    if (size != 3'b010 || address[1:0] != 2'b00 || !reg_mapped(address)) begin
      return 1'b1;
    end
    return write ? !reg_writable(address) : !reg_readable(address);
  endfunction

  function automatic string reg_name(logic [11:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_AGE: return "AGE";
      REG_STATUS: return "STATUS";
      REG_BIST: return "BIST";
      REG_CLEAR: return "CLEAR";
      REG_PARAMS: return "PARAMS";
      REG_OUTCOMES: return "OUTCOMES";
      REG_MERGES: return "MERGES";
      REG_JOINS: return "JOINS";
      REG_ALLOCS: return "ALLOCS";
      REG_DIRECT: return "DIRECT";
      REG_ISSUED: return "ISSUED";
      REG_LANES: return "LANES";
      REG_URGENT: return "URGENT";
      REG_INTAKE_STALL: return "INTAKE_STALL";
      REG_CREDIT_STALL: return "CREDIT_STALL";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // expected counter totals, kept by the bench from the ports
  typedef struct {
    longint outcomes;
    longint merges;
    longint issued;
    longint lanes;
    longint intake_stall;
  } count_t;

  // a pool allocated in cycle n is committed within this many cycles
  function automatic int aging_bound(int limit, int pools = POOLS);
    return AGE_TICK * ((limit == 0) ? 63 : limit) + pools + 32;
  endfunction

endpackage
