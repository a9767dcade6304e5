// Two middle-sum arrays of 10 x 10 towers, one per crossing parity.
module efex_ingest_sums (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          link_valid,
  input  wire          link_first,
  input  wire [3:0]    link_beat,
  input  wire [7:0]    link_xing,
  input  wire [47:0]   link_middles,
  input  wire          halo_valid,
  input  wire          halo_first,
  input  wire [4:0]    halo_beat,
  input  wire [7:0]    halo_xing,
  input  wire [23:0]   halo_middles,
  output wire [2399:0] sums,            // array a, phi p, eta e at [12(100a+10p+e)+11:12(100a+10p+e)]
  output wire [15:0]   owners,          // crossing of array a at [8a+7:8a]
  output wire [1:0]    opened,
  output wire [1:0]    opening,         // array cleared and opened in this cycle
  output wire          link_counted,    // link beat written to its array
  output wire          halo_counted,
  output wire          link_array,
  output wire          halo_array
);

  reg [2399:0] sums_q;
  reg [15:0]   owners_q;
  reg [1:0]    opened_q;

  // ARRAY OWNERSHIP
  // A first beat opens its array unless the array already belongs to its
  // crossing. The link wins if both streams open one array in one cycle.
  assign link_array = link_xing[0];
  assign halo_array = halo_xing[0];

  wire [7:0] link_owner = link_array ? owners_q[15:8] : owners_q[7:0];
  wire [7:0] halo_owner = halo_array ? owners_q[15:8] : owners_q[7:0];

  wire link_open = link_valid & link_first & (~opened_q[link_array] | (link_owner != link_xing));
  wire halo_open = halo_valid & halo_first & (~opened_q[halo_array] | (halo_owner != halo_xing));

  wire [1:0] link_opens = {link_open & link_array, link_open & ~link_array};
  wire [1:0] halo_opens = {halo_open & halo_array, halo_open & ~halo_array};

  assign opening = link_opens | halo_opens;

  wire [15:0] owners_next;
  wire [1:0]  link_ok;
  wire [1:0]  halo_ok;

  genvar a;
  generate
    for (a = 0; a < 2; a = a + 1) begin : g_owner
      assign owners_next[8*a+7:8*a] = link_opens[a] ? link_xing : halo_opens[a] ? halo_xing : owners_q[8*a+7:8*a];
      assign link_ok[a] = link_valid & (link_array == a) & (opened_q[a] | opening[a]) & (owners_next[8*a+7:8*a] == link_xing);
      assign halo_ok[a] = halo_valid & (halo_array == a) & (opened_q[a] | opening[a]) & (owners_next[8*a+7:8*a] == halo_xing);
    end
  endgenerate

  assign link_counted = link_ok[0] | link_ok[1];
  assign halo_counted = halo_ok[0] | halo_ok[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      owners_q <= 16'd0;
      opened_q <= 2'b00;
    end else begin
      owners_q <= owners_next;
      opened_q <= opened_q | opening;
    end
  end

  // WRITE STAGE
  // The array is written one cycle after the beat, from registered per-beat
  // enables, because the ownership compare and the fanout to 2,400 bits do
  // not fit in one cycle. The finder's four-cycle count delay covers it.
  wire [15:0] link_hot = 16'd1 << link_beat;
  wire [17:0] halo_hot = 18'd1 << halo_beat;

  reg [31:0] link_write_q;            // array a, beat b at [16a+b]
  reg [35:0] halo_write_q;            // array a, beat b at [18a+b]
  reg [1:0]  clear_q;
  reg [47:0] link_middles_q;
  reg [23:0] halo_middles_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_write_q <= 32'd0;
      halo_write_q <= 36'd0;
      clear_q      <= 2'b00;
    end else begin
      link_write_q <= {{16{link_ok[1]}} & link_hot, {16{link_ok[0]}} & link_hot};
      halo_write_q <= {{18{halo_ok[1]}} & halo_hot, {18{halo_ok[0]}} & halo_hot};
      clear_q      <= opening;
    end
  end

  always @(posedge clk) begin
    link_middles_q <= link_middles;
    halo_middles_q <= halo_middles;
  end

  // SUM ENTRIES
  // Every entry has exactly one source: lane (e-1) mod 4 of one link beat
  // for the region's towers, slot e mod 2 of one halo beat for the ring.
  genvar p;
  genvar e;
  generate
    for (a = 0; a < 2; a = a + 1) begin : g_array
      for (p = 0; p < 10; p = p + 1) begin : g_phi
        for (e = 0; e < 10; e = e + 1) begin : g_eta
          localparam integer INDEX = 12 * (100 * a + 10 * p + e);
          if (e >= 1 && e <= 8 && p >= 1 && p <= 8) begin : g_link
            localparam integer LANE = (e - 1) % 4;
            localparam integer BEAT = 2 * (p - 1) + (e - 1) / 4;
            always @(posedge clk) begin
              if (link_write_q[16*a+BEAT])
                sums_q[INDEX+11:INDEX] <= link_middles_q[12*LANE+11:12*LANE];
              else if (clear_q[a])
                sums_q[INDEX+11:INDEX] <= 12'd0;
            end
          end else begin : g_halo
            localparam integer SLOT = e % 2;
            localparam integer BEAT = (p == 0) ? e / 2 : (p == 9) ? 13 + e / 2 : p + 4;
            always @(posedge clk) begin
              if (halo_write_q[18*a+BEAT])
                sums_q[INDEX+11:INDEX] <= halo_middles_q[12*SLOT+11:12*SLOT];
              else if (clear_q[a])
                sums_q[INDEX+11:INDEX] <= 12'd0;
            end
          end
        end
      end
    end
  endgenerate

  assign sums   = sums_q;
  assign owners = owners_q;
  assign opened = opened_q;

endmodule
