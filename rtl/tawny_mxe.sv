// Tawny-MXE match extender.
module tawny_mxe #(
  parameter int ENGINES = 2
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,
  input  logic         reg_rst_n,

  // CANDIDATE PORT
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [127:0] cand_data,

  // STREAM PORT
  input  logic         strm_valid,
  output logic         strm_ready,
  input  logic [127:0] strm_data,

  // MATCH PORT
  output logic         match_valid,
  input  logic         match_ready,
  output logic [95:0]  match_data,

  // AXI4 READ MASTER
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic mem_rst;
  logic reg_rst;

  mxe_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  mxe_reset_sync u_mem_reset_sync (
    .clk   (mem_clk),
    .rst_n (mem_rst_n),
    .rst   (mem_rst)
  );

  mxe_reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // Chains are stitched at scan insertion
  assign scan_out = '0;

  // CROSSINGS
  logic         core_fifo_open;
  logic         core_fifo_clear;
  logic         mem_fifo_open;
  logic         mem_fifo_clear;
  logic         request_core_zero;
  logic         request_core_far_zero;
  logic         request_mem_zero;
  logic         request_mem_far_zero;
  logic         core_open;
  logic         ctrl_stream_end;
  logic         mem_lost;

  logic         req_valid;
  logic         req_ready;
  logic [5:0]   req_slot;
  logic [47:0]  req_base;
  logic         fetch_valid;
  logic         fetch_pop;
  logic [5:0]   fetch_slot;
  logic [47:0]  fetch_base;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_slot;
  logic         beat_err;
  logic         beat_space;
  logic         axi_idle;

  logic         ret_avail;
  logic         ret_pop;
  logic [255:0] ret_data;
  logic [5:0]   ret_slot;
  logic         ret_err;

  mxe_request_fifo u_request (
    .core_clk              (core_clk),
    .core_fifo_open        (core_fifo_open),
    .core_fifo_clear       (core_fifo_clear),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_slot              (req_slot),
    .req_base              (req_base),
    .request_core_zero     (request_core_zero),
    .request_core_far_zero (request_core_far_zero),
    .mem_clk               (mem_clk),
    .mem_fifo_open         (mem_fifo_open),
    .mem_fifo_clear        (mem_fifo_clear),
    .fetch_valid           (fetch_valid),
    .fetch_pop             (fetch_pop),
    .fetch_slot            (fetch_slot),
    .fetch_base            (fetch_base),
    .request_mem_zero      (request_mem_zero),
    .request_mem_far_zero  (request_mem_far_zero)
  );

  mxe_axi_read u_axi (
    .mem_clk       (mem_clk),
    .mem_rst       (mem_rst),
    .mem_rst_n     (mem_rst_n),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .fetch_valid   (fetch_valid),
    .fetch_pop     (fetch_pop),
    .fetch_slot    (fetch_slot),
    .fetch_base    (fetch_base),
    .mem_fifo_open (mem_fifo_open),
    .beat_space    (beat_space),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_slot     (beat_slot),
    .beat_err      (beat_err),
    .axi_idle      (axi_idle)
  );

  mxe_return_fifo u_return (
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .ret_avail             (ret_avail),
    .ret_pop               (ret_pop),
    .ret_data              (ret_data),
    .ret_slot              (ret_slot),
    .ret_err               (ret_err),
    .mem_lost              (mem_lost),
    .core_fifo_open        (core_fifo_open),
    .core_fifo_clear       (core_fifo_clear),
    .request_core_zero     (request_core_zero),
    .request_core_far_zero (request_core_far_zero),
    .mem_clk               (mem_clk),
    .mem_rst               (mem_rst),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_slot             (beat_slot),
    .beat_err              (beat_err),
    .beat_space            (beat_space),
    .axi_idle              (axi_idle),
    .mem_fifo_open         (mem_fifo_open),
    .mem_fifo_clear        (mem_fifo_clear),
    .request_mem_zero      (request_mem_zero),
    .request_mem_far_zero  (request_mem_far_zero)
  );

  // REGISTERS
  logic        ev_cand;
  logic        ev_match;
  logic        ev_drop_malformed;
  logic        ev_drop_age;
  logic        ev_drop_anchor;
  logic        ev_err_drop;
  logic        ev_err_trunc;
  logic        ev_park;
  logic        ev_err_addr_valid;
  logic [47:0] err_addr;
  logic [6:0]  live_slots;

  mxe_regs u_regs (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .core_fifo_open    (core_fifo_open),
    .core_open         (core_open),
    .ctrl_stream_end   (ctrl_stream_end),
    .ev_cand           (ev_cand),
    .ev_match          (ev_match),
    .ev_drop_malformed (ev_drop_malformed),
    .ev_drop_age       (ev_drop_age),
    .ev_drop_anchor    (ev_drop_anchor),
    .ev_err_drop       (ev_err_drop),
    .ev_err_trunc      (ev_err_trunc),
    .ev_park           (ev_park),
    .ev_err_addr_valid (ev_err_addr_valid),
    .err_addr          (err_addr),
    .live_slots        (live_slots)
  );

  // CORE SIGNALS
  logic [63:0]       count;
  logic [9:0]        written_word;
  logic [9:0]        engine_written;
  logic              stream_write_valid;
  logic              stream_write_bank;

  logic              release_valid;
  logic [5:0]        release_slot;

  logic              intake_pending_valid;
  logic [5:0]        intake_pending_slot;
  logic [255:0]      intake_pending_data;
  logic              intake_pending_grant;
  logic [3:0]        intake_floor_valid;
  logic [3:0][5:0]   intake_floor_page;
  logic              alloc_valid;
  logic [5:0]        alloc_slot;
  logic [5:0]        alloc_page;
  logic              intake_request_valid;
  logic [5:0]        intake_request_slot;
  logic [47:0]       intake_request_base;
  logic              intake_request_taken;

  logic              expect_valid;
  logic [5:0]        expect_slot;
  logic              staging_write_request;
  logic              staging_hold_room;
  logic              staging_write_valid;
  logic              staging_write_bank;
  logic [7:0]        staging_write_address;
  logic [5:0]        staging_next_slot;
  logic              land_valid;
  logic [5:0]        land_slot;
  logic              land_failed;

  logic              pending_read_valid;
  logic [5:0]        pending_read_slot;
  logic              pending_read_grant;
  logic              pending_write_valid;
  logic [5:0]        pending_write_slot;
  logic [255:0]      pending_write_data;
  logic [255:0]      pending_data;
  logic              floor_valid;
  logic [5:0]        floor_slot;
  logic [5:0]        floor_page;

  logic [1:0]        staging_read_valid;
  logic [7:0]        staging_read_address0;
  logic [7:0]        staging_read_address1;
  logic [255:0]      staging_data0;
  logic [255:0]      staging_data1;
  logic [1:0]        stream_read_valid;
  logic [7:0]        stream_read_address0;
  logic [7:0]        stream_read_address1;
  logic [127:0]      stream_data0;
  logic [127:0]      stream_data1;

  logic [ENGINES-1:0]        engine_idle;
  logic [ENGINES-1:0]        engine_start;
  logic [5:0]                start_slot;
  logic                      start_failed;

  logic [ENGINES-1:0]        history_primary_valid;
  logic [ENGINES-1:0]        history_primary_bank;
  logic [ENGINES-1:0][7:0]   history_primary_address;
  logic [ENGINES-1:0]        history_secondary_valid;
  logic [ENGINES-1:0][7:0]   history_secondary_address;
  logic [ENGINES-1:0]        history_primary_grant;
  logic [ENGINES-1:0]        history_secondary_grant;
  logic [ENGINES-1:0]        stream_primary_valid;
  logic [ENGINES-1:0]        stream_primary_bank;
  logic [ENGINES-1:0][7:0]   stream_primary_address;
  logic [ENGINES-1:0]        stream_secondary_valid;
  logic [ENGINES-1:0][7:0]   stream_secondary_address;
  logic [ENGINES-1:0]        stream_primary_grant;
  logic [ENGINES-1:0]        stream_secondary_grant;

  logic [ENGINES-1:0]        result_valid;
  logic [ENGINES-1:0][1:0]   result_kind;
  logic [ENGINES-1:0][5:0]   result_slot;
  logic [ENGINES-1:0][31:0]  result_offset;
  logic [ENGINES-1:0][47:0]  result_address;
  logic [ENGINES-1:0][15:0]  result_length;
  logic [ENGINES-1:0][4:0]   result_extra;
  logic [ENGINES-1:0][47:0]  result_window;
  logic [ENGINES-1:0]        result_accept;

  logic [ENGINES-1:0]        writeback_valid;
  logic [ENGINES-1:0]        writeback_park;
  logic [ENGINES-1:0][5:0]   writeback_slot;
  logic [ENGINES-1:0][255:0] writeback_context;
  logic [ENGINES-1:0][9:0]   writeback_need;
  logic [ENGINES-1:0]        writeback_floor_valid;
  logic [ENGINES-1:0][5:0]   writeback_floor_page;
  logic [ENGINES-1:0]        writeback_accept;

  logic [1:0]                check_line_request;
  logic [1:0]                check_line_take;
  logic [7:0]                check_line_address;
  logic [1:0]                check_word_request;
  logic [1:0]                check_word_claim;
  logic [7:0]                check_word_address0;
  logic [7:0]                check_word_address1;
  logic                      check_context_request;
  logic [5:0]                check_context_slot;
  logic                      check_context_grant;
  logic                      start_lane;
  logic                      lookup_hit;
  logic [8:0]                lookup_next;
  logic                      lookup_unequal;
  logic                      late_valid;
  logic [8:0]                late_next;
  logic                      late_unequal;

  // INTAKE
  mxe_intake u_intake (
    .clk               (core_clk),
    .rst               (core_rst),
    .core_open         (core_open),
    .stream_end        (ctrl_stream_end),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_data         (cand_data),
    .count             (count),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .live_slots        (live_slots),
    .pending_valid     (intake_pending_valid),
    .pending_slot      (intake_pending_slot),
    .pending_data      (intake_pending_data),
    .pending_grant     (intake_pending_grant),
    .floor_valid       (intake_floor_valid),
    .floor_page        (intake_floor_page),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_page        (alloc_page),
    .request_valid     (intake_request_valid),
    .request_slot      (intake_request_slot),
    .request_base      (intake_request_base),
    .request_taken     (intake_request_taken),
    .ev_cand           (ev_cand),
    .ev_drop_malformed (ev_drop_malformed),
    .ev_drop_age       (ev_drop_age)
  );

  // STREAM BUFFER
  mxe_stream_buffer u_stream (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .core_open          (core_open),
    .strm_valid         (strm_valid),
    .strm_ready         (strm_ready),
    .strm_data          (strm_data),
    .count              (count),
    .written_word       (written_word),
    .engine_written     (engine_written),
    .write_valid        (stream_write_valid),
    .write_bank         (stream_write_bank),
    .read_valid         (stream_read_valid),
    .read_address0      (stream_read_address0),
    .read_address1      (stream_read_address1),
    .read_data0         (stream_data0),
    .read_data1         (stream_data1),
    .check_request      (check_word_request),
    .check_claim        (check_word_claim),
    .check_address0     (check_word_address0),
    .check_address1     (check_word_address1),
    .intake_floor_valid (intake_floor_valid),
    .intake_floor_page  (intake_floor_page),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_page         (alloc_page),
    .update_valid       (floor_valid),
    .update_slot        (floor_slot),
    .update_page        (floor_page),
    .release_valid      (release_valid),
    .release_slot       (release_slot)
  );

  // STAGING
  mxe_stage_write u_stage_write (
    .clk           (core_clk),
    .rst           (core_rst),
    .ret_avail     (ret_avail),
    .ret_pop       (ret_pop),
    .ret_slot      (ret_slot),
    .ret_err       (ret_err),
    .mem_lost      (mem_lost),
    .line_take     (check_line_take),
    .hold_room     (staging_hold_room),
    .expect_valid  (expect_valid),
    .expect_slot   (expect_slot),
    .write_request (staging_write_request),
    .write_valid   (staging_write_valid),
    .write_bank    (staging_write_bank),
    .write_address (staging_write_address),
    .next_slot     (staging_next_slot),
    .land_valid    (land_valid),
    .land_slot     (land_slot),
    .land_failed   (land_failed)
  );

  mxe_staging u_staging (
    .clk           (core_clk),
    .write_valid   (staging_write_valid),
    .write_bank    (staging_write_bank),
    .write_address (staging_write_address),
    .write_data    (ret_data),
    .read_valid    (staging_read_valid),
    .read_address0 (staging_read_address0),
    .read_address1 (staging_read_address1),
    .read_data0    (staging_data0),
    .read_data1    (staging_data1),
    .check_request (check_line_request),
    .check_address (check_line_address)
  );

  // ANCHOR COMPARATOR
  mxe_anchor_check u_anchor (
    .clk               (core_clk),
    .rst               (core_rst),
    .beat_request      (staging_write_request),
    .beat_hold_room    (staging_hold_room),
    .beat_valid        (staging_write_valid),
    .beat_slot         (staging_write_address[7:2]),
    .beat_line         ({staging_write_address[1:0], staging_write_bank}),
    .next_beat_slot    (staging_next_slot),
    .written_word      (written_word),
    .stream_write_valid(stream_write_valid),
    .stream_write_bank (stream_write_bank),
    .context_request   (check_context_request),
    .context_slot      (check_context_slot),
    .context_grant     (check_context_grant),
    .context_data      (pending_data),
    .line_request      (check_line_request),
    .line_take         (check_line_take),
    .line_address      (check_line_address),
    .line_data0        (staging_data0),
    .line_data1        (staging_data1),
    .word_request      (check_word_request),
    .word_address0     (check_word_address0),
    .word_address1     (check_word_address1),
    .word_data0        (stream_data0),
    .word_data1        (stream_data1),
    .start_valid       (|engine_start),
    .start_slot        (start_slot),
    .start_lane        (start_lane),
    .lookup_hit        (lookup_hit),
    .lookup_next       (lookup_next),
    .lookup_unequal    (lookup_unequal),
    .late_valid        (late_valid),
    .late_next         (late_next),
    .late_unequal      (late_unequal)
  );

  // PENDING-MATCH TABLE
  mxe_pending_table u_pending (
    .clk             (core_clk),
    .writeback_valid (pending_write_valid),
    .writeback_slot  (pending_write_slot),
    .writeback_data  (pending_write_data),
    .read_valid      (pending_read_valid),
    .read_slot       (pending_read_slot),
    .read_grant      (pending_read_grant),
    .intake_valid    (intake_pending_valid),
    .intake_slot     (intake_pending_slot),
    .intake_data     (intake_pending_data),
    .intake_grant    (intake_pending_grant),
    .check_valid     (check_context_request),
    .check_slot      (check_context_slot),
    .check_grant     (check_context_grant),
    .read_data       (pending_data)
  );

  // DISPATCH
  // The staging arbiter counts a beat held for the comparator as a write,
  // since the comparator's claim takes that bank anyway.
  mxe_dispatch #(.ENGINES(ENGINES)) u_dispatch (
    .clk                       (core_clk),
    .rst                       (core_rst),
    .core_open                 (core_open),
    .stream_end                (ctrl_stream_end),
    .land_valid                (land_valid),
    .land_slot                 (land_slot),
    .land_failed               (land_failed),
    .engine_idle               (engine_idle),
    .engine_start              (engine_start),
    .start_slot                (start_slot),
    .start_failed              (start_failed),
    .pending_read_valid        (pending_read_valid),
    .pending_read_slot         (pending_read_slot),
    .pending_read_grant        (pending_read_grant),
    .pending_write_valid       (pending_write_valid),
    .pending_write_slot        (pending_write_slot),
    .pending_write_data        (pending_write_data),
    .writeback_valid           (writeback_valid),
    .writeback_park            (writeback_park),
    .writeback_slot            (writeback_slot),
    .writeback_context         (writeback_context),
    .writeback_need            (writeback_need),
    .writeback_floor_valid     (writeback_floor_valid),
    .writeback_floor_page      (writeback_floor_page),
    .writeback_accept          (writeback_accept),
    .floor_valid               (floor_valid),
    .floor_slot                (floor_slot),
    .floor_page                (floor_page),
    .ev_park                   (ev_park),
    .intake_request_valid      (intake_request_valid),
    .intake_request_slot       (intake_request_slot),
    .intake_request_base       (intake_request_base),
    .intake_request_taken      (intake_request_taken),
    .req_valid                 (req_valid),
    .req_ready                 (req_ready),
    .req_slot                  (req_slot),
    .req_base                  (req_base),
    .expect_valid              (expect_valid),
    .expect_slot               (expect_slot),
    .written_word              (written_word),
    .stream_write_valid        (stream_write_valid),
    .stream_write_bank         (stream_write_bank),
    .staging_write_valid       (staging_write_request),
    .staging_write_bank        (staging_write_bank),
    .staging_claim             (check_line_request),
    .history_primary_valid     (history_primary_valid),
    .history_primary_bank      (history_primary_bank),
    .history_primary_address   (history_primary_address),
    .history_secondary_valid   (history_secondary_valid),
    .history_secondary_address (history_secondary_address),
    .history_primary_grant     (history_primary_grant),
    .history_secondary_grant   (history_secondary_grant),
    .staging_read_valid        (staging_read_valid),
    .staging_read_address0     (staging_read_address0),
    .staging_read_address1     (staging_read_address1),
    .stream_claim              (check_word_claim),
    .stream_primary_valid      (stream_primary_valid),
    .stream_primary_bank       (stream_primary_bank),
    .stream_primary_address    (stream_primary_address),
    .stream_secondary_valid    (stream_secondary_valid),
    .stream_secondary_address  (stream_secondary_address),
    .stream_primary_grant      (stream_primary_grant),
    .stream_secondary_grant    (stream_secondary_grant),
    .stream_read_valid         (stream_read_valid),
    .stream_read_address0      (stream_read_address0),
    .stream_read_address1      (stream_read_address1)
  );

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mxe_engine u_engine (
      .clk                       (core_clk),
      .rst                       (core_rst),
      .scan_en                   (scan_en),
      .start                     (engine_start[e]),
      .start_slot                (start_slot),
      .start_failed              (start_failed),
      .context_data              (pending_data),
      .idle                      (engine_idle[e]),
      .written_next              (engine_written),
      .stream_end                (ctrl_stream_end),
      .start_lane                (start_lane),
      .lookup_hit                (lookup_hit),
      .lookup_next               (lookup_next),
      .lookup_unequal            (lookup_unequal),
      .late_valid                (late_valid),
      .late_next                 (late_next),
      .late_unequal              (late_unequal),
      .history_primary_valid     (history_primary_valid[e]),
      .history_primary_bank      (history_primary_bank[e]),
      .history_primary_address   (history_primary_address[e]),
      .history_secondary_valid   (history_secondary_valid[e]),
      .history_secondary_address (history_secondary_address[e]),
      .history_primary_grant     (history_primary_grant[e]),
      .history_secondary_grant   (history_secondary_grant[e]),
      .history_data0             (staging_data0),
      .history_data1             (staging_data1),
      .stream_primary_valid      (stream_primary_valid[e]),
      .stream_primary_bank       (stream_primary_bank[e]),
      .stream_primary_address    (stream_primary_address[e]),
      .stream_secondary_valid    (stream_secondary_valid[e]),
      .stream_secondary_address  (stream_secondary_address[e]),
      .stream_primary_grant      (stream_primary_grant[e]),
      .stream_secondary_grant    (stream_secondary_grant[e]),
      .stream_data0              (stream_data0),
      .stream_data1              (stream_data1),
      .result_valid              (result_valid[e]),
      .result_kind               (result_kind[e]),
      .result_slot               (result_slot[e]),
      .result_offset             (result_offset[e]),
      .result_address            (result_address[e]),
      .result_length             (result_length[e]),
      .result_extra              (result_extra[e]),
      .result_window             (result_window[e]),
      .result_accept             (result_accept[e]),
      .writeback_valid           (writeback_valid[e]),
      .writeback_park            (writeback_park[e]),
      .writeback_slot            (writeback_slot[e]),
      .writeback_context         (writeback_context[e]),
      .writeback_need            (writeback_need[e]),
      .writeback_floor_valid     (writeback_floor_valid[e]),
      .writeback_floor_page      (writeback_floor_page[e]),
      .writeback_accept          (writeback_accept[e])
    );
  end

  // MATCH OUTPUT
  mxe_match_out #(.ENGINES(ENGINES)) u_match_out (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .result_slot       (result_slot),
    .result_offset     (result_offset),
    .result_address    (result_address),
    .result_length     (result_length),
    .result_extra      (result_extra),
    .result_window     (result_window),
    .result_accept     (result_accept),
    .match_valid       (match_valid),
    .match_ready       (match_ready),
    .match_data        (match_data),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .ev_match          (ev_match),
    .ev_drop_anchor    (ev_drop_anchor),
    .ev_err_drop       (ev_err_drop),
    .ev_err_trunc      (ev_err_trunc),
    .ev_err_addr_valid (ev_err_addr_valid),
    .err_addr          (err_addr)
  );

endmodule
