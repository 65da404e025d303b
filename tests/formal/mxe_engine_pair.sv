// Original and changed extension engine side by side, for the mutant proofs.
module mxe_engine_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [5:0]   start_slot,
  input  logic         start_failed,
  input  logic [255:0] context_data,
  input  logic [255:0] context_other,     // seen by the changed engine outside start cycles
  input  logic [9:0]   written_next,
  input  logic         stream_end,
  input  logic         start_lane,
  input  logic         lookup_hit,
  input  logic [8:0]   lookup_next,
  input  logic         lookup_unequal,
  input  logic         late_valid,
  input  logic [8:0]   late_next,
  input  logic         late_unequal,
  input  logic         history_primary_grant,
  input  logic         history_secondary_grant,
  input  logic [255:0] history_data0,
  input  logic [255:0] history_data1,
  input  logic         stream_primary_grant,
  input  logic         stream_secondary_grant,
  input  logic [127:0] stream_data0,
  input  logic [127:0] stream_data1,
  input  logic         result_accept,
  input  logic         writeback_accept,
  output logic         differ,
  output logic         hold
);

  // ENGINE OUTPUTS
  typedef struct packed {
    logic         idle;
    logic         history_primary_valid;
    logic         history_primary_bank;
    logic [7:0]   history_primary_address;
    logic         history_secondary_valid;
    logic [7:0]   history_secondary_address;
    logic         stream_primary_valid;
    logic         stream_primary_bank;
    logic [7:0]   stream_primary_address;
    logic         stream_secondary_valid;
    logic [7:0]   stream_secondary_address;
    logic         result_valid;
    logic [1:0]   result_kind;
    logic [5:0]   result_slot;
    logic [31:0]  result_offset;
    logic [47:0]  result_address;
    logic [15:0]  result_length;
    logic [4:0]   result_extra;
    logic [47:0]  result_window;
    logic         writeback_valid;
    logic         writeback_park;
    logic [5:0]   writeback_slot;
    logic [255:0] writeback_context;
    logic [9:0]   writeback_need;
    logic         writeback_floor_valid;
    logic [5:0]   writeback_floor_page;
  } ports_t;

  ports_t original;
  ports_t changed;
  logic [255:0] changed_context;

  // Per-mutant changed context and the state relation to be proved
  logic relation_holds;

  `include "pair.svh"

  assign hold = relation_holds;

  mxe_engine u_original (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .start (start), .start_slot (start_slot), .start_failed (start_failed), .context_data (context_data),
    .idle (original.idle), .written_next (written_next), .stream_end (stream_end),
    .start_lane (start_lane), .lookup_hit (lookup_hit), .lookup_next (lookup_next), .lookup_unequal (lookup_unequal),
    .late_valid (late_valid), .late_next (late_next), .late_unequal (late_unequal),
    .history_primary_valid (original.history_primary_valid), .history_primary_bank (original.history_primary_bank),
    .history_primary_address (original.history_primary_address),
    .history_secondary_valid (original.history_secondary_valid),
    .history_secondary_address (original.history_secondary_address),
    .history_primary_grant (history_primary_grant), .history_secondary_grant (history_secondary_grant),
    .history_data0 (history_data0), .history_data1 (history_data1),
    .stream_primary_valid (original.stream_primary_valid), .stream_primary_bank (original.stream_primary_bank),
    .stream_primary_address (original.stream_primary_address),
    .stream_secondary_valid (original.stream_secondary_valid),
    .stream_secondary_address (original.stream_secondary_address),
    .stream_primary_grant (stream_primary_grant), .stream_secondary_grant (stream_secondary_grant),
    .stream_data0 (stream_data0), .stream_data1 (stream_data1),
    .result_valid (original.result_valid), .result_kind (original.result_kind), .result_slot (original.result_slot),
    .result_offset (original.result_offset), .result_address (original.result_address),
    .result_length (original.result_length), .result_extra (original.result_extra),
    .result_window (original.result_window), .result_accept (result_accept),
    .writeback_valid (original.writeback_valid), .writeback_park (original.writeback_park),
    .writeback_slot (original.writeback_slot), .writeback_context (original.writeback_context),
    .writeback_need (original.writeback_need), .writeback_floor_valid (original.writeback_floor_valid),
    .writeback_floor_page (original.writeback_floor_page), .writeback_accept (writeback_accept)
  );

  mxe_engine_changed u_changed (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .start (start), .start_slot (start_slot), .start_failed (start_failed), .context_data (changed_context),
    .idle (changed.idle), .written_next (written_next), .stream_end (stream_end),
    .start_lane (start_lane), .lookup_hit (lookup_hit), .lookup_next (lookup_next), .lookup_unequal (lookup_unequal),
    .late_valid (late_valid), .late_next (late_next), .late_unequal (late_unequal),
    .history_primary_valid (changed.history_primary_valid), .history_primary_bank (changed.history_primary_bank),
    .history_primary_address (changed.history_primary_address),
    .history_secondary_valid (changed.history_secondary_valid),
    .history_secondary_address (changed.history_secondary_address),
    .history_primary_grant (history_primary_grant), .history_secondary_grant (history_secondary_grant),
    .history_data0 (history_data0), .history_data1 (history_data1),
    .stream_primary_valid (changed.stream_primary_valid), .stream_primary_bank (changed.stream_primary_bank),
    .stream_primary_address (changed.stream_primary_address),
    .stream_secondary_valid (changed.stream_secondary_valid),
    .stream_secondary_address (changed.stream_secondary_address),
    .stream_primary_grant (stream_primary_grant), .stream_secondary_grant (stream_secondary_grant),
    .stream_data0 (stream_data0), .stream_data1 (stream_data1),
    .result_valid (changed.result_valid), .result_kind (changed.result_kind), .result_slot (changed.result_slot),
    .result_offset (changed.result_offset), .result_address (changed.result_address),
    .result_length (changed.result_length), .result_extra (changed.result_extra),
    .result_window (changed.result_window), .result_accept (result_accept),
    .writeback_valid (changed.writeback_valid), .writeback_park (changed.writeback_park),
    .writeback_slot (changed.writeback_slot), .writeback_context (changed.writeback_context),
    .writeback_need (changed.writeback_need), .writeback_floor_valid (changed.writeback_floor_valid),
    .writeback_floor_page (changed.writeback_floor_page), .writeback_accept (writeback_accept)
  );

  // COMPARED PORTS
  // The read arbiters use an address and a bank only with its valid, and
  // the dispatcher takes write-back fields only from an engine whose
  // write-back is valid. Every other port is compared in every cycle.
  ports_t mask;

  always_comb begin
    mask = '1;
    mask.history_primary_bank = original.history_primary_valid;
    mask.history_primary_address = {8{original.history_primary_valid}};
    mask.history_secondary_address = {8{original.history_secondary_valid}};
    mask.stream_primary_bank = original.stream_primary_valid;
    mask.stream_primary_address = {8{original.stream_primary_valid}};
    mask.stream_secondary_address = {8{original.stream_secondary_valid}};
    mask.writeback_context = {256{original.writeback_valid}};
  end

  assign differ = |((original ^ changed) & mask);

endmodule
