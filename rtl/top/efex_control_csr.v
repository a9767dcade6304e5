// Core side of the register handshake: registers, counters and weight lane writes.
module efex_control_csr (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         req,
  input  wire         req_write,
  input  wire [11:0]  req_addr,     // {weight window, haddr[12:2]}
  input  wire [31:0]  req_wdata,
  output wire         ack,
  output wire         ack_error,
  output wire [15:0]  ack_rdata,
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

  reg         ack_q;
  reg         ack_error_q;
  reg  [15:0] ack_rdata_q;
  reg         iso_en_q;
  reg  [3:0]  part_rst_q;
  reg  [3:0]  part_reset_q;
  reg  [1:0]  scale_shift_q;
  reg  [11:0] seed_thr_q;
  reg         overflow_q;
  reg         wt_valid_q;
  reg  [1:0]  wt_part_q;
  reg  [8:0]  wt_addr_q;
  reg  [31:0] wt_data_q;
  reg  [15:0] read_value;

  // REQUEST
  wire req_seen;

  efex_sync2 u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_seen)
  );

  // The access is performed in the first cycle that req is seen, and ack
  // follows req_seen one cycle later, so it is performed exactly once.
  wire perform = req_seen & ~ack_q;
  wire weight = req_addr[11];
  wire [2:0] index = req_addr[2:0];
  wire [1:0] part = req_addr[10:9];
  wire csr_write = perform & req_write & ~weight;
  wire weight_blocked = ~iso_en_q | part_reset_q[part];
  wire weight_write = perform & req_write & weight & ~weight_blocked;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_seen;
    end
  end

  // CONTROL REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      iso_en_q <= 1'b1;
      part_rst_q <= 4'd0;
      scale_shift_q <= 2'd2;
    end else if (csr_write && index == 3'd0) begin
      iso_en_q <= req_wdata[0];
      part_rst_q <= req_wdata[7:4];
      scale_shift_q <= req_wdata[9:8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_thr_q <= 12'h010;
    end else if (csr_write && index == 3'd1) begin
      seed_thr_q <= req_wdata[11:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      part_reset_q <= 4'd0;
    end else begin
      part_reset_q <= part_rst_q & {4{iso_en_q}};
    end
  end

  // STATUS
  always @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else if (wq_overflow) begin
      overflow_q <= 1'b1;
    end
  end

  // COUNTERS
  wire [15:0] seeds;
  wire [15:0] drop_full;
  wire [15:0] drop_ring;
  wire [15:0] tobs;

  efex_control_counter u_seeds (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (csr_write && index == 3'd4),
    .increment({1'b0, cnt_seed}),
    .count    (seeds)
  );

  efex_control_counter u_drop_full (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (csr_write && index == 3'd5),
    .increment({1'b0, cnt_drop_full}),
    .count    (drop_full)
  );

  efex_control_counter u_drop_ring (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (csr_write && index == 3'd6),
    .increment(cnt_drop_ring),
    .count    (drop_ring)
  );

  efex_control_counter u_tobs (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (csr_write && index == 3'd7),
    .increment({1'b0, cnt_tob}),
    .count    (tobs)
  );

  // READ DATA AND RESPONSE
  always @(*) begin
    case (index)
      3'd0: read_value = {6'd0, scale_shift_q, part_rst_q, 3'd0, iso_en_q};
      3'd1: read_value = {4'd0, seed_thr_q};
      3'd2: read_value = {11'd0, overflow_q, iso_status};
      3'd4: read_value = seeds;
      3'd5: read_value = drop_full;
      3'd6: read_value = drop_ring;
      3'd7: read_value = tobs;
      default: read_value = 16'd0;
    endcase
  end

  // No reset on the response: a core reset must not change it while the
  // fabric side may still be sampling it under an acknowledge already seen.
  always @(posedge clk) begin
    if (perform) begin
      ack_error_q <= req_write & weight & weight_blocked;
      ack_rdata_q <= read_value;
    end
  end

  // WEIGHT LANE WRITE
  always @(posedge clk) begin
    if (!rst_n) begin
      wt_valid_q <= 1'b0;
      wt_part_q <= 2'd0;
      wt_addr_q <= 9'd0;
      wt_data_q <= 32'd0;
    end else begin
      wt_valid_q <= weight_write;
      if (weight_write) begin
        wt_part_q <= part;
        wt_addr_q <= req_addr[8:0];
        wt_data_q <= req_wdata;
      end
    end
  end

  assign ack = ack_q;
  assign ack_error = ack_error_q;
  assign ack_rdata = ack_rdata_q;
  assign iso_en = iso_en_q;
  assign part_reset = part_reset_q;
  assign scale_shift = scale_shift_q;
  assign seed_thr = seed_thr_q;
  assign wt_valid = wt_valid_q;
  assign wt_part = wt_part_q;
  assign wt_addr = wt_addr_q;
  assign wt_data = wt_data_q;

endmodule
