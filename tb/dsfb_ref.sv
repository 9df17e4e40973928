package dsfb_ref_pkg;

  // SIZES
  localparam int TILES       = 2048;
  localparam int QUADS       = 16;
  localparam int SEQ_MOD     = 1024;
  localparam int WINDOW      = 512;
  localparam int MAX_PENDING = 63;
  localparam int IDS         = 256;
  localparam int COUNTERS    = 7;     // READS to OVERFLOWS, at 0x08 to 0x0E
  localparam int RING        = 1024;  // cycles of counter history kept
  localparam int NONE        = -1;

  // ERROR BITS
  localparam int ERR_RAST_RESERVED = 0;
  localparam int ERR_RAST_SEQ      = 1;
  localparam int ERR_BE_SEQ        = 2;
  localparam int ERR_BE_ORPHAN     = 3;
  localparam int ERR_TEX_WINDOW    = 4;

  // COUNTER INDEX
  localparam int CNT_READS         = 0;
  localparam int CNT_WRITES        = 1;
  localparam int CNT_REGISTRATIONS = 2;
  localparam int CNT_STALLS        = 3;
  localparam int CNT_FILLS         = 4;
  localparam int CNT_EVICTIONS     = 5;
  localparam int CNT_OVERFLOWS     = 6;

  typedef logic [127:0] quad_t;
  typedef logic [255:0] beat_t;

  typedef struct {
    int    index;                     // write count of the tile once this write applied
    quad_t value;
  } quad_version_t;

  typedef struct {
    bit     live;
    int     tile;
    int     quad;
    int     version;
    longint accept_cycle;
    int     registered_at_accept;     // R, registrations of the tile before the accepting edge
    int     k_version;                // k_V, may be negative
    int     committed_floor;          // lower bound of C_a
    bit     may_error;
    bit     must_wait;
    bit     alone;                    // no other read or registration of the tile since this read
    bit     filled_for;               // a fill of the tile requested after this read has completed
    bit     fill_asked;
  } read_record_t;

  typedef struct {
    int     bit_index;
    int     tile;
    int     value;                    // sequence or version
    longint first_cycle;              // earliest cycle the design can record it
    longint last_cycle;               // latest, or -1 while a read is still out
    int     source;                   // 0 registration, 1 backend, 2 texture
    bit     certain;
    int     id;
  } error_event_t;

  // RANDOM NUMBERS
  class dsfb_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned mixed;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      mixed = state * 64'h2545_F491_4F6C_DD1D;
      return mixed[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function quad_t quad();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  function automatic longint unsigned mix64(longint unsigned value);
    value = value ^ (value >> 33);
    value = value * 64'hFF51_AFD7_ED55_8CCD;
    value = value ^ (value >> 33);
    value = value * 64'hC4CE_B9FE_1A85_EC53;
    value = value ^ (value >> 33);
    return value;
  endfunction

  // REFERENCE MODEL
  class dsfb_ref;
    longint unsigned seed;
    longint          cycle;
    int              failures;
    bit              quiet;

    // L2 memory and the tile contents since the last core reset
    quad_t           l2_memory [int];
    quad_t           base [int];
    quad_version_t   history [int][$];

    // per tile
    int              registered [TILES];      // registrations applied since the core reset
    int              written [TILES];         // writes applied
    int              committed_floor [TILES]; // write count known to have retired
    bit              touched [TILES];
    bit              maybe_dirty [TILES];
    int              pinned_floor;            // tiles with a registered write not yet accepted
    int              tiles_near_limit;        // tiles with 62 or more such writes

    // reads
    read_record_t    reads [IDS];
    int              outstanding;
    int              outstanding_may_error;

    // eviction in progress
    bit              evicting;
    int              evict_tile;
    int              evict_beats;
    int              evict_low;
    int              evict_written_at_start;
    bit              evict_during_flush;
    quad_t           evict_quads [QUADS];
    int              evict_match_first [QUADS];
    longint          last_write_cycle [TILES];
    longint          last_evict_end [TILES];
    longint          evictions_of [TILES];

    // flush
    bit              flush_active;
    int              flush_floor [TILES];     // committed floor when the flush started
    int              flush_written [TILES];
    longint          flush_start_cycle;

    // counters, each as a range of possible true counts
    longint          count_low [COUNTERS];
    longint          count_high [COUNTERS];
    longint          ring_low [COUNTERS][RING];
    longint          ring_high [COUNTERS][RING];
    longint          clear_low [COUNTERS];
    longint          clear_high [COUNTERS];
    longint          before_reset [COUNTERS];   // counts at the last core reset
    bit [4:0]        bits_before_reset;

    // error register
    error_event_t    events [$];              // since ERROR was last all clear
    bit [4:0]        error_bits;              // raised and not cleared
    longint          error_clear_cycle [5];
    longint          last_error_cycle;

    function new(longint unsigned seed_value);
      seed = seed_value;
      cycle = 0;
      failures = 0;
      quiet = 0;
      flush_active = 0;
      core_reset();
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 20) $display("MISMATCH cycle %0d: %s", cycle, message);
    endfunction

    // CONTENTS
    function quad_t initial_quad(int tile, int quad);
      quad_t value;
      for (int lane = 0; lane < 4; lane++) begin
        longint unsigned word = mix64(seed ^ (longint'(tile) << 20) ^ (longint'(quad) << 8) ^ longint'(lane) ^ 64'h5DEE_CE66_D1CE_4E5B);
        value[32*lane +: 32] = word[31:0];
      end
      return value;
    endfunction

    function quad_t l2_quad(int tile, int quad);
      int key = tile * QUADS + quad;
      if (l2_memory.exists(key)) return l2_memory[key];
      return initial_quad(tile, quad);
    endfunction

    function quad_t base_quad(int key);
      if (base.exists(key)) return base[key];
      return initial_quad(key / QUADS, key % QUADS);
    endfunction

    function quad_t value_at(int tile, int quad, int index);
      int key = tile * QUADS + quad;
      quad_t value = base_quad(key);
      quad_version_t versions [$];
      if (history.exists(key)) versions = history[key];
      foreach (versions[i]) begin
        if (versions[i].index > index) break;
        value = versions[i].value;
      end
      return value;
    endfunction

    function quad_t latest(int tile, int quad);
      return value_at(tile, quad, written[tile]);
    endfunction

    // Range of write counts [first, last] over which the quad held this data, within [low, high].
    function bit match_range(int tile, int quad, int low, int high, quad_t data, output int first, output int last);
      int key = tile * QUADS + quad;
      int start = 0;
      quad_t value = base_quad(key);
      quad_version_t versions [$];
      first = NONE;
      last = NONE;
      if (history.exists(key)) versions = history[key];
      foreach (versions[i]) begin
        int index = versions[i].index;
        if (value === data && index - 1 >= low && start <= high) begin
          if (first == NONE) first = (start > low) ? start : low;
          last = (index - 1 < high) ? index - 1 : high;
        end
        start = index;
        value = versions[i].value;
      end
      if (value === data && start <= high && high >= low) begin
        if (first == NONE) first = (start > low) ? start : low;
        last = high;
      end
      return first != NONE;
    endfunction

    function bit in_window(int tile, int quad, int low, int high, quad_t data);
      int first;
      int last;
      return match_range(tile, quad, low, high, data, first, last);
    endfunction

    // CORE RESET
    function void core_reset();
      for (int index = 0; index < COUNTERS; index++) before_reset[index] = count_high[index] - clear_low[index];
      bits_before_reset = error_bits;
      base = l2_memory;
      history.delete();
      for (int tile = 0; tile < TILES; tile++) begin
        registered[tile] = 0;
        written[tile] = 0;
        committed_floor[tile] = 0;
        touched[tile] = 0;
        maybe_dirty[tile] = 0;
        last_write_cycle[tile] = -1;
        last_evict_end[tile] = -1;
        evictions_of[tile] = 0;
        flush_floor[tile] = 0;
      end
      foreach (reads[id]) reads[id].live = 0;
      outstanding = 0;
      outstanding_may_error = 0;
      pinned_floor = 0;
      tiles_near_limit = 0;
      evicting = 0;
      flush_active = 0;
      for (int index = 0; index < COUNTERS; index++) begin
        count_low[index] = 0;
        count_high[index] = 0;
        clear_low[index] = 0;
        clear_high[index] = 0;
        for (int slot = 0; slot < RING; slot++) begin
          ring_low[index][slot] = 0;
          ring_high[index][slot] = 0;
        end
      end
      events.delete();
      error_bits = 0;
      for (int bit_index = 0; bit_index < 5; bit_index++) error_clear_cycle[bit_index] = -1;
      last_error_cycle = -1000;
    endfunction

    function void tick(longint now);
      cycle = now;
      for (int index = 0; index < COUNTERS; index++) begin
        ring_low[index][int'(now % RING)] = count_low[index];
        ring_high[index][int'(now % RING)] = count_high[index];
      end
    endfunction

    function int pending_floor(int tile);
      return registered[tile] - written[tile];
    endfunction

    function int pending_ceiling(int tile);
      int ceiling = registered[tile] - committed_floor[tile];
      return (ceiling > MAX_PENDING) ? MAX_PENDING : ceiling;
    endfunction

    function int next_registration_seq(int tile);
      return (registered[tile] + 1) % SEQ_MOD;
    endfunction

    function int next_write_seq(int tile);
      return (written[tile] + 1) % SEQ_MOD;
    endfunction

    // ERRORS
    function void record_error(int bit_index, int tile, int value, int source, bit certain, int id);
      error_event_t event_record;
      event_record.bit_index = bit_index;
      event_record.tile = tile;
      event_record.value = value;
      event_record.first_cycle = cycle;
      event_record.last_cycle = (source == 2) ? -1 : cycle;
      event_record.source = source;
      event_record.certain = certain;
      event_record.id = id;
      events.push_back(event_record);
      error_bits[bit_index] = 1;
      last_error_cycle = cycle;
    endfunction

    function bit errors_settled(longint now, int settle);
      return outstanding_may_error == 0 && now - last_error_cycle > settle;
    endfunction

    // Bits that must show and bits that may show in a read sampled between two cycles.
    function void error_bounds(longint request_cycle, int lag, output bit [4:0] must, output bit [4:0] may);
      must = 0;
      may = error_bits;
      if (outstanding_may_error > 0) may[ERR_TEX_WINDOW] = 1;
      foreach (events[i]) begin
        int bit_index = events[i].bit_index;
        if (events[i].certain && events[i].last_cycle >= 0 && events[i].last_cycle + lag < request_cycle &&
            error_bits[bit_index] && events[i].first_cycle > error_clear_cycle[bit_index]) must[bit_index] = 1;
      end
    endfunction

    // ERROR_INFO candidates: any event that no certain one was recorded well ahead of, and of the registration
    // and backend ports only their first, since each records in order.
    function bit info_allowed(logic [31:0] info, int slack);
      longint earliest_end = -1;
      bit seen [3];
      if (events.size() == 0) return 1;
      foreach (events[i]) begin
        if (events[i].certain && events[i].last_cycle >= 0) begin
          if (earliest_end < 0 || events[i].last_cycle < earliest_end) earliest_end = events[i].last_cycle;
        end
      end
      seen = '{0, 0, 0};
      foreach (events[i]) begin
        logic [31:0] expected;
        int source = events[i].source;
        if (seen[source] && source != 2) continue;
        seen[source] = 1;
        if (earliest_end >= 0 && events[i].first_cycle > earliest_end + slack) continue;
        expected = {8'h0, 3'(events[i].bit_index), 10'(events[i].value), 11'(events[i].tile)};
        if (info === expected) return 1;
      end
      return 0;
    endfunction

    function void clear_errors(bit [4:0] mask);
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (mask[bit_index]) error_clear_cycle[bit_index] = cycle;
      end
      error_bits = error_bits & ~mask;
      if (error_bits == 0) events.delete();
    endfunction

    // COUNTERS
    function void count(int index, int low_step, int high_step);
      count_low[index] += low_step;
      count_high[index] += high_step;
    endfunction

    function longint lagged_low(int index, longint at);
      if (at < 0) at = 0;
      if (cycle - at >= RING - 1) return 0;
      return ring_low[index][int'(at % RING)];
    endfunction

    function longint now_high(int index);
      return count_high[index];
    endfunction

    // A counter read sampled between request_cycle - lag and now.
    function void check_counter(int index, logic [31:0] value, longint request_cycle, int lag, string name);
      longint low = lagged_low(index, request_cycle - lag) - clear_high[index];
      longint high = count_high[index] - clear_low[index];
      if (low < 0) low = 0;
      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
      end
    endfunction

    function void counter_cleared(int index, longint request_cycle, int lag);
      clear_low[index] = lagged_low(index, request_cycle - lag);
      clear_high[index] = count_high[index];
    endfunction

    // PENDING BOOKKEEPING
    function void pending_step(int tile, int step);
      int old_floor = pending_floor(tile);
      int new_floor = old_floor + step;
      if (old_floor == 0 && new_floor > 0) pinned_floor++;
      if (old_floor > 0 && new_floor == 0) pinned_floor--;
      if (old_floor < 62 && new_floor >= 62) tiles_near_limit++;
      if (old_floor >= 62 && new_floor < 62) tiles_near_limit--;
    endfunction

    // READ HOLDS
    // A read that alone asked for its tile holds the filled slot until it has read the bank, so the tile cannot be
    // requested again before that read returns.
    function void not_alone(int tile);
      if (outstanding == 0) return;
      foreach (reads[id]) if (reads[id].live && reads[id].tile == tile) reads[id].alone = 0;
    endfunction

    function void fill_completed(int tile);
      if (outstanding == 0) return;
      foreach (reads[id]) begin
        if (reads[id].live && reads[id].tile == tile && reads[id].alone && reads[id].fill_asked) reads[id].filled_for = 1;
      end
    endfunction

    // REGISTRATION
    function int accept_registration(logic [31:0] data);
      int tile = int'(data[10:0]);
      int seq = int'(data[20:11]);
      int expected = next_registration_seq(tile);
      count(CNT_REGISTRATIONS, 1, 1);
      not_alone(tile);
      if (tiles_near_limit > 0) fail($sformatf("registration of tile %0d accepted while a tile has 62 writes pending", tile));
      if (pending_floor(tile) == 0 && pinned_floor >= 56)  begin
        fail($sformatf("registration of tile %0d accepted with 56 tiles already pinned by writers", tile));
      end
      touched[tile] = 1;
      if (data[31:21] != 0) record_error(ERR_RAST_RESERVED, tile, seq, 0, 1, NONE);
      if (seq != expected) record_error(ERR_RAST_SEQ, tile, seq, 0, 1, NONE);
      pending_step(tile, 1);
      registered[tile]++;
      return expected;
    endfunction

    // BACKEND WRITE
    function bit accept_write(int tile, int quad, int seq, logic [3:0] mask, quad_t data);
      int key = tile * QUADS + quad;
      count(CNT_WRITES, 1, 1);
      touched[tile] = 1;
      if (registered[tile] <= written[tile]) begin
        record_error(ERR_BE_ORPHAN, tile, seq, 1, 1, NONE);
        return 0;
      end
      if (seq != next_write_seq(tile)) record_error(ERR_BE_SEQ, tile, seq, 1, 1, NONE);
      pending_step(tile, -1);
      written[tile]++;
      maybe_dirty[tile] = 1;
      last_write_cycle[tile] = cycle;
      if (mask != 0) begin
        quad_version_t entry;
        quad_t value = latest(tile, quad);
        for (int lane = 0; lane < 4; lane++) begin
          if (mask[lane]) value[32*lane +: 32] = data[32*lane +: 32];
        end
        entry.index = written[tile];
        entry.value = value;
        history[key].push_back(entry);
      end
      return 1;
    endfunction

    // TEXTURE READ
    function void accept_read(int id, int tile, int quad, int version);
      read_record_t record;
      int behind = (registered[tile] % SEQ_MOD - version + SEQ_MOD) % SEQ_MOD;
      count(CNT_READS, 1, 1);
      if (reads[id].live) fail($sformatf("id %0d reused before its return", id));
      record.live = 1;
      record.tile = tile;
      record.quad = quad;
      record.version = version;
      record.accept_cycle = cycle;
      record.registered_at_accept = registered[tile];
      record.k_version = registered[tile] - behind;
      record.committed_floor = committed_floor[tile];
      record.may_error = written[tile] + 64 - record.k_version > WINDOW - 1 || record.k_version > registered[tile];
      record.must_wait = record.k_version > written[tile] || !touched[tile];
      count(CNT_STALLS, record.must_wait ? 1 : 0, 1);
      count(CNT_OVERFLOWS, 0, 2);
      if (record.may_error) outstanding_may_error++;
      record.alone = 1;
      record.filled_for = 0;
      record.fill_asked = 0;
      not_alone(tile);
      touched[tile] = 1;
      reads[id] = record;
      outstanding++;
    endfunction

    // A read is certainly no error when N - k_V <= 511, and certainly one when V lies beyond every registration up
    // to the return and no more than 512 past the committed count.
    function read_record_t accept_return(int id, quad_t data);
      read_record_t record = reads[id];
      int high;
      int low;
      int ahead;
      bit surely_clean;
      bit surely_error;
      if (!record.live) begin
        fail($sformatf("return for id %0d, which is not outstanding", id));
        return record;
      end
      high = written[record.tile];
      ahead = (record.version - registered[record.tile] % SEQ_MOD + SEQ_MOD) % SEQ_MOD;
      surely_clean = high - record.k_version <= WINDOW - 1;
      surely_error = !surely_clean && ahead >= 1 && ahead <= WINDOW &&
                     record.registered_at_accept + (record.version - record.registered_at_accept % SEQ_MOD + SEQ_MOD) % SEQ_MOD
                       - record.committed_floor <= WINDOW;
      low = (record.k_version > 0) ? record.k_version : 0;
      if (!surely_clean) low = (low < record.committed_floor) ? low : record.committed_floor;
      if (surely_error) low = record.committed_floor;
      if (low > high) begin
        fail($sformatf("id %0d (tile %0d quad %0d version %0d) returned before write %0d was accepted", id, record.tile,
                       record.quad, record.version, low));
      end else if (!in_window(record.tile, record.quad, low, high, data)) begin
        fail($sformatf("id %0d (tile %0d quad %0d version %0d) returned %h, expected the quad after write %0d to %0d (%h to %h)",
                       id, record.tile, record.quad, record.version, data, low, high,
                       value_at(record.tile, record.quad, low), value_at(record.tile, record.quad, high)));
      end
      if (surely_clean && record.k_version > committed_floor[record.tile]) committed_floor[record.tile] = record.k_version;
      if (!surely_clean) begin
        error_event_t event_record;
        event_record.bit_index = ERR_TEX_WINDOW;
        event_record.tile = record.tile;
        event_record.value = record.version;
        event_record.first_cycle = record.accept_cycle;
        event_record.last_cycle = cycle;
        event_record.source = 2;
        event_record.certain = surely_error;
        event_record.id = id;
        events.push_back(event_record);
        error_bits[ERR_TEX_WINDOW] = 1;
        last_error_cycle = cycle;
      end
      if (record.may_error) outstanding_may_error--;
      if (!record.may_error && !surely_clean) fail($sformatf("id %0d was taken for a safe read but may be a port error", id));
      reads[id].live = 0;
      outstanding--;
      return record;
    endfunction

    // Writes that the tile can still take before an outstanding read would fall 511 behind.
    function bit write_room(int tile);
      if (outstanding == 0) return 1;
      foreach (reads[id]) begin
        if (reads[id].live && reads[id].tile == tile && written[tile] + 1 - reads[id].k_version > WINDOW - 16) return 0;
      end
      return 1;
    endfunction

    // All writes accepted before a quiet point have retired.
    function void all_retired();
      for (int tile = 0; tile < TILES; tile++) committed_floor[tile] = written[tile];
    endfunction

    // FILL REQUEST
    function void fill_requested(int tile);
      count(CNT_FILLS, 1, 1);
      if (evicting && evict_tile == tile) fail($sformatf("fill of tile %0d requested before its eviction completed", tile));
      if (outstanding != 0) begin
        foreach (reads[id]) begin
          if (reads[id].live && reads[id].tile == tile && reads[id].alone) begin
            if (reads[id].filled_for) fail($sformatf("tile %0d requested again before read id %0d, filled for it, was served", tile, id));
            reads[id].fill_asked = 1;
          end
        end
      end
    endfunction

    // FLUSH
    function void flush_started(longint at);
      if (!flush_active) begin
        flush_active = 1;
        flush_start_cycle = at;
        for (int tile = 0; tile < TILES; tile++) begin
          flush_floor[tile] = committed_floor[tile];
          flush_written[tile] = written[tile];
        end
      end
    endfunction

    // A tile holds a retired write that no eviction can have carried.
    function bit surely_dirty(int tile);
      return written[tile] > 0 && last_write_cycle[tile] > last_evict_end[tile] && committed_floor[tile] == written[tile];
    endfunction

    // EVICTION BEATS
    function void evict_beat(int tile, beat_t data);
      int high = written[tile];
      if (!evicting) begin
        evicting = 1;
        evict_tile = tile;
        evict_beats = 0;
        evict_written_at_start = written[tile];
        evict_during_flush = flush_active;
        evict_low = flush_active ? flush_floor[tile] : committed_floor[tile];
        if (!maybe_dirty[tile]) fail($sformatf("tile %0d written back without a write since it was last clean", tile));
      end else if (tile != evict_tile) begin
        fail($sformatf("eviction beat %0d names tile %0d, the eviction began with tile %0d", evict_beats, tile, evict_tile));
      end
      if (flush_active && !evict_during_flush) begin
        evict_during_flush = 1;
        if (flush_floor[evict_tile] < evict_low) evict_low = flush_floor[evict_tile];
      end
      for (int half = 0; half < 2; half++) begin
        int quad = 2 * evict_beats + half;
        int last;
        quad_t value = data[128*half +: 128];
        evict_quads[quad] = value;
        if (!match_range(evict_tile, quad, evict_low, high, value, evict_match_first[quad], last)) begin
          fail($sformatf("eviction of tile %0d beat %0d quad %0d carries %h, expected the quad after write %0d to %0d (%h)",
                         evict_tile, evict_beats, quad, value, evict_low, high, latest(evict_tile, quad)));
        end
      end
      evict_beats++;
      if (evict_beats == 8) finish_eviction();
    endfunction

    // A replaced tile has no pending write, so every quad must come from one version. A flush eviction reads the
    // quads at different times while writes go on.
    function void finish_eviction();
      int high = written[evict_tile];
      int first = evict_low;
      int last = high;
      int newest_proven = NONE;
      for (int quad = 0; quad < QUADS; quad++) begin
        int quad_first;
        int quad_last;
        if (match_range(evict_tile, quad, evict_low, high, evict_quads[quad], quad_first, quad_last)) begin
          if (quad_first > first) first = quad_first;
          if (quad_last < last) last = quad_last;
          if (quad_first > newest_proven) newest_proven = quad_first;
        end
      end
      if (!evict_during_flush && first > last) fail($sformatf("eviction of tile %0d mixes quads of different versions", evict_tile));
      for (int quad = 0; quad < QUADS; quad++) l2_memory[evict_tile * QUADS + quad] = evict_quads[quad];
      // The tile is clean again only when the beats surely hold every write accepted so far. A flush may begin
      // reading a tile long before its first beat, so only writes retired before the flush started count.
      if (evict_during_flush) maybe_dirty[evict_tile] = written[evict_tile] != flush_written[evict_tile] ||
                                                        flush_floor[evict_tile] < flush_written[evict_tile];
      else maybe_dirty[evict_tile] = newest_proven < written[evict_tile];
      last_evict_end[evict_tile] = cycle;
      evictions_of[evict_tile]++;
      count(CNT_EVICTIONS, 1, 1);
      evicting = 0;
    endfunction

    // After a flush in a quiet moment the L2 holds every tile as last written.
    function void check_l2_current();
      int wrong = 0;
      foreach (history[key]) begin
        int tile = key / QUADS;
        int quad = key % QUADS;
        if (l2_quad(tile, quad) !== latest(tile, quad)) begin
          wrong++;
          if (wrong <= 4) fail($sformatf("L2 holds %h for tile %0d quad %0d after the flush, expected %h", l2_quad(tile, quad), tile,
                                         quad, latest(tile, quad)));
        end
      end
    endfunction

  endclass

endpackage
