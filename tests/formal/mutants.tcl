engine_start_coarse {
  module mxe_engine
  gated engine_clk
  file rtl/mxe_engine.sv
  old {if (((state == IDLE) & start) | (stream_coarse[g] == stream_coarse_value)) begin}
  new {if (((state == IDLE) & 1'b1) | (stream_coarse[g] == stream_coarse_value)) begin}
  context context_data
  relaxed {
    stream_coarse {u_original.state != 3'd0}
    back_bad {u_original.back_step}
  }
}

engine_gate_test_enable {
  module mxe_engine
  gated engine_clk
  file rtl/mxe_engine.sv
  old {    .scan_en   (scan_en),
    .gated_clk (engine_clk)}
  new {    .scan_en   (~scan_en),
    .gated_clk (engine_clk)}
  context context_data
  invariant {
    {u_original.state != 3'd0 || (!u_original.restart && !u_original.run_first)}
  }
  relaxed {
    back_bad {u_original.back_step && u_original.state != 3'd0}
    back_copy {u_original.state != 3'd0}
    back_step {u_original.state != 3'd0}
    stream_written_at {u_original.state != 3'd0}
    stream_inside_at {u_original.state == 3'd1 && !u_original.run_first}
    stream_next_below_zero {u_original.state != 3'd0}
    history_valid {u_original.state != 3'd0}
    history_flight {u_original.state != 3'd0}
    history_ahead {u_original.state != 3'd0}
    history_next {u_original.state != 3'd0}
    history_hit_now {u_original.state != 3'd0 && u_original.history_flight != 2'd0}
    history_hit_after {u_original.state != 3'd0 && u_original.history_flight != 2'd0}
    stream_valid {u_original.state != 3'd0}
    stream_void {u_original.state != 3'd0}
    stream_final {u_original.state != 3'd0}
    stream_flight {u_original.state != 3'd0}
    stream_stopped {u_original.state != 3'd0}
    stream_stop_final {u_original.state != 3'd0 && u_original.stream_stopped}
    stream_count {u_original.state != 3'd0}
    stream_mask {u_original.state != 3'd0}
    stream_end_seen {u_original.state != 3'd0}
    stream_ready {u_original.state != 3'd0}
    stream_ahead {u_original.state != 3'd0}
    stream_low {u_original.state != 3'd0}
    stream_next {u_original.state != 3'd0}
    window_end {u_original.state != 3'd0}
    window_count {u_original.state != 3'd0}
    length_end {u_original.state != 3'd0}
    length_count {u_original.state != 3'd0}
    limit_mask {u_original.state != 3'd0}
    look_seen {u_original.state != 3'd0}
    look_stage {u_original.state != 3'd0}
    look_hit {u_original.state != 3'd0 && u_original.look_seen}
    look_forward {u_original.state != 3'd0 && u_original.look_seen}
    look_unequal {u_original.state != 3'd0 && u_original.look_seen}
    look_end {u_original.state != 3'd0 && u_original.look_seen}
    look_after {u_original.state != 3'd0 && u_original.look_seen}
    look_window {u_original.state != 3'd0 && u_original.look_seen}
    look_total {u_original.state != 3'd0 && u_original.look_seen}
    history_hit_now {u_original.state != 3'd0 && u_original.history_flight != 2'b00}
    history_hit_after {u_original.state != 3'd0 && u_original.history_flight != 2'b00}
  }
}

pending_enable_on {
  module mxe_engine
  gated engine_clk
  file rtl/mxe_engine.sv
  old {}
  new {}
  context {start ? context_data : context_other}
  relaxed {
    stream_written_at {u_original.state != 3'd0}
    stream_inside_at {u_original.state == 3'd1 && !u_original.run_first}
    stream_next_below_zero {u_original.state != 3'd0}
    history_next {u_original.state != 3'd0}
    history_hit_now {u_original.state != 3'd0 && u_original.history_flight != 2'b00}
    history_hit_after {u_original.state != 3'd0 && u_original.history_flight != 2'b00}
    stream_low {u_original.state != 3'd0}
    stream_next {u_original.state != 3'd0}
  }
}

check_lost_start_enable {
  module mxe_engine
  gated engine_clk
  file rtl/mxe_engine.sv
  old {    .enable    (start | (state != IDLE)),}
  new {    .enable    (state != IDLE),}
  context context_data
}

engine_after_copy {
  module mxe_engine
  gated engine_clk
  file rtl/mxe_engine.sv
  old {if ((state != IDLE) | (history_after_copy[p][g][k] == history_issue_after[k][p])) begin}
  new {if ((((p == 0) && (k == 1)) ? 1'b0 : (state != IDLE)) | (history_after_copy[p][g][k] == history_issue_after[k][p])) begin}
  context context_data
  relation {
    history_after_copy {u_original.history_after_copy[1] == u_changed.history_after_copy[1]
             && u_original.history_after_copy[2] == u_changed.history_after_copy[2]
             && u_original.history_after_copy[0][0][0] == u_changed.history_after_copy[0][0][0]
             && u_original.history_after_copy[0][1][0] == u_changed.history_after_copy[0][1][0]
             && u_original.history_after_copy[0][2][0] == u_changed.history_after_copy[0][2][0]
             && u_original.history_after_copy[0][3][0] == u_changed.history_after_copy[0][3][0]
             && u_original.history_after_copy[0][4][0] == u_changed.history_after_copy[0][4][0]
             && u_original.history_after_copy[0][5][0] == u_changed.history_after_copy[0][5][0]
             && u_original.history_after_copy[0][6][0] == u_changed.history_after_copy[0][6][0]
             && u_original.history_after_copy[0][7][0] == u_changed.history_after_copy[0][7][0]
             && u_changed.history_after_copy[0][0][1] == 1'b0
             && u_changed.history_after_copy[0][1][1] == 1'b0
             && u_changed.history_after_copy[0][2][1] == 1'b0
             && u_changed.history_after_copy[0][3][1] == 1'b0
             && u_changed.history_after_copy[0][4][1] == 1'b0
             && u_changed.history_after_copy[0][5][1] == 1'b0
             && u_changed.history_after_copy[0][6][1] == 1'b0
             && u_changed.history_after_copy[0][7][1] == 1'b0}
  }
  relaxed {
    back_bad {u_original.back_step}
  }
  invariant {
    {u_original.active_copy == {11{u_original.active_copy[0]}}}
    {u_original.clear_copy == {11{u_original.clear_copy[0]}}}
    {u_original.state != 3'd0 || u_original.clear_copy == '0}
    {!u_original.advance || u_original.history_valid[1:0] == 2'b11}
    {u_original.state == 3'd0 || u_original.history_ahead == u_original.history_next - u_original.history_low}
    {u_original.state == 3'd0 || (u_original.history_ahead >= 5'sd0 && u_original.history_ahead <= 5'sd3)}
    {!u_original.history_flight[1] || u_original.history_flight[0]}
    {u_original.state == 3'd0 || !u_original.history_valid[0] || ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) < u_original.history_ahead}
    {u_original.state == 3'd0 || !u_original.history_valid[1] || ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) + 5'sd1 < u_original.history_ahead}
    {u_original.state == 3'd0 || !u_original.history_valid[2] || ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) + 5'sd2 < u_original.history_ahead}
    {u_original.state == 3'd0 || !u_original.history_flight[0]
     || u_original.history_hit_now[0][0] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) == 5'sd0)}
    {u_original.state == 3'd0 || !u_original.history_flight[0]
     || u_original.history_hit_after[0][0] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) == 5'sd1)}
    {u_original.state == 3'd0 || !u_original.history_flight[0]
     || u_original.history_hit_now[0][1] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) == 5'sd1)}
    {u_original.state == 3'd0 || !u_original.history_flight[0]
     || u_original.history_hit_after[0][1] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) == 5'sd2)}
    {u_original.state == 3'd0 || !u_original.history_flight[0]
     || u_original.history_hit_now[0][2] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) == 5'sd2)}
    {u_original.state == 3'd0 || !u_original.history_flight[0]
     || u_original.history_hit_after[0][2] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) == 5'sd3)}
    {u_original.state == 3'd0 || !u_original.history_flight[1]
     || u_original.history_hit_now[1][0] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) + 5'sd1 == 5'sd0)}
    {u_original.state == 3'd0 || !u_original.history_flight[1]
     || u_original.history_hit_after[1][0] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) + 5'sd1 == 5'sd1)}
    {u_original.state == 3'd0 || !u_original.history_flight[1]
     || u_original.history_hit_now[1][1] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) + 5'sd1 == 5'sd1)}
    {u_original.state == 3'd0 || !u_original.history_flight[1]
     || u_original.history_hit_after[1][1] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) + 5'sd1 == 5'sd2)}
    {u_original.state == 3'd0 || !u_original.history_flight[1]
     || u_original.history_hit_now[1][2] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) + 5'sd1 == 5'sd2)}
    {u_original.state == 3'd0 || !u_original.history_flight[1]
     || u_original.history_hit_after[1][2] == (u_original.history_ahead - ($signed({4'd0, u_original.history_flight[0]}) + $signed({4'd0, u_original.history_flight[1]})) + 5'sd1 == 5'sd3)}
    {u_original.state == 3'd0 || !u_original.history_flight[1] || u_original.history_after_copy[0][0][1] == u_original.history_hit_after[1][0]}
    {u_original.state == 3'd0 || !u_original.history_flight[1] || u_original.history_after_copy[0][1][1] == u_original.history_hit_after[1][0]}
    {u_original.state == 3'd0 || !u_original.history_flight[1] || u_original.history_after_copy[0][2][1] == u_original.history_hit_after[1][0]}
    {u_original.state == 3'd0 || !u_original.history_flight[1] || u_original.history_after_copy[0][3][1] == u_original.history_hit_after[1][0]}
    {u_original.state == 3'd0 || !u_original.history_flight[1] || u_original.history_after_copy[0][4][1] == u_original.history_hit_after[1][0]}
    {u_original.state == 3'd0 || !u_original.history_flight[1] || u_original.history_after_copy[0][5][1] == u_original.history_hit_after[1][0]}
    {u_original.state == 3'd0 || !u_original.history_flight[1] || u_original.history_after_copy[0][6][1] == u_original.history_hit_after[1][0]}
    {u_original.state == 3'd0 || !u_original.history_flight[1] || u_original.history_after_copy[0][7][1] == u_original.history_hit_after[1][0]}
  }
}

intake_wide_offset {
  module mxe_intake
  file rtl/mxe_intake.sv
  old {  assign c_wide = (c_address > 48'd16) & (c_offset > 64'd16);}
  new {  assign c_wide = (c_address > 48'd16) & ({c_offset[63], 1'b0, c_offset[61:0]} > 64'd16);}
  relation {
    d_start {u_original.d_malformed || u_original.d_start == u_changed.d_start}
  }
  invariant {
    {u_original.a_count < 64'h3FFF_FFFF_FFFF_F000}
    {u_original.b_offset[63:62] != 2'b01 || u_original.b_malformed}
    {u_original.c_offset[63:62] != 2'b01 || u_original.c_malformed}
  }
}

dispatch_wake_waiting {
  module mxe_dispatch
  file rtl/mxe_dispatch.sv
  uses {rtl/mxe_read_arbiter.sv}
  old {          if (wake_now) begin
            ready[i] <= 1'b1;}
  new {          if (wake_now) begin
            waiting[i] <= 1'b0;
            ready[i] <= 1'b1;}
  invariant {
    {!u_original.wait_late || !u_original.waiting[u_original.wait_slot]}
    {u_original.u_staging_arbiter.turn == u_changed.u_staging_arbiter.turn}
    {u_original.u_stream_arbiter.turn == u_changed.u_stream_arbiter.turn}
  }
}

check_anchor_load_after_clear {
  module mxe_anchor_check
  file rtl/mxe_anchor_check.sv
  old {    if (clear) begin
      load_request <= 1'b0;
      load_data <= 1'b0;}
  new {    if (clear) begin
      load_request <= 1'b0;
      load_data <= 1'b1;}
  steps 4
  relaxed {
    load_data {1'b0}
    load_write {1'b0}
    load_lane {1'b0}
    load_slot {1'b0}
    load_start {1'b0}
    early_valid {1'b0}
    early_lane {1'b0}
    early_word {1'b0}
  }
}
