// Control unit: AHB-Lite slave, fabric to core handshake, registers and weight writes.
module efex_control (
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,     // not used
  input  wire [3:0]   ahb_hprot,      // not used
  input  wire         ahb_hmastlock,  // not used
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,
  output wire         iso_en,
  output wire [3:0]   part_reset,
  output wire [1:0]   scale_shift,
  output wire [11:0]  seed_thr,
  input  wire [3:0]   iso_status,
  input  wire         wq_overflow,
  input  wire         cnt_seed,
  input  wire         cnt_drop_full,
  input  wire [1:0]   cnt_drop_ring,
  input  wire         cnt_tob,
  output wire         wt_valid,
  output wire [1:0]   wt_part,
  output wire [8:0]   wt_addr,
  output wire [31:0]  wt_data
);

  wire        req;
  wire        req_write;
  wire [11:0] req_addr;
  wire [31:0] req_wdata;
  wire        ack;
  wire        ack_error;
  wire [15:0] ack_rdata;

  // FABRIC DOMAIN
  efex_control_ahb u_ahb (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .core_rst_n   (rst_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata)
  );

  // CORE DOMAIN
  efex_control_csr u_csr (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata),
    .iso_en       (iso_en),
    .part_reset   (part_reset),
    .scale_shift  (scale_shift),
    .seed_thr     (seed_thr),
    .iso_status   (iso_status),
    .wq_overflow  (wq_overflow),
    .cnt_seed     (cnt_seed),
    .cnt_drop_full(cnt_drop_full),
    .cnt_drop_ring(cnt_drop_ring),
    .cnt_tob      (cnt_tob),
    .wt_valid     (wt_valid),
    .wt_part      (wt_part),
    .wt_addr      (wt_addr),
    .wt_data      (wt_data)
  );

endmodule
