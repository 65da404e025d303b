// Read-port arbiter for one two-bank memory shared by the engines.
module mxe_read_arbiter #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // WRITE PORT
  input  logic                    write_valid,
  input  logic                    write_bank,
  input  logic [1:0]              claim,            // banks the anchor comparator reads

  // ENGINE REQUESTS
  input  logic [ENGINES-1:0]      primary_valid,
  input  logic [ENGINES-1:0]      primary_bank,
  input  logic [ENGINES-1:0][7:0] primary_address,
  input  logic [ENGINES-1:0]      secondary_valid,
  input  logic [ENGINES-1:0][7:0] secondary_address,
  output logic [ENGINES-1:0]      primary_grant,
  output logic [ENGINES-1:0]      secondary_grant,

  // BANK PORTS
  output logic [1:0]              read_valid,
  output logic [7:0]              read_address0,
  output logic [7:0]              read_address1
);

  localparam int TURN_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  logic [TURN_BITS-1:0]       turn;
  logic [1:0]                 busy;
  logic [1:0][ENGINES-1:0]    request;
  logic [1:0][ENGINES-1:0]    winner;
  logic [1:0][ENGINES-1:0]    first_grant;
  logic [1:0][ENGINES-1:0]    second_grant;
  logic [1:0][7:0]            address;

  function automatic logic [ENGINES-1:0] rotating_pick(input logic [ENGINES-1:0] bits,
                                                       input logic [TURN_BITS-1:0] first);
    logic found;
    int   index;
    rotating_pick = '0;
    found = 1'b0;
    for (int i = 0; i < ENGINES; i++) begin
      index = (int'(first) + i) % ENGINES;
      if (!found && bits[index]) begin
        rotating_pick[index] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  // PRIORITY TURN
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else if (int'(turn) == ENGINES - 1) begin
      turn <= '0;
    end else begin
      turn <= turn + 1'b1;
    end
  end

  // GRANTS
  // A write takes its bank first, and the comparator's read next. An
  // engine's second read goes to the other bank only with its first read
  // granted and no first read wanting that bank.
  assign busy[0] = (write_valid & ~write_bank) | claim[0];
  assign busy[1] = (write_valid & write_bank) | claim[1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        request[b][e] = primary_valid[e] & (primary_bank[e] == b[0]);
      end
      winner[b] = rotating_pick(request[b], turn);
      first_grant[b] = busy[b] ? '0 : winner[b];
    end
    for (int b = 0; b < 2; b++) begin
      second_grant[b] = (busy[b] | (|request[b])) ? '0 : (first_grant[1 - b] & secondary_valid);
    end
    primary_grant = first_grant[0] | first_grant[1];
    secondary_grant = second_grant[0] | second_grant[1];
  end

  // ADDRESS SELECT
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      address[b] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        address[b] = address[b] | ({8{first_grant[b][e]}} & primary_address[e])
                                | ({8{second_grant[b][e]}} & secondary_address[e]);
      end
      read_valid[b] = |{first_grant[b], second_grant[b]};
    end
  end

  assign read_address0 = address[0];
  assign read_address1 = address[1];

endmodule
