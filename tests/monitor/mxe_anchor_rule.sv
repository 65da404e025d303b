// Monitor of the anchor rule at each lookup of the anchor comparator.
module mxe_anchor_rule (
  input logic         clk,
  input logic         stream_reset,
  input logic         stream_write_valid,
  input logic [127:0] stream_write_data,
  input logic [59:0]  written_words,      // Cw / 16
  input logic         beat_valid,
  input logic [5:0]   beat_slot,
  input logic [2:0]   beat_line,
  input logic [255:0] beat_data,

  // COMPARATOR
  input logic [3:0]   allocate_lane,
  input logic [5:0]   lane_slot [4],
  input logic         load_write,
  input logic [1:0]   load_lane,
  input logic [8:0]   load_next,
  input logic [13:0]  load_base,
  input logic         release_valid,
  input logic [1:0]   release_lane,
  input logic         lookup_hit,
  input logic [8:0]   lookup_next,
  input logic         lookup_unequal,
  input logic [7:0]   lane_lines [4],
  input logic         issue_valid,
  input logic         compare_valid,
  input logic         update_valid,
  input logic         early_valid
);

  // A word counts as written for a line only if it lay below Cw when the line's beat was written, and
  // stays well inside the stream buffer, whose word checks in the comparator end 512 words back.
  localparam longint KEPT_WORDS = 480;

  longint cycle = 0;
  longint last_idle = -1;
  logic [127:0] stream_copy [longint];
  logic [255:0] line_copy [64][8];
  longint beat_cycle [64][8];
  longint beat_written [64][8];        // Cw / 16 at the beat
  longint lane_taken [4];
  longint lane_loaded [4];
  int     lane_start [4];
  longint lane_base [4];               // stream offset of window byte 0
  int checked = 0;
  int busy = 0;
  int failures = 0;

  initial begin
    for (int s = 0; s < 64; s++) begin
      for (int i = 0; i < 8; i++) beat_cycle[s][i] = -1;
    end
  end

  function automatic logic [7:0] staged_byte(int slot, int position);
    return line_copy[slot][position / 32][8 * (position % 32) +: 8];
  endfunction

  function automatic logic [7:0] stream_byte(longint offset);
    return stream_copy[offset / 16][8 * (offset % 16) +: 8];
  endfunction

  // The lane keeps its window's stream offset modulo 16 KB. A live window starts at most 8,448 bytes
  // below Cw, or 4,096 above it, so the full offset is the one in (Cw - 12288, Cw + 4096].
  function automatic longint window_offset(logic [13:0] low, longint written);
    longint offset;
    offset = written * 16 + 4096;
    offset = offset - (((offset - longint'(low)) % 16384 + 16384) % 16384);
    return offset;
  endfunction

  function automatic void fail(string reason);
    failures++;
    $display("ANCHOR RULE FAIL at %0.3f ns: %s", $realtime, reason);
  endfunction

  // LOOKUP CHECK
  // Every byte before the lane's position must be equal, and an unequal position must hold an unequal
  // byte. Once the comparator has been idle after the lane was loaded and after the beat of each line
  // below, the position must also have reached the first unequal byte, or else the first byte whose
  // stream word was not written when its line's beat was, or the window end.
  function automatic void check_lookup(int lane, longint written);
    int slot;
    int start;
    int reach;
    int position;
    longint base;
    longint latest;
    bit unequal;
    bit stop;
    slot = lane_slot[lane];
    start = lane_start[lane];
    base = lane_base[lane];

    for (position = start; position < lookup_next; position++) begin
      if (beat_cycle[slot][position / 32] < lane_taken[lane] || base + position < 0
          || !stream_copy.exists((base + position) / 16)) begin
        fail($sformatf("slot %0d lane %0d at %0d passed byte %0d before its line or stream word was written",
                       slot, lane, lookup_next, position));
        return;
      end
      if (staged_byte(slot, position) != stream_byte(base + position)) begin
        fail($sformatf("slot %0d lane %0d at %0d passed the unequal byte %0d", slot, lane, lookup_next, position));
        return;
      end
    end
    if (lookup_unequal && (lookup_next > 255 || staged_byte(slot, lookup_next) == stream_byte(base + lookup_next)))
      fail($sformatf("slot %0d lane %0d marked unequal at %0d, where the bytes are equal", slot, lane, lookup_next));

    // Reach
    latest = lane_loaded[lane];
    reach = start;
    unequal = 0;
    stop = 0;
    for (int line = start / 32; line < 8 && !stop; line++) begin
      if (beat_cycle[slot][line] < lane_taken[lane]) break;
      if (beat_cycle[slot][line] > latest) latest = beat_cycle[slot][line];
      for (position = (reach > 32 * line) ? reach : 32 * line; position < 32 * line + 32; position++) begin
        longint offset;
        longint word;
        offset = base + position;
        word = offset / 16;
        if (offset < 0 || word >= beat_written[slot][line] || written - word >= KEPT_WORDS) begin
          stop = 1;
          break;
        end
        if (staged_byte(slot, position) != stream_byte(offset)) begin
          unequal = 1;
          stop = 1;
          break;
        end
        reach = position + 1;
      end
    end

    if (last_idle <= latest) begin
      busy++;
      return;
    end
    checked++;
    if (unequal && !(lookup_next == reach && lookup_unequal))
      fail($sformatf("slot %0d lane %0d at %0d (unequal %0d), first unequal byte %0d compared in time",
                     slot, lane, lookup_next, lookup_unequal, reach));
    else if (lookup_next < reach)
      fail($sformatf("slot %0d lane %0d at %0d, short of byte %0d whose line and stream word were written in time",
                     slot, lane, lookup_next, reach));
  endfunction

  always @(posedge clk) begin
    longint written;
    written = longint'(written_words);
    cycle++;

    if (release_valid && lookup_hit) check_lookup(release_lane, written);

    if (~|{lane_lines[0], lane_lines[1], lane_lines[2], lane_lines[3], issue_valid, compare_valid, update_valid, early_valid})
      last_idle = cycle;

    // STREAM COPY
    if (stream_reset) stream_copy.delete();
    else if (stream_write_valid) stream_copy[written] = stream_write_data;

    // BEATS AND LANES
    if (beat_valid) begin
      line_copy[beat_slot][beat_line] = beat_data;
      beat_cycle[beat_slot][beat_line] = cycle;
      beat_written[beat_slot][beat_line] = written;
    end
    for (int l = 0; l < 4; l++) begin
      if (allocate_lane[l]) lane_taken[l] = cycle;
    end
    if (load_write) begin
      lane_loaded[load_lane] = cycle;
      lane_start[load_lane] = load_next;
      lane_base[load_lane] = window_offset(load_base, written);
    end
  end

  final $display("ANCHOR RULE: %0d lookups checked, %0d taken while the comparator was busy, %0d failures",
                 checked, busy, failures);

endmodule

bind tawny_mxe mxe_anchor_rule u_anchor_rule (
  .clk                (core_clk),
  .stream_reset       (u_stream.reset),
  .stream_write_valid (stream_write_valid),
  .stream_write_data  (u_stream.write_data),
  .written_words      (u_stream.written_words),
  .beat_valid         (staging_write_valid),
  .beat_slot          (staging_write_address[7:2]),
  .beat_line          ({staging_write_address[1:0], staging_write_bank}),
  .beat_data          (ret_data),
  .allocate_lane      (u_anchor.allocate_lane),
  .lane_slot          (u_anchor.lane_slot),
  .load_write         (u_anchor.load_write),
  .load_lane          (u_anchor.load_lane),
  .load_next          (u_anchor.load_next),
  .load_base          (u_anchor.load_base),
  .release_valid      (u_anchor.release_valid),
  .release_lane       (u_anchor.release_lane),
  .lookup_hit         (u_anchor.lookup_hit),
  .lookup_next        (u_anchor.lookup_next),
  .lookup_unequal     (u_anchor.lookup_unequal),
  .lane_lines         (u_anchor.lane_lines),
  .issue_valid        (u_anchor.issue_valid),
  .compare_valid      (u_anchor.compare_valid),
  .update_valid       (u_anchor.update_valid),
  .early_valid        (u_anchor.early_valid)
);
