// Version entries of every tile in four register files, cleared after reset.
module version_table
  import dsfb_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  output logic                init_done,

  // REGISTRATION READ
  input  logic                rast_valid,
  input  logic [TILE_W-1:0]   rast_tile,
  output logic [SEQ_W-1:0]    rast_committed,     // two cycles after the request

  // LOADS FOR READ ALLOCATIONS
  input  logic                load_push,
  input  logic [TILE_W-1:0]   load_tile,
  input  logic [SLOT_W-1:0]   load_slot,
  output logic                load_room,
  output logic                load_aged,
  output logic                load_issued,
  output logic                loaded_valid,
  output logic [SLOT_W-1:0]   loaded_slot,
  output logic [SEQ_W-1:0]    loaded_committed,
  output logic                load_busy,

  // WRITE-BACK OF A REPLACED TILE
  input  logic                writeback_valid,
  input  logic [TILE_W-1:0]   writeback_tile,
  input  logic [SEQ_W-1:0]    writeback_committed
);

  // CLEAR AFTER RESET
  logic [6:0] clear_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_word <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      clear_word <= clear_word + 7'd1;
      if (clear_word == 7'd127) begin
        init_done <= 1'b1;
      end
    end
  end

  // LOAD QUEUE
  logic [1:0]        load_count;
  logic              load_select;                 // entry at the head
  logic [TILE_W-1:0] load_queue_tile [2];
  logic [SLOT_W-1:0] load_queue_slot [2];
  logic [TILE_W-1:0] head_tile;
  logic [SLOT_W-1:0] head_slot;
  logic [1:0]        load_wait;
  logic              load_issue;

  assign head_tile  = load_queue_tile[load_select];
  assign head_slot  = load_queue_slot[load_select];
  assign load_issue = (load_count != '0)
                      && !(rast_valid && (rast_tile[1:0] == head_tile[1:0]));
  assign load_issued = load_issue;
  assign load_room  = load_count != 2'd2;
  assign load_aged  = (load_count != '0) && (load_wait == 2'd3);
  assign load_busy  = load_count != '0;

  always_ff @(posedge clk) begin
    if (load_push) begin
      load_queue_tile[load_select ^ (load_count != '0)] <= load_tile;
      load_queue_slot[load_select ^ (load_count != '0)] <= load_slot;
    end
    if (!reset_n) begin
      load_count  <= '0;
      load_select <= 1'b0;
      load_wait   <= '0;
    end else begin
      load_count <= load_count + 2'(load_push) - 2'(load_issue);
      if (load_issue) begin
        load_select <= !load_select;
        load_wait   <= '0;
      end else if ((load_count != '0) && (load_wait != 2'd3)) begin
        load_wait <= load_wait + 2'd1;
      end
    end
  end

  // WRITE PORT
  // The write-back is registered and written one edge later, so a read of the
  // same tile at that edge takes the new entry from the forward path.
  logic              write_valid;
  logic [TILE_W-1:0] write_tile;
  logic [SEQ_W-1:0]  write_committed;

  always_ff @(posedge clk) begin
    write_tile      <= writeback_tile;
    write_committed <= writeback_committed;
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= writeback_valid;
    end
  end

  // MACROS
  logic [63:0] read_data  [4];
  logic [6:0]  read_word  [4];
  logic [3:0]  read_enable;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [6:0]  write_word;
  logic [3:0]  write_enable;

  always_comb begin
    write_data = '0;
    write_mask = '1;
    write_word = clear_word;
    if (init_done) begin
      write_data = {4{6'd0, write_committed}};
      write_mask = 64'hffff << (16 * write_tile[3:2]);
      write_word = write_tile[10:4];
    end
    for (int m = 0; m < 4; m++) begin
      write_enable[m] = !init_done || (write_valid && (write_tile[1:0] == 2'(m)));
      read_enable[m]  = (rast_valid && (rast_tile[1:0] == 2'(m)))
                        || (load_issue && (head_tile[1:0] == 2'(m)));
      read_word[m]    = (rast_valid && (rast_tile[1:0] == 2'(m))) ? rast_tile[10:4] : head_tile[10:4];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    rf_128x64 u_rf (
      .clk           (clk),
      .read_enable   (read_enable[m]),
      .read_address  (read_word[m]),
      .read_data     (read_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_word),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // READ RETURN
  logic [3:0]        rast_read_tile;
  logic              rast_forward;
  logic              load_read;
  logic [3:0]        load_read_tile;
  logic [SLOT_W-1:0] load_read_slot;
  logic              load_forward;
  logic [SEQ_W-1:0]  forward_committed;

  always_ff @(posedge clk) begin
    rast_read_tile    <= rast_tile[3:0];
    rast_forward      <= write_valid && (write_tile == rast_tile);
    load_read_tile    <= head_tile[3:0];
    load_read_slot    <= head_slot;
    load_forward      <= write_valid && (write_tile == head_tile);
    forward_committed <= write_committed;
    if (!reset_n) begin
      load_read <= 1'b0;
    end else begin
      load_read <= load_issue;
    end
  end

  logic [63:0] rast_word;
  logic [63:0] load_word;
  logic [SEQ_W-1:0] rast_entry;
  logic [SEQ_W-1:0] load_entry;

  // Only committed is taken: a tile outside the cache has no pending write.
  assign rast_word  = read_data[rast_read_tile[1:0]];
  assign load_word  = read_data[load_read_tile[1:0]];
  assign rast_entry = rast_word[16 * rast_read_tile[3:2] +: SEQ_W];
  assign load_entry = load_word[16 * load_read_tile[3:2] +: SEQ_W];

  always_ff @(posedge clk) begin
    rast_committed   <= rast_forward ? forward_committed : rast_entry;
    loaded_committed <= load_forward ? forward_committed : load_entry;
    loaded_slot      <= load_read_slot;
    if (!reset_n) begin
      loaded_valid <= 1'b0;
    end else begin
      loaded_valid <= load_read;
    end
  end

endmodule
