// Neuron accumulators, biases and shifts, layer outputs and the layer-3 scores.
module efex_scorer_neurons #(
  parameter MAC_LANES = 32,
  parameter SUM_W = 16 + (MAC_LANES > 8) + (MAC_LANES > 16) + (MAC_LANES > 32)
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               flush,
  input  wire               scan_en,
  input  wire [255:0]       weight_data,   // S1
  input  wire               s1_load,
  input  wire               s1_layer2,
  input  wire [1:0]         s1_step,
  input  wire [8*SUM_W-1:0] group_sum,     // S4
  input  wire               s4_layer1,
  input  wire               s4_layer2,
  input  wire               s4_layer3,
  input  wire               s4_first,
  input  wire [1:0]         s4_step,
  output wire [63:0]        layer1_out,    // S1 operands of layer 2
  output wire [31:0]        layer2_out,    // S1 operands of layer 3
  output wire               score_valid,   // S5
  output wire [7:0]         score0,
  output wire [7:0]         score1
);

  localparam IPC = MAC_LANES / 8;
  localparam GROUPS_PER_NEURON = (8 + IPC - 1) / IPC;
  localparam NEURONS_PER_STEP = 8 / GROUPS_PER_NEURON;
  localparam L2C = (4 + NEURONS_PER_STEP - 1) / NEURONS_PER_STEP;

  genvar n;
  genvar k;

  // BIASES AND SHIFTS
  // Word 34 is read once after every reset and flush, since the store only changes
  // while the partition is flushed. The sequencer issues that read before the first
  // layer-1 step, so bias_q needs no reset.
  reg  [235:0] bias_q;
  wire         bias_clk;
  wire [3:0]   shift1;
  wire [3:0]   shift2;
  wire [3:0]   shift3;

  efex_clock_gate u_bias_gate (
    .clk    (clk),
    .enable (s1_load),
    .scan_en(scan_en),
    .gclk   (bias_clk)
  );

  always @(posedge bias_clk) begin
    bias_q <= weight_data[235:0];
  end

  assign shift1 = bias_q[227:224];
  assign shift2 = bias_q[231:228];
  assign shift3 = bias_q[235:232];

  // LAYER-1 ACCUMULATORS
  wire layer1_clk;

  efex_clock_gate u_layer1_gate (
    .clk    (clk),
    .enable (s4_layer1),
    .scan_en(scan_en),
    .gclk   (layer1_clk)
  );

  wire [63:0] layer1_now;

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_layer1
      reg  [23:0] sum_q;
      wire [23:0] bias;
      wire [23:0] base;
      wire [23:0] group;

      assign bias = {{8{bias_q[16*n+15]}}, bias_q[16*n+15:16*n]};
      assign group = {{(24-SUM_W){group_sum[SUM_W*n+SUM_W-1]}}, group_sum[SUM_W*n+SUM_W-1:SUM_W*n]};
      assign base = s4_first ? bias : sum_q;

      always @(posedge layer1_clk) begin
        sum_q <= base + group;
      end

      efex_scorer_requant u_requant (
        .sum       (sum_q),
        .shift     (shift1),
        .activation(layer1_now[8*n+7:8*n])
      );
    end
  endgenerate

  // LAYER-1 OUTPUT REGISTER
  // The first layer-2 step takes the outputs straight from the accumulators, which
  // the next window starts to overwrite one cycle later. Later steps read the copy.
  generate
    if (L2C > 1) begin : g_hold
      reg  [63:0] layer1_q;
      wire        hold_clk;

      efex_clock_gate u_hold_gate (
        .clk    (clk),
        .enable (s1_layer2 & (s1_step == 2'd0)),
        .scan_en(scan_en),
        .gclk   (hold_clk)
      );

      always @(posedge hold_clk) begin
        layer1_q <= layer1_now;
      end

      assign layer1_out = (s1_step == 2'd0) ? layer1_now : layer1_q;
    end else begin : g_direct
      assign layer1_out = layer1_now;
    end
  endgenerate

  // LATE NEURON SUMS
  // Slot s of a late step adds the groups s * GROUPS_PER_NEURON onwards to the bias
  // of its neuron, layer-2 neuron s4_step * NEURONS_PER_STEP + s or layer-3 neuron s.
  wire [24*NEURONS_PER_STEP-1:0] late_sum;

  generate
    for (n = 0; n < NEURONS_PER_STEP; n = n + 1) begin : g_slot
      reg  [15:0] layer2_bias;
      wire [15:0] layer3_bias;
      wire [15:0] bias;
      reg  [23:0] sum;
      integer     s;
      integer     p;

      always @(*) begin
        layer2_bias = 16'd0;
        for (s = 0; s < L2C; s = s + 1) begin
          if ((s4_step == s[1:0]) && (s * NEURONS_PER_STEP + n < 4)) begin
            layer2_bias = bias_q[16*(8+s*NEURONS_PER_STEP+n) +: 16];
          end
        end
      end

      if (n < 2) begin : g_layer3
        assign layer3_bias = bias_q[16*(12+n)+15:16*(12+n)];
      end else begin : g_no_layer3
        assign layer3_bias = 16'd0;
      end

      assign bias = s4_layer3 ? layer3_bias : layer2_bias;

      always @(*) begin
        sum = {{8{bias[15]}}, bias};
        for (p = 0; p < GROUPS_PER_NEURON; p = p + 1) begin
          sum = sum + {{(24-SUM_W){group_sum[SUM_W*(n*GROUPS_PER_NEURON+p)+SUM_W-1]}},
                       group_sum[SUM_W*(n*GROUPS_PER_NEURON+p) +: SUM_W]};
        end
      end

      assign late_sum[24*n+23:24*n] = sum;
    end
  endgenerate

  // LAYER-2 ACCUMULATORS
  wire [95:0] layer2_sum;

  generate
    for (k = 0; k < L2C; k = k + 1) begin : g_layer2_step
      wire step_clk;

      efex_clock_gate u_step_gate (
        .clk    (clk),
        .enable (s4_layer2 & (s4_step == k)),
        .scan_en(scan_en),
        .gclk   (step_clk)
      );

      for (n = 0; n < NEURONS_PER_STEP; n = n + 1) begin : g_neuron
        if (k * NEURONS_PER_STEP + n < 4) begin : g_used
          reg [23:0] sum_q;

          always @(posedge step_clk) begin
            sum_q <= late_sum[24*n+23:24*n];
          end

          assign layer2_sum[24*(k*NEURONS_PER_STEP+n)+23:24*(k*NEURONS_PER_STEP+n)] = sum_q;
        end
      end
    end

    for (n = 0; n < 4; n = n + 1) begin : g_layer2_out
      efex_scorer_requant u_requant (
        .sum       (layer2_sum[24*n+23:24*n]),
        .shift     (shift2),
        .activation(layer2_out[8*n+7:8*n])
      );
    end
  endgenerate

  // LAYER-3 ACCUMULATORS
  reg  [23:0] layer3_sum0_q;
  reg  [23:0] layer3_sum1_q;
  reg         score_valid_q;
  wire        layer3_clk;

  efex_clock_gate u_layer3_gate (
    .clk    (clk),
    .enable (s4_layer3),
    .scan_en(scan_en),
    .gclk   (layer3_clk)
  );

  always @(posedge layer3_clk) begin
    layer3_sum0_q <= late_sum[23:0];
    layer3_sum1_q <= late_sum[47:24];
  end

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      score_valid_q <= 1'b0;
    end else begin
      score_valid_q <= s4_layer3;
    end
  end

  // SCORES
  efex_scorer_requant u_score0 (
    .sum       (layer3_sum0_q),
    .shift     (shift3),
    .activation(score0)
  );

  efex_scorer_requant u_score1 (
    .sum       (layer3_sum1_q),
    .shift     (shift3),
    .activation(score1)
  );

  assign score_valid = score_valid_q;

endmodule
