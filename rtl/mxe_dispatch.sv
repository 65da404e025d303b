// Dispatcher of landed and woken slots, with write-backs, requests and read ports.
module mxe_dispatch #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_open,
  input  logic                      stream_end,

  // LANDING
  input  logic                      land_valid,
  input  logic [5:0]                land_slot,
  input  logic                      land_failed,

  // ENGINE START
  input  logic [ENGINES-1:0]        engine_idle,
  output logic [ENGINES-1:0]        engine_start,
  output logic [5:0]                start_slot,
  output logic                      start_failed,

  // PENDING TABLE
  output logic                      pending_read_valid,
  output logic [5:0]                pending_read_slot,
  input  logic                      pending_read_grant,
  output logic                      pending_write_valid,
  output logic [5:0]                pending_write_slot,
  output logic [255:0]              pending_write_data,

  // WRITE-BACKS
  input  logic [ENGINES-1:0]        writeback_valid,
  input  logic [ENGINES-1:0]        writeback_park,
  input  logic [ENGINES-1:0][5:0]   writeback_slot,
  input  logic [ENGINES-1:0][255:0] writeback_context,
  input  logic [ENGINES-1:0][9:0]   writeback_need,
  input  logic [ENGINES-1:0]        writeback_floor_valid,
  input  logic [ENGINES-1:0][5:0]   writeback_floor_page,
  output logic [ENGINES-1:0]        writeback_accept,
  output logic                      floor_valid,
  output logic [5:0]                floor_slot,
  output logic [5:0]                floor_page,
  output logic                      ev_park,

  // WINDOW REQUESTS
  input  logic                      intake_request_valid,
  input  logic [5:0]                intake_request_slot,
  input  logic [47:0]               intake_request_base,
  output logic                      intake_request_taken,
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [5:0]                req_slot,
  output logic [47:0]               req_base,
  output logic                      expect_valid,
  output logic [5:0]                expect_slot,

  // STREAM WAKE
  input  logic [9:0]                written_word,
  input  logic                      stream_write_valid,
  input  logic                      stream_write_bank,

  // STAGING READ PORT
  input  logic                      staging_write_valid,
  input  logic                      staging_write_bank,
  input  logic [1:0]                staging_claim,
  input  logic [ENGINES-1:0]        history_primary_valid,
  input  logic [ENGINES-1:0]        history_primary_bank,
  input  logic [ENGINES-1:0][7:0]   history_primary_address,
  input  logic [ENGINES-1:0]        history_secondary_valid,
  input  logic [ENGINES-1:0][7:0]   history_secondary_address,
  output logic [ENGINES-1:0]        history_primary_grant,
  output logic [ENGINES-1:0]        history_secondary_grant,
  output logic [1:0]                staging_read_valid,
  output logic [7:0]                staging_read_address0,
  output logic [7:0]                staging_read_address1,

  // STREAM READ PORT
  input  logic [1:0]                stream_claim,
  input  logic [ENGINES-1:0]        stream_primary_valid,
  input  logic [ENGINES-1:0]        stream_primary_bank,
  input  logic [ENGINES-1:0][7:0]   stream_primary_address,
  input  logic [ENGINES-1:0]        stream_secondary_valid,
  input  logic [ENGINES-1:0][7:0]   stream_secondary_address,
  output logic [ENGINES-1:0]        stream_primary_grant,
  output logic [ENGINES-1:0]        stream_secondary_grant,
  output logic [1:0]                stream_read_valid,
  output logic [7:0]                stream_read_address0,
  output logic [7:0]                stream_read_address1
);

  logic        reset;
  logic        request_open;            // core_open a cycle late
  logic [63:0] ready;                   // landed or woken, waiting for an engine
  logic [63:0] failed;
  logic [63:0] waiting;                 // waiting for a stream word
  logic [9:0]  need [64];
  logic [5:0]  next_pick;               // round-robin start

  // Lowest set bit, by groups of 8 so that the depth stays logarithmic
  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] member [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      member[g] = 3'd7;
      for (int i = 6; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          member[g] = 3'(i);
        end
      end
    end
    group = 3'd7;
    for (int g = 6; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    lowest_set = {~|group_any, group, member[group]};
  endfunction

  // LOCAL RESET
  // Each unit registers its own copy of the core reset, and keep stops
  // synthesis from merging the copies back into one net.
  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  // READY PICK
  // The round-robin pick is registered. A pick made in the cycle in which
  // its slot was dispatched is stale and is skipped for one cycle.
  logic [63:0] upper_mask;
  logic [6:0]  upper_pick;
  logic [6:0]  any_pick;
  logic [5:0]  pick_next;
  logic        pick_valid;
  logic [5:0]  pick_slot;
  logic        pick_failed;
  logic        queue_valid;
  logic        taken_valid;
  logic [5:0]  taken_slot;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      upper_mask[i] = 6'(i) >= next_pick;
    end
  end

  assign upper_pick = lowest_set(ready & upper_mask);
  assign any_pick = lowest_set(ready);
  assign pick_next = upper_pick[6] ? any_pick[5:0] : upper_pick[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |ready;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= pick_next;
    pick_failed <= failed[pick_next];
  end

  assign queue_valid = pick_valid & ~(taken_valid & (taken_slot == pick_slot));

  // ENGINE START
  // A landing goes straight to an engine when no pick is ready, so the
  // context read starts in the cycle of the last beat's write.
  logic [ENGINES-1:0] free_engine;
  logic               engine_any;
  logic               dispatch;
  logic               bypass;

  always_comb begin
    free_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_idle[e]) begin
        free_engine = '0;
        free_engine[e] = 1'b1;
      end
    end
  end

  assign engine_any = |engine_idle;
  assign pending_read_valid = engine_any & (queue_valid | land_valid);
  assign pending_read_slot = queue_valid ? pick_slot : land_slot;
  assign dispatch = pending_read_valid & pending_read_grant;
  assign bypass = dispatch & ~queue_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_start <= '0;
      taken_valid <= 1'b0;
    end else begin
      engine_start <= dispatch ? free_engine : '0;
      taken_valid <= dispatch & queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_slot <= pick_slot;
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      start_slot <= pending_read_slot;
      start_failed <= queue_valid ? pick_failed : land_failed;
    end
  end

  // WRITE-BACK SELECT
  logic [ENGINES-1:0] writeback_pick;
  logic               writeback_any;
  logic               selected_park;
  logic [5:0]         selected_slot;
  logic [255:0]       selected_context;
  logic [9:0]         selected_need;
  logic               selected_floor_valid;
  logic [5:0]         selected_floor_page;

  always_comb begin
    writeback_pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (writeback_valid[e]) begin
        writeback_pick = '0;
        writeback_pick[e] = 1'b1;
      end
    end
    selected_park = 1'b0;
    selected_slot = '0;
    selected_context = '0;
    selected_need = '0;
    selected_floor_valid = 1'b0;
    selected_floor_page = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (writeback_pick[e]) begin
        selected_park = writeback_park[e];
        selected_slot = writeback_slot[e];
        selected_context = writeback_context[e];
        selected_need = writeback_need[e];
        selected_floor_valid = writeback_floor_valid[e];
        selected_floor_page = writeback_floor_page[e];
      end
    end
  end

  assign writeback_any = |writeback_valid;

  // REQUEST QUEUE
  // A park goes ahead of a new candidate and is accepted only together with
  // its window request.
  logic park_want;
  logic push;
  logic writeback_take;

  // The port state is taken from a register, to keep the reset fan-out out
  // of the push and the table grant. A push in the first closed cycle acts
  // like one a cycle earlier. After a core reset it drains like any request
  // in flight, and after a mem reset the FIFO clear drops it and its slot
  // ends with the lost ones.
  always_ff @(posedge clk) begin
    request_open <= core_open;
  end

  assign park_want = writeback_any & selected_park;
  assign req_valid = request_open & (park_want | intake_request_valid);
  assign req_slot = park_want ? selected_slot : intake_request_slot;
  assign req_base = park_want ? selected_context[175:128] : intake_request_base;
  assign push = req_valid & req_ready;
  assign intake_request_taken = push & ~park_want;
  assign expect_valid = push;
  assign expect_slot = req_slot;

  assign writeback_take = writeback_any & (~selected_park | push);
  assign writeback_accept = writeback_take ? writeback_pick : '0;
  assign pending_write_valid = writeback_take;
  assign pending_write_slot = selected_slot;
  assign pending_write_data = selected_context;
  assign floor_valid = writeback_take & selected_floor_valid;
  assign floor_slot = selected_slot;
  assign floor_page = selected_floor_page;
  assign ev_park = writeback_take & selected_park;

  // STREAM WAKE
  // A wait is entered in the slot lists one cycle after its write-back, from
  // registers. It wakes at once if its word has been written by then.
  logic       wait_late;
  logic [5:0] wait_slot;
  logic [9:0] wait_need;
  logic [9:0] written_after;
  logic [9:0] need_ahead;
  logic       wake_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_late <= 1'b0;
    end else begin
      wait_late <= writeback_take & ~selected_park;
    end
  end

  always_ff @(posedge clk) begin
    wait_slot <= selected_slot;
    wait_need <= selected_need;
  end

  assign written_after = written_word + {9'd0, stream_write_valid};
  assign need_ahead = wait_need - written_after;
  assign wake_now = stream_end | need_ahead[9];

  // SLOT LISTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (reset) begin
        ready[i] <= 1'b0;
        waiting[i] <= 1'b0;
      end else begin
        if (dispatch & queue_valid & (pick_slot == 6'(i))) begin
          ready[i] <= 1'b0;
        end
        if (land_valid & (land_slot == 6'(i)) & ~bypass) begin
          ready[i] <= 1'b1;
          failed[i] <= land_failed;
        end
        if (waiting[i] & (stream_end | (stream_write_valid & (written_word == need[i])))) begin
          waiting[i] <= 1'b0;
          ready[i] <= 1'b1;
          failed[i] <= 1'b0;
        end
        if (wait_late & (wait_slot == 6'(i))) begin
          if (wake_now) begin
            ready[i] <= 1'b1;
            failed[i] <= 1'b0;
          end else begin
            waiting[i] <= 1'b1;
            need[i] <= wait_need;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_pick <= '0;
    end else if (taken_valid) begin
      next_pick <= taken_slot + 6'd1;
    end
  end

  // READ PORTS
  mxe_read_arbiter #(.ENGINES(ENGINES)) u_staging_arbiter (
    .clk               (clk),
    .rst               (reset),
    .write_valid       (staging_write_valid),
    .write_bank        (staging_write_bank),
    .claim             (staging_claim),
    .primary_valid     (history_primary_valid),
    .primary_bank      (history_primary_bank),
    .primary_address   (history_primary_address),
    .secondary_valid   (history_secondary_valid),
    .secondary_address (history_secondary_address),
    .primary_grant     (history_primary_grant),
    .secondary_grant   (history_secondary_grant),
    .read_valid        (staging_read_valid),
    .read_address0     (staging_read_address0),
    .read_address1     (staging_read_address1)
  );

  mxe_read_arbiter #(.ENGINES(ENGINES)) u_stream_arbiter (
    .clk               (clk),
    .rst               (reset),
    .write_valid       (stream_write_valid),
    .write_bank        (stream_write_bank),
    .claim             (stream_claim),
    .primary_valid     (stream_primary_valid),
    .primary_bank      (stream_primary_bank),
    .primary_address   (stream_primary_address),
    .secondary_valid   (stream_secondary_valid),
    .secondary_address (stream_secondary_address),
    .primary_grant     (stream_primary_grant),
    .secondary_grant   (stream_secondary_grant),
    .read_valid        (stream_read_valid),
    .read_address0     (stream_read_address0),
    .read_address1     (stream_read_address1)
  );

endmodule
