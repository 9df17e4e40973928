`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam real REG_CLK_LAG = 0.37;
  localparam int  CLEAR_TIMEOUT = 512;       // core edges from the release to the first ready
  localparam int  EVENT_TIMEOUT = 400;       // core edges for a transfer or an eviction
  localparam int  REG_TIMEOUT = 64;          // reg_clk edges for one register access
  localparam int  TAIL = 64;                 // core edges checked after the traffic
  localparam int  REPORTED = 10;             // unknowns printed in full

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;

  // SETTINGS
  int core_reset_cycles = 0;
  int reg_reset_cycles = 0;
  int seed = 1;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(REG_CLK_LAG);
    forever #(REG_CLK_PERIOD / 2) reg_clk = !reg_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         rast_valid = 1'b0;
  logic [31:0]  rast_data = '0;
  logic         be_valid = 1'b0;
  logic [10:0]  be_tile = '0;
  logic [3:0]   be_quad = '0;
  logic [9:0]   be_seq = '0;
  logic [3:0]   be_mask = '0;
  logic [127:0] be_data = '0;
  logic         tex_req_valid = 1'b0;
  logic [7:0]   tex_req_id = '0;
  logic [10:0]  tex_req_tile = '0;
  logic [3:0]   tex_req_quad = '0;
  logic [9:0]   tex_req_version = '0;
  logic         l2_req_ready = 1'b1;
  logic         l2_fill_valid = 1'b0;
  logic [255:0] l2_fill_data = '0;
  logic         l2_evict_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire  [15:0]  scan_out;
  wire          rast_ready;
  wire          be_ready;
  wire          tex_req_ready;
  wire          tex_rsp_valid;
  wire  [7:0]   tex_rsp_id;
  wire  [127:0] tex_rsp_data;
  wire          l2_req_valid;
  wire  [10:0]  l2_req_tile;
  wire          l2_fill_ready;
  wire          l2_evict_valid;
  wire  [10:0]  l2_evict_tile;
  wire  [255:0] l2_evict_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  dsfb u_dsfb (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .rast_valid      (rast_valid),
    .rast_ready      (rast_ready),
    .rast_data       (rast_data),
    .be_valid        (be_valid),
    .be_ready        (be_ready),
    .be_tile         (be_tile),
    .be_quad         (be_quad),
    .be_seq          (be_seq),
    .be_mask         (be_mask),
    .be_data         (be_data),
    .tex_req_valid   (tex_req_valid),
    .tex_req_ready   (tex_req_ready),
    .tex_req_id      (tex_req_id),
    .tex_req_tile    (tex_req_tile),
    .tex_req_quad    (tex_req_quad),
    .tex_req_version (tex_req_version),
    .tex_rsp_valid   (tex_rsp_valid),
    .tex_rsp_id      (tex_rsp_id),
    .tex_rsp_data    (tex_rsp_data),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_tile     (l2_req_tile),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_data    (l2_fill_data),
    .l2_evict_valid  (l2_evict_valid),
    .l2_evict_ready  (l2_evict_ready),
    .l2_evict_tile   (l2_evict_tile),
    .l2_evict_data   (l2_evict_data),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  // EDGE COUNTS
  // Edge 0 of each clock is the first to sample its reset low, so the logic
  // has been reset after edge 2. Outputs are read at the rising edge, before
  // the design updates them, so edge n checks the values that edge n - 1 left,
  // from edge 3 on.
  int  core_edge = -1;
  int  reg_edge = -1;
  int  core_release = -1;                     // first core edge that samples rst_n high
  bit  reg_reading = 1'b0;

  // UNKNOWN OUTPUTS
  int unknowns = 0;
  int core_cycles_checked = 0;
  int reg_cycles_checked = 0;
  int tex_rsp_checked = 0;
  int l2_req_checked = 0;
  int l2_evict_checked = 0;
  int reg_rdata_checked = 0;

  function automatic string core_time(int edge_number);
    if (core_release < 0) return $sformatf("core edge %0d, in reset", edge_number);
    if (edge_number < core_release) return $sformatf("core edge q-%0d", core_release - edge_number);
    return $sformatf("core edge q+%0d", edge_number - core_release);
  endfunction

  int    unknown_cycles [string];
  string first_unknown [string];

  function automatic void unknown(string name, logic [255:0] value, string where);
    unknowns++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = where;
    end
    unknown_cycles[name]++;
    if (unknowns <= REPORTED) $error("%s is unknown (%h) after %s", name, value, where);
  endfunction

  always @(posedge clk) begin
    core_edge++;
    if (core_edge >= 3) begin
      automatic string where = core_time(core_edge - 1);
      core_cycles_checked++;
      if ($isunknown(rast_ready)) unknown("rast_ready", rast_ready, where);
      if ($isunknown(be_ready)) unknown("be_ready", be_ready, where);
      if ($isunknown(tex_req_ready)) unknown("tex_req_ready", tex_req_ready, where);
      if ($isunknown(tex_rsp_valid)) unknown("tex_rsp_valid", tex_rsp_valid, where);
      if ($isunknown(l2_req_valid)) unknown("l2_req_valid", l2_req_valid, where);
      if ($isunknown(l2_fill_ready)) unknown("l2_fill_ready", l2_fill_ready, where);
      if ($isunknown(l2_evict_valid)) unknown("l2_evict_valid", l2_evict_valid, where);
      if (tex_rsp_valid === 1'b1) begin
        tex_rsp_checked++;
        if ($isunknown(tex_rsp_id)) unknown("tex_rsp_id", tex_rsp_id, where);
        if ($isunknown(tex_rsp_data)) unknown("tex_rsp_data", tex_rsp_data, where);
      end
      if (l2_req_valid === 1'b1) begin
        l2_req_checked++;
        if ($isunknown(l2_req_tile)) unknown("l2_req_tile", l2_req_tile, where);
      end
      if (l2_evict_valid === 1'b1) begin
        l2_evict_checked++;
        if ($isunknown(l2_evict_tile)) unknown("l2_evict_tile", l2_evict_tile, where);
        if ($isunknown(l2_evict_data)) unknown("l2_evict_data", l2_evict_data, where);
      end
    end
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    if (reg_edge >= 3) begin
      automatic string where = $sformatf("reg_clk edge %0d", reg_edge - 1);
      reg_cycles_checked++;
      if ($isunknown(reg_ack)) unknown("reg_ack", reg_ack, where);
      if (reg_ack === 1'b1 && reg_reading) begin
        reg_rdata_checked++;
        if ($isunknown(reg_rdata)) unknown("reg_rdata", reg_rdata, where);
      end
    end
  end

  // L2
  // Requests are always taken, and every fill is sent back as soon as it can
  // be, eight beats of known data.
  logic [10:0] fill_tiles [$];
  int          evict_beats = 0;

  always @(posedge clk) begin
    if (l2_req_valid === 1'b1 && l2_req_ready) fill_tiles.push_back(l2_req_tile);
    if (l2_evict_valid === 1'b1 && l2_evict_ready) evict_beats++;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (fill_tiles.size() != 0) begin
        for (int beat = 0; beat < 8; beat++) begin
          l2_fill_valid = 1'b1;
          l2_fill_data = {8{$urandom}};
          do @(posedge clk); while (l2_fill_ready !== 1'b1);
          @(negedge clk);
        end
        l2_fill_valid = 1'b0;
        void'(fill_tiles.pop_front());
      end
    end
  end

  // STIMULUS HELPERS
  // Inputs change at falling edges and transfers are taken at rising edges.
  string failure = "";

  task automatic fail_run(string message);
    if (failure == "") failure = message;
    $error("%s", message);
  endtask

  typedef enum {TEXTURE_READ, REGISTRATION, BACKEND_WRITE} transfer_t;

  function automatic logic ready_of(transfer_t port);
    case (port)
      TEXTURE_READ: return tex_req_ready;
      REGISTRATION: return rast_ready;
      default:      return be_ready;
    endcase
  endfunction

  task automatic offer(transfer_t port, logic valid);
    case (port)
      TEXTURE_READ: tex_req_valid = valid;
      REGISTRATION: rast_valid = valid;
      default:      be_valid = valid;
    endcase
  endtask

  task automatic core_transfer(transfer_t port);
    int waited = 0;
    offer(port, 1'b1);
    do begin
      @(posedge clk);
      waited++;
    end while (ready_of(port) !== 1'b1 && waited < EVENT_TIMEOUT);
    @(negedge clk);
    offer(port, 1'b0);
    if (waited >= EVENT_TIMEOUT) fail_run($sformatf("%s was not taken in %0d cycles", port.name(), EVENT_TIMEOUT));
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_reading = !write;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    reg_reading = 1'b0;
    if (waited >= REG_TIMEOUT) fail_run($sformatf("register access to 0x%h not done in %0d reg_clk cycles",
                                                  address, REG_TIMEOUT));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // RESETS
  // Both are asserted from time zero, with every flop and memory unknown, and
  // held for their minimum lengths.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    wait (core_reset_cycles > 0 && core_edge == core_reset_cycles - 1);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = core_reset_cycles;
  end

  initial begin
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    wait (reg_reset_cycles > 0 && reg_edge == reg_reset_cycles - 1);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // SEQUENCE
  initial begin
    logic [31:0] read_data;
    logic [10:0] tile;
    logic [3:0]  quad;
    int          waited;

    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles) ||
        !$value$plusargs("reg_reset_cycles=%d", reg_reset_cycles) ||
        core_reset_cycles < 1 || reg_reset_cycles < 1) begin
      $error("+core_reset_cycles and +reg_reset_cycles must give the minimum reset lengths");
      $display("UNKNOWNS FAIL: no reset lengths");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tile = 11'($urandom);
    quad = 4'($urandom);

    // Register read while the core is still in reset or clearing
    wait (reg_rst_n === 1'b1);
    register_access(1'b0, ADDR_ID, '0, read_data);

    // Version-table clear
    wait (core_release >= 0);
    waited = 0;
    while (!(rast_ready === 1'b1 && be_ready === 1'b1 && tex_req_ready === 1'b1) && waited < CLEAR_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= CLEAR_TIMEOUT) fail_run($sformatf("the ports were not ready %0d cycles after rst_n", CLEAR_TIMEOUT));

    // Read miss, fill and return
    if (failure == "") begin
      @(negedge clk);
      tex_req_id = 8'($urandom);
      tex_req_tile = tile;
      tex_req_quad = quad;
      tex_req_version = '0;
      core_transfer(TEXTURE_READ);
      waited = 0;
      while (tex_rsp_checked == 0 && waited < EVENT_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      if (tex_rsp_checked == 0) fail_run("the texture read did not return");
    end

    // Registration and backend write of one quad
    if (failure == "") begin
      rast_data = {11'd0, 10'd1, tile};
      core_transfer(REGISTRATION);
      be_tile = tile;
      be_quad = quad + 4'd1;
      be_seq = 10'd1;
      be_mask = 4'hF;
      be_data = {4{$urandom}};
      core_transfer(BACKEND_WRITE);
    end

    // Flush of the dirty tile
    if (failure == "") begin
      register_access(1'b1, ADDR_CONTROL, 32'd1, read_data);
      waited = 0;
      while (evict_beats < 8 && waited < EVENT_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      if (evict_beats < 8) fail_run($sformatf("the flush gave %0d of 8 eviction beats", evict_beats));
      register_access(1'b0, ADDR_STATUS, '0, read_data);
    end

    wait_core(TAIL);

    // VERDICT
    $display("checked %0d core and %0d reg_clk cycles from edge 2 of each reset on", core_cycles_checked,
             reg_cycles_checked);
    $display("checked under valid: tex_rsp %0d, l2_req %0d, l2_evict %0d, reg_rdata %0d cycles", tex_rsp_checked,
             l2_req_checked, l2_evict_checked, reg_rdata_checked);
    foreach (unknown_cycles[name]) begin
      $display("unknown %s in %0d cycles, first after %s", name, unknown_cycles[name], first_unknown[name]);
    end
    if (unknowns != 0) begin
      $display("UNKNOWNS FAIL: %0d unknown output values after reset", unknowns);
    end else if (failure != "") begin
      $display("UNKNOWNS FAIL: %s", failure);
    end else begin
      $display("UNKNOWNS PASS: none after rst_n (%0d clk cycles) and reg_rst_n (%0d reg_clk cycles)",
               core_reset_cycles, reg_reset_cycles);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(REG_CLK_PERIOD * 400);
    $error("the run did not end in %0d reg_clk periods", 400);
    $display("UNKNOWNS FAIL: time-out");
    $finish;
  end

endmodule
