// Halo receiver: beat count, crossing number and per-tower sums.
module efex_ingest_halo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_valid,
  input  wire         port_first,
  input  wire [199:0] port_data,
  input  wire [7:0]   port_xing,
  output reg          beat_valid,
  output reg          beat_first,
  output reg  [4:0]   beat_number,
  output reg  [7:0]   xing,
  output reg  [199:0] towers,
  output reg  [23:0]  middles,        // slot s at [12s+11:12s]
  output reg  [27:0]  totals,         // slot s at [14s+13:14s]
  output wire         next_valid,     // beat_valid of the next cycle
  output wire [5:0]   next_slot_bank, // bank of slot s in the next cycle's beat at [3s+2:3s]
  output wire [7:0]   slot_address    // slot s at [4s+3:4s], the bank slot S
);

  // BEAT COUNT
  reg [4:0] count_q;                  // beats taken in this crossing, 18 when complete

  wire in_crossing = (count_q != 5'd0) & (count_q < 5'd18);
  wire accept      = port_valid & (port_first | in_crossing);

  always @(posedge clk) begin
    if (!rst_n)
      count_q <= 5'd0;
    else if (accept && port_first)
      count_q <= 5'd1;
    else if (accept)
      count_q <= count_q + 5'd1;
  end

  // TOWER SUMS
  wire [23:0] slot_middle;
  wire [27:0] slot_total;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_slot
      efex_ingest_tower_sum u_sum (
        .tower (port_data[100*s+99:100*s]),
        .middle(slot_middle[12*s+11:12*s]),
        .total (slot_total[14*s+13:14*s])
      );
    end
  endgenerate

  // STAGE REGISTERS
  always @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  always @(posedge clk) begin
    beat_first  <= port_first;
    beat_number <= port_first ? 5'd0 : count_q;
    towers      <= port_data;
    middles     <= slot_middle;
    totals      <= slot_total;
  end

  always @(posedge clk) begin
    if (!rst_n)
      xing <= 8'd0;
    else if (accept && port_first)
      xing <= port_xing;
  end

  // TOWER POSITION
  // Slot 1 always carries an odd eta, so it only reaches the odd banks. The position of a beat
  // is {eta of slot 1, eta of slot 0, phi}.
  function [11:0] position;
    input [4:0] beat;
    reg [3:0] eta_even;
    reg [3:0] phi;
    begin
      if (beat < 5'd5) begin
        phi      = 4'd0;
        eta_even = {beat[2:0], 1'b0};
      end else if (beat < 5'd13) begin
        phi      = beat[3:0] - 4'd4;
        eta_even = 4'd0;
      end else begin
        phi      = 4'd9;
        eta_even = {beat[2:0] - 3'd5, 1'b0};
      end
      position = {(beat >= 5'd5 && beat < 5'd13) ? 4'd9 : eta_even + 4'd1, eta_even, phi};
    end
  endfunction

  wire [3:0] eta_odd;
  wire [3:0] eta_even;
  wire [3:0] phi;
  assign {eta_odd, eta_even, phi} = position(beat_number);

  // The banks of the next cycle's beat, for the write enable that each bank registers beside its
  // queue.
  wire [3:0] next_eta_odd;
  wire [3:0] next_eta_even;
  wire [3:0] next_phi;
  assign {next_eta_odd, next_eta_even, next_phi} = position(port_first ? 5'd0 : count_q);
  assign next_valid     = accept;
  assign next_slot_bank = {next_phi[0], next_eta_odd[1:0], next_phi[0], next_eta_even[1:0]};

  wire [3:0] phi_half  = phi >> 1;
  wire [3:0] even_base = (eta_even >= 4'd8) ? 4'd10 : (eta_even >= 4'd4) ? 4'd5 : 4'd0;
  wire [3:0] odd_base  = (eta_odd >= 4'd8) ? 4'd10 : (eta_odd >= 4'd4) ? 4'd5 : 4'd0;

  assign slot_address[3:0] = even_base + phi_half;
  assign slot_address[7:4] = odd_base + phi_half;

endmodule
