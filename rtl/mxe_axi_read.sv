// AXI4 read master for the window reads.
module mxe_axi_read (
  input  logic         mem_clk,
  input  logic         mem_rst,
  input  logic         mem_rst_n,  // raw pin

  // READ ADDRESS CHANNEL
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // READ DATA CHANNEL
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // REQUEST FIFO
  input  logic         fetch_valid,
  output logic         fetch_pop,
  input  logic [5:0]   fetch_slot,
  input  logic [47:0]  fetch_base,

  // RETURN FIFO
  input  logic         mem_fifo_open,
  input  logic         beat_space,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_slot,
  output logic         beat_err,
  output logic         axi_idle
);

  logic       address_valid;  // AR on offer, before the ARESETn gate
  logic [5:0] outstanding;  // bursts from AR transfer to last beat
  logic       split;        // burst on offer is the first of two
  logic       second_pending;
  logic       address_done;
  logic       last_done;
  logic       room;
  logic       crosses;
  logic       second_issue;

  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;

  // ARESETn takes the offer off the port at once, because the synchronised reset
  // reaches the register two or three edges later. The offer stays off until that
  // reset is released, by which time the reset has cleared the register.
  assign axi_arvalid = address_valid & mem_rst_n & ~mem_rst;

  // The transfer is taken from the register, so that the raw pin reaches no flop.
  // What it counts in the edges before the reset arrives, the reset clears.
  assign address_done = address_valid & axi_arready;
  assign last_done = axi_rvalid & axi_rready & axi_rlast;
  assign room = outstanding < 6'd32;

  // A window crosses 4 KB when it starts in the last 256 bytes but not on their first beat
  assign crosses = (fetch_base[11:8] == 4'hf) & (fetch_base[7:5] != 3'd0);

  // New bursts are loaded only while AR is idle, so axi_arready drives few flops
  assign fetch_pop = fetch_valid & ~address_valid & ~second_pending & room;
  assign second_issue = second_pending & ~address_valid & room & mem_fifo_open;

  // ADDRESS CONTROL
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      address_valid <= 1'b0;
      split <= 1'b0;
      second_pending <= 1'b0;
    end else if (address_done) begin
      address_valid <= 1'b0;
      second_pending <= split & mem_fifo_open;
    end else if (fetch_pop) begin
      address_valid <= 1'b1;
      split <= crosses;
    end else if (second_issue) begin
      address_valid <= 1'b1;
      split <= 1'b0;
      second_pending <= 1'b0;
    end else if (~mem_fifo_open) begin
      second_pending <= 1'b0;
    end
  end

  // ADDRESS FIELDS
  // The second burst starts at the next 4 KB boundary and takes the beats past it
  always_ff @(posedge mem_clk) begin
    if (fetch_pop) begin
      axi_arid <= fetch_slot;
      axi_araddr <= fetch_base;
      axi_arlen <= crosses ? {5'd0, 3'd7 - fetch_base[7:5]} : 8'd7;
    end else if (second_issue) begin
      axi_araddr <= {axi_araddr[47:12] + 36'd1, 12'h000};
      axi_arlen <= {5'd0, axi_araddr[7:5] - 3'd1};
    end
  end

  // OUTSTANDING BURSTS
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      outstanding <= '0;
    end else if (address_done & ~last_done) begin
      outstanding <= outstanding + 6'd1;
    end else if (last_done & ~address_done) begin
      outstanding <= outstanding - 6'd1;
    end
  end

  // COUNT LIMITS
  // The count is never clamped, because a last beat with nothing outstanding or a
  // transfer at 32 outstanding would be a lost or extra burst that a clamp hides.
  always_ff @(posedge mem_clk) begin
    if (~mem_rst) begin
      assert (~(last_done & ~address_done) | (outstanding != '0));
      assert (~(address_done & ~last_done) | (outstanding != 6'd32));
    end
  end

  assign axi_idle = (outstanding == '0) & ~address_valid & ~second_pending;

  // READ DATA
  // While the crossing is closed every beat is taken and dropped, which drains
  // the reads still outstanding at a core reset.
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= ~mem_fifo_open | beat_space;
      beat_valid <= axi_rvalid & axi_rready & mem_fifo_open;
    end
  end

  // Beat register, qualified by beat_valid
  always_ff @(posedge mem_clk) begin
    beat_data <= axi_rdata;
    beat_slot <= axi_rid;
    beat_err <= axi_rresp != 2'b00;
  end

endmodule
