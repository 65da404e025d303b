// Original and changed anchor comparator side by side, for the mutant proofs.
module mxe_anchor_check_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_request,
  input  logic         beat_hold_room,
  input  logic [5:0]   beat_slot,
  input  logic [2:0]   beat_line,
  input  logic [5:0]   next_beat_slot,
  input  logic [9:0]   written_word,
  input  logic         stream_write_valid,
  input  logic         stream_write_bank,
  input  logic         context_grant,
  input  logic [255:0] context_data,
  input  logic [255:0] line_data0,
  input  logic [255:0] line_data1,
  input  logic [127:0] word_data0,
  input  logic [127:0] word_data1,
  input  logic         start_valid,
  input  logic [5:0]   start_slot,
  output logic         differ,
  output logic         hold
);

  typedef struct packed {
    logic         context_request;
    logic [5:0]   context_slot;
    logic [1:0]   line_request;
    logic [1:0]   line_take;
    logic [7:0]   line_address;
    logic [1:0]   word_request;
    logic [7:0]   word_address0;
    logic [7:0]   word_address1;
    logic         start_lane;
    logic         lookup_hit;
    logic [8:0]   lookup_next;
    logic         lookup_unequal;
  } ports_t;

  ports_t original;
  ports_t changed;

  // A beat on a bank that the comparator reads waits, as in the stage writer
  logic original_beat;
  logic changed_beat;

  assign original_beat = beat_request & ~original.line_take[beat_line[0]];
  assign changed_beat = beat_request & ~changed.line_take[beat_line[0]];

  mxe_anchor_check u_original (
    .clk (clk), .rst (rst),
    .beat_request (beat_request), .beat_hold_room (beat_hold_room), .beat_valid (original_beat), .beat_slot (beat_slot), .beat_line (beat_line),
    .next_beat_slot (next_beat_slot),
    .written_word (written_word), .stream_write_valid (stream_write_valid), .stream_write_bank (stream_write_bank),
    .context_request (original.context_request), .context_slot (original.context_slot),
    .context_grant (context_grant), .context_data (context_data),
    .line_request (original.line_request), .line_take (original.line_take), .line_address (original.line_address),
    .line_data0 (line_data0), .line_data1 (line_data1),
    .word_request (original.word_request), .word_address0 (original.word_address0),
    .word_address1 (original.word_address1), .word_data0 (word_data0), .word_data1 (word_data1),
    .start_valid (start_valid), .start_slot (start_slot), .start_lane (original.start_lane),
    .lookup_hit (original.lookup_hit), .lookup_next (original.lookup_next), .lookup_unequal (original.lookup_unequal)
  );

  mxe_anchor_check_changed u_changed (
    .clk (clk), .rst (rst),
    .beat_request (beat_request), .beat_hold_room (beat_hold_room), .beat_valid (changed_beat), .beat_slot (beat_slot), .beat_line (beat_line),
    .next_beat_slot (next_beat_slot),
    .written_word (written_word), .stream_write_valid (stream_write_valid), .stream_write_bank (stream_write_bank),
    .context_request (changed.context_request), .context_slot (changed.context_slot),
    .context_grant (context_grant), .context_data (context_data),
    .line_request (changed.line_request), .line_take (changed.line_take), .line_address (changed.line_address),
    .line_data0 (line_data0), .line_data1 (line_data1),
    .word_request (changed.word_request), .word_address0 (changed.word_address0),
    .word_address1 (changed.word_address1), .word_data0 (word_data0), .word_data1 (word_data1),
    .start_valid (start_valid), .start_slot (start_slot), .start_lane (changed.start_lane),
    .lookup_hit (changed.lookup_hit), .lookup_next (changed.lookup_next), .lookup_unequal (changed.lookup_unequal)
  );

  // BEATS AFTER A CLEAR
  // The stage writer is reset with the comparator, so no beat is written in
  // the two cycles after a clear. Paths with such a beat are ignored.
  logic [1:0] clear_late;
  logic       beats_broken;

  always_ff @(posedge clk) begin
    clear_late <= {clear_late[0], u_original.clear};
    beats_broken <= beats_broken | (beat_request & (|clear_late));
  end

  logic relation_holds;

  `include "pair.svh"

  // COMPARED PORTS
  // The table, staging and stream buffer use a slot or an address only with
  // its request, and the engine uses the lookup's fields only with a hit.
  ports_t mask;

  always_comb begin
    mask = '1;
    mask.context_slot = {6{original.context_request}};
    mask.line_address = {8{|original.line_request}};
    mask.word_address0 = {8{original.word_request[0]}};
    mask.word_address1 = {8{original.word_request[1]}};
    mask.lookup_next = {9{original.lookup_hit}};
    mask.lookup_unequal = original.lookup_hit;
  end

  assign differ = ~beats_broken & ~(beat_request & (|clear_late)) & (|((original ^ changed) & mask));
  assign hold = beats_broken | (beat_request & (|clear_late)) | relation_holds;

endmodule
