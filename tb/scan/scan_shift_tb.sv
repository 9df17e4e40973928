`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;   // both clocks in the shift mode
  localparam real REG_CLK_LAG = 3.0;
  localparam int  WINDOW = 256;    // bits checked past the longest chain

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + WINDOW;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #(PERIOD / 2) clk = !clk;

  // reg_clk is kept apart from clk, as the two are asynchronous.
  initial begin
    #(REG_CLK_LAG);
    forever #(PERIOD / 2) reg_clk = !reg_clk;
  end

  // DESIGN
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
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
    .rst_n           (1'b1),
    .reg_clk         (reg_clk),
    .reg_rst_n       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rast_valid      (1'b0),
    .rast_ready      (rast_ready),
    .rast_data       (32'd0),
    .be_valid        (1'b0),
    .be_ready        (be_ready),
    .be_tile         (11'd0),
    .be_quad         (4'd0),
    .be_seq          (10'd0),
    .be_mask         (4'd0),
    .be_data         (128'd0),
    .tex_req_valid   (1'b0),
    .tex_req_ready   (tex_req_ready),
    .tex_req_id      (8'd0),
    .tex_req_tile    (11'd0),
    .tex_req_quad    (4'd0),
    .tex_req_version (10'd0),
    .tex_rsp_valid   (tex_rsp_valid),
    .tex_rsp_id      (tex_rsp_id),
    .tex_rsp_data    (tex_rsp_data),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (1'b0),
    .l2_req_tile     (l2_req_tile),
    .l2_fill_valid   (1'b0),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_data    (256'd0),
    .l2_evict_valid  (l2_evict_valid),
    .l2_evict_ready  (1'b0),
    .l2_evict_tile   (l2_evict_tile),
    .l2_evict_data   (l2_evict_data),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_rdata       (reg_rdata)
  );

  // PATTERNS
  // One pseudo-random stream a chain, each from its own seed, so that a chain
  // fed from the wrong scan input shows another chain's bits.
  bit   stimulus [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS];
  bit   finished [CHAINS];
  int   seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9E37_79B9 * (chain + 1) ^ seed;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][shift] = state[31];
      end
    end
  end

  // SHIFT
  // A new bit goes in at every falling edge of the chain's clock, and the
  // output is read just before it, so observed[k] is read once stimulus[k - 1]
  // has gone in.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = CHAIN_ON_REG_CLK[chain] ? reg_clk : clk;

    initial begin
      @(negedge chain_clock);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = stimulus[chain][shift];
        @(negedge chain_clock);
      end
      finished[chain] = 1'b1;
    end
  end

  // COMPARE
  // With length L and inversion parity P, observed[k] must be
  // stimulus[k - L] ^ P for every k from L on, and never unknown.
  function automatic bit delivers(int chain, int source, int lag, bit invert);
    for (int shift = lag; shift < SHIFTS; shift++) begin
      if (observed[chain][shift] !== (stimulus[source][shift - lag] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Where a chain fails, the other streams are tried at every lag, to tell a
  // wrong length or parity from a swapped or broken chain.
  task automatic diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int lag = 1; lag <= SHIFTS - WINDOW; lag++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (delivers(chain, source, lag, invert[0])) begin
            $display("  scan_out[%0d] delivers the pattern of scan_in[%0d] after %0d edges, %s",
                     chain, source, lag, invert ? "inverted" : "not inverted");
            return;
          end
        end
      end
    end
    $display("  scan_out[%0d] delivers no scan input's pattern at any length up to %0d", chain, SHIFTS - WINDOW);
  endtask

  initial begin
    automatic int failed = 0;
    automatic int flops = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (finished[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      if (!CHAIN_TRACED[chain]) begin
        $error("chain %0d: not traced in the netlist", chain);
        diagnose(chain);
        failed++;
        continue;
      end
      for (int shift = CHAIN_LENGTH[chain]; shift < SHIFTS; shift++) begin
        automatic logic expected = stimulus[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
        if ($isunknown(observed[chain][shift])) unknown++;
        else if (observed[chain][shift] !== expected) wrong++;
      end
      flops += CHAIN_LENGTH[chain];
      if (wrong || unknown) begin
        $error("chain %0d: %0d wrong and %0d unknown bits of %0d after %0d flops (%s)", chain, wrong, unknown,
               SHIFTS - CHAIN_LENGTH[chain], CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverts" : "keeps");
        diagnose(chain);
        failed++;
      end else begin
        $display("chain %2d  %4d flops  %s  %4d bits delivered on %s", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverts" : "keeps  ", SHIFTS - CHAIN_LENGTH[chain],
                 CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk");
      end
    end

    if (failed) $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SHIFT PASS: %0d chains, %0d flops, %0d shifts", CHAINS, flops, SHIFTS);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (SHIFTS + 20) + REG_CLK_LAG);
    $error("the shift did not finish in %0d cycles", SHIFTS + 20);
    $display("SHIFT FAIL: time-out");
    $finish;
  end

endmodule
