// Read beat queue from the AXI master to the core, with the core and mem reset handshakes.
module mxe_return_fifo (
  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst,
  output logic         ret_avail,
  input  logic         ret_pop,
  output logic [255:0] ret_data,
  output logic [5:0]   ret_slot,            // slot of the beat at the head
  output logic         ret_err,
  output logic         mem_lost,
  output logic         core_fifo_open,
  output logic         core_fifo_clear,
  input  logic         request_core_zero,
  input  logic         request_core_far_zero,

  // MEM SIDE
  input  logic         mem_clk,
  input  logic         mem_rst,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_slot,
  input  logic         beat_err,
  output logic         beat_space,
  input  logic         axi_idle,
  output logic         mem_fifo_open,
  output logic         mem_fifo_clear,
  input  logic         request_mem_zero,
  input  logic         request_mem_far_zero
);

  logic [6:0] side [64];  // {slot, err} of each beat

  // Core domain
  logic       core_reset_request;
  logic       core_reset_ack_synced;
  logic       mem_reset_request_synced;
  logic       mem_reset_ack;
  logic       core_own_zero;
  logic       mem_far_zero;
  logic [6:0] read_count;
  logic [6:0] read_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_synced;
  logic       pop;

  // Mem domain
  logic       mem_reset_request;
  logic       mem_reset_ack_synced;
  logic       core_reset_request_synced;
  logic       core_reset_ack;
  logic       mem_own_zero;
  logic       core_far_zero;
  logic [6:0] write_count;
  logic [6:0] write_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_synced;
  logic [6:0] read_count_synced;
  logic [6:0] fill;
  logic       write;

  // CROSSINGS
  mxe_sync #(.WIDTH(2)) u_core_sync (
    .clk (core_clk),
    .d   ({core_reset_ack, mem_reset_request}),
    .q   ({core_reset_ack_synced, mem_reset_request_synced})
  );

  mxe_sync #(.WIDTH(7)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  mxe_sync #(.WIDTH(2)) u_mem_sync (
    .clk (mem_clk),
    .d   ({mem_reset_ack, core_reset_request}),
    .q   ({mem_reset_ack_synced, core_reset_request_synced})
  );

  mxe_sync #(.WIDTH(7)) u_read_sync (
    .clk (mem_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // CORE RESET HANDSHAKE
  // The request is set by the reset itself and held until mem has drained and
  // cleared its side and both pointer pairs read 0. None of these flops is
  // reset, because cutting a handshake short could let one side reopen early.
  assign core_own_zero = request_core_zero & (read_count == '0);
  assign mem_far_zero = request_core_far_zero & (write_gray_synced == '0);

  always_ff @(posedge core_clk) begin
    core_reset_request <= core_rst | (core_reset_request & ~(core_reset_ack_synced & core_own_zero & mem_far_zero));
  end

  assign mem_own_zero = request_mem_zero & (write_count == '0);
  assign core_far_zero = request_mem_far_zero & (read_gray_synced == '0);

  always_ff @(posedge mem_clk) begin
    if (core_reset_request_synced) begin
      core_reset_ack <= core_reset_ack | (mem_own_zero & axi_idle);
    end else begin
      core_reset_ack <= core_reset_ack & ~core_far_zero;
    end
  end

  // MEM RESET HANDSHAKE
  always_ff @(posedge mem_clk) begin
    mem_reset_request <= mem_rst | (mem_reset_request & ~(mem_reset_ack_synced & mem_own_zero & core_far_zero));
  end

  always_ff @(posedge core_clk) begin
    if (mem_reset_request_synced) begin
      mem_reset_ack <= mem_reset_ack | core_own_zero;
    end else begin
      mem_reset_ack <= mem_reset_ack & ~mem_far_zero;
    end
  end

  // The pulse comes with the acknowledgement, one cycle after both core pointers read 0
  always_ff @(posedge core_clk) begin
    mem_lost <= ~core_rst & mem_reset_request_synced & ~mem_reset_ack & core_own_zero;
  end

  // PORT STATE
  // A side clears its pointers only while the other side is known to be stopped
  assign core_fifo_clear = mem_reset_request_synced | (core_reset_request & core_reset_ack_synced);
  assign core_fifo_open = ~(core_rst | core_reset_request | core_reset_ack_synced | mem_reset_request_synced | mem_reset_ack);

  assign mem_fifo_clear = core_reset_request_synced | (mem_reset_request & mem_reset_ack_synced);
  assign mem_fifo_open = ~(mem_rst | mem_reset_request | mem_reset_ack_synced | core_reset_request_synced | core_reset_ack);

  // WRITE SIDE
  assign write = beat_valid & mem_fifo_open;
  assign write_next = write_count + 7'd1;

  always_ff @(posedge mem_clk) begin
    if (mem_fifo_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge mem_clk) begin
    if (write) begin
      side[write_count[5:0]] <= {beat_slot, beat_err};
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_count_synced[i] = ^(read_gray_synced >> i);
    end
  end

  // Room for the beat in the acceptance register and one more
  assign fill = write_count + {6'd0, write} - read_count_synced;
  assign beat_space = fill <= 7'd62;

  // READ SIDE
  assign ret_avail = core_fifo_open & (read_gray != write_gray_synced);
  assign pop = ret_pop & ret_avail;
  assign read_next = read_count + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_fifo_clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // The side bits of the head beat are read again every cycle, and a cycle
  // ahead of a pop, so they have settled before ret_avail shows the beat.
  always_ff @(posedge core_clk) begin
    {ret_slot, ret_err} <= side[pop ? read_next[5:0] : read_count[5:0]];
  end

  // BEAT STORE
  mxe_regfile_64x64 ram0 (
    .wclk         (mem_clk),
    .write_enable (write),
    .write_addr   (write_count[5:0]),
    .write_data   (beat_data[63:0]),
    .rclk         (core_clk),
    .read_enable  (pop),
    .read_addr    (read_count[5:0]),
    .read_data    (ret_data[63:0])
  );

  mxe_regfile_64x64 ram1 (
    .wclk         (mem_clk),
    .write_enable (write),
    .write_addr   (write_count[5:0]),
    .write_data   (beat_data[127:64]),
    .rclk         (core_clk),
    .read_enable  (pop),
    .read_addr    (read_count[5:0]),
    .read_data    (ret_data[127:64])
  );

  mxe_regfile_64x64 ram2 (
    .wclk         (mem_clk),
    .write_enable (write),
    .write_addr   (write_count[5:0]),
    .write_data   (beat_data[191:128]),
    .rclk         (core_clk),
    .read_enable  (pop),
    .read_addr    (read_count[5:0]),
    .read_data    (ret_data[191:128])
  );

  mxe_regfile_64x64 ram3 (
    .wclk         (mem_clk),
    .write_enable (write),
    .write_addr   (write_count[5:0]),
    .write_data   (beat_data[255:192]),
    .rclk         (core_clk),
    .read_enable  (pop),
    .read_addr    (read_count[5:0]),
    .read_data    (ret_data[255:192])
  );

endmodule
