// Candidate intake with the exact checks, slot allocation and window request.
module mxe_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_open,
  input  logic         stream_end,

  // CANDIDATE PORT
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [127:0] cand_data,

  input  logic [63:0]  count,             // C

  // SLOTS
  input  logic         release_valid,
  input  logic [5:0]   release_slot,
  output logic [6:0]   live_slots,

  // CONTEXT WRITE
  output logic         pending_valid,
  output logic [5:0]   pending_slot,
  output logic [255:0] pending_data,
  input  logic         pending_grant,

  // FLOORS
  output logic [3:0]       floor_valid,
  output logic [3:0][5:0]  floor_page,
  output logic             alloc_valid,
  output logic [5:0]       alloc_slot,
  output logic [5:0]       alloc_page,

  // WINDOW REQUEST
  output logic         request_valid,
  output logic [5:0]   request_slot,
  output logic [47:0]  request_base,
  input  logic         request_taken,

  // EVENTS
  output logic         ev_cand,
  output logic         ev_drop_malformed,
  output logic         ev_drop_age
);

  // STAGE A
  logic         a_valid;
  logic [63:0]  a_offset;
  logic [47:0]  a_address;
  logic [15:0]  a_length;
  logic [63:0]  a_count;                // C before this cycle's transfer
  logic         a_end;
  logic [5:0]   a_page;
  logic         a_drop;                 // dropped in stage D, known from the second cycle

  // STAGE B
  logic         b_valid;
  logic [63:0]  b_offset;
  logic [47:0]  b_address;
  logic [15:0]  b_length;
  logic         b_low_offset;           // O < 64
  logic         b_malformed;
  logic         b_old;
  logic [47:0]  b_window;
  logic [5:0]   b_page;

  // STAGE C
  logic         c_valid;
  logic [63:0]  c_offset;
  logic [47:0]  c_address;
  logic [15:0]  c_length;
  logic         c_low_offset;
  logic         c_malformed;
  logic         c_old;
  logic [47:0]  c_window;
  logic [5:0]   c_page;

  // STAGE D
  logic         d_valid;
  logic [63:0]  d_offset;
  logic [47:0]  d_address;
  logic [15:0]  d_length;
  logic [47:0]  d_window;
  logic [25:0]  d_start;                // below zero, wide, stream and position of the walk start
  logic         d_malformed;
  logic         d_old;
  logic [5:0]   d_page;

  // STAGE E
  logic         e_valid;
  logic [5:0]   e_slot;
  logic [47:0]  e_base;

  logic         reset;
  logic [63:0]  busy;
  logic [6:0]   free_count;
  logic         accept;
  logic         a_move;
  logic         b_move;
  logic         c_move;
  logic         d_drop;
  logic         d_write;
  logic         d_done;
  logic         e_done;
  logic [6:0]   free_pick;
  logic [5:0]   free_slot;              // lowest free slot, a cycle old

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

  // PIPELINE CONTROL
  // Stage C moves only into an empty stage D, so the table grant and the
  // request queue reach no more than stage D and the slot state.
  assign accept = cand_valid & cand_ready;
  assign e_done = e_valid & request_taken;
  assign d_drop = d_valid & (d_malformed | d_old);
  assign d_write = d_valid & ~d_malformed & ~d_old & ~e_valid;
  assign pending_valid = d_write;
  assign d_done = d_drop | (d_write & pending_grant);
  assign c_move = c_valid & ~d_valid;
  assign b_move = b_valid & (~c_valid | ~d_valid);
  assign a_move = a_valid & (~b_valid | ~c_valid | ~d_valid);

  // CANDIDATE READY
  // Taken from registers alone, so that no landing or table grant reaches
  // the port in the same cycle. A candidate enters only an empty stage A and
  // only with a slot left after those in stages B to D, so a candidate that
  // passes the checks never waits for a slot. This allows one candidate
  // every third cycle.
  logic       a_next;
  logic [6:0] free_next;

  assign a_next = accept | (a_valid & ~a_move);
  assign free_next = free_count - 7'(d_write & pending_grant) + 7'(release_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= core_open & ~accept & ~a_valid & (free_count > {5'd0, 2'(b_valid) + 2'(c_valid) + 2'(d_valid)});
    end
  end

  // STAGE A
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= a_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a_offset <= cand_data[63:0];
      a_address <= cand_data[111:64];
      a_length <= cand_data[127:112];
      a_count <= count;
      a_end <= stream_end;
      a_page <= (|cand_data[63:6]) ? (cand_data[13:8] - 6'(cand_data[7:6] == 2'd0)) : 6'd0;
    end
  end

  // DROP CHECKS
  // The checks are taken from stage A's registers, which hold the candidate
  // until the next acceptance, and their outcome moves with the candidate.
  // A candidate held behind stage D then leaves the hold-off as soon as its
  // drop is known, whichever stage it waits in.
  logic [64:0] lead;                    // O - C, signed
  logic        low_offset;              // O < 64
  logic        young;                   // C <= 8128
  logic        malformed;
  logic        old;

  assign lead = {1'b0, a_offset} - {1'b0, a_count};
  assign low_offset = ~|a_offset[63:6];
  assign young = ~|a_count[63:13] & (a_count[12:0] <= 13'd8128);
  assign malformed = (a_length == 16'd0)
                   | (~lead[64] & (lead[63:0] > 64'd4096))
                   | (a_end & ~lead[64]);
  assign old = low_offset ? ~young : ($signed(lead) < -65'sd8064);

  always_ff @(posedge clk) begin
    a_drop <= ~accept & (malformed | old);
  end

  // STAGE B
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else if (a_move) begin
      b_valid <= 1'b1;
    end else if (b_move) begin
      b_valid <= 1'b0;
    end
  end

  logic [47:0] window_raw;

  assign window_raw = {a_address[47:5] - 43'd2, 5'd0};

  always_ff @(posedge clk) begin
    if (a_move) begin
      b_offset <= a_offset;
      b_address <= a_address;
      b_length <= a_length;
      b_low_offset <= low_offset;
      b_malformed <= malformed;
      b_old <= old;
      b_page <= a_page;
      if (~|a_address[47:6]) begin
        b_window <= '0;
      end else if ((&window_raw[47:8]) & (|window_raw[7:5])) begin
        b_window <= {40'hff_ffff_ffff, 8'd0};
      end else begin
        b_window <= window_raw;
      end
    end
  end

  // WALK START
  // The engine starts 32 bytes below the anchor, or 16 when the address or
  // the offset is 16 or less. A start below stream offset 0 is flagged,
  // because its 10-bit word number would pass for a word not yet written.
  logic       c_wide;
  logic [5:0] c_span;
  logic       c_below_zero;

  assign c_wide = (c_address > 48'd16) & (c_offset > 64'd16);
  assign c_span = c_wide ? 6'd32 : 6'd16;
  assign c_below_zero = c_low_offset & (c_offset[5:0] < c_span);

  // STAGE C
  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else if (b_move) begin
      c_valid <= 1'b1;
    end else if (c_move) begin
      c_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_move) begin
      c_offset <= b_offset;
      c_address <= b_address;
      c_length <= b_length;
      c_low_offset <= b_low_offset;
      c_malformed <= b_malformed;
      c_old <= b_old;
      c_window <= b_window;
      c_page <= b_page;
    end
  end

  // STAGE D
  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else if (c_move) begin
      d_valid <= 1'b1;
    end else if (d_done) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c_move) begin
      d_offset <= c_offset;
      d_address <= c_address;
      d_length <= c_length;
      d_window <= c_window;
      d_page <= c_page;
      d_start <= {c_below_zero, c_wide, c_offset[13:0] - {8'd0, c_span}, c_address[9:0] - c_window[9:0] - {4'd0, c_span}};
      d_malformed <= c_malformed;
      d_old <= c_old;
    end
  end

  assign pending_slot = free_slot;
  assign pending_data = {30'd0, d_start, 1'b1, 16'd0, 7'd0, d_window, d_length, d_address, d_offset};

  // STAGE E
  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= 1'b0;
    end else if (d_write & pending_grant) begin
      e_valid <= 1'b1;
    end else if (e_done) begin
      e_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d_write & pending_grant) begin
      e_slot <= free_slot;
      e_base <= d_window;
    end
  end

  assign request_valid = e_valid;
  assign request_slot = e_slot;
  assign request_base = e_base;

  // SLOT ALLOCATION
  // The pick is taken from the busy set of the cycle before. Two writes are
  // at least two cycles apart, so the pick never names the slot just taken.
  assign free_pick = lowest_set(~busy);

  always_ff @(posedge clk) begin
    free_slot <= free_pick[5:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      free_count <= 7'd64;
      live_slots <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (d_write & pending_grant & (free_slot == 6'(i))) begin
          busy[i] <= 1'b1;
        end else if (release_valid & (release_slot == 6'(i))) begin
          busy[i] <= 1'b0;
        end
      end
      free_count <= free_next;
      live_slots <= 7'd64 - free_next;
    end
  end

  assign alloc_valid = d_write & pending_grant;
  assign alloc_slot = free_slot;
  assign alloc_page = d_page;

  // FLOORS IN FLIGHT
  // A candidate that will be dropped reads nothing, so its floor holds the
  // stream port only in its first cycle, before its checks are known.
  assign floor_valid[0] = a_valid & ~a_drop;
  assign floor_valid[1] = b_valid & ~b_malformed & ~b_old;
  assign floor_valid[2] = c_valid & ~c_malformed & ~c_old;
  assign floor_valid[3] = d_valid & ~d_malformed & ~d_old;
  assign floor_page = {d_page, c_page, b_page, a_page};

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_cand <= 1'b0;
      ev_drop_malformed <= 1'b0;
      ev_drop_age <= 1'b0;
    end else begin
      ev_cand <= accept;
      ev_drop_malformed <= d_valid & d_malformed;
      ev_drop_age <= d_valid & ~d_malformed & d_old;
    end
  end

endmodule
