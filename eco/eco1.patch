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
diff --git a/tests/formal/mxe_anchor_check_pair.sv b/tests/formal/mxe_anchor_check_pair.sv
index 4a85004..25f6ac0 100644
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
