// Stage writer moving read beats from the return FIFO into the staging buffer.
module mxe_stage_write (
  input  logic       clk,
  input  logic       rst,

  // RETURN FIFO
  input  logic       ret_avail,
  output logic       ret_pop,
  input  logic [5:0] ret_slot,
  input  logic       ret_err,
  input  logic       mem_lost,

  // WINDOW REQUESTS
  input  logic       expect_valid,
  input  logic [5:0] expect_slot,

  // STAGING WRITE
  output logic       write_valid,
  output logic       write_bank,
  output logic [7:0] write_address,

  // LANDING
  output logic       land_valid,
  output logic [5:0] land_slot,
  output logic       land_failed
);

  logic        beat_valid;              // beat popped last cycle, on ret_data now
  logic [2:0]  line_count [64];
  logic [63:0] failed;
  logic [63:0] expecting;               // request pushed, window not landed
  logic [63:0] lost;                    // ended by a mem reset, not yet reported
  logic [2:0]  line;
  logic        beat_land;
  logic        lost_any;
  logic [6:0]  lost_pick;
  logic [5:0]  lost_slot;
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

  // BEAT WRITE
  // The beat goes from the return macros straight into its staging line, so
  // the line comes from the slot's count in the same cycle.
  assign ret_pop = ret_avail & ~rst;
  assign line = line_count[ret_slot];
  assign write_valid = beat_valid;
  assign write_bank = line[0];
  assign write_address = {ret_slot, line[2:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ret_pop;
    end
  end

  // LANDING
  // Normal landings go first, and the slots lost at a mem reset are reported
  // one a cycle as failed landings in the cycles between.
  assign beat_land = beat_valid & (line == 3'd7) & ~mem_lost;
  assign lost_any = |lost;
  assign lost_pick = lowest_set(lost);
  assign lost_slot = lost_pick[5:0];
  assign land_valid = beat_land | lost_any;
  assign land_slot = beat_land ? ret_slot : lost_slot;
  assign land_failed = beat_land ? (failed[ret_slot] | ret_err) : 1'b1;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst | mem_lost) begin
      for (int i = 0; i < 64; i++) begin
        line_count[i] <= '0;
      end
      failed <= '0;
    end else if (beat_valid) begin
      line_count[ret_slot] <= line + 3'd1;
      failed[ret_slot] <= ~beat_land & (failed[ret_slot] | ret_err);
    end
  end

  assign expect_bit = expect_valid ? (64'd1 << expect_slot) : 64'd0;
  assign land_bit = beat_land ? (64'd1 << ret_slot) : 64'd0;
  assign lost_bit = (~beat_land & lost_any) ? (64'd1 << lost_slot) : 64'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      expecting <= '0;
      lost <= '0;
    end else if (mem_lost) begin
      expecting <= '0;
      lost <= (lost & ~lost_bit) | expecting | expect_bit;
    end else begin
      expecting <= (expecting & ~land_bit) | expect_bit;
      lost <= lost & ~lost_bit;
    end
  end

endmodule
