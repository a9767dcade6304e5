// Formatter queue of one engine, four seeds in dispatch order.
module efex_formatter_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        iso,
  input  wire [7:0]  newest_xing,
  input  wire        push,
  input  wire [7:0]  push_xing,
  input  wire [2:0]  push_eta,
  input  wire [2:0]  push_phi,
  input  wire        push_scored,
  input  wire        gathered,
  input  wire [16:0] gathered_window_et,
  input  wire [13:0] gathered_seed_et,
  input  wire        gathered_mixed,
  input  wire        res_valid,
  input  wire [7:0]  res_score0,
  input  wire [7:0]  res_score1,
  input  wire        pop,
  output wire        full,
  output wire        head_ready,
  output wire        head_drop,
  output wire [3:0]  head_bcid,
  output wire [2:0]  head_eta,
  output wire [2:0]  head_phi,
  output wire        head_scored,
  output wire [16:0] head_window_et,
  output wire [13:0] head_seed_et,
  output wire [7:0]  head_score0,
  output wire [7:0]  head_score1
);

  reg  [7:0]  xing_q      [0:3];
  reg  [5:0]  position_q  [0:3];   // {eta, phi}
  reg  [16:0] window_et_q [0:3];
  reg  [13:0] seed_et_q   [0:3];
  reg  [3:0]  scored_q;
  reg  [3:0]  gathered_q;
  reg  [3:0]  mixed_q;
  reg  [1:0]  write_ptr_q;
  reg  [1:0]  read_ptr_q;
  reg  [2:0]  count_q;
  reg         result_q;
  reg  [7:0]  score0_q;
  reg  [7:0]  score1_q;

  wire [1:0]  gather_ptr;
  wire [7:0]  head_age;
  wire        not_empty;

  genvar i;

  // The engine gathers one seed at a time, so its gather always belongs to the newest entry.
  assign gather_ptr = write_ptr_q - 2'd1;

  // ENTRIES
  generate
    for (i = 0; i < 4; i = i + 1) begin : entry
      always @(posedge clk) begin
        if (push & (write_ptr_q == i)) begin
          xing_q[i]     <= push_xing;
          position_q[i] <= {push_eta, push_phi};
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          gathered_q[i] <= 1'b0;
          mixed_q[i]    <= 1'b0;
        end else if (push & (write_ptr_q == i)) begin
          gathered_q[i] <= 1'b0;
        end else if (gathered & (gather_ptr == i)) begin
          gathered_q[i] <= 1'b1;
          mixed_q[i]    <= gathered_mixed;
        end
      end

      always @(posedge clk) begin
        if (gathered & (gather_ptr == i)) begin
          window_et_q[i] <= gathered_window_et;
          seed_et_q[i]   <= gathered_seed_et;
        end
      end

      // Isolation turns every seed of the queue unscored, including one pushed in the same cycle.
      always @(posedge clk) begin
        if (!rst_n) begin
          scored_q[i] <= 1'b0;
        end else if (iso) begin
          scored_q[i] <= 1'b0;
        end else if (push & (write_ptr_q == i)) begin
          scored_q[i] <= push_scored;
        end
      end
    end
  endgenerate

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q  <= 2'd0;
      count_q     <= 3'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      if (push & ~pop) begin
        count_q <= count_q + 3'd1;
      end else if (pop & ~push) begin
        count_q <= count_q - 3'd1;
      end
    end
  end

  assign full      = count_q[2];
  assign not_empty = (count_q != 3'd0);

  // HEAD RESULT
  // A partition answers in window order, so its result always belongs to the head entry.
  always @(posedge clk) begin
    if (!rst_n) begin
      result_q <= 1'b0;
    end else if (pop) begin
      result_q <= 1'b0;
    end else if (res_valid & scored_q[read_ptr_q] & ~iso) begin
      result_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (~pop & res_valid & scored_q[read_ptr_q] & ~iso) begin
      score0_q <= res_score0;
      score1_q <= res_score1;
    end
  end

  // HEAD
  assign head_age       = newest_xing - xing_q[read_ptr_q];
  assign head_ready     = not_empty & gathered_q[read_ptr_q] & (~scored_q[read_ptr_q] | result_q);
  assign head_drop      = mixed_q[read_ptr_q] | (head_age[7:4] != 4'd0);
  assign head_bcid      = xing_q[read_ptr_q][3:0];
  assign head_eta       = position_q[read_ptr_q][5:3];
  assign head_phi       = position_q[read_ptr_q][2:0];
  assign head_scored    = scored_q[read_ptr_q];
  assign head_window_et = window_et_q[read_ptr_q];
  assign head_seed_et   = seed_et_q[read_ptr_q];
  assign head_score0    = scored_q[read_ptr_q] ? score0_q : 8'd0;
  assign head_score1    = scored_q[read_ptr_q] ? score1_q : 8'd0;

endmodule
