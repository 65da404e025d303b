// Window read queue from the core to the AXI master.
module mxe_request_fifo (
  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_fifo_open,
  input  logic        core_fifo_clear,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [5:0]  req_slot,
  input  logic [47:0] req_base,
  output logic        request_core_zero,      // write pointer at 0
  output logic        request_core_far_zero,  // synchronised read pointer at 0

  // MEM SIDE
  input  logic        mem_clk,
  input  logic        mem_fifo_open,
  input  logic        mem_fifo_clear,
  output logic        fetch_valid,
  input  logic        fetch_pop,
  output logic [5:0]  fetch_slot,
  output logic [47:0] fetch_base,
  output logic        request_mem_zero,       // read pointer at 0
  output logic        request_mem_far_zero    // synchronised write pointer at 0
);

  logic [53:0] entry [8];

  logic [3:0] write_count;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       push;
  logic       core_open_late;

  logic [3:0] read_count;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       pop;

  // CORE SIDE
  mxe_sync #(.WIDTH(4)) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // Open a cycle late, like the request valid, so that the reset fan-out
  // stays out of the push. The clear still has priority over a late push.
  always_ff @(posedge core_clk) begin
    core_open_late <= core_fifo_open;
  end

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign req_ready = core_open_late & ~full;
  assign push = req_valid & req_ready;
  assign write_next = write_count + 4'd1;

  // Pointers are cleared only by the reset handshake, never by a reset alone
  always_ff @(posedge core_clk) begin
    if (core_fifo_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      entry[write_count[2:0]] <= {req_slot, req_base};
    end
  end

  assign request_core_zero = write_count == '0;
  assign request_core_far_zero = read_gray_synced == '0;

  // MEM SIDE
  mxe_sync #(.WIDTH(4)) u_write_sync (
    .clk (mem_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign fetch_valid = mem_fifo_open & ~empty;
  assign pop = fetch_pop & fetch_valid;
  assign read_next = read_count + 4'd1;
  assign {fetch_slot, fetch_base} = entry[read_count[2:0]];

  always_ff @(posedge mem_clk) begin
    if (mem_fifo_clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign request_mem_zero = read_count == '0;
  assign request_mem_far_zero = write_gray_synced == '0;

endmodule
