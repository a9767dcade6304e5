// Eight-to-four crossbar from the bank read registers to the gather engines.
module efex_gather_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [7:0]   rd_valid,
  input  wire [15:0]  rd_engine,   // bank b in [2b+1:2b]
  input  wire [783:0] rd_data,     // bank b in [98b+97:98b]
  output wire [3:0]   xbar_valid,
  output wire [391:0] xbar_data    // engine k in [98k+97:98k]
);

  reg  [3:0]    valid_q;
  reg  [391:0]  data_q;

  wire [31:0]   hit;               // bank b to engine k at bit 8k+b
  wire [3135:0] masked;            // bank b to engine k at [784k+98b+97:784k+98b]
  wire [391:0]  merged;

  genvar b;
  genvar k;

  // TAG MATCH
  generate
    for (k = 0; k < 4; k = k + 1) begin : match
      for (b = 0; b < 8; b = b + 1) begin : bank
        assign hit[8*k+b] = rd_valid[b] & (rd_engine[2*b+1:2*b] == k);
        assign masked[784*k+98*b+97:784*k+98*b] = rd_data[98*b+97:98*b] & {98{hit[8*k+b]}};
      end
    end
  endgenerate

  // AND-OR SELECT
  // An engine is granted one read a cycle at most and every read takes the same number of cycles,
  // so at most one bank carries its tag in a cycle.
  generate
    for (k = 0; k < 4; k = k + 1) begin : select
      assign merged[98*k+97:98*k] = masked[784*k+97:784*k]     | masked[784*k+195:784*k+98]  |
                                    masked[784*k+293:784*k+196] | masked[784*k+391:784*k+294] |
                                    masked[784*k+489:784*k+392] | masked[784*k+587:784*k+490] |
                                    masked[784*k+685:784*k+588] | masked[784*k+783:784*k+686];
    end
  endgenerate

  // CROSSBAR REGISTER
  generate
    for (k = 0; k < 4; k = k + 1) begin : register
      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q[k] <= 1'b0;
        end else begin
          valid_q[k] <= (hit[8*k+7:8*k] != 8'd0);
        end
      end

      always @(posedge clk) begin
        if (hit[8*k+7:8*k] != 8'd0) begin
          data_q[98*k+97:98*k] <= merged[98*k+97:98*k];
        end
      end
    end
  endgenerate

  assign xbar_valid = valid_q;
  assign xbar_data  = data_q;

endmodule
