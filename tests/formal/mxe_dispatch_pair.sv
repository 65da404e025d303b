// Original and changed dispatcher side by side, for the mutant proofs.
module mxe_dispatch_pair (
  input  logic               clk,
  input  logic               rst,
  input  logic               core_open,
  input  logic               stream_end,
  input  logic               land_valid,
  input  logic [5:0]         land_slot,
  input  logic               land_failed,
  input  logic [1:0]         engine_idle,
  input  logic               pending_read_grant,
  input  logic [1:0]         writeback_valid,
  input  logic [1:0]         writeback_park,
  input  logic [1:0][5:0]    writeback_slot,
  input  logic [1:0][255:0]  writeback_context,
  input  logic [1:0][9:0]    writeback_need,
  input  logic [1:0]         writeback_floor_valid,
  input  logic [1:0][5:0]    writeback_floor_page,
  input  logic               intake_request_valid,
  input  logic [5:0]         intake_request_slot,
  input  logic [47:0]        intake_request_base,
  input  logic               req_ready,
  input  logic [9:0]         written_word,
  input  logic               stream_write_valid,
  input  logic               stream_write_bank,
  input  logic               staging_write_valid,
  input  logic               staging_write_bank,
  input  logic [1:0]         staging_claim,
  input  logic [1:0]         stream_claim,
  input  logic [1:0]         history_primary_valid,
  input  logic [1:0]         history_primary_bank,
  input  logic [1:0][7:0]    history_primary_address,
  input  logic [1:0]         history_secondary_valid,
  input  logic [1:0][7:0]    history_secondary_address,
  input  logic [1:0]         stream_primary_valid,
  input  logic [1:0]         stream_primary_bank,
  input  logic [1:0][7:0]    stream_primary_address,
  input  logic [1:0]         stream_secondary_valid,
  input  logic [1:0][7:0]    stream_secondary_address,
  output logic               differ,
  output logic               hold
);

  typedef struct packed {
    logic [1:0]        engine_start;
    logic [5:0]        start_slot;
    logic              start_failed;
    logic              pending_read_valid;
    logic [5:0]        pending_read_slot;
    logic              pending_write_valid;
    logic [5:0]        pending_write_slot;
    logic [255:0]      pending_write_data;
    logic [1:0]        writeback_accept;
    logic              floor_valid;
    logic [5:0]        floor_slot;
    logic [5:0]        floor_page;
    logic              ev_park;
    logic              intake_request_taken;
    logic              req_valid;
    logic [5:0]        req_slot;
    logic [47:0]       req_base;
    logic              expect_valid;
    logic [5:0]        expect_slot;
    logic [1:0]        history_primary_grant;
    logic [1:0]        history_secondary_grant;
    logic [1:0]        staging_read_valid;
    logic [7:0]        staging_read_address0;
    logic [7:0]        staging_read_address1;
    logic [1:0]        stream_primary_grant;
    logic [1:0]        stream_secondary_grant;
    logic [1:0]        stream_read_valid;
    logic [7:0]        stream_read_address0;
    logic [7:0]        stream_read_address1;
  } ports_t;

  ports_t original;
  ports_t changed;

  mxe_dispatch #(.ENGINES(2)) u_original (
    .clk (clk), .rst (rst), .core_open (core_open), .stream_end (stream_end),
    .land_valid (land_valid), .land_slot (land_slot), .land_failed (land_failed),
    .engine_idle (engine_idle), .engine_start (original.engine_start), .start_slot (original.start_slot),
    .start_failed (original.start_failed), .pending_read_valid (original.pending_read_valid),
    .pending_read_slot (original.pending_read_slot), .pending_read_grant (pending_read_grant),
    .pending_write_valid (original.pending_write_valid), .pending_write_slot (original.pending_write_slot),
    .pending_write_data (original.pending_write_data),
    .writeback_valid (writeback_valid), .writeback_park (writeback_park), .writeback_slot (writeback_slot),
    .writeback_context (writeback_context), .writeback_need (writeback_need),
    .writeback_floor_valid (writeback_floor_valid), .writeback_floor_page (writeback_floor_page),
    .writeback_accept (original.writeback_accept), .floor_valid (original.floor_valid),
    .floor_slot (original.floor_slot), .floor_page (original.floor_page), .ev_park (original.ev_park),
    .intake_request_valid (intake_request_valid), .intake_request_slot (intake_request_slot),
    .intake_request_base (intake_request_base), .intake_request_taken (original.intake_request_taken),
    .req_valid (original.req_valid), .req_ready (req_ready), .req_slot (original.req_slot),
    .req_base (original.req_base), .expect_valid (original.expect_valid), .expect_slot (original.expect_slot),
    .written_word (written_word), .stream_write_valid (stream_write_valid), .stream_write_bank (stream_write_bank),
    .staging_write_valid (staging_write_valid), .staging_write_bank (staging_write_bank),
    .staging_claim (staging_claim), .stream_claim (stream_claim),
    .history_primary_valid (history_primary_valid), .history_primary_bank (history_primary_bank),
    .history_primary_address (history_primary_address), .history_secondary_valid (history_secondary_valid),
    .history_secondary_address (history_secondary_address),
    .history_primary_grant (original.history_primary_grant), .history_secondary_grant (original.history_secondary_grant),
    .staging_read_valid (original.staging_read_valid), .staging_read_address0 (original.staging_read_address0),
    .staging_read_address1 (original.staging_read_address1),
    .stream_primary_valid (stream_primary_valid), .stream_primary_bank (stream_primary_bank),
    .stream_primary_address (stream_primary_address), .stream_secondary_valid (stream_secondary_valid),
    .stream_secondary_address (stream_secondary_address),
    .stream_primary_grant (original.stream_primary_grant), .stream_secondary_grant (original.stream_secondary_grant),
    .stream_read_valid (original.stream_read_valid), .stream_read_address0 (original.stream_read_address0),
    .stream_read_address1 (original.stream_read_address1)
  );

  mxe_dispatch_changed #(.ENGINES(2)) u_changed (
    .clk (clk), .rst (rst), .core_open (core_open), .stream_end (stream_end),
    .land_valid (land_valid), .land_slot (land_slot), .land_failed (land_failed),
    .engine_idle (engine_idle), .engine_start (changed.engine_start), .start_slot (changed.start_slot),
    .start_failed (changed.start_failed), .pending_read_valid (changed.pending_read_valid),
    .pending_read_slot (changed.pending_read_slot), .pending_read_grant (pending_read_grant),
    .pending_write_valid (changed.pending_write_valid), .pending_write_slot (changed.pending_write_slot),
    .pending_write_data (changed.pending_write_data),
    .writeback_valid (writeback_valid), .writeback_park (writeback_park), .writeback_slot (writeback_slot),
    .writeback_context (writeback_context), .writeback_need (writeback_need),
    .writeback_floor_valid (writeback_floor_valid), .writeback_floor_page (writeback_floor_page),
    .writeback_accept (changed.writeback_accept), .floor_valid (changed.floor_valid),
    .floor_slot (changed.floor_slot), .floor_page (changed.floor_page), .ev_park (changed.ev_park),
    .intake_request_valid (intake_request_valid), .intake_request_slot (intake_request_slot),
    .intake_request_base (intake_request_base), .intake_request_taken (changed.intake_request_taken),
    .req_valid (changed.req_valid), .req_ready (req_ready), .req_slot (changed.req_slot),
    .req_base (changed.req_base), .expect_valid (changed.expect_valid), .expect_slot (changed.expect_slot),
    .written_word (written_word), .stream_write_valid (stream_write_valid), .stream_write_bank (stream_write_bank),
    .staging_write_valid (staging_write_valid), .staging_write_bank (staging_write_bank),
    .staging_claim (staging_claim), .stream_claim (stream_claim),
    .history_primary_valid (history_primary_valid), .history_primary_bank (history_primary_bank),
    .history_primary_address (history_primary_address), .history_secondary_valid (history_secondary_valid),
    .history_secondary_address (history_secondary_address),
    .history_primary_grant (changed.history_primary_grant), .history_secondary_grant (changed.history_secondary_grant),
    .staging_read_valid (changed.staging_read_valid), .staging_read_address0 (changed.staging_read_address0),
    .staging_read_address1 (changed.staging_read_address1),
    .stream_primary_valid (stream_primary_valid), .stream_primary_bank (stream_primary_bank),
    .stream_primary_address (stream_primary_address), .stream_secondary_valid (stream_secondary_valid),
    .stream_secondary_address (stream_secondary_address),
    .stream_primary_grant (changed.stream_primary_grant), .stream_secondary_grant (changed.stream_secondary_grant),
    .stream_read_valid (changed.stream_read_valid), .stream_read_address0 (changed.stream_read_address0),
    .stream_read_address1 (changed.stream_read_address1)
  );

  // SLOT PROTOCOL
  // Each slot is in one place at a time: waiting for the stream, ready for
  // an engine, in an engine, or waiting for its window. So a slot that an
  // engine writes back or that lands is in neither list, nor entering the
  // waiting list from a write-back in the cycle before. The dispatch
  // pipeline model checks this rule, and paths that break it are ignored.
  logic protocol_now;
  logic protocol_broken;

  always_comb begin
    protocol_now = 1'b1;
    for (int e = 0; e < 2; e++) begin
      if (writeback_valid[e] & (u_original.waiting[writeback_slot[e]] | u_original.ready[writeback_slot[e]]
                                | (u_original.wait_late & (u_original.wait_slot == writeback_slot[e])))) begin
        protocol_now = 1'b0;
      end
    end
    if (land_valid & (u_original.waiting[land_slot] | u_original.ready[land_slot]
                      | (u_original.wait_late & (u_original.wait_slot == land_slot)))) begin
      protocol_now = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    protocol_broken <= protocol_broken | ~protocol_now;
  end

  logic relation_holds;

  `include "pair.svh"

  assign differ = protocol_now & ~protocol_broken & (|(original ^ changed));
  assign hold = ~protocol_now | protocol_broken | relation_holds;

endmodule
