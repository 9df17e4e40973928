`timescale 1ns/1ps

module dsfb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [10:0]  l2_req_tile,
  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [255:0] l2_fill_data,
  input  logic         l2_evict_valid,
  output logic         l2_evict_ready,
  input  logic [10:0]  l2_evict_tile,
  input  logic [255:0] l2_evict_data
);

  import dsfb_ref_pkg::*;

  typedef struct {
    int     tile;
    beat_t  beats [8];
    longint due;
  } fill_t;

  // KNOBS
  dsfb_ref   model;
  dsfb_rng   rng;
  int        request_ready_percent = 100;
  int        latency_min = 10;
  int        latency_max = 30;
  int        beat_gap_percent = 0;
  int        evict_ready_percent = 100;
  int        evict_stall_cycles = 0;            // ready held low after the first beat of every eviction
  bit        evict_hold = 0;
  bit        last_beat_hold = 0;                // keeps the last beat of the head fill back
  longint    last_beat_not_before = 0;

  // STATE
  fill_t     fills [$];
  bit        filling [TILES];                   // requested and not yet sent its eighth beat
  int        beat = 0;
  longint    cycle = 0;
  int        evict_stall_left = 0;
  int        evict_beat = 0;

  // STATISTICS
  longint    requests = 0;
  longint    last_fill_end = -1;                // edge of the latest eighth beat
  int        last_fill_tile = -1;
  longint    evictions_done = 0;
  longint    last_evict_end = -1;
  longint    evict_started = -1;                // edge of the first beat of the eviction in progress
  longint    evict_longest = 0;                 // edges from a first beat to the eighth
  longint    fill_started = -1;
  longint    fill_longest = 0;                  // edges from the first beat offered to the eighth taken

  function void void_all();
    fills.delete();
    foreach (filling[tile]) filling[tile] = 0;
    beat = 0;
    evict_beat = 0;
    evict_stall_left = 0;
    evict_started = -1;
    fill_started = -1;
  endfunction

  function bit busy();
    return fills.size() != 0 || evict_beat != 0;
  endfunction

  initial begin
    l2_req_ready = 0;
    l2_fill_valid = 0;
    l2_fill_data = '0;
    l2_evict_ready = 0;
    foreach (filling[tile]) filling[tile] = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || model == null) begin
      void_all();
      l2_req_ready <= 0;
      l2_fill_valid <= 0;
      l2_evict_ready <= 0;
    end else begin

      // FILL REQUESTS
      if (l2_req_valid && l2_req_ready) begin
        automatic fill_t request;
        automatic int tile = int'(l2_req_tile);
        model.fill_requested(tile);
        if (filling[tile]) model.fail($sformatf("tile %0d requested again before the eighth beat of its fill", tile));
        filling[tile] = 1;
        request.tile = tile;
        for (int index = 0; index < 8; index++) begin
          request.beats[index] = {model.l2_quad(tile, 2 * index + 1), model.l2_quad(tile, 2 * index)};
        end
        request.due = cycle + rng.range(latency_min, latency_max);
        fills.push_back(request);
        requests++;
      end
      l2_req_ready <= rng.chance(request_ready_percent);

      // FILL BEATS
      if (l2_fill_valid && l2_fill_ready) begin
        if (beat == 7) begin
          model.fill_completed(fills[0].tile);
          if (cycle - fill_started > fill_longest) fill_longest = cycle - fill_started;
          fill_started = -1;
          filling[fills[0].tile] = 0;
          last_fill_tile = fills[0].tile;
          void'(fills.pop_front());
          beat = 0;
          last_fill_end = cycle;
        end else begin
          beat++;
        end
      end
      if (!l2_fill_valid || l2_fill_ready) begin
        automatic bit offer = fills.size() != 0 && cycle + 1 >= fills[0].due && !rng.chance(beat_gap_percent);
        if (offer && beat == 7 && (last_beat_hold || cycle + 1 < last_beat_not_before)) offer = 0;
        if (offer && beat == 0 && fill_started < 0) fill_started = cycle + 1;
        l2_fill_valid <= offer;
        l2_fill_data <= offer ? fills[0].beats[beat] : {8{rng.next()}};
      end

      // EVICTION BEATS
      if (l2_evict_valid && l2_evict_ready) begin
        if (evict_beat == 0) begin
          evict_started = cycle;
          evict_stall_left = evict_stall_cycles;
        end
        model.evict_beat(int'(l2_evict_tile), l2_evict_data);
        evict_beat = (evict_beat + 1) % 8;
        if (evict_beat == 0) begin
          if (cycle - evict_started > evict_longest) evict_longest = cycle - evict_started;
          evictions_done++;
          last_evict_end = cycle;
          evict_started = -1;
        end
      end
      if (evict_stall_left > 0) begin
        evict_stall_left--;
        l2_evict_ready <= 0;
      end else begin
        l2_evict_ready <= !evict_hold && rng.chance(evict_ready_percent);
      end
    end
  end

endmodule
