// AHB-Lite slave and the fabric side of the register handshake.
module efex_control_ahb (
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,
  input  wire         core_rst_n,
  output wire         req,
  output wire         req_write,
  output wire [11:0]  req_addr,     // {weight window, haddr[12:2]}
  output wire [31:0]  req_wdata,
  input  wire         ack,
  input  wire         ack_error,
  input  wire [15:0]  ack_rdata
);

  localparam IDLE  = 2'd0;
  localparam WDATA = 2'd1;
  localparam PEND  = 2'd2;
  localparam ERROR = 2'd3;

  reg  [1:0]  state_q;
  reg         req_q;
  reg         hreadyout_q;
  reg         hresp_q;
  reg  [15:0] hrdata_q;        // no register reads back above bit 15
  reg  [1:0]  settle_q;
  reg         req_write_q;
  reg  [11:0] req_addr_q;
  reg  [31:0] req_wdata_q;

  // TRANSFER DECODE
  wire accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire aligned = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  wire csr_hit = (ahb_haddr[15:5] == 11'd0) & (ahb_haddr[4:2] != 3'd3);
  wire weight_hit = (ahb_haddr[15:13] == 3'b010);
  wire legal = aligned & (csr_hit | (weight_hit & ahb_hwrite));

  // CROSSINGS FROM THE CORE
  wire core_up;
  wire ack_seen;

  efex_sync2 u_core_up_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (core_rst_n),
    .q    (core_up)
  );

  efex_sync2 u_ack_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (ack),
    .q    (ack_seen)
  );

  // Both synchronizers read 0 for two cycles after a fabric reset. Transfers
  // wait out those cycles so that a running core is not answered with ERROR.
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  wire settled = settle_q[1];
  wire core_down = settled & ~core_up;
  wire launch = settled & core_up & ~ack_seen;

  // RESPONSE AND REQUEST
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 16'd0;
    end else begin
      case (state_q)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          hrdata_q <= 16'd0;
          if (accept) begin
            hreadyout_q <= 1'b0;
            if (!legal || core_down) begin
              hresp_q <= 1'b1;
              state_q <= ERROR;
            end else if (ahb_hwrite) begin
              state_q <= WDATA;
            end else begin
              req_q <= launch;
              state_q <= PEND;
            end
          end
        end

        WDATA, PEND: begin
          if (core_down) begin
            req_q <= 1'b0;
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end else if (!req_q) begin
            req_q <= launch;
            state_q <= PEND;
          end else if (ack_seen) begin
            req_q <= 1'b0;
            if (ack_error) begin
              hresp_q <= 1'b1;
              state_q <= ERROR;
            end else begin
              hreadyout_q <= 1'b1;
              hrdata_q <= req_write_q ? 16'd0 : ack_rdata;
              state_q <= IDLE;
            end
          end
        end

        ERROR: begin
          hreadyout_q <= 1'b1;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  // No reset on these: after a fabric reset drops req, the core side can
  // still perform the request for two core cycles, so they keep their value
  // and load only outside reset.
  always @(posedge fab_clk) begin
    if (fab_rst_n && state_q == IDLE && accept) begin
      req_write_q <= ahb_hwrite;
      req_addr_q <= {weight_hit, ahb_haddr[12:2]};
    end
    if (fab_rst_n && state_q == WDATA) begin
      req_wdata_q <= ahb_hwdata;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = {16'd0, hrdata_q};
  assign req = req_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;

endmodule
