// Stream buffer with the stream port, the byte counts and the slot floors.
module mxe_stream_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_open,

  // STREAM PORT
  input  logic         strm_valid,
  output logic         strm_ready,
  input  logic [127:0] strm_data,

  // COUNTS
  output logic [63:0]  count,             // C
  output logic [9:0]   written_word,      // Cw / 16, low bits
  output logic         write_valid,
  output logic         write_bank,

  // ENGINE READS
  input  logic [1:0]   read_valid,
  input  logic [7:0]   read_address0,
  input  logic [7:0]   read_address1,
  output logic [127:0] read_data0,
  output logic [127:0] read_data1,

  // FLOORS
  input  logic [3:0]       intake_floor_valid,
  input  logic [3:0][5:0]  intake_floor_page,
  input  logic             alloc_valid,
  input  logic [5:0]       alloc_slot,
  input  logic [5:0]       alloc_page,
  input  logic             update_valid,
  input  logic [5:0]       update_slot,
  input  logic [5:0]       update_page,
  input  logic             release_valid,
  input  logic [5:0]       release_slot
);

  logic         accept;
  logic         write_clk;
  logic [127:0] write_data;
  logic [1:0]   write_select;
  logic [63:0]  live;
  logic [5:0]   page [64];
  logic         crossing;
  logic [5:0]   target_stay;
  logic [5:0]   target_step;
  logic         armed_stay;
  logic         armed_step;
  logic         hold_stay;
  logic         hold_step;

  assign accept = strm_valid & strm_ready;

  // WRITE PATH
  // The accepted word is written in the next cycle and takes its bank first
  mxe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (accept),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (accept) begin
      write_data <= strm_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_valid <= 1'b0;
      written_word <= '0;
    end else begin
      write_valid <= accept;
      if (accept) begin
        count <= count + 64'd16;
      end
      if (write_valid) begin
        written_word <= written_word + 10'd1;
      end
    end
  end

  assign write_bank = written_word[0];
  assign write_select[0] = write_valid & ~write_bank;
  assign write_select[1] = write_valid & write_bank;

  mxe_sram_256x128 ram0 (
    .clk        (clk),
    .enable     (write_select[0] | read_valid[0]),
    .write      (write_select[0]),
    .address    (write_select[0] ? written_word[8:1] : read_address0),
    .write_data (write_data),
    .read_data  (read_data0)
  );

  mxe_sram_256x128 ram1 (
    .clk        (clk),
    .enable     (write_select[1] | read_valid[1]),
    .write      (write_select[1]),
    .address    (write_select[1] ? written_word[8:1] : read_address1),
    .write_data (write_data),
    .read_data  (read_data1)
  );

  // FLOOR TABLE
  // Floors are kept as 256-byte blocks modulo 64. Every live floor lies
  // between C - 8192 and C + 4160, so the block number is unique.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        live[i] <= 1'b0;
      end else if (alloc_valid & (alloc_slot == 6'(i))) begin
        live[i] <= 1'b1;
      end else if (release_valid & (release_slot == 6'(i))) begin
        live[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (alloc_valid & (alloc_slot == 6'(i))) begin
        page[i] <= alloc_page;
      end else if (update_valid & (update_slot == 6'(i))) begin
        page[i] <= update_page;
      end
    end
  end

  // HOLD-OFF
  // The next word overwrites the block of C - 8192, that is block C[13:8] - 32.
  // Both outcomes of this cycle's transfer are checked so that strm_ready is
  // a register and exact.
  assign crossing = &count[7:4];
  assign target_stay = {~count[13], count[12:8]};
  assign target_step = target_stay + {5'd0, crossing};
  assign armed_stay = |count[63:13];
  assign armed_step = armed_stay | (&count[12:4]);

  always_comb begin
    hold_stay = 1'b0;
    hold_step = 1'b0;
    for (int i = 0; i < 64; i++) begin
      hold_stay = hold_stay | (live[i] & (page[i] == target_stay));
      hold_step = hold_step | (live[i] & (page[i] == target_step));
    end
    for (int k = 0; k < 4; k++) begin
      hold_stay = hold_stay | (intake_floor_valid[k] & (intake_floor_page[k] == target_stay));
      hold_step = hold_step | (intake_floor_valid[k] & (intake_floor_page[k] == target_step));
    end
    hold_stay = hold_stay & armed_stay;
    hold_step = hold_step & armed_step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strm_ready <= 1'b0;
    end else begin
      strm_ready <= core_open & ~(accept ? hold_step : hold_stay);
    end
  end

endmodule
