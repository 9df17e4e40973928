`timescale 1ns/1ps

module dsfb_protocol (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         rast_ready,
  input  logic         be_ready,
  input  logic         tex_req_ready,
  input  logic         tex_rsp_valid,
  input  logic [7:0]   tex_rsp_id,
  input  logic [127:0] tex_rsp_data,
  input  logic         l2_req_valid,
  input  logic         l2_req_ready,
  input  logic [10:0]  l2_req_tile,
  input  logic         l2_fill_ready,
  input  logic         l2_evict_valid,
  input  logic         l2_evict_ready,
  input  logic [10:0]  l2_evict_tile,
  input  logic [255:0] l2_evict_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata
);

  import dsfb_ref_pkg::*;

  dsfb_ref     model;

  // CORE RESET TIMELINE
  // reset_edge is p, release_edge is q (first edges sampling rst_n low and high again)
  longint      cycle = 0;
  longint      reset_edge = -1;
  longint      release_edge = -1;
  bit          reset_seen = 0;
  bit          in_reset = 0;
  longint      open_edge = -1;                // first edge with the three ingress readys high after q

  // HELD TRANSFERS
  bit          req_held = 0;
  logic [10:0] req_tile_held;
  bit          evict_held = 0;
  logic [10:0] evict_tile_held;
  logic [255:0] evict_data_held;

  function void fail(string message);
    if (model != null) model.fail(message);
  endfunction

  // The core outputs are judged from edge p+3 of a reset until the clear ends.
  function bit closed_window();
    if (!reset_seen) return 0;
    if (in_reset) return cycle >= reset_edge + 3;
    return cycle < release_edge + 130;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (!in_reset) begin
        reset_edge = cycle;
        in_reset = 1;
        reset_seen = 1;
      end
      req_held = 0;
      evict_held = 0;
    end else if (in_reset) begin
      in_reset = 0;
      release_edge = cycle;
      open_edge = -1;
    end

    // No output is unknown once reset has acted, nor a payload while its valid is high.
    if (reset_seen && !(in_reset && cycle < reset_edge + 3)) begin
      if ($isunknown({rast_ready, be_ready, tex_req_ready, tex_rsp_valid, l2_req_valid, l2_fill_ready, l2_evict_valid})) begin
        fail("a core control output is unknown after reset");
      end
      if (tex_rsp_valid && $isunknown({tex_rsp_id, tex_rsp_data})) fail("tex_rsp_id or tex_rsp_data is unknown in a return");
      if (l2_req_valid && $isunknown(l2_req_tile)) fail("l2_req_tile is unknown in a fill request");
      if (l2_evict_valid && $isunknown({l2_evict_tile, l2_evict_data})) fail("l2_evict_tile or l2_evict_data is unknown in a beat");
    end

    if (closed_window()) begin
      if (rast_ready || be_ready || tex_req_ready || l2_fill_ready) begin
        fail($sformatf("a ready is high %0d edges after the core reset began (rast %b be %b tex %b fill %b)",
                       cycle - reset_edge, rast_ready, be_ready, tex_req_ready, l2_fill_ready));
      end
      if (tex_rsp_valid || l2_req_valid || l2_evict_valid) begin
        fail($sformatf("a valid is high %0d edges after the core reset began (rsp %b req %b evict %b)",
                       cycle - reset_edge, tex_rsp_valid, l2_req_valid, l2_evict_valid));
      end
    end

    // With no traffic the three ingress readys rise together by edge q+140.
    if (reset_seen && !in_reset && open_edge < 0 && cycle >= release_edge + 130) begin
      if (rast_ready || be_ready || tex_req_ready) begin
        open_edge = cycle;
        if (!(rast_ready && be_ready && tex_req_ready)) begin
          fail($sformatf("the ingress readys did not rise together after the reset (rast %b be %b tex %b)", rast_ready,
                         be_ready, tex_req_ready));
        end
      end else if (cycle > release_edge + 140) begin
        fail("no ingress ready by edge q+140 after the core reset");
        open_edge = cycle;
      end
    end

    // A valid stays up with its payload until the transfer.
    if (rst_n && !closed_window() && reset_seen) begin
      if (req_held && (!l2_req_valid || l2_req_tile !== req_tile_held)) fail("l2_req_valid or l2_req_tile changed before the transfer");
      if (evict_held && (!l2_evict_valid || l2_evict_tile !== evict_tile_held || l2_evict_data !== evict_data_held)) begin
        fail("l2_evict_valid or its payload changed before the transfer");
      end
      req_held = l2_req_valid && !l2_req_ready;
      req_tile_held = l2_req_tile;
      evict_held = l2_evict_valid && !l2_evict_ready;
      evict_tile_held = l2_evict_tile;
      evict_data_held = l2_evict_data;
    end
  end

  // REGISTER PORT
  longint      reg_cycle = 0;
  longint      reg_reset_edge = -1;
  bit          reg_in_reset = 0;
  bit          reg_reset_seen = 0;
  logic        req_seen = 0;
  logic        write_seen = 0;
  logic        ack_seen = 0;
  logic [31:0] rdata_seen;

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (!reg_rst_n) begin
      if (!reg_in_reset) begin
        reg_reset_edge = reg_cycle;
        reg_in_reset = 1;
        reg_reset_seen = 1;
      end
      if (reg_cycle >= reg_reset_edge + 3 && reg_ack) fail("reg_ack is high during the register-port reset");
    end else begin
      reg_in_reset = 0;
    end
    if (reg_reset_seen && reg_cycle >= reg_reset_edge + 3 && $isunknown({reg_ack, reg_rdata})) begin
      fail("reg_ack or reg_rdata is unknown after the register-port reset");
    end
    if (reg_reset_seen && !reg_in_reset && reg_cycle >= reg_reset_edge + 3) begin
      if (reg_ack && !ack_seen && !req_seen) fail("reg_ack rose with no request");
      if (!reg_ack && ack_seen && req_seen && reg_req) fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_seen && req_seen && reg_req && !write_seen && reg_rdata !== rdata_seen) begin
        fail("reg_rdata changed while reg_ack was high after a read");
      end
    end
    req_seen = reg_req;
    write_seen = reg_write;
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

endmodule
