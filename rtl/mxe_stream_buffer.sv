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
  output logic [9:0]   written_word,      // Cw / 16, low bits, for the comparator and the dispatcher
  output logic [9:0]   engine_written,    // Cw / 16 in the next cycle, for the engines
  output logic         write_valid,
  output logic         write_bank,

  // ENGINE READS
  input  logic [1:0]   read_valid,
  input  logic [7:0]   read_address0,
  input  logic [7:0]   read_address1,
  output logic [127:0] read_data0,
  output logic [127:0] read_data1,

  // ANCHOR COMPARATOR READS
  input  logic [1:0]   check_request,     // banks of the comparator's next read
  input  logic [7:0]   check_address0,
  input  logic [7:0]   check_address1,
  output logic [1:0]   check_claim,       // claimed from the engines, behind a write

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

  logic             reset;
  logic             accept;
  logic             write_clk;
  logic [127:0]     write_data;
  logic [1:0]       write_select;
  logic [4:0][11:0] written_words;      // Cw / 16 in chunks
  logic [4:0]       written_full;       // chunk at its maximum
  logic [4:0]       chunk_step;         // chunk counts up with this write
  logic [4:0][11:0] count_words;        // C / 16
  logic [9:0]       engine_word;        // Cw / 16 for the engines
  logic             engine_step;
  logic [63:0]      live;
  logic [5:0]       page [64];
  logic             alloc_late;
  logic [5:0]       alloc_late_slot;
  logic [5:0]       alloc_late_page;
  logic             crossing;
  logic [5:0]       target_stay;
  logic [5:0]       target_step;
  logic             armed_stay;
  logic             armed_step;
  logic             hold_stay;
  logic             hold_step;

  // LOCAL RESET
  // Each unit registers its own copy of the core reset, and keep stops
  // synthesis from merging the copies back into one net.
  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  assign accept = strm_valid & strm_ready;

  // WRITE PATH
  // The port word is taken whenever strm_valid is high and written in the
  // next cycle if it was accepted, so strm_valid drives only the clock gate
  // and one flop. The accepted word takes its bank first.
  mxe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (strm_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= strm_data;
  end

  // BYTE COUNTS
  // Cw is counted in 12-bit chunks whose carries come from registered full
  // flags, to keep a 60-bit carry chain out of the cycle. C is Cw plus the
  // word that waits for its write.
  always_comb begin
    chunk_step[0] = write_valid;
    for (int k = 1; k < 5; k++) begin
      chunk_step[k] = chunk_step[k - 1] & written_full[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      written_words <= '0;
      written_full <= '0;
    end else begin
      write_valid <= accept;
      for (int k = 0; k < 5; k++) begin
        if (chunk_step[k]) begin
          written_words[k] <= written_words[k] + 12'd1;
          written_full[k] <= written_words[k] == 12'hffe;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      count_words[k] = written_words[k] + 12'(chunk_step[k]);
    end
  end

  assign count = {count_words, 4'd0};
  assign write_bank = written_words[0][0];
  assign write_select[0] = write_valid & ~write_bank;
  assign write_select[1] = write_valid & write_bank;

  // COMPARATOR CLAIM
  // A read of two words goes ahead only when the write takes neither bank,
  // so a write on one bank gives up the claim on the other. The write's own
  // bank needs no mask, because the write wins it anyway. The mask sits here
  // next to the write register, to keep the write out of the comparator and
  // its long way to the address pins.
  assign check_claim[0] = check_request[0] & ~(check_request[1] & write_select[1]);
  assign check_claim[1] = check_request[1] & ~(check_request[0] & write_select[0]);

  // BANK ADDRESS
  // The comparator's address is merged with the write address from registers,
  // so that the engine read stays the last select before the address pins.
  // The dispatcher grants no engine read on a bank that the comparator claims.
  logic [7:0] other_address [2];

  assign other_address[0] = write_select[0] ? written_words[0][8:1] : check_address0;
  assign other_address[1] = write_select[1] ? written_words[0][8:1] : check_address1;

  mxe_sram_256x128 ram0 (
    .clk        (clk),
    .enable     (write_select[0] | read_valid[0] | check_claim[0]),
    .write      (write_select[0]),
    .address    (read_valid[0] ? read_address0 : other_address[0]),
    .write_data (write_data),
    .read_data  (read_data0)
  );

  mxe_sram_256x128 ram1 (
    .clk        (clk),
    .enable     (write_select[1] | read_valid[1] | check_claim[1]),
    .write      (write_select[1]),
    .address    (read_valid[1] ? read_address1 : other_address[1]),
    .write_data (write_data),
    .read_data  (read_data1)
  );

  // ENGINE COPY
  // The engines take Cw from their own copy of the low count, and keep
  // stops synthesis from merging it with the count above.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      engine_word <= '0;
      engine_step <= 1'b0;
    end else begin
      engine_word <= engine_word + {9'd0, engine_step};
      engine_step <= accept;
    end
  end

  assign engine_written = engine_word + {9'd0, engine_step};

  // COMPARATOR AND DISPATCHER COPY
  // The comparator's word checks and the dispatcher's wake compares take Cw
  // from a copy of their own, so that their loads stay off the count that
  // drives the write address (run 23: -26.2 ps at the quick placement from
  // the count through its buffers to the stream address pins).
  logic [9:0] written_copy;

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      written_copy <= '0;
    end else begin
      written_copy <= written_copy + {9'd0, write_valid};
    end
  end

  assign written_word = written_copy;

  // FLOOR TABLE
  // Floors are kept as 256-byte blocks modulo 64. Every live floor lies
  // between C - 8192 and C + 4160, so the block number is unique.
  // An allocation is registered before it is decoded, and its floor is
  // checked from that register until it reaches the table.
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_late <= 1'b0;
    end else begin
      alloc_late <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_late_slot <= alloc_slot;
    alloc_late_page <= alloc_page;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (reset) begin
        live[i] <= 1'b0;
      end else if (alloc_late & (alloc_late_slot == 6'(i))) begin
        live[i] <= 1'b1;
      end else if (release_valid & (release_slot == 6'(i))) begin
        live[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (alloc_late & (alloc_late_slot == 6'(i))) begin
        page[i] <= alloc_late_page;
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
    hold_stay = hold_stay | (alloc_late & (alloc_late_page == target_stay));
    hold_step = hold_step | (alloc_late & (alloc_late_page == target_step));
    hold_stay = hold_stay & armed_stay;
    hold_step = hold_step & armed_step;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      strm_ready <= 1'b0;
    end else begin
      strm_ready <= core_open & ~(accept ? hold_step : hold_stay);
    end
  end

endmodule
