// Halo transmitter: edge towers of the link through a FIFO, sent two a beat.
module efex_ingest_halo_tx (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         beat_valid,
  input  wire         beat_first,
  input  wire [3:0]   beat_number,
  input  wire [3:0]   beat_bcid,
  input  wire [399:0] towers,
  output reg          out_valid,
  output reg          out_first,
  output reg  [3:0]   out_bcid,
  output reg  [199:0] out_data
);

  // EDGE TOWERS OF A BEAT
  // Beats 0, 1, 14 and 15 hold a phi edge row and give all four towers.
  // Other beats give the eta edge tower only, lane 0 on even beats and
  // lane 3 on odd ones.
  wire       whole_beat = (beat_number[3:1] == 3'd0) | (beat_number[3:1] == 3'd7);
  wire [2:0] push_count = ~beat_valid ? 3'd0 : whole_beat ? 3'd4 : 3'd1;

  wire [104:0] slot0 = {beat_first, beat_bcid, (whole_beat | ~beat_number[0]) ? towers[99:0] : towers[399:300]};
  wire [104:0] slot1 = {1'b0, beat_bcid, towers[199:100]};
  wire [104:0] slot2 = {1'b0, beat_bcid, towers[299:200]};
  wire [104:0] slot3 = {1'b0, beat_bcid, towers[399:300]};

  // FIFO
  // Ten entries of {first, bcid, tower}. Six hold a crossing sent with no
  // idle beats, but beats 14 and 15 of one crossing followed at once by
  // beats 0 and 1 of the next bring 16 towers in four cycles and need ten.
  // The read side always takes an aligned pair, so the read pointer counts pairs.
  reg [1049:0] entry_q;
  reg [3:0]    write_q;               // next entry to fill, 0 to 9
  reg [2:0]    read_q;                // next pair to send, 0 to 4
  reg [3:0]    count_q;               // entries held, 0 to 10

  wire       send       = count_q >= 4'd2;
  wire [3:0] kept       = send ? count_q - 4'd2 : count_q;
  wire [3:0] room       = 4'd10 - kept;
  wire [3:0] push_taken = ({1'b0, push_count} > room) ? room : {1'b0, push_count};
  wire [4:0] write_sum  = {1'b0, write_q} + {1'b0, push_taken};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 4'd0;
      read_q  <= 3'd0;
      count_q <= 4'd0;
    end else begin
      write_q <= (write_sum >= 5'd10) ? write_sum[3:0] - 4'd10 : write_sum[3:0];
      count_q <= kept + push_taken;
      if (send)
        read_q <= (read_q == 3'd4) ? 3'd0 : read_q + 3'd1;
    end
  end

  genvar i;
  generate
    for (i = 0; i < 10; i = i + 1) begin : g_entry
      wire [3:0] offset = (i >= write_q) ? i - write_q : i + 4'd10 - write_q;
      always @(posedge clk) begin
        if (offset < push_taken) begin
          case (offset)
            4'd0:    entry_q[105*i+104:105*i] <= slot0;
            4'd1:    entry_q[105*i+104:105*i] <= slot1;
            4'd2:    entry_q[105*i+104:105*i] <= slot2;
            default: entry_q[105*i+104:105*i] <= slot3;
          endcase
        end
      end
    end
  endgenerate

  // OUTPUT REGISTERS
  reg [209:0] pair;

  always @(*) begin
    case (read_q)
      3'd0:    pair = entry_q[209:0];
      3'd1:    pair = entry_q[419:210];
      3'd2:    pair = entry_q[629:420];
      3'd3:    pair = entry_q[839:630];
      default: pair = entry_q[1049:840];
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= send;
  end

  // The data side has no reset and loads zero on every idle beat. Gating the
  // load with rst_n keeps it zero from the first reset edge, before send is known.
  wire send_data = send & rst_n;

  always @(posedge clk) begin
    if (send_data) begin
      out_first <= pair[104];
      out_bcid  <= pair[103:100];
      out_data  <= {pair[204:105], pair[99:0]};
    end else begin
      out_first <= 1'b0;
      out_bcid  <= 4'd0;
      out_data  <= 200'd0;
    end
  end

endmodule
