// Formatter: per-engine seed queues, result pairing, output arbiter and TOB register.
module efex_formatter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,      // synchronizer output, one cycle ahead of rst_n
  input  wire [3:0]   iso,
  input  wire [7:0]   newest_xing,
  input  wire [3:0]   fmt_push,
  input  wire [7:0]   fmt_xing,
  input  wire [2:0]   fmt_eta,
  input  wire [2:0]   fmt_phi,
  input  wire         fmt_scored,
  input  wire [3:0]   fmt_gathered,
  input  wire [67:0]  fmt_window_et,   // engine k in [17k+16:17k]
  input  wire [55:0]  fmt_seed_et,     // engine k in [14k+13:14k]
  input  wire [3:0]   fmt_mixed,
  output wire [3:0]   fmt_full,
  input  wire [3:0]   res_valid,
  input  wire [31:0]  res_score0,      // partition k in [8k+7:8k]
  input  wire [31:0]  res_score1,
  output wire         tob_valid,
  output wire [63:0]  tob_data,
  output wire         tob_sent,
  output wire         drop_ring
);

  reg         tob_valid_q;
  reg  [59:0] tob_field_q;             // TOB bits [63:4]
  reg         drop_ring_q;
  reg  [1:0]  last_q;

  wire [3:0]  ready;
  wire [3:0]  drop;
  wire [3:0]  pop;
  wire [15:0] bcid;
  wire [11:0] eta;
  wire [11:0] phi;
  wire [3:0]  scored;
  wire [67:0] window_et;
  wire [55:0] seed_et;
  wire [31:0] score0;
  wire [31:0] score1;
  wire [1:0]  next1;
  wire [1:0]  next2;
  wire [1:0]  next3;
  wire [1:0]  winner;
  wire        take;
  wire        send;
  wire [59:0] field;

  genvar k;

  // QUEUES
  generate
    for (k = 0; k < 4; k = k + 1) begin : queue
      efex_formatter_queue u_queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .iso               (iso[k]),
        .newest_xing       (newest_xing),
        .push              (fmt_push[k]),
        .push_xing         (fmt_xing),
        .push_eta          (fmt_eta),
        .push_phi          (fmt_phi),
        .push_scored       (fmt_scored),
        .gathered          (fmt_gathered[k]),
        .gathered_window_et(fmt_window_et[17*k+16:17*k]),
        .gathered_seed_et  (fmt_seed_et[14*k+13:14*k]),
        .gathered_mixed    (fmt_mixed[k]),
        .res_valid         (res_valid[k]),
        .res_score0        (res_score0[8*k+7:8*k]),
        .res_score1        (res_score1[8*k+7:8*k]),
        .pop               (pop[k]),
        .full              (fmt_full[k]),
        .head_ready        (ready[k]),
        .head_drop         (drop[k]),
        .head_bcid         (bcid[4*k+3:4*k]),
        .head_eta          (eta[3*k+2:3*k]),
        .head_phi          (phi[3*k+2:3*k]),
        .head_scored       (scored[k]),
        .head_window_et    (window_et[17*k+16:17*k]),
        .head_seed_et      (seed_et[14*k+13:14*k]),
        .head_score0       (score0[8*k+7:8*k]),
        .head_score1       (score1[8*k+7:8*k])
      );
    end
  endgenerate

  // OUTPUT ARBITER
  assign next1  = last_q + 2'd1;
  assign next2  = last_q + 2'd2;
  assign next3  = last_q + 2'd3;
  assign winner = ready[next1] ? next1 :
                  ready[next2] ? next2 :
                  ready[next3] ? next3 :
                  last_q;

  assign take = (ready != 4'd0);
  assign pop  = take ? (4'd1 << winner) : 4'd0;
  assign send = take & ~drop[winner];

  always @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 2'd3;
    end else if (take) begin
      last_q <= winner;
    end
  end

  // TOB REGISTER
  assign field = {scored[winner],
                  bcid[4*winner +: 4],
                  eta[3*winner +: 3],
                  phi[3*winner +: 3],
                  window_et[17*winner +: 17],
                  seed_et[14*winner +: 14],
                  score0[8*winner +: 8],
                  score1[8*winner +: 8],
                  winner};

  // The TOB register follows port_rst_n, so the port is idle from the first
  // edge of a core reset although the queues reset one cycle later.
  always @(posedge clk) begin
    if (!port_rst_n) begin
      tob_valid_q <= 1'b0;
      drop_ring_q <= 1'b0;
    end else begin
      tob_valid_q <= send;
      drop_ring_q <= take & drop[winner];
    end
  end

  // The field has no reset and loads zero whenever no TOB is sent. Gating the
  // load with port_rst_n keeps it zero from the first reset edge, before send is known.
  wire send_field = send & port_rst_n;

  always @(posedge clk) begin
    tob_field_q <= send_field ? field : 60'd0;
  end

  assign tob_valid = tob_valid_q;
  assign tob_data  = {tob_field_q, 4'd0};
  assign tob_sent  = tob_valid_q;
  assign drop_ring = drop_ring_q;

endmodule
