// MAC lanes: operand select, operand registers, products and the sum of each lane group.
module efex_scorer_lanes #(
  parameter MAC_LANES = 32,
  parameter SUM_W = 16 + (MAC_LANES > 8) + (MAC_LANES > 16) + (MAC_LANES > 32)
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                flush,
  input  wire                scan_en,
  input  wire                op_layer1,
  input  wire                op_layer2,
  input  wire                op_layer3,
  input  wire                op_load,
  input  wire                op_first,
  input  wire [1:0]          op_step,
  input  wire                op_window_read,
  input  wire [2:0]          op_offset,
  input  wire [255:0]        weight_data,    // S1
  input  wire [45:0]         window_data,    // S1
  input  wire [63:0]         layer1_out,     // S1, eight layer-1 activations
  input  wire [31:0]         layer2_out,     // S1, four layer-2 activations
  output reg                 s1_load,
  output reg                 s1_layer2,
  output reg  [1:0]          s1_step,
  output reg                 s4_layer1,
  output reg                 s4_layer2,
  output reg                 s4_layer3,
  output reg                 s4_first,
  output reg  [1:0]          s4_step,
  output wire [8*SUM_W-1:0]  group_sum       // S4
);

  localparam IPC = MAC_LANES / 8;
  localparam GROUPS_PER_NEURON = (8 + IPC - 1) / IPC;
  localparam NEURONS_PER_STEP = 8 / GROUPS_PER_NEURON;
  localparam L2C = (4 + NEURONS_PER_STEP - 1) / NEURONS_PER_STEP;

  // CONTROL PIPELINE
  reg        s1_layer1;
  reg        s1_layer3;
  reg        s1_window_read;
  reg  [2:0] s1_offset;
  reg        s1_first;
  reg        s2_valid;
  reg        s2_layer1;
  reg        s2_layer2;
  reg        s2_layer3;
  reg        s2_first;
  reg  [1:0] s2_step;
  reg        s3_valid;
  reg        s3_layer1;
  reg        s3_layer2;
  reg        s3_layer3;
  reg        s3_first;
  reg  [1:0] s3_step;

  wire       s1_valid;

  assign s1_valid = s1_layer1 | s1_layer2 | s1_layer3;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      s1_layer1 <= 1'b0;
      s1_layer2 <= 1'b0;
      s1_layer3 <= 1'b0;
      s1_load <= 1'b0;
      s1_window_read <= 1'b0;
      s1_first <= 1'b0;
      s1_step <= 2'd0;
      s1_offset <= 3'd0;
      s2_valid <= 1'b0;
      s2_layer1 <= 1'b0;
      s2_layer2 <= 1'b0;
      s2_layer3 <= 1'b0;
      s2_first <= 1'b0;
      s2_step <= 2'd0;
      s3_valid <= 1'b0;
      s3_layer1 <= 1'b0;
      s3_layer2 <= 1'b0;
      s3_layer3 <= 1'b0;
      s3_first <= 1'b0;
      s3_step <= 2'd0;
      s4_layer1 <= 1'b0;
      s4_layer2 <= 1'b0;
      s4_layer3 <= 1'b0;
      s4_first <= 1'b0;
      s4_step <= 2'd0;
    end else begin
      s1_layer1 <= op_layer1;
      s1_layer2 <= op_layer2;
      s1_layer3 <= op_layer3;
      s1_load <= op_load;
      s1_window_read <= op_window_read;
      s1_first <= op_first;
      s1_step <= op_step;
      s1_offset <= op_offset;
      s2_valid <= s1_valid;
      s2_layer1 <= s1_layer1;
      s2_layer2 <= s1_layer2;
      s2_layer3 <= s1_layer3;
      s2_first <= s1_first;
      s2_step <= s1_step;
      s3_valid <= s2_valid;
      s3_layer1 <= s2_layer1;
      s3_layer2 <= s2_layer2;
      s3_layer3 <= s2_layer3;
      s3_first <= s2_first;
      s3_step <= s2_step;
      s4_layer1 <= s3_layer1;
      s4_layer2 <= s3_layer2;
      s4_layer3 <= s3_layer3;
      s4_first <= s3_first;
      s4_step <= s3_step;
    end
  end

  // STAGE CLOCKS
  wire word_clk;
  wire operand_clk;
  wire product_clk;
  wire sum_clk;

  efex_clock_gate u_word_gate (
    .clk    (clk),
    .enable (s1_window_read),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  efex_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (s1_valid),
    .scan_en(scan_en),
    .gclk   (operand_clk)
  );

  efex_clock_gate u_product_gate (
    .clk    (clk),
    .enable (s2_valid),
    .scan_en(scan_en),
    .gclk   (product_clk)
  );

  efex_clock_gate u_sum_gate (
    .clk    (clk),
    .enable (s3_valid),
    .scan_en(scan_en),
    .gclk   (sum_clk)
  );

  // LAYER-1 INPUTS
  // The step's inputs start at s1_offset in the pair {new word, last word}. A step
  // that reads no word takes all its inputs from the last word, and the zero upper
  // half also supplies the inputs past 89. word_q has no reset because the first
  // step of a window starts at offset 5 and so reads only the new word.
  reg  [39:0] word_q;
  wire [39:0] new_word;
  wire [79:0] input_pair;

  assign new_word = s1_window_read ? window_data[39:0] : 40'd0;
  assign input_pair = {new_word, word_q};

  always @(posedge word_clk) begin
    word_q <= new_word;
  end

  // LANES
  wire [16*MAC_LANES-1:0] products;

  genvar g;
  genvar j;
  genvar k;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      for (j = 0; j < IPC; j = j + 1) begin : g_lane
        // Late layers: lane group g serves part g % GROUPS_PER_NEURON of neuron slot
        // g / GROUPS_PER_NEURON, so every neuron of a late step sums whole groups.
        localparam [3:0] POSITION = j;
        localparam LANE = g * IPC + j;
        localparam SLOT = g / GROUPS_PER_NEURON;
        localparam INPUT = (g % GROUPS_PER_NEURON) * IPC + j;
        localparam LAYER2_LANE = (SLOT < NEURONS_PER_STEP) && (INPUT < 8);
        localparam LAYER3_LANE = (SLOT < 2) && (INPUT < 4);

        wire [3:0]     index;
        wire [7:0]     layer1_input;
        wire [7:0]     layer1_weight;
        wire [8*L2C-1:0] layer2_weights;
        reg  [7:0]     layer2_weight;
        wire [7:0]     layer2_input;
        wire [7:0]     layer3_weight;
        wire [7:0]     layer3_input;
        reg  [7:0]     weight;
        reg  [7:0]     activation;
        reg  [7:0]     weight_q;
        reg  [7:0]     activation_q;
        reg  [15:0]    product_q;
        wire [16:0]    product;
        integer        s;

        assign index = {1'b0, s1_offset} + POSITION;
        assign layer1_input = input_pair[8*index +: 8];
        assign layer1_weight = weight_data[8*LANE +: 8];

        for (k = 0; k < L2C; k = k + 1) begin : g_step
          localparam NEURON = k * NEURONS_PER_STEP + SLOT;
          if (LAYER2_LANE && (NEURON < 4)) begin : g_used
            assign layer2_weights[8*k+7:8*k] = weight_data[8*(8*NEURON+INPUT) +: 8];
          end else begin : g_idle
            assign layer2_weights[8*k+7:8*k] = 8'd0;
          end
        end

        if (LAYER2_LANE) begin : g_layer2
          assign layer2_input = layer1_out[8*INPUT +: 8];
        end else begin : g_no_layer2
          assign layer2_input = 8'd0;
        end

        if (LAYER3_LANE) begin : g_layer3
          assign layer3_weight = weight_data[8*(4*SLOT+INPUT) +: 8];
          assign layer3_input = layer2_out[8*INPUT +: 8];
        end else begin : g_no_layer3
          assign layer3_weight = 8'd0;
          assign layer3_input = 8'd0;
        end

        always @(*) begin
          layer2_weight = 8'd0;
          for (s = 0; s < L2C; s = s + 1) begin
            if (s1_step == s[1:0]) begin
              layer2_weight = layer2_weights[8*s +: 8];
            end
          end
        end

        // OPERAND SELECT
        always @(*) begin
          if (s1_layer2) begin
            weight = layer2_weight;
            activation = layer2_input;
          end else if (s1_layer3) begin
            weight = layer3_weight;
            activation = layer3_input;
          end else begin
            weight = layer1_weight;
            activation = layer1_input;
          end
        end

        always @(posedge operand_clk) begin
          weight_q <= weight;
          activation_q <= activation;
        end

        // PRODUCT
        // Signed weight times unsigned input fits in 16 bits.
        assign product = $signed(weight_q) * $signed({1'b0, activation_q});

        always @(posedge product_clk) begin
          product_q <= product[15:0];
        end

        assign products[16*LANE+15:16*LANE] = product_q;
      end

      // GROUP SUM
      reg [SUM_W-1:0] sum;
      reg [SUM_W-1:0] sum_q;
      integer         p;

      always @(*) begin
        sum = {SUM_W{1'b0}};
        for (p = 0; p < IPC; p = p + 1) begin
          sum = sum + {{(SUM_W-16){products[16*(g*IPC+p)+15]}}, products[16*(g*IPC+p) +: 16]};
        end
      end

      always @(posedge sum_clk) begin
        sum_q <= sum;
      end

      assign group_sum[SUM_W*g+SUM_W-1:SUM_W*g] = sum_q;
    end
  endgenerate

endmodule
