`timescale 1ns/1ps

module automatic dsfb_tb;

  import dsfb_ref_pkg::*;

  // RUN SETTINGS
  string       test_name = "workload";
  int          seed_value = 1;
  real         period_ns = 1.111;
  real         reg_period_ns = 10.0;
  longint      watchdog_cycles = 200000;
  dsfb_ref     model;
  dsfb_rng     rng;
  bit          started = 0;
  bit          finished = 0;
  bit          verbose = 0;                       // +verbose prints every core transfer

  // CLOCKS AND RESETS
  logic        clk = 0;
  logic        reg_clk = 0;
  logic        rst_n = 0;
  logic        reg_rst_n = 0;

  // PORTS
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        rast_valid = 0;
  logic        rast_ready;
  logic [31:0] rast_data = '0;
  logic        be_valid = 0;
  logic        be_ready;
  logic [10:0] be_tile = '0;
  logic [3:0]  be_quad = '0;
  logic [9:0]  be_seq = '0;
  logic [3:0]  be_mask = '0;
  logic [127:0] be_data = '0;
  logic        tex_req_valid = 0;
  logic        tex_req_ready;
  logic [7:0]  tex_req_id = '0;
  logic [10:0] tex_req_tile = '0;
  logic [3:0]  tex_req_quad = '0;
  logic [9:0]  tex_req_version = '0;
  logic        tex_rsp_valid;
  logic [7:0]  tex_rsp_id;
  logic [127:0] tex_rsp_data;
  logic        l2_req_valid;
  logic        l2_req_ready;
  logic [10:0] l2_req_tile;
  logic        l2_fill_valid;
  logic        l2_fill_ready;
  logic [255:0] l2_fill_data;
  logic        l2_evict_valid;
  logic        l2_evict_ready;
  logic [10:0] l2_evict_tile;
  logic [255:0] l2_evict_data;
  logic        reg_req = 0;
  logic        reg_ack;
  logic        reg_write = 0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  dsfb dut (.*);

  dsfb_l2 l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_tile   (l2_req_tile),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .l2_evict_valid(l2_evict_valid),
    .l2_evict_ready(l2_evict_ready),
    .l2_evict_tile (l2_evict_tile),
    .l2_evict_data (l2_evict_data)
  );

  dsfb_protocol protocol (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .rast_ready    (rast_ready),
    .be_ready      (be_ready),
    .tex_req_ready (tex_req_ready),
    .tex_rsp_valid (tex_rsp_valid),
    .tex_rsp_id    (tex_rsp_id),
    .tex_rsp_data  (tex_rsp_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_tile   (l2_req_tile),
    .l2_fill_ready (l2_fill_ready),
    .l2_evict_valid(l2_evict_valid),
    .l2_evict_ready(l2_evict_ready),
    .l2_evict_tile (l2_evict_tile),
    .l2_evict_data (l2_evict_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // TRAFFIC ITEMS
  localparam int WRITE_APPLIED = 0;                 // the sequence the registration was applied as
  localparam int WRITE_SENT    = 1;                 // the sequence field the registration carried
  localparam int WRITE_WRONG   = 4;                 // applied sequence plus seven
  localparam int WRITE_FIXED   = 2;                 // orphan writes carry their own sequence
  localparam int WRITE_NEXT    = 3;                 // orphan writes with the next expected sequence

  localparam int VERSION_ABSOLUTE   = 0;
  localparam int VERSION_REGISTERED = 1;            // registered count minus arg
  localparam int VERSION_WRITTEN    = 2;            // written count minus arg

  typedef struct {
    int          tile;
    int          quad;
    logic [3:0]  mask;
    quad_t       data;
    int          seq_offset;
    logic [10:0] reserved;
    int          write_mode;
    int          write_delay;
    bit          no_write;
    longint      not_before;
  } fragment_t;

  typedef struct {
    int          tile;
    int          quad;
    int          seq;
    int          mode;
    logic [3:0]  mask;
    quad_t       data;
    longint      not_before;
  } write_t;

  typedef struct {
    int          tile;
    int          quad;
    int          mode;
    int          arg;
    longint      not_before;
  } read_t;

  // CORE SIDE STATE
  longint      cycle = 0;
  bit          core_in_reset = 0;
  longint      core_reset_edge = -1;
  longint      core_release_edge = 0;
  int          core_resets = 0;

  fragment_t   rast_queue [$];
  write_t      be_queue [$];
  read_t       tex_queue [$];
  int          free_ids [$];
  bit          rast_pause = 0;
  bit          be_pause = 0;
  bit          write_guard = 1;                   // hold writes that would put a read more than 496 behind
  bit          tex_pause = 0;
  int          rast_gap = 0;
  int          be_gap = 0;
  int          tex_gap = 0;
  fragment_t   rast_current;

  // STATISTICS
  longint      reads_accepted = 0;
  longint      writes_accepted = 0;
  longint      registrations_accepted = 0;
  longint      last_read_accept = -1;
  longint      last_write_accept = -1;
  longint      last_registration_accept = -1;
  longint      last_activity = 0;
  longint      last_bench_idle = -1;
  int          latency_worst = 0;
  int          read_longest = 0;                  // edges from acceptance to return, over every read
  bit          latency_probe = 0;
  int          be_stall_run = 0;
  int          be_stall_worst = 0;
  longint      tex_refused = 0;                   // cycles with a read offered and not taken
  longint      tex_idle = 0;                      // cycles with no read offered

  // REGISTER SIDE STATE
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    bit          check;
  } reg_request_t;

  reg_request_t reg_pending;
  bit          reg_start = 0;
  bit          reg_done = 0;
  logic [31:0] reg_result = '0;
  int          reg_state = 0;
  longint      reg_cycle = 0;
  longint      reg_request_core = 0;       // core edge when reg_req went up
  longint      reg_ack_limit = 0;
  longint      reg_drop_edge = 0;
  longint      reg_release_edge = -100;    // first reg_clk edge sampling reg_rst_n high
  bit          reg_in_reset = 0;
  bit          reg_reset_during = 0;
  bit          flush_requested = 0;        // since the last core reset
  bit          flush_maybe = 0;
  longint      flush_request_core = -1;
  int          flush_tiles [$];            // tiles surely dirty when the flush started
  bit          reg_move = 0;               // moves the request fields once reg_ack has been seen
  logic [7:0]  reg_move_addr = '0;
  logic [31:0] reg_move_data = '0;

  // CHECK HELPERS
  function void fail(string message);
    model.fail(message);
  endfunction

  function int bank_of(int quad);
    return (quad & 1) * 2 + ((quad >> 1) & 1);
  endfunction

  function bit l2_quiet();
    return !l2.busy() && !l2_req_valid && !l2_evict_valid;
  endfunction

  function bit bench_idle();
    return model.outstanding == 0 && model.pinned_floor == 0 && !rast_valid && !be_valid && !tex_req_valid &&
           l2_quiet() && be_queue.size() == 0;
  endfunction

  // ID POOL
  function void reset_ids();
    int order [$];
    free_ids.delete();
    for (int id = 0; id < IDS; id++) order.push_back(id);
    while (order.size() != 0) begin
      int pick = rng.range(0, order.size() - 1);
      free_ids.push_back(order[pick]);
      order.delete(pick);
    end
  endfunction

  function int version_of(read_t item);
    case (item.mode)
      VERSION_REGISTERED: return (model.registered[item.tile] - item.arg + 4 * SEQ_MOD) % SEQ_MOD;
      VERSION_WRITTEN:    return (model.written[item.tile] - item.arg + 4 * SEQ_MOD) % SEQ_MOD;
      default:            return item.arg % SEQ_MOD;
    endcase
  endfunction

  // CORE PORT AGENTS
  // The neighbours share rst_n, so every transfer from edge p of a core reset is void on both sides.
  function void void_core();
    model.core_reset();
    be_queue.delete();
    reset_ids();
    flush_requested = 0;
    flush_maybe = 0;
    flush_tiles.delete();
    be_stall_run = 0;
  endfunction

  function void trace_core();
    if (tex_rsp_valid) $display("%0d rsp id %0d data %h", cycle, tex_rsp_id, tex_rsp_data);
    if (be_valid && be_ready) $display("%0d write tile %0d quad %0d seq %0d mask %b", cycle, be_tile, be_quad, be_seq, be_mask);
    if (tex_req_valid && tex_req_ready) $display("%0d read id %0d tile %0d quad %0d version %0d", cycle, tex_req_id, tex_req_tile,
                                                 tex_req_quad, tex_req_version);
    if (rast_valid && rast_ready) $display("%0d registration tile %0d seq %0d reserved %h", cycle, rast_data[10:0], rast_data[20:11],
                                           rast_data[31:21]);
    if (l2_req_valid && l2_req_ready) $display("%0d fill request tile %0d", cycle, l2_req_tile);
    if (l2_fill_valid && l2_fill_ready) $display("%0d fill beat", cycle);
    if (l2_evict_valid && l2_evict_ready) $display("%0d eviction beat tile %0d", cycle, l2_evict_tile);
  endfunction

  function void monitor_core();
    if (verbose) trace_core();
    // returns
    if (tex_rsp_valid) begin
      read_record_t record = model.accept_return(int'(tex_rsp_id), tex_rsp_data);
      if (record.live) begin
        int latency = int'(cycle - record.accept_cycle);
        if (latency_probe && latency > latency_worst) latency_worst = latency;
        if (latency > read_longest) read_longest = latency;
        free_ids.push_back(int'(tex_rsp_id));
      end
      last_activity = cycle;
    end

    // backend writes, checked before a registration at the same edge
    if (be_valid && be_ready) begin
      void'(model.accept_write(int'(be_tile), int'(be_quad), int'(be_seq), be_mask, be_data));
      writes_accepted++;
      last_write_accept = cycle;
      last_activity = cycle;
    end

    // texture reads
    if (tex_req_valid && tex_req_ready) begin
      model.accept_read(int'(tex_req_id), int'(tex_req_tile), int'(tex_req_quad), int'(tex_req_version));
      reads_accepted++;
      last_read_accept = cycle;
      last_activity = cycle;
    end

    // registrations
    if (rast_valid && rast_ready) begin
      int applied = model.accept_registration(rast_data);
      registrations_accepted++;
      last_registration_accept = cycle;
      last_activity = cycle;
      if (!rast_current.no_write) begin
        write_t item;
        item.tile = rast_current.tile;
        item.quad = rast_current.quad;
        item.mask = rast_current.mask;
        item.data = rast_current.data;
        item.mode = WRITE_FIXED;
        case (rast_current.write_mode)
          WRITE_SENT:   item.seq = int'(rast_data[20:11]);
          WRITE_WRONG:  item.seq = (applied + 7) % SEQ_MOD;
          default:      item.seq = applied;
        endcase
        item.not_before = cycle + rast_current.write_delay;
        be_queue.push_back(item);
      end
    end

    // progress under load
    if (tex_req_valid && !tex_req_ready) tex_refused++;
    if (!tex_req_valid) tex_idle++;
    if (be_valid && !be_ready) be_stall_run++;
    else be_stall_run = 0;
    if (be_stall_run > be_stall_worst) be_stall_worst = be_stall_run;
    if (l2_req_valid || l2_evict_valid || l2_fill_valid) last_activity = cycle;
    if (bench_idle()) last_bench_idle = cycle;

    // With the block idle, its ingress readys are high.
    if (cycle - last_activity > 400 && cycle > core_release_edge + 400 && !flush_requested && !flush_maybe && bench_idle() &&
        rast_queue.size() == 0 && tex_queue.size() == 0 && !(rast_ready && be_ready && tex_req_ready)) begin
      fail($sformatf("the block has been quiet for %0d cycles but a ready is low (rast %b be %b tex %b)", cycle - last_activity,
                     rast_ready, be_ready, tex_req_ready));
      last_activity = cycle;
    end
  endfunction

  function void drive_core();
    // registrations
    if (!rast_valid || rast_ready) begin
      if (rast_queue.size() != 0 && !rast_pause && cycle >= rast_queue[0].not_before && !rng.chance(rast_gap)) begin
        fragment_t item = rast_queue.pop_front();
        int seq = (model.next_registration_seq(item.tile) + item.seq_offset + SEQ_MOD) % SEQ_MOD;
        rast_current <= item;
        rast_valid <= 1;
        rast_data <= {item.reserved, 10'(seq), 11'(item.tile)};
      end else begin
        rast_valid <= 0;
        rast_data <= {rng.next()};
      end
    end

    // backend writes
    if (!be_valid || be_ready) begin
      // A write that would leave an outstanding read more than 511 behind waits for that read.
      if (be_queue.size() != 0 && !be_pause && cycle >= be_queue[0].not_before && !rng.chance(be_gap) &&
          (!write_guard || model.write_room(be_queue[0].tile))) begin
        write_t item = be_queue.pop_front();
        be_valid <= 1;
        be_tile <= 11'(item.tile);
        be_quad <= 4'(item.quad);
        be_seq <= 10'((item.mode == WRITE_NEXT) ? model.next_write_seq(item.tile) : item.seq);
        be_mask <= item.mask;
        be_data <= item.data;
      end else begin
        be_valid <= 0;
        be_data <= rng.quad();
        be_mask <= 4'(rng.next());
      end
    end

    // texture reads
    if (!tex_req_valid || tex_req_ready) begin
      if (tex_queue.size() != 0 && !tex_pause && cycle >= tex_queue[0].not_before && free_ids.size() != 0 &&
          !rng.chance(tex_gap)) begin
        read_t item = tex_queue.pop_front();
        int pick = rng.range(0, free_ids.size() - 1);
        tex_req_valid <= 1;
        tex_req_id <= 8'(free_ids[pick]);
        tex_req_tile <= 11'(item.tile);
        tex_req_quad <= 4'(item.quad);
        tex_req_version <= 10'(version_of(item));
        free_ids.delete(pick);
      end else begin
        tex_req_valid <= 0;
        tex_req_version <= 10'(rng.next());
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model != null) begin
      model.tick(cycle);
      if (!rst_n) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          core_reset_edge = cycle;
          core_resets++;
          void_core();
        end
        rast_valid <= 0;
        be_valid <= 0;
        tex_req_valid <= 0;
      end else begin
        if (core_in_reset) begin
          core_in_reset = 0;
          core_release_edge = cycle;
          last_activity = cycle;
        end
        monitor_core();
        drive_core();
      end
    end
  end

  // REGISTER PORT AGENT
  // The requester drops its request at the first edge that samples reg_rst_n low and may raise a new one from the
  // first edge that samples it high.
  localparam int REG_IDLE = 0;
  localparam int REG_WAIT_ACK = 1;
  localparam int REG_WAIT_DROP = 2;

  function bit core_serving();
    return rst_n && !core_in_reset && cycle >= core_release_edge + 2;
  endfunction

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (model != null) begin
      if (!reg_rst_n) begin
        if (!reg_in_reset) begin
          reg_in_reset = 1;
          if (reg_state != REG_IDLE) begin
            reg_done = 1;
            if (reg_pending.write) write_maybe_applied(reg_pending.addr, reg_pending.data);
          end
        end
        reg_state = REG_IDLE;
        reg_req <= 0;
      end else begin
        if (reg_in_reset) begin
          reg_in_reset = 0;
          reg_release_edge = reg_cycle;
        end
        case (reg_state)
          REG_IDLE: begin
            if (reg_start) begin
              reg_start = 0;
              reg_req <= 1;
              reg_write <= reg_pending.write;
              reg_addr <= reg_pending.addr;
              reg_wdata <= reg_pending.data;
              reg_request_core = cycle;
              reg_reset_during = 0;
              if (reg_pending.write && reg_pending.addr == 8'h02 && reg_pending.data[0]) flush_begins(cycle);
              // the edge after this one samples the request first
              reg_ack_limit = reg_cycle + 1 + ((reg_cycle + 1 - reg_release_edge < 10) ? 10 : 8);
              reg_state = REG_WAIT_ACK;
            end
          end
          REG_WAIT_ACK: begin
            if (!core_serving()) begin
              reg_reset_during = 1;
              reg_ack_limit = reg_cycle + 9;
            end
            if (reg_ack) begin
              if (reg_cycle > reg_ack_limit) fail($sformatf("reg_ack rose %0d reg_clk edges late", reg_cycle - reg_ack_limit));
              reg_result = reg_rdata;
              register_done(reg_pending, reg_rdata);
              reg_req <= 0;
              if (reg_move) begin
                reg_write <= 1;
                reg_addr <= reg_move_addr;
                reg_wdata <= reg_move_data;
              end
              reg_drop_edge = reg_cycle + 1;
              reg_state = REG_WAIT_DROP;
            end else if (reg_cycle > reg_ack_limit + 2000) begin
              fail($sformatf("no reg_ack for the access to 0x%02h", reg_pending.addr));
              reg_req <= 0;
              reg_state = REG_IDLE;
              reg_done = 1;
            end
          end
          REG_WAIT_DROP: begin
            if (!reg_ack) begin
              if (reg_cycle > reg_drop_edge + 6) fail($sformatf("reg_ack fell %0d reg_clk edges late", reg_cycle - reg_drop_edge - 6));
              reg_state = REG_IDLE;
              reg_done = 1;
            end else if (reg_cycle > reg_drop_edge + 2000) begin
              fail("reg_ack stays high after the request dropped");
              reg_state = REG_IDLE;
              reg_done = 1;
            end
          end
          default: reg_state = REG_IDLE;
        endcase
      end
    end
  end

  // REGISTER EXPECTATIONS
  localparam int COUNTER_LAG = 16;

  function void write_maybe_applied(logic [7:0] addr, logic [31:0] data);
    if (addr >= 8'h08 && addr <= 8'h0E) begin
      int index = int'(addr) - 8;
      model.clear_high[index] = model.count_high[index];
    end
    if (addr == 8'h04) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (data[bit_index]) model.error_clear_cycle[bit_index] = cycle;
      end
    end
    if (addr == 8'h02 && data[0]) flush_maybe = 1;
  endfunction

  // The flush may start at any core edge of the access, so the reference takes it from the request.
  function void flush_begins(longint from);
    if (!flush_requested || !model.flush_active) begin
      flush_tiles.delete();
      for (int tile = 0; tile < TILES; tile++) begin
        if (model.surely_dirty(tile) && model.last_write_cycle[tile] < from) flush_tiles.push_back(tile);
      end
      flush_request_core = from;
    end
    model.flush_started(from);
  endfunction

  function void register_done(reg_request_t request, logic [31:0] data);
    longint from = reg_request_core;
    if (core_resets > 0 && core_release_edge + 2 > from) from = core_release_edge + 2;
    if (request.write) begin
      if (request.addr >= 8'h08 && request.addr <= 8'h0E) model.counter_cleared(int'(request.addr) - 8, from, COUNTER_LAG);
      if (request.addr == 8'h04) model.clear_errors(request.data[4:0]);
      if (request.addr == 8'h02 && request.data[0]) begin
        flush_requested = 1;
        if (!model.flush_active) flush_begins(from);
      end
    end else if (request.check && reg_reset_during && core_resets > 0 && core_reset_edge >= reg_request_core) begin
      check_register_across_reset(request.addr, data);
    end else if (request.check) begin
      check_register(request.addr, data, from);
    end
  endfunction

  // A core reset during the access lets it take effect just before the reset or after it.
  function void check_register_across_reset(logic [7:0] addr, logic [31:0] data);
    case (addr)
      8'h00, 8'h01, 8'h02: check_register(addr, data, cycle);
      8'h04: if ((data[4:0] & ~(model.bits_before_reset | model.error_bits)) != 0 || data[31:5] != 0) begin
        fail($sformatf("ERROR reads %b across a core reset", data[4:0]));
      end
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E: begin
        int index = int'(addr) - 8;
        longint high = model.count_high[index] - model.clear_low[index];
        if (model.before_reset[index] > high) high = model.before_reset[index];
        if (longint'(data) > high) fail($sformatf("counter 0x%02h reads %0d across a core reset, at most %0d expected", addr, data, high));
      end
      8'h03, 8'h05: ;
      default: if (data !== 0) fail($sformatf("unlisted address 0x%02h reads %h", addr, data));
    endcase
  endfunction

  function void check_register(logic [7:0] addr, logic [31:0] data, longint from);
    case (addr)
      8'h00: if (data !== 32'hD5FB_0001) fail($sformatf("ID reads %h", data));
      8'h01: begin
        logic [31:0] expected = {8'd0, 8'd56, 8'd64, 8'(dsfb_pkg::SB_DEPTH)};
        if (data !== expected) fail($sformatf("CONFIG reads %h, expected %h", data, expected));
      end
      8'h02: if (data !== 0) fail($sformatf("CONTROL reads %h", data));
      8'h03: check_status(data, from);
      8'h04: begin
        bit [4:0] must;
        bit [4:0] may;
        model.error_bounds(from, 16, must, may);
        if (data[31:5] != 0 || (data[4:0] & must) != must || (data[4:0] & ~may) != 0) begin
          fail($sformatf("ERROR reads %b, expected at least %b and at most %b", data[4:0], must, may));
        end
      end
      8'h05: if (data[31:24] != 0) fail($sformatf("ERROR_INFO reads %h with bits above 23 set", data));
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E: begin
        string names [7] = '{"READS", "WRITES", "REGISTRATIONS", "STALLS", "FILLS", "EVICTIONS", "OVERFLOWS"};
        model.check_counter(int'(addr) - 8, data, from, COUNTER_LAG, names[int'(addr) - 8]);
      end
      default: if (data !== 0) fail($sformatf("unlisted address 0x%02h reads %h", addr, data));
    endcase
  endfunction

  function void check_status(logic [31:0] data, longint from);
    if (data[31:3] != 0) fail($sformatf("STATUS reads %h with unlisted bits set", data));
    if (from >= core_release_edge + 141 && !data[0]) fail("STATUS.INIT_DONE reads 0 long after the core reset");
    if (core_resets > 0 && data[0] && cycle < core_release_edge + 130) fail("STATUS.INIT_DONE reads 1 before the clear can have ended");
    if (data[1] && !flush_requested && !flush_maybe) fail("STATUS.FLUSH_BUSY reads 1 with no flush requested");
    if (data[1] && !data[0]) fail("STATUS.FLUSH_BUSY reads 1 during the clear");
    if (data[2] && last_bench_idle < from - 2) fail("STATUS.IDLE reads 1 while reads, writes or L2 transfers were outstanding");
    if (!data[2] && data[0] && bench_idle() && last_activity < from - 2000 && !flush_requested && !flush_maybe) begin
      fail("STATUS.IDLE reads 0 after a long quiet time");
    end
    if (!data[1] && flush_requested) begin
      foreach (flush_tiles[i]) begin
        if (model.last_evict_end[flush_tiles[i]] < flush_request_core) begin
          fail($sformatf("STATUS.FLUSH_BUSY reads 0 before dirty tile %0d was written back", flush_tiles[i]));
          break;
        end
      end
      flush_requested = 0;
      flush_tiles.delete();
      model.flush_active = 0;
    end
  endfunction

  // TEST-SIDE HELPERS
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] result, input bit check = 1);
    @(negedge reg_clk);
    reg_pending.write = write;
    reg_pending.addr = addr;
    reg_pending.data = data;
    reg_pending.check = check;
    reg_done = 0;
    reg_start = 1;
    while (!reg_done) @(negedge reg_clk);
    result = reg_result;
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] result, input bit check = 1);
    reg_access(0, addr, 0, result, check);
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  function fragment_t fragment(int tile, int quad, logic [3:0] mask = 4'hF, int write_delay = 4);
    fragment_t item;
    item.tile = tile;
    item.quad = quad;
    item.mask = mask;
    item.data = rng.quad();
    item.seq_offset = 0;
    item.reserved = '0;
    item.write_mode = WRITE_APPLIED;
    item.write_delay = write_delay;
    item.no_write = 0;
    item.not_before = 0;
    return item;
  endfunction

  function logic [3:0] random_mask();
    int roll = rng.range(0, 99);
    if (roll < 8) return 4'h0;
    if (roll < 70) return 4'hF;
    return 4'(rng.next());
  endfunction

  function void register(int tile, int quad, logic [3:0] mask = 4'hF, int write_delay = 4);
    rast_queue.push_back(fragment(tile, quad, mask, write_delay));
  endfunction

  function void read(int tile, int quad, int mode = VERSION_WRITTEN, int arg = 0, longint not_before = 0);
    read_t item;
    item.tile = tile;
    item.quad = quad;
    item.mode = mode;
    item.arg = arg;
    item.not_before = not_before;
    tex_queue.push_back(item);
  endfunction

  function void orphan_write(int tile, int quad, int seq, int mode = WRITE_FIXED);
    write_t item;
    item.tile = tile;
    item.quad = quad;
    item.seq = seq;
    item.mode = mode;
    item.mask = 4'hF;
    item.data = rng.quad();
    item.not_before = 0;
    be_queue.push_back(item);
  endfunction

  function bit traffic_done();
    return rast_queue.size() == 0 && be_queue.size() == 0 && tex_queue.size() == 0 && !rast_valid && !be_valid &&
           !tex_req_valid && model.outstanding == 0;
  endfunction

  // Waits until every queued transfer is done and the L2 side has been quiet for a while.
  task automatic drain(int quiet = 64, longint limit = 100000);
    longint start = cycle;
    int calm = 0;
    while (calm < quiet) begin
      step();
      if (traffic_done() && l2_quiet() && model.pinned_floor == 0) calm++;
      else calm = 0;
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d reads out, %0d registrations and %0d writes queued, %0d pending)",
                       limit, model.outstanding, rast_queue.size(), be_queue.size(), model.pinned_floor));
        break;
      end
    end
  endtask

  // Drains, waits for STATUS.IDLE and takes every accepted write as retired.
  task automatic settle();
    logic [31:0] status;
    drain();
    repeat (50) begin
      reg_read(8'h03, status);
      if (status[2]) break;
    end
    if (!status[2]) fail("STATUS.IDLE never rose after the traffic drained");
    else if (cycle > last_write_accept) model.all_retired();
  endtask

  task automatic flush_and_wait(int limit = 20000);
    logic [31:0] status;
    longint start = cycle;
    reg_write_word(8'h02, 32'h1);
    do begin
      reg_read(8'h03, status);
      if (cycle - start > limit) begin
        fail("STATUS.FLUSH_BUSY did not fall");
        break;
      end
    end while (status[1]);
  endtask

  // Drains, flushes and compares the L2 with the reference, the counters and the error register.
  task automatic final_checks();
    logic [31:0] value;
    settle();
    flush_and_wait();
    model.check_l2_current();
    for (int address = 8'h08; address <= 8'h0E; address++) reg_read(8'(address), value);
    reg_read(8'h04, value);
    reg_read(8'h00, value);
    reg_read(8'h01, value);
  endtask

  // RESET DRIVERS
  task automatic core_reset(int cycles = 32);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic register_reset(int cycles = 4);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
  endtask

  task automatic wait_open();
    while (!(core_serving() && cycle >= core_release_edge + 141)) step();
  endtask

  // TRAFFIC PROFILE
  typedef struct {
    int tiles_base;                                 // the working set moves through this range of tiles
    int tiles_span;
    int active;                                     // tiles being written at a time
    int visit;                                      // fragments a tile gets before it leaves the set
    int burst_max;                                  // quads in a row on one tile
    int write_delay_min;
    int write_delay_max;
    int wait_percent;                               // reads of the newest registered version
    int recent_percent;                             // reads of tiles that left the set lately
    int far_percent;                                // reads of any tile of the range
    int lag_max;                                    // reads trail the written count by up to this
    int read_bank;                                  // -1 for any bank
    int write_bank;
    int discard_percent;
    int partial_percent;
    int hit_base;                                   // with hit_span above 0, reads go only to these tiles
    int hit_span;
    int lag_min;
    int write_bank_share;                           // percent of writes on write_bank, the rest on other banks
  } profile_t;

  profile_t    profile;
  int          active_tiles [$];
  int          active_left [$];
  int          recent_tiles [$];
  int          tile_cursor = 0;

  function profile_t default_profile();
    profile_t value;
    value.tiles_base = 0;
    value.tiles_span = 2048;
    value.active = 24;
    value.visit = 48;
    value.burst_max = 4;
    value.write_delay_min = 48;
    value.write_delay_max = 80;
    value.wait_percent = 5;
    value.recent_percent = 8;
    value.far_percent = 2;
    value.lag_max = 12;
    value.read_bank = -1;
    value.write_bank = -1;
    value.discard_percent = 8;
    value.partial_percent = 30;
    value.hit_base = 0;
    value.hit_span = 0;
    value.lag_min = 0;
    value.write_bank_share = 100;
    return value;
  endfunction

  function void start_profile(profile_t value);
    profile = value;
    active_tiles.delete();
    active_left.delete();
    recent_tiles.delete();
    tile_cursor = 0;
    for (int index = 0; index < profile.active; index++) begin
      active_tiles.push_back(next_pool_tile());
      active_left.push_back(rng.range(profile.visit / 2, profile.visit));
    end
  endfunction

  function int next_pool_tile();
    int tile = (profile.tiles_base + tile_cursor) % TILES;
    tile_cursor = (tile_cursor + 1) % profile.tiles_span;
    return tile;
  endfunction

  function int quad_on_bank(int bank);
    int quad = rng.range(0, 15);
    if (bank < 0) return quad;
    return (quad & 12) | ((bank >> 1) & 1) | ((bank & 1) << 1);
  endfunction

  function logic [3:0] profile_mask();
    int roll = rng.range(0, 99);
    if (roll < profile.discard_percent) return 4'h0;
    if (roll < profile.discard_percent + profile.partial_percent) return 4'(rng.range(1, 14));
    return 4'hF;
  endfunction

  function void push_fragments();
    int slot = rng.range(0, active_tiles.size() - 1);
    int tile = active_tiles[slot];
    int burst = rng.range(1, profile.burst_max);
    int delay = rng.range(profile.write_delay_min, profile.write_delay_max);
    for (int index = 0; index < burst; index++) begin
      int bank = profile.write_bank;
      fragment_t item;
      if (bank >= 0 && !rng.chance(profile.write_bank_share)) bank = (bank + rng.range(1, 3)) % 4;
      item = fragment(tile, quad_on_bank(bank), profile_mask(), delay);
      rast_queue.push_back(item);
    end
    active_left[slot] -= burst;
    if (active_left[slot] <= 0) begin
      recent_tiles.push_back(tile);
      if (recent_tiles.size() > 16) void'(recent_tiles.pop_front());
      active_tiles[slot] = next_pool_tile();
      active_left[slot] = rng.range(profile.visit / 2, profile.visit);
    end
  endfunction

  function void push_read();
    int roll = rng.range(0, 99);
    int tile;
    if (profile.hit_span > 0) tile = profile.hit_base + rng.range(0, profile.hit_span - 1);
    else if (roll < profile.far_percent) tile = (profile.tiles_base + rng.range(0, profile.tiles_span - 1)) % TILES;
    else if (roll < profile.far_percent + profile.recent_percent && recent_tiles.size() != 0) begin
      tile = recent_tiles[rng.range(0, recent_tiles.size() - 1)];
    end else tile = active_tiles[rng.range(0, active_tiles.size() - 1)];
    if (rng.chance(profile.wait_percent)) read(tile, quad_on_bank(profile.read_bank), VERSION_REGISTERED, 0);
    else read(tile, quad_on_bank(profile.read_bank), VERSION_WRITTEN, rng.range(profile.lag_min, profile.lag_max));
  endfunction

  // Keeps both streams offered for a number of cycles.
  task automatic run_traffic(int cycles, bit writes = 1, bit reads = 1);
    repeat (cycles) begin
      step();
      while (writes && rast_queue.size() < 6) push_fragments();
      while (reads && tex_queue.size() < 6) push_read();
    end
  endtask

  // Registers and writes every quad of each tile, so the tiles end resident, filled and committed.
  task automatic prepare_tiles(int first, int count, int passes = 1);
    for (int pass = 0; pass < passes; pass++) begin
      for (int tile = first; tile < first + count; tile++) begin
        for (int quad = 0; quad < 16; quad++) register(tile, quad, 4'hF, 2);
      end
    end
    drain();
  endtask

  task automatic wait_l2_quiet(int quiet = 16, int limit = 20000);
    int calm = 0;
    longint start = cycle;
    while (calm < quiet && cycle - start < limit) begin
      step();
      if (l2_quiet()) calm++;
      else calm = 0;
    end
    if (calm < quiet) fail("the L2 side did not go quiet");
  endtask

  task automatic wait_reads(longint limit = 20000);
    longint start = cycle;
    while ((model.outstanding != 0 || tex_queue.size() != 0 || tex_req_valid) && cycle - start < limit) step();
    if (model.outstanding != 0 || tex_queue.size() != 0) fail($sformatf("%0d reads still out after %0d cycles", model.outstanding, limit));
  endtask

  function int reads_out_for(int tile, int version);
    int found = 0;
    foreach (model.reads[id]) begin
      if (model.reads[id].live && model.reads[id].tile == tile && (version < 0 || model.reads[id].version == version)) found++;
    end
    return found;
  endfunction

  // Registers without sending the write, which the test sends later with send_write.
  function void register_only(int tile, int quad, int seq_offset = 0, logic [10:0] reserved = '0);
    fragment_t item = fragment(tile, quad);
    item.no_write = 1;
    item.seq_offset = seq_offset;
    item.reserved = reserved;
    rast_queue.push_back(item);
  endfunction

  function void send_write(int tile, int quad, int seq = -1, logic [3:0] mask = 4'hF, longint not_before = 0);
    write_t item;
    item.tile = tile;
    item.quad = quad;
    item.seq = seq;
    item.mode = (seq < 0) ? WRITE_NEXT : WRITE_FIXED;
    item.mask = mask;
    item.data = rng.quad();
    item.not_before = not_before;
    be_queue.push_back(item);
  endfunction

  task automatic wait_registrations(longint limit = 20000);
    longint start = cycle;
    while ((rast_queue.size() != 0 || rast_valid) && cycle - start < limit) step();
    if (rast_queue.size() != 0 || rast_valid) fail("registrations were not taken");
  endtask

  task automatic expect_counter(logic [7:0] addr, longint expected, string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (longint'(value) != expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic clear_counters();
    for (int address = 8'h08; address <= 8'h0E; address++) reg_write_word(8'(address), 32'h0);
  endtask

  // Reads ERROR and ERROR_INFO once the errors have settled and holds them to the reference exactly.
  task automatic check_errors(bit [4:0] expected, logic [31:0] info = 32'hFFFF_FFFF);
    logic [31:0] error;
    logic [31:0] captured;
    longint start = cycle;
    while (!model.errors_settled(cycle, 40) && cycle - start < 20000) step();
    reg_read(8'h04, error);
    reg_read(8'h05, captured);
    if (error[4:0] !== expected || error[31:5] != 0) fail($sformatf("ERROR reads %b, expected %b", error[4:0], expected));
    if (info != 32'hFFFF_FFFF && captured !== info) begin
      fail($sformatf("ERROR_INFO reads %h (bit %0d seq %0d tile %0d), expected %h (bit %0d seq %0d tile %0d)", captured,
                     captured[23:21], captured[20:11], captured[10:0], info, info[23:21], info[20:11], info[10:0]));
    end
    if (info == 32'hFFFF_FFFF && error[4:0] != 0 && !model.info_allowed(captured, 16)) begin
      fail($sformatf("ERROR_INFO reads %h, which is not the first error", captured));
    end
  endtask

  function logic [31:0] info_word(int bit_index, int value, int tile);
    return {8'h0, 3'(bit_index), 10'(value), 11'(tile)};
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint window_start;
    longint reads_start;
    longint writes_start;
    real    read_rate;
    real    write_rate;
    profile_t value = default_profile();
    int     tile;

    wait_open();
    l2.latency_min = 20;
    l2.latency_max = 40;
    start_profile(value);
    run_traffic(2500);

    // throughput window
    window_start = cycle;
    reads_start = reads_accepted;
    writes_start = writes_accepted;
    tex_refused = 0;
    tex_idle = 0;
    read_longest = 0;
    run_traffic(6000);
    $display("workload: %0d cycles with a read refused and %0d with none offered, %0d reads waited, longest read %0d cycles",
             tex_refused, tex_idle, model.count_low[CNT_STALLS], read_longest);
    read_rate = real'(reads_accepted - reads_start) / real'(cycle - window_start);
    write_rate = real'(writes_accepted - writes_start) / real'(cycle - window_start);
    $display("FIGURE read_quads_per_cycle %.3f", read_rate);
    $display("FIGURE write_quads_per_cycle %.3f", write_rate);
    $display("workload: %0d fills and %0d evictions so far, worst backend stall %0d cycles", l2.requests, l2.evictions_done,
             be_stall_worst);
    // The 0.9 goal is judged on the figures. A rate this low means the block stalls for no reason.
    if (read_rate < 0.6 || write_rate < 0.6) fail($sformatf("workload throughput %.3f reads and %.3f writes a cycle", read_rate,
                                                            write_rate));

    // one-tile phase, back-to-back writes on one tile
    drain();
    tile = 1999;
    value.tiles_base = tile;
    value.tiles_span = 1;
    value.active = 1;
    value.visit = 1000000;
    value.recent_percent = 0;
    value.far_percent = 0;
    value.wait_percent = 0;
    value.write_delay_min = 12;
    value.write_delay_max = 12;
    value.lag_max = 4;
    start_profile(value);
    run_traffic(500);
    window_start = cycle;
    reads_start = reads_accepted;
    writes_start = writes_accepted;
    read_longest = 0;
    run_traffic(1000);
    read_rate = real'(reads_accepted - reads_start) / real'(cycle - window_start);
    write_rate = real'(writes_accepted - writes_start) / real'(cycle - window_start);
    $display("FIGURE one_tile_read_quads_per_cycle %.3f", read_rate);
    $display("FIGURE one_tile_write_quads_per_cycle %.3f", write_rate);
    $display("workload: one-tile phase, longest read %0d cycles", read_longest);
    if (read_rate < 0.6 || write_rate < 0.6) fail($sformatf("one-tile traffic reaches only %.3f reads and %.3f writes a cycle",
                                                            read_rate, write_rate));
    final_checks();
  endtask

  // HIT LATENCY
  task automatic probe_latency(int tile, int quad, int lag);
    step(4);
    if (!(rast_ready && be_ready && tex_req_ready)) fail("an ingress ready is low before a latency probe");
    latency_worst = 0;
    latency_probe = 1;
    read(tile, quad, VERSION_WRITTEN, lag);
    wait_reads(200);
    latency_probe = 0;
    if (latency_worst > 7) fail($sformatf("a hit on tile %0d quad %0d took %0d cycles", tile, quad, latency_worst));
  endtask

  task automatic test_latency();
    int worst = 0;
    int first = 100;
    wait_open();
    prepare_tiles(first, 8);
    for (int tile = 300; tile < 304; tile++) read(tile, 5);
    wait_reads();
    settle();
    wait_l2_quiet(64);
    for (int tile = first; tile < first + 8; tile++) begin
      for (int quad = 0; quad < 16; quad++) begin
        probe_latency(tile, quad, 0);
        if (latency_worst > worst) worst = latency_worst;
        probe_latency(tile, quad, 1);
        if (latency_worst > worst) worst = latency_worst;
      end
    end
    for (int tile = 300; tile < 304; tile++) begin
      for (int quad = 0; quad < 16; quad++) begin
        probe_latency(tile, quad, 0);
        if (latency_worst > worst) worst = latency_worst;
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    final_checks();
  endtask

  // STALLS AND WAKE-UPS
  // A read of version 1 is accepted at every offset around the acceptance of that write.
  task automatic retire_sweep(int first_tile);
    for (int offset = -4; offset <= 12; offset++) begin
      int tile = first_tile + offset + 4;
      longint target;
      register_only(tile, offset & 15);
      wait_registrations();
      wait_l2_quiet(24);
      target = cycle + 6;
      send_write(tile, offset & 15, -1, 4'hF, target);
      read(tile, offset & 15, VERSION_ABSOLUTE, 1, target + offset);
      read(tile, (offset + 1) & 15, VERSION_ABSOLUTE, 1, target + offset);
      wait_reads(2000);
      drain(8);
    end
  endtask

  task automatic pin_writers(int first_tile, int count, output int pinned);
    longint stuck = 0;
    be_pause = 1;
    for (int tile = first_tile; tile < first_tile + count; tile++) register(tile, 0, 4'hF, 0);
    while (stuck < 300) begin
      step();
      if (rast_valid && !rast_ready) stuck++;
      else stuck = 0;
      if (rast_queue.size() == 0 && !rast_valid) break;
    end
    pinned = model.pinned_floor;
  endtask

  task automatic test_stalls();
    int pinned;
    int tile;
    profile_t value = default_profile();
    wait_open();

    // wake-up bypass around a retire
    retire_sweep(400);

    // writes one cycle after their registrations, on new and resident tiles
    for (int index = 0; index < 160; index++) register(420 + (index % 24), rng.range(0, 15), random_mask(), 0);
    for (int index = 0; index < 40; index++) register(420 + (index % 3), rng.range(0, 15), random_mask(), 0);
    drain();

    // a read miss and the registration of the same absent tile at one edge, its write one cycle later
    for (int index = 0; index < 8; index++) begin
      fragment_t item = fragment(470 + index, index, (index % 2 == 0) ? 4'h0 : 4'hF, 0);
      longint target = cycle + 8;
      item.not_before = target;
      rast_queue.push_back(item);
      read(470 + index, (index + 5) & 15, VERSION_WRITTEN, 0, target);
      register(470 + index, (index + 3) & 15, 4'hF, 0);
      drain(8);
      check_errors(5'b0);
    end

    // 56 slots pinned by writers
    pin_writers(500, 60, pinned);
    $display("stalls: %0d tiles pinned by writers when registration stopped", pinned);
    if (pinned < 55) fail($sformatf("registration stopped with only %0d tiles pinned", pinned));
    for (int index = 0; index < 12; index++) read(600 + index, index);
    wait_reads(20000);
    for (int index = 0; index < 8; index++) read(500 + index, 0, VERSION_REGISTERED, 0);
    step(50);
    be_pause = 0;
    drain();

    // writes in the cycle after their registrations, on absent tiles, each registration pinning a 55th slot, after
    // which the block takes no lone registration
    for (int tile = 1040; tile < 1094; tile++) register_only(tile, tile & 15);
    wait_registrations();
    if (model.pinned_floor != 54) fail($sformatf("%0d tiles pinned by writers, expected 54", model.pinned_floor));
    for (int tile = 1100; tile < 1108; tile++) begin
      register(tile, tile & 15, (tile % 2 == 0) ? 4'h0 : 4'hF, 0);
      wait_registrations();
      while (be_queue.size() != 0 || be_valid) step();
      if (last_write_accept != last_registration_accept + 1) begin
        fail($sformatf("the write of tile %0d was taken %0d cycles after its registration", tile,
                       last_write_accept - last_registration_accept));
      end
    end
    for (int tile = 1100; tile < 1108; tile++) read(tile, tile & 15, VERSION_ABSOLUTE, 1);
    wait_reads();
    check_errors(5'b0);
    for (int tile = 1040; tile < 1094; tile++) send_write(tile, tile & 15);
    drain();

    // one tile to 62 pending, with a read waiting on each version
    tile = 700;
    for (int index = 0; index < 64; index++) register_only(tile, index & 15);
    step(400);
    if (model.pending_floor(tile) != 62) fail($sformatf("tile %0d reached %0d pending, expected registration to stop at 62", tile,
                                                        model.pending_floor(tile)));
    for (int version = 1; version <= 62; version++) read(tile, version & 15, VERSION_ABSOLUTE, version);
    step(300);
    for (int index = 0; index < 62; index++) begin
      send_write(tile, index & 15, -1, random_mask());
      step(rng.range(0, 6));
    end
    wait_registrations();
    send_write(tile, 14, -1, random_mask());
    send_write(tile, 15, -1, random_mask());
    wait_reads();
    drain();

    // mixed traffic with reads waiting on unwritten versions
    value.tiles_base = 800;
    value.tiles_span = 200;
    value.active = 12;
    value.wait_percent = 40;
    value.write_delay_min = 0;
    value.write_delay_max = 200;
    value.discard_percent = 25;
    start_profile(value);
    tex_gap = 30;
    run_traffic(3000);
    tex_gap = 0;
    final_checks();
  endtask

  // OVERFLOW
  task automatic test_overflow();
    logic [31:0] config_word;
    int depth;
    int tiles;
    int pinned;
    int expected_overflows;
    wait_open();
    reg_read(8'h01, config_word);
    depth = int'(config_word[7:0]);
    tiles = (depth + 2) / 2;
    $display("overflow: SB_DEPTH %0d, %0d tiles with three registered writes each", depth, tiles);

    // read miss with every scoreboard entry taken, from a fresh slot pool
    miss_without_entry(depth);

    // scoreboard full of waits for versions 2 and 3, then version 1 overflows
    for (int tile = 900; tile < 900 + tiles; tile++) begin
      register_only(tile, 0);
      register_only(tile, 1);
      register_only(tile, 2);
    end
    wait_registrations();
    wait_l2_quiet(32);
    settle_counters();
    for (int tile = 900; tile < 900 + tiles; tile++) read(tile, 3, VERSION_ABSOLUTE, 3);
    for (int tile = 900; tile < 900 + tiles; tile++) read(tile, 4, VERSION_ABSOLUTE, 2);
    for (int tile = 900; tile < 900 + tiles; tile++) read(tile, 5, VERSION_ABSOLUTE, 1);
    step(400);
    if (model.outstanding != 3 * tiles) fail($sformatf("%0d of %0d waiting reads returned early", 3 * tiles - model.outstanding,
                                                       3 * tiles));
    expected_overflows = tiles + 2 * tiles - depth;
    expect_counter(8'h0B, 3 * tiles, "STALLS");
    expect_counter(8'h0E, expected_overflows, "OVERFLOWS");

    // version 1 retires on every tile while the scoreboard stays full
    for (int tile = 900; tile < 900 + tiles; tile++) send_write(tile, 0);
    step(600);
    for (int tile = 900; tile < 900 + tiles; tile++) begin
      if (reads_out_for(tile, 1) != 0) begin
        fail($sformatf("the read of version 1 of tile %0d stayed on the overflow list after its retire", tile));
        break;
      end
    end
    if (model.outstanding != 2 * tiles) fail($sformatf("%0d reads out after version 1 retired, expected %0d", model.outstanding,
                                                       2 * tiles));
    expect_counter(8'h0E, expected_overflows, "OVERFLOWS");
    for (int tile = 900; tile < 900 + tiles; tile++) send_write(tile, 1);
    for (int tile = 900; tile < 900 + tiles; tile++) send_write(tile, 2);
    wait_reads();
    drain();
    expect_counter(8'h0B, 3 * tiles, "STALLS");

    // every entry woken by its own fill and its own retire
    entry_staircase(depth);

    // read misses on more tiles than the slots left free by writers
    pin_writers(1000, 60, pinned);
    $display("overflow: %0d tiles pinned by writers", pinned);
    for (int tile = 1100; tile < 1124; tile++) begin
      read(tile, 0, VERSION_WRITTEN, 0);
      read(tile, 9, VERSION_WRITTEN, 0);
    end
    for (int tile = 1000; tile < 1004; tile++) read(tile, 0, VERSION_REGISTERED, 0);
    step(20000 / 4);
    if (model.outstanding != 4) begin
      fail($sformatf("%0d read misses still out with writers pinning %0d slots", model.outstanding - 4, pinned));
    end

    // rounds of misses on more tiles than the free slots, all at once, so that a filled slot is wanted by a replayed
    // overflow read before its own read has used it
    for (int round = 0; round < 12; round++) begin
      bit done;
      for (int index = 0; index < 64 - pinned + 2; index++) read(1130 + 12 * round + index, index & 15, VERSION_WRITTEN, 0);
      reads_down_to(4, done, 4000);
      if (!done) begin
        fail($sformatf("round %0d of read misses did not finish with writers pinning %0d slots", round, pinned));
        break;
      end
    end
    be_pause = 0;
    wait_reads();
    drain();
    final_checks();
  endtask

  // Every scoreboard entry waits for a write queued behind write 2 of tile 1, which the bench holds until the read
  // miss of absent tile 0 has returned. A miss that waits for a free entry instead of allocating hangs the block here
  // with every port idle.
  task automatic miss_without_entry(int depth);
    int counts [$];
    int left = depth - 1;
    int quad = 6;
    longint start;

    // depth + 1 registrations, two on tile 1 and up to 12 on each tile after it
    counts.push_back(2);
    while (left > 0) begin
      counts.push_back((left > 12) ? 12 : left);
      left -= counts[counts.size() - 1];
    end
    foreach (counts[index]) begin
      for (int count = 0; count < counts[index]; count++) register_only(index + 1, quad);
    end
    wait_registrations();
    wait_l2_quiet(32);
    settle_counters();

    // one entry for each version
    read(1, quad, VERSION_ABSOLUTE, 2);
    for (int tile = 2; tile <= counts.size(); tile++) begin
      for (int version = 1; version <= counts[tile - 1]; version++) read(tile, quad, VERSION_ABSOLUTE, version);
    end
    step(200);
    if (model.outstanding != depth) fail($sformatf("%0d of %0d reads of unwritten versions returned", depth - model.outstanding,
                                                   depth));

    // the miss, and the one write its fragment lets through
    read(0, quad, VERSION_WRITTEN, 0);
    while (tex_queue.size() != 0 || tex_req_valid) step();
    send_write(1, quad);
    start = cycle;
    while (reads_out_for(0, -1) != 0 && cycle - start < 3000) step();
    if (reads_out_for(0, -1) != 0) fail("a read miss with the scoreboard full did not return");
    if (model.outstanding != depth) fail($sformatf("%0d reads out beside the miss, expected %0d", model.outstanding, depth));
    expect_counter(8'h0B, depth + 1, "STALLS");
    expect_counter(8'h0E, 1, "OVERFLOWS");

    // held writes in registration order
    send_write(1, quad);
    for (int tile = 2; tile <= counts.size(); tile++) begin
      for (int count = 0; count < counts[tile - 1]; count++) send_write(tile, quad);
    end
    wait_reads();
    drain();
  endtask

  // Waits until no more than a number of reads are out, and says whether that happened in time.
  task automatic reads_down_to(int count, output bit done, input int limit = 3000);
    longint start = cycle;
    while ((model.outstanding > count || tex_queue.size() != 0 || tex_req_valid) && cycle - start < limit) step();
    done = model.outstanding <= count && tex_queue.size() == 0 && !tex_req_valid;
  endtask

  // Each scoreboard entry in turn takes a fill wait and then a retire wait, while the entries below it are held by
  // reads of unwritten versions, so only the right broadcast can wake the new wait. The fill wait is a read of a tile
  // whose registration has started a fill that the L2 holds at its last beat.
  task automatic entry_staircase(int depth);
    int tile;
    bit done;
    longint start;
    for (int level = 0; level < depth; level++) register_only(1300 + level / 48, level & 15);
    wait_registrations();
    wait_l2_quiet(32);
    for (int level = 0; level < depth; level++) begin
      tile = 1500 + level;

      // fill wait
      l2.last_beat_hold = 1;
      register_only(tile, level & 15);
      start = cycle;
      while (!(l2.fills.size() != 0 && l2.fills[0].tile == tile && l2.beat == 7) && cycle - start < 3000) step();
      read(tile, (level + 1) & 15, VERSION_WRITTEN, 0);
      step(24);
      l2.last_beat_hold = 0;
      reads_down_to(level, done);
      if (!done) begin
        fail($sformatf("a read of a filling tile with %0d other waits was not woken by the fill", level));
        break;
      end

      // retire wait
      read(tile, (level + 2) & 15, VERSION_REGISTERED, 0);
      step(24);
      send_write(tile, level & 15);
      reads_down_to(level, done);
      if (!done) begin
        fail($sformatf("a read with %0d other waits was not woken by its retire", level));
        break;
      end

      // read miss that allocates
      read(1600 + level, level & 15, VERSION_WRITTEN, 0);
      reads_down_to(level, done);
      if (!done) begin
        fail($sformatf("a read miss with %0d other waits was not served after its fill", level));
        break;
      end

      // one more entry held
      read(1300 + level / 48, level & 15, VERSION_ABSOLUTE, level % 48 + 1);
      step(24);
    end
    for (int level = 0; level < depth; level++) send_write(1300 + level / 48, level & 15);
    wait_reads();
    drain();
  endtask

  task automatic settle_counters();
    wait_l2_quiet(32);
    clear_counters();
  endtask

  // FILLS AND EVICTIONS
  // Reads of a filling tile are accepted at every offset around its last fill beat.
  task automatic fill_sweep(int first_tile, bit by_registration);
    bit covered [int];
    for (int offset = -6; offset <= 6; offset++) begin
      int tile = first_tile + offset + 6;
      longint target;
      read_record_t record;
      l2.last_beat_hold = 1;
      if (by_registration) register_only(tile, 0);
      else read(tile, 1, VERSION_ABSOLUTE, 0);
      while (!(l2.fills.size() != 0 && l2.fills[0].tile == tile && l2.beat == 7)) step();
      target = cycle + 10;
      l2.last_beat_not_before = target;
      l2.last_beat_hold = 0;
      read(tile, 2, VERSION_ABSOLUTE, 0, target + offset - 1);
      wait_reads(3000);
      if (l2.last_fill_tile == tile) covered[int'(last_read_accept - l2.last_fill_end)] = 1;
      if (by_registration) send_write(tile, 0);
      drain(8);
    end
    for (int offset = -6; offset <= 6; offset++) begin
      if (!covered.exists(offset)) fail($sformatf("no read was accepted %0d cycles from a last fill beat", offset));
    end
  endtask

  // Slots are handed out in order after a reset, so the layout below is known: tiles that were only read in slots 0
  // to 33 and 48 to 57, dirty tiles in slots 34 to 47. New tiles are then registered with their writes held back. They
  // use up the clean tiles first, and then only dirty tiles are left, all below the last slot freed, so the search for
  // the next victim has to wrap round to slot 34 past the pinned slots under it.
  task automatic dirty_replacement_wrap();
    for (int tile = 1700; tile < 1734; tile++) read(tile, tile & 15, VERSION_WRITTEN, 0);
    wait_reads();
    drain();
    for (int tile = 1734; tile < 1748; tile++) register(tile, tile & 15, 4'hF, 2);
    drain();
    for (int tile = 1748; tile < 1758; tile++) read(tile, tile & 15, VERSION_WRITTEN, 0);
    wait_reads();
    drain();

    for (int tile = 1760; tile < 1810; tile++) register_only(tile, tile & 15);
    wait_registrations(4000);
    for (int tile = 1760; tile < 1810; tile++) send_write(tile, tile & 15);
    drain();
  endtask

  // Two reads of one tile in back-to-back cycles, the second looked up while the first allocates the slot. The second
  // must hold the slot as well, or the slot is freed while it is still wanted and the pool leaks.
  task automatic paired_read_misses(int first_tile, int pairs);
    for (int batch = 0; batch < pairs; batch += 8) begin
      for (int tile = first_tile + batch; tile < first_tile + batch + 8 && tile < first_tile + pairs; tile++) begin
        read(tile, tile & 15, VERSION_WRITTEN, 0);
        read(tile, (tile + 1) & 15, VERSION_WRITTEN, 0);
      end
      wait_reads(4000);
    end
    drain();
  endtask

  // A read of an absent tile accepted at every offset from the registration that allocates it, then pairs of read
  // misses one cycle apart. Each tile must be filled exactly once.
  task automatic allocation_sweep(int first_tile);
    bit covered [int];
    int tile = first_tile;
    settle_counters();
    for (int offset = -2; offset <= 3; offset++) begin
      longint target = cycle + 8;
      fragment_t item = fragment(tile, 0, 4'hF, 2);
      item.not_before = target;
      rast_queue.push_back(item);
      read(tile, 1, VERSION_WRITTEN, 0, target + offset);
      drain(8);
      covered[int'(last_read_accept - last_registration_accept)] = 1;
      tile++;
    end
    for (int offset = -2; offset <= 3; offset++) begin
      if (!covered.exists(offset)) fail($sformatf("no read was accepted %0d cycles from the registration of its tile", offset));
    end
    for (int pair = 0; pair < 4; pair++) begin
      read(tile, 2, VERSION_WRITTEN, 0);
      read(tile, 3, VERSION_WRITTEN, 0);
      wait_reads(2000);
      tile++;
    end
    drain(8);
    expect_counter(8'h0C, tile - first_tile, "FILLS");
  endtask

  // Slots are handed out in order after a reset, so the held tile lands in held_slot. Its read is looked up in the cycle
  // that its registration takes the slot, so it holds the slot only through the late hold of a fresh allocation. The
  // read then waits for the registered write. When that write retires the tile is dirty and unpinned while the read
  // sits behind a long wake-up list on another tile, every other tile is pinned or still filling, and new misses churn
  // the free pool. A lost hold lets the slot be replaced and refilled before the read reaches the bank.
  task automatic hold_after_wake(int first_tile, int held_slot);
    int delay_tile = first_tile + held_slot - 1;
    int held_tile = first_tile + held_slot;
    int extra_first = first_tile + held_slot + 1;
    int miss_first = extra_first + 53 - held_slot;
    longint target;
    fragment_t item;

    // read-only tiles below the held slot
    for (int tile = first_tile; tile < delay_tile; tile++) read(tile, tile & 15, VERSION_WRITTEN, 0);
    wait_reads();
    drain(16);

    // delay tile, then the held tile with its read at the registration edge
    register_only(delay_tile, 3);
    wait_registrations();
    target = cycle + 8;
    item = fragment(held_tile, 5);
    item.no_write = 1;
    item.not_before = target;
    rast_queue.push_back(item);
    read(held_tile, 5, VERSION_ABSOLUTE, 1, target);
    wait_registrations();
    wait_l2_quiet(16);
    for (int index = 0; index < 190; index++) read(delay_tile, index & 15, VERSION_ABSOLUTE, 1);
    while (tex_queue.size() != 0 || tex_req_valid) step();

    // pin every other tile, and leave the last misses filling
    for (int tile = first_tile; tile < delay_tile; tile++) register_only(tile, tile & 15);
    for (int tile = extra_first; tile < miss_first; tile++) register_only(tile, tile & 15);
    wait_registrations();
    wait_l2_quiet(16);
    l2.last_beat_hold = 1;
    for (int tile = miss_first; tile < miss_first + 7; tile++) read(tile, tile & 15, VERSION_WRITTEN, 0);
    while (tex_queue.size() != 0 || tex_req_valid) step();
    step(40);

    // wake the delay list, then the held read, and churn the free pool
    // The held read counts as older than its version, so the write guard would keep that write back for good.
    write_guard = 0;
    send_write(delay_tile, 3);
    send_write(held_tile, 5);
    for (int tile = first_tile; tile < delay_tile; tile++) send_write(tile, tile & 15);
    for (int tile = extra_first; tile < miss_first; tile++) send_write(tile, tile & 15);
    step(8);
    l2.last_beat_hold = 0;
    for (int tile = miss_first + 7; tile < miss_first + 37; tile++) read(tile, tile & 15, VERSION_WRITTEN, 0);
    wait_reads(6000);
    write_guard = 1;
    drain();
  endtask

  // The same hold for a slot above 53. Writers pin at most 54 slots here, so the read-only tiles in the slots from 52
  // up to the delay tile stay unpinned and clean, and the first misses replace them. Three slots are then free, as
  // above, and the held tile is again the only one that the block may replace once its write retires.
  task automatic hold_after_wake_high(int first_tile, int held_slot);
    int delay_tile = first_tile + held_slot - 1;
    int held_tile = first_tile + held_slot;
    int pinned_end = first_tile + 52;
    int miss_first = held_tile + 1;
    longint target;
    fragment_t item;

    // read-only tiles below the held slot
    for (int tile = first_tile; tile < delay_tile; tile++) read(tile, tile & 15, VERSION_WRITTEN, 0);
    wait_reads();
    drain(16);

    // delay tile, then the held tile with its read at the registration edge
    register_only(delay_tile, 3);
    wait_registrations();
    target = cycle + 8;
    item = fragment(held_tile, 5);
    item.no_write = 1;
    item.not_before = target;
    rast_queue.push_back(item);
    read(held_tile, 5, VERSION_ABSOLUTE, 1, target);
    wait_registrations();
    wait_l2_quiet(16);
    for (int index = 0; index < 190; index++) read(delay_tile, index & 15, VERSION_ABSOLUTE, 1);
    while (tex_queue.size() != 0 || tex_req_valid) step();

    // pin the tiles below slot 52, and leave the misses filling
    for (int tile = first_tile; tile < pinned_end; tile++) register_only(tile, tile & 15);
    wait_registrations();
    wait_l2_quiet(16);
    l2.last_beat_hold = 1;
    for (int tile = miss_first; tile < miss_first + 7; tile++) read(tile, tile & 15, VERSION_WRITTEN, 0);
    while (tex_queue.size() != 0 || tex_req_valid) step();
    step(40);

    // wake the delay list, then the held read, and churn the free pool
    write_guard = 0;
    send_write(delay_tile, 3);
    send_write(held_tile, 5);
    for (int tile = first_tile; tile < pinned_end; tile++) send_write(tile, tile & 15);
    step(8);
    l2.last_beat_hold = 0;
    for (int tile = miss_first + 7; tile < miss_first + 37; tile++) read(tile, tile & 15, VERSION_WRITTEN, 0);
    wait_reads(6000);
    write_guard = 1;
    drain();
  endtask

  task automatic test_fill_evict();
    profile_t value = default_profile();
    wait_open();

    // read holds of slots 47, 42 and 57, each from a clean start
    hold_after_wake(600, 47);
    core_reset(32);
    wait_open();
    hold_after_wake(700, 42);
    core_reset(32);
    wait_open();
    hold_after_wake_high(800, 57);
    core_reset(32);
    wait_open();

    // replacement of dirty tiles only, then pairs of read misses on more tiles than the slots
    dirty_replacement_wrap();
    paired_read_misses(1820, 96);
    allocation_sweep(1930);

    // reads around the last fill beat
    l2.latency_min = 4;
    l2.latency_max = 4;
    fill_sweep(1200, 1);
    fill_sweep(1220, 0);

    // every slot dirty, then evictions held by the L2 while new tiles are filled, until every slot has been replaced
    prepare_tiles(1240, 66);
    l2.evict_stall_cycles = 100;
    l2.evict_ready_percent = 20;
    l2.latency_min = 1;
    l2.latency_max = 3;
    for (int tile = 1320; tile < 1400; tile++) begin
      register(tile, rng.range(0, 15), 4'hF, 2);
      read(tile, rng.range(0, 15), VERSION_REGISTERED, 0);
    end
    for (int index = 0; index < 400; index++) begin
      step();
      if (l2.evict_started >= 0 && l2_evict_valid) begin
        read(int'(l2_evict_tile), rng.range(0, 15), VERSION_WRITTEN, 0);
        step(8);
      end
    end
    drain();
    l2.evict_stall_cycles = 0;
    l2.evict_ready_percent = 100;

    // slow fills with the writes already waiting
    l2.latency_min = 300;
    l2.latency_max = 400;
    for (int tile = 1400; tile < 1408; tile++) begin
      for (int quad = 0; quad < 4; quad++) register(tile, rng.range(0, 15), random_mask(), 0);
      read(tile, rng.range(0, 15), VERSION_REGISTERED, 0);
      read(tile, rng.range(0, 15), VERSION_REGISTERED, 2);
    end
    drain();

    // empty writes behind slow fills, read back at their own version
    for (int tile = 1408; tile < 1412; tile++) register(tile, tile & 15, 4'h0, 0);
    wait_registrations();
    for (int tile = 1408; tile < 1412; tile++) read(tile, tile & 15, VERSION_ABSOLUTE, 1);
    wait_reads(2000);
    drain();

    // mixed traffic with slow and bursty L2 and a flush in the middle
    l2.latency_min = 10;
    l2.latency_max = 200;
    l2.beat_gap_percent = 30;
    l2.request_ready_percent = 50;
    l2.evict_ready_percent = 50;
    value.tiles_base = 1500;
    value.tiles_span = 300;
    value.active = 20;
    value.visit = 24;
    value.far_percent = 10;
    start_profile(value);
    run_traffic(1500);
    fork
      flush_and_wait();
      run_traffic(1500);
    join
    l2.beat_gap_percent = 0;
    l2.request_ready_percent = 100;
    l2.evict_ready_percent = 100;
    l2.latency_min = 10;
    l2.latency_max = 30;
    final_checks();
  endtask

  // BANK SHARING
  // Read hits of long-committed versions take one bank in every cycle, while a trickle of writes, the fills of a few
  // new tiles and a flush need the same bank. Fewer than 59 tiles are allocated, so the read tiles stay resident.
  task automatic bank_saturation(int bank);
    profile_t value = default_profile();
    longint start = cycle;
    longint reads_start = reads_accepted;
    longint flush_start;
    longint flush_time;
    value.tiles_base = 1600;
    value.tiles_span = 16;
    value.active = 16;
    value.visit = 1000000;
    value.recent_percent = 0;
    value.far_percent = 0;
    value.wait_percent = 0;
    value.lag_min = 64;
    value.lag_max = 128;
    value.read_bank = bank;
    value.write_bank = bank;
    value.write_bank_share = 30;
    value.write_delay_min = 4;
    value.write_delay_max = 8;
    value.hit_base = 1600;
    value.hit_span = 16;
    start_profile(value);
    be_stall_worst = 0;
    l2.evict_longest = 0;
    l2.fill_longest = 0;
    tex_refused = 0;
    rast_gap = 80;
    fork
      begin
        run_traffic(1200);
        rast_gap = 0;
        reads_start = reads_accepted - reads_start;
        start = cycle - start;
      end
      begin
        for (int index = 0; index < 3; index++) begin
          step(100);
          register(1700 + 3 * bank + index, quad_on_bank((bank + 1) % 4), 4'hF, 80);
        end
        step(100);
        flush_start = cycle;
        flush_and_wait();
        flush_time = cycle - flush_start;
      end
    join
    $display("bank: read hits on bank %0d: %.3f reads a cycle, longest fill %0d, longest eviction %0d, flush %0d cycles, %s", bank,
             real'(reads_start) / real'(start), l2.fill_longest, l2.evict_longest, flush_time,
             $sformatf("worst backend stall %0d", be_stall_worst));
    if (l2.fill_longest > 100) fail($sformatf("a fill took %0d cycles under read hits on bank %0d", l2.fill_longest, bank));
    if (l2.evict_longest > 100) fail($sformatf("an eviction took %0d cycles under read hits on bank %0d", l2.evict_longest, bank));
    if (be_stall_worst > 24) fail($sformatf("a backend write waited %0d cycles under read hits on bank %0d", be_stall_worst, bank));
  endtask

  // Read hits take one bank in every cycle while a flush reads every dirty tile out, a burst of fills arrives and a
  // burst of writes waits for the same bank, so the aged requesters must take turns.
  task automatic bank_contention(int bank);
    longint writes_start;
    for (int tile = 1600; tile < 1616; tile++) register(tile, quad_on_bank((bank + 2) % 4), 4'hF, 1);
    drain();
    be_stall_worst = 0;
    writes_start = writes_accepted;
    fork
      begin
        repeat (600) begin
          step();
          while (tex_queue.size() < 6) read(1600 + rng.range(0, 15), quad_on_bank(bank), VERSION_WRITTEN, rng.range(64, 128));
        end
      end
      begin
        step(40);
        fork
          flush_and_wait();
          begin
            step(20);
            for (int index = 0; index < 6; index++) register(1720 + 6 * bank + index, quad_on_bank((bank + 1) % 4), 4'hF, 150);
            for (int index = 0; index < 16; index++) register(1600 + index, quad_on_bank(bank), 4'hF, 0);
          end
        join
      end
    join
    drain();
    $display("bank: flush and writes against read hits on bank %0d: worst backend stall %0d", bank, be_stall_worst);
    if (be_stall_worst > 24) fail($sformatf("a backend write waited %0d cycles behind eviction reads on bank %0d", be_stall_worst, bank));
  endtask

  task automatic test_bank();
    profile_t value;
    int evictions_start;
    wait_open();
    prepare_tiles(1600, 16, 8);
    l2.latency_min = 4;
    l2.latency_max = 12;
    for (int bank = 0; bank < 4; bank++) bank_saturation(bank);
    for (int bank = 0; bank < 4; bank++) bank_contention(bank);

    // each bank in turn carries every read and every write while tiles are filled and dirty ones evicted
    drain();
    prepare_tiles(1620, 50);
    for (int bank = 0; bank < 4; bank++) begin
      value = default_profile();
      value.tiles_base = 1680 + 90 * bank;
      value.tiles_span = 90;
      value.active = 12;
      value.visit = 16;
      value.read_bank = bank;
      value.write_bank = bank;
      value.recent_percent = 10;
      value.far_percent = 3;
      value.write_delay_min = 40;
      value.write_delay_max = 60;
      start_profile(value);
      be_stall_worst = 0;
      evictions_start = int'(l2.evictions_done);
      l2.evict_longest = 0;
      l2.fill_longest = 0;
      run_traffic(1200);
      $display("bank: bank %0d bound: %0d evictions, longest eviction %0d cycles, longest fill %0d, worst backend stall %0d", bank,
               l2.evictions_done - evictions_start, l2.evict_longest, l2.fill_longest, be_stall_worst);
      if (l2.evictions_done == evictions_start) fail($sformatf("no eviction happened under reads of bank %0d", bank));
      if (l2.evict_longest > 120) fail($sformatf("an eviction took %0d cycles under reads of bank %0d", l2.evict_longest, bank));
      if (l2.fill_longest > 160) fail($sformatf("a fill took %0d cycles under reads of bank %0d", l2.fill_longest, bank));
    end
    final_checks();
  endtask

  // PORT ERRORS
  task automatic errors_quiet_traffic(int base);
    for (int index = 0; index < 24; index++) register(base + (index % 6), rng.range(0, 15), random_mask(), rng.range(1, 6));
    for (int index = 0; index < 24; index++) read(base + (index % 6), rng.range(0, 15), VERSION_WRITTEN, rng.range(0, 2));
    drain();
  endtask

  // Registers and writes each tile of a group in turn until every one has the given number of writes, then gives
  // each a write with nothing registered followed by a registered one.
  task automatic long_histories(int first, int count, int writes);
    for (int pass = 0; pass < writes; pass++) begin
      for (int tile = first; tile < first + count; tile++) register(tile, pass & 15, (pass % 3 == 0) ? 4'h0 : 4'hF, 2);
      while (rast_queue.size() > 64) step();
    end
    drain();
    for (int tile = first; tile < first + count; tile++) orphan_then_registered(tile);
    drain();
  endtask

  task automatic orphan_then_registered(int tile);
    send_write(tile, tile & 15, model.next_write_seq(tile));
    while (be_queue.size() != 0 || be_valid) step();
    register(tile, (tile + 1) & 15, 4'hF, 2);
    wait_registrations();
  endtask

  // A read near 511 behind the newest write of a tile that is being filled, then writes that land after the fill. The
  // retires between the fill completion and the replay can move the read into the error band, so either outcome
  // must be accepted. The write guard of the requester is lifted for this, because it would hold these writes.
  task automatic window_replay(int tile, int behind);
    logic [31:0] error;
    longint start;
    for (int other = 1820; other < 1948; other++) register(other, other & 15, 4'hF, 2);
    drain();

    // slow fill of the tile, with its writes registered
    l2.latency_min = 200;
    l2.latency_max = 200;
    for (int index = 0; index < 24; index++) register_only(tile, index & 15);
    wait_registrations();
    start = cycle;
    while (!l2.filling[tile] && cycle - start < 100) step();
    if (!l2.filling[tile]) fail($sformatf("tile %0d is still resident, so its fill cannot be raced", tile));

    // the read, then its writes past the window
    read(tile, 7, VERSION_WRITTEN, behind);
    while (tex_queue.size() != 0 || tex_req_valid) step();
    write_guard = 0;
    for (int index = 0; index < 24; index++) send_write(tile, index & 15);
    wait_reads();
    drain();
    write_guard = 1;
    l2.latency_min = 10;
    l2.latency_max = 30;

    while (!model.errors_settled(cycle, 40)) step();
    reg_read(8'h04, error);
    if (error[4]) $display("errors: a read %0d behind at acceptance of a filling tile recorded TEX_WINDOW", behind);
    else $display("errors: a read %0d behind at acceptance of a filling tile returned without TEX_WINDOW", behind);
    reg_write_word(8'h04, 32'h10);
  endtask

  task automatic test_errors();
    int window_behind [] = '{511, 510, 509, 508, 400, 1, 0};
    int tile;
    int seq;
    logic [31:0] info;
    longint reads_mark;
    longint writes_mark;
    longint registrations_mark;
    wait_open();
    prepare_tiles(1900, 4);
    settle();
    clear_counters();
    reads_mark = reads_accepted;
    writes_mark = writes_accepted;
    registrations_mark = registrations_accepted;
    check_errors(5'b0, 32'h0);

    // reserved bits, applied all the same
    tile = 1900;
    seq = model.next_registration_seq(tile);
    register_only(tile, 3, 0, 11'h400);
    wait_registrations();
    check_errors(5'b00001, info_word(0, seq, tile));
    send_write(tile, 3, seq);
    errors_quiet_traffic(1904);
    check_errors(5'b00001, info_word(0, seq, tile));
    reg_write_word(8'h04, 32'h1F);
    check_errors(5'b0, info_word(0, seq, tile));

    // wrong registration sequence, applied as the right one
    tile = 1901;
    seq = (model.next_registration_seq(tile) + 5) % SEQ_MOD;
    register_only(tile, 4, 5);
    wait_registrations();
    send_write(tile, 4);
    drain();
    check_errors(5'b00010, info_word(1, seq, tile));

    // both at once: ERROR_INFO keeps the first error and takes the lower bit
    reg_write_word(8'h04, 32'h2);
    tile = 1902;
    seq = (model.next_registration_seq(tile) + 9) % SEQ_MOD;
    register_only(tile, 5, 9, 11'h001);
    wait_registrations();
    send_write(tile, 5);
    drain();
    check_errors(5'b00011, info_word(0, seq, tile));
    reg_write_word(8'h04, 32'h1);
    check_errors(5'b00010, info_word(0, seq, tile));
    reg_write_word(8'h04, 32'h2);

    // wrong write sequence while a registration is outstanding, applied as expected
    tile = 1903;
    register_only(tile, 6);
    wait_registrations();
    seq = (model.next_write_seq(tile) + 3) % SEQ_MOD;
    send_write(tile, 6, seq);
    drain();
    check_errors(5'b00100, info_word(2, seq, tile));
    read(tile, 6, VERSION_WRITTEN, 0);
    wait_reads();
    reg_write_word(8'h04, 32'h4);

    // writes with nothing registered, to a resident and to an absent tile
    seq = model.next_write_seq(1900);
    send_write(1900, 7, seq);
    drain();
    check_errors(5'b01000, info_word(3, seq, 1900));
    send_write(1990, 7, 5);
    drain();
    check_errors(5'b01000, info_word(3, seq, 1900));
    errors_quiet_traffic(1904);
    check_errors(5'b01000, info_word(3, seq, 1900));
    reg_write_word(8'h04, 32'h8);

    // a write with nothing of its own registered takes the place of a registered one, which is then dropped
    tile = 1903;
    register_only(tile, 10);
    wait_registrations();
    read(tile, 10, VERSION_REGISTERED, 0);
    step(100);
    if (reads_out_for(tile, -1) != 1) fail("a read of a registered, unwritten version returned early");
    seq = model.next_write_seq(tile);
    send_write(tile, 10, seq);
    wait_reads();
    send_write(tile, 10, seq);
    drain();
    check_errors(5'b01000, info_word(3, seq, tile));
    reg_write_word(8'h04, 32'h8);

    // read of a version beyond every registration, served from the committed count
    settle();
    tile = 1901;
    seq = (model.next_registration_seq(tile) + 20) % SEQ_MOD;
    read(tile, 4, VERSION_ABSOLUTE, seq);
    wait_reads();
    check_errors(5'b10000, info_word(4, seq, tile));
    tile = 1991;
    read(tile, 2, VERSION_ABSOLUTE, 100);
    wait_reads();
    check_errors(5'b10000, info_word(4, seq, 1901));
    reg_write_word(8'h04, 32'h10);
    check_errors(5'b0, info_word(4, seq, 1901));

    // duplicate write sequence back to back while the first write is unretired
    tile = 1902;
    register_only(tile, 8);
    register_only(tile, 9);
    wait_registrations();
    seq = model.next_write_seq(tile);
    send_write(tile, 8, seq, 4'hF, cycle + 4);
    send_write(tile, 9, seq, 4'hF, cycle + 4);
    drain();
    read(tile, 9, VERSION_WRITTEN, 0);
    wait_reads();
    check_errors(5'b00100, info_word(2, seq, tile));
    reg_write_word(8'h04, 32'h4);

    // wrong write sequence in the cycle after the registration that allocates the tile
    tile = 1992;
    begin
      fragment_t item = fragment(tile, 3, 4'hF, 0);
      item.write_mode = WRITE_WRONG;
      rast_queue.push_back(item);
    end
    drain();
    check_errors(5'b00100, info_word(2, 8, tile));
    read(tile, 3, VERSION_WRITTEN, 0);
    wait_reads();
    reg_write_word(8'h04, 32'h4);

    // correct writes back to back on one tile
    for (int index = 0; index < 8; index++) register(tile, index, 4'hF, 0);
    drain();
    check_errors(5'b0);

    // the same wrong registration sequence twice in a row
    tile = 1903;
    seq = model.next_registration_seq(tile);
    register_only(tile, 10);
    register_only(tile, 11, -1);
    wait_registrations();
    send_write(tile, 10);
    send_write(tile, 11);
    drain();
    check_errors(5'b00010, info_word(1, seq, tile));
    reg_write_word(8'h04, 32'h2);

    // wrong registration sequence, then its write with the number the rasterizer sent
    tile = 1900;
    seq = (model.next_registration_seq(tile) + 2) % SEQ_MOD;
    begin
      fragment_t item = fragment(tile, 12);
      item.seq_offset = 2;
      item.write_mode = WRITE_SENT;
      rast_queue.push_back(item);
    end
    drain();
    check_errors(5'b00110, info_word(1, seq, tile));
    if (model.pending_floor(tile) != 0) fail("the write after a wrong registration left its tile pending");
    reg_write_word(8'h04, 32'h6);

    // a discarded quad commits its version
    tile = 1901;
    register(tile, 13, 4'h0, 20);
    wait_registrations();
    read(tile, 13, VERSION_REGISTERED, 0);
    wait_reads();
    drain();
    check_errors(5'b0);

    // versions at the edges of the ready window
    tile = 1995;
    for (int index = 0; index < 520; index++) register(tile, index & 15, random_mask(), 2);
    settle();
    foreach (window_behind[index]) read(tile, index & 15, VERSION_WRITTEN, window_behind[index]);
    wait_reads();
    check_errors(5'b0);
    for (int index = 0; index < 3; index++) register_only(tile, index);
    wait_registrations();
    for (int ahead = 1; ahead <= 3; ahead++) read(tile, ahead, VERSION_WRITTEN, -ahead);
    read(tile, 4, VERSION_WRITTEN, -4);
    read(tile, 5, VERSION_WRITTEN, -512);
    read(tile, 6, VERSION_WRITTEN, -513);
    wait_l2_quiet();
    step(200);
    if (model.outstanding != 3) fail($sformatf("%0d reads out at the pending edge, expected the 3 that wait", model.outstanding));
    for (int index = 0; index < 3; index++) send_write(tile, index);
    wait_reads();
    drain();
    check_errors(5'b10000, info_word(4, (520 + 4) % SEQ_MOD, tile));
    reg_write_word(8'h04, 32'h10);

    // tiles in every slot taken past version 128, each registration and write checked against the count, then a
    // dropped write on each while it is resident and a proper one that must not be dropped
    long_histories(1700, 40, 136);
    long_histories(1740, 40, 136);
    for (int tile = 1780; tile < TILES; tile++) if (model.touched[tile]) orphan_then_registered(tile);
    drain();
    check_errors(5'b01000);
    reg_write_word(8'h04, 32'h8);
    window_replay(1995, 500);
    window_replay(1995, 511);

    // counts after the errors
    settle();
    expect_counter(8'h08, reads_accepted - reads_mark, "READS");
    expect_counter(8'h09, writes_accepted - writes_mark, "WRITES");
    expect_counter(8'h0A, registrations_accepted - registrations_mark, "REGISTRATIONS");
    errors_quiet_traffic(1904);
    final_checks();
  endtask

  // REGISTER PORT
  task automatic test_regport();
    logic [31:0] value;
    int listed [] = '{0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 13, 14};
    profile_t traffic = default_profile();
    longint requests_mark;
    wait_open();
    traffic.tiles_base = 100;
    traffic.tiles_span = 400;
    start_profile(traffic);
    tex_gap = 20;
    rast_gap = 20;
    fork
      run_traffic(6000);
      begin
        for (int round = 0; round < 3; round++) begin
          for (int address = 0; address < 16; address++) reg_read(8'(address), value);
          reg_read(8'(rng.range(16, 255)), value);
        end
        reg_write_word(8'h00, 32'h0);
        reg_write_word(8'h01, 32'h0);
        reg_write_word(8'h03, 32'hFFFF_FFFF);
        reg_write_word(8'h05, 32'hFFFF_FFFF);
        reg_write_word(8'h07, 32'hFFFF_FFFF);
        reg_write_word(8'hA5, 32'hFFFF_FFFF);
        reg_write_word(8'h02, 32'hFFFF_FFFE);
        for (int address = 0; address < 8; address++) reg_read(8'(address), value);
        reg_read(8'hA5, value);

        // every upper address bit, on top of each listed register
        for (int high = 4; high < 8; high++) begin
          foreach (listed[index]) reg_read(8'(listed[index] | (1 << high)), value);
          reg_write_word(8'(8'h02 | (1 << high)), 32'h1);
          reg_write_word(8'(8'h04 | (1 << high)), 32'h1F);
          reg_write_word(8'(8'h09 | (1 << high)), 32'h0);
          reg_read(8'h03, value);
          reg_read(8'h09, value);
        end
        for (int round = 0; round < 4; round++) begin
          reg_write_word(8'(8 + rng.range(0, 6)), rng.next());
          for (int address = 8; address < 15; address++) reg_read(8'(address), value);
        end
        flush_and_wait();
        reg_write_word(8'h02, 32'h1);
        reg_write_word(8'h02, 32'h1);
        flush_and_wait();
        for (int address = 0; address < 16; address++) reg_read(8'(address), value);
      end
    join

    // quiet flush, then a second one with nothing dirty, and the flushed tiles stay resident
    run_traffic(300);
    settle();
    begin
      int flushed [$];
      logic [31:0] status;
      reg_write_word(8'h02, 32'h1);
      flushed = flush_tiles;
      if (flushed.size() == 0) fail("no dirty tile to flush after the traffic");
      do reg_read(8'h03, status); while (status[1]);
      model.check_l2_current();
      requests_mark = l2.requests;
      flush_and_wait();
      foreach (flushed[index]) read(flushed[index], rng.range(0, 15));
      wait_reads();
    end
    if (l2.requests != requests_mark) fail("a flushed tile was filled again, so the flush did not leave it resident");

    // writes to the tile being written back during a flush, which the final flush must carry
    for (int tile = 520; tile < 528; tile++) register(tile, tile & 15, 4'hF, 2);
    drain();
    requests_mark = l2.requests;
    fork
      flush_and_wait();
      begin
        int hits = 0;
        repeat (300) begin
          step();
          if (l2_evict_valid && hits < 6) begin
            register(int'(l2_evict_tile), rng.range(0, 15), 4'hF, 0);
            hits++;
            step(12);
          end
        end
        if (hits == 0) fail("no eviction beat was seen during the flush");
      end
    join
    drain();
    for (int tile = 520; tile < 528; tile++) read(tile, rng.range(0, 15));
    wait_reads();
    if (l2.requests != requests_mark) fail("a tile written during a flush was filled again");
    final_checks();
  endtask

  // RESETS
  task automatic test_resets();
    profile_t traffic = default_profile();
    logic [31:0] value;
    longint registrations_mark;
    wait_open();
    traffic.tiles_base = 200;
    traffic.tiles_span = 300;
    start_profile(traffic);

    // core reset alone in mid-traffic, traffic offered from the first cycle after it
    run_traffic(1500);
    fork
      core_reset(32);
      begin
        step(5);
        reg_read(8'h08, value);
      end
    join
    registrations_mark = registrations_accepted;
    register(210, 1, 4'hF, 2);
    read(210, 1, VERSION_WRITTEN, 0);
    while (registrations_accepted == registrations_mark) step();
    if (last_registration_accept < core_release_edge + 130 || last_registration_accept > core_release_edge + 140) begin
      fail($sformatf("the first registration after the core reset was taken at edge q+%0d", last_registration_accept - core_release_edge));
    end
    drain();
    check_errors(5'b0, 32'h0);
    expect_counter(8'h0A, registrations_accepted - registrations_mark, "REGISTRATIONS");
    run_traffic(1000);

    // register-port reset alone in mid-traffic, with a request from the first edge after it
    fork
      run_traffic(600);
      begin
        fork
          reg_read(8'h09, value);
          begin
            repeat (3) @(negedge reg_clk);
            register_reset(4);
          end
          begin
            // raised while the reset is still low, so the requester takes it at the first edge after
            wait (!reg_rst_n);
            @(negedge reg_clk);
            while (!reg_done) @(negedge reg_clk);
            reg_pending.write = 0;
            reg_pending.addr = 8'h00;
            reg_pending.data = 0;
            reg_pending.check = 1;
            reg_done = 0;
            reg_start = 1;
            while (!reg_done) @(negedge reg_clk);
          end
        join
        reg_read(8'h01, value);
      end
    join

    // both resets at their minimum lengths together
    fork
      core_reset(32);
      register_reset(4);
    join
    wait_open();
    run_traffic(800);

    // each reset in each cycle of a register access
    drain();
    reset_sweep();

    // a request moved after its acknowledge, with a core reset in each cycle of the access
    moved_request_sweep();

    start_profile(traffic);
    run_traffic(500);
    final_checks();
  endtask

  // A write of 1 to ERROR with a core reset started at every offset from its request. Once the requester has seen
  // reg_ack it moves the fields to a write of 1 to CONTROL, as it may. The block may apply the access again after the
  // reset, but only as it was made, so STATUS read at once after it shows no flush.
  task automatic moved_request_sweep();
    logic [31:0] value;
    longint start = cycle;
    int length;

    reg_write_word(8'h04, 32'h1F);
    length = int'(cycle - start);
    reg_move = 1;
    reg_move_addr = 8'h02;
    reg_move_data = 32'h1;
    for (int offset = 0; offset <= length; offset++) begin
      fork
        reg_write_word(8'h04, 32'h1F);
        begin
          @(negedge reg_clk);
          @(posedge reg_clk);
          step(offset);
          core_reset(32);
        end
      join
      reg_read(8'h03, value);
      wait_open();
    end
    reg_move = 0;
  endtask

  // A register access with a reset started at every offset from its request, core cycles for the core reset and
  // reg_clk cycles for the register-port reset, over the whole access and a little beyond.
  task automatic reset_sweep();
    logic [31:0] value;
    longint core_start;
    longint reg_start_edge;
    int core_length;
    int reg_length;

    // length of one access
    core_start = cycle;
    reg_start_edge = reg_cycle;
    reg_read(8'h0A, value);
    core_length = int'(cycle - core_start);
    reg_length = int'(reg_cycle - reg_start_edge);
    $display("resets: a register access takes %0d core cycles, %0d reg_clk cycles", core_length, reg_length);

    for (int offset = 0; offset <= core_length + 4; offset++) begin
      fork
        if (offset % 2 == 1) reg_write_word(8'h0B, 32'h0);
        else reg_read(8'h0A, value);
        begin
          @(negedge reg_clk);
          @(posedge reg_clk);
          step(offset);
          core_reset(32);
        end
      join
      wait_open();
      register(1800 + offset, 0, 4'hF, 1);
      drain(8);
    end
    for (int offset = 0; offset <= reg_length + 2; offset++) begin
      fork
        if (offset % 2 == 0) reg_read(8'h00, value);
        else reg_write_word(8'h0C, 32'h0);
        begin
          @(negedge reg_clk);
          repeat (offset) @(negedge reg_clk);
          register_reset(4);
        end
      join
      reg_read(8'h01, value);
      register(1900 + offset, 0, 4'hF, 1);
      drain(8);
    end
  endtask

  // RANDOM MIX
  task automatic test_random();
    profile_t value = default_profile();
    logic [31:0] status;
    wait_open();
    l2.latency_min = rng.range(4, 40);
    l2.latency_max = l2.latency_min + rng.range(0, 200);
    l2.beat_gap_percent = rng.range(0, 40);
    l2.request_ready_percent = rng.range(40, 100);
    l2.evict_ready_percent = rng.range(30, 100);
    for (int phase = 0; phase < 4; phase++) begin
      value.tiles_base = rng.range(0, 1900);
      value.tiles_span = rng.range(20, 148);
      value.active = rng.range(2, 40);
      value.visit = rng.range(4, 64);
      value.burst_max = rng.range(1, 8);
      value.write_delay_min = rng.range(0, 40);
      value.write_delay_max = value.write_delay_min + rng.range(0, 150);
      value.wait_percent = rng.range(0, 40);
      value.recent_percent = rng.range(0, 30);
      value.far_percent = rng.range(0, 20);
      value.lag_max = rng.range(0, 30);
      value.read_bank = rng.chance(20) ? rng.range(0, 3) : -1;
      value.write_bank = rng.chance(10) ? rng.range(0, 3) : -1;
      value.discard_percent = rng.range(0, 30);
      value.partial_percent = rng.range(0, 60);
      rast_gap = rng.range(0, 50);
      tex_gap = rng.range(0, 50);
      be_gap = rng.range(0, 30);
      start_profile(value);
      fork
        run_traffic(1500);
        if (rng.chance(50)) flush_and_wait();
        else reg_read(8'h03, status);
      join
    end
    rast_gap = 0;
    tex_gap = 0;
    be_gap = 0;
    final_checks();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":   begin watchdog_cycles = 60000;  test_workload();   end
      "latency":    begin watchdog_cycles = 30000;  test_latency();    end
      "stalls":     begin watchdog_cycles = 60000;  test_stalls();     end
      "overflow":   begin watchdog_cycles = 60000;  test_overflow();   end
      "fill_evict": begin watchdog_cycles = 80000;  test_fill_evict(); end
      "bank":       begin watchdog_cycles = 60000;  test_bank();       end
      "errors":     begin watchdog_cycles = 60000;  test_errors();     end
      "regport":    begin watchdog_cycles = 80000;  test_regport();    end
      "resets":     begin watchdog_cycles = 120000; test_resets();     end
      "random":     begin watchdog_cycles = 80000;  test_random();     end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // RUN CONTROL
  initial begin
    real high_ns;
    real reg_phase_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    rng = new(longint'(seed_value) * 64'd1000003 + longint'(test_name.len()) * 64'd7919 + longint'(test_name.getc(0)));
    model = new(longint'(seed_value) * 64'd2654435761);
    l2.model = model;
    l2.rng = new(rng.next());
    protocol.model = model;
    reset_ids();

    high_ns = real'(int'(period_ns * 500.0 + 0.5)) / 1000.0;
    reg_phase_ns = real'(rng.range(0, 9999)) / 1000.0;
    fork
      forever begin
        #(period_ns - high_ns) clk = 1;
        #(high_ns) clk = 0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0) reg_clk = 1;
          #(reg_period_ns / 2.0) reg_clk = 0;
        end
      end
    join_none

    // both resets at their minimum length from the start state, with assertions held off until they have acted
    $assertoff;
    fork
      begin
        repeat (32) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1;
      end
    join
    repeat (3) @(posedge clk);
    $asserton;

    started = 1;
    run_test();
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (started);
    while (cycle < watchdog_cycles) step(1000);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
  end

  // A failing run stops shortly after its first mismatch.
  initial begin
    wait (started);
    while (model.failures == 0) step(10);
    step(20);
    finish_run();
  end

  function void finish_run();
    if (finished) return;
    finished = 1;
    if (model.failures == 0) begin
      $display("run %s finished at cycle %0d: %0d reads, %0d writes, %0d registrations, %0d fills, %0d evictions",
               test_name, cycle, reads_accepted, writes_accepted, registrations_accepted, l2.requests, l2.evictions_done);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, model.failures);
    end
    $finish;
  endfunction

endmodule
