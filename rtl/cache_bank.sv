// One tile-cache bank: four lane macros and the arbitration for their port.
module cache_bank
  import dsfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // REQUESTS
  input  logic                   read_request,
  input  logic [ROW_W-1:0]       read_row,
  input  logic                   fill_request,
  input  logic [ROW_W-1:0]       fill_row,
  input  logic [QUAD_DATA_W-1:0] fill_data,
  output logic                   fill_grant,
  input  logic                   evict_request,
  input  logic [ROW_W-1:0]       evict_row,
  output logic                   evict_grant,
  input  logic                   write_request,
  input  logic                   write_full,
  input  logic [ROW_W-1:0]       write_row,
  input  logic [LANES-1:0]       write_mask,
  input  logic [QUAD_DATA_W-1:0] write_data,
  output logic                   write_grant,
  output logic                   reserved,        // no read may be sent in this cycle

  // DATA OUT
  output logic [QUAD_DATA_W-1:0] read_data,
  output logic                   read_return,
  output logic                   evict_return
);

  localparam int FILL  = 0;
  localparam int EVICT = 1;
  localparam int WRITE = 2;

  // AGEING
  // Reads have the bank first. A fill beat, eviction read or write that has
  // waited 4 cycles, or a full write buffer, is given the next cycle, and the
  // aged requesters take turns.
  logic [3:0] request;                            // padded to the owner code range
  logic [3:0] grant;
  logic [3:0] aged;
  logic [2:0] age [3];
  logic       reserve_next;
  logic [1:0] owner;
  logic [1:0] turn;
  logic [1:0] next_owner;

  assign request = {1'b0, write_request, evict_request, fill_request};

  always_comb begin
    aged = '0;
    for (int i = 0; i < 3; i++) begin
      aged[i] = request[i] && (age[i] >= 3'd3);
    end
    aged[WRITE] = aged[WRITE] || (write_request && write_full);
    reserve_next = |aged;
    next_owner = 2'(FILL);
    for (int step = 2; step >= 0; step--) begin
      if (aged[2'((int'(turn) + step) % 3)]) begin
        next_owner = 2'((int'(turn) + step) % 3);
      end
    end
  end

  // GRANT
  logic owner_request;
  logic read_grant;

  assign owner_request = reserved && request[owner];

  always_comb begin
    grant      = '0;
    read_grant = 1'b0;
    if (owner_request) begin
      grant[owner] = 1'b1;
    end else if (read_request) begin
      read_grant = 1'b1;
    end else if (fill_request) begin
      grant[FILL] = 1'b1;
    end else if (evict_request) begin
      grant[EVICT] = 1'b1;
    end else if (write_request) begin
      grant[WRITE] = 1'b1;
    end
  end

  assign fill_grant  = grant[FILL];
  assign evict_grant = grant[EVICT];
  assign write_grant = grant[WRITE];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 1'b0;
      owner    <= '0;
      turn     <= '0;
      for (int i = 0; i < 3; i++) begin
        age[i] <= '0;
      end
    end else begin
      reserved <= reserve_next;
      owner    <= next_owner;
      if (reserve_next) begin
        turn <= (next_owner == 2'd2) ? 2'd0 : next_owner + 2'd1;
      end
      for (int i = 0; i < 3; i++) begin
        if (grant[i] || !request[i]) begin
          age[i] <= '0;
        end else if (age[i] != 3'd7) begin
          age[i] <= age[i] + 3'd1;
        end
      end
    end
  end

  // MACRO INPUTS
  logic [LANES-1:0]    chip_enable;
  logic                write_enable;
  logic [ROW_W-1:0]    address;
  logic [QUAD_DATA_W-1:0] lane_data;
  logic                read_pending;
  logic                evict_pending;

  always_ff @(posedge clk) begin
    if (grant[FILL]) begin
      address   <= fill_row;
      lane_data <= fill_data;
    end else if (grant[WRITE]) begin
      address   <= write_row;
      lane_data <= write_data;
    end else if (grant[EVICT]) begin
      address <= evict_row;
    end else if (read_grant) begin
      address <= read_row;
    end
    if (!reset_n) begin
      chip_enable   <= '0;
      write_enable  <= 1'b0;
      read_pending  <= 1'b0;
      evict_pending <= 1'b0;
      read_return   <= 1'b0;
      evict_return  <= 1'b0;
    end else begin
      if (grant[WRITE]) begin
        chip_enable <= write_mask;
      end else if ((|grant) || read_grant) begin
        chip_enable <= '1;
      end else begin
        chip_enable <= '0;
      end
      write_enable  <= grant[FILL] || grant[WRITE];
      read_pending  <= read_grant;
      evict_pending <= grant[EVICT];
      read_return   <= read_pending;
      evict_return  <= evict_pending;
    end
  end

  // LANE MACROS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sram_256x32 u_lane (
      .clk          (clk),
      .chip_enable  (chip_enable[lane]),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (lane_data[SAMPLE_W*lane +: SAMPLE_W]),
      .read_data    (read_data[SAMPLE_W*lane +: SAMPLE_W])
    );
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(reserved && read_request));
    end
  end

endmodule
