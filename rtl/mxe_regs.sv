// Register port, with CTRL sent to the core and the core counters read back.
module mxe_regs (
  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        core_fifo_open,
  output logic        core_open,
  output logic        ctrl_stream_end,
  input  logic        ev_cand,
  input  logic        ev_match,
  input  logic        ev_drop_malformed,
  input  logic        ev_drop_age,
  input  logic        ev_drop_anchor,
  input  logic        ev_err_drop,
  input  logic        ev_err_trunc,
  input  logic        ev_park,
  input  logic        ev_err_addr_valid,
  input  logic [47:0] err_addr,
  input  logic [6:0]  live_slots
);

  localparam logic [31:0] ID_VALUE = 32'h4d58_4501;

  typedef enum logic [2:0] {
    IDLE,
    READ_START,
    READ_WAIT,
    CTRL_START,
    CTRL_WAIT
  } access_state_t;

  // Reg domain
  access_state_t state;
  logic          ctrl;                       // CTRL.STREAM_END
  logic          access;
  logic [9:0]    word;
  logic          id_word;
  logic          ctrl_word;
  logic          core_word;
  logic          ctrl_write;
  logic [31:0]   local_data;
  logic          reg_reset_request;
  logic          reg_reset_ack_synced;
  logic          link_busy;
  logic          core_reset_request_synced;
  logic          core_reset_ack;
  logic          ctrl_req;
  logic          ctrl_send;
  logic          ctrl_resend;
  logic          ctrl_start;
  logic          ctrl_ack_synced;
  logic          read_req;
  logic          read_start;
  logic [3:0]    read_index;
  logic          read_ack_synced;

  // Core domain
  logic          reg_reset_synced;
  logic          reg_reset_ack;
  logic          core_reset_request;
  logic          core_reset_ack_synced;
  logic          ctrl_req_synced;
  logic          ctrl_ack;
  logic          ctrl_capture;
  logic          ctrl_valid;                 // copy taken since the last core or reg reset
  logic          read_req_synced;
  logic          read_ack;
  logic          read_capture;
  logic [31:0]   read_data;
  logic [31:0]   selected;
  logic          counter_clk;
  logic [7:0]    events;
  logic [31:0]   counter [8];
  logic [7:0]    counter_low_full;           // low half at its maximum
  logic          counter_reset;
  logic [47:0]   error_address;

  // CROSSINGS
  mxe_sync #(.WIDTH(4)) u_core_sync (
    .clk (core_clk),
    .d   ({reg_reset_request, core_reset_ack, ctrl_req, read_req}),
    .q   ({reg_reset_synced, core_reset_ack_synced, ctrl_req_synced, read_req_synced})
  );

  mxe_sync #(.WIDTH(4)) u_reg_sync (
    .clk (reg_clk),
    .d   ({core_reset_request, reg_reset_ack, ctrl_ack, read_ack}),
    .q   ({core_reset_request_synced, reg_reset_ack_synced, ctrl_ack_synced, read_ack_synced})
  );

  // ADDRESS DECODE
  assign access = reg_req & ~reg_ack & (state == IDLE);
  assign word = reg_addr[11:2];
  assign id_word = word == 10'd0;
  assign ctrl_word = word == 10'd1;
  assign core_word = (word == 10'd2) | ((word >= 10'd4) & (word <= 10'd13));
  assign ctrl_write = access & reg_write & ctrl_word;

  always_comb begin
    local_data = '0;
    if (~reg_write & id_word) begin
      local_data = ID_VALUE;
    end
    if (~reg_write & ctrl_word) begin
      local_data = {31'd0, ctrl};
    end
  end

  // ACCESS CONTROL
  // A CTRL write is acknowledged once a transfer started after it has reached
  // the core, so a candidate offered after reg_ack sees the new value.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= IDLE;
      ctrl <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (access & ~reg_write & core_word) begin
            state <= READ_START;
          end else if (ctrl_write) begin
            ctrl <= reg_wdata[0];
            state <= CTRL_START;
          end else if (access) begin
            reg_ack <= 1'b1;
            reg_rdata <= local_data;
          end
        end
        READ_START: begin
          if (read_start) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (read_ack_synced) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_rdata <= read_data;
          end
        end
        CTRL_START: begin
          if (ctrl_start) begin
            state <= CTRL_WAIT;
          end
        end
        CTRL_WAIT: begin
          if (ctrl_req & ctrl_ack_synced) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_rdata <= '0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REG RESET REQUEST
  // Held from the reset until the core has seen it. Until the handshake is
  // over no transfer starts, because one cut short by the reset may still be
  // captured on the core side.
  always_ff @(posedge reg_clk) begin
    reg_reset_request <= reg_rst | (reg_reset_request & ~reg_reset_ack_synced);
  end

  assign link_busy = reg_reset_request | reg_reset_ack_synced;

  // CORE RESET ACKNOWLEDGE
  always_ff @(posedge reg_clk) begin
    core_reset_ack <= core_reset_request_synced;
  end

  // CTRL TRANSFER
  // CTRL is sent again after every reg reset and write, and over and over
  // while a core reset is pending, until the core takes a copy after its reset.
  assign ctrl_start = ctrl_resend & ~ctrl_req & ~ctrl_ack_synced & ~link_busy & ~reg_rst;

  always_ff @(posedge reg_clk) begin
    ctrl_resend <= reg_rst | core_reset_request_synced | ctrl_write | (ctrl_resend & ~ctrl_start);
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ctrl_req <= 1'b0;
    end else if (ctrl_start) begin
      ctrl_req <= 1'b1;
    end else if (ctrl_ack_synced) begin
      ctrl_req <= 1'b0;
    end
  end

  // Held from the start of a transfer until the next one
  always_ff @(posedge reg_clk) begin
    if (ctrl_start) begin
      ctrl_send <= ctrl;
    end
  end

  // CORE READ TRANSFER
  assign read_start = (state == READ_START) & ~read_req & ~read_ack_synced & ~link_busy;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      read_req <= 1'b0;
    end else if (read_start) begin
      read_req <= 1'b1;
    end else if (read_ack_synced) begin
      read_req <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (read_start) begin
      read_index <= reg_addr[5:2];
    end
  end

  // CORE SIDE OF THE HANDSHAKES
  // None of these flops takes the core reset. The transfers run through it,
  // so neither side ever samples data that is changing.
  assign ctrl_capture = ctrl_req_synced & ~ctrl_ack & ~reg_reset_synced;
  assign read_capture = read_req_synced & ~read_ack & ~reg_reset_synced;

  always_ff @(posedge core_clk) begin
    reg_reset_ack <= reg_reset_synced;
    ctrl_ack <= ctrl_req_synced & ~reg_reset_synced;
    read_ack <= read_req_synced & ~reg_reset_synced;
    ctrl_valid <= ~core_rst & ~reg_reset_synced & (ctrl_valid | ctrl_capture);
    core_reset_request <= core_rst | (core_reset_request & ~(core_reset_ack_synced & ctrl_valid));
  end

  always_ff @(posedge core_clk) begin
    if (ctrl_capture) begin
      ctrl_stream_end <= ctrl_send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_capture) begin
      read_data <= selected;
    end
  end

  assign core_open = ~core_rst & core_fifo_open & ~core_reset_request & ~core_reset_ack_synced & ~reg_reset_synced & ~reg_reset_ack & ctrl_valid;

  // COUNTERS
  assign events = {ev_park, ev_err_trunc, ev_err_drop, ev_drop_anchor, ev_drop_age, ev_drop_malformed, ev_match, ev_cand};

  // The counters and their gate take a registered copy of the core reset,
  // and keep stops synthesis from merging it with the other units' copies.
  // Each counter carries into its high half from a registered flag.
  (* keep *) always_ff @(posedge core_clk) begin
    counter_reset <= core_rst;
  end

  mxe_clock_gate u_counter_gate (
    .clk       (core_clk),
    .enable    ((|events) | ev_err_addr_valid),
    .reset     (counter_reset),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (counter_reset) begin
        counter[i] <= '0;
        counter_low_full[i] <= 1'b0;
      end else if (events[i]) begin
        counter[i][15:0] <= counter[i][15:0] + 16'd1;
        counter_low_full[i] <= counter[i][15:0] == 16'hfffe;
        if (counter_low_full[i]) begin
          counter[i][31:16] <= counter[i][31:16] + 16'd1;
        end
      end
    end
    if (counter_reset) begin
      error_address <= '0;
    end else if (ev_err_addr_valid) begin
      error_address <= err_addr;
    end
  end

  // READ SELECT
  always_comb begin
    case (read_index)
      4'd2:    selected = {23'd0, core_open, 1'b0, live_slots};
      4'd4:    selected = counter[0];
      4'd5:    selected = counter[1];
      4'd6:    selected = counter[2];
      4'd7:    selected = counter[3];
      4'd8:    selected = counter[4];
      4'd9:    selected = counter[5];
      4'd10:   selected = counter[6];
      4'd11:   selected = counter[7];
      4'd12:   selected = error_address[31:0];
      4'd13:   selected = {16'd0, error_address[47:32]};
      default: selected = '0;
    endcase
  end

endmodule
