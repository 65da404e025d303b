// Original and changed candidate intake side by side, for the mutant proofs.
module mxe_intake_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_open,
  input  logic         stream_end,
  input  logic         cand_valid,
  input  logic [127:0] cand_data,
  input  logic [61:0]  count_free,
  input  logic         release_valid,
  input  logic [5:0]   release_slot,
  input  logic         pending_grant,
  input  logic         request_taken,
  output logic         differ,
  output logic         hold
);

  // STREAM COUNT
  // Every count below 2^62 - 4096 can be offered, and none above it. The
  // stream reaches that count only after 2^58 transfers, more than eight
  // years at one transfer each core_clk cycle.
  logic [63:0] count;

  assign count = (&count_free[61:12]) ? {3'b000, count_free[60:0]} : {2'b00, count_free};

  typedef struct packed {
    logic              cand_ready;
    logic [6:0]        live_slots;
    logic              pending_valid;
    logic [5:0]        pending_slot;
    logic [255:0]      pending_data;
    logic [3:0]        floor_valid;
    logic [3:0][5:0]   floor_page;
    logic              alloc_valid;
    logic [5:0]        alloc_slot;
    logic [5:0]        alloc_page;
    logic              request_valid;
    logic [5:0]        request_slot;
    logic [47:0]       request_base;
    logic              ev_cand;
    logic              ev_drop_malformed;
    logic              ev_drop_age;
  } ports_t;

  ports_t original;
  ports_t changed;

  mxe_intake u_original (
    .clk (clk), .rst (rst), .core_open (core_open), .stream_end (stream_end),
    .cand_valid (cand_valid), .cand_ready (original.cand_ready), .cand_data (cand_data), .count (count),
    .release_valid (release_valid), .release_slot (release_slot), .live_slots (original.live_slots),
    .pending_valid (original.pending_valid), .pending_slot (original.pending_slot),
    .pending_data (original.pending_data), .pending_grant (pending_grant),
    .floor_valid (original.floor_valid), .floor_page (original.floor_page), .alloc_valid (original.alloc_valid),
    .alloc_slot (original.alloc_slot), .alloc_page (original.alloc_page),
    .request_valid (original.request_valid), .request_slot (original.request_slot),
    .request_base (original.request_base), .request_taken (request_taken),
    .ev_cand (original.ev_cand), .ev_drop_malformed (original.ev_drop_malformed), .ev_drop_age (original.ev_drop_age)
  );

  mxe_intake_changed u_changed (
    .clk (clk), .rst (rst), .core_open (core_open), .stream_end (stream_end),
    .cand_valid (cand_valid), .cand_ready (changed.cand_ready), .cand_data (cand_data), .count (count),
    .release_valid (release_valid), .release_slot (release_slot), .live_slots (changed.live_slots),
    .pending_valid (changed.pending_valid), .pending_slot (changed.pending_slot),
    .pending_data (changed.pending_data), .pending_grant (pending_grant),
    .floor_valid (changed.floor_valid), .floor_page (changed.floor_page), .alloc_valid (changed.alloc_valid),
    .alloc_slot (changed.alloc_slot), .alloc_page (changed.alloc_page),
    .request_valid (changed.request_valid), .request_slot (changed.request_slot),
    .request_base (changed.request_base), .request_taken (request_taken),
    .ev_cand (changed.ev_cand), .ev_drop_malformed (changed.ev_drop_malformed), .ev_drop_age (changed.ev_drop_age)
  );

  // COMPARED PORTS
  // The pending-match table writes the intake's context only with its valid.
  ports_t mask;

  always_comb begin
    mask = '1;
    mask.pending_data = {256{original.pending_valid}};
  end

  assign differ = |((original ^ changed) & mask);

  logic relation_holds;

  `include "pair.svh"

  assign hold = relation_holds;

endmodule
