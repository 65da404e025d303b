// AXI4 read slave that serves the cache image with a fixed latency.
`timescale 1ns/1ps

module mxe_tb_memory (
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         core_rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  import mxe_tb_pkg::*;

  typedef struct {
    int unsigned id;
    longint unsigned address;
    int unsigned beats;
    int unsigned sent;
    real ready_ns;
    longint unsigned order;
    longint unsigned window;
    bit final_burst;
  } burst_t;

  burst_t bursts [$];
  int unsigned outstanding [64];
  bit continuation [64];
  bit continuation_optional [64];
  longint unsigned continuation_address [64];
  longint unsigned continuation_window [64];
  int unsigned continuation_beats [64];
  longint unsigned burst_order = 0;
  int current = -1;
  int unsigned beat_wait = 0;

  int unsigned reset_low_edges = 0;
  int unsigned reset_high_edges = 0;
  bit reset_was_long = 0;
  int unsigned core_reset_stuck = 0;
  bit core_was_running = 0;

  bit previous_arvalid = 0;
  bit previous_arready = 0;
  logic [66:0] previous_ar = '0;
  bit previous_pin = 0;

  // FABRIC RESET
  // ARESETn clears RVALID at once. ARREADY may take any value in reset, and the fabric leaves reset
  // ready, so an AR that the master offers at the first edge after the pin rises is taken and answered.
  logic beat_valid;
  logic address_ready;

  assign axi_rvalid = beat_valid & mem_rst_n;
  assign axi_arready = mem_rst_n ? address_ready : memory_reset_arready;

  function automatic int unsigned total_outstanding();
    return bursts.size();
  endfunction

  // AR CHECKS
  function automatic void accept_request();
    longint unsigned address;
    int unsigned beats;
    int unsigned id;
    longint unsigned end_address;
    longint unsigned window;
    bit final_burst;
    burst_t burst;
    address = axi_araddr;
    beats = axi_arlen + 1;
    id = axi_arid;
    end_address = address + 32 * beats;
    burst_requests++;

    bench::check(axi_arsize == 3'b101, $sformatf("ARSIZE %0d, expected 5 (32 bytes)", axi_arsize));
    bench::check(axi_arburst == 2'b01, $sformatf("ARBURST %0d, expected INCR", axi_arburst));
    bench::check(address[4:0] == 0, $sformatf("ARADDR %h not 32-byte aligned", address));
    bench::check(beats <= 8, $sformatf("ARLEN %0d longer than a window", axi_arlen));
    bench::check(end_address <= ADDRESS_END, $sformatf("burst at %h of %0d beats runs past 2^48", address, beats));
    bench::check((address >> 12) == ((end_address - 1) >> 12),
          $sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, beats));
    bench::check(total_outstanding() < 32, $sformatf("burst %0d issued with %0d bursts outstanding", id, total_outstanding()));

    // After a core reset the second burst of a split window may or may not follow.
    if (continuation_optional[id]) begin
      continuation_optional[id] = 0;
      if (address == continuation_address[id] && beats == continuation_beats[id]) continuation[id] = 1;
    end
    window = address;
    final_burst = 1;
    if (continuation[id]) begin
      window = continuation_window[id];
      bench::check(address == continuation_address[id] && beats == continuation_beats[id],
            $sformatf("second burst of split window on ID %0d at %h/%0d, expected %h/%0d", id, address, beats,
                      continuation_address[id], continuation_beats[id]));
      continuation[id] = 0;
    end else begin
      bench::check(outstanding[id] == 0, $sformatf("ARID %0d reused while %0d bursts outstanding", id, outstanding[id]));
      if (beats < 8) begin
        bench::check(end_address[11:0] == 0,
              $sformatf("short burst at %h of %0d beats does not end at a 4 KB boundary", address, beats));
        continuation[id] = 1;
        continuation_address[id] = end_address;
        continuation_beats[id] = 8 - beats;
        continuation_window[id] = address;
        final_burst = 0;
        split_windows++;
      end
      window_requests++;
      window_arid[address] = id;
      if (expected_windows.exists(address) && expected_windows[address] > 0) begin
        expected_windows[address]--;
      end else if (optional_windows.exists(address) && optional_windows[address] > 0) begin
        optional_windows[address]--;
      end else if (windows_strict) begin
        bench::fail($sformatf("window read at %h on ID %0d that no candidate needs", address, id));
      end
      bench::window_requested(address);
    end

    outstanding[id]++;
    burst.id = id;
    burst.address = address;
    burst.beats = beats;
    burst.sent = 0;
    burst.ready_ns = $realtime + memory_latency_ns + real'(bench::random_range(0, memory_extra_latency_ns));
    burst.order = burst_order++;
    burst.window = window;
    burst.final_burst = final_burst;
    bursts.push_back(burst);
    if (bursts.size() > max_outstanding) max_outstanding = bursts.size();
  endfunction

  // R BEAT CHOICE
  function automatic int choose_burst();
    int choice;
    int eligible [$];
    bit seen [64];
    if (beat_script.size() > 0) begin
      for (int k = 0; k < bursts.size(); k++) begin
        if (bursts[k].window == beat_script[0] && bursts[k].ready_ns <= $realtime) begin
          void'(beat_script.pop_front());
          return k;
        end
      end
      return -1;
    end
    if (current >= 0 && !memory_interleave) return current;
    for (int k = 0; k < bursts.size(); k++) begin
      if (!seen[bursts[k].id]) begin
        seen[bursts[k].id] = 1;
        if (bursts[k].ready_ns <= $realtime && !held_windows.exists(bursts[k].window)) eligible.push_back(k);
      end
    end
    if (eligible.size() == 0) return -1;
    if (!memory_interleave) return eligible[0];
    choice = eligible[bench::random_range(0, eligible.size() - 1)];
    if (choice != eligible[0]) out_of_order_beats++;
    return choice;
  endfunction

  function automatic void present_beat(int index);
    longint unsigned beat_address;
    beat_address = bursts[index].address + 32 * bursts[index].sent;
    beat_valid <= 1;
    axi_rid <= 6'(bursts[index].id);
    axi_rdata <= bench::cache_line(beat_address >> 5);
    axi_rresp <= error_lines.exists(beat_address >> 5) ? 2'b10 : 2'b00;
    axi_rlast <= (bursts[index].sent + 1 == bursts[index].beats);
  endfunction

  initial begin
    address_ready = 0;
    beat_valid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
  end

  always @(posedge mem_clk) begin
    int index;

    // RESET WINDOW
    if (!mem_rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges >= 4) reset_was_long = 1;
    end else begin
      reset_high_edges++;
      reset_low_edges = 0;
    end
    if ((!mem_rst_n && reset_low_edges >= 4) || (mem_rst_n && reset_high_edges <= 2 && reset_was_long))
      bench::check(!axi_rready, "axi_rready high while the mem_clk logic is in reset");
    if (mem_rst_n && reset_high_edges > 2) reset_was_long = 0;

    // ARVALID AROUND A MEM RESET
    // ARVALID is low at every edge with ARESETn low, and it can rise only at an edge with ARESETn high,
    // so it is also low at the first edge after the pin rises.
    if (!mem_rst_n) bench::check(!axi_arvalid, $sformatf("axi_arvalid high at a mem_clk edge at which mem_rst_n is low (ARID %0d, address %h)",
                                                         axi_arid, axi_araddr));
    else if (!previous_pin) bench::check(!axi_arvalid, $sformatf("axi_arvalid high at the first mem_clk edge after mem_rst_n rose (ARID %0d, address %h)",
                                                                 axi_arid, axi_araddr));
    previous_pin = mem_rst_n;

    // AR STABILITY
    if (mem_rst_n && reset_high_edges > 1 && previous_arvalid && !previous_arready) begin
      bench::check(axi_arvalid, "axi_arvalid dropped before axi_arready");
      bench::check({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} == previous_ar || !axi_arvalid,
            "AR payload changed while waiting for axi_arready");
    end
    previous_arvalid = axi_arvalid;
    previous_arready = axi_arready;
    previous_ar = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

    if (!mem_rst_n) begin
      bench::check(!(axi_rvalid && axi_rready), "R transfer while ARESETn is low");

      // The fabric shares ARESETn, so every read in flight is dropped.
      bursts.delete();
      held_windows.delete();
      beat_script.delete();
      for (int k = 0; k < 64; k++) begin
        outstanding[k] = 0;
        continuation[k] = 0;
        continuation_optional[k] = 0;
      end
      current = -1;
      beat_wait = 0;
      address_ready <= 1;
      beat_valid <= 0;
      axi_rlast <= 0;
    end else begin
      if (!core_rst_n && core_was_running && bursts.size() > 0) core_resets_with_reads++;
      core_was_running = core_rst_n;
      if (!core_rst_n) begin
        for (int k = 0; k < 64; k++) begin
          if (continuation[k]) continuation_optional[k] = 1;
          continuation[k] = 0;
        end
      end

      // AR HANDSHAKE
      if (axi_arvalid && axi_arready) accept_request();

      // R HANDSHAKE
      if (axi_rvalid && axi_rready) begin
        index = -1;
        for (int k = 0; k < bursts.size(); k++) begin
          if (bursts[k].id == axi_rid) begin
            index = k;
            break;
          end
        end
        if (index >= 0) begin
          if (axi_rresp != 0) error_beats_sent++;
          bursts[index].sent++;
          if (bursts[index].sent == bursts[index].beats) begin
            if (bursts[index].final_burst) bench::window_returned(bursts[index].window);
            outstanding[bursts[index].id]--;
            bursts.delete(index);
            current = -1;
          end else if (!memory_interleave) begin
            current = index;
          end
        end
      end

      // R STUCK DURING CORE RESET
      if (!core_rst_n && axi_rvalid && !axi_rready) core_reset_stuck++;
      else core_reset_stuck = 0;
      if (core_reset_stuck == 64) bench::fail("axi_rready low for 64 mem_clk cycles while the core is in reset");

      // NEXT BEAT
      if (!(axi_rvalid && !axi_rready)) begin
        index = -1;
        if (beat_wait > 0) beat_wait--;
        else if (!memory_pause && !bench::random_percent(memory_gap_percent)) index = choose_burst();
        if (index >= 0) begin
          present_beat(index);
          beat_wait = memory_beat_gap;
        end else begin
          beat_valid <= 0;
          axi_rlast <= 0;
        end
      end

      // AXI MASTER HELD
      if ((axi_arvalid && !axi_arready) || bursts.size() >= 32) begin
        queue_blocked_ns = $realtime;
        queue_blocked_split = 0;
        for (int k = 0; k < 64; k++) begin
          if (continuation[k]) queue_blocked_split = 1;
        end
      end

      address_ready <= !memory_hold_arready && !bench::random_percent(memory_arready_stall_percent);
    end
    outstanding_bursts = bursts.size();
  end

endmodule
