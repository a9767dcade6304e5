// Gather engine that reads one seed window and feeds its scorer partition.
module efex_gather_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        iso,
  input  wire        buf_release,
  output wire        eligible,
  input  wire        dispatch,
  input  wire [7:0]  head_xing,
  input  wire [2:0]  head_eta,
  input  wire [2:0]  head_phi,
  output wire        rd_req,
  output wire [2:0]  rd_bank,
  output wire [7:0]  rd_addr,
  input  wire        rd_grant,
  input  wire        xbar_valid,
  input  wire [97:0] xbar_data,   // {epoch, T, x9..x0}
  output wire        win_valid,
  output wire [45:0] win_data,
  output wire        gathered,
  output wire [16:0] window_et,
  output wire [13:0] seed_et,
  output wire        mixed
);

  reg         busy_q;
  reg         scored_q;
  reg  [7:0]  xing_q;
  reg  [2:0]  eta_q;
  reg  [2:0]  phi_q;
  reg  [1:0]  column_q;
  reg  [1:0]  row_q;
  reg         req_q;
  reg         gap_q;
  reg  [2:0]  rd_bank_q;
  reg  [7:0]  rd_addr_q;
  reg  [3:0]  returns_q;
  reg  [16:0] window_et_q;
  reg  [13:0] seed_et_q;
  reg         mixed_q;
  reg         gathered_q;
  reg         upper_q;
  reg  [1:0]  credit_q;

  wire [3:0]  tower_e;
  wire [3:0]  tower_p;
  wire [3:0]  crossing_low;
  wire [3:0]  slot;
  wire        last_read;
  wire        last_return;
  wire [13:0] tower_total;
  wire        credit_used;

  // CREDITS
  assign credit_used = dispatch & ~iso;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 2'd2;
    end else if (iso) begin
      credit_q <= 2'd2;
    end else begin
      credit_q <= credit_q + {1'b0, buf_release} - {1'b0, credit_used};
    end
  end

  assign eligible = ~busy_q & (iso | (credit_q != 2'd0));

  // SEED
  always @(posedge clk) begin
    if (dispatch) begin
      xing_q <= head_xing;
      eta_q  <= head_eta;
      phi_q  <= head_phi;
    end
  end

  // A seed that sees isolation at any point of its gather stays unscored, so a window is sent whole or not at all.
  always @(posedge clk) begin
    if (!rst_n) begin
      scored_q <= 1'b0;
    end else if (dispatch) begin
      scored_q <= ~iso;
    end else if (iso) begin
      scored_q <= 1'b0;
    end
  end

  // TOWER ADDRESS
  assign tower_e      = dispatch ? {1'b0, head_eta} : {1'b0, eta_q} + {2'b00, column_q};
  assign tower_p      = dispatch ? {1'b0, head_phi} : {1'b0, phi_q} + {2'b00, row_q};
  assign crossing_low = dispatch ? head_xing[3:0] : xing_q[3:0];
  assign slot         = {tower_e[3:2], 2'b00} + {2'b00, tower_e[3:2]} + {1'b0, tower_p[3:1]};

  always @(posedge clk) begin
    if (dispatch | gap_q) begin
      rd_bank_q <= {tower_p[0], tower_e[1:0]};
      rd_addr_q <= {crossing_low, slot};
    end
  end

  // READ REQUESTS
  assign last_read = (column_q == 2'd2) & (row_q == 2'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      req_q    <= 1'b0;
      gap_q    <= 1'b0;
      column_q <= 2'd0;
      row_q    <= 2'd0;
    end else if (dispatch) begin
      req_q    <= 1'b1;
      gap_q    <= 1'b0;
      column_q <= 2'd0;
      row_q    <= 2'd0;
    end else if (req_q & rd_grant) begin
      req_q <= 1'b0;
      gap_q <= ~last_read;
      if (column_q == 2'd2) begin
        column_q <= 2'd0;
        row_q    <= row_q + 2'd1;
      end else begin
        column_q <= column_q + 2'd1;
      end
    end else if (gap_q) begin
      req_q <= 1'b1;
      gap_q <= 1'b0;
    end
  end

  assign rd_req  = req_q;
  assign rd_bank = rd_bank_q;
  assign rd_addr = rd_addr_q;

  // RETURNED TOWERS
  assign tower_total = xbar_data[93:80];
  assign last_return = xbar_valid & (returns_q == 4'd8);

  always @(posedge clk) begin
    if (!rst_n) begin
      returns_q <= 4'd0;
      mixed_q   <= 1'b0;
    end else if (dispatch) begin
      returns_q <= 4'd0;
      mixed_q   <= 1'b0;
    end else if (xbar_valid) begin
      returns_q <= returns_q + 4'd1;
      if (xbar_data[97:94] != xing_q[7:4]) begin
        mixed_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (dispatch) begin
      window_et_q <= 17'd0;
      seed_et_q   <= 14'd0;
    end else if (xbar_valid) begin
      window_et_q <= window_et_q + {3'd0, tower_total};
      if (returns_q == 4'd4) begin
        seed_et_q <= tower_total;
      end
    end
  end

  // The engine is free again once its last tower is back, and the upper half of that tower still
  // leaves from the held crossbar register in the next cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      gathered_q <= 1'b0;
    end else begin
      gathered_q <= last_return;
      if (dispatch) begin
        busy_q <= 1'b1;
      end else if (last_return) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign gathered  = gathered_q;
  assign window_et = window_et_q;
  assign seed_et   = seed_et_q;
  assign mixed     = mixed_q;

  // WINDOW WORDS
  always @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= 1'b0;
    end else begin
      upper_q <= xbar_valid;
    end
  end

  assign win_valid = scored_q & ~iso & (xbar_valid | upper_q);
  assign win_data  = upper_q ? {6'd0, xbar_data[79:40]} : {6'd0, xbar_data[39:0]};

endmodule
