// Ingest unit: link and halo receivers, write distributor, seed finder and halo transmitter.
module efex_ingest (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          port_rst_n,       // synchronizer output, one cycle ahead of rst_n
  input  wire          link_valid,
  input  wire          link_first,
  input  wire [3:0]    link_bcid,
  input  wire [399:0]  link_data,
  input  wire          halo_in_valid,
  input  wire          halo_in_first,
  input  wire [3:0]    halo_in_bcid,
  input  wire [199:0]  halo_in_data,
  output wire          halo_out_valid,
  output wire          halo_out_first,
  output wire [3:0]    halo_out_bcid,
  output wire [199:0]  halo_out_data,
  input  wire [11:0]   seed_thr,
  output wire [7:0]    bank_wr_valid,
  output wire [63:0]   bank_wr_addr,
  output wire [1023:0] bank_wr_data,
  output wire [7:0]    bank_wr_room,
  input  wire [7:0]    bank_wr_taken,
  output wire          seed_valid,
  output wire [7:0]    seed_xing,
  output wire [2:0]    seed_eta,
  output wire [2:0]    seed_phi,
  output wire [7:0]    newest_xing,
  output wire [7:0]    newest_xing_next,
  output wire          wq_overflow
);

  // PORT REGISTERS
  // The pins go straight to flops without reset. A beat captured during
  // reset is dropped by running_q, which rises one cycle after reset ends.
  // It follows port_rst_n, since the unit's own reset copy is one cycle late.
  reg         link_valid_q;
  reg         link_first_q;
  reg [3:0]   link_bcid_q;
  reg [399:0] link_data_q;
  reg         halo_valid_q;
  reg         halo_first_q;
  reg [3:0]   halo_bcid_q;
  reg [199:0] halo_data_q;
  reg         running_q;

  always @(posedge clk) begin
    link_valid_q <= link_valid;
    link_first_q <= link_first;
    link_bcid_q  <= link_bcid;
    link_data_q  <= link_data;
    halo_valid_q <= halo_in_valid;
    halo_first_q <= halo_in_first;
    halo_bcid_q  <= halo_in_bcid;
    halo_data_q  <= halo_in_data;
  end

  always @(posedge clk) begin
    if (!port_rst_n)
      running_q <= 1'b0;
    else
      running_q <= 1'b1;
  end

  wire link_taken = link_valid_q & running_q;
  wire halo_taken = halo_valid_q & running_q;

  // CROSSING NUMBERS
  wire [7:0] link_port_xing;
  wire [7:0] halo_port_xing;

  efex_ingest_xing u_xing (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_start (link_taken & link_first_q),
    .link_bcid  (link_bcid_q),
    .halo_start (halo_taken & halo_first_q),
    .halo_bcid  (halo_bcid_q),
    .link_xing  (link_port_xing),
    .halo_xing  (halo_port_xing),
    .newest     (newest_xing),
    .newest_next(newest_xing_next)
  );

  // RECEIVERS
  wire         link_beat_valid;
  wire         link_beat_first;
  wire [3:0]   link_beat;
  wire [7:0]   link_xing;
  wire [399:0] link_towers;
  wire [47:0]  link_middles;
  wire [55:0]  link_totals;
  wire         link_next_valid;
  wire         link_next_high;
  wire [15:0]  link_slot;

  efex_ingest_link u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_valid (link_taken),
    .port_first (link_first_q),
    .port_data  (link_data_q),
    .port_xing  (link_port_xing),
    .beat_valid (link_beat_valid),
    .beat_first (link_beat_first),
    .beat_number(link_beat),
    .xing       (link_xing),
    .towers     (link_towers),
    .middles    (link_middles),
    .totals     (link_totals),
    .next_valid (link_next_valid),
    .next_bank_high(link_next_high),
    .lane_slot  (link_slot)
  );

  wire         halo_beat_valid;
  wire         halo_beat_first;
  wire [4:0]   halo_beat;
  wire [7:0]   halo_xing;
  wire [199:0] halo_towers;
  wire [23:0]  halo_middles;
  wire [27:0]  halo_totals;
  wire         halo_next_valid;
  wire [5:0]   halo_next_bank;
  wire [7:0]   halo_slot;

  efex_ingest_halo u_halo (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_valid  (halo_taken),
    .port_first  (halo_first_q),
    .port_data   (halo_data_q),
    .port_xing   (halo_port_xing),
    .beat_valid  (halo_beat_valid),
    .beat_first  (halo_beat_first),
    .beat_number (halo_beat),
    .xing        (halo_xing),
    .towers      (halo_towers),
    .middles     (halo_middles),
    .totals      (halo_totals),
    .next_valid  (halo_next_valid),
    .next_slot_bank(halo_next_bank),
    .slot_address(halo_slot)
  );

  // WRITE DISTRIBUTOR
  // Bank b takes link lane (b + 3) mod 4 and halo slot b mod 2, since a
  // halo tower of even eta always sits in slot 0.
  wire [7:0] overflow;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam integer LANE = (b + 3) % 4;
      localparam integer SLOT = b % 2;

      // Each bank registers its own write enables beside its queue, one cycle ahead of the beat.
      // One register had driven the entry selects of all eight queues, 3,024 loads across the
      // spine, and missed setup by 155 ps at the top (second pass, sign-off timing). The copies
      // are equal and synthesis keeps them apart by their name.
      reg link_write_dup_q;
      reg halo_write_dup_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          link_write_dup_q <= 1'b0;
          halo_write_dup_q <= 1'b0;
        end else begin
          link_write_dup_q <= link_next_valid & (link_next_high == (b >= 4));
          halo_write_dup_q <= halo_next_valid & (halo_next_bank[3*SLOT+2:3*SLOT] == b);
        end
      end

      wire link_write = link_write_dup_q;
      wire halo_write = halo_write_dup_q;

      efex_ingest_write_queue u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .link_valid   (link_write),
        .link_address ({link_xing[3:0], link_slot[4*LANE+3:4*LANE]}),
        .link_word    ({link_xing[7:4], link_totals[14*LANE+13:14*LANE], link_towers[100*LANE+99:100*LANE]}),
        .halo_valid   (halo_write),
        .halo_address ({halo_xing[3:0], halo_slot[4*SLOT+3:4*SLOT]}),
        .halo_word    ({halo_xing[7:4], halo_totals[14*SLOT+13:14*SLOT], halo_towers[100*SLOT+99:100*SLOT]}),
        .write_taken  (bank_wr_taken[b]),
        .write_valid  (bank_wr_valid[b]),
        .write_address(bank_wr_addr[8*b+7:8*b]),
        .write_data   (bank_wr_data[128*b+127:128*b]),
        .room         (bank_wr_room[b]),
                .overflow     (overflow[b])
      );
    end
  endgenerate

  reg overflow_q;

  always @(posedge clk) begin
    if (!rst_n)
      overflow_q <= 1'b0;
    else
      overflow_q <= |overflow;
  end

  assign wq_overflow = overflow_q;

  // SEED FINDER
  wire [2399:0] sums;
  wire [15:0]   owners;
  wire [1:0]    opened;
  wire [1:0]    opening;
  wire          link_counted;
  wire          halo_counted;
  wire          link_array;
  wire          halo_array;

  efex_ingest_sums u_sums (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_valid  (link_beat_valid),
    .link_first  (link_beat_first),
    .link_beat   (link_beat),
    .link_xing   (link_xing),
    .link_middles(link_middles),
    .halo_valid  (halo_beat_valid),
    .halo_first  (halo_beat_first),
    .halo_beat   (halo_beat),
    .halo_xing   (halo_xing),
    .halo_middles(halo_middles),
    .sums        (sums),
    .owners      (owners),
    .opened      (opened),
    .opening     (opening),
    .link_counted(link_counted),
    .halo_counted(halo_counted),
    .link_array  (link_array),
    .halo_array  (halo_array)
  );

  efex_ingest_finder u_finder (
    .clk         (clk),
    .rst_n       (rst_n),
    .seed_thr    (seed_thr),
    .sums        (sums),
    .owners      (owners),
    .opened      (opened),
    .opening     (opening),
    .link_counted(link_counted),
    .halo_counted(halo_counted),
    .link_array  (link_array),
    .halo_array  (halo_array),
    .seed_valid  (seed_valid),
    .seed_xing   (seed_xing),
    .seed_eta    (seed_eta),
    .seed_phi    (seed_phi)
  );

  // HALO TRANSMITTER
  // The transmitter follows port_rst_n, so halo_out is idle from the first
  // edge of a core reset.
  efex_ingest_halo_tx u_halo_tx (
    .clk        (clk),
    .rst_n      (port_rst_n),
    .beat_valid (link_beat_valid),
    .beat_first (link_beat_first),
    .beat_number(link_beat),
    .beat_bcid  (link_xing[3:0]),
    .towers     (link_towers),
    .out_valid  (halo_out_valid),
    .out_first  (halo_out_first),
    .out_bcid   (halo_out_bcid),
    .out_data   (halo_out_data)
  );

endmodule
