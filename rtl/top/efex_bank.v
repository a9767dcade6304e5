// One row-buffer bank with its read arbiter, scale stage and read register.
module efex_bank #(
  parameter BANK = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         wr_valid,
  input  wire [7:0]   wr_addr,
  input  wire [127:0] wr_data,
  input  wire         wr_room,         // the write queue holds at most its head
  output wire         wr_taken,
  input  wire [3:0]   rd_req,
  input  wire [11:0]  rd_bank,   // engine k in [3k+2:3k]
  input  wire [31:0]  rd_addr,   // engine k in [8k+7:8k]
  input  wire [1:0]   scale_shift,
  output wire [3:0]   rd_grant,
  output wire         rd_valid,
  output wire [1:0]   rd_engine,
  output wire [97:0]  rd_data
);

  reg  [1:0]   last_grant_q;
  reg          enable_q;
  reg          write_q;
  reg  [7:0]   addr_q;
  reg  [117:0] wdata_q;
  reg          read1_q;
  reg  [1:0]   engine1_q;
  reg          read2_q;
  reg  [1:0]   engine2_q;
  reg          rd_valid_q;
  reg  [1:0]   rd_engine_q;
  reg  [97:0]  rd_data_q;

  wire [3:0]   request;
  wire [3:0]   blocked;
  wire [3:0]   eligible;
  wire [1:0]   next1;
  wire [1:0]   next2;
  wire [1:0]   next3;
  wire [1:0]   winner;
  wire         read_go;
  wire [7:0]   read_addr;
  wire [127:0] ram_rdata;
  wire [79:0]  scaled;

  genvar k;
  genvar l;

  // READ ARBITER
  // A read may go ahead of the write queue's head while the head is the only entry and writes
  // another address. Reads then never wait out a whole crossing of writes, a read never
  // overtakes its own tower, and the queue still takes every write (specification, Write
  // distributor).
  generate
    for (k = 0; k < 4; k = k + 1) begin : requests
      assign request[k]  = rd_req[k] & (rd_bank[3*k+2:3*k] == BANK);
      assign blocked[k]  = wr_valid & (~wr_room | (wr_addr == rd_addr[8*k+7:8*k]));
      assign eligible[k] = request[k] & ~blocked[k];
    end
  endgenerate

  assign next1  = last_grant_q + 2'd1;
  assign next2  = last_grant_q + 2'd2;
  assign next3  = last_grant_q + 2'd3;
  assign winner = eligible[next1] ? next1 :
                  eligible[next2] ? next2 :
                  eligible[next3] ? next3 :
                  last_grant_q;

  assign read_go  = eligible != 4'd0;
  assign rd_grant = read_go ? (4'd1 << winner) : 4'd0;
  assign wr_taken = wr_valid & ~read_go;

  assign read_addr = rd_addr[8*winner +: 8];

  always @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= 2'd3;
    end else if (read_go) begin
      last_grant_q <= winner;
    end
  end

  // INPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read1_q  <= 1'b0;
    end else begin
      enable_q <= wr_valid | read_go;
      write_q  <= wr_taken;
      read1_q  <= read_go;
    end
  end

  always @(posedge clk) begin
    addr_q    <= read_go ? read_addr : wr_addr;
    engine1_q <= winner;
  end

  always @(posedge clk) begin
    if (wr_valid) begin
      wdata_q <= wr_data[117:0];
    end
  end

  // RAM
  efex_bank_ram u_ram (
    .clk   (clk),
    .enable(enable_q),
    .write (write_q),
    .addr  (addr_q),
    .wdata ({10'd0, wdata_q}),
    .rdata (ram_rdata)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      read2_q <= 1'b0;
    end else begin
      read2_q <= read1_q;
    end
  end

  always @(posedge clk) begin
    engine2_q <= engine1_q;
  end

  // SCALE STAGE
  generate
    for (l = 0; l < 10; l = l + 1) begin : scale
      efex_bank_scale u_scale (
        .et         (ram_rdata[10*l+9:10*l]),
        .scale_shift(scale_shift),
        .x          (scaled[8*l+7:8*l])
      );
    end
  endgenerate

  // READ REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= read2_q;
    end
  end

  always @(posedge clk) begin
    rd_engine_q <= engine2_q;
  end

  always @(posedge clk) begin
    if (read2_q) begin
      rd_data_q <= {ram_rdata[117:100], scaled};
    end
  end

  assign rd_valid  = rd_valid_q;
  assign rd_engine = rd_engine_q;
  assign rd_data   = rd_data_q;

endmodule
