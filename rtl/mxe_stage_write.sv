// Stage writer moving read beats from the return FIFO into the staging buffer.
module mxe_stage_write (
  input  logic       clk,
  input  logic       rst,

  // RETURN FIFO
  input  logic       ret_avail,
  output logic       ret_pop,
  input  logic [5:0] ret_slot,          // beat at the head of the FIFO
  input  logic       ret_err,
  input  logic       mem_lost,

  // COMPARATOR READ
  input  logic [1:0] line_take,         // staging bank that the comparator reads
  output logic       hold_room,         // a beat may still wait for it in this window

  // WINDOW REQUESTS
  input  logic       expect_valid,
  input  logic [5:0] expect_slot,

  // STAGING WRITE
  output logic       write_request,     // beat on ret_data, written or held
  output logic       write_valid,
  output logic       write_bank,
  output logic [7:0] write_address,
  output logic [5:0] next_slot,         // slot of the write in the next cycle

  // LANDING
  output logic       land_valid,
  output logic [5:0] land_slot,
  output logic       land_failed
);

  logic        reset;
  logic        beat_valid;              // beat popped, on ret_data now
  logic        beat_hold;               // its bank is read, write in the next cycle
  logic [1:0]  hold_count;              // beats held since the last line 0
  logic [5:0]  beat_slot;
  logic [2:0]  beat_line;               // its line, looked up at the pop
  logic        beat_failed;             // its window has failed so far
  logic [2:0]  line_count [64];
  logic [63:0] failed;
  logic [63:0] expecting;               // request pushed, window not landed
  logic [63:0] lost;                    // ended by a mem reset, not yet reported
  logic        lost_any;
  logic [5:0]  lost_slot;
  logic        beat_land;
  logic        same_slot;
  logic [2:0]  head_line;
  logic        head_failed;
  logic [63:0] lost_next;
  logic [6:0]  lost_pick;
  logic [63:0] expect_bit;
  logic [63:0] land_bit;
  logic [63:0] lost_bit;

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

  // BEAT LOOKUP
  // The line and failed state of a beat are looked up when it is popped, so
  // that its staging write and its landing come from registers. A beat of
  // the slot written in this cycle takes the count after that write.
  // A beat whose bank the comparator reads waits a cycle. The FIFO is not
  // popped then, so the macros keep the beat on ret_data. A beat held at a
  // mem reset is dropped, as its slot is lost.
  assign beat_hold = beat_valid & line_take[beat_line[0]];
  assign ret_pop = ret_avail & ~reset & ~beat_hold;
  assign same_slot = beat_valid & (beat_slot == ret_slot);
  assign head_line = same_slot ? (beat_line + 3'd1) : line_count[ret_slot];
  assign head_failed = same_slot ? (~beat_land & beat_failed) : failed[ret_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ret_pop | (beat_hold & ~mem_lost);
    end
  end

  // At most three beats wait between two first lines, so that eight beats
  // take at most eleven core_clk cycles, less than eight mem_clk cycles. A
  // last line never waits, so that the comparator never delays a landing.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (write_valid & (beat_line == 3'd0)) begin
      hold_count <= '0;
    end else if (beat_hold) begin
      hold_count <= hold_count + 2'd1;
    end
  end

  assign hold_room = (hold_count != 2'd3) & (beat_line != 3'd7);

  always_ff @(posedge clk) begin
    if (ret_pop) begin
      beat_slot <= ret_slot;
      beat_line <= head_line;
      beat_failed <= head_failed | ret_err;
    end
  end

  // BEAT WRITE
  // The beat goes from the return macros straight into its staging line
  assign write_request = beat_valid;
  assign write_valid = beat_valid & ~beat_hold;
  assign write_bank = beat_line[0];
  assign write_address = {beat_slot, beat_line[2:1]};
  assign next_slot = ret_pop ? ret_slot : beat_slot;

  // LANDING
  // Normal landings go first, and the slots lost at a mem reset are reported
  // one a cycle as failed landings in the cycles between.
  assign beat_land = write_valid & (beat_line == 3'd7) & ~mem_lost;
  assign land_valid = beat_land | lost_any;
  assign land_slot = beat_land ? beat_slot : lost_slot;
  assign land_failed = beat_land ? beat_failed : 1'b1;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (reset | mem_lost) begin
      for (int i = 0; i < 64; i++) begin
        line_count[i] <= '0;
      end
      failed <= '0;
    end else if (write_valid) begin
      line_count[beat_slot] <= beat_line + 3'd1;
      failed[beat_slot] <= ~beat_land & beat_failed;
    end
  end

  // LOST SLOTS
  // The next slot to report is picked a cycle ahead from the next lost set
  assign expect_bit = expect_valid ? (64'd1 << expect_slot) : 64'd0;
  assign land_bit = beat_land ? (64'd1 << beat_slot) : 64'd0;
  assign lost_bit = (~beat_land & lost_any) ? (64'd1 << lost_slot) : 64'd0;
  assign lost_next = mem_lost ? ((lost & ~lost_bit) | expecting | expect_bit) : (lost & ~lost_bit);
  assign lost_pick = lowest_set(lost_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      expecting <= '0;
      lost <= '0;
      lost_any <= 1'b0;
    end else begin
      expecting <= mem_lost ? '0 : ((expecting & ~land_bit) | expect_bit);
      lost <= lost_next;
      lost_any <= ~lost_pick[6];
    end
  end

  always_ff @(posedge clk) begin
    lost_slot <= lost_pick[5:0];
  end

endmodule
