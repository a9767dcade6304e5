// Scorer partition: window buffers, weight store, sequencer and MAC lanes of the 90-8-4-2 network.
module efex_scorer #(
  parameter MAC_LANES = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire        win_valid,
  input  wire [45:0] win_data,
  input  wire        wt_valid,
  input  wire [8:0]  wt_addr,
  input  wire [31:0] wt_data,
  output wire        res_valid,
  output wire [7:0]  res_score0,
  output wire [7:0]  res_score1,
  output wire        buf_release,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  localparam SUM_W = 16 + (MAC_LANES > 8) + (MAC_LANES > 16) + (MAC_LANES > 32);

  // INPUT REGISTERS
  reg        reset_n_q;              // the partition's reset
  reg        flush_q;
  reg        win_valid_q;
  reg [45:0] win_data_q;
  reg        wt_valid_q;
  reg [8:0]  wt_addr_q;
  reg [31:0] wt_data_q;

  always @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n_q) begin
      flush_q <= 1'b1;
      win_valid_q <= 1'b0;
      wt_valid_q <= 1'b0;
    end else begin
      flush_q <= flush;
      win_valid_q <= win_valid;
      wt_valid_q <= wt_valid;
    end
  end

  always @(posedge clk) begin
    win_data_q <= win_data;
    wt_addr_q <= wt_addr;
    wt_data_q <= wt_data;
  end

  // WINDOW BUFFERS
  wire [1:0]  window_ready;
  wire [45:0] window_data;
  wire        op_window_read;
  wire        op_window_buffer;
  wire [4:0]  op_window_addr;
  wire        op_release;

  efex_scorer_window u_window (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .flush         (flush_q),
    .win_valid     (win_valid_q),
    .win_data      (win_data_q),
    .read          (op_window_read),
    .read_buffer   (op_window_buffer),
    .read_addr     (op_window_addr),
    .release_buffer(op_release),
    .ready         (window_ready),
    .read_data     (window_data)
  );

  // SEQUENCER
  wire       op_layer1;
  wire       op_layer2;
  wire       op_layer3;
  wire       op_load;
  wire       op_first;
  wire [1:0] op_step;
  wire [5:0] op_weight_addr;
  wire [2:0] op_offset;

  efex_scorer_sequencer #(
    .MAC_LANES(MAC_LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .flush           (flush_q),
    .window_ready    (window_ready),
    .op_layer1       (op_layer1),
    .op_layer2       (op_layer2),
    .op_layer3       (op_layer3),
    .op_load         (op_load),
    .op_first        (op_first),
    .op_step         (op_step),
    .op_weight_addr  (op_weight_addr),
    .op_window_read  (op_window_read),
    .op_window_buffer(op_window_buffer),
    .op_window_addr  (op_window_addr),
    .op_offset       (op_offset),
    .op_release      (op_release)
  );

  // WEIGHT STORE
  wire [255:0] weight_data;

  efex_scorer_weights u_weights (
    .clk      (clk),
    .scan_en  (scan_en),
    .wt_valid (wt_valid_q),
    .wt_addr  (wt_addr_q),
    .wt_data  (wt_data_q),
    .read     (op_layer1 | op_layer2 | op_layer3 | op_load),
    .read_addr(op_weight_addr),
    .read_data(weight_data)
  );

  // MAC LANES
  wire               s1_load;
  wire               s1_layer2;
  wire [1:0]         s1_step;
  wire               s4_layer1;
  wire               s4_layer2;
  wire               s4_layer3;
  wire               s4_first;
  wire [1:0]         s4_step;
  wire [8*SUM_W-1:0] group_sum;
  wire [63:0]        layer1_out;
  wire [31:0]        layer2_out;

  efex_scorer_lanes #(
    .MAC_LANES(MAC_LANES),
    .SUM_W    (SUM_W)
  ) u_lanes (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .flush         (flush_q),
    .scan_en       (scan_en),
    .op_layer1     (op_layer1),
    .op_layer2     (op_layer2),
    .op_layer3     (op_layer3),
    .op_load       (op_load),
    .op_first      (op_first),
    .op_step       (op_step),
    .op_window_read(op_window_read),
    .op_offset     (op_offset),
    .weight_data   (weight_data),
    .window_data   (window_data),
    .layer1_out    (layer1_out),
    .layer2_out    (layer2_out),
    .s1_load       (s1_load),
    .s1_layer2     (s1_layer2),
    .s1_step       (s1_step),
    .s4_layer1     (s4_layer1),
    .s4_layer2     (s4_layer2),
    .s4_layer3     (s4_layer3),
    .s4_first      (s4_first),
    .s4_step       (s4_step),
    .group_sum     (group_sum)
  );

  // NEURONS
  wire       score_valid;
  wire [7:0] score0;
  wire [7:0] score1;

  efex_scorer_neurons #(
    .MAC_LANES(MAC_LANES),
    .SUM_W    (SUM_W)
  ) u_neurons (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .flush      (flush_q),
    .scan_en    (scan_en),
    .weight_data(weight_data),
    .s1_load    (s1_load),
    .s1_layer2  (s1_layer2),
    .s1_step    (s1_step),
    .group_sum  (group_sum),
    .s4_layer1  (s4_layer1),
    .s4_layer2  (s4_layer2),
    .s4_layer3  (s4_layer3),
    .s4_first   (s4_first),
    .s4_step    (s4_step),
    .layer1_out (layer1_out),
    .layer2_out (layer2_out),
    .score_valid(score_valid),
    .score0     (score0),
    .score1     (score1)
  );

  // OUTPUT REGISTERS
  reg       res_valid_q;
  reg [7:0] res_score0_q;
  reg [7:0] res_score1_q;
  reg       buf_release_q;
  wire      result;

  assign result = score_valid & reset_n_q & ~flush_q;

  always @(posedge clk) begin
    if (!reset_n_q || flush_q) begin
      res_valid_q <= 1'b0;
      buf_release_q <= 1'b0;
    end else begin
      res_valid_q <= score_valid;
      buf_release_q <= op_release;
    end
  end

  // The scores load on every edge with the same condition as res_valid_q, so they
  // read zero whenever res_valid is low, also in the first cycle of a reset or flush.
  always @(posedge clk) begin
    res_score0_q <= result ? score0 : 8'd0;
    res_score1_q <= result ? score1 : 8'd0;
  end

  assign res_valid = res_valid_q;
  assign res_score0 = res_score0_q;
  assign res_score1 = res_score1_q;
  assign buf_release = buf_release_q;

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

endmodule
