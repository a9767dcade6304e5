// Crossing number extension of both input streams and the newest crossing W.
module efex_ingest_xing (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       link_start,
  input  wire [3:0] link_bcid,
  input  wire       halo_start,
  input  wire [3:0] halo_bcid,
  output wire [7:0] link_xing,
  output wire [7:0] halo_xing,
  output wire [7:0] newest,
  output reg  [7:0] newest_next          // the value newest takes at the next edge
);

  reg [7:0] newest_q;
  reg       started_q;                   // a crossing has been seen since reset

  // NEAREST CROSSING TO W
  wire [3:0] link_delta = link_bcid - newest_q[3:0];
  wire [3:0] halo_delta = halo_bcid - newest_q[3:0];
  wire [7:0] link_near  = newest_q + {{4{link_delta[3]}}, link_delta};
  wire [7:0] halo_near  = newest_q + {{4{halo_delta[3]}}, halo_delta};

  assign link_xing = started_q ? link_near : {4'b0000, link_bcid};
  assign halo_xing = started_q ? halo_near : {4'b0000, halo_bcid};

  wire link_newer = link_start & ~link_delta[3] & (link_delta != 4'd0);
  wire halo_newer = halo_start & ~halo_delta[3] & (halo_delta != 4'd0);

  // NEWEST CROSSING
  // The next value is an output too, so that the seed queue can register its age check.
  always @(*) begin
    newest_next = newest_q;
    if (!rst_n) begin
      newest_next = 8'd0;
    end else if (!started_q) begin
      if (link_start)
        newest_next = link_xing;
      else if (halo_start)
        newest_next = halo_xing;
    end else if (link_newer && halo_newer) begin
      if (halo_delta > link_delta)
        newest_next = halo_xing;
      else
        newest_next = link_xing;
    end else if (link_newer) begin
      newest_next = link_xing;
    end else if (halo_newer) begin
      newest_next = halo_xing;
    end
  end

  always @(posedge clk) begin
    newest_q <= newest_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      started_q <= 1'b0;
    else if (link_start | halo_start)
      started_q <= 1'b1;
  end

  assign newest = newest_q;

endmodule
