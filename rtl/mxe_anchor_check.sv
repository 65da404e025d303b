// Anchor comparator checking staged lines against the stream as they are written.
module mxe_anchor_check (
  input  logic         clk,
  input  logic         rst,

  // BEAT WRITES
  input  logic         beat_request,      // beat on its way, written or held
  input  logic         beat_hold_room,    // the beat may wait for a main read
  input  logic         beat_valid,        // beat written
  input  logic [5:0]   beat_slot,
  input  logic [2:0]   beat_line,
  input  logic [5:0]   next_beat_slot,    // beat_slot in the next cycle

  input  logic [9:0]   written_word,      // Cw / 16, low bits
  input  logic         stream_write_valid,
  input  logic         stream_write_bank,

  // CONTEXT READ
  output logic         context_request,
  output logic [5:0]   context_slot,
  input  logic         context_grant,
  input  logic [255:0] context_data,

  // STAGING READ
  output logic [1:0]   line_request,      // claims the bank from the engines
  output logic [1:0]   line_take,         // bank read this cycle, ahead of a beat write
  output logic [7:0]   line_address,
  input  logic [255:0] line_data0,
  input  logic [255:0] line_data1,

  // STREAM READS
  output logic [1:0]   word_request,      // banks of the next read, before the stream write
  output logic [7:0]   word_address0,
  output logic [7:0]   word_address1,
  input  logic [127:0] word_data0,
  input  logic [127:0] word_data1,

  // LOOKUP
  input  logic         start_valid,
  input  logic [5:0]   start_slot,
  output logic         start_lane,        // a lane holds the starting slot
  output logic         lookup_hit,
  output logic [8:0]   lookup_next,
  output logic         lookup_unequal,
  output logic         late_valid,        // the cycle after the lookup, an update that met it
  output logic [8:0]   late_next,
  output logic         late_unequal
);

  localparam int LANES = 4;

  logic reset;
  logic clear;                          // core reset only: a mem reset keeps every lane

  // LANES
  logic [5:0]  lane_slot [LANES];
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_ready;         // context read back, fields valid
  logic [LANES-1:0] lane_loading;       // context read under way
  logic [8:0]  lane_next [LANES];       // compared-up-to window byte
  logic [LANES-1:0] lane_unequal;
  logic [13:0] lane_base [LANES];       // stream offset of window byte 0
  logic [1:0]  lane_next_word [LANES];  // stream word of next in its line, counted from w0

  // Lowest set bit of 32, by groups of 8, with 32 for none
  function automatic logic [5:0] lowest_set(input logic [31:0] bits);
    logic [3:0] group_any;
    logic [2:0] member [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[8*g +: 8];
      member[g] = 3'd7;
      for (int i = 6; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          member[g] = 3'(i);
        end
      end
    end
    group = group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3;
    lowest_set = (|group_any) ? {1'b0, group, member[group]} : 6'd32;
  endfunction

  // Stream word of a line byte counted from w0, for a shift
  function automatic logic [1:0] word_of(input logic [3:0] shift, input logic [4:0] byte_in_line);
    word_of = 2'(({2'd0, shift} + {1'b0, byte_in_line}) >> 4);
  endfunction

  // LOCAL RESET
  // Each unit registers its own copy of the core reset, and keep stops
  // synthesis from merging the copies back into one net.
  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  assign clear = reset;

  // LOOKUP AND RELEASE
  // The lookup is made four cycles after the engine start, and it frees the
  // slot's lane. Every item of a freed lane is dropped in the same cycle.
  // Its lane match is registered a cycle ahead like the beat's (see below).
  logic [4:1]       look_valid;
  logic [3:1][5:0]  look_slot;
  logic [LANES-1:0] look_match;         // busy lanes holding the looked-up slot
  logic [LANES-1:0] look_match_next;
  logic [1:0]       look_lane;
  logic             release_valid;
  logic [1:0]       release_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= '0;
    end else begin
      look_valid <= {look_valid[3:1], start_valid};
    end
  end

  always_ff @(posedge clk) begin
    look_slot <= {look_slot[2:1], start_slot};
  end

  always_comb begin
    look_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (look_match[l]) begin
        look_lane = 2'(l);
      end
    end
  end

  always_comb begin
    start_lane = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      start_lane = start_lane | (lane_busy[l] & (lane_slot[l] == start_slot));
    end
  end

  assign release_valid = look_valid[4] & (|look_match);
  assign release_lane = look_lane;
  assign lookup_hit = release_valid & lane_ready[look_lane];
  assign lookup_next = lane_next[look_lane];
  assign lookup_unequal = lane_unequal[look_lane];

  // LANE ALLOCATION
  // The first beat of a window takes the lowest free lane. A lane freed in
  // this cycle is still busy, so it is taken again one cycle later at most.
  // The beat's lane match is registered a cycle ahead, from the slot that the
  // stage writer holds next and the lanes as they will stand, to keep the
  // slot compare off the path into the lane lines (run 24).
  logic [LANES-1:0] beat_match;         // busy lanes holding the beat's slot
  logic [LANES-1:0] beat_match_next;
  logic [LANES-1:0] release_hit;
  logic [LANES-1:0] allocate_lane;
  logic             beat_hit;
  logic [1:0]       free_lane;
  logic             free_any;
  logic             allocate;

  always_comb begin
    free_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (~lane_busy[l]) begin
        free_lane = 2'(l);
      end
    end
  end

  assign beat_hit = |beat_match;
  assign free_any = ~&lane_busy;
  assign allocate = beat_valid & (beat_line == 3'd0) & ~beat_hit & free_any;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      release_hit[l] = release_valid & (release_lane == 2'(l));
      allocate_lane[l] = allocate & (free_lane == 2'(l));
      beat_match_next[l] = allocate_lane[l] ? (beat_slot == next_beat_slot)
                                            : (lane_busy[l] & (lane_slot[l] == next_beat_slot));
      look_match_next[l] = allocate_lane[l] ? (beat_slot == look_slot[3])
                                            : (lane_busy[l] & (lane_slot[l] == look_slot[3]));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_match <= '0;
      look_match <= '0;
    end else begin
      beat_match <= beat_match_next & ~release_hit;
      look_match <= look_match_next & ~release_hit;
    end
  end

  // CONTEXT LOAD
  // One context read at a time, asked for in the cycle of the first beat
  // and then from a register until granted. The start fields are registered
  // from the table's output, and the lane's sums are formed from that
  // register.
  logic        load_idle;
  logic        load_now;                // read asked for at the first beat
  logic        load_request;
  logic        load_data;
  logic        load_write;
  logic [1:0]  load_lane;
  logic [5:0]  load_slot;
  logic [LANES-1:0] load_wanted;
  logic [1:0]  load_pick;
  logic        load_cancel;
  logic [25:0] load_start;              // wide, stream, position, fresh
  logic        load_fresh;
  logic        load_wide;
  logic [9:0]  load_position;
  logic [13:0] load_stream;
  logic [8:0]  load_next;
  logic [13:0] load_base;

  always_comb begin
    load_pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      load_wanted[l] = lane_busy[l] & ~lane_ready[l] & ~lane_loading[l] & ~release_hit[l];
      if (load_wanted[l]) begin
        load_pick = 2'(l);
      end
    end
  end

  assign load_idle = ~load_request & ~load_data & ~load_write;
  assign load_now = load_idle & ~(|load_wanted) & allocate;
  // Only a read under way is cancelled. While idle, load_lane holds no
  // read, and a release that matched it would drop the read asked for now.
  assign load_cancel = ~load_idle & release_valid & (release_lane == load_lane);
  assign context_request = load_request | load_now;
  assign context_slot = load_request ? load_slot : beat_slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      load_request <= 1'b0;
      load_data <= 1'b0;
      load_write <= 1'b0;
    end else if (load_cancel) begin
      load_request <= 1'b0;
      load_data <= 1'b0;
      load_write <= 1'b0;
    end else begin
      load_request <= load_request ? ~context_grant : (load_idle & ((|load_wanted) | (load_now & ~context_grant)));
      load_data <= context_request & context_grant;
      load_write <= load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_idle) begin
      load_lane <= (|load_wanted) ? load_pick : free_lane;
      load_slot <= (|load_wanted) ? lane_slot[load_pick] : beat_slot;
    end
    if (load_data) begin
      load_start <= context_data[224:199];
    end
  end

  assign load_fresh = load_start[0];
  assign load_position = load_start[10:1];
  assign load_stream = load_start[24:11];
  assign load_wide = load_start[25];
  assign load_next = 9'(load_position + (load_fresh ? (load_wide ? 10'd32 : 10'd16) : 10'd0));
  assign load_base = load_stream - {{4{load_position[9]}}, load_position};

  // LINES TO COMPARE
  // Each lane keeps a mask of the lines written but not yet prepared, so no
  // line is dropped. A beat sets its line while the lane is loading, or while
  // the lane's position is not unequal and lies before the end of the line.
  // The lowest line of the lowest lane with lines goes to the prepare step,
  // and a beat goes straight on when no lane has one. Every lane works out
  // its own line and whether it can go on, and the chosen lane's results are
  // selected afterwards, so that the choice and the word checks run side by
  // side (run 24).
  logic [7:0]       lane_lines [LANES];
  logic [LANES-1:0] beat_mark;          // the beat sets its line in the lane
  logic [7:0]       beat_bit;
  logic [LANES-1:0] lines_any;
  logic             pick_any;
  logic [LANES-1:0] pick_select;
  logic [LANES-1:0] bypass_select;
  logic [LANES-1:0] prepare_select;     // lane of the prepare step
  logic [7:0]       lowest_bit [LANES];
  logic [2:0]       lowest_line [LANES];
  logic [7:0]       lane_line_bit [LANES]; // line that each lane would prepare
  logic [2:0]       lane_line [LANES];
  logic [LANES-1:0] lane_usable;
  logic [LANES-1:0] lane_stuck;         // lane cannot go on in this window
  logic [LANES-1:0] prepare_take;
  logic             issue_free;
  logic [LANES-1:0] update_stop;        // item ended before its line's end
  logic [1:0]       update_lane;
  logic             early_read;         // kept-word read ahead of a lane's first item

  assign beat_bit = 8'd1 << beat_line;

  always_comb begin
    pick_any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      beat_mark[l] = beat_valid & beat_match[l]
                   & (~lane_ready[l] | (~lane_unequal[l] & (lane_next[l][8:5] <= {1'b0, beat_line})));
      lines_any[l] = lane_ready[l] & (|lane_lines[l]);
      pick_select[l] = lines_any[l] & ~pick_any;
      pick_any = pick_any | lines_any[l];
      lowest_line[l] = 3'd7;
      for (int i = 7; i >= 0; i--) begin
        lowest_bit[l][i] = lane_lines[l][i] & ~(|(lane_lines[l] & 8'((1 << i) - 1)));
        if ((i < 7) & lane_lines[l][i]) begin
          lowest_line[l] = 3'(i);
        end
      end
      lane_line_bit[l] = (|lane_lines[l]) ? lowest_bit[l] : beat_bit;
      lane_line[l] = (|lane_lines[l]) ? lowest_line[l] : beat_line;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bypass_select[l] = ~pick_any & beat_mark[l] & lane_ready[l];
      prepare_select[l] = pick_select[l] | bypass_select[l];
      prepare_take[l] = prepare_select[l] & (issue_free | ~lane_usable[l]) & ~early_read & ~release_hit[l];
    end
  end

  // A lane loses its lines when it is freed, when an item finds it unequal
  // or stopped at a word not yet written, and at its context load those
  // below its position.
  logic [7:0] load_keep;

  assign load_keep = 8'hff << load_next[7:5];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (clear | release_hit[l]) begin
        lane_lines[l] <= '0;
      end else if (allocate_lane[l]) begin
        lane_lines[l] <= 8'd1;
      end else if ((prepare_take[l] & lane_stuck[l]) | update_stop[l]) begin
        lane_lines[l] <= '0;
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (beat_mark[l] & beat_bit[i]) begin
            lane_lines[l][i] <= 1'b1;
          end
          if (prepare_take[l] & lane_line_bit[l][i]) begin
            lane_lines[l][i] <= 1'b0;
          end
          if (load_write & (load_lane == 2'(l)) & ((~load_keep[i]) | load_next[8])) begin
            lane_lines[l][i] <= 1'b0;
          end
        end
      end
    end
  end

  // PREPARE
  // The first byte is the lane's position or the line start, whichever is
  // later. The stream words that can hold the line's bytes are checked
  // against Cw, and the first byte of the first word not yet written ends
  // the item. A lane's word checks are made for all eight lines from its
  // lead, and its line picks one of them.
  logic [9:0]  lane_lead [LANES];       // Cw / 16 less the word of window byte 0
  logic [2:0]  line_avail [LANES][8];   // w0 to w2 of the line written
  logic [7:0]  line_usable [LANES];
  logic [7:0]  line_stuck [LANES];
  logic [1:0]  line_first_word;
  logic        line_ahead;              // position at or before the line
  logic        line_at;                 // position within the line
  logic        line_open;
  logic [16:0] lead_above;              // lead above 0 to 16
  logic        lead_below;
  logic        lane_at [LANES];
  logic [4:0]  lane_first [LANES];
  logic [1:0]  lane_first_word [LANES];
  logic [9:0]  lane_word [LANES];
  logic [2:0]  lane_avail [LANES];
  logic [2:0]  lane_need [LANES];
  logic [5:0]  lane_void [LANES];
  logic [1:0]  prepare_lane;
  logic [2:0]  prepare_line;
  logic [5:0]  prepare_slot;
  logic [3:0]  prepare_shift;
  logic [4:0]  prepare_first;
  logic [9:0]  prepare_word [3];
  logic [2:0]  prepare_need;
  logic [2:0]  prepare_avail;
  logic [5:0]  prepare_void;            // first line byte not compared
  logic        prepare_valid;           // item goes to the issue register

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      // Word k of line i is written when the lead lies in 2i + k + 1 to 2i + 511
      for (int c = 0; c < 17; c++) begin
        lead_above[c] = (|lane_lead[l][9:5]) | (lane_lead[l][4:0] > 5'(c));
      end
      for (int i = 0; i < 8; i++) begin
        lead_below = ~lane_lead[l][9] | ((lane_lead[l][9:4] == 6'b100000) & (lane_lead[l][3:0] < 4'(2 * i)));
        line_ahead = lane_next[l][8:5] <= 4'(i);
        line_at = lane_next[l][8:5] == 4'(i);
        line_first_word = line_at ? lane_next_word[l] : 2'd0;
        for (int k = 0; k < 3; k++) begin
          line_avail[l][i][k] = lead_above[2 * i + k] & lead_below;
        end
        line_open = (line_first_word == 2'd0) ? line_avail[l][i][0]
                  : (line_first_word == 2'd1) ? line_avail[l][i][1]
                  : line_avail[l][i][2];
        line_usable[l][i] = ~lane_unequal[l] & line_ahead & line_open;
        line_stuck[l][i] = ~line_usable[l][i] & (lane_unequal[l] | line_ahead);
      end
      lane_usable[l] = |(lane_line_bit[l] & line_usable[l]);
      lane_stuck[l] = |(lane_line_bit[l] & line_stuck[l]);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_at[l] = lane_next[l][8:5] == {1'b0, lane_line[l]};
      lane_first[l] = lane_at[l] ? lane_next[l][4:0] : 5'd0;
      lane_first_word[l] = lane_at[l] ? lane_next_word[l] : 2'd0;
      lane_word[l] = lane_base[l][13:4] + {6'd0, lane_line[l], 1'b0};
      for (int k = 0; k < 3; k++) begin
        lane_avail[l][k] = |(lane_line_bit[l] & {line_avail[l][7][k], line_avail[l][6][k], line_avail[l][5][k],
                                                 line_avail[l][4][k], line_avail[l][3][k], line_avail[l][2][k],
                                                 line_avail[l][1][k], line_avail[l][0][k]});
        lane_need[l][k] = (2'(k) >= lane_first_word[l]) & ((k < 2) | (lane_base[l][3:0] != 4'd0));
      end
      lane_void[l] = ~lane_avail[l][1] ? (6'd16 - {2'd0, lane_base[l][3:0]})
                   : (~lane_avail[l][2] & (lane_base[l][3:0] != 4'd0)) ? (6'd32 - {2'd0, lane_base[l][3:0]})
                   : 6'd32;
    end
  end

  // Selected lane
  always_comb begin
    prepare_lane = '0;
    prepare_line = '0;
    prepare_slot = '0;
    prepare_shift = '0;
    prepare_first = '0;
    prepare_word[0] = '0;
    prepare_need = '0;
    prepare_avail = '0;
    prepare_void = '0;
    for (int l = 0; l < LANES; l++) begin
      prepare_lane = prepare_lane | ({2{prepare_select[l]}} & 2'(l));
      prepare_line = prepare_line | ({3{prepare_select[l]}} & lane_line[l]);
      prepare_slot = prepare_slot | ({6{prepare_select[l]}} & lane_slot[l]);
      prepare_shift = prepare_shift | ({4{prepare_select[l]}} & lane_base[l][3:0]);
      prepare_first = prepare_first | ({5{prepare_select[l]}} & lane_first[l]);
      prepare_word[0] = prepare_word[0] | ({10{prepare_select[l]}} & lane_word[l]);
      prepare_need = prepare_need | ({3{prepare_select[l]}} & lane_need[l]);
      prepare_avail = prepare_avail | ({3{prepare_select[l]}} & lane_avail[l]);
      prepare_void = prepare_void | ({6{prepare_select[l]}} & lane_void[l]);
    end
    prepare_word[1] = prepare_word[0] + 10'd1;
    prepare_word[2] = prepare_word[0] + 10'd2;
  end

  assign prepare_valid = |(prepare_take & lane_usable);

  // Each lane counts Cw / 16 less the word of its window byte 0, so that its
  // word checks start from a register. Cw moves up by one word in the cycle
  // after each stream write, and a core reset clears both the count and
  // every lane. At the load the lead is one sum of the start fields, with
  // the borrow of the low bits, rather than a difference of load_base.
  logic [9:0] load_lead;
  logic       load_borrow;

  assign load_borrow = load_stream[3:0] < load_position[3:0];
  assign load_lead = written_word + {9'd0, stream_write_valid} - load_stream[13:4]
                   + {{4{load_position[9]}}, load_position[9:4]} + {9'd0, load_borrow};

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (load_write & (load_lane == 2'(l))) begin
        lane_lead[l] <= load_lead;
      end else begin
        lane_lead[l] <= lane_lead[l] + {9'd0, stream_write_valid};
      end
    end
  end

  // ISSUE
  // The main read takes the line and the new words in one cycle, ahead of
  // the engines and of a beat of its own slot, and waits only while a beat
  // of another slot or a stream write takes one of its banks. Words w0 and
  // w2 share a stream bank. With a shift, w0 comes from the kept word, which
  // a read of its own loads first when it holds another word.
  logic        issue_valid;
  logic [1:0]  issue_lane;
  logic [5:0]  issue_slot;
  logic [2:0]  issue_line;
  logic [3:0]  issue_shift;
  logic [4:0]  issue_first;
  logic [5:0]  issue_void;
  logic [9:0]  issue_word0;
  logic [7:0]  issue_address1;          // bank addresses of w1 and w2
  logic [7:0]  issue_address2;
  logic        issue_read0;             // w0 read in the main read, no shift
  logic        issue_read1;
  logic        issue_read2;
  logic        issue_pre;               // w0 still to be read into the kept word
  logic [7:0]  issue_pair_address;      // pair bank address of the next read
  logic        issue_kill;
  logic        pair_bank;               // bank of w0 and w2
  logic        kept_valid;
  logic [9:0]  kept_word;
  logic        kept_load;               // the kept word is written this cycle
  logic [9:0]  kept_load_word;
  logic        kept_next_valid;         // kept word at the start of the next cycle
  logic [9:0]  kept_next_word;
  logic        kept_then_valid;         // kept word when an item entering now reads
  logic [9:0]  kept_then_word;
  logic        prepare_pre;
  logic        pre_read;
  logic        pre_go;
  logic        main_read;
  logic        main_go;
  logic [1:0]  main_words;
  logic        line_blocked;            // a beat that may not wait takes the line's bank
  logic [1:0]  words_written;           // a stream write takes a bank
  logic        words_clear;             // no stream write on the words' banks
  logic        early_valid;
  logic [1:0]  early_lane;
  logic [9:0]  early_word;
  logic        early_go;
  logic        early_written;           // w0 was below Cw at the read
  logic        early_arrive;            // the kept-word read of last cycle was early
  logic [9:0]  early_lead;
  logic        table_fresh;             // start fields straight from the table
  logic        table_wide;
  logic [9:0]  table_position;
  logic [13:0] table_stream;
  logic        table_first_high;        // bit 4 of the first byte within its line
  logic        table_early;

  assign pair_bank = issue_word0[0];
  assign issue_kill = release_valid & (release_lane == issue_lane);
  assign pre_read = issue_valid & issue_pre;
  assign main_read = issue_valid & ~issue_pre;

  always_comb begin
    main_words = '0;
    main_words[pair_bank] = issue_read0 | issue_read2;
    main_words[~pair_bank] = issue_read1;
  end

  assign words_written = stream_write_valid ? (stream_write_bank ? 2'b10 : 2'b01) : 2'b00;
  // Each claim checks only the beat's registers, and the stream buffer
  // applies the stream write to the word request next to its write register,
  // so that no write decision passes through here on its way to the address
  // pins. The release never gates a claim. The main read goes ahead when no
  // beat of another slot and no stream write takes its banks. Otherwise it is
  // tried again, and a claim that was not needed only delays an engine read
  // by a cycle. A read of a lane freed in the same cycle has its compare
  // dropped.
  //
  // A beat of the same slot on the line's bank waits for the main read,
  // which the stage writer sees on line_take. A lane that trails its beats
  // by two lines would otherwise meet the beat write on its bank at every
  // beat and stay behind until the last line has landed. Beats of other
  // slots go first, and so does a beat once three of its window have
  // waited, so that the comparator does not slow the return path.
  assign words_clear = ~(|(main_words & words_written));
  assign pre_go = pre_read & ~words_written[pair_bank];
  assign line_blocked = beat_request & (beat_line[0] == issue_line[0]) & ((beat_slot != issue_slot) | ~beat_hold_room);
  assign main_go = main_read & ~line_blocked & words_clear;

  assign line_request = (main_read & ~line_blocked) ? (issue_line[0] ? 2'b10 : 2'b01) : 2'b00;
  assign line_take = main_go ? (issue_line[0] ? 2'b10 : 2'b01) : 2'b00;
  assign line_address = {issue_slot, issue_line[2:1]};
  assign word_request = pre_read ? (pair_bank ? 2'b10 : 2'b01)
                      : early_read ? (early_word[0] ? 2'b10 : 2'b01)
                      : ((main_read & ~line_blocked) ? main_words : 2'b00);
  assign word_address0 = early_read ? early_word[8:1] : pair_bank ? issue_address1 : issue_pair_address;
  assign word_address1 = early_read ? early_word[8:1] : pair_bank ? issue_pair_address : issue_address1;

  // KEPT WORD FORECAST
  // Whether an item needs its own read of w0 is settled as it enters the
  // issue register, from the kept word as it will stand after the compare of
  // the item ahead of it, so that the read requests come from registers. No
  // other item writes the kept word before the entering item's main read.
  assign kept_then_valid = (main_go & ~issue_kill & issue_read2) | kept_next_valid;
  assign kept_then_word = (main_go & ~issue_kill & issue_read2) ? (issue_word0 + 10'd2) : kept_next_word;
  assign prepare_pre = prepare_need[0] & (prepare_shift != 4'd0)
                     & ~(kept_then_valid & (kept_then_word == prepare_word[0]));

  assign issue_free = ~issue_valid | main_go | issue_kill;

  // EARLY KEPT-WORD READ
  // A lane's first item needs a read of its own for w0 when its first byte
  // lies in w0 and the shift is not 0. That word is worked out from the
  // table's output as the context arrives and read in the next cycle, while
  // the lane's fields are written, if the issue register is empty. The lane
  // is ready a cycle later and finds w0 kept, so its first item needs only
  // its main read. A lane is loaded about three cycles after its first beat,
  // when the first item's line has often been written already, and the
  // extra read then kept the lane two lines behind its beats, where every
  // main read met the beat write two lines on in the same bank (run 23).
  // The read is not held back for Cw, so the kept word takes it only if w0
  // was written by then. No item is prepared in the cycle of this read, so
  // no forecast is made without it.
  //
  // The first byte's stream offset is the stream field plus the 16 or 32
  // bytes of a fresh start, and its byte within the line is the position
  // plus the same. It needs its own w0 exactly when it lies in the word of
  // its line's start and that start is not aligned, so when its low four
  // bits exceed those of its byte in the line. w0 is then the word of the
  // first byte. This form keeps the sums of the lane fields off the path
  // from the table's output.
  assign table_fresh = context_data[199];
  assign table_position = context_data[209:200];
  assign table_stream = context_data[223:210];
  assign table_wide = context_data[224];
  assign table_first_high = table_position[4] ^ (table_fresh & ~table_wide);
  assign table_early = ~table_first_high & (table_position[3:0] < table_stream[3:0]);

  assign early_lead = written_word - early_word;
  assign early_read = early_valid & ~issue_valid;
  assign early_go = early_read & ~words_written[early_word[0]];

  always_ff @(posedge clk) begin
    if (clear) begin
      early_valid <= 1'b0;
    end else if (load_data & ~load_cancel & table_early) begin
      early_valid <= 1'b1;
    end else if (early_go | (release_valid & (release_lane == early_lane))
               | prepare_take[early_lane]) begin
      early_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_data) begin
      early_lane <= load_lane;
      early_word <= table_stream[13:4] + {8'd0, table_fresh & table_wide, table_fresh & ~table_wide};
    end
    early_written <= ~early_lead[9] & (|early_lead);
    early_arrive <= early_go;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= prepare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free) begin
      issue_lane <= prepare_lane;
      issue_slot <= prepare_slot;
      issue_line <= prepare_line;
      issue_shift <= prepare_shift;
      issue_first <= prepare_first;
      issue_void <= prepare_void;
      issue_word0 <= prepare_word[0];
      issue_address1 <= prepare_word[1][8:1];
      issue_address2 <= prepare_word[2][8:1];
      issue_read0 <= prepare_need[0] & (prepare_shift == 4'd0);
      issue_read1 <= prepare_need[1] & prepare_avail[1];
      issue_read2 <= prepare_need[2] & prepare_avail[2];
      issue_pre <= prepare_pre;
      issue_pair_address <= (prepare_pre | (prepare_need[0] & (prepare_shift == 4'd0))) ? prepare_word[0][8:1]
                                                                                       : prepare_word[2][8:1];
    end else if (pre_go) begin
      issue_pre <= 1'b0;
      issue_pair_address <= issue_address2;
    end
  end

  // COMPARE
  // The line and the words are taken from the macro outputs in the cycle
  // after the main read, and the unequal bytes are registered.
  logic         compare_valid;
  logic [1:0]   compare_lane;
  logic [2:0]   compare_line;
  logic         compare_aligned;        // shift of 0, w0 read in the main read
  logic [3:0]   compare_coarse;         // one-hot shift[3:2]
  logic [3:0]   compare_fine;           // one-hot shift[1:0]
  logic [4:0]   compare_first;
  logic [5:0]   compare_void;
  logic         compare_line_bank;
  logic         compare_read2;
  logic [9:0]   compare_word2;
  logic         pre_arrive;             // kept word read last cycle
  logic [15:0]  pair_select;            // pair bank of the last main or kept-word read, a copy a byte
  logic [9:0]   pre_word;
  logic [255:0] compare_data;
  logic [127:0] pair_data;
  logic [127:0] other_data;
  logic [127:0] kept_data;
  logic [383:0] frame;
  logic [7:0]   coarse_byte [35];
  logic [255:0] stream_line;
  logic [31:0]  compare_mask;
  logic [31:0]  differ;

  always_ff @(posedge clk) begin
    if (clear) begin
      compare_valid <= 1'b0;
      pre_arrive <= 1'b0;
    end else begin
      compare_valid <= main_go & ~issue_kill;
      pre_arrive <= (pre_go & ~issue_kill) | early_go;
    end
  end

  always_ff @(posedge clk) begin
    if (main_go) begin
      compare_lane <= issue_lane;
      compare_line <= issue_line;
      compare_aligned <= issue_shift == 4'd0;
      compare_coarse <= 4'd1 << issue_shift[3:2];
      compare_fine <= 4'd1 << issue_shift[1:0];
      compare_first <= issue_first;
      compare_void <= issue_void;
      compare_line_bank <= issue_line[0];
      compare_read2 <= issue_read2;
      compare_word2 <= issue_word0 + 10'd2;
    end
    pre_word <= early_read ? early_word : issue_word0;
  end

  // keep stops synthesis from merging the copies
  (* keep *) always_ff @(posedge clk) begin
    if (main_go | pre_go | early_go) begin
      pair_select <= {16{early_read ? early_word[0] : pair_bank}};
    end
  end

  assign compare_data = compare_line_bank ? line_data1 : line_data0;
  // Each byte takes its bank select from a copy of its own, because one
  // register driving all 256 selects set the worst path of the placement
  // with timing weights (run 23: -38.7 ps into update_differ).
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      pair_data[8*b +: 8] = pair_select[b] ? word_data1[8*b +: 8] : word_data0[8*b +: 8];
      other_data[8*b +: 8] = pair_select[b] ? word_data0[8*b +: 8] : word_data1[8*b +: 8];
    end
  end
  assign frame = {pair_data, other_data, compare_aligned ? pair_data : kept_data};

  // BYTE SHIFT
  // The frame moves down by the shift in a coarse step of 4 bytes and a fine
  // step of 1, each an AND-OR select from one-hot registers, so that byte j
  // of the result is the stream byte of line byte j.
  always_comb begin
    for (int j = 0; j < 35; j++) begin
      coarse_byte[j] = '0;
      for (int a = 0; a < 4; a++) begin
        coarse_byte[j] = coarse_byte[j] | ({8{compare_coarse[a]}} & frame[8*(j+4*a) +: 8]);
      end
    end
    for (int j = 0; j < 32; j++) begin
      stream_line[8*j +: 8] = '0;
      for (int f = 0; f < 4; f++) begin
        stream_line[8*j +: 8] = stream_line[8*j +: 8] | ({8{compare_fine[f]}} & coarse_byte[j+f]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      compare_mask[j] = (5'(j) >= compare_first) & (6'(j) < compare_void);
      differ[j] = compare_mask[j] & (compare_data[8*j +: 8] != stream_line[8*j +: 8]);
    end
  end

  // KEPT WORD
  // The kept word takes w2 at a compare and w0 after a read of its own. It
  // is given up once it falls below Cw - 8192, where its 10-bit number could
  // come back for a later word.
  logic [9:0] kept_age;

  assign kept_load = (compare_valid & compare_read2) | (pre_arrive & (~early_arrive | early_written));
  assign kept_load_word = pre_arrive ? pre_word : compare_word2;
  assign kept_age = written_word - kept_word;
  assign kept_next_valid = kept_load | (kept_valid & ~kept_age[9]);
  assign kept_next_word = kept_load ? kept_load_word : kept_word;

  always_ff @(posedge clk) begin
    if (clear) begin
      kept_valid <= 1'b0;
    end else if (kept_load) begin
      kept_valid <= 1'b1;
    end else if (kept_age[9]) begin
      kept_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (kept_load) begin
      kept_word <= kept_load_word;
      kept_data <= pair_data;
    end
  end

  // UPDATE
  // The first unequal byte, or else the first byte not compared, ends the
  // item. The lane moves only if it still stands at the item's first byte.
  logic        update_valid;
  logic [2:0]  update_line;
  logic [4:0]  update_first;
  logic [5:0]  update_void;
  logic [31:0] update_differ;
  logic [5:0]  update_unequal_at;
  logic        update_unequal;
  logic [5:0]  update_end;
  logic [8:0]  update_next;
  logic [LANES-1:0] update_match;       // update at the lane's position
  logic [LANES-1:0] update_live;

  always_ff @(posedge clk) begin
    if (clear) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid & ~(release_valid & (release_lane == compare_lane));
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_lane <= compare_lane;
      update_line <= compare_line;
      update_first <= compare_first;
      update_void <= compare_void;
      update_differ <= differ;
    end
  end

  assign update_unequal_at = lowest_set(update_differ);
  assign update_unequal = |update_differ;
  assign update_end = update_unequal ? update_unequal_at : update_void;
  assign update_next = {1'b0, update_line, 5'd0} + {3'd0, update_end};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      update_match[l] = update_valid & (update_lane == 2'(l))
                      & (lane_next[l] == {1'b0, update_line, update_first});
      update_live[l] = update_match[l] & ~release_hit[l];
      update_stop[l] = update_live[l] & ~update_end[5];
    end
  end

  // LATE UPDATE
  // An update that lands in the cycle of its lane's lookup is not written to
  // the lane, which is freed. It is registered here instead and offered to
  // the engine in the next cycle, so that the lookup itself stays a select
  // of lane registers. A replay compared from line 0 updates its last line
  // in that cycle when its beats come in consecutive cycles.
  always_ff @(posedge clk) begin
    if (clear) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= lookup_hit & (|(update_match & release_hit));
    end
  end

  always_ff @(posedge clk) begin
    late_next <= update_next;
    late_unequal <= update_unequal;
  end

  // LANE STATE
  // A lane is freed at its lookup, taken at a window's first beat, loaded
  // from its context and moved by updates, which never meet on one lane.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (clear) begin
        lane_busy[l] <= 1'b0;
        lane_ready[l] <= 1'b0;
        lane_loading[l] <= 1'b0;
      end else if (release_hit[l]) begin
        lane_busy[l] <= 1'b0;
        lane_ready[l] <= 1'b0;
        lane_loading[l] <= 1'b0;
      end else if (allocate_lane[l]) begin
        lane_busy[l] <= 1'b1;
        lane_ready[l] <= 1'b0;
        lane_loading[l] <= load_now;
      end else begin
        if (load_idle & (|load_wanted) & (load_pick == 2'(l))) begin
          lane_loading[l] <= 1'b1;
        end
        if (load_write & (load_lane == 2'(l))) begin
          lane_ready[l] <= 1'b1;
          lane_loading[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (allocate_lane[l]) begin
        lane_slot[l] <= beat_slot;
      end
      if (load_write & (load_lane == 2'(l))) begin
        lane_next[l] <= load_next;
        lane_unequal[l] <= 1'b0;
        lane_base[l] <= load_base;
        lane_next_word[l] <= word_of(load_base[3:0], load_next[4:0]);
      end else if (update_live[l]) begin
        lane_next[l] <= update_next;
        lane_unequal[l] <= update_unequal;
        lane_next_word[l] <= word_of(lane_base[l][3:0], update_next[4:0]);
      end
    end
  end

endmodule
