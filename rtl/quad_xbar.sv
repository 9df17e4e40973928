// Quad paths between the ports and the four banks.
module quad_xbar
  import dsfb_pkg::*;
(
  // WRITE QUAD
  input  logic [QUAD_DATA_W-1:0]             write_quad,
  output logic [BANKS-1:0][QUAD_DATA_W-1:0]  bank_write_quad,

  // READ RETURN
  input  logic [BANKS-1:0][QUAD_DATA_W-1:0]  bank_read_data,
  input  logic [BANKS-1:0]                   bank_read_return,
  output logic [QUAD_DATA_W-1:0]             return_data,

  // FILL BEAT
  input  logic [L2_DATA_W-1:0]               fill_beat,
  output logic [BANKS-1:0][QUAD_DATA_W-1:0]  bank_fill_data,

  // EVICTION HALVES
  input  logic [BANKS-1:0]                   bank_evict_return,
  output logic                               evict_low_valid,
  output logic                               evict_low_odd,
  output logic [QUAD_DATA_W-1:0]             evict_low_data,
  output logic                               evict_high_valid,
  output logic                               evict_high_odd,
  output logic [QUAD_DATA_W-1:0]             evict_high_data
);

  // The write quad enters on the west and runs past bank 0 to bank 3, and the
  // read return runs the other way round to the east edge, so each bank
  // boundary carries one quad bus each way.
  logic [BANKS-1:0][QUAD_DATA_W-1:0] chain;

  assign chain[0] = bank_read_return[0] ? bank_read_data[0] : '0;

  for (genvar k = 0; k < BANKS; k++) begin : g_chain
    assign bank_write_quad[k] = write_quad;
    if (k > 0) begin : g_link
      assign chain[k] = bank_read_return[k] ? bank_read_data[k] : chain[k-1];
    end
  end

  assign return_data = chain[BANKS-1];

  // The low half of a beat serves banks 0 and 1, the high half banks 2 and 3.
  assign bank_fill_data[0] = fill_beat[QUAD_DATA_W-1:0];
  assign bank_fill_data[1] = fill_beat[QUAD_DATA_W-1:0];
  assign bank_fill_data[2] = fill_beat[L2_DATA_W-1:QUAD_DATA_W];
  assign bank_fill_data[3] = fill_beat[L2_DATA_W-1:QUAD_DATA_W];

  assign evict_low_valid  = bank_evict_return[0] || bank_evict_return[1];
  assign evict_low_odd    = bank_evict_return[1];
  assign evict_low_data   = bank_evict_return[1] ? bank_read_data[1] : bank_read_data[0];
  assign evict_high_valid = bank_evict_return[2] || bank_evict_return[3];
  assign evict_high_odd   = bank_evict_return[3];
  assign evict_high_data  = bank_evict_return[3] ? bank_read_data[3] : bank_read_data[2];

endmodule
