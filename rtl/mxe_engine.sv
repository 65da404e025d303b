// Extension engine comparing 16 bytes of window and stream a cycle.
module mxe_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // START
  input  logic         start,
  input  logic [5:0]   start_slot,
  input  logic         start_failed,
  input  logic [255:0] context_data,
  output logic         idle,

  // STREAM STATE
  input  logic [9:0]   written_next,      // Cw / 16 in the next cycle
  input  logic         stream_end,

  // ANCHOR LOOKUP
  input  logic         start_lane,        // the comparator has a lane for the window
  input  logic         lookup_hit,        // a lane held the slot, 4 cycles after the start
  input  logic [8:0]   lookup_next,       // its compared-up-to position
  input  logic         lookup_unequal,
  input  logic         late_valid,        // an update that met the lookup, a cycle later
  input  logic [8:0]   late_next,
  input  logic         late_unequal,

  // HISTORY READS
  output logic         history_primary_valid,
  output logic         history_primary_bank,
  output logic [7:0]   history_primary_address,
  output logic         history_secondary_valid,
  output logic [7:0]   history_secondary_address,
  input  logic         history_primary_grant,
  input  logic         history_secondary_grant,
  input  logic [255:0] history_data0,
  input  logic [255:0] history_data1,

  // STREAM READS
  output logic         stream_primary_valid,
  output logic         stream_primary_bank,
  output logic [7:0]   stream_primary_address,
  output logic         stream_secondary_valid,
  output logic [7:0]   stream_secondary_address,
  input  logic         stream_primary_grant,
  input  logic         stream_secondary_grant,
  input  logic [127:0] stream_data0,
  input  logic [127:0] stream_data1,

  // RESULT
  output logic         result_valid,
  output logic [1:0]   result_kind,
  output logic [5:0]   result_slot,
  output logic [31:0]  result_offset,
  output logic [47:0]  result_address,
  output logic [15:0]  result_length,     // length at the start of the last group
  output logic [4:0]   result_extra,      // bytes matched in the last group
  output logic [47:0]  result_window,
  input  logic         result_accept,

  // WRITE-BACK
  output logic         writeback_valid,
  output logic         writeback_park,
  output logic [5:0]   writeback_slot,
  output logic [255:0] writeback_context,
  output logic [9:0]   writeback_need,
  output logic         writeback_floor_valid,
  output logic [5:0]   writeback_floor_page,
  input  logic         writeback_accept
);

  localparam logic [1:0] KIND_MATCH = 2'd0;
  localparam logic [1:0] KIND_ANCHOR = 2'd1;
  localparam logic [1:0] KIND_ERROR_DROP = 2'd2;
  localparam logic [1:0] KIND_ERROR_TRUNC = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FINISH,
    RESULT,
    WRITEBACK,
    CHECK
  } state_t;

  typedef enum logic [1:0] {
    END_PARK,
    END_WAIT_FORWARD,
    END_WAIT_FRESH,
    END_ERROR
  } ending_t;

  state_t  state;
  ending_t ending;
  logic    reset;
  logic    engine_clk;
  logic    run_first;
  logic    restart;                       // backward pass starts again

  // CONTEXT
  logic [5:0]  slot;
  logic [63:0] context_offset;          // O
  logic [47:0] context_address;         // A
  logic [15:0] context_length;          // L
  logic [47:0] context_window;          // W
  logic [6:0]  context_back;            // b
  logic [15:0] context_forward;         // f
  logic        context_fresh;
  logic [25:0] context_start;           // start fields of a fresh context
  logic        context_checked;         // window compared by the anchor comparator

  // WALK
  logic signed [9:0]  position;         // group start less the window base
  logic [3:0]         stream_shift;     // group start within its stream word
  logic [3:0]         walk_shift;       // copy of stream_shift for the step limits
  logic [2:0]         back_left;        // backward groups still to compare
  logic [15:0]        back_mask;        // bytes of this group at or above the backward limit
  logic [6:0]         run;              // equal bytes at the top of the backward groups so far
  logic [6:0]         back_limit;
  logic               first_groups;     // backward groups read before the limit is known
  logic [5:0]         first_span;       // bytes below the anchor in those groups
  logic               top;              // window ends at 2^48
  logic [15:0]        length_base;      // b + f at the group start
  logic               back_copy;        // backward pass done last cycle
  logic               back_step;        // backward group compared last cycle
  logic [15:0]        back_bad;         // its bad bytes
  logic [6:0]         run_now;          // run with that group counted
  logic [15:0]        result_good;      // good bytes of the last forward group
  logic [15:0]        result_anchor;    // anchor bytes of that group
  logic               result_over;      // anchor goes on past that group
  logic               result_walked;    // result from a forward group
  logic [1:0]         result_error;     // kind of a read error result
  logic [15:0]        forward_base;     // f at the group start
  logic signed [16:0] anchor_left;      // L - f at the group start
  logic [31:0]        match_offset;
  logic [47:0]        match_address;
  logic [4:0]         park_extra;
  logic [9:0]         need_word;
  logic [13:0]        floor_position;   // O + f at a park or wait
  logic [9:0]         replay_position;  // A + f - W at a park or wait
  logic [3:0]         history_coarse [12]; // one-hot position[4:3]
  logic [7:0]         history_fine [5];    // one-hot position[2:0]
  logic [11:0]        stream_coarse;       // copies of stream_shift[3]
  logic [7:0]         stream_fine [9];     // one-hot stream_shift[2:0]

  logic signed [9:0]  restart_position;
  logic [9:0]         restart_word;
  logic               restart_below_zero;  // restart word lies below stream offset 0
  logic [2:0]         restart_groups;
  logic [4:0]         restart_low;

  // OPERAND QUEUES
  logic [255:0]       history [3];
  logic [2:0]         history_valid;
  logic signed [4:0]  history_next;
  logic [1:0]         history_flight;

  logic [127:0]       stream [4];
  logic [3:0]         stream_valid;
  logic [3:0]         stream_void;      // word not written when it was due
  logic [3:0]         stream_final;     // STREAM_END was set at that check
  logic [9:0]         stream_low;       // word in entry 0
  logic [9:0]         stream_next;
  logic [9:0]         stream_last;
  logic               stream_stopped;
  logic               stream_stop_final;
  logic [1:0]         stream_flight;
  logic [9:0]         stream_flight_word [2];
  logic [9:0]         stream_flight_distance [2];  // word less stream_low on arrival
  logic [1:0]         stream_flight_void;
  logic [1:0]         stream_flight_final;

  // FUNCTIONS
  function automatic logic [15:0] below(input logic [4:0] count);
    below = '0;
    for (int i = 0; i < 16; i++) begin
      below[i] = 5'(i) < count;
    end
  endfunction

  // Both encoders work by groups of 4, because they end the advance loop
  function automatic logic [4:0] lowest_clear(input logic [15:0] bits);
    logic [3:0] group_full;
    logic [1:0] member [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_full[g] = &bits[4*g +: 4];
      member[g] = ~bits[4*g] ? 2'd0 : ~bits[4*g + 1] ? 2'd1 : ~bits[4*g + 2] ? 2'd2 : 2'd3;
    end
    group = ~group_full[0] ? 2'd0 : ~group_full[1] ? 2'd1 : ~group_full[2] ? 2'd2 : 2'd3;
    lowest_clear = (&group_full) ? 5'd16 : {1'b0, group, member[group]};
  endfunction

  function automatic logic [3:0] highest_set(input logic [15:0] bits);
    logic [3:0] group_any;
    logic [1:0] member [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[4*g +: 4];
      member[g] = bits[4*g + 3] ? 2'd3 : bits[4*g + 2] ? 2'd2 : bits[4*g + 1] ? 2'd1 : 2'd0;
    end
    group = group_any[3] ? 2'd3 : group_any[2] ? 2'd2 : group_any[1] ? 2'd1 : 2'd0;
    highest_set = {group, member[group]};
  endfunction

  // LOCAL RESET
  // Each unit registers its own copy of the core reset, and keep stops
  // synthesis from merging the copies back into one net.
  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  // CLOCK GATE
  mxe_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | (state != IDLE)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  assign idle = (state == IDLE) & ~start;

  // LOAD
  // The start of the walk comes with the context, worked out by whoever
  // wrote it, because the table read leaves no time for the sums. A fresh
  // candidate starts with the 32 bytes below the anchor, or 16 when its
  // address or offset is 16 or less, so a backward length up to 31 needs no
  // second pass. A replay starts where its match stopped.
  logic               load_fresh;
  logic               load_wide;
  logic [5:0]         load_span;
  logic signed [9:0]  load_position;
  logic [13:0]        load_stream;
  logic               load_below_zero;

  assign load_fresh = context_data[199];
  assign load_wide = context_data[224];
  assign load_span = load_wide ? 6'd32 : 6'd16;
  assign load_position = $signed(context_data[209:200]);
  assign load_stream = context_data[223:210];
  assign load_below_zero = context_data[225];

  // FIRST CYCLE VALUES
  logic [6:0]  address_limit;
  logic [6:0]  offset_limit;
  logic [6:0]  limit_value;
  logic [2:0]  limit_groups;
  logic [13:0] window_stream_end;
  logic [13:0] anchor_stream_last;      // stream byte below the anchor
  logic [9:0]  window_last_word;        // last stream word that the walk may read

  assign address_limit = (|context_address[47:6]) ? 7'd64 : {1'b0, context_address[5:0]};
  assign offset_limit = (|context_offset[63:6]) ? 7'd64 : {1'b0, context_offset[5:0]};
  assign limit_value = (address_limit < offset_limit) ? address_limit : offset_limit;
  assign limit_groups = 3'((limit_value + 7'd15) >> 4);
  assign window_stream_end = context_offset[13:0] + context_window[13:0] + 14'd255 - context_address[13:0];
  assign anchor_stream_last = context_offset[13:0] - 14'd1;
  assign window_last_word = context_checked ? anchor_stream_last[13:4] : (window_stream_end[13:4] + 10'd1);

  // COMPARE
  // The byte after the group is always inside both pairs, so a forward
  // group also compares it and a match ending right there stops one group early.
  logic [511:0] history_pair;
  logic [135:0] history_group;
  logic [255:0] stream_pair;
  logic [135:0] stream_group;
  logic [15:0]  equal;
  logic         next_equal;

  assign history_pair = {history[1], history[0]};
  assign stream_pair = {stream[1], stream[0]};

  // ROTATORS
  // Each rotator is a coarse and a fine AND-OR select, driven by one-hot
  // register copies, one for each 4 output bytes, or 2 where the select
  // feeds the compare ahead of the outcome logic. This keeps both the select
  // buffer tree and the mux chain short in the advance loop.
  logic [7:0] history_coarse_byte [24];
  logic [7:0] stream_coarse_byte [24];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      history_coarse_byte[i] = '0;
      for (int a = 0; a < 4; a++) begin
        history_coarse_byte[i] = history_coarse_byte[i] | ({8{history_coarse[i/2][a]}} & history_pair[8*(i+8*a) +: 8]);
      end
    end
    for (int i = 0; i < 17; i++) begin
      history_group[8*i +: 8] = '0;
      for (int f = 0; f < 8; f++) begin
        history_group[8*i +: 8] = history_group[8*i +: 8] | ({8{history_fine[i/4][f]}} & history_coarse_byte[i+f]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      stream_coarse_byte[i] = stream_coarse[i/2] ? stream_pair[8*(i+8) +: 8] : stream_pair[8*i +: 8];
    end
    for (int i = 0; i < 17; i++) begin
      stream_group[8*i +: 8] = '0;
      for (int f = 0; f < 8; f++) begin
        stream_group[8*i +: 8] = stream_group[8*i +: 8] | ({8{stream_fine[i/2][f]}} & stream_coarse_byte[i+f]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      equal[i] = history_group[8*i +: 8] == stream_group[8*i +: 8];
    end
  end

  assign next_equal = history_group[135:128] == stream_group[135:128];

  // LIMITS
  logic [4:0]  stream_count;          // registered, see STREAM QUEUE
  logic        stream_end_seen;
  logic        window_end;            // registered, see WINDOW AND LENGTH LIMITS
  logic [4:0]  window_count;
  logic        length_end;
  logic [4:0]  length_count;
  logic [4:0]  anchor_count;
  logic        anchor_over;
  logic [15:0] stream_mask;
  logic [15:0] limit_mask;            // registered, see WINDOW AND LENGTH LIMITS
  logic [15:0] anchor_mask;

  assign anchor_over = anchor_left > 17'sd16;
  assign anchor_count = (anchor_left <= 17'sd0) ? 5'd0 : anchor_over ? 5'd16 : anchor_left[4:0];
  assign anchor_mask = below(anchor_count);

  // FORWARD OUTCOME
  // A limit that ends the group is known from registers. Only the choice
  // between a result and a park or wait is left to the compare.
  logic [15:0] good;
  logic        mismatch;
  logic        length_hit;
  logic        window_hit;
  logic        stream_hit;
  logic        limit_result;          // ends with a result whatever the compare
  logic        limit_match;           // length or address stop, a match also inside the anchor
  logic        limit_hold;            // parks or waits unless the compare ends it
  logic        next_valid;
  logic        next_stop;

  assign good = equal & limit_mask;
  assign mismatch = |(~equal & limit_mask);
  assign length_hit = length_end & (length_count <= window_count) & (length_count <= stream_count);
  assign window_hit = ~length_hit & window_end & (window_count <= stream_count);
  assign stream_hit = ~length_hit & ~window_hit & (stream_count != 5'd16);
  assign limit_result = length_hit | (window_hit & top) | (stream_hit & stream_end_seen);
  assign limit_match = length_hit | (window_hit & top);
  assign limit_hold = (window_hit & ~top) | (stream_hit & ~stream_end_seen);
  assign next_valid = ~window_end & ~length_end & stream_valid[1] & ~length_hit & ~window_hit & ~stream_hit;
  assign next_stop = next_valid & ~next_equal;

  // BACKWARD OUTCOME
  // Backward groups are compared in rising address order, so the run of
  // equal bytes below the anchor is counted from the highest bad byte.
  logic [15:0] bad;
  logic        any_bad;
  logic        back_wait;
  logic        restart_armed;         // a clean last group means a second pass
  logic        back_restart;
  logic        back_done;

  assign bad = ~equal | ~back_mask | ~stream_mask;
  assign any_bad = |bad;
  assign back_wait = (|(back_mask & ~stream_mask)) & ~stream_end_seen;
  assign restart_armed = ~back_wait & first_groups & (back_left == 3'd1) & ((run_now + 7'd16) == {1'b0, first_span})
                       & (back_limit > {1'b0, first_span});
  assign back_restart = restart_armed & ~any_bad;
  assign back_done = ~back_wait & (back_left == 3'd1);

  // The bad bytes of a backward group are registered and counted into run
  // in the next cycle, to keep the encoder out of the compare path.
  assign run_now = ~back_step ? run
                 : (|back_bad) ? (7'd15 - {3'd0, highest_set(back_bad)})
                 : (run + 7'd16);

  always_ff @(posedge engine_clk) begin
    back_bad <= bad;
  end

  // STEP
  // The walk and both queues advance on every step that no limit stops,
  // before the compare is known. A compare that ends the match only loads
  // the result registers and leaves the walk, whose registers are reloaded
  // before they are used again. A restart found by the compare is carried
  // out in the next cycle, in which no step is taken.
  logic backward;
  logic stream_ready;
  logic step;
  logic advance;
  logic [10:0] advance_copy;            // walk, then history halves, then stream entries
  logic retire_history;
  logic restart_found;

  assign backward = back_left != 3'd0;
  assign step = (state == RUN) & ~restart & history_valid[0] & history_valid[1] & stream_ready;
  assign restart_found = step & backward & back_restart;
  assign advance = advance_copy[0];
  assign retire_history = advance & position[4];

  // HISTORY ISSUE
  // Lines outside the window (line -1 below a window at 0, line 8 past its
  // end) are not read, and their bytes are masked.
  logic signed [4:0] history_low;
  logic signed [4:0] history_ahead;      // history_next less history_low
  logic signed [4:0] history_one;
  logic signed [4:0] history_two;
  logic              history_room_one;
  logic              history_room_two;
  logic              history_real_one;
  logic              history_real_two;
  logic              history_issue_one;
  logic              history_issue_two;

  assign history_low = position[9:5];
  assign history_one = history_next;
  assign history_two = history_next + 5'sd1;
  assign history_room_one = (state == RUN) & ~restart & (history_ahead <= 5'sd2) & (history_one <= 5'sd8);
  assign history_room_two = history_room_one & (history_ahead + 5'sd1 <= 5'sd2) & (history_two <= 5'sd8);
  assign history_real_one = (history_one >= 5'sd0) & (history_one <= 5'sd7);
  assign history_real_two = (history_two >= 5'sd0) & (history_two <= 5'sd7);

  assign history_primary_valid = history_room_one & (history_real_one | (history_room_two & history_real_two));
  assign history_primary_bank = history_real_one ? history_one[0] : history_two[0];
  assign history_primary_address = {slot, history_real_one ? history_one[2:1] : history_two[2:1]};
  assign history_secondary_valid = history_room_two & history_real_one & history_real_two;
  assign history_secondary_address = {slot, history_two[2:1]};

  assign history_issue_one = history_room_one & (~history_real_one | history_primary_grant);
  assign history_issue_two = history_room_two & history_issue_one
                           & (~history_real_two | (history_real_one ? history_secondary_grant : history_primary_grant));

  // STREAM ISSUE
  // A word at or beyond Cw is not read. It enters the queue as void and
  // stops the fetch, so the step that needs it stops or waits.
  logic [9:0] stream_one;
  logic [9:0] stream_two;
  logic [9:0] stream_ahead;             // stream_next less stream_low
  logic [9:0] stream_base;              // stream_next before this cycle's issues
  logic [9:0] stream_inside_base;       // as stream_base, but not loaded from the table
  logic [9:0] stream_last_next;
  logic       stream_next_below_zero;   // stream_next is the word below offset 0
  logic       stream_base_below_zero;
  logic [9:0] stream_written_gap [4];
  logic [9:0] stream_inside_gap [4];
  logic [3:0] stream_written_at;        // word below Cw, by words issued before
  logic [3:0] stream_inside_at;         // word not past the window end, by words issued before
  logic       stream_inside_one;
  logic       stream_inside_two;
  logic       stream_room_one;
  logic       stream_room_two;
  logic       stream_avail_one;
  logic       stream_avail_two;
  logic       stream_issue_one;
  logic       stream_issue_two;

  assign stream_one = stream_next;
  assign stream_two = stream_next + 10'd1;
  assign stream_avail_one = stream_flight[1] ? stream_written_at[2] : stream_flight[0] ? stream_written_at[1] : stream_written_at[0];
  assign stream_avail_two = stream_flight[1] ? stream_written_at[3] : stream_flight[0] ? stream_written_at[2] : stream_written_at[1];
  assign stream_inside_one = stream_flight[1] ? stream_inside_at[2] : stream_flight[0] ? stream_inside_at[1] : stream_inside_at[0];
  assign stream_inside_two = stream_flight[1] ? stream_inside_at[3] : stream_flight[0] ? stream_inside_at[2] : stream_inside_at[1];
  assign stream_room_one = (state == RUN) & ~restart & ~stream_stopped & (stream_ahead <= 10'd3) & (run_first | stream_inside_one);
  assign stream_room_two = stream_room_one & (stream_ahead + 10'd1 <= 10'd3) & (run_first | stream_inside_two);

  assign stream_primary_valid = stream_room_one & stream_avail_one;
  assign stream_primary_bank = stream_one[0];
  assign stream_primary_address = stream_one[8:1];
  assign stream_secondary_valid = stream_room_two & stream_avail_one & stream_avail_two;
  assign stream_secondary_address = stream_two[8:1];

  assign stream_issue_one = stream_room_one & (~stream_avail_one | stream_primary_grant);
  assign stream_issue_two = stream_room_two & stream_issue_one & stream_avail_one
                          & (~stream_avail_two | stream_secondary_grant);

  // NEXT CYCLE CHECKS
  // The Cw and window-end checks are registered for the next word and the
  // three after it, and the words issued in the cycle before pick from them,
  // to keep 10-bit compares out of the path to the macro address pins. The
  // window-end check is masked in the first cycle of a run, so its base
  // leaves out the table data.
  assign stream_base = ((state == IDLE) | restart) ? ((state == IDLE) ? load_stream[13:4] : restart_word) : stream_next;
  assign stream_inside_base = restart ? restart_word : stream_next;
  assign stream_last_next = run_first ? window_last_word : stream_last;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stream_written_gap[j] = stream_base + 10'(j) - written_next;
      stream_inside_gap[j] = stream_last_next - stream_inside_base - 10'(j);
    end
  end

  // A walk below offset 0 starts at word 1023, which the 10-bit compare
  // takes for an unwritten word once Cw reaches 8192. That word is forced
  // to count as written, from flags set at the start and the restart,
  // because its bytes all lie under the backward limit and are masked.
  assign stream_base_below_zero = (state == IDLE) ? load_below_zero : restart ? restart_below_zero : stream_next_below_zero;

  always_ff @(posedge engine_clk) begin
    stream_written_at[0] <= stream_written_gap[0][9] | stream_base_below_zero;
    for (int j = 1; j < 4; j++) begin
      stream_written_at[j] <= stream_written_gap[j][9];
    end
    for (int j = 0; j < 4; j++) begin
      stream_inside_at[j] <= ~stream_inside_gap[j][9];
    end
  end

  always_ff @(posedge engine_clk) begin
    if ((state == IDLE) | restart) begin
      stream_next_below_zero <= stream_base_below_zero;
    end else if (stream_issue_one) begin
      stream_next_below_zero <= 1'b0;
    end
  end

  // NEXT WINDOW
  // The window after a park is clamped like any base, so near 2^48 it
  // overlaps the window before and the walk resumes inside it.
  logic [39:0] next_block;
  logic [47:0] next_window;

  assign next_block = context_window[47:8] + 40'd1;
  assign next_window = ((&next_block) & (|context_window[7:5])) ? {40'hff_ffff_ffff, 8'd0}
                                                                : {next_block, context_window[7:0]};

  // FINISH VALUES
  logic [13:0] finish_forward;
  logic [9:0]  finish_window;

  assign finish_forward = (ending == END_PARK) ? (forward_base[13:0] + {9'd0, park_extra}) : forward_base[13:0];
  assign finish_window = (ending == END_PARK) ? next_window[9:0] : context_window[9:0];

  // A fresh match takes its backward length from run, because the context
  // copy follows it one cycle late.
  logic [6:0] match_back;

  assign match_back = context_fresh ? run_now : context_back;

  // ANCHOR LOOKUP
  // The comparator's position for the slot comes four cycles after the
  // start. A newer start restarts the count, so a lookup meant for an
  // earlier start is never taken.
  logic [2:0]  look_stage;
  logic        look_seen;
  logic        look_after;              // the cycle after the lookup
  logic        look_hit;
  logic [16:0] look_forward;            // P - A
  logic        look_unequal;
  logic        look_end;                // position at the window end
  logic [16:0] look_window;             // W - A
  logic [16:0] look_total;              // b + W - A of a replay

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      look_stage <= '0;
      look_seen <= 1'b0;
    end else if (state == IDLE) begin
      look_stage <= start ? 3'd1 : 3'd0;
      look_seen <= 1'b0;
    end else if (look_stage != 3'd0) begin
      look_stage <= (look_stage == 3'd4) ? 3'd0 : (look_stage + 3'd1);
      look_seen <= look_seen | (look_stage == 3'd4);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      look_after <= 1'b0;
    end else begin
      look_after <= look_stage == 3'd4;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (look_stage == 3'd4) begin
      look_hit <= lookup_hit;
      look_forward <= context_window[16:0] + {8'd0, lookup_next} - context_address[16:0];
      look_unequal <= lookup_unequal;
      look_end <= lookup_next[8];
      look_window <= context_window[16:0] - context_address[16:0];
      look_total <= {10'd0, context_back} + context_window[16:0] - context_address[16:0];
    end else if (look_after & late_valid) begin
      look_forward <= look_window + {8'd0, late_next};
      look_unequal <= late_unequal;
      look_end <= late_next[8];
    end
  end

  // CHECK OUTCOME
  // The length limit goes first, then an unequal byte, then the window end.
  // Any other lookup sends the engine back to its own walk, from where the
  // walk stands.
  logic        check_late;              // a replay takes the late update
  logic        check_ready;             // lookup seen, late update in registers
  logic [16:0] check_forward;
  logic        check_unequal;
  logic        check_end;
  logic [16:0] check_total;             // b + P - A
  logic        check_limit;
  logic        check_short;             // position inside the anchor
  logic        check_final;
  logic        check_result;

  // LATE UPDATE
  // The comparator's update of the lookup cycle comes a cycle later from its
  // registers and replaces the lookup. A replay takes it in that cycle, since
  // its b is the context's and its sums are ready. The lookup registers take
  // it as well, and a fresh match reads it from them. A fresh match already in
  // CHECK in that cycle waits one cycle for them, to keep b from run out of
  // the late sums.
  assign check_late = look_after & late_valid & ~context_fresh;
  assign check_ready = ~(context_fresh & late_valid & look_after) & look_seen;
  assign check_forward = check_late ? (look_window + {8'd0, late_next}) : look_forward;
  assign check_unequal = check_late ? late_unequal : look_unequal;
  assign check_end = check_late ? late_next[8] : look_end;
  assign check_total = check_late ? (look_total + {8'd0, late_next}) : ({10'd0, match_back} + look_forward);
  assign check_limit = check_total >= 17'd65535;
  assign check_short = check_forward < {1'b0, context_length};
  assign check_final = look_hit & (check_limit | check_unequal | check_end);
  assign check_result = check_limit | check_unequal | (check_end & (&context_window[47:8]));

  // RUN EXIT
  // The exit taken on the limits alone is ready from registers, and a
  // compare that ends the match only overrides it with RESULT.
  state_t run_target;
  logic   compare_stop;
  logic   check_leave;                  // last backward group of a compared window

  assign check_leave = step & backward & back_done & context_checked;

  always_comb begin
    run_target = RUN;
    if (step & backward & back_wait) begin
      run_target = FINISH;
    end else if (check_leave) begin
      run_target = CHECK;
    end else if (step & ~backward & limit_result) begin
      run_target = RESULT;
    end else if (step & ~backward & limit_hold) begin
      run_target = FINISH;
    end
  end

  assign compare_stop = step & ~backward & (mismatch | next_stop);

  // CONTROL
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      state <= IDLE;
      run_first <= 1'b0;
      restart <= 1'b0;
      back_copy <= 1'b0;
      back_step <= 1'b0;
    end else begin
      run_first <= 1'b0;
      restart <= restart_found;
      back_copy <= (state != IDLE) & ~restart & advance & backward & back_done;
      back_step <= (state != IDLE) & ~restart & advance & backward;
      case (state)
        IDLE: begin
          if (start) begin
            state <= start_failed ? FINISH : (start_lane & ~load_fresh) ? CHECK : RUN;
            run_first <= ~start_failed;
          end
        end
        RUN: begin
          state <= compare_stop ? RESULT : (restart_found ? RUN : run_target);
        end
        // No step can follow the return to RUN at once, because the walk has
        // fetched no stream word from the anchor's first byte on.
        CHECK: begin
          if (check_ready) begin
            state <= ~check_final ? RUN : check_result ? RESULT : FINISH;
          end
        end
        FINISH: begin
          state <= (ending == END_ERROR) ? RESULT : WRITEBACK;
        end
        RESULT: begin
          if (result_accept) begin
            state <= IDLE;
          end
        end
        WRITEBACK: begin
          if (writeback_accept) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONTEXT AND WALK REGISTERS
  always_ff @(posedge engine_clk) begin
    if (state == IDLE) begin
      if (start) begin
        slot <= start_slot;
        context_offset <= context_data[63:0];
        context_address <= context_data[111:64];
        context_length <= context_data[127:112];
        context_window <= context_data[175:128];
        context_back <= context_data[182:176];
        context_forward <= context_data[198:183];
        context_fresh <= load_fresh;
        context_start <= context_data[225:200];
        context_checked <= start_lane & ~start_failed;
        ending <= END_ERROR;
        position <= load_position;
        stream_shift <= load_stream[3:0];
        walk_shift <= load_stream[3:0];
        back_left <= load_fresh ? (load_wide ? 3'd2 : 3'd1) : 3'd0;
        first_groups <= load_fresh;
        first_span <= load_span;
        run <= '0;
      end
    end else begin
      run <= run_now;
      match_offset <= context_offset[31:0] - {25'd0, match_back};
      match_address <= context_address - {41'd0, match_back};

      if (run_first) begin
        back_limit <= limit_value;
        back_mask <= ~below((limit_value >= {1'b0, first_span}) ? 5'd0 : 5'({1'b0, first_span} - limit_value));
        restart_groups <= limit_groups;
        restart_position <= position + $signed({4'd0, first_span}) - $signed({3'd0, limit_groups, 4'd0});
        restart_word <= stream_low + {8'd0, first_span[5:4]} - {7'd0, limit_groups};
        restart_below_zero <= ~|context_offset[63:6] & ({1'b0, context_offset[5:4]} < limit_groups);
        restart_low <= 5'({limit_groups, 4'd0} - limit_value);
        stream_last <= window_last_word;
        top <= &context_window[47:8];
        forward_base <= context_forward;
        length_base <= {9'd0, context_back} + context_forward;
        anchor_left <= $signed({1'b0, context_length}) - $signed({1'b0, context_forward});
      end

      if (restart) begin
        position <= restart_position;
        back_left <= restart_groups;
        back_mask <= ~below(restart_low);
        first_groups <= 1'b0;
        run <= '0;
      end else if (advance) begin
        position <= position + 10'sd16;
        back_mask <= '1;
        if (backward) begin
          back_left <= back_left - 3'd1;
          if (back_done) begin
            first_groups <= 1'b0;
            length_base <= '0;
            forward_base <= '0;
            anchor_left <= $signed({1'b0, context_length});
          end
        end else begin
          forward_base <= forward_base + 16'd16;
          length_base <= length_base + 16'd16;
          anchor_left <= anchor_left - 17'sd16;
        end
      end

      // The backward length reaches the context and the length base from run
      // one cycle after the last backward group, to keep the encoder out of
      // their inputs. Until then the base reads 0, which is far below the
      // length limit.
      if (back_copy) begin
        context_back <= run_now;
        length_base <= {9'd0, run_now} + ((advance & ~backward) ? 16'd16 : 16'd0);
      end

      // STOPS
      // The result and wait fields load on every step, because no step
      // follows the one that leaves the walk.
      if (step & ~backward) begin
        result_anchor <= limit_match ? (anchor_mask & limit_mask) : anchor_mask;
        result_over <= anchor_over & ~limit_match;
        result_walked <= 1'b1;
        result_length <= back_copy ? {9'd0, run_now} : length_base;
        result_good <= good;
        park_extra <= window_count;
      end
      if (step) begin
        need_word <= stream_void[0] ? stream_low : (stream_low + 10'd1);
      end
      if (step & ~backward & window_hit & ~top) begin
        ending <= END_PARK;
      end
      if (step & ~backward & stream_hit & ~stream_end_seen) begin
        ending <= END_WAIT_FORWARD;
      end
      if (step & backward & back_wait) begin
        ending <= END_WAIT_FRESH;
      end

      // COMPARED WINDOW
      // The outcome is loaded once the lookup has come. No step is taken in
      // CHECK, so nothing above writes these registers in the same cycle. A
      // walk that goes on opens its stream fetch to the window end.
      if ((state == CHECK) & check_ready) begin
        if (check_final) begin
          result_walked <= 1'b1;
          result_good <= '0;
          result_anchor <= '0;
          result_over <= ~check_limit & check_unequal & check_short;
          result_length <= check_limit ? 16'd65535 : check_total[15:0];
          forward_base <= check_forward[15:0];
          park_extra <= '0;
          ending <= END_PARK;
        end else begin
          stream_last <= window_stream_end[13:4] + 10'd1;
        end
      end

      // WRITE-BACK AND ERROR FIELDS
      // The floor and replay fields of a write-back are summed a cycle ahead,
      // to keep a three-operand sum out of the path into the table.
      if (state == FINISH) begin
        floor_position <= context_offset[13:0] + finish_forward[13:0];
        replay_position <= context_address[9:0] + finish_forward[9:0] - finish_window;
        case (ending)
          END_PARK: begin
            context_forward <= forward_base + {11'd0, park_extra};
            context_window <= next_window;
            context_fresh <= 1'b0;
          end
          END_WAIT_FORWARD: begin
            context_forward <= forward_base;
            context_fresh <= 1'b0;
          end
          END_ERROR: begin
            result_error <= context_fresh ? KIND_ERROR_DROP : KIND_ERROR_TRUNC;
            result_walked <= 1'b0;
            result_length <= {9'd0, context_back} + context_forward;
            result_good <= '0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ROTATOR SELECTS
  // The one-hot copies follow position[4:0] and stream_shift. A copy that
  // does not rotate also loads whenever it already holds the new value,
  // which changes nothing but gives each copy its own enable, so synthesis
  // cannot merge the copies with each other or with stream_shift.
  logic       select_load;
  logic [7:0] history_fine_value;
  logic       stream_coarse_value;
  logic [7:0] stream_fine_value;

  assign select_load = (state == IDLE) ? start : restart;
  assign history_fine_value = (state == IDLE) ? (8'd1 << load_position[2:0]) : (8'd1 << restart_position[2:0]);
  assign stream_coarse_value = load_stream[3];
  assign stream_fine_value = 8'd1 << load_stream[2:0];

  always_ff @(posedge engine_clk) begin
    for (int g = 0; g < 12; g++) begin
      if (state == IDLE) begin
        if (start) begin
          history_coarse[g] <= 4'd1 << load_position[4:3];
        end
      end else if (restart) begin
        history_coarse[g] <= 4'd1 << restart_position[4:3];
      end else if (advance) begin
        history_coarse[g] <= {history_coarse[g][1:0], history_coarse[g][3:2]};
      end
    end
    for (int g = 0; g < 5; g++) begin
      if (select_load | (history_fine[g] == history_fine_value)) begin
        history_fine[g] <= history_fine_value;
      end
    end
    for (int g = 0; g < 12; g++) begin
      if (((state == IDLE) & start) | (stream_coarse[g] == stream_coarse_value)) begin
        stream_coarse[g] <= stream_coarse_value;
      end
    end
    for (int g = 0; g < 9; g++) begin
      if (((state == IDLE) & start) | (stream_fine[g] == stream_fine_value)) begin
        stream_fine[g] <= stream_fine_value;
      end
    end
  end

  // HISTORY QUEUE
  // The entry of a returning line is found from its distance to the queue
  // head, taken at the issue with that cycle's retire counted, so the late
  // retire only picks between registered compares.
  logic signed [4:0] history_low_next;
  logic [4:0]        history_issue_distance [2];
  logic [2:0]        history_issue_now [2];
  logic [2:0]        history_issue_after [2];
  logic [2:0]        history_hit_now [2];         // returning line goes to this entry without a shift
  logic [2:0]        history_hit_after [2];       // and with one
  logic [2:0]        history_target [2];
  logic [2:0]        history_valid_next;

  assign history_low_next = history_low + {4'd0, retire_history};

  always_comb begin
    history_issue_distance[0] = history_one - history_low_next;
    history_issue_distance[1] = history_two - history_low_next;
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 3; p++) begin
        history_issue_now[k][p] = history_issue_distance[k] == 5'(p);
        history_issue_after[k][p] = history_issue_distance[k] == 5'(p + 1);
        history_target[k][p] = retire_history ? history_hit_after[k][p] : history_hit_now[k][p];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    history_hit_now <= history_issue_now;
    history_hit_after <= history_issue_after;
  end

  always_comb begin
    if ((state == IDLE) | restart) begin
      history_valid_next = '0;
    end else begin
      history_valid_next = retire_history ? {1'b0, history_valid[2:1]} : history_valid;
      for (int p = 0; p < 3; p++) begin
        for (int k = 0; k < 2; k++) begin
          if (history_flight[k] & history_target[k][p]) begin
            history_valid_next[p] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    history_valid <= history_valid_next;
  end

  // ENTRY SELECT COPIES
  // Each 32-bit group of a history entry takes its landing selects and the
  // bank of the returning line from copies of its own, so that no select net
  // drives more than a few dozen flops. A copy also loads when it already
  // holds the new value, which gives each copy its own enable, so synthesis
  // cannot merge the copies.
  logic [1:0] history_now_copy [3][8];        // by entry, group and flight
  logic [1:0] history_after_copy [3][8];
  logic [1:0] history_bank_copy [8];          // by group and flight
  logic [1:0] history_issue_bank;

  assign history_issue_bank = {history_two[0], history_one[0]};

  (* keep *) always_ff @(posedge engine_clk) begin
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < 2; k++) begin
        if ((state != IDLE) | (history_bank_copy[g][k] == history_issue_bank[k])) begin
          history_bank_copy[g][k] <= history_issue_bank[k];
        end
      end
    end
    for (int p = 0; p < 3; p++) begin
      for (int g = 0; g < 8; g++) begin
        for (int k = 0; k < 2; k++) begin
          if ((state != IDLE) | (history_now_copy[p][g][k] == history_issue_now[k][p])) begin
            history_now_copy[p][g][k] <= history_issue_now[k][p];
          end
          if ((state != IDLE) | (history_after_copy[p][g][k] == history_issue_after[k][p])) begin
            history_after_copy[p][g][k] <= history_issue_after[k][p];
          end
        end
      end
    end
  end

  // HISTORY ENTRIES
  always_ff @(posedge engine_clk) begin
    if ((state != IDLE) & ~restart) begin
      for (int p = 0; p < 3; p++) begin
        for (int g = 0; g < 8; g++) begin
          if ((p < 2) & advance_copy[1 + 2 * p + g / 4] & position[4]) begin
            history[p][32 * g +: 32] <= history[(p + 1) % 3][32 * g +: 32];
          end
          for (int k = 0; k < 2; k++) begin
            if (history_flight[k] & ((advance_copy[1 + 2 * p + g / 4] & position[4]) ? history_after_copy[p][g][k]
                                                                                    : history_now_copy[p][g][k])) begin
              history[p][32 * g +: 32] <= history_bank_copy[g][k] ? history_data1[32 * g +: 32] : history_data0[32 * g +: 32];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if ((state == IDLE) | restart) begin
      history_flight <= '0;
      history_ahead <= '0;
      history_next <= (state == IDLE) ? load_position[9:5] : restart_position[9:5];
    end else begin
      history_flight <= {history_issue_two, history_issue_one};
      history_next <= history_next + {3'd0, history_issue_one} + {3'd0, history_issue_two};
      history_ahead <= history_ahead + {3'd0, history_issue_one} + {3'd0, history_issue_two} - {4'd0, retire_history};
    end
  end

  // STREAM QUEUE
  logic [9:0] stream_low_next;
  logic [9:0] stream_distance [2];
  logic [3:0] stream_target [2];
  logic [3:0] stream_hit_now [2];       // entry of a returning word without a shift
  logic [3:0] stream_hit_after [2];     // and with one

  assign stream_low_next = stream_low + {9'd0, advance};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      stream_distance[k] = stream_flight_distance[k];
      for (int p = 0; p < 4; p++) begin
        stream_hit_now[k][p] = stream_distance[k] == 10'(p);
        stream_hit_after[k][p] = stream_distance[k] == 10'(p + 1);
        stream_target[k][p] = advance ? stream_hit_after[k][p] : stream_hit_now[k][p];
      end
    end
  end

  // The stream limits of the next step are worked out a cycle ahead from
  // the next queue flags, so the step that enables both queues starts from
  // registers. Once the fetch has stopped at a void word and nothing is in
  // flight, the empty entries lie past that word and count as void too. A
  // backward group can step over a void that STREAM_END has made final.
  logic [3:0] stream_valid_next;
  logic [3:0] stream_void_next;
  logic [3:0] stream_final_next;
  logic       stream_stopped_next;
  logic       stream_stop_final_next;
  logic [1:0] stream_flight_next;
  logic [1:0] stream_past_next;
  logic [1:0] stream_gone_next;
  logic [1:0] stream_gone_final_next;
  logic [3:0] stream_shift_next;
  logic [4:0] stream_count_next;
  logic       stream_end_seen_next;
  logic       stream_ready_next;

  always_comb begin
    if ((state == IDLE) | restart) begin
      stream_valid_next = '0;
      stream_void_next = '0;
      stream_final_next = '0;
      stream_flight_next = '0;
      stream_stopped_next = 1'b0;
    end else begin
      stream_valid_next = advance ? {1'b0, stream_valid[3:1]} : stream_valid;
      stream_void_next = advance ? {1'b0, stream_void[3:1]} : stream_void;
      stream_final_next = advance ? {1'b0, stream_final[3:1]} : stream_final;
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 2; k++) begin
          if (stream_flight[k] & stream_target[k][p]) begin
            stream_valid_next[p] = ~stream_flight_void[k];
            stream_void_next[p] = stream_flight_void[k];
            stream_final_next[p] = stream_flight_final[k];
          end
        end
      end
      stream_flight_next = {stream_issue_two, stream_issue_one};
      stream_stopped_next = stream_stopped | (stream_issue_one & ~stream_avail_one) | (stream_issue_two & ~stream_avail_two);
    end
  end

  assign stream_stop_final_next = stream_stopped ? stream_stop_final : stream_end;
  assign stream_past_next = {2{stream_stopped_next & ~|stream_flight_next}} & ~stream_valid_next[1:0] & ~stream_void_next[1:0];
  assign stream_gone_next = stream_void_next[1:0] | stream_past_next;
  assign stream_gone_final_next = (stream_void_next[1:0] & stream_final_next[1:0]) | (stream_past_next & {2{stream_stop_final_next}});
  assign stream_shift_next = ((state == IDLE) & start) ? load_stream[3:0] : stream_shift;
  assign stream_count_next = stream_gone_next[0] ? 5'd0
                           : ((stream_shift_next != 4'd0) & stream_gone_next[1]) ? (5'd16 - {1'b0, stream_shift_next})
                           : 5'd16;
  assign stream_end_seen_next = stream_gone_next[0] ? stream_gone_final_next[0] : stream_gone_final_next[1];
  assign stream_ready_next = stream_gone_next[0]
                           | (stream_valid_next[0] & ((stream_shift_next == 4'd0) | stream_valid_next[1] | stream_gone_next[1]));

  always_ff @(posedge engine_clk) begin
    stream_valid <= stream_valid_next;
    stream_void <= stream_void_next;
    stream_final <= stream_final_next;
    stream_flight <= stream_flight_next;
    stream_stopped <= stream_stopped_next;
    stream_stop_final <= stream_stop_final_next;
    stream_count <= stream_count_next;
    stream_mask <= below(stream_count_next);
    stream_end_seen <= stream_end_seen_next;
    stream_ready <= stream_ready_next;
  end

  always_ff @(posedge engine_clk) begin
    if ((state == IDLE) | restart) begin
      stream_ahead <= '0;
      stream_low <= (state == IDLE) ? load_stream[13:4] : restart_word;
      stream_next <= (state == IDLE) ? load_stream[13:4] : restart_word;
    end else begin
      stream_low <= stream_low_next;
      stream_flight_word[0] <= stream_one;
      stream_flight_word[1] <= stream_two;
      // Distances to the queue head are taken at the issue, so that the
      // entry enables of a returning word start from registers.
      stream_flight_distance[0] <= advance ? (stream_one - stream_low - 10'd1) : (stream_one - stream_low);
      stream_flight_distance[1] <= advance ? (stream_one - stream_low) : (stream_one - stream_low + 10'd1);
      stream_flight_void <= {~stream_avail_two, ~stream_avail_one};
      stream_flight_final <= {2{stream_end}};
      stream_next <= stream_next + {9'd0, stream_issue_one} + {9'd0, stream_issue_two};
      stream_ahead <= stream_ahead + {9'd0, stream_issue_one} + {9'd0, stream_issue_two} - {9'd0, advance};
    end
  end

  // WINDOW AND LENGTH LIMITS
  // The limits of the next step are registered from the walk registers and
  // this cycle's advance. A load is followed by two cycles without a step
  // while the history queue fills, so the flags may follow a loaded position
  // or length base one cycle late.
  logic signed [9:0] position_hold;
  logic              forward_advance;
  logic              window_end_next;
  logic [4:0]        window_count_next;
  logic              length_end_next;
  logic [4:0]        length_count_next;
  logic [4:0]        stream_count_walk;    // stream_count_next without the table read
  logic              stream_ready_walk;

  assign position_hold = restart ? restart_position : position;
  assign forward_advance = advance & ~backward;
  assign window_end_next = advance ? (position >= 10'sd224) : (position_hold >= 10'sd240);
  assign window_count_next = ~window_end_next ? 5'd16
                           : advance ? 5'(10'sd240 - position)
                           : 5'(10'sd256 - position_hold);
  assign length_end_next = forward_advance ? (length_base >= 16'd65503)
                         : ((length_base >= 16'd65519) & ~(advance & backward & (back_left == 3'd1)));
  assign length_count_next = ~length_end_next ? 5'd16
                           : forward_advance ? 5'(16'd65519 - length_base)
                           : 5'(16'd65535 - length_base);

  // The step limits take the stream shift from a register, because no step
  // follows a start in the next cycle, to keep the table read out. It is a
  // copy of stream_shift of its own, because with stream_shift itself
  // synthesis finds that these terms equal stream_count_next outside IDLE,
  // shares the logic, and puts the table read back into the limit copies.
  assign stream_count_walk = stream_gone_next[0] ? 5'd0
                           : ((walk_shift != 4'd0) & stream_gone_next[1]) ? (5'd16 - {1'b0, walk_shift})
                           : 5'd16;
  assign stream_ready_walk = stream_gone_next[0]
                           | (stream_valid_next[0] & ((walk_shift == 4'd0) | stream_valid_next[1] | stream_gone_next[1]));

  always_ff @(posedge engine_clk) begin
    window_end <= window_end_next;
    window_count <= window_count_next;
    length_end <= length_end_next;
    length_count <= length_count_next;
    limit_mask <= below(window_count_next) & below(length_count_next) & below(stream_count_walk);
  end

  // ADVANCE COPIES
  // The walk, each half history entry and each stream entry take their
  // advance from their own pair of registers, loaded from next-cycle values,
  // to keep the step decode out of the queue load enables.
  logic        engine_on;
  logic        limit_leave;
  logic        active_next;
  logic        backward_next;
  logic [15:0] back_mask_next;
  logic        back_wait_next;
  logic        limit_stop_next;
  logic        clear_next;
  logic [10:0] active_copy;
  logic [10:0] clear_copy;

  assign engine_on = start | (state != IDLE) | reset;
  // A group that ends the walk on its compare alone leaves one more advance
  // behind it. That advance lands in RESULT or in a restart cycle, where
  // every register it moves is reloaded before it is read again.
  assign limit_leave = step & (backward ? (back_wait | (back_done & context_checked)) : (limit_result | limit_hold));
  assign active_next = ~reset & (((state == IDLE) & start & ~start_failed) | ((state == RUN) & ~limit_leave));

  assign backward_next = (advance & backward) ? (back_left != 3'd1) : (back_left != 3'd0);
  assign back_mask_next = advance ? '1 : back_mask;
  assign back_wait_next = (|(back_mask_next & ~below(stream_count_walk))) & ~stream_end_seen_next;
  assign limit_stop_next = (length_end_next & (length_count_next <= window_count_next) & (length_count_next <= stream_count_walk))
                         | (window_end_next & (window_count_next <= stream_count_walk))
                         | (stream_count_walk != 5'd16);
  assign clear_next = ~reset & (state == RUN) & history_valid_next[0] & history_valid_next[1] & stream_ready_walk
                    & ~(backward_next ? back_wait_next : limit_stop_next);

  // The enables are true whenever the gated clock runs, except that the
  // limit copies leave out start, because it comes from the table read.
  // They are already clear in IDLE. Each copy also loads when it holds the
  // new value, which gives it its own enable, so synthesis cannot merge them.
  always_ff @(posedge engine_clk) begin
    for (int g = 0; g < 11; g++) begin
      if (engine_on | (active_copy[g] == active_next)) begin
        active_copy[g] <= active_next;
      end
      if ((state != IDLE) | reset | (clear_copy[g] == clear_next)) begin
        clear_copy[g] <= clear_next;
      end
    end
  end

  assign advance_copy = active_copy & clear_copy;

  // STREAM ENTRIES
  always_ff @(posedge engine_clk) begin
    if ((state != IDLE) & ~restart) begin
      for (int p = 0; p < 4; p++) begin
        if ((p < 3) & advance_copy[7 + p]) begin
          stream[p] <= stream[(p + 1) % 4];
        end
        for (int k = 0; k < 2; k++) begin
          if (stream_flight[k] & (advance_copy[7 + p] ? stream_hit_after[k][p] : stream_hit_now[k][p])) begin
            stream[p] <= stream_flight_word[k][0] ? stream_data1 : stream_data0;
          end
        end
      end
    end
  end

  // OUTPUTS
  logic [25:0] writeback_start;

  assign result_valid = state == RESULT;
  assign result_extra = lowest_clear(result_good);
  assign result_kind = ~result_walked ? result_error
                     : (result_over | (|(~result_good & result_anchor))) ? KIND_ANCHOR
                     : KIND_MATCH;
  assign result_slot = slot;
  assign result_offset = match_offset;
  assign result_address = match_address;
  assign result_window = context_window;

  assign writeback_valid = state == WRITEBACK;
  assign writeback_park = ending == END_PARK;
  assign writeback_slot = slot;
  assign writeback_start = context_fresh ? context_start : {2'b0, floor_position, replay_position};
  assign writeback_context = {30'd0, writeback_start, context_fresh, context_forward, context_back, context_window,
                              context_length, context_address, context_offset};
  assign writeback_need = need_word;
  assign writeback_floor_valid = ending != END_WAIT_FRESH;
  assign writeback_floor_page = floor_position[13:8];

endmodule
