// Gwydir-EFEX top level: pins, reset synchronizers, units and the scorer partition boundary.
module efex_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         link_valid,
  input  wire         link_first,
  input  wire [3:0]   link_bcid,
  input  wire [399:0] link_data,
  input  wire         halo_in_valid,
  input  wire         halo_in_first,
  input  wire [3:0]   halo_in_bcid,
  input  wire [199:0] halo_in_data,
  output wire         halo_out_valid,
  output wire         halo_out_first,
  output wire [3:0]   halo_out_bcid,
  output wire [199:0] halo_out_data,
  output wire         tob_valid,
  output wire [63:0]  tob_data,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire         ahb_hmastlock,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [40:0]  scan_in,
  output wire [40:0]  scan_out
);

  // RESETS
  wire         core_rst_n;
  wire         fabric_rst_n;
  reg          ingest_rst_n_q;       // unit copies of core_rst_n
  reg          queue_rst_n_q;
  reg          gather_rst_n_q;
  reg  [7:0]   bank_rst_n_q;
  reg          format_rst_n_q;
  reg  [3:0]   boundary_rst_n_q;

  // INGEST
  wire [7:0]   bank_wr_valid;
  wire [63:0]  bank_wr_addr;
  wire [1023:0] bank_wr_data;
  wire [7:0]   bank_wr_room;
  wire [7:0]   bank_wr_taken;
  wire         seed_valid;
  wire [7:0]   seed_xing;
  wire [2:0]   seed_eta;
  wire [2:0]   seed_phi;
  wire [7:0]   newest_xing;
  wire [7:0]   newest_xing_next;
  wire         wq_overflow;

  // CONTROL
  wire         iso_en_q;            // ISO_EN, named as its register so that the constraints find it
  wire [3:0]   part_reset;
  wire [1:0]   scale_shift;
  wire [11:0]  seed_thr;
  wire         wt_valid;
  wire [1:0]   wt_part;
  wire [8:0]   wt_addr;
  wire [31:0]  wt_data;

  // SEED QUEUE
  wire         head_valid;
  wire [7:0]   head_xing;
  wire [2:0]   head_eta;
  wire [2:0]   head_phi;
  wire         head_pop;
  wire         drop_full;
  wire         drop_age;

  // GATHER AND BANKS
  wire [3:0]   rd_req;
  wire [11:0]  rd_bank;
  wire [31:0]  rd_addr;
  wire [31:0]  rd_grant;
  wire [7:0]   rd_valid;
  wire [15:0]  rd_engine;
  wire [783:0] rd_data;
  wire [3:0]   win_valid;
  wire [183:0] win_data;

  // FORMATTER
  wire [3:0]   fmt_full;
  wire [3:0]   fmt_push;
  wire [7:0]   fmt_xing;
  wire [2:0]   fmt_eta;
  wire [2:0]   fmt_phi;
  wire         fmt_scored;
  wire [3:0]   fmt_gathered;
  wire [67:0]  fmt_window_et;
  wire [55:0]  fmt_seed_et;
  wire [3:0]   fmt_mixed;
  wire         tob_sent;
  wire         drop_ring_fmt;

  // PARTITION BOUNDARY
  wire [3:0]   iso_q;                // one copy per partition, placed beside its clamps
  reg  [3:0]   part_rst_n_q;
  reg  [3:0]   flush_q;
  reg  [3:0]   win_valid_q;
  reg  [179:0] win_data_q;           // partition k in [45k+44:45k], word bit 45 is zero
  reg  [3:0]   wt_valid_q;
  reg  [35:0]  wt_addr_q;
  reg  [127:0] wt_data_q;
  reg  [3:0]   res_valid_q;
  reg  [31:0]  res_score0_q;
  reg  [31:0]  res_score1_q;
  reg  [3:0]   buf_release_q;

  wire [3:0]   clamp_pass;
  wire [87:0]  part_out;             // partition k in [22k+21:22k]: {scan_out, buf_release, score1, score0, res_valid}
  wire [87:0]  part_out_clamped;

  genvar k;
  genvar j;

  // RESET SYNCHRONIZERS
  efex_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_pin_n(rst_n),
    .rst_n    (core_rst_n)
  );

  efex_reset_sync u_fabric_reset_sync (
    .clk      (fab_clk),
    .rst_pin_n(fab_rst_n),
    .rst_n    (fabric_rst_n)
  );

  // RESET COPIES
  // Every unit resets from its own registered copy of core_rst_n, placed
  // beside it, so no single net reaches every synchronous reset on the die.
  // The copies follow core_rst_n one cycle late. The port registers, the
  // control unit and the isolation copies stay on core_rst_n, so the ports,
  // the slave and iso_k keep their reset timing. The keep stops
  // synthesis from merging the copies.
  (* keep *)
  always @(posedge clk) begin
    if (!core_rst_n) begin
      ingest_rst_n_q   <= 1'b0;
      queue_rst_n_q    <= 1'b0;
      gather_rst_n_q   <= 1'b0;
      bank_rst_n_q     <= 8'h00;
      format_rst_n_q   <= 1'b0;
      boundary_rst_n_q <= 4'h0;
    end else begin
      ingest_rst_n_q   <= 1'b1;
      queue_rst_n_q    <= 1'b1;
      gather_rst_n_q   <= 1'b1;
      bank_rst_n_q     <= 8'hff;
      format_rst_n_q   <= 1'b1;
      boundary_rst_n_q <= 4'hf;
    end
  end

  // INGEST
  efex_ingest u_ingest (
    .clk             (clk),
    .rst_n           (ingest_rst_n_q),
    .port_rst_n      (core_rst_n),
    .link_valid      (link_valid),
    .link_first      (link_first),
    .link_bcid       (link_bcid),
    .link_data       (link_data),
    .halo_in_valid   (halo_in_valid),
    .halo_in_first   (halo_in_first),
    .halo_in_bcid    (halo_in_bcid),
    .halo_in_data    (halo_in_data),
    .halo_out_valid  (halo_out_valid),
    .halo_out_first  (halo_out_first),
    .halo_out_bcid   (halo_out_bcid),
    .halo_out_data   (halo_out_data),
    .seed_thr        (seed_thr),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_wr_room    (bank_wr_room),
    .bank_wr_taken   (bank_wr_taken),
    .seed_valid      (seed_valid),
    .seed_xing       (seed_xing),
    .seed_eta        (seed_eta),
    .seed_phi        (seed_phi),
    .newest_xing     (newest_xing),
    .newest_xing_next(newest_xing_next),
    .wq_overflow     (wq_overflow)
  );

  // CONTROL
  efex_control u_control (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fabric_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .iso_en       (iso_en_q),
    .part_reset   (part_reset),
    .scale_shift  (scale_shift),
    .seed_thr     (seed_thr),
    .iso_status   (iso_q),
    .wq_overflow  (wq_overflow),
    .cnt_seed     (seed_valid),
    .cnt_drop_full(drop_full),
    .cnt_drop_ring({drop_age & drop_ring_fmt, drop_age ^ drop_ring_fmt}),
    .cnt_tob      (tob_sent),
    .wt_valid     (wt_valid),
    .wt_part      (wt_part),
    .wt_addr      (wt_addr),
    .wt_data      (wt_data)
  );

  // SEED QUEUE
  efex_seed_queue u_seed_queue (
    .clk        (clk),
    .rst_n      (queue_rst_n_q),
    .seed_valid (seed_valid),
    .seed_xing  (seed_xing),
    .seed_eta   (seed_eta),
    .seed_phi   (seed_phi),
    .newest_next(newest_xing_next),
    .head_valid (head_valid),
    .head_xing  (head_xing),
    .head_eta   (head_eta),
    .head_phi   (head_phi),
    .head_pop   (head_pop),
    .drop_full  (drop_full),
    .drop_age   (drop_age)
  );

  // GATHER
  efex_gather u_gather (
    .clk          (clk),
    .rst_n        (gather_rst_n_q),
    .iso          (iso_q),
    .head_valid   (head_valid),
    .head_xing    (head_xing),
    .head_eta     (head_eta),
    .head_phi     (head_phi),
    .head_pop     (head_pop),
    .fmt_full     (fmt_full),
    .fmt_push     (fmt_push),
    .fmt_xing     (fmt_xing),
    .fmt_eta      (fmt_eta),
    .fmt_phi      (fmt_phi),
    .fmt_scored   (fmt_scored),
    .fmt_gathered (fmt_gathered),
    .fmt_window_et(fmt_window_et),
    .fmt_seed_et  (fmt_seed_et),
    .fmt_mixed    (fmt_mixed),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_grant     (rd_grant),
    .rd_valid     (rd_valid),
    .rd_engine    (rd_engine),
    .rd_data      (rd_data),
    .buf_release  (buf_release_q),
    .win_valid    (win_valid),
    .win_data     (win_data)
  );

  // BANKS
  generate
    for (k = 0; k < 8; k = k + 1) begin : bank
      efex_bank #(
        .BANK(k)
      ) u_bank (
        .clk        (clk),
        .rst_n      (bank_rst_n_q[k]),
        .wr_valid   (bank_wr_valid[k]),
        .wr_addr    (bank_wr_addr[8*k+7:8*k]),
        .wr_data    (bank_wr_data[128*k+127:128*k]),
        .wr_room    (bank_wr_room[k]),
        .wr_taken   (bank_wr_taken[k]),
        .rd_req     (rd_req),
        .rd_bank    (rd_bank),
        .rd_addr    (rd_addr),
        .scale_shift(scale_shift),
        .rd_grant   (rd_grant[4*k+3:4*k]),
        .rd_valid   (rd_valid[k]),
        .rd_engine  (rd_engine[2*k+1:2*k]),
        .rd_data    (rd_data[98*k+97:98*k])
      );
    end
  endgenerate

  // FORMATTER
  efex_formatter u_formatter (
    .clk          (clk),
    .rst_n        (format_rst_n_q),
    .port_rst_n   (core_rst_n),
    .iso          (iso_q),
    .newest_xing  (newest_xing),
    .fmt_push     (fmt_push),
    .fmt_xing     (fmt_xing),
    .fmt_eta      (fmt_eta),
    .fmt_phi      (fmt_phi),
    .fmt_scored   (fmt_scored),
    .fmt_gathered (fmt_gathered),
    .fmt_window_et(fmt_window_et),
    .fmt_seed_et  (fmt_seed_et),
    .fmt_mixed    (fmt_mixed),
    .fmt_full     (fmt_full),
    .res_valid    (res_valid_q),
    .res_score0   (res_score0_q),
    .res_score1   (res_score1_q),
    .tob_valid    (tob_valid),
    .tob_data     (tob_data),
    .tob_sent     (tob_sent),
    .drop_ring    (drop_ring_fmt)
  );

  generate
    for (k = 0; k < 4; k = k + 1) begin : boundary
      // ISOLATION COPY
      // Each copy drives its partition's clamps, flush, credits and formatter queue, so all of them
      // change state in the same cycle. The keep stops synthesis from merging the four copies.
      (* keep *)
      reg iso_copy_q;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          iso_copy_q <= 1'b1;
        end else begin
          iso_copy_q <= iso_en_q;
        end
      end

      assign iso_q[k] = iso_copy_q;

      // PARTITION INPUT REGISTERS
      always @(posedge clk) begin
        if (!boundary_rst_n_q[k]) begin
          part_rst_n_q[k] <= 1'b0;
          flush_q[k]      <= 1'b1;
          win_valid_q[k]  <= 1'b0;
          wt_valid_q[k]   <= 1'b0;
        end else begin
          part_rst_n_q[k] <= ~part_reset[k];
          flush_q[k]      <= iso_q[k];
          win_valid_q[k]  <= win_valid[k];
          wt_valid_q[k]   <= wt_valid & (wt_part == k);
        end
      end

      always @(posedge clk) begin
        if (win_valid[k]) begin
          win_data_q[45*k+44:45*k] <= win_data[46*k+44:46*k];
        end
      end

      always @(posedge clk) begin
        if (wt_valid & (wt_part == k)) begin
          wt_addr_q[9*k+8:9*k]    <= wt_addr;
          wt_data_q[32*k+31:32*k] <= wt_data;
        end
      end

      // OUTPUT CLAMPS
      assign clamp_pass[k] = ~iso_q[k] | test_mode;

      for (j = 0; j < 22; j = j + 1) begin : clamp
        efex_iso_and u_iso_and (
          .data   (part_out[22*k+j]),
          .pass   (clamp_pass[k]),
          .clamped(part_out_clamped[22*k+j])
        );
      end

      // PARTITION OUTPUT REGISTERS
      always @(posedge clk) begin
        if (!boundary_rst_n_q[k]) begin
          res_valid_q[k]   <= 1'b0;
          buf_release_q[k] <= 1'b0;
        end else begin
          res_valid_q[k]   <= part_out_clamped[22*k];
          buf_release_q[k] <= part_out_clamped[22*k+17];
        end
      end

      always @(posedge clk) begin
        res_score0_q[8*k+7:8*k] <= part_out_clamped[22*k+8:22*k+1];
        res_score1_q[8*k+7:8*k] <= part_out_clamped[22*k+16:22*k+9];
      end

      assign scan_out[25+4*k+3:25+4*k] = part_out_clamped[22*k+21:22*k+18];
    end
  endgenerate

  // Core chains 0 to 23 and the fabric chain 24 are stitched in the layout.
  assign scan_out[24:0] = 25'd0;

  // SCORER PARTITIONS
  efex_scorer u_scorer0 (
    .clk        (clk),
    .rst_n      (part_rst_n_q[0]),
    .flush      (flush_q[0]),
    .win_valid  (win_valid_q[0]),
    .win_data   ({1'b0, win_data_q[44:0]}),
    .wt_valid   (wt_valid_q[0]),
    .wt_addr    (wt_addr_q[8:0]),
    .wt_data    (wt_data_q[31:0]),
    .res_valid  (part_out[0]),
    .res_score0 (part_out[8:1]),
    .res_score1 (part_out[16:9]),
    .buf_release(part_out[17]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[28:25]),
    .scan_out   (part_out[21:18])
  );

  efex_scorer u_scorer1 (
    .clk        (clk),
    .rst_n      (part_rst_n_q[1]),
    .flush      (flush_q[1]),
    .win_valid  (win_valid_q[1]),
    .win_data   ({1'b0, win_data_q[89:45]}),
    .wt_valid   (wt_valid_q[1]),
    .wt_addr    (wt_addr_q[17:9]),
    .wt_data    (wt_data_q[63:32]),
    .res_valid  (part_out[22]),
    .res_score0 (part_out[30:23]),
    .res_score1 (part_out[38:31]),
    .buf_release(part_out[39]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[32:29]),
    .scan_out   (part_out[43:40])
  );

  efex_scorer u_scorer2 (
    .clk        (clk),
    .rst_n      (part_rst_n_q[2]),
    .flush      (flush_q[2]),
    .win_valid  (win_valid_q[2]),
    .win_data   ({1'b0, win_data_q[134:90]}),
    .wt_valid   (wt_valid_q[2]),
    .wt_addr    (wt_addr_q[26:18]),
    .wt_data    (wt_data_q[95:64]),
    .res_valid  (part_out[44]),
    .res_score0 (part_out[52:45]),
    .res_score1 (part_out[60:53]),
    .buf_release(part_out[61]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[36:33]),
    .scan_out   (part_out[65:62])
  );

  efex_scorer u_scorer3 (
    .clk        (clk),
    .rst_n      (part_rst_n_q[3]),
    .flush      (flush_q[3]),
    .win_valid  (win_valid_q[3]),
    .win_data   ({1'b0, win_data_q[179:135]}),
    .wt_valid   (wt_valid_q[3]),
    .wt_addr    (wt_addr_q[35:27]),
    .wt_data    (wt_data_q[127:96]),
    .res_valid  (part_out[66]),
    .res_score0 (part_out[74:67]),
    .res_score1 (part_out[82:75]),
    .buf_release(part_out[83]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[40:37]),
    .scan_out   (part_out[87:84])
  );

endmodule
