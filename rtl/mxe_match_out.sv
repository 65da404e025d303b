// Result arbiter, output queue and match port.
module mxe_match_out #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // ENGINE RESULTS
  input  logic [ENGINES-1:0]       result_valid,
  input  logic [ENGINES-1:0][1:0]  result_kind,
  input  logic [ENGINES-1:0][5:0]  result_slot,
  input  logic [ENGINES-1:0][31:0] result_offset,
  input  logic [ENGINES-1:0][47:0] result_address,
  input  logic [ENGINES-1:0][15:0] result_length,
  input  logic [ENGINES-1:0][4:0]  result_extra,
  input  logic [ENGINES-1:0][47:0] result_window,
  output logic [ENGINES-1:0]       result_accept,

  // MATCH PORT
  output logic                     match_valid,
  input  logic                     match_ready,
  output logic [95:0]              match_data,

  // SLOT RELEASE
  output logic                     release_valid,
  output logic [5:0]               release_slot,

  // EVENTS
  output logic                     ev_match,
  output logic                     ev_drop_anchor,
  output logic                     ev_err_drop,
  output logic                     ev_err_trunc,
  output logic                     ev_err_addr_valid,
  output logic [47:0]              err_addr
);

  localparam logic [1:0] KIND_MATCH = 2'd0;
  localparam logic [1:0] KIND_ANCHOR = 2'd1;
  localparam logic [1:0] KIND_ERROR_DROP = 2'd2;
  localparam logic [1:0] KIND_ERROR_TRUNC = 2'd3;
  localparam int DEPTH = 7;             // behind the port register, 8 matches in all

  logic [ENGINES-1:0] can_take;
  logic [ENGINES-1:0] pick;
  logic               room;
  logic               take;
  logic [1:0]         kind;
  logic [5:0]         slot;
  logic [95:0]        match;
  logic               emit;

  logic [95:0]        queue [DEPTH];
  logic [2:0]         head;
  logic [2:0]         tail;
  logic [2:0]         fill;
  logic               queue_clk;
  logic               pop;
  logic               load;
  logic               push;

  // LOCAL RESET
  // Each unit registers its own copy of the core reset, and keep stops
  // synthesis from merging the copies back into one net.
  logic reset;

  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  function automatic logic emits(input logic [1:0] value);
    emits = (value == KIND_MATCH) | (value == KIND_ERROR_TRUNC);
  endfunction

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    advance = (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // RESULT ARBITRATION
  // Lowest engine index first. A drop needs no room and may pass a match
  // that waits for room.
  assign room = ~(match_valid & (fill == 3'(DEPTH)));

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      can_take[e] = result_valid[e] & (room | ~emits(result_kind[e]));
    end
    pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (can_take[e]) begin
        pick = '0;
        pick[e] = 1'b1;
      end
    end
    kind = '0;
    slot = '0;
    match = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (pick[e]) begin
        kind = result_kind[e];
        slot = result_slot[e];
        match = {result_length[e] + {11'd0, result_extra[e]}, result_address[e], result_offset[e]};
      end
    end
  end

  assign take = |can_take;
  assign emit = take & emits(kind);
  assign result_accept = pick;

  // PORT REGISTER
  // The port register loads only while it is empty, so that match_ready
  // reaches no more than match_valid and the match event and stays out of
  // the queue enables. A transfer leaves the register empty for one cycle.
  assign pop = match_valid & match_ready;
  assign load = ~match_valid;

  // The port register takes the synchroniser's reset as well, so that
  // match_valid falls as soon as the core is in reset.
  always_ff @(posedge clk) begin
    if (rst | reset) begin
      match_valid <= 1'b0;
    end else if (load) begin
      match_valid <= (fill != 3'd0) | emit;
    end else if (match_ready) begin
      match_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      match_data <= (fill != 3'd0) ? queue[head] : match;
    end
  end

  // QUEUE
  assign push = emit & ~(load & (fill == 3'd0));

  mxe_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (push),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue[tail] <= match;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (load & (fill != 3'd0)) begin
        head <= advance(head);
      end
      fill <= fill + 3'(push) - 3'(load & (fill != 3'd0));
    end
  end

  // RELEASE AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      ev_match <= 1'b0;
      ev_drop_anchor <= 1'b0;
      ev_err_drop <= 1'b0;
      ev_err_trunc <= 1'b0;
      ev_err_addr_valid <= 1'b0;
    end else begin
      release_valid <= take;
      ev_match <= pop;
      ev_drop_anchor <= take & (kind == KIND_ANCHOR);
      ev_err_drop <= take & (kind == KIND_ERROR_DROP);
      ev_err_trunc <= take & (kind == KIND_ERROR_TRUNC);
      ev_err_addr_valid <= take & kind[1];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      release_slot <= slot;
    end
    if (take & kind[1]) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (pick[e]) begin
          err_addr <= result_window[e];
        end
      end
    end
  end

endmodule
