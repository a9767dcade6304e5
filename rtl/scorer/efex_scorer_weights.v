// Weight store with its lane staging register and the shared read and write port.
module efex_scorer_weights (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         wt_valid,
  input  wire [8:0]   wt_addr,
  input  wire [31:0]  wt_data,
  input  wire         read,          // S0 read request from the sequencer
  input  wire [5:0]   read_addr,
  output wire [255:0] read_data      // S1
);

  wire [2:0]   lane;
  wire [5:0]   word;
  wire         store;
  wire [223:0] staged;
  wire [255:0] store_data;
  wire         enable;
  wire [5:0]   addr;

  assign lane = wt_addr[2:0];
  assign word = wt_addr[8:3];
  assign store = wt_valid & (lane == 3'd7);

  // LANE STAGING
  genvar l;
  generate
    for (l = 0; l < 7; l = l + 1) begin : g_stage
      wire       load;
      wire       gclk;
      reg [31:0] lane_q;

      assign load = wt_valid & (lane == l);

      efex_clock_gate u_gate (
        .clk    (clk),
        .enable (load),
        .scan_en(scan_en),
        .gclk   (gclk)
      );

      always @(posedge gclk) begin
        lane_q <= wt_data;
      end

      assign staged[32*l+31:32*l] = lane_q;
    end
  endgenerate

  // STORE PORT
  // Weight writes only arrive while the partition is flushed, so they never meet a
  // sequencer read. The write still wins the port.
  assign store_data = {wt_data, staged};
  assign enable = store | read;
  assign addr = store ? word : read_addr;

  efex_weight_ram u_store (
    .clk   (clk),
    .enable(enable),
    .write (store),
    .addr  (addr),
    .wdata (store_data),
    .rdata (read_data)
  );

endmodule
