// Link receiver: beat count, crossing number and per-tower sums.
module efex_ingest_link (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_valid,
  input  wire         port_first,
  input  wire [399:0] port_data,
  input  wire [7:0]   port_xing,
  output reg          beat_valid,
  output reg          beat_first,
  output reg  [3:0]   beat_number,
  output reg  [7:0]   xing,
  output reg  [399:0] towers,
  output reg  [47:0]  middles,        // lane k at [12k+11:12k]
  output reg  [55:0]  totals,         // lane k at [14k+13:14k]
  output wire         next_valid,     // beat_valid of the next cycle
  output wire         next_bank_high, // phi parity of the next cycle's beat, selects the bank of each lane's pair
  output wire [15:0]  lane_slot       // lane k at [4k+3:4k]
);

  // BEAT COUNT
  reg [4:0] count_q;                  // beats taken in this crossing, 16 when complete

  wire in_crossing = (count_q != 5'd0) & ~count_q[4];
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
  wire [47:0] lane_middle;
  wire [55:0] lane_total;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      efex_ingest_tower_sum u_sum (
        .tower (port_data[100*k+99:100*k]),
        .middle(lane_middle[12*k+11:12*k]),
        .total (lane_total[14*k+13:14*k])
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
    beat_number <= port_first ? 4'd0 : count_q[3:0];
    towers      <= port_data;
    middles     <= lane_middle;
    totals      <= lane_total;
  end

  always @(posedge clk) begin
    if (!rst_n)
      xing <= 8'd0;
    else if (accept && port_first)
      xing <= port_xing;
  end

  // BANK SLOT
  // Beat b holds phi 1 + b/2 and eta 1 + 4(b mod 2) + k, so the slot is
  // 5 (eta div 4) + (phi div 2) and only lane 3 reaches the next eta group.
  wire [3:0] phi_half = ({1'b0, beat_number[3:1]} + 4'd1) >> 1;

  // The bank select is given one cycle ahead, for the write enable that each bank registers
  // beside its queue.
  assign next_valid     = accept;
  assign next_bank_high = port_first | ~count_q[1];

  assign lane_slot[3:0]   = (beat_number[0] ? 4'd5 : 4'd0) + phi_half;
  assign lane_slot[7:4]   = (beat_number[0] ? 4'd5 : 4'd0) + phi_half;
  assign lane_slot[11:8]  = (beat_number[0] ? 4'd5 : 4'd0) + phi_half;
  assign lane_slot[15:12] = (beat_number[0] ? 4'd10 : 4'd5) + phi_half;

endmodule
