// Gather scheduler: dispatch, four gather engines and the read crossbar.
module efex_gather (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   iso,
  input  wire         head_valid,
  input  wire [7:0]   head_xing,
  input  wire [2:0]   head_eta,
  input  wire [2:0]   head_phi,
  output wire         head_pop,
  input  wire [3:0]   fmt_full,
  output wire [3:0]   fmt_push,
  output wire [7:0]   fmt_xing,
  output wire [2:0]   fmt_eta,
  output wire [2:0]   fmt_phi,
  output wire         fmt_scored,
  output wire [3:0]   fmt_gathered,
  output wire [67:0]  fmt_window_et,   // engine k in [17k+16:17k]
  output wire [55:0]  fmt_seed_et,     // engine k in [14k+13:14k]
  output wire [3:0]   fmt_mixed,
  output wire [3:0]   rd_req,
  output wire [11:0]  rd_bank,
  output wire [31:0]  rd_addr,
  input  wire [31:0]  rd_grant,        // bank b to engine k at bit 4b+k
  input  wire [7:0]   rd_valid,
  input  wire [15:0]  rd_engine,
  input  wire [783:0] rd_data,
  input  wire [3:0]   buf_release,
  output wire [3:0]   win_valid,
  output wire [183:0] win_data         // engine k in [46k+45:46k]
);

  wire [3:0]   eligible;
  wire [3:0]   dispatch;
  wire [3:0]   engine_grant;
  wire [3:0]   xbar_valid;
  wire [391:0] xbar_data;

  genvar k;

  // DISPATCH
  efex_gather_dispatch u_dispatch (
    .clk       (clk),
    .rst_n     (rst_n),
    .head_valid(head_valid),
    .eligible  (eligible),
    .fmt_full  (fmt_full),
    .dispatch  (dispatch),
    .head_pop  (head_pop)
  );

  assign fmt_push   = dispatch;
  assign fmt_xing   = head_xing;
  assign fmt_eta    = head_eta;
  assign fmt_phi    = head_phi;
  assign fmt_scored = (dispatch & ~iso) != 4'd0;

  // ENGINES
  generate
    for (k = 0; k < 4; k = k + 1) begin : engine
      assign engine_grant[k] = rd_grant[k]    | rd_grant[4+k]  | rd_grant[8+k]  | rd_grant[12+k] |
                               rd_grant[16+k] | rd_grant[20+k] | rd_grant[24+k] | rd_grant[28+k];

      efex_gather_engine u_engine (
        .clk        (clk),
        .rst_n      (rst_n),
        .iso        (iso[k]),
        .buf_release(buf_release[k]),
        .eligible   (eligible[k]),
        .dispatch   (dispatch[k]),
        .head_xing  (head_xing),
        .head_eta   (head_eta),
        .head_phi   (head_phi),
        .rd_req     (rd_req[k]),
        .rd_bank    (rd_bank[3*k+2:3*k]),
        .rd_addr    (rd_addr[8*k+7:8*k]),
        .rd_grant   (engine_grant[k]),
        .xbar_valid (xbar_valid[k]),
        .xbar_data  (xbar_data[98*k+97:98*k]),
        .win_valid  (win_valid[k]),
        .win_data   (win_data[46*k+45:46*k]),
        .gathered   (fmt_gathered[k]),
        .window_et  (fmt_window_et[17*k+16:17*k]),
        .seed_et    (fmt_seed_et[14*k+13:14*k]),
        .mixed      (fmt_mixed[k])
      );
    end
  endgenerate

  // CROSSBAR
  efex_gather_crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_valid),
    .rd_engine (rd_engine),
    .rd_data   (rd_data),
    .xbar_valid(xbar_valid),
    .xbar_data (xbar_data)
  );

endmodule
