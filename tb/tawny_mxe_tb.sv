// Self-checking top-level testbench of the match extender.
`timescale 1ns/1ps

module tawny_mxe_tb;

  import mxe_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CAND_COUNT = 12'h010;
  localparam logic [11:0] REG_MATCH_COUNT = 12'h014;
  localparam logic [11:0] REG_DROP_MALFORMED = 12'h018;
  localparam logic [11:0] REG_DROP_AGE = 12'h01C;
  localparam logic [11:0] REG_DROP_ANCHOR = 12'h020;
  localparam logic [11:0] REG_ERR_DROP = 12'h024;
  localparam logic [11:0] REG_ERR_TRUNC = 12'h028;
  localparam logic [11:0] REG_PARK_COUNT = 12'h02C;
  localparam logic [11:0] REG_ERR_ADDR_LO = 12'h030;
  localparam logic [11:0] REG_ERR_ADDR_HI = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4D58_4501;

  // LATENCY BUDGET
  localparam int unsigned LATENCY_CORE_CYCLES = 8;
  localparam int unsigned CROSSING_CORE_CYCLES = 4;  // return FIFO crossing
  localparam int unsigned CROSSING_MEM_CYCLES = 1;
  // A group of five windows is walked by two engines in well under 100 cycles after its last beat,
  // so a candidate not sent by then is taken as stuck.
  localparam longint unsigned LANE_TIMEOUT_CYCLES = 100;

  // CANDIDATE PORT ALLOWANCES
  // The request queue can stay full for two mem_clk edges after the AXI master is released (the pop,
  // then its pointer), then two synchroniser edges, the push and the cand_ready register on core_clk.
  // When the second burst of a split window is still to go, it is issued first, which adds two edges.
  localparam real QUEUE_TAIL_MEM_CYCLES = 2.0;
  localparam real QUEUE_SPLIT_MEM_CYCLES = 2.0;
  localparam real QUEUE_TAIL_CORE_CYCLES = 4.0;
  // Engine write-backs and dispatch reads go ahead of the intake write on the pending-table port.
  // Six engines give at most six of each ahead of one intake write.
  localparam int unsigned CAND_OTHER_LIMIT = 12;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic mem_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic mem_rst_n = 0;
  logic reg_rst_n = 0;
  real core_period_ns = 0.8889;
  localparam real MEM_PERIOD_NS = 1.25;
  localparam real REG_PERIOD_NS = 10.0;

  // DESIGN PORTS
  logic         cand_valid = 0;
  logic         cand_ready;
  logic [127:0] cand_data = '0;
  logic         strm_valid = 0;
  logic         strm_ready;
  logic [127:0] strm_data = '0;
  logic         match_valid;
  logic         match_ready = 0;
  logic [95:0]  match_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tawny_mxe dut (
    .core_clk    (core_clk),
    .mem_clk     (mem_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .mem_rst_n   (mem_rst_n),
    .reg_rst_n   (reg_rst_n),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data),
    .strm_valid  (strm_valid),
    .strm_ready  (strm_ready),
    .strm_data   (strm_data),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  mxe_tb_memory memory (
    .mem_clk     (mem_clk),
    .mem_rst_n   (mem_rst_n),
    .core_rst_n  (core_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // CLOCK GENERATION
  initial begin
    real high_ns;
    real low_ns;
    longint period_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = longint'(core_period_ns * 1000.0 + 0.5);

    // The clock runs at the period rounded to the 1 ps time step, so every
    // bound in core cycles is counted in that period.
    core_period_ns = real'(period_ps) / 1000.0;
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1;
      #(high_ns) core_clk = 0;
    end
  end

  initial begin
    #0.213;
    forever begin
      #(MEM_PERIOD_NS / 2.0) mem_clk = ~mem_clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // RESET EXEMPTIONS
  real reset_release_ns = 0.0;

  always @(negedge core_rst_n or negedge mem_rst_n or negedge reg_rst_n) begin
    stream_open = 0;
    cand_open = 0;
  end

  always @(posedge core_rst_n or posedge mem_rst_n or posedge reg_rst_n) reset_release_ns = $realtime;

  // Ports may stay closed for a while after any reset, so ready checks resume with a transfer well after it.
  function automatic bit ports_settled();
    return core_rst_n && mem_rst_n && reg_rst_n && $realtime - reset_release_ns > 200.0;
  endfunction

  // PORT CLOSING AT A MEM RESET
  // The core logic is not reset by a mem reset, and its ports close only once the clearing of the
  // return FIFO crossing has come through the mem synchroniser, the mem-side request and the core
  // synchroniser. Until 8.6 ns after the pin falls they may still take a transfer, also when the pin
  // has risen again. Edges from that bound on must sample both ports low until they reopen, which the
  // first ready marks.
  localparam real MEM_CLOSE_NS = 8.6;
  real mem_fall_ns = -1000.0;
  bit mem_closing = 0;             // from the pin falling until the ports reopen
  bit mem_closed = 0;              // both ports low at the bound
  bit closing_candidates [int];    // candidates taken after the pin fell and before the bound
  int unsigned closing_accepts = 0;

  function automatic bit before_close_bound();
    return $realtime - mem_fall_ns < MEM_CLOSE_NS - 0.0005;
  endfunction

  // Overlapping resets are not tested, so a mem reset is watched only while the others are high.
  always @(negedge mem_rst_n) begin
    mem_fall_ns = $realtime;
    mem_closing = core_rst_n && reg_rst_n;
    mem_closed = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || !reg_rst_n) mem_closing = 0;
    if (mem_closing && !before_close_bound()) begin
      if (!mem_closed) begin
        bench::check(!cand_ready && !strm_ready,
                     $sformatf("cand_ready %0d and strm_ready %0d at a core_clk edge %0.3f ns after mem_rst_n fell, bound %0.1f ns",
                               cand_ready, strm_ready, $realtime - mem_fall_ns, MEM_CLOSE_NS));
        mem_closed = !cand_ready && !strm_ready;
        mem_closing = mem_closed;
      end else if (cand_ready || strm_ready) begin
        bench::check(mem_rst_n, "a core port reopened while mem_rst_n is low");
        mem_closing = 0;
      end
    end
  end

  // CORE SIDE STATE
  string test_name = "workload";
  bit ports_watch = 0;
  int unsigned ports_closed_cycles = 0;      // both ports low with no hold-off possible
  bit match_waiting = 0;
  logic [95:0] match_held = '0;
  real match_rise_ns = 0.0;
  int unsigned core_low_edges = 0;
  int unsigned core_high_edges = 100;
  bit core_reset_long = 0;
  bit core_reset_reached = 0;  // the first reset has reached the logic

  // CORE CLOCK BENCH
  always @(posedge core_clk) begin
    bit stream_fire;
    bit cand_fire;
    bit match_fire;
    int cand_reason;
    offer_t offer;
    logic [127:0] data;

    core_cycle++;
    if (core_cycle % 64 == 0) traffic::prune_floors();

    // RESET WINDOW
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) core_reset_long = 1;
      if (core_low_edges >= 4) core_reset_reached = 1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 2 && core_reset_long)) begin
      bench::check(!cand_ready, "cand_ready high while the core is in reset");
      bench::check(!strm_ready, "strm_ready high while the core is in reset");
      bench::check(!match_valid, "match_valid high while the core is in reset");
    end
    if (core_rst_n && core_high_edges > 2) core_reset_long = 0;

    stream_fire = core_rst_n && strm_valid && strm_ready;
    cand_fire = core_rst_n && cand_valid && cand_ready;
    // The match register holds any value until the first reset reaches it on the fourth edge.
    match_fire = core_reset_reached && match_valid && match_ready;

    // HANDSHAKES
    if (cand_fire) begin
      traffic::accept_candidate(cand_data);
      if (mem_closing && before_close_bound()) begin
        closing_candidates[candidates.size() - 1] = 1;
        closing_accepts++;
      end
      offer_presenting = 0;
      if (ports_settled()) cand_open = 1;
    end
    if (stream_fire) begin
      if (stream_open) traffic::stream_transferred(accepted_count);
      accepted_count += 16;
      stream_presenting = 0;
      if (ports_settled()) stream_open = 1;
    end
    if (match_fire) traffic::receive_match(match_data);

    // MATCH PORT STABILITY
    if (core_rst_n && core_high_edges > 4 && match_waiting) begin
      bench::check(match_valid, "match_valid dropped before match_ready");
      bench::check(!match_valid || match_data == match_held, "match_data changed while waiting for match_ready");
    end
    match_waiting = match_valid && !match_ready;
    match_held = match_data;

    if (ports_watch && !cand_ready && !strm_ready && accepted_count < HELD_BYTES) ports_closed_cycles++;

    // STREAM HOLD-OFF
    if (core_rst_n && stream_presenting && !strm_ready) begin
      stream_stalls++;
      stream_stalls_in_phase++;
      if (stream_open) traffic::stream_stalled();
    end

    // CANDIDATE HOLD-OFF
    cand_reason = -1;
    if (core_rst_n && offer_presenting && !cand_ready && cand_open)
      cand_reason = traffic::cand_low_reason((QUEUE_TAIL_MEM_CYCLES + (queue_blocked_split ? QUEUE_SPLIT_MEM_CYCLES : 0.0)) *
                                             MEM_PERIOD_NS + QUEUE_TAIL_CORE_CYCLES * core_period_ns);
    case (cand_reason)
      1: cand_low_acceptance++;
      2: cand_low_slots++;
      3: cand_low_queue++;
      0: cand_low_other++;
      default: ;
    endcase
    if (cand_reason == 0) begin
      cand_unexplained_run++;
      if (cand_unexplained_run > cand_unexplained_longest) cand_unexplained_longest = cand_unexplained_run;
    end else begin
      cand_unexplained_run = 0;
    end
    if (cand_unexplained_run == CAND_OTHER_LIMIT + 1) begin
      cand_unexplained_total++;
      bench::fail($sformatf("cand_ready low for %0d cycles with %0d slots live, %0d bursts outstanding and the AR channel moving",
                            cand_unexplained_run, live_count, outstanding_bursts));
    end

    // DRIVE STREAM
    stream_credit = stream_credit + stream_rate;
    if (stream_credit > 48) stream_credit = 48;
    if (!stream_presenting && stream_rate > 0 && accepted_count + 16 <= stream_limit && stream_credit >= 16) begin
      strm_valid <= 1;
      strm_data <= bench::stream_word(accepted_count >> 4);
      stream_credit -= 16;
      stream_presenting = 1;
    end else if (!stream_presenting) begin
      strm_valid <= 0;
    end

    // DRIVE CANDIDATES
    if (!offer_presenting && offers_enabled && offers.size() > 0 && accepted_count >= offers[0].after) begin
      offer = offers.pop_front();
      data = (offer.kind == OFFER_PLAIN) ? offer.data : traffic::build_probe(offer);
      cand_valid <= 1;
      cand_data <= data;
      offer_presenting = 1;
    end else if (!offer_presenting) begin
      cand_valid <= 0;
    end
    if (core_rst_n && !offer_presenting) offer_idle_cycles++;

    // DRIVE MATCH READY
    match_ready <= !match_hold && bench::random_percent(match_ready_percent);
  end

  always @(posedge match_valid) match_rise_ns = $realtime;

  // REGISTER PORT
  int unsigned reg_low_edges = 0;
  int unsigned reg_high_edges = 100;
  bit reg_reset_long = 0;
  int unsigned register_accesses = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges >= 4) reg_reset_long = 1;
    end else begin
      reg_high_edges++;
      reg_low_edges = 0;
    end
    if ((!reg_rst_n && reg_low_edges >= 4) || (reg_rst_n && reg_high_edges <= 2 && reg_reset_long))
      bench::check(!reg_ack, "reg_ack high while the register block is in reset");
    if (reg_rst_n && reg_high_edges > 2) reg_reset_long = 0;
    if (reg_rst_n && reg_high_edges > 3 && reg_ack && !reg_req) bench::fail("reg_ack high without a request");
  end

  // REGISTER MASTER
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } register_request_t;

  register_request_t register_queue [$];
  logic [31:0] register_results [int];
  bit register_done [int];
  int register_issued = 0;
  int register_completed = 0;
  bit register_busy = 0;
  int unsigned register_cycles = 0;
  int unsigned register_limit = 64;
  logic [11:0] register_address = '0;

  // Queued requests go out back to back: the next one starts in the cycle after an acknowledgement.
  initial begin
    bit finished;
    bit acknowledged;
    logic [31:0] data;
    register_request_t request;
    forever begin
      @(posedge reg_clk);
      finished = 0;
      if (register_busy) begin
        if (!reg_rst_n) begin
          finished = 1;
          acknowledged = 0;
          data = '0;
        end else if (reg_ack) begin
          finished = 1;
          acknowledged = 1;
          data = reg_rdata;
        end else begin
          register_cycles++;
          if (register_cycles == register_limit)
            bench::fail($sformatf("reg_ack not within %0d reg_clk cycles of a request to %h", register_limit,
                                  register_address));
          if (register_cycles == 1000) begin
            finished = 1;
            acknowledged = 0;
            data = '0;
          end
        end
      end
      if (finished || (!register_busy && register_queue.size() > 0 && reg_rst_n)) begin
        #0.5;
        if (finished) begin
          register_completed++;
          register_results[register_completed] = data;
          register_done[register_completed] = acknowledged;
          if (acknowledged) register_accesses++;
          register_busy = 0;
          reg_req = 0;
        end
        if (register_queue.size() > 0 && reg_rst_n) begin
          request = register_queue.pop_front();
          reg_req = 1;
          reg_write = request.write;
          reg_addr = request.address;
          reg_wdata = request.data;
          register_address = request.address;
          register_busy = 1;
          register_cycles = 0;
          register_limit = (reg_high_edges < 8) ? 72 - reg_high_edges : 64;
        end
      end
    end
  end

  task automatic register_issue(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output int serial);
    register_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    register_queue.push_back(request);
    register_issued++;
    serial = register_issued;
  endtask

  task automatic register_collect(input int serial, output logic [31:0] data, output bit done);
    while (register_completed < serial) @(posedge reg_clk);
    data = register_results[serial];
    done = register_done[serial];
  endtask

  // Used to hold a request across the end of a reset, so that it is seen in the first cycle after it.
  task automatic register_request_now(input bit write, input logic [11:0] address, output int serial);
    register_issued++;
    serial = register_issued;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = '0;
    register_address = address;
    register_busy = 1;
    register_cycles = 0;
    register_limit = 66;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    int serial;
    register_issue(1, address, data, serial);
    register_collect(serial, ignored, done);
    if (!done) bench::fail($sformatf("register write to %h not acknowledged", address));
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    bit done;
    int serial;
    register_issue(0, address, 0, serial);
    register_collect(serial, data, done);
    if (!done) bench::fail($sformatf("register read of %h not acknowledged", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    reg_read_word(address, data);
    bench::check(data == value, $sformatf("%s: register %h reads %h, expected %h", label, address, data, value));
  endtask

  task automatic register_back_to_back();
    logic [11:0] addresses [6];
    logic [31:0] values [6];
    int serials [6];
    bit done;
    addresses = '{REG_ID, REG_CTRL, REG_ID, REG_STATUS, REG_ID, REG_CAND_COUNT};
    foreach (addresses[i]) register_issue(0, addresses[i], 0, serials[i]);
    foreach (addresses[i]) begin
      register_collect(serials[i], values[i], done);
      bench::check(done, $sformatf("back-to-back read %0d not acknowledged", i));
    end
    bench::check(values[0] == ID_VALUE && values[2] == ID_VALUE && values[4] == ID_VALUE, "back-to-back reads of ID");
    bench::check(values[1] == 0, $sformatf("back-to-back read of CTRL gave %h", values[1]));
    bench::check(values[3] == 32'h100, $sformatf("back-to-back read of STATUS gave %h", values[3]));
    bench::check(values[5] == expected.candidates, $sformatf("back-to-back read of CAND_COUNT gave %0d, expected %0d",
                                                             values[5], expected.candidates));
  endtask

  task automatic read_counters(output counters_t actual);
    logic [11:0] addresses [8];
    logic [31:0] values [8];
    int serials [8];
    bit done;
    addresses = '{REG_CAND_COUNT, REG_MATCH_COUNT, REG_DROP_MALFORMED, REG_DROP_AGE, REG_DROP_ANCHOR, REG_ERR_DROP,
                  REG_ERR_TRUNC, REG_PARK_COUNT};
    foreach (addresses[i]) register_issue(0, addresses[i], 0, serials[i]);
    foreach (addresses[i]) begin
      register_collect(serials[i], values[i], done);
      if (!done) bench::fail($sformatf("register read of %h not acknowledged", addresses[i]));
    end
    actual.candidates = values[0];
    actual.emitted = values[1];
    actual.malformed = values[2];
    actual.age = values[3];
    actual.anchor = values[4];
    actual.error_drop = values[5];
    actual.error_trunc = values[6];
    actual.parks = values[7];
  endtask

  task automatic check_counters(input string label);
    counters_t actual;
    read_counters(actual);
    checks++;
    if (actual != expected) begin
      bench::fail($sformatf("%s: counters %s", label, traffic::counters_text(actual)));
      bench::fail($sformatf("%s: expected %s", label, traffic::counters_text(expected)));
    end
  endtask

  task automatic read_error_address(output longint unsigned address);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_word(REG_ERR_ADDR_LO, low);
    reg_read_word(REG_ERR_ADDR_HI, high);
    bench::check(high[31:16] == 0, $sformatf("ERR_ADDR_HI upper bits %h not zero", high[31:16]));
    address = {high[15:0], low};
  endtask

  // The write is acknowledged once the core's copy holds the value, so the next candidate sees it.
  task automatic set_stream_end(input bit value);
    reg_write_word(REG_CTRL, {31'b0, value});
    stream_end_state = value;
  endtask

  // RUN CONTROL
  int unsigned phase_failures_before = 0;

  task automatic finish_run();
    $display("RUN %s: %0d checks, %0d failures, %0d register accesses, %0d window reads (%0d split), %0d beats with errors, %0d bursts at most outstanding",
             test_name, checks, failures, register_accesses, window_requests, split_windows, error_beats_sent,
             max_outstanding);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  task automatic abort_run(input string reason);
    bench::fail(reason);
    finish_run();
  endtask

  task automatic wait_core_cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ports_open(input string label);
    int unsigned cycles;
    cycles = 0;
    while (!(cand_ready && strm_ready) && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!(cand_ready && strm_ready)) abort_run($sformatf("%s: core ports never opened", label));
  endtask

  task automatic power_up();
    core_rst_n = 0;
    mem_rst_n = 0;
    reg_rst_n = 0;
    #45.3;
    mem_rst_n = 1;
    #16.4;
    reg_rst_n = 1;
    #1.9;
    core_rst_n = 1;
    wait_ports_open("power-up");
  endtask

  // Waits until every offer is taken and every expected match is seen, then until no slot is live.
  task automatic wait_quiet(input string label, input real timeout_ns);
    real start;
    logic [31:0] status;
    int shown;
    int unsigned cycles;
    start = $realtime;
    cycles = 0;
    while ((offers.size() > 0 || offer_presenting || pending_matches > 0) && $realtime - start < timeout_ns) begin
      @(posedge core_clk);
      cycles++;
      if (tolerant && cycles % 512 == 0 && offers.size() == 0 && !offer_presenting) begin
        reg_read_word(REG_STATUS, status);
        if (status[6:0] == 0) break;
      end
    end
    if (tolerant) wait_core_cycles(200);
    if (offers.size() > 0 || offer_presenting) begin
      bench::fail($sformatf("%s: %0d candidates never accepted", label, offers.size() + offer_presenting));
    end
    if (pending_matches > 0 && !tolerant) begin
      bench::fail($sformatf("%s: %0d expected matches missing after %0.0f ns", label, pending_matches, timeout_ns));
      shown = 0;
      foreach (expected_matches[key]) begin
        if (expected_matches[key] > 0 && shown < 6) begin
          $display("  missing match: offset %h address %h length %0d", key[31:0], key[79:32], key[95:80]);
          shown++;
        end
      end
    end
    status = 32'hFFFF;
    while ($realtime - start < timeout_ns + 5000.0) begin
      reg_read_word(REG_STATUS, status);
      if (status[6:0] == 0) break;
    end
    bench::check(status[6:0] == 0, $sformatf("%s: STATUS shows %0d live slots after the traffic ended", label, status[6:0]));
    bench::check(status[8] == 1, $sformatf("%s: STATUS shows the core ports closed", label));
    foreach (candidates[i]) begin
      candidates[i].live = 0;
      if (!candidates[i].finished) candidates[i].finish_cycle = core_cycle;
      candidates[i].finished = 1;
    end
    live_count = 0;
  endtask

  task automatic check_windows_read(input string label);
    int shown;
    shown = 0;
    foreach (expected_windows[base]) begin
      if (expected_windows[base] > 0) begin
        if (shown < 4) bench::fail($sformatf("%s: window at %h was never read", label, base));
        shown++;
      end
    end
    checks++;
    expected_windows.delete();
  endtask

  task automatic report_ports(input string label);
    $display("HOLD %s: stalls at first floors %0d, at park floors %0d, at intake drops %0d, unexplained %0d, transfers over replaced floors %0d (after two parks %0d)",
             label, stall_first_floor, stall_park_floor, stall_intake_drop, stream_unexplained_total,
             stale_floor_passes, stale_floor_passes_twice);
    $display("CAND %s: cand_ready low after acceptance %0d, slots claimed %0d, request queue %0d, other %0d (longest %0d)",
             label, cand_low_acceptance, cand_low_slots, cand_low_queue, cand_low_other, cand_unexplained_longest);
  endtask

  task automatic finish_phase(input string label, input real timeout_ns, input bit exact);
    stream_limit = stream_length;
    wait_quiet(label, timeout_ns);
    if (exact) begin
      check_counters(label);
      check_windows_read(label);
    end
    $display("PHASE %s: %0d candidates, %0d matches received, %0d stream stall cycles, %0d failures so far",
             label, candidates.size(), received_matches, stream_stalls_in_phase, failures);
    report_ports(label);
    stream_stalls_in_phase = 0;
  endtask

  // POLLING
  task automatic wait_accepted(input int unsigned count, input string label);
    int unsigned cycles;
    cycles = 0;
    while (accept_cycles.size() < count && cycles < 200000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (accept_cycles.size() < count)
      abort_run($sformatf("%s: only %0d of %0d candidates accepted", label, accept_cycles.size(), count));
  endtask

  task automatic wait_offers_taken(input string label);
    int unsigned cycles;
    cycles = 0;
    while ((offers.size() > 0 || offer_presenting) && cycles < 200000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (offers.size() > 0 || offer_presenting)
      abort_run($sformatf("%s: %0d candidates never accepted", label, offers.size() + offer_presenting));
  endtask

  task automatic wait_stream_sent(input longint unsigned count, input string label);
    int unsigned cycles;
    cycles = 0;
    while (accepted_count < count && cycles < 200000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (accepted_count < count)
      abort_run($sformatf("%s: stream stopped at %0d of %0d bytes", label, accepted_count, count));
  endtask

  task automatic wait_received(input int unsigned count, input string label);
    int unsigned cycles;
    cycles = 0;
    while (received_matches < count && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (received_matches < count)
      abort_run($sformatf("%s: only %0d of %0d matches received", label, received_matches, count));
  endtask

  // RESETS
  task automatic core_epoch_clear();
    foreach (expected_windows[base]) begin
      if (optional_windows.exists(base)) optional_windows[base] += expected_windows[base];
      else optional_windows[base] = expected_windows[base];
    end
    expected_windows.delete();
    candidates.delete();
    closing_candidates.delete();
    window_owner.delete();
    window_number.delete();
    hold_list.delete();
    match_owner.delete();
    expected_matches.delete();
    pending_matches = 0;
    live_count = 0;
    expected = '{default: 0};
    accepted_count = 0;
    offers.delete();
    offer_presenting = 0;
    stream_presenting = 0;
    stream_credit = 0;
    accept_cycles.delete();
    stream_bytes = new[0];
    stream_length = 0;
    stream_limit = 0;
  endtask

  task automatic assert_core_reset();
    core_rst_n = 0;
    wait_core_cycles(5);
    core_epoch_clear();
  endtask

  task automatic assert_mem_reset(input int unsigned cycles);
    @(posedge mem_clk);
    #0.4;
    mem_rst_n = 0;
    repeat (cycles) @(posedge mem_clk);
    #0.3;
    mem_rst_n = 1;
  endtask

  // A fresh slot ended by a mem reset before its window landed
  task automatic expect_lost(input int index);
    candidate_t c;
    longint unsigned base;
    c = candidates[index];
    case (c.result)
      RESULT_MATCH: expected.emitted--;
      RESULT_ERROR_TRUNC: begin
        expected.emitted--;
        expected.error_trunc--;
      end
      RESULT_ANCHOR: expected.anchor--;
      RESULT_ERROR_DROP: expected.error_drop--;
      default: ;
    endcase
    if (c.result == RESULT_MATCH || c.result == RESULT_ERROR_TRUNC) begin
      expected_matches[c.match_data]--;
      pending_matches--;
    end
    expected.error_drop++;
    expected.parks -= c.parks;
    for (int unsigned k = 0; k <= c.parks; k++) begin
      base = bench::window_of(c.address, k);
      if (expected_windows.exists(base) && expected_windows[base] > 0) expected_windows[base]--;
    end
    candidates[index].result = RESULT_ERROR_DROP;
    candidates[index].error_base = bench::window_base(c.address);
    candidates[index].parks = 0;
    if (candidates[index].live) begin
      candidates[index].live = 0;
      candidates[index].finished = 1;
      candidates[index].finish_cycle = core_cycle;
      live_count--;
    end
  endtask

  // A live slot whose window k is ended by a mem reset, after the match parked k times
  task automatic expect_window_lost(input int index, input int unsigned k);
    candidate_t c;
    candidate_t ended;
    c = candidates[index];
    case (c.result)
      RESULT_MATCH: expected.emitted--;
      RESULT_ERROR_TRUNC: begin
        expected.emitted--;
        expected.error_trunc--;
      end
      RESULT_ANCHOR: expected.anchor--;
      RESULT_ERROR_DROP: expected.error_drop--;
      default: ;
    endcase
    if (c.result == RESULT_MATCH || c.result == RESULT_ERROR_TRUNC) begin
      expected_matches[c.match_data]--;
      pending_matches--;
    end
    expected.parks -= c.parks;
    for (int unsigned j = k + 1; j <= c.parks; j++) expected_windows[bench::window_of(c.address, j)]--;
    error_lines[bench::window_of(c.address, k) >> 5] = 1;
    ended = bench::extend(c);
    case (ended.result)
      RESULT_ERROR_TRUNC: begin
        expected.emitted++;
        expected.error_trunc++;
      end
      RESULT_ANCHOR: expected.anchor++;
      RESULT_ERROR_DROP: expected.error_drop++;
      default: expected.emitted++;
    endcase
    if (ended.result == RESULT_MATCH || ended.result == RESULT_ERROR_TRUNC) begin
      if (expected_matches.exists(ended.match_data)) expected_matches[ended.match_data]++;
      else expected_matches[ended.match_data] = 1;
      pending_matches++;
      match_owner[ended.match_data[79:0]] = index;
    end
    expected.parks += ended.parks;
    candidates[index] = ended;
  endtask

  task automatic check_error_address_among(input int first, input int last, input string label);
    longint unsigned error_address;
    bit known;
    read_error_address(error_address);
    known = 0;
    for (int i = first; i <= last; i++) begin
      if (candidates[i].result == RESULT_ERROR_DROP && candidates[i].error_base == error_address) known = 1;
    end
    bench::check(known, $sformatf("%s: ERR_ADDR %h is not the base of a window lost at the mem reset", label,
                                  error_address));
  endtask

  // RATE OVER SEEDS
  localparam int unsigned RATE_REPEATS = 8;
  longint unsigned run_seed = 1;

  // Repeat k reseeds the generator with 1000 * seed + k, folded with the figure's name. It goes on
  // from the stream count, the stream bytes and the cache regions that the previous repeat left, and
  // the figure is the worst repeat.
  task automatic measure_rate(input string name);
    real rates [RATE_REPEATS];
    longint unsigned seeds [RATE_REPEATS];
    real rate;
    string label;
    int lowest;
    int highest;

    for (int k = 0; k < RATE_REPEATS; k++) begin
      seeds[k] = 1000 * run_seed + k + 1;
      bench::random_seed_named(seeds[k], name);

      // Every window of the earlier repeats has been read, and regions are never reused, so their
      // cache lines are dropped to keep lookups short.
      bench::clear_cache();

      label = $sformatf("seed %0d", seeds[k]);
      case (name)
        "candidate_cycles": measure_streaming({"workload, ", label}, 0, 384, 96, rate);
        "candidate_spread_cycles": measure_spread({"spread leads, ", label}, rate);
        "candidate_idle_cycles": measure_behind({"uniform mix with the stream idle, ", label}, 0, 0, rate);
        "candidate_full_cycles": measure_behind({"uniform mix with the stream offered every cycle, ", label}, 0, 1, rate);
        "fill_candidate_cycles": measure_streaming({"fill, ", label}, 1, 256, 128, rate);
        "fill_idle_cycles": measure_behind({"window-filling mix with the stream idle, ", label}, 1, 0, rate);
        "fill_full_cycles": measure_behind({"window-filling mix with the stream offered every cycle, ", label}, 1, 1,
                                           rate);
        default: abort_run($sformatf("no rate workload named %s", name));
      endcase
      rates[k] = rate;
      $display("RATE %s seed %0d: %0.2f", name, seeds[k], rate);
    end

    lowest = 0;
    highest = 0;
    for (int k = 1; k < RATE_REPEATS; k++) begin
      if (rates[k] < rates[lowest]) lowest = k;
      if (rates[k] > rates[highest]) highest = k;
    end
    $display("RATE %s: lowest %0.2f (seed %0d), highest %0.2f (seed %0d), seeds %0d to %0d", name, rates[lowest],
             seeds[lowest], rates[highest], seeds[highest], seeds[0], seeds[RATE_REPEATS - 1]);
    $display("FIGURE %s %0.2f", name, rates[highest]);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    measure_rate("candidate_cycles");
    measure_rate("candidate_spread_cycles");
    measure_rate("candidate_idle_cycles");
    measure_rate("candidate_full_cycles");
  endtask

  // STREAMING MIX
  // Candidates lie 88 bytes apart from 256 bytes past the count, and each is offered once the stream
  // is 2048 bytes short of its offset, with the stream at 8 bytes a core cycle. The rate leaves out
  // the first warm candidates.
  task automatic measure_streaming(input string label, input bit fill, input int unsigned count, input int unsigned warm,
                                   output real figure);
    plan_t plan;
    longint unsigned start;
    int unsigned first;
    int unsigned idle_before;
    int unsigned idle_during;
    start = accepted_count;
    first = accept_cycles.size();
    plan = traffic::plan_default(count, start + 256, 88);
    plan.fill = fill;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 12288);
    traffic::plan_traffic(plan);
    foreach (offers[i]) begin
      longint unsigned offset = offers[i].data[63:0];
      offers[i].after = (offset > start + 4096) ? offset - 2048 : start + 2048;
    end
    stream_rate = 8;
    stream_limit = stream_length;

    wait_accepted(first + warm, label);
    idle_before = offer_idle_cycles;
    wait_accepted(first + count, label);
    idle_during = offer_idle_cycles - idle_before;
    figure = traffic::cycles_per_candidate(first + warm - 1, first + count - 1);

    // The window-filling mix holds slots long enough for the hold-off to stop the stream, and its
    // offers wait for the stream, so its port is not checked for backlog.
    if (!fill)
      bench::check(idle_during * 100 <= (accept_cycles[first + count - 1] - accept_cycles[first + warm - 1]),
                   $sformatf("%s: not backlogged, candidate port idle %0d cycles of the measurement", label,
                             idle_during));
    finish_phase(label, 20000.0, 1);
  endtask

  // SPREAD LEADS
  // 1200 candidates are offered back to back, each made as it is offered, 0 to 2048 bytes ahead of
  // the count, with the stream at 8 bytes a core cycle. The rate is taken from candidate 200 to 1100.
  task automatic measure_spread(input string label, output real figure);
    int unsigned first;
    int unsigned idle_before;
    int unsigned idle_during;
    memory_latency_ns = 250.0;
    traffic::stream_extend(((accepted_count > 16384) ? accepted_count : 16384) + 8192);
    stream_limit = stream_length;
    stream_rate = 8;
    wait_stream_sent(16384, label);

    first = accept_cycles.size();
    for (int i = 0; i < 1200; i++) traffic::add_probe(OFFER_SPREAD_PROBE, 0, 0);
    wait_accepted(first + 200, label);
    idle_before = offer_idle_cycles;
    wait_accepted(first + 1100, label);
    idle_during = offer_idle_cycles - idle_before;
    figure = traffic::cycles_per_candidate(first + 199, first + 1099);
    bench::check(idle_during * 100 <= (accept_cycles[first + 1099] - accept_cycles[first + 199]),
                 $sformatf("%s: not backlogged, candidate port idle %0d cycles of the measurement", label, idle_during));
    finish_phase(label, 20000.0, 1);
  endtask

  // RATE BEHIND THE COUNT
  // 384 candidates 300 to 1200 bytes behind C are offered back to back, and the rate is taken over the
  // last 288 of them, as in the workload run. The stream is either stopped or offered every cycle, in
  // which case the hold-off alone paces it. The figure is reported only.
  task automatic measure_behind(input string label, input bit fill, input bit stream_full, output real figure);
    int unsigned first;
    int unsigned idle_before;
    int unsigned idle_during;
    stream_rate = 0;
    while (stream_presenting) @(posedge core_clk);
    traffic::stream_extend(accepted_count + (stream_full ? 131072 : 1024));
    stream_limit = stream_length;
    memory_latency_ns = 250.0;
    first = accept_cycles.size();
    for (int i = 0; i < 384; i++) traffic::add_probe(OFFER_BEHIND_PROBE, fill, 0);
    stream_rate = stream_full ? 16 : 0;
    wait_accepted(first + 96, label);
    idle_before = offer_idle_cycles;
    wait_accepted(first + 384, label);
    idle_during = offer_idle_cycles - idle_before;
    figure = traffic::cycles_per_candidate(first + 95, first + 383);
    bench::check(idle_during * 100 <= (accept_cycles[first + 383] - accept_cycles[first + 95]),
                 $sformatf("%s: not backlogged, candidate port idle %0d cycles of the measurement", label, idle_during));
    stream_rate = 0;
    finish_phase(label, 20000.0, 1);
  endtask

  // RUN: FILL
  task automatic run_fill();
    measure_rate("fill_candidate_cycles");
    measure_rate("fill_idle_cycles");
    measure_rate("fill_full_cycles");
  endtask

  // RUN: REPLAY
  task automatic run_replay();
    plan_t plan;
    longint unsigned start_cycle;
    longint unsigned phase_cycles;
    longint unsigned stalls;
    longint unsigned offset;
    longint unsigned address;
    longint unsigned passes_before;
    longint unsigned shortest;
    longint unsigned longest;
    int unsigned holders;
    int unsigned anchors_before;
    int unsigned longs [10];

    // TWO PARKS
    plan = traffic::plan_default(48, 1024, 256);
    plan.after_anchor = 1;
    plan.park_percent = 100;
    plan.parks_min = 2;
    plan.parks_max = 2;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    stream_rate = 8;
    stream_limit = stream_length;
    start_cycle = core_cycle;
    stream_stalls_in_phase = 0;
    passes_before = stale_floor_passes_twice;
    wait_quiet("two parks", 60000.0);
    phase_cycles = core_cycle - start_cycle;
    stalls = stream_stalls_in_phase;
    check_counters("two parks");
    check_windows_read("two parks");
    report_ports("two parks");

    // Stall cycles are checked against the floors as they happen. The phase must also have let the
    // stream through while the first floor of a live match parked twice was in the block overwritten.
    holders = 0;
    shortest = 64'hFFFF_FFFF;
    longest = 0;
    foreach (candidates[i]) begin
      if (candidates[i].held_cycles > 0) holders++;
      if (candidates[i].finish_cycle - candidates[i].accept_cycle < shortest) shortest = candidates[i].finish_cycle - candidates[i].accept_cycle;
      if (candidates[i].finish_cycle - candidates[i].accept_cycle > longest) longest = candidates[i].finish_cycle - candidates[i].accept_cycle;
    end
    $display("FIGURE replay_stall_cycles %0d", stalls);
    bench::check(stale_floor_passes_twice > passes_before,
                 "replay: no stream transfer met the first floor of a live match that had parked twice");
    $display("PHASE two parks: %0d candidates, %0d parks, %0d stream stall cycles in %0d cycles, %0d transfers over the old floors of matches parked twice",
             candidates.size(), expected.parks, stalls, phase_cycles, stale_floor_passes_twice - passes_before);
    $display("PHASE two parks: %0d matches held the stream with their current floor, lifetimes %0d to %0d cycles",
             holders, shortest, longest);

    // THREE TO FIVE PARKS
    plan = traffic::plan_default(24, stream_length + 256, 384);
    plan.after_anchor = 1;
    plan.park_percent = 100;
    plan.parks_min = 3;
    plan.parks_max = 5;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    finish_phase("three to five parks", 60000.0, 1);
    bench::check(stream_unexplained_total == 0, "replay: stream stalls without a floor in the overwritten block");

    // LENGTH LIMIT
    offset = stream_length + 512;
    traffic::stream_extend(offset + 65536 + 1024);
    address = traffic::take_region(70000) + 4096 + 17;
    traffic::shape_cache(offset, address, 64, 65535);
    traffic::add_offer(offset + 16, bench::candidate_data(offset, address, 12));
    stream_rate = 16;
    stream_limit = stream_length;
    finish_phase("length limit", 150000.0, 1);
    // STALE ANCHORS
    // The cache line differs inside the anchor, early in a short one and late in a long one
    offset = stream_length + 512;
    traffic::stream_extend(offset + 4096);
    address = traffic::take_region(2048) + 4096 + bench::random_range(0, 63);
    traffic::shape_cache(offset, address, 20, 5);
    traffic::add_offer(offset + 16, bench::candidate_data(offset, address, 12));
    offset = offset + 1024;
    address = traffic::take_region(2048) + 4096 + bench::random_range(0, 63);
    traffic::shape_cache(offset, address, 20, 560);
    traffic::add_offer(offset + 600, bench::candidate_data(offset, address, 600));
    stream_rate = 16;
    stream_limit = stream_length;
    anchors_before = expected.anchor;
    finish_phase("stale anchors", 40000.0, 1);
    bench::check(expected.anchor == anchors_before + 2, "stale anchors: the plan did not drop both anchors");

    // LONG ANCHORS AT FULL RATE
    // Anchors over several windows, half of them offered before their last bytes are in the stream, while
    // the stream runs at 16 bytes a cycle and the memory answers after 250 ns
    longs = '{300, 700, 1200, 2000, 4000, 520, 900, 1500, 3000, 260};
    offset = stream_length + 512;
    foreach (longs[i]) begin
      address = traffic::take_region(longs[i] + 2048) + 4096 + bench::random_range(0, 4095);
      traffic::stream_extend(offset + longs[i] + 2048);
      traffic::shape_cache(offset, address, bench::random_range(0, 64), longs[i] + bench::random_range(0, 100));
      traffic::add_offer((i % 2 == 0) ? offset + longs[i] : offset + 64, bench::candidate_data(offset, address, longs[i]));
      offset = offset + 1024;
    end
    traffic::sort_offers();
    memory_latency_ns = 250.0;
    stream_rate = 16;
    stream_limit = stream_length;
    finish_phase("long anchors", 150000.0, 1);
    bench::check(stream_unexplained_total == 0, "long anchors: stream stalls without a floor in the overwritten block");

    $display("RUN replay: %0d parks, %0d stall cycles with two parks, every stall explained by a current floor, one match at the length limit",
             expected.parks, stalls);
  endtask

  // RUN: STREAM
  task automatic run_stream();
    plan_t plan;
    longint unsigned count;
    longint unsigned offset;
    longint unsigned address;
    longint unsigned stalls;
    int unsigned anchor;
    int unsigned waiting;
    int unsigned received_before;
    int holder;
    longint unsigned holder_base;

    // AROUND THE ANCHOR BYTES
    stream_rate = 8;
    for (int i = 0; i < 36; i++) begin
      offset = 512 + 160 * i;
      anchor = bench::random_range(4, 16);
      void'(traffic::shaped_candidate(offset, anchor, bench::random_percent(20) ? 1 : 0, 0, 0, 0, 0, 0,
                                      offset + anchor - 16 + 16 * (i % 3)));
    end
    stream_limit = stream_length;
    finish_phase("around anchors", 40000.0, 1);

    // AHEAD OF THE STREAM
    count = (accepted_count + 2048 + 15) & ~64'd15;
    traffic::stream_extend(count + 16384);
    stream_limit = count;
    wait_stream_sent(count, "stream");
    for (int i = 0; i < 48; i++) begin
      offset = count + bench::random_range(16, 4000);
      anchor = bench::random_range(4, 16);
      void'(traffic::shaped_candidate(offset, anchor, bench::random_percent(30) ? 1 : 0, 0, bench::random_percent(10), 0, 0, 0, 0));
    end
    traffic::add_probe(OFFER_LEAD_PROBE, 0, 0);
    traffic::add_probe(OFFER_LEAD_PROBE, 1, 0);
    traffic::add_probe(OFFER_LEAD_PROBE, -1, 0);
    traffic::stream_extend(accepted_count + 4096 + 1024);
    wait_offers_taken("ahead");
    stream_limit = stream_length;
    finish_phase("ahead", 40000.0, 1);

    // WINDOW END JUST PAST CW
    // Anchors at 16-byte addresses end each window at the top of a forward group, with Cw 1 to 15
    // bytes below it, so every match must wait and not park. Returns are paused until all windows
    // are issued, so that the landings come back to back and keep both engines busy.
    count = (accepted_count + 2048 + 15) & ~64'd15;
    traffic::stream_extend(count + 4096);
    stream_limit = count;
    wait_stream_sent(count, "window end past Cw");
    memory_pause = 1;
    for (int i = 0; i < 15; i++) begin
      address = traffic::take_region(1024) + 4096 + 16 * bench::random_range(0, 250);
      offset = count + 1 + i - (bench::window_base(address) + WINDOW_BYTES - address);
      traffic::shape_cache(offset, address, bench::random_range(0, 64), count - offset);
      traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    end
    wait_offers_taken("window end past Cw");
    for (int unsigned cycles = 0; outstanding_bursts < 15 && cycles < 20000; cycles++) @(posedge core_clk);
    memory_pause = 0;
    wait_core_cycles(600);
    waiting = 0;
    for (int i = candidates.size() - 15; i < candidates.size(); i++) begin
      if (candidates[i].windows_returned > 0 && !candidates[i].finished) waiting++;
    end
    bench::check(waiting == 15, $sformatf("window end past Cw: %0d of 15 matches waiting at Cw", waiting));
    finish_phase("window end past Cw", 20000.0, 1);

    // DEADLOCK CASE
    count = (stream_length + 4096 + 255) & ~64'd255;
    traffic::stream_extend(count + 4096);
    stream_rate = 16;
    stream_limit = count;
    wait_stream_sent(count, "deadlock case");
    stream_rate = 0;
    for (int j = 0; j < 8; j++) begin
      offset = count - 16 - 8 * j;
      address = traffic::take_region(1024) + 4096 + bench::random_range(0, 4095);
      traffic::shape_cache(offset, address, bench::random_range(0, 64), 150);
      traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    end
    wait_offers_taken("waiting engines");
    wait_core_cycles(700);

    // Eight waiting matches cover every engine at the largest engine count
    waiting = 0;
    for (int i = candidates.size() - 8; i < candidates.size(); i++) begin
      if (candidates[i].windows_returned > 0 && !candidates[i].finished) waiting++;
    end
    bench::check(waiting == 8, $sformatf("deadlock case: %0d of 8 matches landed and waiting on the stream", waiting));
    offset = count - AGE_LIMIT + 64 + 16;
    address = traffic::take_region(1024) + 4096 + bench::random_range(0, 4095);
    traffic::shape_cache(offset, address, 64, 20);
    traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    wait_offers_taken("old candidate");
    holder = candidates.size() - 1;
    received_before = received_matches;
    stalls = stream_stalls;
    stream_rate = 16;
    stream_limit = stream_length;

    // The old candidate holds the stream, so it must finish before any waiting match can
    wait_received(received_before + 1, "deadlock case");
    bench::check(candidates[holder].finished,
                 "deadlock case: a waiting match finished while the old candidate still held the stream");
    finish_phase("waiting engines", 20000.0, 1);
    bench::check(stream_stalls - stalls >= 100,
          $sformatf("deadlock case: stream held off only %0d cycles, case not exercised", stream_stalls - stalls));

    // ANCHOR PAST THE COUNT BEHIND A HELD STREAM
    // An old candidate's window is kept back in the memory, so its floor holds the stream just above
    // its own count, while a newer candidate lands with anchor bytes that are not yet written
    count = (stream_length + 255) & ~64'd255;
    traffic::stream_extend(count + 8192);
    stream_rate = 16;
    stream_limit = count;
    wait_stream_sent(count, "anchor past the count");
    offset = count - AGE_LIMIT + 128;
    address = traffic::take_region(1024) + 4096 + bench::random_range(0, 4095);
    traffic::shape_cache(offset, address, 30, 40);
    held_windows[bench::window_base(address)] = 1;
    holder_base = bench::window_base(address);
    traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    wait_offers_taken("anchor past the count");
    holder = candidates.size() - 1;
    offset = count + 16;
    address = traffic::take_region(1024) + 4096 + bench::random_range(0, 4095);
    traffic::shape_cache(offset, address, 16, 150);
    traffic::add_offer(0, bench::candidate_data(offset, address, 120));
    stream_limit = count + 4096;
    wait_offers_taken("anchor past the count");
    for (int unsigned cycles = 0; candidates[holder + 1].windows_returned == 0 && cycles < 20000; cycles++)
      @(posedge core_clk);
    wait_core_cycles(600);
    bench::check(!candidates[holder].finished && !candidates[holder + 1].finished && accepted_count < count + 136,
          $sformatf("anchor past the count: case not reached (count %0d, anchor end %0d)", accepted_count, count + 136));
    held_windows.delete(holder_base);
    finish_phase("anchor past the count", 20000.0, 1);

    // STREAM END
    stream_rate = 8;
    count = stream_length;
    traffic::stream_extend(count + 2048);
    for (int i = 0; i < 6; i++) begin
      offset = stream_length - 16 - 40 * i;
      address = traffic::take_region(1024) + 4096 + bench::random_range(0, 4095);
      traffic::shape_cache(offset, address, bench::random_range(0, 64), stream_length - offset);
      traffic::add_offer(0, bench::candidate_data(offset, address, (i == 0) ? 32 : 8));
    end
    offset = stream_length + 64;
    address = traffic::take_region(1024) + 4096;
    traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    stream_limit = stream_length;
    wait_offers_taken("stream end");
    wait_stream_sent(stream_length, "stream end");
    wait_core_cycles(800);
    set_stream_end(1);
    offset = stream_length - 100;
    address = traffic::take_region(1024) + 4096 + bench::random_range(0, 4095);
    traffic::shape_cache(offset, address, 10, 100);
    traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    traffic::add_offer(0, bench::candidate_data(stream_length, address + 8192, 8));
    traffic::add_offer(0, bench::candidate_data(stream_length + 100, address + 16384, 8));
    finish_phase("stream end", 20000.0, 1);
    $display("RUN stream: ahead, waiting engines and stream end phases done, %0d stream stall cycles", stream_stalls);
  endtask

  // RUN: ERRORS
  task automatic run_errors();
    plan_t plan;
    int unsigned truncated_before;
    longint unsigned error_address;
    longint unsigned address;
    longint unsigned offset;
    bit known;
    plan = traffic::plan_default(72, 512, 96);
    plan.park_percent = 50;
    plan.parks_max = 2;
    plan.cross_percent = 20;
    plan.fresh_error_percent = 15;
    plan.park_error_percent = 25;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    stream_rate = 8;
    stream_limit = stream_length;
    finish_phase("mixed errors", 40000.0, 1);
    read_error_address(error_address);
    known = 0;
    foreach (candidates[i]) begin
      if ((candidates[i].result == RESULT_ERROR_DROP || candidates[i].result == RESULT_ERROR_TRUNC) &&
          candidates[i].error_base == error_address) known = 1;
    end
    bench::check(known, $sformatf("ERR_ADDR %h is not the base of a failed window", error_address));
    bench::check(expected.error_drop > 0 && expected.error_trunc > 0, "errors: plan made no fresh or no parked error");

    // LONE FRESH ERROR
    offset = stream_length;
    traffic::stream_extend(offset + 2048);
    address = traffic::shaped_candidate(offset, 8, 0, 0, 1, 1, 0, 0, offset + 8);
    stream_limit = stream_length;
    finish_phase("lone fresh error", 20000.0, 1);
    read_error_address(error_address);
    bench::check(error_address == bench::window_base(address),
          $sformatf("ERR_ADDR %h after a fresh window error, expected %h", error_address, bench::window_base(address)));

    // LONE PARKED ERROR
    offset = stream_length;
    traffic::stream_extend(offset + 2048);
    address = traffic::shaped_candidate(offset, 8, 1, 0, 1, 0, 1, 0, offset + 8);
    stream_limit = stream_length;
    finish_phase("lone parked error", 20000.0, 1);
    read_error_address(error_address);
    bench::check(error_address == bench::window_base(address) + WINDOW_BYTES,
          $sformatf("ERR_ADDR %h after a parked window error, expected %h", error_address,
                    bench::window_base(address) + WINDOW_BYTES));
    // LONG ANCHOR, SECOND WINDOW FAILED
    // The match parked inside its 300-byte anchor and is sent with the length reached at the park
    offset = stream_length;
    traffic::stream_extend(offset + 2048);
    address = traffic::take_region(2048) + 4096 + 32 * bench::random_range(2, 100);
    traffic::shape_cache(offset, address, 10, 400);
    error_lines[(bench::window_of(address, 1) >> 5) + 3] = 1;
    traffic::add_offer(offset + 300, bench::candidate_data(offset, address, 300));
    stream_limit = stream_length;
    truncated_before = expected.error_trunc;
    finish_phase("long anchor error", 20000.0, 1);
    read_error_address(error_address);
    bench::check(error_address == bench::window_of(address, 1),
          $sformatf("ERR_ADDR %h after the second window of a long anchor failed, expected %h", error_address,
                    bench::window_of(address, 1)));
    bench::check(expected.error_trunc == truncated_before + 1 && candidates[candidates.size() - 1].match_data[95:80] == 202,
                 "long anchor error: the plan did not send length 202 with ERR_TRUNC");
    $display("RUN errors: %0d fresh and %0d parked windows failed", expected.error_drop, expected.error_trunc);
  endtask

  // RUN: STALLS
  task automatic run_stalls();
    plan_t plan;
    longint unsigned offset;
    longint unsigned address;
    longint unsigned forward;
    longint unsigned bases [5];
    longint unsigned slowest;
    longint unsigned target_fastest;
    longint unsigned target_slowest;
    longint unsigned cycles_taken;
    int unsigned anchor;
    int unsigned order [22];
    int unsigned tail [10];
    int unsigned groups;
    int unsigned stale_groups;
    int unsigned stale_reused;
    int unsigned reuse_groups;
    int unsigned reuse_slots;
    int unsigned held_groups;
    real held_worst;
    real held_replay_worst;
    int unsigned slow_groups;
    int unsigned slow_reused;
    real slow_worst;
    int first;
    real latency;
    plan = traffic::plan_default(160, 512, 96);
    plan.park_percent = 25;
    plan.parks_max = 2;
    plan.cross_percent = 50;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    memory_interleave = 1;
    memory_gap_percent = 30;
    memory_arready_stall_percent = 30;
    memory_extra_latency_ns = 300;
    match_ready_percent = 50;
    stream_rate = 8;
    stream_limit = stream_length;
    wait_accepted(80, "stalls");
    match_hold = 1;
    wait_core_cycles(1500);
    match_hold = 0;
    finish_phase("stalls", 60000.0, 1);
    bench::check(out_of_order_beats > 0, "stalls: no beat was returned out of order");
    bench::check(split_windows > 0, "stalls: no window crossed a 4 KB boundary");
    memory_interleave = 0;
    memory_gap_percent = 0;
    memory_arready_stall_percent = 0;
    memory_extra_latency_ns = 0;
    match_ready_percent = 100;

    // FOUR BUSY LANES
    // Groups of five candidates whose beats are returned in a set order. The first beats of Q, P, R
    // and S take lanes 0 to 3, P and Q land back to back, so that lanes 1 and 0 are freed at their
    // lookups in consecutive cycles, and the first beat of T follows a few beats later while R and S
    // still hold their lanes. Spacing and start phase vary, so that in some groups T takes lane 1
    // and its context read is granted in the cycle in which lane 0 is freed.
    memory_latency_ns = 20.0;
    memory_interleave = 1;
    stream_rate = 16;
    groups = 0;
    slowest = 0;
    target_fastest = 64'hFFFF_FFFF;
    target_slowest = 0;
    for (int unsigned spacing = 2; spacing <= 5; spacing++) begin
      for (int unsigned delay = 0; delay < 32; delay++) begin
        traffic::stream_extend(stream_length + 2048);
        stream_limit = stream_length;
        wait_stream_sent(stream_length, "four busy lanes");
        memory_pause = 1;
        first = candidates.size();
        for (int i = 0; i < 5; i++) begin
          offset = stream_length - 1536 + 256 * i + bench::random_range(0, 15);
          address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
          anchor = (i == 4) ? 120 : bench::random_range(4, 16);
          forward = (i == 4) ? 130 : bench::random_range(anchor, 100);
          traffic::shape_cache(offset, address, bench::random_range(0, 16), forward);
          traffic::add_offer(0, bench::candidate_data(offset, address, anchor));
          bases[i] = bench::window_base(address);
        end
        wait_offers_taken("four busy lanes");
        for (int unsigned cycles = 0; candidates[first + 4].windows_requested == 0 && cycles < 2000; cycles++)
          @(posedge core_clk);
        wait_core_cycles(40 + delay);

        // Q P R S, Q and P to line 6 with R and S to line 2, P7 Q7, then T0 after spacing - 1 beats
        order = '{0, 1, 2, 3, 0, 1, 0, 1, 2, 3, 0, 1, 0, 1, 2, 3, 0, 1, 0, 1, 1, 0};
        tail = '{2, 3, 2, 3, 2, 3, 2, 3, 2, 3};
        foreach (order[k]) beat_script.push_back(bases[order[k]]);
        foreach (tail[k]) begin
          if (k == spacing - 1) beat_script.push_back(bases[4]);
          beat_script.push_back(bases[tail[k]]);
        end
        repeat (7) beat_script.push_back(bases[4]);
        memory_pause = 0;

        // Every candidate of the group must be sent within LANE_TIMEOUT_CYCLES of its last beat
        for (int unsigned cycles = 0; cycles < 4000; cycles++) begin
          bit done;
          done = 1;
          for (int i = first; i < first + 5; i++) done &= candidates[i].finished;
          if (done) break;
          @(posedge core_clk);
        end
        for (int i = first; i < first + 5; i++) begin
          if (!candidates[i].finished) begin
            bench::fail($sformatf("four busy lanes: candidate %0d of group %0d not sent after 4000 core cycles",
                                  i - first, groups));
            continue;
          end
          cycles_taken = candidates[i].finish_cycle - candidates[i].land_cycle;
          bench::check(cycles_taken <= LANE_TIMEOUT_CYCLES,
                       $sformatf("four busy lanes: candidate %0d of group %0d sent %0d core cycles after its last beat, bound %0d",
                                 i - first, groups, cycles_taken, LANE_TIMEOUT_CYCLES));
          if (cycles_taken > slowest) slowest = cycles_taken;
        end
        cycles_taken = candidates[first + 4].finish_cycle - candidates[first + 4].land_cycle;
        if (cycles_taken < target_fastest) target_fastest = cycles_taken;
        if (cycles_taken > target_slowest) target_slowest = cycles_taken;
        bench::check(beat_script.size() == 0, "four busy lanes: beats of the set order left over");
        beat_script.delete();
        groups++;
        wait_core_cycles(20);
      end
    end
    memory_latency_ns = 250.0;
    memory_interleave = 0;
    finish_phase("four busy lanes", 20000.0, 1);
    $display("PHASE four busy lanes: %0d groups, T sent %0d to %0d core cycles after its last R beat, every candidate within %0d (bound %0d)",
             groups, target_fastest, target_slowest, slowest, LANE_TIMEOUT_CYCLES);

    stale_line_groups(stale_groups, stale_reused);
    finish_phase("stale line", 20000.0, 1);
    bench::check(stale_reused == stale_groups,
                 $sformatf("stale line: S took the primer's slot in %0d of %0d groups", stale_reused, stale_groups));
    $display("PHASE stale line: %0d groups, S read into the primer's slot in %0d", stale_groups, stale_reused);

    slot_reuse_groups(reuse_groups, reuse_slots);
    finish_phase("slot reuse", 20000.0, 1);
    bench::check(reuse_slots == reuse_groups,
                 $sformatf("slot reuse: Z took Y's slot in %0d of %0d groups", reuse_slots, reuse_groups));
    $display("PHASE slot reuse: %0d groups, Z read into Y's slot in %0d", reuse_groups, reuse_slots);

    held_lane_groups(held_groups, held_worst, held_replay_worst);
    finish_phase("held lanes", 20000.0, 1);
    $display("PHASE held lanes: %0d groups, Y sent at most %0.2f core cycles after its last R beat, as a replay in lane 2 at most %0.2f, bound %0.2f",
             held_groups, held_worst, held_replay_worst, latency_bound_ns() / core_period_ns);

    slow_beat_groups(slow_groups, slow_reused, slow_worst);
    finish_phase("slow beats", 20000.0, 1);
    bench::check(slow_reused == slow_groups,
                 $sformatf("slow beats: the candidate took the primer's slot in %0d of %0d groups", slow_reused, slow_groups));
    $display("PHASE slow beats: %0d groups with 1 to 8 idle mem_clk cycles after each beat, the candidate read into the primer's slot in %0d, long anchors sent at most %0.2f core cycles after their last R beat, bound %0.2f",
             slow_groups, slow_reused, slow_worst, latency_bound_ns() / core_period_ns);

    // LANES AFTER THE GROUPS
    // A lone candidate with a 48-byte anchor meets the latency bound only if a lane compares it.
    traffic::stream_extend(stream_length + 2048);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, "lanes after the groups");
    address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50);
    measure_latency(stream_length - 1024 + 7, address, 48, 3, 56, "anchor 48 after the groups", latency);
    finish_phase("lanes after the groups", 20000.0, 1);
    $display("RUN stalls: %0d beats out of order, %0d split windows, T of four busy lanes sent %0d to %0d core cycles after its last beat, lone 48-byte anchor %0.2f core cycles after the groups",
             out_of_order_beats, split_windows, target_fastest, target_slowest, latency);
  endtask

  // STALE STAGING LINE
  // A staging line keeps the bytes of the slot's previous window until its new beat is written. Each
  // group first sends a primer alone, which leaves slot 0 with a line 4 that differs from S's stream
  // at every byte. S then takes slot 0 again and lane 3 behind Q, P and R, and its lines 2 and 3 are
  // compared. R lands, its lookup frees lane 2, and T takes lane 2 and sends lines 0 to 4 while S's
  // beat 4 is held back. S's match runs on into line 6, so a compare of S's line 4 before its beat
  // would end the match early.
  task automatic stale_line_groups(output int unsigned groups, output int unsigned reused);
    longint unsigned offsets [5];
    longint unsigned addresses [5];
    longint unsigned bases [5];
    int unsigned anchors [5];
    longint unsigned stream_base;
    longint unsigned primer_offset;
    longint unsigned primer_address;
    longint unsigned primer_base;
    int first;
    bit done;
    memory_latency_ns = 20.0;
    memory_interleave = 1;
    stream_rate = 16;
    groups = 0;
    reused = 0;
    for (int unsigned gap = 4; gap <= 10; gap++) begin
      for (int unsigned delay = 0; delay < 4; delay++) begin
        traffic::stream_extend(stream_length + 2048);
        stream_limit = stream_length;
        wait_stream_sent(stream_length, "stale line");

        // S, Q, P, R and T, in the order of their slots
        for (int i = 0; i < 5; i++) begin
          offsets[i] = stream_length - 1536 + 256 * i + bench::random_range(0, 15);
          addresses[i] = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
          bases[i] = bench::window_base(addresses[i]);
          anchors[i] = bench::random_range(4, 16);
          if (i == 0) traffic::shape_cache(offsets[i], addresses[i], bench::random_range(0, 16),
                                           bases[i] + 192 + bench::random_range(0, 40) - addresses[i]);
          else traffic::shape_cache(offsets[i], addresses[i], bench::random_range(0, 16), bench::random_range(anchors[i], 100));
        end

        // PRIMER
        primer_offset = stream_length - 1792 + bench::random_range(0, 15);
        primer_address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
        primer_base = bench::window_base(primer_address);
        traffic::shape_cache(primer_offset, primer_address, bench::random_range(0, 16), bench::random_range(8, 24));
        stream_base = offsets[0] - (addresses[0] - bases[0]);
        for (int j = 0; j < 32; j++) bench::set_cache_byte(primer_base + 128 + j, ~stream_bytes[stream_base + 128 + j]);
        traffic::add_offer(0, bench::candidate_data(primer_offset, primer_address, 8));
        wait_offers_taken("stale line primer");
        for (int unsigned cycles = 0; !candidates[candidates.size() - 1].finished && cycles < 4000; cycles++)
          @(posedge core_clk);
        if (!candidates[candidates.size() - 1].finished) bench::fail("stale line: primer not sent after 4000 core cycles");

        // GROUP
        memory_pause = 1;
        first = candidates.size();
        for (int i = 0; i < 5; i++)
          traffic::add_offer(0, bench::candidate_data(offsets[i], addresses[i], anchors[i]));
        wait_offers_taken("stale line");
        for (int unsigned cycles = 0; candidates[first + 4].windows_requested == 0 && cycles < 2000; cycles++)
          @(posedge core_clk);
        if (window_arid.exists(bases[0]) && window_arid.exists(primer_base) && window_arid[bases[0]] == window_arid[primer_base])
          reused++;
        wait_core_cycles(40 + delay);

        // Q P R S, S to line 3, Q1 P1, R to line 7, spacers from Q and P, T to line 4, S to line 7, then the rest
        beat_script.push_back(bases[1]);
        beat_script.push_back(bases[2]);
        beat_script.push_back(bases[3]);
        repeat (4) beat_script.push_back(bases[0]);
        beat_script.push_back(bases[1]);
        beat_script.push_back(bases[2]);
        repeat (7) beat_script.push_back(bases[3]);
        for (int k = 0; k < gap; k++) beat_script.push_back(bases[1 + k % 2]);
        repeat (5) beat_script.push_back(bases[4]);
        repeat (4) beat_script.push_back(bases[0]);
        repeat (6 - (gap + 1) / 2) beat_script.push_back(bases[1]);
        repeat (6 - gap / 2) beat_script.push_back(bases[2]);
        repeat (3) beat_script.push_back(bases[4]);
        memory_pause = 0;

        for (int unsigned cycles = 0; cycles < 4000; cycles++) begin
          done = 1;
          for (int i = first; i < first + 5; i++) done &= candidates[i].finished;
          if (done) break;
          @(posedge core_clk);
        end
        for (int i = first; i < first + 5; i++) begin
          if (!candidates[i].finished)
            bench::fail($sformatf("stale line: candidate %0d of group %0d not sent after 4000 core cycles", i - first, groups));
        end
        bench::check(beat_script.size() == 0, "stale line: beats of the set order left over");
        beat_script.delete();
        groups++;
        wait_core_cycles(20);
      end
    end
    memory_latency_ns = 250.0;
    memory_interleave = 0;
  endtask

  // SLOT REUSE BEHIND A HELD LANE
  // X takes lane 0 with its first beat and keeps the rest back, so that Y takes lane 1. Y ends at an
  // unequal byte early in its window and is sent, and Z then takes Y's slot while X still holds lane 0.
  // Z's match runs past Y's unequal byte, so a lane that kept Y's position after Y's lookup would end
  // Z there. X is let go once Z has been sent.
  task automatic slot_reuse_groups(output int unsigned groups, output int unsigned reused);
    longint unsigned offsets [3];
    longint unsigned addresses [3];
    longint unsigned bases [3];
    int unsigned anchors [3];
    int first;
    memory_latency_ns = 20.0;
    memory_interleave = 1;
    stream_rate = 16;
    groups = 0;
    reused = 0;
    for (int unsigned delay = 0; delay < 8; delay++) begin
      traffic::stream_extend(stream_length + 2048);
      stream_limit = stream_length;
      wait_stream_sent(stream_length, "slot reuse");

      // X, Y and Z, with Y's unequal byte at window byte 68 to 135 and Z's at 194 to 245
      for (int i = 0; i < 3; i++) begin
        offsets[i] = stream_length - 1536 + 256 * i + bench::random_range(0, 15);
        addresses[i] = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
        bases[i] = bench::window_base(addresses[i]);
        anchors[i] = bench::random_range(4, 16);
      end
      traffic::shape_cache(offsets[0], addresses[0], bench::random_range(0, 16), bench::random_range(anchors[0], 100));
      traffic::shape_cache(offsets[1], addresses[1], bench::random_range(0, 16), bench::random_range(anchors[1], 40));
      traffic::shape_cache(offsets[2], addresses[2], bench::random_range(0, 16), bench::random_range(130, 150));

      // X0, then all of Y
      memory_pause = 1;
      first = candidates.size();
      traffic::add_offer(0, bench::candidate_data(offsets[0], addresses[0], anchors[0]));
      traffic::add_offer(0, bench::candidate_data(offsets[1], addresses[1], anchors[1]));
      wait_offers_taken("slot reuse");
      for (int unsigned cycles = 0; candidates[first + 1].windows_requested == 0 && cycles < 2000; cycles++)
        @(posedge core_clk);
      wait_core_cycles(40 + delay);
      held_windows[bases[0]] = 1;
      beat_script.push_back(bases[0]);
      repeat (8) beat_script.push_back(bases[1]);
      memory_pause = 0;
      for (int unsigned cycles = 0; !candidates[first + 1].finished && cycles < 2000; cycles++)
        @(posedge core_clk);
      if (!candidates[first + 1].finished) bench::fail($sformatf("slot reuse: Y of group %0d not sent after 2000 core cycles", groups));

      // Z while X holds lane 0
      wait_core_cycles(4 + delay);
      traffic::add_offer(0, bench::candidate_data(offsets[2], addresses[2], anchors[2]));
      wait_offers_taken("slot reuse");
      for (int unsigned cycles = 0; candidates[first + 2].windows_requested == 0 && cycles < 2000; cycles++)
        @(posedge core_clk);
      if (window_arid.exists(bases[1]) && window_arid.exists(bases[2]) && window_arid[bases[1]] == window_arid[bases[2]])
        reused++;
      for (int unsigned cycles = 0; !candidates[first + 2].finished && cycles < 2000; cycles++)
        @(posedge core_clk);
      if (!candidates[first + 2].finished) bench::fail($sformatf("slot reuse: Z of group %0d not sent after 2000 core cycles", groups));
      bench::check(candidates[first].windows_returned == 0,
                   $sformatf("slot reuse: X of group %0d landed before Z was sent", groups));

      // X let go
      held_windows.delete(bases[0]);
      for (int unsigned cycles = 0; !candidates[first].finished && cycles < 2000; cycles++)
        @(posedge core_clk);
      if (!candidates[first].finished) bench::fail($sformatf("slot reuse: X of group %0d not sent after 2000 core cycles", groups));
      bench::check(beat_script.size() == 0, "slot reuse: beats of the set order left over");
      beat_script.delete();
      groups++;
      wait_core_cycles(20);
    end
    memory_latency_ns = 250.0;
    memory_interleave = 0;
  endtask

  // HELD LANES
  // Holders take the lowest lanes with their first beats and keep the rest of their windows back, so
  // that Y takes lane 1 behind one holder or lane 2 behind two. Once its context is loaded, a holder
  // uses no port, bank, engine, table cycle or comparator step while Y's window is received, so Y is
  // held to the latency bound of a lone candidate. Y meets it only if the comparison has reached Y's
  // unequal byte by the engine's lookup.
  // In lane 1, Y lies at cache address 1 to 16, so its comparison starts in line 0 or 1 and crosses
  // into line 2. The stream stops at the end of the word that holds Y's unequal byte, which lies in
  // the first two stream words of line 2, so the third is not yet written when the window arrives.
  // In lane 2, Y's unequal byte lies in line 7, past an anchor of up to 191 bytes.
  // In the last groups Y is a replay in lane 2. Its anchor runs past the first window and its match
  // ends in line 7 of the second, so the bound counts from the second window's last beat. A replay is
  // compared from line 0 and trails its beats, so line 7 waits in the lane's mask instead of going
  // straight to the prepare step.
  task automatic held_lane_groups(output int unsigned groups, output real worst, output real replay_worst);
    longint unsigned count;
    longint unsigned base;
    longint unsigned offset;
    longint unsigned address;
    longint unsigned forward;
    longint unsigned unequal;
    longint unsigned second;
    longint unsigned holders [2];
    longint unsigned holder_offset;
    longint unsigned holder_address;
    int unsigned lane;
    bit replay;
    int unsigned shift;
    int unsigned backward;
    int unsigned anchor;
    int target;
    real latency_ns;
    real taken;
    memory_latency_ns = 20.0;
    memory_interleave = 1;
    stream_rate = 16;
    groups = 0;
    worst = 0.0;
    replay_worst = 0.0;
    for (int unsigned pass = 0; pass < 3; pass++) begin
      lane = (pass == 0) ? 1 : 2;
      replay = (pass == 2);
      for (int unsigned delay = 0; delay < (replay ? 8 : 32); delay++) begin
        count = (accepted_count + 1024) & ~64'd15;
        traffic::stream_extend(count + 1024);

        // Y
        if (lane == 1) begin
          shift = bench::random_range(1, 15);
          unequal = bench::random_range(64, 95 - shift);
          base = count - 16 + ((shift + unequal) % 16) - unequal;
          address = bench::random_range(1, 16);
          offset = base + address;
          forward = unequal - address;
          backward = bench::random_range(0, address);
          traffic::shape_stream(offset, address, backward, forward);
        end else if (replay) begin
          address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
          unequal = bench::random_range(224, 255);
          forward = bench::next_window(bench::window_base(address)) + unequal - address;
          offset = count - 768 + bench::random_range(0, 15);
          backward = bench::random_range(0, 16);
          traffic::shape_cache(offset, address, backward, forward);
        end else begin
          address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
          unequal = bench::random_range(224, 255);
          forward = bench::window_base(address) + unequal - address;
          offset = count - 768 + bench::random_range(0, 15);
          backward = bench::random_range(0, 16);
          traffic::shape_cache(offset, address, backward, forward);
        end
        anchor = forward - bench::random_range(0, 16);
        stream_limit = count;
        wait_stream_sent(count, "held lanes");

        // HOLDERS, THEN Y
        memory_pause = 1;
        for (int i = 0; i < lane; i++) begin
          holder_offset = count - 1536 + 256 * i + bench::random_range(0, 15);
          holder_address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
          holders[i] = bench::window_base(holder_address);
          traffic::shape_cache(holder_offset, holder_address, bench::random_range(0, 16), bench::random_range(8, 100));
          traffic::add_offer(0, bench::candidate_data(holder_offset, holder_address, 8));
        end
        traffic::add_offer(0, bench::candidate_data(offset, address, anchor));
        wait_offers_taken("held lanes");
        target = candidates.size() - 1;
        for (int unsigned cycles = 0; candidates[target].windows_requested == 0 && cycles < 2000; cycles++)
          @(posedge core_clk);
        wait_core_cycles(40);
        for (int i = 0; i < lane; i++) begin
          held_windows[holders[i]] = 1;
          beat_script.push_back(holders[i]);
        end
        second = bench::next_window(bench::window_base(address));
        held_windows[bench::window_base(address)] = 1;
        if (replay) held_windows[second] = 1;
        memory_pause = 0;

        // Y's beats only once the holders' context reads are done, because the comparator loads one
        // lane at a time and a late load leaves Y's lane lines behind its beats.
        for (int unsigned cycles = 0; beat_script.size() > 0 && cycles < 2000; cycles++)
          @(posedge core_clk);
        wait_core_cycles(30 + delay);
        repeat (8) beat_script.push_back(bench::window_base(address));

        // Second window of a replay, late enough that the memory latency does not set its phase
        if (replay) begin
          for (int unsigned cycles = 0; candidates[target].windows_requested < 2 && cycles < 2000; cycles++)
            @(posedge core_clk);
          if (candidates[target].windows_requested < 2)
            bench::fail($sformatf("held lanes: replay of group %0d did not ask for its second window", groups));
          wait_core_cycles(30 + delay);
          repeat (8) beat_script.push_back(second);
        end

        for (int unsigned cycles = 0; !candidates[target].finished && cycles < 2000; cycles++)
          @(posedge core_clk);
        if (!candidates[target].finished) begin
          bench::fail($sformatf("held lanes: Y of group %0d not sent after 2000 core cycles", groups));
        end else begin
          latency_ns = match_rise_ns - last_beat_ns;
          taken = latency_ns / core_period_ns;
          if (!replay && taken > worst) worst = taken;
          if (replay && taken > replay_worst) replay_worst = taken;
          bench::check(latency_ns <= latency_bound_ns() + 0.001,
                       $sformatf("held lanes: Y in lane %0d%s, unequal at window byte %0d, delay %0d, sent %0.3f ns after its last beat, bound %0.3f ns",
                                 lane, replay ? " as a replay" : "", unequal, delay, latency_ns, latency_bound_ns()));
        end

        // HOLDERS LET GO
        held_windows.delete();
        for (int unsigned cycles = 0; cycles < 2000; cycles++) begin
          bit done;
          done = 1;
          for (int i = target - lane; i < target; i++) done &= candidates[i].finished;
          if (done) break;
          @(posedge core_clk);
        end
        for (int i = target - lane; i < target; i++) begin
          if (!candidates[i].finished)
            bench::fail($sformatf("held lanes: holder %0d of group %0d not sent after 2000 core cycles", i - target + lane, groups));
        end
        bench::check(beat_script.size() == 0, "held lanes: beats of the set order left over");
        beat_script.delete();
        groups++;
        wait_core_cycles(20);
      end
    end
    memory_latency_ns = 250.0;
    memory_interleave = 0;
  endtask

  // SLOW BEATS
  // A lone candidate takes the slot that a primer has just left, and the memory returns its windows
  // with idle mem_clk cycles after every beat, so the comparator waits for each line. Its match ends
  // in lines 4 to 7, or parks and ends in the second window, which the slot reads over the first.
  // The primer's lines 4 to 7 differ from the candidate's stream at every byte, so a line compared
  // before its beat is written would end the match early. The stream is written before any beat,
  // and a long anchor is held to the latency bound of a lone candidate.
  task automatic slow_beat_groups(output int unsigned groups, output int unsigned reused, output real worst);
    longint unsigned offset;
    longint unsigned address;
    longint unsigned base;
    longint unsigned unequal;
    longint unsigned forward;
    longint unsigned stream_base;
    longint unsigned primer_offset;
    longint unsigned primer_address;
    longint unsigned primer_base;
    int unsigned anchor;
    int target;
    real latency_ns;
    memory_latency_ns = 20.0;
    stream_rate = 16;
    groups = 0;
    reused = 0;
    worst = 0.0;
    for (int unsigned gap = 1; gap <= 8; gap++) begin
      for (int unsigned kind = 0; kind < 4; kind++) begin
        traffic::stream_extend(stream_length + 2048);
        stream_limit = stream_length;
        wait_stream_sent(stream_length, "slow beats");

        // Kinds 0 and 1 end in the first window, 2 and 3 in the second, and 1 and 3 have long anchors
        offset = stream_length - 1536 + bench::random_range(0, 15);
        address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
        base = bench::window_base(address);
        if (kind < 2) unequal = base + bench::random_range(128, 255);
        else unequal = bench::next_window(base) + bench::random_range(32, 255);
        forward = unequal - address;
        anchor = (kind % 2 == 1) ? forward - bench::random_range(0, 16) : bench::random_range(4, 16);
        traffic::shape_cache(offset, address, bench::random_range(0, 16), forward);

        // PRIMER
        primer_offset = stream_length - 1792 + bench::random_range(0, 15);
        primer_address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
        primer_base = bench::window_base(primer_address);
        traffic::shape_cache(primer_offset, primer_address, bench::random_range(0, 16), bench::random_range(8, 24));
        stream_base = offset - (address - base);
        for (int j = 128; j < 256; j++) bench::set_cache_byte(primer_base + j, ~stream_bytes[stream_base + j]);
        traffic::add_offer(0, bench::candidate_data(primer_offset, primer_address, 8));
        wait_offers_taken("slow beats primer");
        for (int unsigned cycles = 0; !candidates[candidates.size() - 1].finished && cycles < 4000; cycles++)
          @(posedge core_clk);
        if (!candidates[candidates.size() - 1].finished) bench::fail("slow beats: primer not sent after 4000 core cycles");

        // CANDIDATE
        wait_core_cycles(4 + kind);
        memory_beat_gap = gap;
        traffic::add_offer(0, bench::candidate_data(offset, address, anchor));
        wait_offers_taken("slow beats");
        target = candidates.size() - 1;
        for (int unsigned cycles = 0; !candidates[target].finished && cycles < 4000; cycles++)
          @(posedge core_clk);
        if (!candidates[target].finished) begin
          bench::fail($sformatf("slow beats: candidate of group %0d not sent after 4000 core cycles", groups));
        end else if (kind % 2 == 1) begin
          latency_ns = match_rise_ns - last_beat_ns;
          if (latency_ns / core_period_ns > worst) worst = latency_ns / core_period_ns;
          bench::check(latency_ns <= latency_bound_ns() + 0.001,
                       $sformatf("slow beats: anchor %0d with %0d idle mem_clk cycles after each beat, unequal at byte %0d, sent %0.3f ns after its last beat, bound %0.3f ns",
                                 anchor, gap, unequal - base, latency_ns, latency_bound_ns()));
        end
        if (window_arid.exists(base) && window_arid.exists(primer_base) && window_arid[base] == window_arid[primer_base])
          reused++;
        memory_beat_gap = 0;
        groups++;
        wait_core_cycles(20);
      end
    end
    memory_latency_ns = 250.0;
  endtask

  // RUN: AGE
  task automatic run_age();
    longint unsigned offset;
    longint unsigned address;
    longint unsigned top;
    longint unsigned lows [5];
    longint unsigned highs [5];
    longint unsigned smalls [];
    longint unsigned fars [6];
    int unsigned anchor;

    // STREAM START
    stream_rate = 16;
    traffic::stream_extend(24576);
    offset = 0;
    address = traffic::pick_address(512, 0);
    traffic::shape_cache(0, address, 0, 40);
    traffic::add_offer(0, bench::candidate_data(0, address, 8));
    offset = 17;
    address = traffic::pick_address(512, 0);
    traffic::shape_cache(17, address, 17, 30);
    traffic::add_offer(0, bench::candidate_data(17, address, 8));
    offset = 63;
    address = traffic::pick_address(512, 0);
    traffic::shape_cache(63, address, 64, 30);
    traffic::add_offer(0, bench::candidate_data(63, address, 8));

    // LOW ADDRESSES
    lows = '{0, 1, 31, 32, 63};
    foreach (lows[i]) begin
      offset = 1024 + 512 * i;
      traffic::shape_stream(offset, lows[i], 64, 100);
      traffic::add_offer(0, bench::candidate_data(offset, lows[i], 4));
    end

    // TOP ADDRESSES
    top = ADDRESS_END;
    highs = '{top - 1, top - 16, top - 100, top - 300, top - 200};
    foreach (highs[i]) begin
      offset = 4096 + 400 * i;
      traffic::shape_stream(offset, highs[i], 64, (i == 3) ? 150 : 400);
      traffic::add_offer(0, bench::candidate_data(offset, highs[i], 1));
    end

    // ANCHOR ALIGNMENTS
    for (int k = 0; k < 32; k++) begin
      offset = 6144 + 96 * k;
      address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(0, 60) + k;
      anchor = bench::random_range(1, 16);
      traffic::shape_cache(offset, address, bench::random_range(0, 64),
                  bench::random_range(anchor, bench::window_base(address) + WINDOW_BYTES - address - 1));
      traffic::add_offer(0, bench::candidate_data(offset, address, anchor));
    end

    // SMALL OFFSETS AT A FULL BUFFER
    // Offered just below the age limit, so that the windows land while the floor at 0 holds the
    // stream at 8192. The cache below offset 0 copies the buffer's top bytes, so a backward pass
    // that runs past O gives a longer match.
    smalls = '{16, 32, 48, 8, 24, 40, 63};
    foreach (smalls[i]) begin
      address = traffic::pick_address(1024, 0);
      traffic::shape_cache(smalls[i], address, 64, 40 + 8 * i);
      for (longint unsigned k = smalls[i] + 1; k <= 64; k++) begin
        bench::set_cache_byte(address - k, stream_bytes[HELD_BYTES - (k - smalls[i])]);
      end
      traffic::add_offer(7680, bench::candidate_data(smalls[i], address, 8));
    end

    // MALFORMED AND LONG ANCHORS
    address = traffic::pick_address(512, 0);
    traffic::add_offer(0, bench::candidate_data(10000, address, 0));
    address = traffic::pick_address(1024, 0);
    traffic::shape_cache(10240, address, 20, 300);
    traffic::add_offer(0, bench::candidate_data(10240, address, 180));
    address = traffic::pick_address(1024, 0);
    traffic::shape_cache(10752, address, 20, 100);
    traffic::add_offer(0, bench::candidate_data(10752, address, 180));
    traffic::add_probe(OFFER_LEAD_PROBE, 1, 0);
    foreach (offers[i]) begin
      if (offers[i].kind == OFFER_PLAIN && offers[i].data[63:0] > 2048) offers[i].after = offers[i].data[63:0] - 2048;
    end

    // OFFSETS FAR AHEAD
    fars = '{64'h0000_0800_0000_0000, 64'h0000_0800_0000_0010, 64'h4000_0000_0000_0008, 64'h4000_0800_0000_0000,
             64'h8000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF};
    foreach (fars[i]) begin
      address = traffic::pick_address(512, 0);
      traffic::add_offer(0, bench::candidate_data(fars[i], address, 8));
    end
    stream_limit = stream_length;
    finish_phase("stream start", 30000.0, 1);

    // AGE LIMIT AT FULL RATE
    traffic::stream_extend(stream_length + 40960);
    stream_limit = stream_length;
    for (int k = 0; k < 12; k++) begin
      traffic::add_probe(OFFER_AGE_PROBE, (k % 3) - 1, accepted_count + 9000 + 1200 * k);
      if (k % 4 == 0) traffic::add_probe(OFFER_AGE_PROBE, -200, 0);
    end
    wait_offers_taken("age limit");
    finish_phase("age limit", 30000.0, 1);
    bench::check(limit_hits[0] > 0 && limit_hits[1] > 0 && limit_hits[2] > 0,
          $sformatf("age limit: boundaries not all exercised (outside %0d, at %0d, inside %0d)", limit_hits[0],
                    limit_hits[1], limit_hits[2]));
    age_below_64();
    age_drops_behind_full_queue();
    $display("RUN age: limit accepted %0d times, one inside %0d, one outside %0d, age below offset 64 and age drops behind a full request queue done",
             limit_hits[1], limit_hits[2], limit_hits[0]);
  endtask

  // AGE BELOW OFFSET 64
  // For O < 64 the age check compares 0 with C - 8128, so every such candidate is dropped once C
  // exceeds 8128. At C = 8144 the limit is O = 80. At C = 16384 each candidate's cache copies the
  // stream bytes that overwrite offset O in the buffer, and the stream then moves on, so a candidate
  // that took a slot would send a false match.
  task automatic age_below_64();
    longint unsigned address;
    longint unsigned early [7];
    longint unsigned late [6];
    int unsigned ages_before;
    assert_core_reset();
    wait_core_cycles(4);
    core_rst_n = 1;
    wait_ports_open("age below offset 64");
    stream_rate = 16;
    traffic::stream_extend(16384 + 4096);
    stream_limit = 8144;
    wait_stream_sent(8144, "age below offset 64");
    ages_before = expected.age;
    early = '{0, 15, 16, 63, 79, 80, 100};
    foreach (early[i]) begin
      address = traffic::pick_address(1024, 0);
      traffic::shape_cache(early[i], address, 16, 40);
      traffic::add_offer(0, bench::candidate_data(early[i], address, 4));
    end
    wait_offers_taken("age below offset 64");
    bench::check(expected.age == ages_before + 5, "age below offset 64: the plan does not drop five candidates at C = 8144");

    stream_limit = 16384;
    wait_stream_sent(16384, "age below offset 64");
    late = '{0, 1, 63, 64, 65, 100};
    foreach (late[i]) begin
      address = traffic::pick_address(1024, 0);
      for (longint unsigned k = 0; k < 64; k++) bench::set_cache_byte(address + k, stream_bytes[late[i] + 16384 + k]);
      traffic::add_offer(0, bench::candidate_data(late[i], address, 4));
    end
    wait_offers_taken("age below offset 64");
    bench::check(expected.age == ages_before + 11, "age below offset 64: the plan does not drop six candidates at C = 16384");
    wait_core_cycles(300);
    reg_expect(REG_STATUS, 32'h100, "age below offset 64, stream idle at C = 16384");
    stream_limit = 16384 + 2048;
    finish_phase("age below offset 64", 4000.0, 1);
  endtask

  // AGE DROPS BEHIND A FULL REQUEST QUEUE
  // The memory answers after 4 us, so the request queue fills. Fresh candidates 100 bytes behind C
  // alternate with candidates one byte past the age limit, whose floor lies in the block that the next
  // stream word overwrites. Such a candidate is dropped and may hold the stream port for at most four
  // cycles, also while an older candidate waits for the queue.
  task automatic age_drops_behind_full_queue();
    int unsigned ages_before;
    longint unsigned queue_cycles_before;
    memory_latency_ns = 4000.0;
    stream_rate = 16;
    traffic::stream_extend(accepted_count + 32768);
    stream_limit = stream_length;
    wait_stream_sent(accepted_count + 256, "age drops behind a full queue");
    ages_before = expected.age;
    queue_cycles_before = cand_low_queue;
    for (int i = 0; i < 60; i++) begin
      traffic::add_probe(OFFER_AGE_PROBE, AGE_LIMIT - 64 - 100, 0);
      traffic::add_probe(OFFER_AGE_PROBE, -1, 0);
    end
    wait_offers_taken("age drops behind a full queue");
    finish_phase("age drops behind a full queue", 20000.0, 1);
    bench::check(expected.age >= ages_before + 60, $sformatf("age drops behind a full queue: only %0d age drops planned",
                                                             expected.age - ages_before));
    bench::check(cand_low_queue > queue_cycles_before, "age drops behind a full queue: the request queue never held the candidate port");
    memory_latency_ns = 250.0;
  endtask

  // RUN: RESET_CORE
  task automatic run_reset_core();
    plan_t plan;
    logic [31:0] data;
    bit done;
    int serial;
    longint unsigned address;
    plan = traffic::plan_default(96, 512, 64);
    plan.park_percent = 30;
    plan.parks_max = 2;
    plan.cross_percent = 20;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    stream_rate = 8;
    stream_limit = stream_length;
    wait_accepted(40, "reset_core");
    match_hold = 1;
    wait_accepted(56, "reset_core");
    while (outstanding_bursts < 8 && accept_cycles.size() < 96) @(posedge core_clk);

    // LONG RESET IN MID-TRAFFIC
    assert_core_reset();
    plan = traffic::plan_default(64, 0, 72);
    plan.park_percent = 30;
    plan.parks_max = 2;
    plan.cross_percent = 20;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    stream_limit = stream_length;
    match_hold = 0;
    wait_core_cycles(50);
    #0.3;
    register_request_now(0, REG_CAND_COUNT, serial);
    core_rst_n = 1;
    register_collect(serial, data, done);
    bench::check(done, "register read in the first cycle after a core reset not acknowledged");
    bench::check(data <= expected.candidates,
          $sformatf("CAND_COUNT %0d right after a core reset, only %0d accepted", data, expected.candidates));
    finish_phase("after long core reset", 40000.0, 1);

    // SHORT RESET WITH STREAM_END SET
    set_stream_end(1);
    @(posedge reg_clk);
    #0.7;
    core_rst_n = 0;
    wait_core_cycles(5);
    core_epoch_clear();
    traffic::stream_extend(4096);
    address = traffic::pick_address(512, 0);
    traffic::add_offer(0, bench::candidate_data(512, address, 8));
    stream_limit = 4096;
    wait_core_cycles(3);
    #0.2;
    core_rst_n = 1;
    wait_offers_taken("short core reset");
    bench::check(candidates.size() == 1 && (candidates[0].count > 512 || candidates[0].result == RESULT_MALFORMED),
          "short core reset: candidate not judged with STREAM_END set");
    wait_stream_sent(4096, "short core reset");
    wait_core_cycles(100);
    set_stream_end(0);
    plan = traffic::plan_default(24, 1200, 80);
    plan.ahead = 1000;
    traffic::plan_traffic(plan);
    finish_phase("after short core reset", 30000.0, 1);
    bench::check(core_resets_with_reads > 0, "reset_core: no core reset met reads outstanding");
    $display("RUN reset_core: long and short core resets in mid-traffic, %0d with reads outstanding",
             core_resets_with_reads);
  endtask

  // RUN: RESET_MEM
  task automatic run_reset_mem();
    plan_t plan;
    logic [31:0] data;
    bit done;
    int serial;
    counters_t actual;
    int unsigned without_match;
    int unsigned planned_anchor;
    int unsigned planned_malformed;
    int unsigned planned_age;
    longint unsigned error_address;
    longint unsigned address;
    longint unsigned offset;
    int unsigned landed;
    int unsigned received_before;
    int first;
    bit known;
    plan = traffic::plan_default(96, 512, 64);
    plan.park_percent = 40;
    plan.parks_max = 2;
    plan.cross_percent = 30;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    stream_rate = 8;
    stream_limit = stream_length;
    tolerant = 1;
    wait_accepted(60, "reset_mem");
    while (window_requests < expected.candidates + 6 && accept_cycles.size() < 96) @(posedge core_clk);
    @(posedge mem_clk);
    #0.4;
    mem_rst_n = 0;
    repeat (40) @(posedge mem_clk);
    #0.3;
    register_request_now(0, REG_CAND_COUNT, serial);
    mem_rst_n = 1;
    register_collect(serial, data, done);
    bench::check(done, "register read in the first cycle after a mem reset not acknowledged");
    stream_limit = stream_length;
    finish_phase("mem reset", 40000.0, 0);

    // OUTCOMES
    read_counters(actual);
    without_match = 0;
    planned_anchor = 0;
    planned_malformed = 0;
    planned_age = 0;
    foreach (candidates[i]) begin
      if (candidates[i].result == RESULT_MALFORMED) planned_malformed++;
      if (candidates[i].result == RESULT_AGE) planned_age++;
      if (candidates[i].result == RESULT_ANCHOR) planned_anchor++;
    end
    foreach (expected_matches[key]) without_match += expected_matches[key];
    without_match += planned_anchor;
    bench::check(actual.candidates == expected.candidates, $sformatf("mem reset: CAND_COUNT %0d, expected %0d",
                                                              actual.candidates, expected.candidates));
    bench::check(actual.malformed == planned_malformed && actual.age == planned_age, "mem reset: intake drops changed");
    bench::check(actual.emitted == received_matches, $sformatf("mem reset: MATCH_COUNT %0d, %0d matches received",
                                                       actual.emitted, received_matches));
    bench::check(actual.error_trunc == truncated_received,
          $sformatf("mem reset: ERR_TRUNC %0d, %0d truncated matches received", actual.error_trunc, truncated_received));
    bench::check(actual.anchor <= planned_anchor, $sformatf("mem reset: DROP_ANCHOR %0d above %0d planned", actual.anchor,
                                                     planned_anchor));
    bench::check(actual.error_drop + actual.anchor == without_match,
          $sformatf("mem reset: ERR_DROP %0d and DROP_ANCHOR %0d do not cover %0d candidates without a match",
                    actual.error_drop, actual.anchor, without_match));
    bench::check(actual.error_drop + actual.error_trunc > 0, "mem reset: no slot ended as a read error");
    bench::check(actual.parks <= expected.parks, $sformatf("mem reset: PARK_COUNT %0d above %0d planned", actual.parks,
                                                    expected.parks));
    read_error_address(error_address);
    known = 0;
    foreach (candidates[i]) begin
      for (int unsigned k = 0; k <= candidates[i].parks; k++) begin
        if (bench::window_of(candidates[i].address, k) == error_address) known = 1;
      end
    end
    bench::check(known, $sformatf("mem reset: ERR_ADDR %h is no window of the traffic", error_address));
    expected = actual;
    expected_matches.delete();
    pending_matches = 0;
    expected_windows.delete();
    tolerant = 0;
    $display("PHASE mem reset: %0d matches, %0d truncated, %0d error drops", received_matches, truncated_received,
             actual.error_drop);

    // CLEAN TRAFFIC AFTER THE RESET
    plan = traffic::plan_default(48, stream_length + 256, 80);
    plan.park_percent = 30;
    plan.parks_max = 2;
    plan.cross_percent = 30;
    plan.fresh_error_percent = 10;
    plan.ahead = 1024;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    stream_limit = stream_length;
    finish_phase("after mem reset", 40000.0, 1);

    // SLOTS LOST BEHIND THE PICK
    // Every match waits at Cw, so slots 0 to 40 stay live while slots 8, 9 and 39 keep their
    // windows in the memory. Slot 40 alone runs on to a second word and is picked last, which
    // leaves slot 39 below the pick pointer when the mem reset ends it behind slots 8 and 9.
    assert_core_reset();
    wait_core_cycles(4);
    core_rst_n = 1;
    wait_ports_open("slots lost behind the pick");
    stream_rate = 16;
    traffic::stream_extend(6144);
    stream_limit = 4096;
    wait_stream_sent(4096, "slots lost behind the pick");
    received_before = received_matches;
    for (int i = 0; i < 41; i++) begin
      offset = 4096 - 140 + 3 * i;
      address = traffic::pick_address(1024, 0);
      traffic::shape_cache(offset, address, bench::random_range(0, 64), 4096 + ((i == 40) ? 40 : 8) - offset);
      traffic::add_offer(0, bench::candidate_data(offset, address, 8));
      if (i == 8 || i == 9 || i == 39) held_windows[bench::window_base(address)] = 1;
    end
    wait_offers_taken("slots lost behind the pick");
    landed = 0;
    for (int unsigned cycles = 0; landed < 38 && cycles < 20000; cycles++) begin
      @(posedge core_clk);
      landed = 0;
      foreach (candidates[i]) landed += (candidates[i].windows_returned > 0);
    end
    wait_core_cycles(200);
    reg_read_word(REG_STATUS, data);
    bench::check(data[6:0] == 41, $sformatf("slots lost behind the pick: STATUS shows %0d live slots, expected 41",
                                            data[6:0]));
    stream_limit = 4096 + 16;
    wait_received(received_before + 37, "slots lost behind the pick");
    wait_core_cycles(100);
    stream_limit = stream_length;
    wait_received(received_before + 38, "slots lost behind the pick");
    wait_core_cycles(50);
    assert_mem_reset(6);
    expect_lost(8);
    expect_lost(9);
    expect_lost(39);
    finish_phase("slots lost behind the pick", 20000.0, 1);
    check_error_address_among(0, candidates.size() - 1, "slots lost behind the pick");

    // MANY SLOTS LOST
    // Returns are paused, so that all 32 windows are outstanding at the mem reset
    memory_pause = 1;
    first = candidates.size();
    for (int i = 0; i < 32; i++) begin
      void'(traffic::shaped_candidate(512 + 80 * i, 8, 0, 0, 0, 0, 0, 0, 0));
    end
    wait_offers_taken("many slots lost");
    for (int unsigned cycles = 0; outstanding_bursts < 32 && cycles < 20000; cycles++) @(posedge core_clk);
    wait_core_cycles(200);
    reg_read_word(REG_STATUS, data);
    bench::check(data[6:0] == 32, $sformatf("many slots lost: STATUS shows %0d live slots before the mem reset, expected 32",
                                            data[6:0]));
    assert_mem_reset(6);
    memory_pause = 0;
    for (int i = first; i < candidates.size(); i++) expect_lost(i);
    received_before = received_matches;
    finish_phase("many slots lost", 20000.0, 1);
    bench::check(received_matches == received_before, "many slots lost: a match came out of a lost slot");
    check_error_address_among(first, candidates.size() - 1, "many slots lost");
    // LONG ANCHOR, SECOND WINDOW LOST
    // The second window of a 300-byte anchor is kept back in the memory until a mem reset ends it
    offset = stream_length + 256;
    traffic::stream_extend(offset + 2048);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, "long anchor lost");
    address = traffic::take_region(2048) + 4096 + 32 * bench::random_range(2, 100);
    traffic::shape_cache(offset, address, 10, 400);
    held_windows[bench::window_of(address, 1)] = 1;
    traffic::add_offer(0, bench::candidate_data(offset, address, 300));
    wait_offers_taken("long anchor lost");
    first = candidates.size() - 1;
    for (int unsigned cycles = 0; candidates[first].windows_requested < 2 && cycles < 20000; cycles++) @(posedge core_clk);
    wait_core_cycles(200);
    bench::check(candidates[first].windows_requested == 2 && !candidates[first].finished,
                 "long anchor lost: the match did not park before the mem reset");
    assert_mem_reset(6);
    expect_window_lost(first, 1);
    finish_phase("long anchor lost", 20000.0, 1);
    bench::check(candidates[first].result == RESULT_ERROR_TRUNC && candidates[first].match_data[95:80] == 202,
                 "long anchor lost: the plan did not send length 202 with ERR_TRUNC");
    $display("RUN reset_mem: mem reset in mid-traffic, then clean traffic, then slots lost behind the pick and 32 lost at once, then a long anchor's second window");
  endtask

  // RUN: RESET_REG
  task automatic run_reset_reg();
    plan_t plan;
    logic [31:0] data;
    bit done;
    int serial;
    longint unsigned offset;
    longint unsigned address;
    set_stream_end(1);
    plan = traffic::plan_default(64, 512, 96);
    plan.park_percent = 20;
    traffic::stream_extend(plan.first + plan.spacing * plan.count + 4096);
    traffic::plan_traffic(plan);
    foreach (offers[i]) begin
      offset = offers[i].data[63:0];
      offers[i].after = offset + 1400;
    end
    stream_rate = 8;
    stream_limit = stream_length;
    wait_accepted(30, "reset_reg");
    register_issue(0, REG_MATCH_COUNT, 0, serial);
    while (!(register_busy && register_address == REG_MATCH_COUNT)) @(posedge reg_clk);
    @(posedge reg_clk);
    #1.1;
    ports_closed_cycles = 0;
    ports_watch = 1;
    reg_rst_n = 0;
    register_collect(serial, data, done);
    bench::check(!done, "register access completed across a register reset");
    repeat (6) @(posedge reg_clk);
    #2.3;
    register_request_now(0, REG_CTRL, serial);
    reg_rst_n = 1;
    register_collect(serial, data, done);
    bench::check(done && data == 0, $sformatf("CTRL reads %h in the first access after a register reset", data));
    wait_core_cycles(200);
    ports_watch = 0;
    bench::check(ports_closed_cycles > 0, "cand_ready and strm_ready never both low below count 8192 around a register reset");
    wait_offers_taken("reset_reg");
    wait_core_cycles(40);
    stream_end_state = 0;
    finish_phase("register reset", 40000.0, 1);

    // CORE COPY OF CTRL
    offset = accepted_count + 600;
    address = traffic::pick_address(1024, 0);
    traffic::stream_extend(offset + 2048);
    traffic::shape_cache(offset, address, 30, 80);
    traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    stream_limit = stream_length;
    finish_phase("ctrl copy after register reset", 20000.0, 1);
    $display("RUN reset_reg: register reset in mid-traffic with an access in flight");
  endtask

  // RUN: REGS
  task automatic run_regs();
    logic [31:0] data;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [12];
    longint unsigned offset;
    longint unsigned address;
    longint unsigned error_address;

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(12'h001, ID_VALUE, "ID with address bit 0");
    reg_expect(12'h002, ID_VALUE, "ID with address bit 1");
    reg_expect(12'h003, ID_VALUE, "ID with address bits 1:0");
    reg_expect(REG_CTRL, 0, "CTRL reset value");
    reg_read_word(REG_STATUS, data);
    bench::check(data == 32'h100, $sformatf("STATUS %h when idle, expected 00000100", data));
    for (logic [11:0] a = REG_CAND_COUNT; a <= REG_ERR_ADDR_HI; a += 4) reg_expect(a, 0, "counter after power-up");

    // CTRL
    reg_write_word(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing 1");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing all ones");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing all ones but bit 0");
    reg_write_word(12'h404, 32'h1);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write to 404");

    // UNMAPPED
    unmapped = '{12'h00C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL after writes to unmapped addresses");

    // TRAFFIC FOR THE COUNTERS
    stream_rate = 16;
    traffic::stream_extend(16384);
    stream_limit = 9216;
    wait_stream_sent(9216, "regs");
    memory_hold_arready = 1;
    for (int i = 0; i < 5; i++) begin
      offset = 8000 + 200 * i;
      address = traffic::pick_address(1024, 0);
      traffic::shape_cache(offset, address, 16, 40);
      traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    end
    wait_offers_taken("regs");
    wait_core_cycles(20);
    reg_read_word(REG_STATUS, data);
    bench::check(data[6:0] == 5 && data[8], $sformatf("STATUS %h with five slots waiting for memory", data));
    memory_hold_arready = 0;
    address = traffic::pick_address(512, 0);
    traffic::add_offer(0, bench::candidate_data(9000, address, 0));
    traffic::add_offer(0, bench::candidate_data(9216 + 4097, address, 8));
    traffic::add_offer(0, bench::candidate_data(9216 - 8128 - 1 + 64, address, 8));
    address = traffic::pick_address(1024, 0);
    traffic::shape_cache(7000, address, 10, 3);
    traffic::add_offer(0, bench::candidate_data(7000, address, 8));
    address = traffic::pick_address(1024, 1);
    traffic::shape_cache(7200, address, 10, 300);
    traffic::add_offer(0, bench::candidate_data(7200, address, 8));
    finish_phase("counters", 20000.0, 1);
    address = traffic::shaped_candidate(7400, 8, 0, 0, 0, 1, 0, 0, 0);
    finish_phase("fresh error", 20000.0, 1);
    address = traffic::shaped_candidate(7600, 8, 2, 0, 1, 0, 1, 0, 0);
    finish_phase("parked error", 20000.0, 1);
    read_error_address(error_address);
    bench::check(error_address == candidates[candidates.size() - 1].error_base,
          $sformatf("ERR_ADDR %h, expected %h", error_address, candidates[candidates.size() - 1].error_base));

    // READ-ONLY WRITES
    read_only = '{REG_ID, REG_STATUS, REG_CAND_COUNT, REG_MATCH_COUNT, REG_DROP_MALFORMED, REG_DROP_AGE,
                  REG_DROP_ANCHOR, REG_ERR_DROP, REG_ERR_TRUNC, REG_PARK_COUNT, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI};
    foreach (read_only[i]) reg_write_word(read_only[i], 32'h5A5A_A5A5);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    check_counters("counters after writes");
    read_error_address(offset);
    bench::check(offset == error_address, "ERR_ADDR changed by a write");
    reg_read_word(REG_STATUS, data);
    bench::check(data == 32'h100, $sformatf("STATUS %h after a write, expected 00000100", data));

    // CTRL AND STREAM_END ORDER
    stream_limit = accepted_count;
    while (stream_presenting) @(posedge core_clk);
    traffic::stream_extend(accepted_count + 8192);
    set_stream_end(1);
    traffic::add_probe(OFFER_LEAD_PROBE, -longint'(LEAD_LIMIT), 0);
    wait_offers_taken("ctrl order");
    bench::check(candidates[candidates.size() - 1].result == RESULT_MALFORMED,
                 "candidate at the count offered after the STREAM_END write was not dropped as malformed");
    set_stream_end(0);
    traffic::add_probe(OFFER_LEAD_PROBE, 64 - longint'(LEAD_LIMIT), 0);
    wait_offers_taken("ctrl order");
    bench::check(candidates[candidates.size() - 1].result != RESULT_MALFORMED,
                 "candidate ahead of the count offered after clearing STREAM_END was dropped");
    finish_phase("ctrl order", 20000.0, 1);

    // BACK TO BACK
    register_back_to_back();
    $display("RUN regs: %0d register accesses", register_accesses);
  endtask

  // RUN: LATENCY
  real last_beat_ns = 0.0;

  always @(posedge mem_clk) begin
    if (mem_rst_n && axi_rvalid && axi_rready && axi_rlast) last_beat_ns = $realtime;
  end

  real latency_worst_cycles = 0.0;

  function automatic real latency_bound_ns();
    return real'(LATENCY_CORE_CYCLES + CROSSING_CORE_CYCLES) * core_period_ns + real'(CROSSING_MEM_CYCLES) * MEM_PERIOD_NS;
  endfunction

  // One lone candidate, offered once the stream holds every byte that its match compares
  task automatic measure_latency(input longint unsigned offset, input longint unsigned address,
                                 input int unsigned anchor, input int unsigned backward, input longint unsigned forward,
                                 input string label, output real cycles);
    real latency_ns;
    traffic::shape_cache(offset, address, backward, forward);
    traffic::add_offer(0, bench::candidate_data(offset, address, anchor));
    wait_received(received_matches + 1, "latency");
    latency_ns = match_rise_ns - last_beat_ns;
    cycles = latency_ns / core_period_ns;
    if (cycles > latency_worst_cycles) latency_worst_cycles = cycles;
    bench::check(latency_ns <= latency_bound_ns() + 0.001,
                 $sformatf("latency %0.3f ns from the last beat, %s, bound %0.3f ns", latency_ns, label,
                           latency_bound_ns()));
    wait_core_cycles(50);
  endtask

  // The same candidate at 64 start delays, one core cycle apart, because whether the comparator's
  // reads meet the beat writes depends on the phase of mem_clk. A residue below 0 takes O mod 16 from
  // the delay.
  task automatic sweep_latency(input longint unsigned address, input int unsigned anchor,
                               input int unsigned backward, input longint unsigned forward, input int residue,
                               input string label);
    longint unsigned offset;
    int unsigned over;
    real cycles;
    real worst;
    over = 0;
    worst = 0.0;
    for (int k = 0; k < 64; k++) begin
      traffic::stream_extend(stream_length + 256);
      stream_limit = stream_length;
      wait_stream_sent(stream_length, "latency");
      wait_core_cycles(k);
      offset = stream_length - 1024 + ((residue < 0) ? k % 16 : residue);
      measure_latency(offset, address, anchor, backward, forward, $sformatf("%s, delay %0d", label, k), cycles);
      if (cycles > worst) worst = cycles;
      if (cycles * core_period_ns > latency_bound_ns() + 0.001) over++;
    end
    $display("LATENCY %s, backward %0d, forward %0d, 64 delays: worst %0.2f core cycles, %0d over the bound of %0.2f",
             label, backward, forward, worst, over, latency_bound_ns() / core_period_ns);
  endtask

  // Each anchor is a lone candidate whose match ends at most 16 bytes past the anchor in the first
  // window, with a backward length of at most 16, and every stream byte written before the window lands.
  // The last length is the longest anchor whose match still ends in that window.
  task automatic run_latency();
    longint unsigned address;
    longint unsigned room;
    longint unsigned forward;
    int unsigned anchors [6];
    int unsigned alignments [6];
    memory_latency_ns = 40.0;
    stream_rate = 16;
    traffic::stream_extend(2048);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, "latency");
    anchors = '{1, 16, 17, 48, 96, 0};
    alignments = '{5, 16, 31, 0, 12, 0};
    latency_worst_cycles = 0.0;
    foreach (anchors[i]) begin
      address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + alignments[i];
      room = bench::window_base(address) + WINDOW_BYTES - address - 1;
      if (anchors[i] == 0) anchors[i] = room;
      forward = (anchors[i] == room) ? room : bench::random_range(anchors[i], anchors[i] + 16);
      if (forward > room) forward = room;
      sweep_latency(address, anchors[i], bench::random_range(0, 16), forward, -1,
                    $sformatf("anchor %0d alignment %0d", anchors[i], alignments[i]));
    end

    // REPLAY
    // The anchor runs past its first window and the match ends 200 bytes into the second, so the
    // bound counts from the second window's last beat. The replay starts at byte 0 of that window, so
    // its comparison starts in line 0, where no fresh anchor starts away from address 0.
    address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + 9;
    forward = bench::window_base(address) + WINDOW_BYTES - address + 200;
    sweep_latency(address, forward - 8, bench::random_range(0, 16), forward, -1,
                  $sformatf("replay, anchor %0d", forward - 8));

    // The same with the match ending in line 7 of the second window
    address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + 9;
    forward = bench::window_base(address) + WINDOW_BYTES - address + bench::random_range(224, 255);
    sweep_latency(address, forward - 8, bench::random_range(0, 16), forward, -1,
                  $sformatf("replay to line 7, anchor %0d", forward - 8));

    // TOP OF THE ADDRESS SPACE
    // The window base is clamped at 2^48 - 256, so these anchors start 192 and 160 bytes into the
    // window, and the first line that the comparator reads is line 6 or 5. The stream is brought to
    // 100,768 first, so that the first repeat of the first has O = 100,001. Its unequal byte lies in
    // line 7 past the anchor, so that the match is sent.
    traffic::stream_extend(100768);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, "latency at the top");
    sweep_latency(ADDRESS_END - 64, 48, 5, 56, 1, "anchor 48 at 2^48 - 64, O mod 16 = 1");
    sweep_latency(ADDRESS_END - 96, 60, 5, 70, 1, "anchor 60 at 2^48 - 96, O mod 16 = 1");
    window_base_zero_latency();
    memory_latency_ns = 250.0;
    finish_phase("latency", 10000.0, 1);
    $display("FIGURE latency_cycles %0.2f", latency_worst_cycles);
    $display("RUN latency: worst %0.2f core cycles from the last R beat to match_valid, anchors of 1 to %0d bytes, a replay and two at the top clamp, each at 64 start delays",
             latency_worst_cycles, anchors[5]);
  endtask

  // WINDOW BASE 0
  // Anchors at cache addresses below 96 share window base 0, so their comparison starts in line 0, 1
  // or 2. Each has b = 0 and L = f, and its unequal byte at the first and at the last byte of every
  // line from the anchor's own to line 7, then at 16 random places with addresses below 128. The
  // stream is shaped to the cache, because these candidates share its lines, and is written up to 32
  // bytes past the unequal byte before the candidate is offered.
  task automatic window_base_zero_latency();
    longint unsigned addresses [8];
    longint unsigned address;
    longint unsigned stop;
    int unsigned delay;
    int unsigned over;
    int unsigned measured;
    real cycles;
    real worst;
    addresses = '{0, 8, 16, 32, 48, 63, 64, 80};
    delay = 0;
    foreach (addresses[i]) begin
      over = 0;
      measured = 0;
      worst = 0.0;
      for (longint unsigned line = (addresses[i] + 1) / 32; line < 8; line++) begin
        for (int k = 0; k < 2; k++) begin
          stop = (k == 0) ? 32 * line : 32 * line + 31;
          if (stop <= addresses[i]) stop = addresses[i] + 1;
          low_address_latency(addresses[i], stop, delay, cycles);
          if (cycles > worst) worst = cycles;
          if (cycles * core_period_ns > latency_bound_ns() + 0.001) over++;
          measured++;
          delay++;
        end
      end
      $display("LATENCY window base 0, anchor at address %0d, b = 0, L = f, unequal byte in each line from the anchor's to line 7: worst %0.2f core cycles, %0d of %0d over the bound of %0.2f",
               addresses[i], worst, over, measured, latency_bound_ns() / core_period_ns);
    end

    over = 0;
    worst = 0.0;
    for (int k = 0; k < 16; k++) begin
      address = bench::random_range(0, 127);
      stop = bench::random_range(address + 1, bench::window_base(address) + WINDOW_BYTES - 1);
      low_address_latency(address, stop, delay, cycles);
      if (cycles > worst) worst = cycles;
      if (cycles * core_period_ns > latency_bound_ns() + 0.001) over++;
      delay++;
    end
    $display("LATENCY 16 anchors at random addresses below 128, b = 0, L = f: worst %0.2f core cycles, %0d over the bound of %0.2f",
             worst, over, latency_bound_ns() / core_period_ns);
  endtask

  // One lone candidate whose match runs from the anchor to the unequal byte at cache address stop
  task automatic low_address_latency(input longint unsigned address, input longint unsigned stop, input int unsigned delay,
                                     output real cycles);
    longint unsigned offset;
    longint unsigned forward;
    string label;
    forward = stop - address;
    offset = accepted_count + 64 + delay % 16;
    traffic::stream_extend(offset + forward + 1024);
    traffic::shape_stream(offset, address, 0, forward);
    stream_limit = (offset + forward + 32 + 15) & ~64'd15;
    label = $sformatf("window base 0, anchor %0d at address %0d, unequal byte %0d, delay %0d", forward, address, stop, delay);
    wait_stream_sent(stream_limit, label);
    wait_core_cycles(delay % 23);
    measure_latency(offset, address, forward, 0, forward, label, cycles);
  endtask

  // RUN: RESET_LATENCY
  // Every round sends one lone match, resets the core or the mem side and then measures the first
  // lone candidate after the reset, so that its window is the first to meet the comparator lanes that
  // the reset has cleared. The match before the reset is in turn a plain one, one that runs into a
  // second window and one at a cache address below 16, which leave different contexts as the last
  // read of the pending-match table. Between core resets the stream is 2048 bytes long, and after
  // each one it restarts at 0 and is sent again in full before the candidate. After a mem reset the
  // stream is kept, and in even rounds the candidate is offered in the first cycle after the reset
  // ends, so that it waits at the port. The longest anchor ends its match in the window's last line,
  // so it gets more rounds, one core cycle of delay apart, because whether the comparator finishes
  // that line by the engine's lookup depends on the phase of mem_clk.
  localparam int unsigned RESET_LATENCY_ROUNDS = 12;
  localparam int unsigned RESET_LATENCY_SWEEP = 64;

  task automatic run_reset_latency();
    longint unsigned address;
    longint unsigned room;
    longint unsigned forward;
    longint unsigned offset;
    int unsigned anchor;
    int unsigned backward;
    int unsigned residue;
    int unsigned anchors [8];
    int unsigned alignments [8];
    string kinds [2];
    string label;
    real cycles;
    real worst [2];
    int unsigned over [2];
    int unsigned rounds;
    kinds = '{"core reset", "mem reset"};
    anchors = '{1, 16, 17, 48, 96, 0, 48, 60};
    alignments = '{5, 16, 31, 0, 12, 0, 0, 0};
    memory_latency_ns = 40.0;
    match_hold = 0;
    match_ready_percent = 100;
    stream_rate = 16;
    rounds = 0;

    // FRESH CORE
    assert_core_reset();
    wait_core_cycles(4);
    core_rst_n = 1;
    wait_ports_open("reset latency");

    for (int kind = 0; kind < 2; kind++) begin
      worst[kind] = 0.0;
      over[kind] = 0;
      foreach (anchors[i]) begin
        for (int k = 0; k < ((anchors[i] == 0) ? RESET_LATENCY_SWEEP : RESET_LATENCY_ROUNDS); k++) begin
          label = $sformatf("before a %s, round %0d", kinds[kind], k);
          traffic::stream_extend((kind == 0) ? 2048 : stream_length + 1024);
          stream_limit = stream_length;
          wait_stream_sent(stream_length, label);

          // MATCH BEFORE THE RESET
          offset = stream_length - 768 + bench::random_range(0, 15);
          case (k % 3)
            0: begin
              address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + bench::random_range(0, 31);
              forward = bench::random_range(8, 24);
              measure_latency(offset, address, 8, bench::random_range(0, 16), forward, label, cycles);
            end
            1: begin
              address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + bench::random_range(0, 31);
              forward = bench::window_base(address) + WINDOW_BYTES - address + bench::random_range(8, 200);
              measure_latency(offset, address, forward - 8, bench::random_range(0, 16), forward, label, cycles);
            end
            default: begin
              address = bench::random_range(0, 15);
              forward = bench::random_range(8, 24);
              measure_latency(offset, address, 8, bench::random_range(0, address), forward, label, cycles);
            end
          endcase

          // CANDIDATE AFTER THE RESET
          // The last two are the top-clamp anchors of the latency run, 192 and 160 bytes into their window.
          if (i >= 6) begin
            address = ADDRESS_END - ((i == 6) ? 64 : 96);
            anchor = anchors[i];
            backward = 5;
            forward = anchor + ((i == 6) ? 8 : 10);
            residue = 1;
          end else begin
            address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + alignments[i];
            room = bench::window_base(address) + WINDOW_BYTES - address - 1;
            anchor = (anchors[i] == 0) ? room : anchors[i];
            forward = (anchor == room) ? room : bench::random_range(anchor, anchor + 16);
            if (forward > room) forward = room;
            backward = bench::random_range(0, 16);
            residue = k % 16;
          end
          label = $sformatf("after a %s, anchor %0d at %h, round %0d", kinds[kind], anchor, address, k);

          // RESET
          if (kind == 0) begin
            assert_core_reset();
            wait_core_cycles(4);
            core_rst_n = 1;
            wait_ports_open(label);
            traffic::stream_extend(2048);
            stream_limit = stream_length;
            wait_stream_sent(stream_length, label);
            wait_core_cycles(k);
          end else begin
            assert_mem_reset(6);
            if (k % 2 == 1) begin
              wait_ports_open(label);
              wait_core_cycles(k);
            end
          end

          // LONE CANDIDATE
          offset = stream_length - 768 + residue;
          measure_latency(offset, address, anchor, backward, forward, label, cycles);
          if (cycles > worst[kind]) worst[kind] = cycles;
          if (cycles * core_period_ns > latency_bound_ns() + 0.001) over[kind]++;
          rounds++;
        end
      end
      finish_phase($sformatf("latency after each %s", kinds[kind]), 10000.0, 1);
      $display("LATENCY after each %s, %0d anchors of 1 to %0d bytes, %0d rounds each and %0d for the longest: worst %0.2f core cycles, %0d over the bound of %0.2f",
               kinds[kind], $size(anchors), room, RESET_LATENCY_ROUNDS, RESET_LATENCY_SWEEP, worst[kind], over[kind],
               latency_bound_ns() / core_period_ns);
    end
    memory_latency_ns = 250.0;
    $display("RUN reset_latency: %0d lone candidates, each the first after a core or mem reset, worst %0.2f and %0.2f core cycles from the last R beat to match_valid",
             rounds, worst[0], worst[1]);
  endtask

  // RUN: MEM_RESET_LATENCY
  // The mem reset pin falls half a mem_clk period after each of the 14 edges from a lone window's
  // first R beat on, and once 0.40 ns after its last beat. A window whose last beat has not come is
  // lost. One whose last beat came at least the crossing bound (4 core cycles and one mem_clk period)
  // before the pin is written into staging before the core can see the reset, so it has landed. In
  // between, the beat may still be in the crossing and either outcome is allowed.
  localparam int unsigned RESET_POINTS = 14;
  localparam real RESET_AFTER_LAST_NS = 0.40;

  int watched_id = -1;
  int unsigned watched_beats = 0;
  real watched_first_ns = 0.0;
  real watched_last_ns = 0.0;
  int watched_candidate = -1;
  real watched_match_ns = -1.0;

  always @(posedge mem_clk) begin
    if (mem_rst_n && watched_id >= 0 && axi_rvalid && axi_rready && axi_rid == 6'(watched_id)) begin
      if (watched_beats == 0) watched_first_ns = $realtime;
      watched_beats++;
      if (axi_rlast) watched_last_ns = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (watched_candidate >= 0 && watched_match_ns < 0.0 && candidates[watched_candidate].finished)
      watched_match_ns = match_rise_ns;
  end

  function automatic real crossing_bound_ns();
    return real'(CROSSING_CORE_CYCLES) * core_period_ns + real'(CROSSING_MEM_CYCLES) * MEM_PERIOD_NS;
  endfunction

  // A lone candidate placed as in the latency run, with every byte it compares already in the stream
  function automatic logic [127:0] lone_candidate(input int unsigned anchor_length, input int unsigned alignment,
                                                  input int unsigned residue);
    longint unsigned address;
    longint unsigned room;
    longint unsigned forward;
    longint unsigned offset;
    int unsigned anchor;
    address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + alignment;
    room = bench::window_base(address) + WINDOW_BYTES - address - 1;
    anchor = (anchor_length > room) ? room : anchor_length;
    forward = (anchor == room) ? room : bench::random_range(anchor, anchor + 16);
    if (forward > room) forward = room;
    offset = stream_length - 1024 + residue;
    traffic::shape_cache(offset, address, bench::random_range(0, 16), forward);
    return bench::candidate_data(offset, address, anchor);
  endfunction

  task automatic wait_window_id(input longint unsigned base, input string label, output int id);
    for (int unsigned edges = 0; !window_arid.exists(base) && edges < 4000; edges++) @(posedge mem_clk);
    if (!window_arid.exists(base)) abort_run($sformatf("%s: window at %h never read", label, base));
    id = window_arid[base];
  endtask

  task automatic fall_mem_reset();
    @(posedge mem_clk);
    #0.4;
    mem_rst_n = 0;
  endtask

  task automatic hold_mem_reset();
    repeat (6) @(posedge mem_clk);
    #0.3;
  endtask

  // The offers queued before the release are driven from the first core cycle after it. The edge
  // that ends that cycle may take them only if it comes before the closing bound, and otherwise
  // they wait with ready low. The first candidate still waiting goes through at the first edge that
  // samples cand_ready high after the ports reopen.
  task automatic release_mem_reset(input string label, output longint unsigned open_cycle);
    int unsigned cycles;
    bit open;
    mem_rst_n = 1;
    @(posedge core_clk);
    #0.1;
    open = cand_ready || strm_ready;
    @(posedge core_clk);
    if (open)
      bench::check(before_close_bound(),
                   $sformatf("%s: a core port open at the edge that ends the first cycle after the mem reset, %0.3f ns after the pin fell, bound %0.1f ns",
                             label, $realtime - mem_fall_ns, MEM_CLOSE_NS));
    while (before_close_bound()) @(posedge core_clk);
    #0.1;
    for (cycles = 0; !cand_ready && cycles < 4000; cycles++) begin
      @(posedge core_clk);
      #0.1;
    end
    if (!cand_ready) abort_run($sformatf("%s: cand_ready never rose after the mem reset", label));
    open_cycle = core_cycle + 1;
  endtask

  task automatic mem_reset_round(input int unsigned anchor_length, input int unsigned alignment, input int point,
                                 input int unsigned round, output bit landed, output real cycles,
                                 output real next_cycles, output bit reused);
    logic [127:0] data;
    longint unsigned base;
    longint unsigned next_base;
    longint unsigned error_address;
    longint unsigned open_cycle;
    int index;
    int next;
    int round_id;
    int next_id;
    int unsigned needed;
    int unsigned beats;
    real pin_ns;
    real last_ns;
    string label;
    string place;
    string rule;
    string again;

    place = (point >= 0) ? $sformatf("%0d cycles after the first beat", point) :
                           $sformatf("%0.2f ns after the last beat", RESET_AFTER_LAST_NS);
    label = $sformatf("mem reset, anchor %0d, pin %s", anchor_length, place);
    traffic::stream_extend(stream_length + 256);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, label);

    // ROUND CANDIDATE
    data = lone_candidate(anchor_length, alignment, round % 16);
    base = bench::window_base(data[111:64]);
    index = candidates.size();
    traffic::add_offer(0, data);
    wait_offers_taken(label);
    wait_window_id(base, label, round_id);
    watched_beats = 0;
    watched_id = round_id;
    watched_match_ns = -1.0;
    watched_candidate = index;

    // PIN
    // Polled just after each mem_clk edge, so that the beat of that edge is counted.
    needed = (point >= 0) ? 1 : 8;
    for (int unsigned edges = 0; watched_beats < needed && edges < 4000; edges++) begin
      @(posedge mem_clk);
      #0.1;
    end
    if (watched_beats < needed) abort_run($sformatf("%s: %0d beats of %0d returned", label, watched_beats, needed));
    if (point >= 0) pin_ns = watched_first_ns + real'(point) * MEM_PERIOD_NS + MEM_PERIOD_NS / 2.0;
    else pin_ns = watched_last_ns + RESET_AFTER_LAST_NS;
    #(pin_ns - $realtime);
    mem_rst_n = 0;
    beats = watched_beats;
    last_ns = watched_last_ns;
    hold_mem_reset();
    watched_id = -1;

    // NEXT CANDIDATE
    next = candidates.size();
    data = lone_candidate(anchor_length, alignment, (round + 7) % 16);
    next_base = bench::window_base(data[111:64]);
    traffic::add_offer(0, data);
    release_mem_reset(label, open_cycle);
    wait_offers_taken(label);
    bench::check(candidates.size() == next + 1 && candidates[next].accept_cycle == open_cycle,
                 $sformatf("%s: next candidate not taken in the first cycle that cand_ready was high", label));
    wait_window_id(next_base, label, next_id);
    reused = (next_id == round_id);
    for (int unsigned waited = 0; !candidates[next].finished && waited < 4000; waited++) @(posedge core_clk);
    next_cycles = 0.0;
    if (!candidates[next].finished) begin
      bench::fail($sformatf("%s: next candidate not sent after 4000 core cycles", label));
    end else begin
      next_cycles = (match_rise_ns - last_beat_ns) / core_period_ns;
      bench::check(match_rise_ns - last_beat_ns <= latency_bound_ns() + 0.001,
                   $sformatf("%s: next candidate sent %0.3f ns after its last beat, bound %0.3f ns", label,
                             match_rise_ns - last_beat_ns, latency_bound_ns()));
    end
    wait_core_cycles(20);

    // OUTCOME
    watched_candidate = -1;
    landed = candidates[index].finished;
    if (beats < 8) rule = "lost";
    else if (pin_ns - last_ns >= crossing_bound_ns()) rule = "landed";
    else rule = "free";
    bench::check(rule != "lost" || !landed,
                 $sformatf("%s: match sent although only %0d beats came before the pin", label, beats));
    bench::check(rule != "landed" || landed,
                 $sformatf("%s: no match although the last beat came %0.3f ns before the pin", label, pin_ns - last_ns));
    cycles = 0.0;
    if (landed) begin
      cycles = (watched_match_ns - last_ns) / core_period_ns;
      bench::check(watched_match_ns - last_ns <= latency_bound_ns() + 0.001,
                   $sformatf("%s: match_valid %0.3f ns after the last beat, bound %0.3f ns", label,
                             watched_match_ns - last_ns, latency_bound_ns()));
    end else begin
      expect_lost(index);
      read_error_address(error_address);
      bench::check(error_address == base, $sformatf("%s: ERR_ADDR %h, expected the lost window %h", label,
                                                    error_address, base));
    end
    check_counters(label);
    again = reused ? " again" : "";
    if (landed)
      $display("ROUND anchor %0d, pin %s: landed (%s), %0.2f core cycles; next candidate on ARID %0d%s, %0.2f core cycles",
               anchor_length, place, rule, cycles, next_id, again, next_cycles);
    else
      $display("ROUND anchor %0d, pin %s: read error (%s) after %0d beats; next candidate on ARID %0d%s, %0.2f core cycles",
               anchor_length, place, rule, beats, next_id, again, next_cycles);
  endtask

  task automatic run_mem_reset_latency();
    int unsigned anchors [6];
    int unsigned alignments [6];
    int unsigned rounds;
    int unsigned landings;
    int unsigned errors;
    int unsigned reuses;
    int unsigned all_landings;
    int unsigned all_errors;
    real worst;
    real next_worst;
    real all_worst;
    real all_next_worst;
    real cycles;
    real next_cycles;
    bit landed;
    bit reused;
    anchors = '{1, 16, 17, 48, 96, 191};
    alignments = '{5, 16, 31, 0, 12, 0};
    memory_latency_ns = 40.0;
    match_ready_percent = 100;
    stream_rate = 16;
    traffic::stream_extend(2048);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, "mem reset latency");
    rounds = 0;
    all_landings = 0;
    all_errors = 0;
    all_worst = 0.0;
    all_next_worst = 0.0;
    foreach (anchors[i]) begin
      landings = 0;
      errors = 0;
      reuses = 0;
      worst = 0.0;
      next_worst = 0.0;
      for (int point = 0; point <= RESET_POINTS; point++) begin
        mem_reset_round(anchors[i], alignments[i], (point < RESET_POINTS) ? point : -1, rounds, landed, cycles,
                        next_cycles, reused);
        rounds++;
        if (landed) landings++;
        else errors++;
        if (reused) reuses++;
        if (cycles > worst) worst = cycles;
        if (next_cycles > next_worst) next_worst = next_cycles;
      end
      finish_phase($sformatf("mem reset latency, anchor %0d", anchors[i]), 10000.0, 1);
      bench::check(reuses > 0, $sformatf("mem reset latency, anchor %0d: no next candidate took the reset window's ARID",
                                         anchors[i]));
      $display("LATENCY mem reset, anchor %0d alignment %0d, %0d pin points: %0d landed, %0d read errors, worst %0.2f core cycles, next candidates worst %0.2f on the same ARID %0d times, bound %0.2f",
               anchors[i], alignments[i], RESET_POINTS + 1, landings, errors, worst, next_worst, reuses,
               latency_bound_ns() / core_period_ns);
      all_landings += landings;
      all_errors += errors;
      if (worst > all_worst) all_worst = worst;
      if (next_worst > all_next_worst) all_next_worst = next_worst;
    end
    memory_latency_ns = 250.0;
    $display("RUN mem_reset_latency: %0d rounds, %0d landed and %0d read errors, worst %0.2f core cycles from the last R beat to match_valid, %0.2f for the candidate after each reset, bound %0.2f",
             rounds, all_landings, all_errors, all_worst, all_next_worst, latency_bound_ns() / core_period_ns);
  endtask

  // RUN: MEM_RESET_CASES
  task automatic check_error_address_in(input int first, input int last, input string label);
    longint unsigned error_address;
    bit known;
    read_error_address(error_address);
    known = 0;
    for (int i = first; i <= last; i++) begin
      if ((candidates[i].result == RESULT_ERROR_DROP || candidates[i].result == RESULT_ERROR_TRUNC) &&
          candidates[i].error_base == error_address) known = 1;
    end
    bench::check(known, $sformatf("%s: ERR_ADDR %h is not the base of a window lost at the mem reset", label,
                                  error_address));
  endtask

  // A match parks and its next window is either outstanding in the memory or held at the AR port.
  // A candidate and a stream word are offered from the first cycle after the reset.
  task automatic parked_lost_case(input bit at_port, input string label);
    longint unsigned address;
    longint unsigned offset;
    longint unsigned window_end;
    longint unsigned error_address;
    longint unsigned open_cycle;
    longint unsigned count;
    int unsigned backward;
    int index;
    traffic::stream_extend(stream_length + 1024);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, label);
    address = traffic::take_region(2048) + 4096 + 32 * bench::random_range(2, 100) + bench::random_range(0, 31);
    offset = stream_length - 1024 + bench::random_range(0, 15);
    window_end = bench::window_base(address) + WINDOW_BYTES - address;
    backward = bench::random_range(0, 16);
    traffic::shape_cache(offset, address, backward, window_end + bench::random_range(20, 200));
    if (!at_port) held_windows[bench::window_of(address, 1)] = 1;
    index = candidates.size();
    traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    wait_offers_taken(label);
    if (at_port) begin
      for (int unsigned cycles = 0; candidates[index].windows_requested == 0 && cycles < 4000; cycles++)
        @(posedge core_clk);
      memory_hold_arready = 1;
      for (int unsigned cycles = 0; !(axi_arvalid && axi_araddr == bench::window_of(address, 1)) && cycles < 4000; cycles++)
        @(posedge core_clk);
      bench::check(axi_arvalid && axi_araddr == bench::window_of(address, 1),
                   $sformatf("%s: the replay's read never reached the AR port", label));
    end else begin
      for (int unsigned cycles = 0; candidates[index].windows_requested < 2 && cycles < 4000; cycles++)
        @(posedge core_clk);
    end
    wait_core_cycles(100);
    bench::check(!candidates[index].finished && candidates[index].windows_returned == 1,
                 $sformatf("%s: the match did not park before the mem reset", label));

    // RESET
    fall_mem_reset();
    hold_mem_reset();
    memory_hold_arready = 0;
    expect_window_lost(index, 1);
    if (at_port) expected_windows[bench::window_of(address, 1)]--;
    traffic::add_offer(0, lone_candidate(8, bench::random_range(0, 31), bench::random_range(0, 15)));
    count = stream_length;
    traffic::stream_extend(stream_length + 256);
    stream_limit = stream_length;
    release_mem_reset(label, open_cycle);
    wait_offers_taken(label);
    bench::check(candidates[index + 1].accept_cycle == open_cycle,
                 $sformatf("%s: candidate not taken in the first cycle that cand_ready was high", label));
    wait_stream_sent(stream_length, label);
    finish_phase(label, 20000.0, 1);
    bench::check(candidates[index].result == RESULT_ERROR_TRUNC &&
                 candidates[index].match_data[95:80] == backward + window_end,
                 $sformatf("%s: the plan did not send length %0d with ERR_TRUNC", label, backward + window_end));
    read_error_address(error_address);
    bench::check(error_address == bench::window_of(address, 1),
                 $sformatf("%s: ERR_ADDR %h, expected the replay's window %h", label, error_address,
                           bench::window_of(address, 1)));
    $display("PHASE %s: match sent with length %0d as parked, stream words from %0d accepted after the reset",
             label, candidates[index].match_data[95:80], count);
  endtask

  // ARREADY is held low until the candidate port closes, so that one AR waits at the port, the
  // request FIFO is full and a checked candidate waits for it. The lost ones must be the oldest.
  task automatic queue_full_case(output int unsigned accepted, output int unsigned lost);
    longint unsigned address;
    longint unsigned offset;
    longint unsigned open_cycle;
    longint unsigned quiet;
    int unsigned total;
    int first;
    int last;
    bit prefix;
    string label;
    label = "request queue full";
    total = 24;
    traffic::stream_extend(stream_length + 1024);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, label);
    memory_hold_arready = 1;
    first = candidates.size();
    for (int i = 0; i < total; i++) begin
      address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + bench::random_range(0, 31);
      offset = stream_length - 3000 + 100 * i + bench::random_range(0, 15);
      traffic::shape_cache(offset, address, bench::random_range(0, 16), bench::random_range(8, 40));
      traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    end
    quiet = 0;
    for (int unsigned cycles = 0; quiet < 300 && cycles < 20000; cycles++) begin
      @(posedge core_clk);
      if (candidates.size() > first) quiet = core_cycle - last_accept_cycle;
    end
    accepted = candidates.size() - first;
    last = first + accepted - 1;
    bench::check(offer_presenting && accepted < total, $sformatf("%s: the candidate port never closed", label));
    bench::check(axi_arvalid && axi_araddr == bench::window_base(candidates[first].address),
                 $sformatf("%s: the AR on offer is not the first candidate's window", label));

    // RESET
    fall_mem_reset();
    hold_mem_reset();
    memory_hold_arready = 0;
    release_mem_reset(label, open_cycle);
    wait_core_cycles(4);
    bench::check(candidates.size() > last + 1 && candidates[last + 1].accept_cycle == open_cycle,
                 $sformatf("%s: the waiting candidate not taken in the first cycle that cand_ready was high", label));

    // OUTCOMES
    // A candidate with no AR after the reset lost its queued request. The others must complete.
    wait_offers_taken(label);
    wait_core_cycles(1000);
    lost = 0;
    prefix = 1;
    for (int i = first; i <= last; i++) begin
      if (!candidates[i].finished && candidates[i].windows_requested == 0) begin
        if (i != first + lost) prefix = 0;
        expect_lost(i);
        lost++;
      end
    end
    bench::check(candidates[first].result == RESULT_ERROR_DROP,
                 $sformatf("%s: the candidate whose AR was on offer did not end as a read error", label));
    bench::check(candidates[last].result != RESULT_ERROR_DROP,
                 $sformatf("%s: the candidate waiting for the request FIFO was dropped", label));
    bench::check(prefix, $sformatf("%s: a lost candidate was accepted after one that was read", label));
    finish_phase(label, 20000.0, 1);
    check_error_address_in(first, last, label);
    $display("PHASE %s: %0d accepted before the reset, %0d ended as read errors, %0d read after the ports reopened",
             label, accepted, lost, accepted - lost);
  endtask

  // Three matches park with their next windows outstanding, and match_ready is low across the reset,
  // so that the early matches wait in the output FIFO.
  task automatic parked_three_case();
    longint unsigned address;
    longint unsigned offset;
    longint unsigned open_cycle;
    int unsigned received_before;
    int first;
    bit parked;
    string label;
    label = "three parked";
    traffic::stream_extend(stream_length + 1024);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, label);
    first = candidates.size();
    for (int i = 0; i < 3; i++) begin
      address = traffic::take_region(2048) + 4096 + 32 * bench::random_range(2, 100) + bench::random_range(0, 31);
      offset = stream_length - 1536 + 256 * i + bench::random_range(0, 15);
      traffic::shape_cache(offset, address, bench::random_range(0, 16),
                           bench::window_base(address) + WINDOW_BYTES - address + bench::random_range(20, 200));
      held_windows[bench::window_of(address, 1)] = 1;
      traffic::add_offer(0, bench::candidate_data(offset, address, bench::random_range(4, 16)));
    end
    match_hold = 1;
    wait_offers_taken(label);
    parked = 0;
    for (int unsigned cycles = 0; !parked && cycles < 4000; cycles++) begin
      @(posedge core_clk);
      parked = 1;
      for (int i = first; i < first + 3; i++) parked &= (candidates[i].windows_requested == 2);
    end
    wait_core_cycles(100);
    for (int i = first; i < first + 3; i++)
      bench::check(!candidates[i].finished && candidates[i].windows_returned == 1,
                   $sformatf("%s: match %0d did not park before the mem reset", label, i - first));

    // RESET
    fall_mem_reset();
    hold_mem_reset();
    for (int i = first; i < first + 3; i++) expect_window_lost(i, 1);
    traffic::add_offer(0, lone_candidate(8, bench::random_range(0, 31), bench::random_range(0, 15)));
    received_before = received_matches;
    release_mem_reset(label, open_cycle);
    wait_core_cycles(400);
    bench::check(match_valid && received_matches == received_before,
                 $sformatf("%s: no early match waiting at the match port with match_ready low", label));
    match_hold = 0;
    finish_phase(label, 20000.0, 1);
    check_error_address_in(first, first + 2, label);
    for (int i = first; i < first + 3; i++)
      bench::check(candidates[i].result == RESULT_ERROR_TRUNC, $sformatf("%s: match %0d not planned as ERR_TRUNC", label,
                                                                       i - first));
    $display("PHASE %s: three early matches and the next candidate's match held 400 core cycles by match_ready, then sent",
             label);
  endtask

  // Five windows each return three beats and are held there, so that every comparator lane belongs
  // to a slot that the reset ends. The lone candidates after the reset must still find a lane, and the
  // longest anchor meets the latency bound only if one compares it.
  task automatic held_lanes_lost_case(output real worst);
    longint unsigned address;
    longint unsigned offset;
    longint unsigned bases [5];
    longint unsigned open_cycle;
    int unsigned anchors [2];
    int first;
    int next;
    real latency_ns;
    string label;
    label = "lanes held by lost slots";
    traffic::stream_extend(stream_length + 1024);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, label);
    memory_pause = 1;
    memory_interleave = 1;
    first = candidates.size();
    for (int i = 0; i < 5; i++) begin
      address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + bench::random_range(0, 31);
      offset = stream_length - 1536 + 256 * i + bench::random_range(0, 15);
      traffic::shape_cache(offset, address, bench::random_range(0, 16), bench::random_range(8, 100));
      bases[i] = bench::window_base(address);
      held_windows[bases[i]] = 1;
      traffic::add_offer(0, bench::candidate_data(offset, address, 8));
    end
    wait_offers_taken(label);
    for (int unsigned cycles = 0; outstanding_bursts < 5 && cycles < 4000; cycles++) @(posedge core_clk);
    wait_core_cycles(40);
    for (int k = 0; k < 3; k++) begin
      foreach (bases[i]) beat_script.push_back(bases[i]);
    end
    memory_pause = 0;
    for (int unsigned cycles = 0; beat_script.size() > 0 && cycles < 4000; cycles++) @(posedge core_clk);
    bench::check(beat_script.size() == 0, $sformatf("%s: beats of the set order left over", label));
    wait_core_cycles(40);

    for (int i = first; i < first + 5; i++)
      bench::check(candidates[i].windows_returned == 0 && !candidates[i].finished,
                   $sformatf("%s: window %0d returned before the mem reset", label, i - first));

    // RESET
    fall_mem_reset();
    hold_mem_reset();
    memory_interleave = 0;
    for (int i = first; i < first + 5; i++) expect_lost(i);
    anchors = '{191, 48};
    worst = 0.0;
    foreach (anchors[k]) begin
      next = candidates.size();
      traffic::add_offer(0, lone_candidate(anchors[k], 0, bench::random_range(0, 15)));
      if (k == 0) release_mem_reset(label, open_cycle);
      wait_offers_taken(label);
      for (int unsigned cycles = 0; !candidates[next].finished && cycles < 4000; cycles++) @(posedge core_clk);
      if (!candidates[next].finished) begin
        bench::fail($sformatf("%s: candidate with anchor %0d not sent after 4000 core cycles", label, anchors[k]));
        continue;
      end
      latency_ns = match_rise_ns - last_beat_ns;
      if (latency_ns / core_period_ns > worst) worst = latency_ns / core_period_ns;
      bench::check(latency_ns <= latency_bound_ns() + 0.001,
                   $sformatf("%s: anchor %0d sent %0.3f ns after its last beat, bound %0.3f ns", label, anchors[k],
                             latency_ns, latency_bound_ns()));
      wait_core_cycles(50);
    end
    finish_phase(label, 20000.0, 1);
    check_error_address_in(first, first + 4, label);
    $display("PHASE %s: five windows lost after three beats each, the next two lone candidates sent at most %0.2f core cycles after their last beat, bound %0.2f",
             label, worst, latency_bound_ns() / core_period_ns);
  endtask

  task automatic run_mem_reset_cases();
    int unsigned accepted;
    int unsigned lost;
    real worst;
    memory_latency_ns = 40.0;
    stream_rate = 16;
    traffic::stream_extend(2048);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, "mem reset cases");
    parked_lost_case(0, "replay read outstanding");
    parked_lost_case(1, "replay read at the AR port");
    held_lanes_lost_case(worst);
    queue_full_case(accepted, lost);
    parked_three_case();
    memory_latency_ns = 250.0;
    $display("RUN mem_reset_cases: parked matches with their replay read outstanding and at the AR port, lanes of lost slots freed (next candidates at most %0.2f core cycles), %0d of %0d candidates lost with a full request FIFO, three early matches held by match_ready",
             worst, lost, accepted);
  endtask

  // RUN: SHORT MEM RESETS
  // The pin is low for exactly two mem_clk periods and falls at five phases of the period. Either a
  // candidate X has its AR on offer with axi_arready low, or the master is draining five queued reads
  // and the pin falls after its first or second AR transfer. The fabric leaves reset with axi_arready
  // high. Reads issued or queued before the reset end as read errors, a read still held in the core
  // is issued after it, and three candidates offered after the reset, at once or after a burst time,
  // must all be read and answered. Offered at once, they meet ports that have not yet closed, and a
  // candidate taken then is either read after the ports reopen or ends as a read error.
  localparam int unsigned SHORT_RESET_PHASES = 5;
  localparam real SHORT_RESET_LATER_NS = 500.0;

  task automatic short_mem_reset_round(input real phase_ns, input int unsigned transfers, input bit ready_in_reset,
                                       input bit late, output int unsigned lost, output int unsigned closing_lost);
    longint unsigned open_cycle;
    longint unsigned requests;
    longint unsigned base;
    real open_ns;
    int first;
    int later;
    int waiting;
    int count;
    bit prefix;
    string label;
    string later_text;
    string ready_text;
    later_text = "at once";
    if (late) later_text = "after a burst time";
    ready_text = "low";
    if (ready_in_reset) ready_text = "high";
    label = $sformatf("short mem reset %0.2f ns after an edge, %0d AR transfers before it, axi_arready %s in reset, later candidates %s",
                      phase_ns, transfers, ready_text, later_text);
    traffic::stream_extend(stream_length + 1024);
    stream_limit = stream_length;
    wait_stream_sent(stream_length, label);

    // READS HELD AT THE AR PORT
    count = (transfers == 0) ? 1 : 5;
    memory_hold_arready = 1;
    first = candidates.size();
    for (int i = 0; i < count; i++)
      traffic::add_offer(0, lone_candidate(8, bench::random_range(0, 31), bench::random_range(0, 15)));
    wait_offers_taken(label);
    base = bench::window_base(candidates[first].address);
    for (int unsigned cycles = 0; !(axi_arvalid && axi_araddr == base) && cycles < 4000; cycles++) @(posedge core_clk);
    wait_core_cycles(40);
    bench::check(axi_arvalid && axi_araddr == base, $sformatf("%s: the first read is not on offer at the AR port", label));

    // RESET
    if (transfers == 0) begin
      @(posedge mem_clk);
      #(phase_ns);
    end else begin
      requests = burst_requests;
      memory_hold_arready = 0;
      for (int unsigned edges = 0; burst_requests < requests + transfers && edges < 100; edges++) begin
        @(posedge mem_clk);
        #0.01;
      end
      #(phase_ns - 0.01);
    end
    memory_reset_arready = ready_in_reset;
    mem_rst_n = 0;
    memory_hold_arready = 0;
    for (int i = first; i < first + count; i++) begin
      if (candidates[i].windows_requested > 0) expect_lost(i);
    end
    if (transfers == 0) expect_lost(first);
    repeat (2) @(posedge mem_clk);
    #(phase_ns);

    // LATER CANDIDATES
    later = candidates.size();
    if (late) begin
      release_mem_reset(label, open_cycle);
      open_ns = $realtime;
      while ($realtime - open_ns < SHORT_RESET_LATER_NS) @(posedge core_clk);
    end
    for (int i = 0; i < 3; i++)
      traffic::add_offer(0, lone_candidate(8, bench::random_range(0, 31), bench::random_range(0, 15)));
    if (!late) begin
      release_mem_reset(label, open_cycle);
      wait_offers_taken(label);
      waiting = later;
      while (waiting < later + 3 && closing_candidates.exists(waiting)) waiting++;
      if (waiting < later + 3)
        bench::check(candidates[waiting].accept_cycle == open_cycle,
                     $sformatf("%s: the waiting candidate not taken in the first cycle that cand_ready was high", label));
    end
    wait_offers_taken(label);

    // OUTCOMES
    // A queued read that has had no AR by now was lost with the queue. The lost reads are the oldest.
    wait_core_cycles(1000);
    for (int i = first; i < first + count; i++) begin
      if (!candidates[i].finished && candidates[i].windows_requested == 0) expect_lost(i);
    end
    lost = 0;
    prefix = 1;
    for (int i = first; i < first + count; i++) begin
      if (candidates[i].result == RESULT_ERROR_DROP) begin
        if (i != first + lost) prefix = 0;
        lost++;
      end
    end
    bench::check(prefix, $sformatf("%s: a lost read is younger than one read after the reset", label));
    closing_lost = 0;
    for (int i = later; i < candidates.size(); i++) begin
      if (closing_candidates.exists(i) && !candidates[i].finished) begin
        expect_lost(i);
        closing_lost++;
      end
    end
    finish_phase(label, 4000.0, 1);
    check_error_address_in(first, candidates.size() - 1, label);
  endtask

  task automatic run_short_mem_resets();
    real phases [SHORT_RESET_PHASES];
    int unsigned lost;
    int unsigned closing_lost;
    int unsigned all_lost;
    int unsigned all_closing_lost;
    int unsigned accepts_before;
    int unsigned rounds;
    phases = '{0.10, 0.35, 0.60, 0.85, 1.10};
    memory_latency_ns = 250.0;
    match_ready_percent = 100;
    stream_rate = 16;
    all_lost = 0;
    all_closing_lost = 0;
    accepts_before = closing_accepts;
    rounds = 0;
    foreach (phases[i]) begin
      for (int variant = 0; variant < 4; variant++) begin
        case (variant)
          0: short_mem_reset_round(phases[i], 0, 0, 0, lost, closing_lost);
          1: short_mem_reset_round(phases[i], 0, 0, 1, lost, closing_lost);
          2: short_mem_reset_round(phases[i], 0, 1, 0, lost, closing_lost);
          default: short_mem_reset_round(phases[i], 1 + i % 2, i % 2, 0, lost, closing_lost);
        endcase
        all_lost += lost;
        all_closing_lost += closing_lost;
        rounds++;
      end
    end
    memory_reset_arready = 1;
    $display("RUN short_mem_resets: %0d resets of two mem_clk periods at %0d phases, %0d reads ended as read errors, three later candidates after each, %0d of them taken before the ports closed and %0d of those ended as read errors",
             rounds, SHORT_RESET_PHASES, all_lost, closing_accepts - accepts_before, all_closing_lost);
  endtask

  // RUN: CASES
  task automatic run_cases();
    int list;
    string line;
    string name;
    int cases_run;
    cases_run = 0;
    list = $fopen("tests/cases/list.txt", "r");
    if (list == 0) begin
      bench::fail("no cases: tests/cases/list.txt not found");
      return;
    end
    while ($fgets(line, list) > 0) begin
      name = "";
      for (int k = 0; k < line.len(); k++) begin
        if (line[k] != " " && line[k] != "\n" && line[k] != "\r" && line[k] != "\t") name = {name, line.substr(k, k)};
      end
      if (name.len() == 0 || name[0] == "#") continue;
      run_case(name);
      cases_run++;
    end
    $fclose(list);
    bench::check(cases_run > 0, "no cases: tests/cases/list.txt names none");
    $display("RUN cases: %0d cases", cases_run);
  endtask

  task automatic run_case(input string name);
    logic [31:0] sizes [0:15];
    logic [127:0] words [int];
    logic [303:0] lines [int];
    logic [191:0] entries [int];
    logic [47:0] errors [int];
    logic [95:0] case_matches [int];
    string folder;
    int file;
    counters_t case_counters;
    int golden_differences;
    int golden_matches [logic [95:0]];

    folder = {"tests/cases/", name, "/"};
    file = $fopen({folder, "sizes.hex"}, "r");
    if (file == 0) begin
      bench::fail($sformatf("case %s: sizes.hex not found", name));
      return;
    end
    $fclose(file);
    sizes = '{default: 0};
    $readmemh({folder, "sizes.hex"}, sizes);

    // FRESH CORE
    assert_core_reset();
    wait_core_cycles(4);
    core_rst_n = 1;
    wait_ports_open(name);
    set_stream_end(0);
    bench::clear_cache();
    expect_from_case = 1;
    windows_strict = 0;

    // CASE FILES
    if (sizes[0] > 0) $readmemh({folder, "stream.hex"}, words);
    if (sizes[1] > 0) $readmemh({folder, "cache.hex"}, lines);
    if (sizes[2] > 0) $readmemh({folder, "cand.hex"}, entries);
    if (sizes[3] > 0) $readmemh({folder, "expect.hex"}, case_matches);
    $readmemh({folder, "err.hex"}, errors);

    stream_bytes = new[16 * sizes[0]];
    stream_length = 16 * sizes[0];
    for (int i = 0; i < sizes[0]; i++) begin
      bench::check(words.exists(i), $sformatf("case %s: stream.hex shorter than %0d words", name, sizes[0]));
      for (int k = 0; k < 16; k++) stream_bytes[16 * i + k] = words[i][8*k +: 8];
    end
    bench::check(words.num() == sizes[0] && lines.num() == sizes[1] && entries.num() == sizes[2] &&
          case_matches.num() == sizes[3], $sformatf("case %s: file lengths differ from sizes.hex", name));
    foreach (lines[i]) cache_lines[longint'(lines[i][303:256]) >> 5] = lines[i][255:0];
    for (int i = 0; i < sizes[13]; i++) error_lines[longint'(errors[i]) >> 5] = 1;
    foreach (case_matches[i]) begin
      if (expected_matches.exists(case_matches[i])) expected_matches[case_matches[i]]++;
      else expected_matches[case_matches[i]] = 1;
      pending_matches++;
    end
    foreach (entries[i]) traffic::add_offer(entries[i][191:128], entries[i][127:0]);

    // STREAM AND CANDIDATES
    stream_rate = 16;
    stream_limit = stream_length;
    wait_stream_sent(stream_length, name);
    wait_offers_taken(name);
    if (sizes[4] != 0) set_stream_end(1);
    finish_phase({"case ", name}, 60000.0, 0);

    // COUNTERS
    read_counters(case_counters);
    expected.candidates = sizes[5];
    expected.emitted = sizes[6];
    expected.malformed = sizes[7];
    expected.age = sizes[8];
    expected.anchor = sizes[9];
    expected.error_drop = sizes[10];
    expected.error_trunc = sizes[11];
    expected.parks = sizes[12];
    checks++;
    if (case_counters != expected) begin
      bench::fail($sformatf("case %s: counters %s", name, traffic::counters_text(case_counters)));
      bench::fail($sformatf("case %s: expected %s", name, traffic::counters_text(expected)));
    end

    // BENCH MODEL AGAINST THE CASE
    golden_differences = 0;
    foreach (candidates[i]) begin
      if (candidates[i].result == RESULT_MATCH || candidates[i].result == RESULT_ERROR_TRUNC) begin
        if (golden_matches.exists(candidates[i].match_data)) golden_matches[candidates[i].match_data]++;
        else golden_matches[candidates[i].match_data] = 1;
      end
    end
    foreach (case_matches[i]) begin
      if (golden_matches.exists(case_matches[i]) && golden_matches[case_matches[i]] > 0) golden_matches[case_matches[i]]--;
      else golden_differences++;
    end
    foreach (golden_matches[key]) golden_differences += golden_matches[key];
    if (golden_differences > 0)
      bench::fail($sformatf("case %s: bench model and case expectations differ in %0d matches", name, golden_differences));
    expect_from_case = 0;
    windows_strict = 1;
    set_stream_end(0);
    $display("CASE %s: %0d candidates, %0d matches", name, sizes[2], sizes[3]);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", run_seed));
    bench::random_seed(run_seed ^ {32'h0, test_name.len()});
    expected = '{default: 0};
    limit_hits = '{0, 0, 0};
    power_up();
    case (test_name)
      "workload": run_workload();
      "fill": run_fill();
      "replay": run_replay();
      "stream": run_stream();
      "errors": run_errors();
      "stalls": run_stalls();
      "age": run_age();
      "reset_core": begin
        run_reset_core();
        run_reset_latency();
      end
      "reset_latency": run_reset_latency();
      "reset_mem": begin
        run_reset_mem();
        run_mem_reset_latency();
        run_mem_reset_cases();
        run_short_mem_resets();
      end
      "mem_reset_latency": run_mem_reset_latency();
      "mem_reset_cases": run_mem_reset_cases();
      "reset_reg": run_reset_reg();
      "regs": run_regs();
      "cases": begin
        run_latency();
        run_cases();
      end
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #400000.0;
    abort_run("watchdog: run still going after 400 us");
  end

endmodule
