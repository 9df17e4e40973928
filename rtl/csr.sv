// Registers, counters and the error record, served across from the register port.
module csr
  import dsfb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // REGISTER CROSSING
  input  logic                          request_level,
  input  logic                          request_write,
  input  logic [REG_ADDR_W-1:0]         request_address,
  input  logic [REG_DATA_W-1:0]         request_data,
  output logic                          ack_level,
  output logic [REG_DATA_W-1:0]         read_hold,

  // CONTROL AND STATUS
  output logic                          flush_start,
  input  logic                          init_done,
  input  logic                          flush_busy,
  input  logic                          idle,

  // ERRORS
  input  logic [ERRORS-1:0]             error_event,
  input  logic [ERRORS-1:0][TILE_W-1:0] error_tile,
  input  logic [ERRORS-1:0][SEQ_W-1:0]  error_seq,

  // COUNTER EVENTS
  input  logic                          read_event,
  input  logic                          write_event,
  input  logic                          registration_event,
  input  logic                          stall_event,
  input  logic                          fill_event,
  input  logic                          eviction_event,
  input  logic                          overflow_event
);

  localparam int COUNTERS = 7;

  localparam logic [REG_ADDR_W-1:0] ADDR_ID         = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_CONFIG     = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL    = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS     = 8'h03;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR      = 8'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR_INFO = 8'h05;
  localparam logic [REG_ADDR_W-1:0] ADDR_COUNTERS   = 8'h08;

  // REQUEST CROSSING
  // Address and data are held by the register port while the request is up,
  // so only the request level passes a synchronizer.
  logic request_sync;
  logic access;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // No access is taken while the core is in reset, so a request held over a
  // core reset completes after it and the read data never loads in reset.
  assign access = reset_n && request_sync && !ack_level;

  logic access_write;

  assign access_write = access && request_write;
  assign flush_start  = access_write && (request_address == ADDR_CONTROL) && request_data[0];

  // ERROR RECORD
  logic [ERRORS-1:0]     error_bits;
  logic [ERRORS-1:0]     error_kept;
  logic [TILE_W-1:0]     info_tile;
  logic [SEQ_W-1:0]      info_seq;
  logic [2:0]            info_index;
  logic [2:0]            first_index;

  always_comb begin
    error_kept = error_bits;
    if (access_write && (request_address == ADDR_ERROR)) begin
      error_kept = error_bits & ~request_data[ERRORS-1:0];
    end
    first_index = '0;
    for (int i = ERRORS - 1; i >= 0; i--) begin
      if (error_event[i]) begin
        first_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_bits <= '0;
      info_tile  <= '0;
      info_seq   <= '0;
      info_index <= '0;
    end else begin
      error_bits <= error_kept | error_event;
      if ((error_kept == '0) && (error_event != '0)) begin
        info_tile  <= error_tile[first_index];
        info_seq   <= error_seq[first_index];
        info_index <= first_index;
      end
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0]        counter_event;
  logic [7:0][REG_DATA_W-1:0] counter;               // padded to the eight counter addresses

  // Events are registered first, because some start at a port handshake and the
  // 32-bit increment would not fit behind the port budget.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_event <= '0;
    end else begin
      counter_event <= {overflow_event, eviction_event, fill_event, stall_event,
                        registration_event, write_event, read_event};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic                  clear;
    logic                  gated_clk;
    logic [REG_DATA_W-1:0] count;

    assign clear = access_write && (request_address == ADDR_COUNTERS + REG_ADDR_W'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[i] || clear || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // A clear wins over an event in the same cycle.
    always_ff @(posedge gated_clk) begin
      if (!reset_n || clear) begin
        count <= '0;
      end else begin
        count <= count + REG_DATA_W'(counter_event[i]);
      end
    end

    assign counter[i] = count;
  end

  assign counter[7] = '0;

  // READ MUX
  logic                  idle_registered;
  logic [REG_DATA_W-1:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      ADDR_ID:         read_value = 32'hD5FB_0001;
      ADDR_CONFIG:     read_value = {8'd0, 8'(WRITER_SLOTS), 8'(SLOTS), 8'(SB_DEPTH)};
      ADDR_STATUS:     read_value = {29'd0, idle_registered, flush_busy, init_done};
      ADDR_ERROR:      read_value = 32'(error_bits);
      ADDR_ERROR_INFO: read_value = {8'd0, info_index, info_seq, info_tile};
      default: begin
        if ((request_address >= ADDR_COUNTERS) && (request_address < ADDR_COUNTERS + REG_ADDR_W'(COUNTERS))) begin
          read_value = counter[3'(request_address - ADDR_COUNTERS)];
        end
      end
    endcase
  end

  // ACKNOWLEDGE
  // The read data is held for the register port until the next access, so it
  // needs no reset.
  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_value;
    end
    if (!reset_n) begin
      ack_level       <= 1'b0;
      idle_registered <= 1'b0;
    end else begin
      idle_registered <= idle;
      if (access) begin
        ack_level <= 1'b1;
      end else if (!request_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

endmodule
