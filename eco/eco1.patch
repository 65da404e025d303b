diff --git a/rtl/mxe_anchor_check.sv b/rtl/mxe_anchor_check.sv
index e4556a2..84d8361 100644
--- a/rtl/mxe_anchor_check.sv
+++ b/rtl/mxe_anchor_check.sv
@@ -2,7 +2,6 @@
 module mxe_anchor_check (
   input  logic         clk,
   input  logic         rst,
-  input  logic         mem_lost,
 
   // BEAT WRITES
   input  logic         beat_valid,
@@ -48,7 +47,7 @@ module mxe_anchor_check (
   localparam int LANES = 4;
 
   logic reset;
-  logic clear;                          // core reset or lost slots at a mem reset
+  logic clear;                          // core reset only: a mem reset keeps every lane
 
   // LANES
   logic [5:0]  lane_slot [LANES];
@@ -90,7 +89,7 @@ module mxe_anchor_check (
     reset <= rst;
   end
 
-  assign clear = reset | mem_lost;
+  assign clear = reset;
 
   // LOOKUP AND RELEASE
   // The lookup is made four cycles after the engine start, and it frees the
diff --git a/rtl/tawny_mxe.sv b/rtl/tawny_mxe.sv
index dd62f62..f6dd3cd 100644
--- a/rtl/tawny_mxe.sv
+++ b/rtl/tawny_mxe.sv
@@ -450,7 +450,6 @@ module tawny_mxe #(
   mxe_anchor_check u_anchor (
     .clk               (core_clk),
     .rst               (core_rst),
-    .mem_lost          (mem_lost),
     .beat_valid        (staging_write_valid),
     .beat_slot         (staging_write_address[7:2]),
     .beat_line         ({staging_write_address[1:0], staging_write_bank}),
diff --git a/tb/mxe_tb_memory.sv b/tb/mxe_tb_memory.sv
index 565a859..e20857f 100644
--- a/tb/mxe_tb_memory.sv
+++ b/tb/mxe_tb_memory.sv
@@ -53,6 +53,15 @@ module mxe_tb_memory (
   bit previous_arready = 0;
   logic [66:0] previous_ar = '0;
 
+  // FABRIC RESET
+  // ARESETn clears the fabric's valid and ready flops at once, so no beat or AR moves in the edges
+  // before the block's own synchroniser closes its side.
+  logic beat_valid;
+  logic address_ready;
+
+  assign axi_rvalid = beat_valid & mem_rst_n;
+  assign axi_arready = address_ready & mem_rst_n;
+
   function automatic int unsigned total_outstanding();
     return bursts.size();
   endfunction
@@ -162,7 +171,7 @@ module mxe_tb_memory (
   function automatic void present_beat(int index);
     longint unsigned beat_address;
     beat_address = bursts[index].address + 32 * bursts[index].sent;
-    axi_rvalid <= 1;
+    beat_valid <= 1;
     axi_rid <= 6'(bursts[index].id);
     axi_rdata <= bench::cache_line(beat_address >> 5);
     axi_rresp <= error_lines.exists(beat_address >> 5) ? 2'b10 : 2'b00;
@@ -170,8 +179,8 @@ module mxe_tb_memory (
   endfunction
 
   initial begin
-    axi_arready = 0;
-    axi_rvalid = 0;
+    address_ready = 0;
+    beat_valid = 0;
     axi_rid = 0;
     axi_rdata = 0;
     axi_rresp = 0;
@@ -207,6 +216,9 @@ module mxe_tb_memory (
     previous_ar = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
 
     if (!mem_rst_n) begin
+      bench::check(!(axi_arvalid && axi_arready), "AR transfer while ARESETn is low");
+      bench::check(!(axi_rvalid && axi_rready), "R transfer while ARESETn is low");
+
       // The fabric shares ARESETn, so every read in flight is dropped.
       bursts.delete();
       held_windows.delete();
@@ -217,8 +229,8 @@ module mxe_tb_memory (
         continuation_optional[k] = 0;
       end
       current = -1;
-      axi_arready <= !memory_hold_arready;
-      axi_rvalid <= 0;
+      address_ready <= 0;
+      beat_valid <= 0;
       axi_rlast <= 0;
     end else begin
       if (!core_rst_n && core_was_running && bursts.size() > 0) core_resets_with_reads++;
@@ -267,7 +279,7 @@ module mxe_tb_memory (
         if (!memory_pause && !bench::random_percent(memory_gap_percent)) index = choose_burst();
         if (index >= 0) present_beat(index);
         else begin
-          axi_rvalid <= 0;
+          beat_valid <= 0;
           axi_rlast <= 0;
         end
       end
@@ -281,9 +293,16 @@ module mxe_tb_memory (
         end
       end
 
-      axi_arready <= !memory_hold_arready && !bench::random_percent(memory_arready_stall_percent);
+      address_ready <= !memory_hold_arready && !bench::random_percent(memory_arready_stall_percent);
     end
     outstanding_bursts = bursts.size();
   end
 
+  // ARVALID AROUND A MEM RESET
+  // From edge 4 of a mem reset until a mem_clk edge with ARESETn high, the master may not raise ARVALID.
+  always @(posedge axi_arvalid) begin
+    checks++;
+    if (reset_low_edges >= 4) bench::fail("axi_arvalid rose in a mem reset or before a mem_clk edge with ARESETn high");
+  end
+
 endmodule
diff --git a/tb/tawny_mxe_tb.sv b/tb/tawny_mxe_tb.sv
index 0cf0145..0f1e5ce 100644
--- a/tb/tawny_mxe_tb.sv
+++ b/tb/tawny_mxe_tb.sv
@@ -1252,6 +1252,7 @@ module tawny_mxe_tb;
     int unsigned reuse_slots;
     int unsigned held_groups;
     real held_worst;
+    real held_replay_worst;
     int first;
     real latency;
     plan = traffic::plan_default(160, 512, 96);
@@ -1372,10 +1373,10 @@ module tawny_mxe_tb;
                  $sformatf("slot reuse: Z took Y's slot in %0d of %0d groups", reuse_slots, reuse_groups));
     $display("PHASE slot reuse: %0d groups, Z read into Y's slot in %0d", reuse_groups, reuse_slots);
 
-    held_lane_groups(held_groups, held_worst);
+    held_lane_groups(held_groups, held_worst, held_replay_worst);
     finish_phase("held lanes", 20000.0, 1);
-    $display("PHASE held lanes: %0d groups, Y sent at most %0.2f core cycles after its last R beat, bound %0.2f",
-             held_groups, held_worst, latency_bound_ns() / core_period_ns);
+    $display("PHASE held lanes: %0d groups, Y sent at most %0.2f core cycles after its last R beat, as a replay in lane 2 at most %0.2f, bound %0.2f",
+             held_groups, held_worst, held_replay_worst, latency_bound_ns() / core_period_ns);
 
     // LANES AFTER THE GROUPS
     // A lone candidate with a 48-byte anchor meets the latency bound only if a lane compares it.
@@ -1577,17 +1578,23 @@ module tawny_mxe_tb;
   // into line 2. The stream stops at the end of the word that holds Y's unequal byte, which lies in
   // the first two stream words of line 2, so the third is not yet written when the window arrives.
   // In lane 2, Y's unequal byte lies in line 7, past an anchor of up to 191 bytes.
-  task automatic held_lane_groups(output int unsigned groups, output real worst);
+  // In the last groups Y is a replay in lane 2. Its anchor runs past the first window and its match
+  // ends in line 7 of the second, so the bound counts from the second window's last beat. A replay is
+  // compared from line 0 and trails its beats, so line 7 waits in the lane's mask instead of going
+  // straight to the prepare step.
+  task automatic held_lane_groups(output int unsigned groups, output real worst, output real replay_worst);
     longint unsigned count;
     longint unsigned base;
     longint unsigned offset;
     longint unsigned address;
     longint unsigned forward;
     longint unsigned unequal;
+    longint unsigned second;
     longint unsigned holders [2];
     longint unsigned holder_offset;
     longint unsigned holder_address;
     int unsigned lane;
+    bit replay;
     int unsigned shift;
     int unsigned backward;
     int unsigned anchor;
@@ -1599,8 +1606,11 @@ module tawny_mxe_tb;
     stream_rate = 16;
     groups = 0;
     worst = 0.0;
-    for (lane = 1; lane <= 2; lane++) begin
-      for (int unsigned delay = 0; delay < 32; delay++) begin
+    replay_worst = 0.0;
+    for (int unsigned pass = 0; pass < 3; pass++) begin
+      lane = (pass == 0) ? 1 : 2;
+      replay = (pass == 2);
+      for (int unsigned delay = 0; delay < (replay ? 8 : 32); delay++) begin
         count = (accepted_count + 1024) & ~64'd15;
         traffic::stream_extend(count + 1024);
 
@@ -1614,6 +1624,13 @@ module tawny_mxe_tb;
           forward = unequal - address;
           backward = bench::random_range(0, address);
           traffic::shape_stream(offset, address, backward, forward);
+        end else if (replay) begin
+          address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
+          unequal = bench::random_range(224, 255);
+          forward = bench::next_window(bench::window_base(address)) + unequal - address;
+          offset = count - 768 + bench::random_range(0, 15);
+          backward = bench::random_range(0, 16);
+          traffic::shape_cache(offset, address, backward, forward);
         end else begin
           address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(2, 50) + bench::random_range(0, 31);
           unequal = bench::random_range(224, 255);
@@ -1645,7 +1662,9 @@ module tawny_mxe_tb;
           held_windows[holders[i]] = 1;
           beat_script.push_back(holders[i]);
         end
+        second = bench::next_window(bench::window_base(address));
         held_windows[bench::window_base(address)] = 1;
+        if (replay) held_windows[second] = 1;
         memory_pause = 0;
 
         // Y's beats only once the holders' context reads are done, because the comparator loads one
@@ -1655,6 +1674,16 @@ module tawny_mxe_tb;
         wait_core_cycles(30 + delay);
         repeat (8) beat_script.push_back(bench::window_base(address));
 
+        // Second window of a replay, late enough that the memory latency does not set its phase
+        if (replay) begin
+          for (int unsigned cycles = 0; candidates[target].windows_requested < 2 && cycles < 2000; cycles++)
+            @(posedge core_clk);
+          if (candidates[target].windows_requested < 2)
+            bench::fail($sformatf("held lanes: replay of group %0d did not ask for its second window", groups));
+          wait_core_cycles(30 + delay);
+          repeat (8) beat_script.push_back(second);
+        end
+
         for (int unsigned cycles = 0; !candidates[target].finished && cycles < 2000; cycles++)
           @(posedge core_clk);
         if (!candidates[target].finished) begin
@@ -1662,10 +1691,11 @@ module tawny_mxe_tb;
         end else begin
           latency_ns = match_rise_ns - last_beat_ns;
           taken = latency_ns / core_period_ns;
-          if (taken > worst) worst = taken;
+          if (!replay && taken > worst) worst = taken;
+          if (replay && taken > replay_worst) replay_worst = taken;
           bench::check(latency_ns <= latency_bound_ns() + 0.001,
-                       $sformatf("held lanes: Y in lane %0d, unequal at window byte %0d, delay %0d, sent %0.3f ns after its last beat, bound %0.3f ns",
-                                 lane, unequal, delay, latency_ns, latency_bound_ns()));
+                       $sformatf("held lanes: Y in lane %0d%s, unequal at window byte %0d, delay %0d, sent %0.3f ns after its last beat, bound %0.3f ns",
+                                 lane, replay ? " as a replay" : "", unequal, delay, latency_ns, latency_bound_ns()));
         end
 
         // HOLDERS LET GO
@@ -2456,6 +2486,561 @@ module tawny_mxe_tb;
              rounds, worst[0], worst[1]);
   endtask
 
+  // RUN: MEM_RESET_LATENCY
+  // The mem reset pin falls half a mem_clk period after each of the 14 edges from a lone window's
+  // first R beat on, and once 0.40 ns after its last beat. A window whose last beat has not come is
+  // lost. One whose last beat came at least the crossing bound (4 core cycles and one mem_clk period)
+  // before the pin is written into staging before the core can see the reset, so it has landed. In
+  // between, the beat may still be in the crossing and either outcome is allowed.
+  localparam int unsigned RESET_POINTS = 14;
+  localparam real RESET_AFTER_LAST_NS = 0.40;
+
+  int watched_id = -1;
+  int unsigned watched_beats = 0;
+  real watched_first_ns = 0.0;
+  real watched_last_ns = 0.0;
+  int watched_candidate = -1;
+  real watched_match_ns = -1.0;
+
+  always @(posedge mem_clk) begin
+    if (mem_rst_n && watched_id >= 0 && axi_rvalid && axi_rready && axi_rid == 6'(watched_id)) begin
+      if (watched_beats == 0) watched_first_ns = $realtime;
+      watched_beats++;
+      if (axi_rlast) watched_last_ns = $realtime;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (watched_candidate >= 0 && watched_match_ns < 0.0 && candidates[watched_candidate].finished)
+      watched_match_ns = match_rise_ns;
+  end
+
+  function automatic real crossing_bound_ns();
+    return real'(CROSSING_CORE_CYCLES) * core_period_ns + real'(CROSSING_MEM_CYCLES) * MEM_PERIOD_NS;
+  endfunction
+
+  // A lone candidate placed as in the latency run, with every byte it compares already in the stream
+  function automatic logic [127:0] lone_candidate(input int unsigned anchor_length, input int unsigned alignment,
+                                                  input int unsigned residue);
+    longint unsigned address;
+    longint unsigned room;
+    longint unsigned forward;
+    longint unsigned offset;
+    int unsigned anchor;
+    address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + alignment;
+    room = bench::window_base(address) + WINDOW_BYTES - address - 1;
+    anchor = (anchor_length > room) ? room : anchor_length;
+    forward = (anchor == room) ? room : bench::random_range(anchor, anchor + 16);
+    if (forward > room) forward = room;
+    offset = stream_length - 1024 + residue;
+    traffic::shape_cache(offset, address, bench::random_range(0, 16), forward);
+    return bench::candidate_data(offset, address, anchor);
+  endfunction
+
+  task automatic wait_window_id(input longint unsigned base, input string label, output int id);
+    for (int unsigned edges = 0; !window_arid.exists(base) && edges < 4000; edges++) @(posedge mem_clk);
+    if (!window_arid.exists(base)) abort_run($sformatf("%s: window at %h never read", label, base));
+    id = window_arid[base];
+  endtask
+
+  task automatic fall_mem_reset();
+    @(posedge mem_clk);
+    #0.4;
+    mem_rst_n = 0;
+  endtask
+
+  task automatic hold_mem_reset();
+    repeat (6) @(posedge mem_clk);
+    #0.3;
+  endtask
+
+  // The offers queued before the release are driven from the first core cycle after it. They must
+  // wait with ready low, and the candidate goes through at the first edge that samples cand_ready high.
+  task automatic release_mem_reset(input string label, output longint unsigned open_cycle);
+    int unsigned cycles;
+    mem_rst_n = 1;
+    @(posedge core_clk);
+    #0.1;
+    bench::check(!cand_ready && !strm_ready, $sformatf("%s: a core port open in the first cycle after the mem reset", label));
+    for (cycles = 0; !cand_ready && cycles < 4000; cycles++) begin
+      @(posedge core_clk);
+      #0.1;
+    end
+    if (!cand_ready) abort_run($sformatf("%s: cand_ready never rose after the mem reset", label));
+    open_cycle = core_cycle + 1;
+  endtask
+
+  task automatic mem_reset_round(input int unsigned anchor_length, input int unsigned alignment, input int point,
+                                 input int unsigned round, output bit landed, output real cycles,
+                                 output real next_cycles, output bit reused);
+    logic [127:0] data;
+    longint unsigned base;
+    longint unsigned next_base;
+    longint unsigned error_address;
+    longint unsigned open_cycle;
+    int index;
+    int next;
+    int round_id;
+    int next_id;
+    int unsigned needed;
+    int unsigned beats;
+    real pin_ns;
+    real last_ns;
+    string label;
+    string place;
+    string rule;
+    string again;
+
+    place = (point >= 0) ? $sformatf("%0d cycles after the first beat", point) :
+                           $sformatf("%0.2f ns after the last beat", RESET_AFTER_LAST_NS);
+    label = $sformatf("mem reset, anchor %0d, pin %s", anchor_length, place);
+    traffic::stream_extend(stream_length + 256);
+    stream_limit = stream_length;
+    wait_stream_sent(stream_length, label);
+
+    // ROUND CANDIDATE
+    data = lone_candidate(anchor_length, alignment, round % 16);
+    base = bench::window_base(data[111:64]);
+    index = candidates.size();
+    traffic::add_offer(0, data);
+    wait_offers_taken(label);
+    wait_window_id(base, label, round_id);
+    watched_beats = 0;
+    watched_id = round_id;
+    watched_match_ns = -1.0;
+    watched_candidate = index;
+
+    // PIN
+    // Polled just after each mem_clk edge, so that the beat of that edge is counted.
+    needed = (point >= 0) ? 1 : 8;
+    for (int unsigned edges = 0; watched_beats < needed && edges < 4000; edges++) begin
+      @(posedge mem_clk);
+      #0.1;
+    end
+    if (watched_beats < needed) abort_run($sformatf("%s: %0d beats of %0d returned", label, watched_beats, needed));
+    if (point >= 0) pin_ns = watched_first_ns + real'(point) * MEM_PERIOD_NS + MEM_PERIOD_NS / 2.0;
+    else pin_ns = watched_last_ns + RESET_AFTER_LAST_NS;
+    #(pin_ns - $realtime);
+    mem_rst_n = 0;
+    beats = watched_beats;
+    last_ns = watched_last_ns;
+    hold_mem_reset();
+    watched_id = -1;
+
+    // NEXT CANDIDATE
+    next = candidates.size();
+    data = lone_candidate(anchor_length, alignment, (round + 7) % 16);
+    next_base = bench::window_base(data[111:64]);
+    traffic::add_offer(0, data);
+    release_mem_reset(label, open_cycle);
+    wait_offers_taken(label);
+    bench::check(candidates.size() == next + 1 && candidates[next].accept_cycle == open_cycle,
+                 $sformatf("%s: next candidate not taken in the first cycle that cand_ready was high", label));
+    wait_window_id(next_base, label, next_id);
+    reused = (next_id == round_id);
+    for (int unsigned waited = 0; !candidates[next].finished && waited < 4000; waited++) @(posedge core_clk);
+    next_cycles = 0.0;
+    if (!candidates[next].finished) begin
+      bench::fail($sformatf("%s: next candidate not sent after 4000 core cycles", label));
+    end else begin
+      next_cycles = (match_rise_ns - last_beat_ns) / core_period_ns;
+      bench::check(match_rise_ns - last_beat_ns <= latency_bound_ns() + 0.001,
+                   $sformatf("%s: next candidate sent %0.3f ns after its last beat, bound %0.3f ns", label,
+                             match_rise_ns - last_beat_ns, latency_bound_ns()));
+    end
+    wait_core_cycles(20);
+
+    // OUTCOME
+    watched_candidate = -1;
+    landed = candidates[index].finished;
+    if (beats < 8) rule = "lost";
+    else if (pin_ns - last_ns >= crossing_bound_ns()) rule = "landed";
+    else rule = "free";
+    bench::check(rule != "lost" || !landed,
+                 $sformatf("%s: match sent although only %0d beats came before the pin", label, beats));
+    bench::check(rule != "landed" || landed,
+                 $sformatf("%s: no match although the last beat came %0.3f ns before the pin", label, pin_ns - last_ns));
+    cycles = 0.0;
+    if (landed) begin
+      cycles = (watched_match_ns - last_ns) / core_period_ns;
+      bench::check(watched_match_ns - last_ns <= latency_bound_ns() + 0.001,
+                   $sformatf("%s: match_valid %0.3f ns after the last beat, bound %0.3f ns", label,
+                             watched_match_ns - last_ns, latency_bound_ns()));
+    end else begin
+      expect_lost(index);
+      read_error_address(error_address);
+      bench::check(error_address == base, $sformatf("%s: ERR_ADDR %h, expected the lost window %h", label,
+                                                    error_address, base));
+    end
+    check_counters(label);
+    again = reused ? " again" : "";
+    if (landed)
+      $display("ROUND anchor %0d, pin %s: landed (%s), %0.2f core cycles; next candidate on ARID %0d%s, %0.2f core cycles",
+               anchor_length, place, rule, cycles, next_id, again, next_cycles);
+    else
+      $display("ROUND anchor %0d, pin %s: read error (%s) after %0d beats; next candidate on ARID %0d%s, %0.2f core cycles",
+               anchor_length, place, rule, beats, next_id, again, next_cycles);
+  endtask
+
+  task automatic run_mem_reset_latency();
+    int unsigned anchors [6];
+    int unsigned alignments [6];
+    int unsigned rounds;
+    int unsigned landings;
+    int unsigned errors;
+    int unsigned reuses;
+    int unsigned all_landings;
+    int unsigned all_errors;
+    real worst;
+    real next_worst;
+    real all_worst;
+    real all_next_worst;
+    real cycles;
+    real next_cycles;
+    bit landed;
+    bit reused;
+    anchors = '{1, 16, 17, 48, 96, 191};
+    alignments = '{5, 16, 31, 0, 12, 0};
+    memory_latency_ns = 40.0;
+    match_ready_percent = 100;
+    stream_rate = 16;
+    traffic::stream_extend(2048);
+    stream_limit = stream_length;
+    wait_stream_sent(stream_length, "mem reset latency");
+    rounds = 0;
+    all_landings = 0;
+    all_errors = 0;
+    all_worst = 0.0;
+    all_next_worst = 0.0;
+    foreach (anchors[i]) begin
+      landings = 0;
+      errors = 0;
+      reuses = 0;
+      worst = 0.0;
+      next_worst = 0.0;
+      for (int point = 0; point <= RESET_POINTS; point++) begin
+        mem_reset_round(anchors[i], alignments[i], (point < RESET_POINTS) ? point : -1, rounds, landed, cycles,
+                        next_cycles, reused);
+        rounds++;
+        if (landed) landings++;
+        else errors++;
+        if (reused) reuses++;
+        if (cycles > worst) worst = cycles;
+        if (next_cycles > next_worst) next_worst = next_cycles;
+      end
+      finish_phase($sformatf("mem reset latency, anchor %0d", anchors[i]), 10000.0, 1);
+      bench::check(reuses > 0, $sformatf("mem reset latency, anchor %0d: no next candidate took the reset window's ARID",
+                                         anchors[i]));
+      $display("LATENCY mem reset, anchor %0d alignment %0d, %0d pin points: %0d landed, %0d read errors, worst %0.2f core cycles, next candidates worst %0.2f on the same ARID %0d times, bound %0.2f",
+               anchors[i], alignments[i], RESET_POINTS + 1, landings, errors, worst, next_worst, reuses,
+               latency_bound_ns() / core_period_ns);
+      all_landings += landings;
+      all_errors += errors;
+      if (worst > all_worst) all_worst = worst;
+      if (next_worst > all_next_worst) all_next_worst = next_worst;
+    end
+    memory_latency_ns = 250.0;
+    $display("RUN mem_reset_latency: %0d rounds, %0d landed and %0d read errors, worst %0.2f core cycles from the last R beat to match_valid, %0.2f for the candidate after each reset, bound %0.2f",
+             rounds, all_landings, all_errors, all_worst, all_next_worst, latency_bound_ns() / core_period_ns);
+  endtask
+
+  // RUN: MEM_RESET_CASES
+  task automatic check_error_address_in(input int first, input int last, input string label);
+    longint unsigned error_address;
+    bit known;
+    read_error_address(error_address);
+    known = 0;
+    for (int i = first; i <= last; i++) begin
+      if ((candidates[i].result == RESULT_ERROR_DROP || candidates[i].result == RESULT_ERROR_TRUNC) &&
+          candidates[i].error_base == error_address) known = 1;
+    end
+    bench::check(known, $sformatf("%s: ERR_ADDR %h is not the base of a window lost at the mem reset", label,
+                                  error_address));
+  endtask
+
+  // A match parks and its next window is either outstanding in the memory or held at the AR port.
+  // A candidate and a stream word are offered from the first cycle after the reset.
+  task automatic parked_lost_case(input bit at_port, input string label);
+    longint unsigned address;
+    longint unsigned offset;
+    longint unsigned window_end;
+    longint unsigned error_address;
+    longint unsigned open_cycle;
+    longint unsigned count;
+    int unsigned backward;
+    int index;
+    traffic::stream_extend(stream_length + 1024);
+    stream_limit = stream_length;
+    wait_stream_sent(stream_length, label);
+    address = traffic::take_region(2048) + 4096 + 32 * bench::random_range(2, 100) + bench::random_range(0, 31);
+    offset = stream_length - 1024 + bench::random_range(0, 15);
+    window_end = bench::window_base(address) + WINDOW_BYTES - address;
+    backward = bench::random_range(0, 16);
+    traffic::shape_cache(offset, address, backward, window_end + bench::random_range(20, 200));
+    if (!at_port) held_windows[bench::window_of(address, 1)] = 1;
+    index = candidates.size();
+    traffic::add_offer(0, bench::candidate_data(offset, address, 8));
+    wait_offers_taken(label);
+    if (at_port) begin
+      for (int unsigned cycles = 0; candidates[index].windows_requested == 0 && cycles < 4000; cycles++)
+        @(posedge core_clk);
+      memory_hold_arready = 1;
+      for (int unsigned cycles = 0; !(axi_arvalid && axi_araddr == bench::window_of(address, 1)) && cycles < 4000; cycles++)
+        @(posedge core_clk);
+      bench::check(axi_arvalid && axi_araddr == bench::window_of(address, 1),
+                   $sformatf("%s: the replay's read never reached the AR port", label));
+    end else begin
+      for (int unsigned cycles = 0; candidates[index].windows_requested < 2 && cycles < 4000; cycles++)
+        @(posedge core_clk);
+    end
+    wait_core_cycles(100);
+    bench::check(!candidates[index].finished && candidates[index].windows_returned == 1,
+                 $sformatf("%s: the match did not park before the mem reset", label));
+
+    // RESET
+    fall_mem_reset();
+    hold_mem_reset();
+    memory_hold_arready = 0;
+    expect_window_lost(index, 1);
+    if (at_port) expected_windows[bench::window_of(address, 1)]--;
+    traffic::add_offer(0, lone_candidate(8, bench::random_range(0, 31), bench::random_range(0, 15)));
+    count = stream_length;
+    traffic::stream_extend(stream_length + 256);
+    stream_limit = stream_length;
+    release_mem_reset(label, open_cycle);
+    wait_offers_taken(label);
+    bench::check(candidates[index + 1].accept_cycle == open_cycle,
+                 $sformatf("%s: candidate not taken in the first cycle that cand_ready was high", label));
+    wait_stream_sent(stream_length, label);
+    finish_phase(label, 20000.0, 1);
+    bench::check(candidates[index].result == RESULT_ERROR_TRUNC &&
+                 candidates[index].match_data[95:80] == backward + window_end,
+                 $sformatf("%s: the plan did not send length %0d with ERR_TRUNC", label, backward + window_end));
+    read_error_address(error_address);
+    bench::check(error_address == bench::window_of(address, 1),
+                 $sformatf("%s: ERR_ADDR %h, expected the replay's window %h", label, error_address,
+                           bench::window_of(address, 1)));
+    $display("PHASE %s: match sent with length %0d as parked, stream words from %0d accepted after the reset",
+             label, candidates[index].match_data[95:80], count);
+  endtask
+
+  // ARREADY is held low until the candidate port closes, so that one AR waits at the port, the
+  // request FIFO is full and a checked candidate waits for it. The lost ones must be the oldest.
+  task automatic queue_full_case(output int unsigned accepted, output int unsigned lost);
+    longint unsigned address;
+    longint unsigned offset;
+    longint unsigned open_cycle;
+    longint unsigned quiet;
+    int unsigned total;
+    int first;
+    int last;
+    bit prefix;
+    string label;
+    label = "request queue full";
+    total = 24;
+    traffic::stream_extend(stream_length + 1024);
+    stream_limit = stream_length;
+    wait_stream_sent(stream_length, label);
+    memory_hold_arready = 1;
+    first = candidates.size();
+    for (int i = 0; i < total; i++) begin
+      address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + bench::random_range(0, 31);
+      offset = stream_length - 3000 + 100 * i + bench::random_range(0, 15);
+      traffic::shape_cache(offset, address, bench::random_range(0, 16), bench::random_range(8, 40));
+      traffic::add_offer(0, bench::candidate_data(offset, address, 8));
+    end
+    quiet = 0;
+    for (int unsigned cycles = 0; quiet < 300 && cycles < 20000; cycles++) begin
+      @(posedge core_clk);
+      if (candidates.size() > first) quiet = core_cycle - last_accept_cycle;
+    end
+    accepted = candidates.size() - first;
+    last = first + accepted - 1;
+    bench::check(offer_presenting && accepted < total, $sformatf("%s: the candidate port never closed", label));
+    bench::check(axi_arvalid && axi_araddr == bench::window_base(candidates[first].address),
+                 $sformatf("%s: the AR on offer is not the first candidate's window", label));
+
+    // RESET
+    fall_mem_reset();
+    hold_mem_reset();
+    memory_hold_arready = 0;
+    release_mem_reset(label, open_cycle);
+    wait_core_cycles(4);
+    bench::check(candidates.size() > last + 1 && candidates[last + 1].accept_cycle == open_cycle,
+                 $sformatf("%s: the waiting candidate not taken in the first cycle that cand_ready was high", label));
+
+    // OUTCOMES
+    // A candidate with no AR after the reset lost its queued request. The others must complete.
+    wait_offers_taken(label);
+    wait_core_cycles(1000);
+    lost = 0;
+    prefix = 1;
+    for (int i = first; i <= last; i++) begin
+      if (!candidates[i].finished && candidates[i].windows_requested == 0) begin
+        if (i != first + lost) prefix = 0;
+        expect_lost(i);
+        lost++;
+      end
+    end
+    bench::check(candidates[first].result == RESULT_ERROR_DROP,
+                 $sformatf("%s: the candidate whose AR was on offer did not end as a read error", label));
+    bench::check(candidates[last].result != RESULT_ERROR_DROP,
+                 $sformatf("%s: the candidate waiting for the request FIFO was dropped", label));
+    bench::check(prefix, $sformatf("%s: a lost candidate was accepted after one that was read", label));
+    finish_phase(label, 20000.0, 1);
+    check_error_address_in(first, last, label);
+    $display("PHASE %s: %0d accepted before the reset, %0d ended as read errors, %0d read after the ports reopened",
+             label, accepted, lost, accepted - lost);
+  endtask
+
+  // Three matches park with their next windows outstanding, and match_ready is low across the reset,
+  // so that the early matches wait in the output FIFO.
+  task automatic parked_three_case();
+    longint unsigned address;
+    longint unsigned offset;
+    longint unsigned open_cycle;
+    int unsigned received_before;
+    int first;
+    bit parked;
+    string label;
+    label = "three parked";
+    traffic::stream_extend(stream_length + 1024);
+    stream_limit = stream_length;
+    wait_stream_sent(stream_length, label);
+    first = candidates.size();
+    for (int i = 0; i < 3; i++) begin
+      address = traffic::take_region(2048) + 4096 + 32 * bench::random_range(2, 100) + bench::random_range(0, 31);
+      offset = stream_length - 1536 + 256 * i + bench::random_range(0, 15);
+      traffic::shape_cache(offset, address, bench::random_range(0, 16),
+                           bench::window_base(address) + WINDOW_BYTES - address + bench::random_range(20, 200));
+      held_windows[bench::window_of(address, 1)] = 1;
+      traffic::add_offer(0, bench::candidate_data(offset, address, bench::random_range(4, 16)));
+    end
+    match_hold = 1;
+    wait_offers_taken(label);
+    parked = 0;
+    for (int unsigned cycles = 0; !parked && cycles < 4000; cycles++) begin
+      @(posedge core_clk);
+      parked = 1;
+      for (int i = first; i < first + 3; i++) parked &= (candidates[i].windows_requested == 2);
+    end
+    wait_core_cycles(100);
+    for (int i = first; i < first + 3; i++)
+      bench::check(!candidates[i].finished && candidates[i].windows_returned == 1,
+                   $sformatf("%s: match %0d did not park before the mem reset", label, i - first));
+
+    // RESET
+    fall_mem_reset();
+    hold_mem_reset();
+    for (int i = first; i < first + 3; i++) expect_window_lost(i, 1);
+    traffic::add_offer(0, lone_candidate(8, bench::random_range(0, 31), bench::random_range(0, 15)));
+    received_before = received_matches;
+    release_mem_reset(label, open_cycle);
+    wait_core_cycles(400);
+    bench::check(match_valid && received_matches == received_before,
+                 $sformatf("%s: no early match waiting at the match port with match_ready low", label));
+    match_hold = 0;
+    finish_phase(label, 20000.0, 1);
+    check_error_address_in(first, first + 2, label);
+    for (int i = first; i < first + 3; i++)
+      bench::check(candidates[i].result == RESULT_ERROR_TRUNC, $sformatf("%s: match %0d not planned as ERR_TRUNC", label,
+                                                                       i - first));
+    $display("PHASE %s: three early matches and the next candidate's match held 400 core cycles by match_ready, then sent",
+             label);
+  endtask
+
+  // Five windows each return three beats and are held there, so that every comparator lane belongs
+  // to a slot that the reset ends. The lone candidates after the reset must still find a lane, and the
+  // longest anchor meets the latency bound only if one compares it.
+  task automatic held_lanes_lost_case(output real worst);
+    longint unsigned address;
+    longint unsigned offset;
+    longint unsigned bases [5];
+    longint unsigned open_cycle;
+    int unsigned anchors [2];
+    int first;
+    int next;
+    real latency_ns;
+    string label;
+    label = "lanes held by lost slots";
+    traffic::stream_extend(stream_length + 1024);
+    stream_limit = stream_length;
+    wait_stream_sent(stream_length, label);
+    memory_pause = 1;
+    memory_interleave = 1;
+    first = candidates.size();
+    for (int i = 0; i < 5; i++) begin
+      address = traffic::take_region(1024) + 4096 + 64 * bench::random_range(1, 50) + bench::random_range(0, 31);
+      offset = stream_length - 1536 + 256 * i + bench::random_range(0, 15);
+      traffic::shape_cache(offset, address, bench::random_range(0, 16), bench::random_range(8, 100));
+      bases[i] = bench::window_base(address);
+      held_windows[bases[i]] = 1;
+      traffic::add_offer(0, bench::candidate_data(offset, address, 8));
+    end
+    wait_offers_taken(label);
+    for (int unsigned cycles = 0; outstanding_bursts < 5 && cycles < 4000; cycles++) @(posedge core_clk);
+    wait_core_cycles(40);
+    for (int k = 0; k < 3; k++) begin
+      foreach (bases[i]) beat_script.push_back(bases[i]);
+    end
+    memory_pause = 0;
+    for (int unsigned cycles = 0; beat_script.size() > 0 && cycles < 4000; cycles++) @(posedge core_clk);
+    bench::check(beat_script.size() == 0, $sformatf("%s: beats of the set order left over", label));
+    wait_core_cycles(40);
+
+    for (int i = first; i < first + 5; i++)
+      bench::check(candidates[i].windows_returned == 0 && !candidates[i].finished,
+                   $sformatf("%s: window %0d returned before the mem reset", label, i - first));
+
+    // RESET
+    fall_mem_reset();
+    hold_mem_reset();
+    memory_interleave = 0;
+    for (int i = first; i < first + 5; i++) expect_lost(i);
+    anchors = '{191, 48};
+    worst = 0.0;
+    foreach (anchors[k]) begin
+      next = candidates.size();
+      traffic::add_offer(0, lone_candidate(anchors[k], 0, bench::random_range(0, 15)));
+      if (k == 0) release_mem_reset(label, open_cycle);
+      wait_offers_taken(label);
+      for (int unsigned cycles = 0; !candidates[next].finished && cycles < 4000; cycles++) @(posedge core_clk);
+      if (!candidates[next].finished) begin
+        bench::fail($sformatf("%s: candidate with anchor %0d not sent after 4000 core cycles", label, anchors[k]));
+        continue;
+      end
+      latency_ns = match_rise_ns - last_beat_ns;
+      if (latency_ns / core_period_ns > worst) worst = latency_ns / core_period_ns;
+      bench::check(latency_ns <= latency_bound_ns() + 0.001,
+                   $sformatf("%s: anchor %0d sent %0.3f ns after its last beat, bound %0.3f ns", label, anchors[k],
+                             latency_ns, latency_bound_ns()));
+      wait_core_cycles(50);
+    end
+    finish_phase(label, 20000.0, 1);
+    check_error_address_in(first, first + 4, label);
+    $display("PHASE %s: five windows lost after three beats each, the next two lone candidates sent at most %0.2f core cycles after their last beat, bound %0.2f",
+             label, worst, latency_bound_ns() / core_period_ns);
+  endtask
+
+  task automatic run_mem_reset_cases();
+    int unsigned accepted;
+    int unsigned lost;
+    real worst;
+    memory_latency_ns = 40.0;
+    stream_rate = 16;
+    traffic::stream_extend(2048);
+    stream_limit = stream_length;
+    wait_stream_sent(stream_length, "mem reset cases");
+    parked_lost_case(0, "replay read outstanding");
+    parked_lost_case(1, "replay read at the AR port");
+    held_lanes_lost_case(worst);
+    queue_full_case(accepted, lost);
+    parked_three_case();
+    memory_latency_ns = 250.0;
+    $display("RUN mem_reset_cases: parked matches with their replay read outstanding and at the AR port, lanes of lost slots freed (next candidates at most %0.2f core cycles), %0d of %0d candidates lost with a full request FIFO, three early matches held by match_ready",
+             worst, lost, accepted);
+  endtask
+
   // RUN: CASES
   task automatic run_cases();
     int list;
@@ -2607,7 +3192,13 @@ module tawny_mxe_tb;
         run_reset_latency();
       end
       "reset_latency": run_reset_latency();
-      "reset_mem": run_reset_mem();
+      "reset_mem": begin
+        run_reset_mem();
+        run_mem_reset_latency();
+        run_mem_reset_cases();
+      end
+      "mem_reset_latency": run_mem_reset_latency();
+      "mem_reset_cases": run_mem_reset_cases();
       "reset_reg": run_reset_reg();
       "regs": run_regs();
       "cases": begin
diff --git a/tests/formal/mutants.tcl b/tests/formal/mutants.tcl
index 7d88415..08e8d60 100644
--- a/tests/formal/mutants.tcl
+++ b/tests/formal/mutants.tcl
@@ -214,7 +214,7 @@ check_anchor_load_after_clear {
   new {    if (clear) begin
       load_request <= 1'b0;
       load_data <= 1'b1;}
-  steps 3
+  steps 4
   relaxed {
     load_data {1'b0}
     load_write {1'b0}
diff --git a/tests/formal/mxe_anchor_check_pair.sv b/tests/formal/mxe_anchor_check_pair.sv
index 4a85004..dc3ba52 100644
--- a/tests/formal/mxe_anchor_check_pair.sv
+++ b/tests/formal/mxe_anchor_check_pair.sv
@@ -2,7 +2,6 @@
 module mxe_anchor_check_pair (
   input  logic         clk,
   input  logic         rst,
-  input  logic         mem_lost,
   input  logic         beat_valid,
   input  logic [5:0]   beat_slot,
   input  logic [2:0]   beat_line,
@@ -40,7 +39,7 @@ module mxe_anchor_check_pair (
   ports_t changed;
 
   mxe_anchor_check u_original (
-    .clk (clk), .rst (rst), .mem_lost (mem_lost),
+    .clk (clk), .rst (rst),
     .beat_valid (beat_valid), .beat_slot (beat_slot), .beat_line (beat_line), .next_beat_slot (next_beat_slot),
     .written_word (written_word), .stream_write_valid (stream_write_valid), .stream_write_bank (stream_write_bank),
     .context_request (original.context_request), .context_slot (original.context_slot),
@@ -54,7 +53,7 @@ module mxe_anchor_check_pair (
   );
 
   mxe_anchor_check_changed u_changed (
-    .clk (clk), .rst (rst), .mem_lost (mem_lost),
+    .clk (clk), .rst (rst),
     .beat_valid (beat_valid), .beat_slot (beat_slot), .beat_line (beat_line), .next_beat_slot (next_beat_slot),
     .written_word (written_word), .stream_write_valid (stream_write_valid), .stream_write_bank (stream_write_bank),
     .context_request (changed.context_request), .context_slot (changed.context_slot),
@@ -68,9 +67,8 @@ module mxe_anchor_check_pair (
   );
 
   // BEATS AFTER A CLEAR
-  // The stage writer is reset with the comparator, and a mem reset empties
-  // the return FIFO before the lost-slot pulse, so no beat is written in the
-  // two cycles after a clear. Paths with such a beat are ignored.
+  // The stage writer is reset with the comparator, so no beat is written in
+  // the two cycles after a clear. Paths with such a beat are ignored.
   logic [1:0] clear_late;
   logic       beats_broken;
 
