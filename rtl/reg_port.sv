// Four-phase register port front end in the register clock domain.
module reg_port
  import dsfb_pkg::*;
(
  input  logic                  reg_clk,
  input  logic                  reset_n,

  // PORT
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic                  request_level,
  output logic                  request_write,
  output logic [REG_ADDR_W-1:0] request_address,
  output logic [REG_DATA_W-1:0] request_data,
  input  logic                  ack_level,
  input  logic [REG_DATA_W-1:0] read_hold
);

  // INPUT REGISTERS
  logic                  req_in;
  logic                  write_in;
  logic [REG_ADDR_W-1:0] address_in;
  logic [REG_DATA_W-1:0] data_in;

  always_ff @(posedge reg_clk) begin
    write_in   <= reg_write;
    address_in <= reg_addr;
    data_in    <= reg_wdata;
    if (!reset_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  // ACKNOWLEDGE CROSSING
  logic ack_sync;

  sync_cell u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  // HANDSHAKE
  // A new request is taken only once the core has dropped its acknowledge of
  // the previous one, so an old acknowledge is never taken for a new access.
  // The address and data are captured with the request and held until the
  // core acknowledges, which bounds the crossing to one core period.
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      request_level   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
    end else begin
      if (!request_level && !reg_ack && req_in && !ack_sync) begin
        request_level   <= 1'b1;
        request_write   <= write_in;
        request_address <= address_in;
        request_data    <= data_in;
      end else if (request_level && reg_ack && !req_in) begin
        request_level <= 1'b0;
      end
      if (request_level && !reg_ack && ack_sync) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_hold;
      end else if (!request_level && reg_ack && !ack_sync) begin
        reg_ack   <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

endmodule
