// Shared testbench state and the reference rules of the match extender.
`timescale 1ns/1ps

package mxe_tb_pkg;

  // LIMITS
  localparam longint unsigned ADDRESS_END = 64'h0001_0000_0000_0000;
  localparam longint unsigned WINDOW_BYTES = 256;
  localparam longint unsigned HELD_BYTES = 8192;
  localparam longint unsigned AGE_LIMIT = 8128;
  localparam longint unsigned LEAD_LIMIT = 4096;
  localparam int unsigned BACKWARD_LIMIT = 64;
  localparam longint unsigned LENGTH_LIMIT = 65535;

  typedef enum int {
    RESULT_MATCH,
    RESULT_MALFORMED,
    RESULT_AGE,
    RESULT_ANCHOR,
    RESULT_ERROR_DROP,
    RESULT_ERROR_TRUNC
  } result_t;

  typedef struct {
    longint unsigned offset;
    longint unsigned address;
    int unsigned anchor;
    longint unsigned count;        // accepted count at intake
    bit stream_end;                // STREAM_END at intake
    result_t result;
    int unsigned backward;
    longint unsigned forward;
    int unsigned parks;
    logic [95:0] match_data;
    longint unsigned error_base;
    bit live;
    bit slot;                      // passed the intake checks
    bit finished;
    longint unsigned accept_cycle;
    longint unsigned finish_cycle;
    longint unsigned land_cycle;     // R transfer of the last window's last beat
    int unsigned windows_requested;
    int unsigned windows_returned;
    bit shared_window;             // a window base also used by another live slot
    int unsigned drop_hold_cycles;
    int unsigned held_cycles;      // stream stalls explained by this slot
  } candidate_t;

  typedef struct packed {
    int unsigned candidates;
    int unsigned emitted;
    int unsigned malformed;
    int unsigned age;
    int unsigned anchor;
    int unsigned error_drop;
    int unsigned error_trunc;
    int unsigned parks;
  } counters_t;

  typedef enum int {
    OFFER_PLAIN,
    OFFER_AGE_PROBE,
    OFFER_LEAD_PROBE,
    OFFER_BEHIND_PROBE,
    OFFER_SPREAD_PROBE
  } offer_kind_t;

  typedef struct {
    longint unsigned after;
    logic [127:0] data;
    offer_kind_t kind;
    longint probe;
  } offer_t;

  typedef struct {
    int unsigned count;
    longint unsigned first;
    longint unsigned spacing;
    longint unsigned ahead;          // how far a candidate may lead the stream when offered
    bit after_anchor;                // offer once the anchor bytes are in
    bit fill;
    int unsigned park_percent;
    int unsigned parks_min;
    int unsigned parks_max;
    int unsigned cross_percent;
    int unsigned fresh_error_percent;
    int unsigned park_error_percent;
    int unsigned false_anchor_percent;
  } plan_t;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // CACHE IMAGE
  logic [255:0] cache_lines [longint unsigned];
  bit error_lines [longint unsigned];
  longint unsigned region_next = 64'h0000_3A50_0000_0000;

  // STREAM
  logic [7:0] stream_bytes [];
  longint unsigned stream_length = 0;
  longint unsigned accepted_count = 0;
  longint unsigned stream_limit = 0;
  int unsigned stream_rate = 8;
  int unsigned stream_credit = 0;
  bit stream_presenting = 0;
  bit stream_open = 0;
  bit stream_end_state = 0;
  longint unsigned stream_stalls = 0;
  longint unsigned stream_stalls_in_phase = 0;
  int unsigned stream_unexplained_total = 0;
  longint unsigned stall_first_floor = 0;
  longint unsigned stall_park_floor = 0;
  longint unsigned stall_intake_drop = 0;
  longint unsigned stale_floor_passes = 0;   // transfers over the old floor of a parked live match
  longint unsigned stale_floor_passes_twice = 0;
  int hold_list [$];

  // CANDIDATES
  longint unsigned core_cycle = 0;
  offer_t offers [$];
  bit offer_presenting = 0;
  bit offers_enabled = 1;
  bit cand_open = 0;
  int unsigned offer_idle_cycles = 0;
  int unsigned cand_unexplained_run = 0;
  int unsigned cand_unexplained_total = 0;
  int unsigned cand_unexplained_longest = 0;
  longint unsigned cand_low_acceptance = 0;
  longint unsigned cand_low_slots = 0;
  longint unsigned cand_low_queue = 0;
  longint unsigned cand_low_other = 0;
  longint unsigned last_accept_cycle = 0;
  real queue_blocked_ns = -1000.0;
  bit queue_blocked_split = 0;               // a second burst was still to go when the master was held
  longint unsigned accept_cycles [$];
  candidate_t candidates [$];
  int unsigned live_count = 0;
  int unsigned limit_hits [3];

  // SCOREBOARD
  int expected_matches [logic [95:0]];
  int match_owner [logic [79:0]];
  int unsigned pending_matches = 0;
  int unsigned received_matches = 0;
  int unsigned truncated_received = 0;
  bit tolerant = 0;
  bit expect_from_case = 0;
  counters_t expected;
  int unsigned match_ready_percent = 100;
  bit match_hold = 0;

  // MEMORY SETTINGS
  real memory_latency_ns = 250.0;
  int unsigned memory_extra_latency_ns = 0;  // random extra per burst
  bit memory_interleave = 0;
  int unsigned memory_gap_percent = 0;
  int unsigned memory_arready_stall_percent = 0;
  bit memory_hold_arready = 0;
  bit memory_reset_arready = 1;              // axi_arready while mem_rst_n is low
  bit memory_pause = 0;                      // no beat is returned
  int unsigned memory_beat_gap = 0;          // idle mem_clk cycles after each beat
  bit held_windows [longint unsigned];       // windows whose beats are kept back
  longint unsigned beat_script [$];          // window of each next beat, in order

  // WINDOW BOOKKEEPING
  int expected_windows [longint unsigned];
  int optional_windows [longint unsigned];       // windows of a core epoch ended by reset
  int window_owner [longint unsigned];
  int unsigned window_number [longint unsigned];
  int window_arid [longint unsigned];            // ARID of the latest read of each window
  bit windows_strict = 1;
  int unsigned window_requests = 0;
  int unsigned burst_requests = 0;
  int unsigned split_windows = 0;
  int unsigned error_beats_sent = 0;
  int unsigned max_outstanding = 0;
  int unsigned out_of_order_beats = 0;
  int unsigned outstanding_bursts = 0;
  int unsigned core_resets_with_reads = 0;

  // CHECK ACCOUNTING
  int unsigned failures = 0;
  int unsigned checks = 0;

  // Class methods are not inlined at each call, which keeps the generated model small.
  class bench;

    static function automatic void random_seed(longint unsigned seed);
      random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (random_state == 0) random_state = 1;
    endfunction
    // The name is folded into the seed, so that workloads given one seed number draw apart.
    static function automatic void random_seed_named(longint unsigned seed, string name);
      longint unsigned mixed;
      mixed = seed;
      for (int i = 0; i < name.len(); i++) mixed = (mixed ^ longint'(name[i])) * 64'h0000_0100_0000_01B3;
      bench::random_seed(mixed);
    endfunction
    static function automatic longint unsigned random64();
      random_state = random_state ^ (random_state >> 12);
      random_state = random_state ^ (random_state << 25);
      random_state = random_state ^ (random_state >> 27);
      return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction
    static function automatic longint unsigned random_range(longint unsigned low, longint unsigned high);
      if (high <= low) return low;
      return low + (bench::random64() >> 8) % (high - low + 1);
    endfunction
    static function automatic bit random_percent(int unsigned percent);
      return (bench::random64() >> 8) % 100 < percent;
    endfunction
    static function automatic logic [7:0] default_byte(longint unsigned a);
      int unsigned sum;
      sum = a[7:0] * 151 + a[15:8] * 89 + a[23:16] * 53 + a[31:24] * 31 + a[39:32] * 17 + a[47:40] * 7 + 'h5A;
      return sum[7:0];
    endfunction
    static function automatic logic [255:0] default_line(longint unsigned line);
      logic [255:0] data;
      for (int k = 0; k < 32; k++) data[8*k +: 8] = bench::default_byte((line << 5) + k);
      return data;
    endfunction
    static function automatic logic [255:0] cache_line(longint unsigned line);
      if (cache_lines.exists(line)) return cache_lines[line];
      return bench::default_line(line);
    endfunction
    static function automatic logic [7:0] cache_byte(longint unsigned a);
      logic [255:0] data;
      data = bench::cache_line(a >> 5);
      return data[8*a[4:0] +: 8];
    endfunction
    static function automatic void set_cache_byte(longint unsigned a, logic [7:0] value);
      logic [255:0] data;
      data = bench::cache_line(a >> 5);
      data[8*a[4:0] +: 8] = value;
      cache_lines[a >> 5] = data;
    endfunction
    static function automatic void clear_cache();
      cache_lines.delete();
      error_lines.delete();
    endfunction
    static function automatic bit window_failed(longint unsigned base);
      for (longint unsigned k = 0; k < 8; k++) begin
        if (error_lines.exists((base >> 5) + k)) return 1;
      end
      return 0;
    endfunction
    static function automatic void stream_random(longint unsigned length);
      stream_bytes = new[length];
      stream_length = length;
      for (longint unsigned k = 0; k < length; k++) stream_bytes[k] = bench::random64() >> 56;
    endfunction
    static function automatic int stream_byte(longint unsigned offset);
      if (offset >= stream_length) return -1;
      return int'(stream_bytes[offset]);
    endfunction
    static function automatic logic [127:0] stream_word(longint unsigned index);
      logic [127:0] word;
      for (int k = 0; k < 16; k++) begin
        longint unsigned offset = index * 16 + k;
        word[8*k +: 8] = (offset < stream_length) ? stream_bytes[offset] : 8'h00;
      end
      return word;
    endfunction
    static function automatic longint unsigned window_base(longint unsigned a);
      longint unsigned base;
      base = (a < 64) ? 0 : ((a - 64) & ~64'd31);
      if (base > ADDRESS_END - WINDOW_BYTES) base = ADDRESS_END - WINDOW_BYTES;
      return base;
    endfunction
    static function automatic longint unsigned next_window(longint unsigned base);
      if (base + WINDOW_BYTES > ADDRESS_END - WINDOW_BYTES) return ADDRESS_END - WINDOW_BYTES;
      return base + WINDOW_BYTES;
    endfunction

    static function automatic longint unsigned window_of(longint unsigned address, int unsigned index);
      longint unsigned base;
      base = bench::window_base(address);
      for (int unsigned k = 0; k < index; k++) base = bench::next_window(base);
      return base;
    endfunction

    static function automatic bit window_crosses_page(longint unsigned base);
      return (base >> 12) != ((base + WINDOW_BYTES - 1) >> 12);
    endfunction
    // Bytes at or beyond stream_length compare as mismatches, which is what STREAM_END gives once the
    // whole stream is in; a run that leaves STREAM_END clear keeps every match short of the end.
    static function automatic candidate_t extend(candidate_t c);
      longint unsigned base;
      longint unsigned a;
      int s;
      int unsigned b;
      longint unsigned f;
      bit mismatch;
      base = bench::window_base(c.address);
      c.parks = 0;
      c.backward = 0;
      c.forward = 0;
      c.error_base = 0;
      if (bench::window_failed(base)) begin
        c.result = RESULT_ERROR_DROP;
        c.error_base = base;
        return c;
      end

      b = 0;
      while (b < BACKWARD_LIMIT && b < c.address && b < c.offset) begin
        s = bench::stream_byte(c.offset - 1 - b);
        if (s < 0 || s != int'(bench::cache_byte(c.address - 1 - b))) break;
        b++;
      end

      f = 0;
      c.result = RESULT_MATCH;
      mismatch = 0;
      forever begin
        a = c.address + f;
        if (a >= ADDRESS_END) break;
        if (b + f >= LENGTH_LIMIT) break;
        if (a == base + WINDOW_BYTES) begin
          c.parks++;
          base = bench::next_window(base);
          if (bench::window_failed(base)) begin
            c.result = RESULT_ERROR_TRUNC;
            c.error_base = base;
            break;
          end
        end
        s = bench::stream_byte(c.offset + f);
        if (s < 0 || s != int'(bench::cache_byte(a))) begin
          mismatch = 1;
          break;
        end
        f++;
      end

      // Only a mismatch drops an anchor. A length or address stop inside it, and a failed window after
      // a park inside it, still send the bytes compared equal.
      c.backward = b;
      c.forward = f;
      if (mismatch && f < c.anchor) c.result = RESULT_ANCHOR;
      c.match_data = {16'(b + f), 48'(c.address - b), 32'(c.offset - b)};
      return c;
    endfunction
    static function automatic candidate_t intake(logic [127:0] data, longint unsigned count, bit stream_end);
      candidate_t c;
      longint unsigned low;
      c.result = RESULT_MATCH;
      c.backward = 0;
      c.forward = 0;
      c.parks = 0;
      c.match_data = '0;
      c.error_base = 0;
      c.offset = data[63:0];
      c.address = data[111:64];
      c.anchor = data[127:112];
      c.count = count;
      c.stream_end = stream_end;
      c.live = 0;
      c.slot = 0;
      c.finished = 0;
      c.accept_cycle = 0;
      c.finish_cycle = 0;
      c.land_cycle = 0;
      c.windows_requested = 0;
      c.windows_returned = 0;
      c.shared_window = 0;
      c.drop_hold_cycles = 0;
      c.held_cycles = 0;
      low = (c.offset < 64) ? 0 : c.offset - 64;
      if (c.anchor == 0 || c.offset > count + LEAD_LIMIT || (stream_end && c.offset >= count)) begin
        c.result = RESULT_MALFORMED;
        return c;
      end
      if (count > AGE_LIMIT && low < count - AGE_LIMIT) begin
        c.result = RESULT_AGE;
        return c;
      end
      c = bench::extend(c);
      c.live = 1;
      c.slot = 1;
      return c;
    endfunction
    static function automatic logic [127:0] candidate_data(longint unsigned offset, longint unsigned address,
                                                    int unsigned anchor);
      return {16'(anchor), 48'(address), offset};
    endfunction
    static function automatic string result_name(result_t result);
      case (result)
        RESULT_MATCH: return "match";
        RESULT_MALFORMED: return "malformed";
        RESULT_AGE: return "age";
        RESULT_ANCHOR: return "anchor";
        RESULT_ERROR_DROP: return "error drop";
        RESULT_ERROR_TRUNC: return "error trunc";
        default: return "?";
      endcase
    endfunction
    // WINDOW EVENTS
    static function automatic void window_requested(longint unsigned base);
      int index;
      if (!window_owner.exists(base)) return;
      index = window_owner[base];
      if (index < 0 || index >= candidates.size()) return;
      if (window_number[base] + 1 > candidates[index].windows_requested)
        candidates[index].windows_requested = window_number[base] + 1;
    endfunction

    static function automatic void window_returned(longint unsigned base);
      int index;
      if (!window_owner.exists(base)) return;
      index = window_owner[base];
      if (index < 0 || index >= candidates.size()) return;
      if (window_number[base] + 1 > candidates[index].windows_returned)
        candidates[index].windows_returned = window_number[base] + 1;
      candidates[index].land_cycle = core_cycle;
    endfunction

    static function automatic void fail(string reason);
      failures++;
      if (failures <= 40) $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
      else if (failures == 41) $display("BENCH FAIL further failures not printed");
    endfunction
    static function automatic void check(bit condition, string reason);
      checks++;
      if (!condition) bench::fail(reason);
    endfunction

  endclass

  class traffic;

    // CANDIDATE INTAKE
    static function automatic void accept_candidate(logic [127:0] data);
      candidate_t c;
      int index;
      longint unsigned window;
      longint margin;
      c = bench::intake(data, accepted_count, stream_end_state);
      c.accept_cycle = core_cycle;
      index = candidates.size();
      accept_cycles.push_back(core_cycle);
      last_accept_cycle = core_cycle;
      hold_list.push_back(index);
      expected.candidates++;

      if (accepted_count > AGE_LIMIT && c.anchor != 0) begin
        margin = longint'((c.offset < 64) ? 0 : c.offset - 64) - longint'(accepted_count - AGE_LIMIT);
        if (margin >= -1 && margin <= 1) limit_hits[margin + 1]++;
      end

      case (c.result)
        RESULT_MALFORMED: expected.malformed++;
        RESULT_AGE: expected.age++;
        RESULT_ANCHOR: expected.anchor++;
        RESULT_ERROR_DROP: expected.error_drop++;
        RESULT_ERROR_TRUNC: begin
          expected.error_trunc++;
          expected.emitted++;
        end
        default: expected.emitted++;
      endcase

      if (c.live) begin
        live_count++;
        expected.parks += c.parks;

        // Window owners, for the floors
        for (int unsigned k = 0; k <= c.parks; k++) begin
          window = bench::window_of(c.address, k);
          if (window_owner.exists(window) && window_owner[window] < index && !candidates[window_owner[window]].finished) begin
            candidates[window_owner[window]].shared_window = 1;
            c.shared_window = 1;
          end
          window_owner[window] = index;
          window_number[window] = k;
        end

        if (!expect_from_case) begin
          for (int unsigned k = 0; k <= c.parks; k++) begin
            window = bench::window_of(c.address, k);
            if (expected_windows.exists(window)) expected_windows[window]++;
            else expected_windows[window] = 1;
          end
          if (c.result == RESULT_MATCH || c.result == RESULT_ERROR_TRUNC) begin
            if (expected_matches.exists(c.match_data)) expected_matches[c.match_data]++;
            else expected_matches[c.match_data] = 1;
            pending_matches++;
          end
        end
        match_owner[c.match_data[79:0]] = match_owner.exists(c.match_data[79:0]) ? -1 : index;
      end
      candidates.push_back(c);
    endfunction

    static function automatic bit truncation_allowed(candidate_t c, int unsigned length);
      longint unsigned base;
      longint unsigned reached;
      base = bench::window_base(c.address);
      for (int unsigned k = 1; k <= c.parks; k++) begin
        reached = base + WINDOW_BYTES - c.address;
        base = bench::next_window(base);
        if (c.backward + reached == length) return 1;
      end
      return 0;
    endfunction

    // MATCH OUTPUT
    static function automatic void receive_match(logic [95:0] data);
      int index;
      received_matches++;
      index = match_owner.exists(data[79:0]) ? match_owner[data[79:0]] : -1;
      if (expected_matches.exists(data) && expected_matches[data] > 0) begin
        expected_matches[data]--;
        pending_matches--;
        if (index >= 0 && candidates[index].live) begin
          candidates[index].live = 0;
          candidates[index].finished = 1;
          candidates[index].finish_cycle = core_cycle;
          live_count--;
        end
        return;
      end
      if (tolerant && index >= 0 && candidates[index].live && traffic::truncation_allowed(candidates[index], data[95:80])) begin
        if (candidates[index].result == RESULT_MATCH || candidates[index].result == RESULT_ERROR_TRUNC) begin
          expected_matches[candidates[index].match_data]--;
          pending_matches--;
        end
        candidates[index].live = 0;
        candidates[index].finished = 1;
        candidates[index].finish_cycle = core_cycle;
        live_count--;
        truncated_received++;
        return;
      end
      bench::fail($sformatf("unexpected match: offset %h address %h length %0d", data[31:0], data[79:32], data[95:80]));
    endfunction

    // FLOORS
    static function automatic longint unsigned first_floor(candidate_t c);
      return (c.offset < 64) ? 0 : c.offset - 64;
    endfunction

    // Floor 0 holds from acceptance, floor k from the k-th park: the byte at the start of window k
    static function automatic longint unsigned floor_value(candidate_t c, int unsigned k);
      if (k == 0) return traffic::first_floor(c);
      return c.offset + (bench::window_of(c.address, k - 1) + WINDOW_BYTES - c.address);
    endfunction

    // A park is confirmed by the next window's AR. Between the landing of a window and that AR the
    // engine may already have parked, so both floors are possible then. Waits move a floor to within
    // 80 bytes of C, which never meets the block being overwritten.
    static function automatic int confirmed_floor(candidate_t c);
      return (c.windows_requested >= 2) ? int'(c.windows_requested) - 1 : 0;
    endfunction

    static function automatic bit floor_possible(candidate_t c, longint unsigned block);
      int confirmed;
      if (!c.slot) begin
        return core_cycle >= c.accept_cycle + 1 && core_cycle <= c.accept_cycle + 5 && c.drop_hold_cycles < 4 &&
               (traffic::first_floor(c) >> 8) == block;
      end
      if (core_cycle < c.accept_cycle + 1) return 0;
      if (c.finished && core_cycle > c.finish_cycle + 1) return 0;
      if (c.shared_window) begin
        for (int unsigned k = 0; k <= c.parks; k++) begin
          if ((traffic::floor_value(c, k) >> 8) == block) return 1;
        end
        return 0;
      end
      confirmed = traffic::confirmed_floor(c);
      if ((traffic::floor_value(c, confirmed) >> 8) == block) return 1;
      if (c.windows_requested >= 1 && c.windows_returned >= c.windows_requested && confirmed < int'(c.parks))
        return (traffic::floor_value(c, confirmed + 1) >> 8) == block;
      return 0;
    endfunction

    // Floors that no event can have moved yet: before the first window lands, and after a park
    // until the next window lands
    static function automatic bit floor_certain(candidate_t c, longint unsigned block);
      if (tolerant || !c.slot || c.finished || c.shared_window) return 0;
      if (c.windows_requested <= 1 && c.windows_returned == 0 && core_cycle >= c.accept_cycle + 4)
        return (traffic::first_floor(c) >> 8) == block;
      if (c.windows_requested >= 2 && c.windows_returned < c.windows_requested)
        return (traffic::floor_value(c, c.windows_requested - 1) >> 8) == block;
      return 0;
    endfunction

    // Floors that a park has replaced; returns the number of confirmed parks
    static function automatic int floor_stale(candidate_t c, longint unsigned block);
      int confirmed;
      if (!c.slot || c.finished || c.shared_window) return 0;
      confirmed = traffic::confirmed_floor(c);
      for (int k = 0; k < confirmed; k++) begin
        if ((traffic::floor_value(c, k) >> 8) == block) return confirmed;
      end
      return 0;
    endfunction

    static function automatic void prune_floors();
      int kept [$];
      foreach (hold_list[i]) begin
        candidate_t c;
        c = candidates[hold_list[i]];
        if (c.slot && !(c.finished && core_cycle > c.finish_cycle + 2)) kept.push_back(hold_list[i]);
        else if (!c.slot && core_cycle <= c.accept_cycle + 5) kept.push_back(hold_list[i]);
      end
      hold_list = kept;
    endfunction

    // HOLD-OFF CHECKS
    static function automatic void stream_stalled();
      longint unsigned block;
      int stale;
      int drop;
      bit first;
      bit park;
      if (accepted_count < HELD_BYTES) begin
        stream_unexplained_total++;
        bench::fail($sformatf("strm_ready low at count %0d, below 8192", accepted_count));
        return;
      end
      block = (accepted_count - HELD_BYTES) >> 8;
      first = 0;
      park = 0;
      drop = -1;
      stale = 0;
      foreach (hold_list[i]) begin
        candidate_t c;
        c = candidates[hold_list[i]];
        if (traffic::floor_possible(c, block)) begin
          if (!c.slot) begin
            if (drop < 0) drop = hold_list[i];
          end else begin
            candidates[hold_list[i]].held_cycles++;
            if (traffic::confirmed_floor(c) == 0 && (traffic::first_floor(c) >> 8) == block) first = 1;
            else park = 1;
          end
        end
        if (traffic::floor_stale(c, block) > stale) stale = traffic::floor_stale(c, block);
      end
      if (first) stall_first_floor++;
      else if (park) stall_park_floor++;
      else if (drop >= 0) begin
        candidates[drop].drop_hold_cycles++;
        stall_intake_drop++;
      end else begin
        stream_unexplained_total++;
        if (stale > 0)
          bench::fail($sformatf("strm_ready low at count %0d, held by the old floor of a match that parked %0d times",
                                accepted_count, stale));
        else
          bench::fail($sformatf("strm_ready low at count %0d with no live slot floor in block %0d", accepted_count,
                                block));
      end
    endfunction

    static function automatic void stream_transferred(longint unsigned count);
      longint unsigned block;
      int stale;
      if (count < HELD_BYTES) return;
      block = (count - HELD_BYTES) >> 8;
      stale = 0;
      foreach (hold_list[i]) begin
        candidate_t c;
        c = candidates[hold_list[i]];
        if (traffic::floor_certain(c, block)) begin
          bench::fail($sformatf("stream word accepted at count %0d over the floor of a live slot (offset %0d)", count,
                                c.offset));
        end
        if (traffic::floor_stale(c, block) > stale) stale = traffic::floor_stale(c, block);
      end
      if (stale >= 1) stale_floor_passes++;
      if (stale >= 2) stale_floor_passes_twice++;
    endfunction

    // CANDIDATE PORT EXPLANATION
    // 1: the two cycles after an acceptance, 2: every free slot claimed, 3: request queue held by the
    // AXI master, 0: none of these. A match reaches the port at least a cycle after it enters the
    // output queue and frees its slot, the slot can be taken from the cycle after that, and cand_ready
    // is a register, so a slot counts as claimed for two cycles after its match transfer.
    static function automatic int cand_low_reason(real queue_tail_ns);
      int unsigned claimed;
      if (accept_cycles.size() > 0 && core_cycle - last_accept_cycle <= 2) return 1;
      claimed = live_count;
      foreach (hold_list[i]) begin
        candidate_t c;
        c = candidates[hold_list[i]];
        if (!c.slot && core_cycle <= c.accept_cycle + 5) claimed++;
        if (c.slot && c.finished && core_cycle <= c.finish_cycle + 2) claimed++;
      end
      if (claimed >= 64) return 2;
      if ($realtime - queue_blocked_ns <= queue_tail_ns) return 3;
      return 0;
    endfunction

    // PROBES BUILT AT OFFER TIME
    static function automatic longint unsigned take_region(longint unsigned bytes);
      longint unsigned base;
      base = region_next;
      region_next = region_next + (((bytes + 16384) >> 12) << 12);
      return base;
    endfunction

    // Bytes of the cache are set so that the match has the given lengths; a mismatch is forced just outside.
    static function automatic void shape_cache(longint unsigned offset, longint unsigned address, int unsigned backward,
                                        longint unsigned forward);
      for (int unsigned k = 1; k <= backward; k++) begin
        if (offset >= k && address >= k) bench::set_cache_byte(address - k, stream_bytes[offset - k]);
      end
      if (backward < BACKWARD_LIMIT && offset > backward && address > backward && offset - backward - 1 < stream_length)
        bench::set_cache_byte(address - backward - 1, ~stream_bytes[offset - backward - 1]);
      for (longint unsigned k = 0; k < forward; k++) begin
        if (offset + k < stream_length && address + k < ADDRESS_END) bench::set_cache_byte(address + k, stream_bytes[offset + k]);
      end
      if (offset + forward < stream_length && address + forward < ADDRESS_END)
        bench::set_cache_byte(address + forward, ~stream_bytes[offset + forward]);
    endfunction

    // The stream is shaped instead where several candidates share cache lines, at addresses 0 to 63 and near 2^48.
    static function automatic void shape_stream(longint unsigned offset, longint unsigned address, int unsigned backward,
                                         longint unsigned forward);
      for (int unsigned k = 1; k <= backward; k++) begin
        if (offset >= k && address >= k) stream_bytes[offset - k] = bench::cache_byte(address - k);
      end
      if (backward < BACKWARD_LIMIT && offset > backward && address > backward)
        stream_bytes[offset - backward - 1] = ~bench::cache_byte(address - backward - 1);
      for (longint unsigned k = 0; k < forward; k++) begin
        if (offset + k < stream_length && address + k < ADDRESS_END) stream_bytes[offset + k] = bench::cache_byte(address + k);
      end
      if (offset + forward < stream_length && address + forward < ADDRESS_END)
        stream_bytes[offset + forward] = ~bench::cache_byte(address + forward);
    endfunction

    static function automatic logic [127:0] build_probe(offer_t offer);
      longint unsigned offset;
      longint unsigned address;
      int unsigned forward;
      if (offer.kind == OFFER_BEHIND_PROBE) return traffic::behind_candidate(offer.probe != 0);
      if (offer.kind == OFFER_SPREAD_PROBE) return traffic::spread_candidate();
      if (offer.kind == OFFER_AGE_PROBE) offset = accepted_count - AGE_LIMIT + 64 + offer.probe;
      else offset = accepted_count + LEAD_LIMIT + offer.probe;
      address = traffic::take_region(1024) + 4096 + bench::random_range(0, 4095);
      forward = bench::random_range(16, 100);
      traffic::shape_cache(offset, address, 64, forward);
      return bench::candidate_data(offset, address, 8);
    endfunction

    // A candidate 300 to 1200 bytes behind the count, with one window and its match ending in it.
    // The uniform mix has b from 0 to 64 and any end, the window-filling mix b = 64 and its unequal
    // byte at the window's last byte.
    static function automatic logic [127:0] behind_candidate(bit fill);
      longint unsigned offset;
      longint unsigned address;
      longint unsigned window_end;
      longint unsigned forward;
      int unsigned backward;
      int unsigned anchor;
      offset = accepted_count - bench::random_range(300, 1200);
      address = traffic::pick_address(WINDOW_BYTES * 2, 0);
      window_end = bench::window_base(address) + WINDOW_BYTES - address;
      anchor = bench::random_range(4, 16);
      if (fill) begin
        backward = 64;
        forward = window_end - 1;
      end else begin
        backward = bench::random_range(0, 64);
        forward = bench::random_range(anchor, window_end - 1);
      end
      traffic::shape_cache(offset, address, backward, forward);
      return bench::candidate_data(offset, address, anchor);
    endfunction

    // A candidate 0 to 2048 bytes ahead of the count, with one window and its match ending in it
    static function automatic logic [127:0] spread_candidate();
      longint unsigned offset;
      longint unsigned address;
      longint unsigned window_end;
      longint unsigned forward;
      int unsigned backward;
      int unsigned anchor;

      // The stream is drawn 64 KB at a time and kept at least 8 KB ahead of the count, so that every
      // candidate finds its bytes drawn and the stream never stops at the end of what was drawn.
      if (accepted_count + 8192 > stream_length) begin
        traffic::stream_extend(accepted_count + 65536);
        stream_limit = stream_length;
      end

      offset = accepted_count + bench::random_range(0, 2048);
      address = traffic::pick_address(WINDOW_BYTES * 2, 0);
      window_end = bench::window_base(address) + WINDOW_BYTES - address;
      anchor = bench::random_range(1, 32);
      backward = bench::random_range(0, 64);
      forward = bench::random_range(anchor, window_end - 1);
      traffic::shape_cache(offset, address, backward, forward);
      return bench::candidate_data(offset, address, anchor);
    endfunction

    // TRAFFIC PLANS
    static function automatic plan_t plan_default(int unsigned count, longint unsigned first, longint unsigned spacing);
      plan_t plan;
      plan = '{default: 0};
      plan.count = count;
      plan.first = first;
      plan.spacing = spacing;
      plan.ahead = 2048;
      plan.parks_min = 1;
      plan.parks_max = 1;
      return plan;
    endfunction

    static function automatic void stream_extend(longint unsigned length);
      longint unsigned old;
      if (length <= stream_length) return;
      old = stream_length;
      stream_bytes = new[length](stream_bytes);
      stream_length = length;
      for (longint unsigned k = old; k < length; k++) stream_bytes[k] = bench::random64() >> 56;
    endfunction

    static function automatic longint unsigned pick_address(longint unsigned span, bit crossing);
      longint unsigned region;
      region = traffic::take_region(span);
      if (crossing) return region + 4096 + bench::random_range(3936, 4095);
      return region + 4096 + bench::random_range(0, 4095);
    endfunction

    static function automatic void add_offer(longint unsigned after, logic [127:0] data);
      offer_t offer;
      offer.after = after;
      offer.data = data;
      offer.kind = OFFER_PLAIN;
      offer.probe = 0;
      offers.push_back(offer);
    endfunction

    static function automatic void add_probe(offer_kind_t kind, longint probe, longint unsigned after);
      offer_t offer;
      offer.after = after;
      offer.data = '0;
      offer.kind = kind;
      offer.probe = probe;
      offers.push_back(offer);
    endfunction

    // One shaped candidate with its cache region; returns the anchor address.
    static function automatic longint unsigned shaped_candidate(longint unsigned offset, int unsigned anchor, int parks,
                                                         bit fill, bit crossing, bit fresh_error, bit park_error,
                                                         bit false_anchor, longint unsigned after);
      longint unsigned address;
      longint unsigned base;
      longint unsigned forward;
      longint unsigned window_end;
      int unsigned backward;
      int unsigned failing;
      address = traffic::pick_address(WINDOW_BYTES * (parks + 2), crossing);
      base = bench::window_base(address);
      window_end = base + WINDOW_BYTES - address;
      backward = bench::random_range(0, 64);
      if (fill) begin
        backward = 64;
        forward = window_end - 1;
      end else if (parks > 0) begin
        forward = bench::random_range(window_end + WINDOW_BYTES * (parks - 1) + 1, window_end + WINDOW_BYTES * parks - 2);
      end else begin
        forward = bench::random_range(anchor, window_end - 1);
      end
      if (false_anchor) forward = bench::random_range(0, anchor - 1);
      traffic::stream_extend(offset + forward + 1024);
      traffic::shape_cache(offset, address, backward, forward);
      if (fresh_error) error_lines[(base >> 5) + bench::random_range(0, 7)] = 1;
      if (park_error && parks > 0) begin
        failing = bench::random_range(1, parks);
        error_lines[((base + WINDOW_BYTES * failing) >> 5) + bench::random_range(0, 7)] = 1;
      end
      traffic::add_offer(after, bench::candidate_data(offset, address, anchor));
      return address;
    endfunction

    static function automatic void plan_traffic(plan_t plan);
      longint unsigned offset;
      longint unsigned after;
      int unsigned anchor;
      int parks;
      for (int unsigned i = 0; i < plan.count; i++) begin
        offset = plan.first + plan.spacing * i;
        anchor = bench::random_range(4, 16);
        parks = bench::random_percent(plan.park_percent) ? int'(bench::random_range(plan.parks_min, plan.parks_max)) : 0;
        if (plan.after_anchor) after = offset + anchor;
        else after = (offset > plan.ahead) ? offset - plan.ahead : 0;
        void'(traffic::shaped_candidate(offset, anchor, parks, plan.fill, bench::random_percent(plan.cross_percent),
                               bench::random_percent(plan.fresh_error_percent), bench::random_percent(plan.park_error_percent),
                               bench::random_percent(plan.false_anchor_percent), after));
      end
    endfunction

    // Offers go out in queue order, so plans made separately are merged by their stream position.
    static function automatic void sort_offers();
      offer_t offer;
      int j;
      for (int i = 1; i < offers.size(); i++) begin
        offer = offers[i];
        j = i - 1;
        while (j >= 0 && offers[j].after > offer.after) begin
          offers[j + 1] = offers[j];
          j--;
        end
        offers[j + 1] = offer;
      end
    endfunction

    static function automatic real cycles_per_candidate(int unsigned first, int unsigned last);
      if (last >= accept_cycles.size() || last <= first) return 0.0;
      return real'(accept_cycles[last] - accept_cycles[first]) / real'(last - first);
    endfunction

    static function automatic string counters_text(counters_t c);
      return $sformatf("cand %0d match %0d malformed %0d age %0d anchor %0d err_drop %0d err_trunc %0d park %0d",
                       c.candidates, c.emitted, c.malformed, c.age, c.anchor, c.error_drop, c.error_trunc, c.parks);
    endfunction

  endclass

endpackage
