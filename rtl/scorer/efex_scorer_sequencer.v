// Issues one lane operation a cycle: layer-1 steps, the late layers of the previous window and the bias read.
module efex_scorer_sequencer #(
  parameter MAC_LANES = 32
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       flush,
  input  wire [1:0] window_ready,
  output reg        op_layer1,
  output reg        op_layer2,
  output reg        op_layer3,
  output reg        op_load,
  output reg        op_first,
  output reg  [1:0] op_step,          // layer-2 step
  output reg  [5:0] op_weight_addr,
  output reg        op_window_read,
  output reg        op_window_buffer,
  output reg  [4:0] op_window_addr,
  output reg  [2:0] op_offset,        // first input of the step, counted from the last word read
  output wire       op_release
);

  localparam IPC = MAC_LANES / 8;
  localparam L1C = (90 + IPC - 1) / IPC;
  localparam GROUPS_PER_NEURON = (8 + IPC - 1) / IPC;
  localparam NEURONS_PER_STEP = 8 / GROUPS_PER_NEURON;
  localparam L2C = (4 + NEURONS_PER_STEP - 1) / NEURONS_PER_STEP;

  // Late slots, counted from the last layer-1 step (count 1). A layer-2 step reads
  // the layer-1 sums as they leave the accumulators, and layer 3 reads the layer-2
  // sums one cycle after the last of them is written.
  localparam LAYER2_SLOT = 4;
  localparam LAYER2_END = LAYER2_SLOT + L2C;
  localparam LAYER3_SLOT = 7 + L2C;
  localparam LAST_STEP = L1C - 1;

  localparam [4:0] WORDS = 5'd18;
  localparam [2:0] START_OFFSET = 3'd5;

  reg        bias_loaded;
  reg        layer1_active;
  reg        read_buffer;
  reg  [4:0] layer1_count;
  reg  [4:0] words_read;
  reg  [2:0] offset;
  reg  [3:0] late_count;

  wire       layer2_slot;
  wire       layer3_slot;
  wire       late_slot;
  wire       start;
  wire       layer1_issue;
  wire       load_issue;
  wire       last_step;
  wire       new_word;
  wire [3:0] offset_end;
  wire [3:0] offset_after_word;
  wire [3:0] late_step;

  // SLOT CHOICE
  assign layer2_slot = (late_count >= LAYER2_SLOT[3:0]) && (late_count < LAYER2_END[3:0]);
  assign layer3_slot = (late_count == LAYER3_SLOT[3:0]);
  assign late_slot = layer2_slot | layer3_slot;
  assign start = ~layer1_active & window_ready[read_buffer];
  assign layer1_issue = ~late_slot & bias_loaded & (layer1_active | start);
  assign load_issue = ~late_slot & ~bias_loaded;

  // INPUT WALK
  // A step needs a new word when its last input lies past the last word read. No
  // step needs two new words while IPC is at most five.
  assign offset_end = {1'b0, offset} + IPC[3:0];
  assign new_word = (offset_end > 4'd5) && (words_read < WORDS);
  assign offset_after_word = offset_end - 4'd5;
  assign last_step = (layer1_count == LAST_STEP[4:0]);
  assign late_step = late_count - LAYER2_SLOT[3:0];

  // OPERATION REGISTER
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      op_layer1 <= 1'b0;
      op_layer2 <= 1'b0;
      op_layer3 <= 1'b0;
      op_load <= 1'b0;
      op_first <= 1'b0;
      op_step <= 2'd0;
      op_weight_addr <= 6'd0;
      op_window_read <= 1'b0;
      op_window_buffer <= 1'b0;
      op_window_addr <= 5'd0;
      op_offset <= 3'd0;
    end else begin
      op_layer1 <= layer1_issue;
      op_layer2 <= layer2_slot;
      op_layer3 <= layer3_slot;
      op_load <= load_issue;
      op_first <= (layer1_count == 5'd0);
      op_step <= late_step[1:0];
      if (layer2_slot) begin
        op_weight_addr <= 6'd32;
      end else if (layer3_slot) begin
        op_weight_addr <= 6'd33;
      end else if (!bias_loaded) begin
        op_weight_addr <= 6'd34;
      end else begin
        op_weight_addr <= {1'b0, layer1_count};
      end
      op_window_read <= layer1_issue & new_word;
      op_window_buffer <= read_buffer;
      op_window_addr <= words_read;
      op_offset <= offset;
    end
  end

  assign op_release = op_window_read && (op_window_addr == WORDS - 5'd1);

  // LAYER-1 PROGRESS
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      bias_loaded <= 1'b0;
      layer1_active <= 1'b0;
      read_buffer <= 1'b0;
      layer1_count <= 5'd0;
      words_read <= 5'd0;
      offset <= START_OFFSET;
    end else begin
      if (load_issue) begin
        bias_loaded <= 1'b1;
      end
      if (layer1_issue) begin
        if (last_step) begin
          layer1_active <= 1'b0;
          read_buffer <= ~read_buffer;
          layer1_count <= 5'd0;
          words_read <= 5'd0;
          offset <= START_OFFSET;
        end else begin
          layer1_active <= 1'b1;
          layer1_count <= layer1_count + 5'd1;
          if (new_word) begin
            words_read <= words_read + 5'd1;
            offset <= offset_after_word[2:0];
          end else begin
            offset <= offset_end[2:0];
          end
        end
      end
    end
  end

  // LATE SLOT COUNT
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      late_count <= 4'd0;
    end else if (layer1_issue && last_step) begin
      late_count <= 4'd1;
    end else if (layer3_slot) begin
      late_count <= 4'd0;
    end else if (late_count != 4'd0) begin
      late_count <= late_count + 4'd1;
    end
  end

endmodule
