// Anchor comparator checking staged lines against the stream as they are written.
module mxe_anchor_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         mem_lost,

  // CONTEXT LOADS
  input  logic         intake_valid,      // intake context write granted
  input  logic [5:0]   intake_slot,
  input  logic [255:0] intake_data,
  input  logic         park_valid,        // park write-back taken with its request
  input  logic [5:0]   park_slot,
  input  logic [255:0] park_data,

  // BEAT WRITES
  input  logic         beat_valid,
  input  logic [5:0]   beat_slot,
  input  logic [2:0]   beat_line,

  input  logic [9:0]   written_word,      // Cw / 16, low bits

  // STAGING READ
  output logic [1:0]   line_request,
  output logic [7:0]   line_address,
  input  logic [1:0]   line_grant,
  input  logic [255:0] line_data0,
  input  logic [255:0] line_data1,

  // STREAM READS
  output logic [1:0]   word_request,
  output logic [7:0]   word_address0,
  output logic [7:0]   word_address1,
  input  logic [1:0]   word_grant,
  input  logic [127:0] word_data0,
  input  logic [127:0] word_data1,

  // LOOKUP
  input  logic         start_valid,
  input  logic [5:0]   start_slot,
  output logic [8:0]   lookup_next,
  output logic         lookup_unequal
);

  localparam logic [2:0] AGE_LIMIT = 3'd4;

  logic reset;

  // SLOT STATE
  logic [8:0]  slot_next [64];          // compared-up-to window byte
  logic [63:0] slot_unequal;
  logic [63:0] slot_open;
  logic [63:0] slot_tag;
  logic [13:0] slot_base [64];          // stream offset of window byte 0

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

  // LOCAL RESET
  // Each unit registers its own copy of the core reset, and keep stops
  // synthesis from merging the copies back into one net.
  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  // CONTEXT LOAD
  // The start fields of the written context are registered first, so that
  // the sums reach the slot state from registers.
  logic        load_valid;
  logic [5:0]  load_slot;
  logic [25:0] load_start;              // wide, stream, position, fresh
  logic        load_fresh;
  logic        load_wide;
  logic [9:0]  load_position;
  logic [13:0] load_stream;
  logic [8:0]  load_next;
  logic [13:0] load_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= intake_valid | park_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= intake_valid ? intake_slot : park_slot;
    load_start <= intake_valid ? intake_data[224:199] : park_data[224:199];
  end

  assign load_fresh = load_start[0];
  assign load_position = load_start[10:1];
  assign load_stream = load_start[24:11];
  assign load_wide = load_start[25];
  assign load_next = 9'(load_position + (load_fresh ? (load_wide ? 10'd32 : 10'd16) : 10'd0));
  assign load_base = load_stream - {{4{load_position[9]}}, load_position};

  // LOOKUP PIPELINE
  // The lookup is made four cycles after the engine takes its context. It
  // closes the slot only if the slot still has the tag it had at the start,
  // because a failed start can free the slot for a new candidate by then.
  logic [4:1]       look_valid;
  logic [4:1][5:0]  look_slot;
  logic [4:1]       look_tag;
  logic             look_close;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= '0;
    end else begin
      look_valid <= {look_valid[3:1], start_valid};
    end
  end

  always_ff @(posedge clk) begin
    look_slot <= {look_slot[3:1], start_slot};
    look_tag <= {look_tag[3:1], slot_tag[start_slot]};
  end

  assign lookup_next = slot_next[look_slot[4]];
  assign lookup_unequal = slot_unequal[look_slot[4]];
  assign look_close = look_valid[4] & (slot_tag[look_slot[4]] == look_tag[4]);

  // ITEM QUEUE
  // A beat adds an item while its slot is open and still needs the line.
  // An empty queue passes the item straight to the prepare step.
  logic             beat_item;
  logic [2:0]       queue_count;
  logic [3:0][5:0]  queue_slot;
  logic [3:0][2:0]  queue_line;
  logic [3:0]       queue_tag;
  logic [3:0][2:0]  queue_age;
  logic             prepare_any;
  logic             prepare_from_queue;
  logic [5:0]       prepare_slot;
  logic [2:0]       prepare_line;
  logic             prepare_tag;
  logic [2:0]       prepare_age;
  logic             prepare_take;
  logic             issue_free;
  logic             queue_pop;
  logic             queue_push;

  assign beat_item = beat_valid & slot_open[beat_slot] & ~slot_unequal[beat_slot]
                   & (slot_next[beat_slot][8:5] <= {1'b0, beat_line});

  assign prepare_from_queue = queue_count != 3'd0;
  assign prepare_any = prepare_from_queue | beat_item;
  assign prepare_slot = prepare_from_queue ? queue_slot[0] : beat_slot;
  assign prepare_line = prepare_from_queue ? queue_line[0] : beat_line;
  assign prepare_tag = prepare_from_queue ? queue_tag[0] : slot_tag[beat_slot];
  assign prepare_age = prepare_from_queue ? queue_age[0] : 3'd0;
  assign prepare_take = prepare_any & issue_free;
  assign queue_pop = prepare_take & prepare_from_queue;
  assign queue_push = beat_item & ~(prepare_take & ~prepare_from_queue)
                    & ((queue_count != 3'd4) | queue_pop);

  always_ff @(posedge clk) begin
    if (reset | mem_lost) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - 3'(queue_pop) + 3'(queue_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (queue_pop & (i < 3)) begin
        queue_slot[i] <= queue_slot[(i + 1) % 4];
        queue_line[i] <= queue_line[(i + 1) % 4];
        queue_tag[i] <= queue_tag[(i + 1) % 4];
        queue_age[i] <= (queue_age[(i + 1) % 4] == 3'd7) ? 3'd7 : (queue_age[(i + 1) % 4] + 3'd1);
      end else begin
        queue_age[i] <= (queue_age[i] == 3'd7) ? 3'd7 : (queue_age[i] + 3'd1);
      end
      if (queue_push & (3'(i) == (queue_count - 3'(queue_pop)))) begin
        queue_slot[i] <= beat_slot;
        queue_line[i] <= beat_line;
        queue_tag[i] <= slot_tag[beat_slot];
        queue_age[i] <= 3'd1;
      end
    end
  end

  // PREPARE
  // The first byte is the slot's position or the line start, whichever is
  // later. The three stream words from the one holding the line start are
  // checked against Cw, and the first word is taken from the kept word when
  // it is the word that the last third-word read fetched.
  logic [8:0]  prepare_next;
  logic [13:0] prepare_base;
  logic        prepare_live;
  logic [4:0]  prepare_first;
  logic [13:0] prepare_frame;
  logic [9:0]  prepare_word [3];
  logic [3:0]  prepare_shift;
  logic [1:0]  prepare_first_word;
  logic [1:0]  prepare_last_word;
  logic [2:0]  prepare_need;
  logic [2:0]  prepare_avail;
  logic [2:0]  prepare_read;
  logic        prepare_keep;
  logic        prepare_usable;
  logic [9:0]  prepare_gap [3];
  logic [5:0]  prepare_first_sum;

  logic        kept_valid;
  logic [9:0]  kept_word;
  logic        third_grant;             // a third word is granted this cycle
  logic [9:0]  issue_third;             // word number of the issue item's third word

  assign prepare_next = slot_next[prepare_slot];
  assign prepare_base = slot_base[prepare_slot];
  assign prepare_live = slot_open[prepare_slot] & ~slot_unequal[prepare_slot]
                      & (slot_tag[prepare_slot] == prepare_tag)
                      & (prepare_next[8:5] <= {1'b0, prepare_line})
                      & (prepare_age < AGE_LIMIT);
  assign prepare_first = (prepare_next[8:5] == {1'b0, prepare_line}) ? prepare_next[4:0] : 5'd0;
  assign prepare_frame = prepare_base + {6'd0, prepare_line, 5'd0};
  assign prepare_shift = prepare_base[3:0];
  assign prepare_first_sum = {2'd0, prepare_shift} + {1'b0, prepare_first};
  assign prepare_first_word = prepare_first_sum[5:4];
  assign prepare_last_word = (prepare_shift == 4'd0) ? 2'd1 : 2'd2;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      prepare_word[k] = prepare_frame[13:4] + 10'(k);
      prepare_gap[k] = prepare_word[k] - written_word;
      prepare_avail[k] = prepare_gap[k][9];
      prepare_need[k] = (2'(k) >= prepare_first_word) & (2'(k) <= prepare_last_word);
    end
  end

  assign prepare_keep = prepare_need[0]
                      & (third_grant ? (issue_third == prepare_word[0]) : (kept_valid & (kept_word == prepare_word[0])));
  assign prepare_read = prepare_need & prepare_avail & {2'b11, ~prepare_keep};
  assign prepare_usable = prepare_live & ((prepare_first_word == 2'd0) ? (prepare_avail[0] | prepare_keep)
                                        : (prepare_first_word == 2'd1) ? prepare_avail[1]
                                        : prepare_avail[2]);

  // ISSUE
  // Requests come from registers. The bank of the first word also holds the
  // third, so a line that needs both reads them in two cycles.
  logic             issue_valid;
  logic [5:0]       issue_slot;
  logic [2:0]       issue_line;
  logic             issue_tag;
  logic [3:0]       issue_shift;
  logic [4:0]       issue_first;
  logic [2:0]       issue_have;         // words read or kept
  logic             issue_keep;
  logic             issue_reads_third;
  logic [2:0]       issue_age;
  logic             line_pending;
  logic [1:0]       word_pending;
  logic [1:0][7:0]  word_address;
  logic [1:0][1:0]  word_index;
  logic             third_pending;      // third word waits behind the first
  logic [7:0]       third_address;
  logic             issue_pair_bank;    // bank of the first and third words
  logic             line_got;
  logic [1:0]       word_got;
  logic             issue_done;
  logic             issue_drop;

  assign line_request = (issue_valid & line_pending) ? (issue_line[0] ? 2'b10 : 2'b01) : 2'b00;
  assign line_address = {issue_slot, issue_line[2:1]};
  assign word_request = issue_valid ? word_pending : 2'b00;
  assign word_address0 = word_address[0];
  assign word_address1 = word_address[1];

  assign line_got = |(line_grant & line_request);
  assign word_got = word_grant & word_request;
  assign third_grant = (word_got[0] & (word_index[0] == 2'd2)) | (word_got[1] & (word_index[1] == 2'd2));
  assign issue_done = issue_valid & (~line_pending | line_got)
                    & (~word_pending[0] | (word_got[0] & ~(third_pending & ~issue_pair_bank)))
                    & (~word_pending[1] | (word_got[1] & ~(third_pending & issue_pair_bank)));
  assign issue_drop = issue_valid & ~issue_done & (issue_age > AGE_LIMIT);
  assign issue_free = ~issue_valid | issue_done | issue_drop;

  always_ff @(posedge clk) begin
    if (reset | mem_lost) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= prepare_take & prepare_usable;
    end
  end

  always_ff @(posedge clk) begin
    issue_age <= issue_age + 3'd1;
    if (line_got) begin
      line_pending <= 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      if (word_got[b]) begin
        if (third_pending & (issue_pair_bank == b[0])) begin
          word_address[b] <= third_address;
          word_index[b] <= 2'd2;
          third_pending <= 1'b0;
        end else begin
          word_pending[b] <= 1'b0;
        end
      end
    end
    if (issue_free) begin
      issue_slot <= prepare_slot;
      issue_line <= prepare_line;
      issue_tag <= prepare_tag;
      issue_shift <= prepare_shift;
      issue_first <= prepare_first;
      issue_have <= prepare_avail | {2'b00, prepare_keep};
      issue_keep <= prepare_keep;
      issue_reads_third <= prepare_read[2];
      issue_third <= prepare_word[2];
      issue_age <= prepare_age + 3'd1;
      issue_pair_bank <= prepare_word[0][0];
      line_pending <= 1'b1;
      third_pending <= prepare_read[0] & prepare_read[2];
      third_address <= prepare_word[2][8:1];
      for (int b = 0; b < 2; b++) begin
        if (prepare_word[0][0] == b[0]) begin
          word_pending[b] <= prepare_read[0] | prepare_read[2];
          word_address[b] <= prepare_read[0] ? prepare_word[0][8:1] : prepare_word[2][8:1];
          word_index[b] <= prepare_read[0] ? 2'd0 : 2'd2;
        end else begin
          word_pending[b] <= prepare_read[1];
          word_address[b] <= prepare_word[1][8:1];
          word_index[b] <= 2'd1;
        end
      end
    end
  end

  // KEPT WORD
  // The word of the last granted third read stays in the third word register
  // until the next one lands. It is given up once it falls below Cw - 8192,
  // where its 10-bit number could come back for a later word.
  logic [9:0] kept_age;

  assign kept_age = written_word - kept_word;

  always_ff @(posedge clk) begin
    if (reset | mem_lost) begin
      kept_valid <= 1'b0;
    end else if (third_grant) begin
      kept_valid <= 1'b1;
    end else if (kept_age[9]) begin
      kept_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (third_grant) begin
      kept_word <= issue_third;
    end
  end

  // CAPTURE
  // Data lands one cycle after its grant. Reads of an item dropped at the age
  // limit still land, so they count as no one's for the kept-word copy.
  logic             line_arrive;
  logic             line_arrive_bank;
  logic [1:0]       word_arrive;
  logic [1:0][1:0]  word_arrive_index;
  logic             arrive_live;
  logic             capture_valid;
  logic [5:0]       capture_slot;
  logic [2:0]       capture_line;
  logic             capture_tag;
  logic [3:0]       capture_shift;
  logic [4:0]       capture_first;
  logic [2:0]       capture_have;
  logic             capture_keep;
  logic             capture_reads_third;
  logic [255:0]     data_line;
  logic [127:0]     data_word [3];
  logic             third_arrive;
  logic             keep_copy;

  always_ff @(posedge clk) begin
    line_arrive <= line_got;
    line_arrive_bank <= issue_line[0];
    word_arrive <= word_got;
    word_arrive_index <= word_index;
    arrive_live <= issue_valid & ~issue_drop;
  end

  always_ff @(posedge clk) begin
    if (reset | mem_lost) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue_done;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_done) begin
      capture_slot <= issue_slot;
      capture_line <= issue_line;
      capture_tag <= issue_tag;
      capture_shift <= issue_shift;
      capture_first <= issue_first;
      capture_have <= issue_have;
      capture_keep <= issue_keep;
      capture_reads_third <= issue_reads_third;
    end
  end

  // The kept word becomes the first word when the item's own third word
  // lands, or at its capture if it reads no third word.
  assign third_arrive = (word_arrive[0] & (word_arrive_index[0] == 2'd2))
                      | (word_arrive[1] & (word_arrive_index[1] == 2'd2));
  assign keep_copy = (arrive_live & third_arrive & (capture_valid ? capture_keep : issue_keep))
                   | (capture_valid & capture_keep & ~capture_reads_third);

  always_ff @(posedge clk) begin
    if (line_arrive) begin
      data_line <= line_arrive_bank ? line_data1 : line_data0;
    end
    for (int k = 0; k < 3; k++) begin
      if (word_arrive[0] & (word_arrive_index[0] == 2'(k))) begin
        data_word[k] <= word_data0;
      end
      if (word_arrive[1] & (word_arrive_index[1] == 2'(k))) begin
        data_word[k] <= word_data1;
      end
    end
    if (keep_copy) begin
      data_word[0] <= data_word[2];
    end
  end

  // COMPARE MASKS
  // The bytes from the first byte on, and the first of them whose word was
  // not read, are worked out at the capture from the item's fields.
  logic        compare_valid;
  logic [5:0]  compare_slot;
  logic [2:0]  compare_line;
  logic        compare_tag;
  logic [3:0]  compare_shift;
  logic [4:0]  compare_first;
  logic [31:0] compare_mask;
  logic [5:0]  compare_void;
  logic [31:0] capture_mask;
  logic [31:0] capture_void;
  logic [5:0]  capture_sum [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      capture_sum[j] = {2'd0, capture_shift} + 6'(j);
      capture_mask[j] = 5'(j) >= capture_first;
      capture_void[j] = capture_mask[j] & ~capture_have[capture_sum[j][5:4]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset | mem_lost) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      compare_slot <= capture_slot;
      compare_line <= capture_line;
      compare_tag <= capture_tag;
      compare_shift <= capture_shift;
      compare_first <= capture_first;
      compare_mask <= capture_mask;
      compare_void <= lowest_set(capture_void);
    end
  end

  // COMPARE AND UPDATE
  // The frame of three words is rotated by the low bits of the base, so that
  // its byte j is the stream byte of line byte j. The slot's position moves
  // only if it still stands at the item's first byte.
  logic [383:0] frame;
  logic [255:0] stream_line;
  logic [31:0]  differ;
  logic [5:0]   differ_first;
  logic [5:0]   compare_end;
  logic         compare_unequal;
  logic [8:0]   compare_next;
  logic         compare_live;

  assign frame = {data_word[2], data_word[1], data_word[0]};
  assign stream_line = 256'(frame >> {compare_shift, 3'd0});

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      differ[j] = compare_mask[j] & (data_line[8*j +: 8] != stream_line[8*j +: 8]);
    end
  end

  assign differ_first = lowest_set(differ);
  assign compare_unequal = differ_first < compare_void;
  assign compare_end = compare_unequal ? differ_first : compare_void;
  assign compare_next = {1'b0, compare_line, 5'd0} + {3'd0, compare_end};
  assign compare_live = compare_valid & slot_open[compare_slot] & (slot_tag[compare_slot] == compare_tag)
                      & (slot_next[compare_slot] == {1'b0, compare_line, compare_first});

  // SLOT STATE UPDATE
  // A load goes ahead of a close and of an update in the same cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (reset) begin
        slot_open[i] <= 1'b0;
        slot_tag[i] <= 1'b0;
      end else if (load_valid & (load_slot == 6'(i))) begin
        slot_open[i] <= 1'b1;
        slot_tag[i] <= ~slot_tag[i];
      end else if (look_close & (look_slot[4] == 6'(i))) begin
        slot_open[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (load_valid & (load_slot == 6'(i))) begin
        slot_next[i] <= load_next;
        slot_unequal[i] <= 1'b0;
        slot_base[i] <= load_base;
      end else if (compare_live & (compare_slot == 6'(i))) begin
        slot_next[i] <= compare_next;
        slot_unequal[i] <= compare_unequal;
      end
    end
  end

endmodule
