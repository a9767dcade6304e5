// Three-entry write queue of one bank, two writes in and one out a cycle.
module efex_ingest_write_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_valid,
  input  wire [7:0]   link_address,
  input  wire [117:0] link_word,
  input  wire         halo_valid,
  input  wire [7:0]   halo_address,
  input  wire [117:0] halo_word,
  output wire         write_valid,
  output wire [7:0]   write_address,
  output wire [127:0] write_data,
  output wire         overflow
);

  // Entry 0 is the head. The bank takes the head in every cycle that it is
  // valid, so a valid entry never holds and each entry loads either a new
  // write or the entry above it.
  reg [2:0]   valid_q;                // thermometer, entry 0 lowest
  reg [377:0] entry_q;                // entry n at [126n+125:126n], {address, word}

  // SLOT ALLOCATION
  wire [2:0] after_pop  = valid_q[0] ? {1'b0, valid_q[2:1]} : 3'b000;
  wire [2:0] link_take  = {3{link_valid}} & ~after_pop & {after_pop[1:0], 1'b1};
  wire [2:0] after_link = after_pop | link_take;
  wire [2:0] halo_take  = {3{halo_valid}} & ~after_link & {after_link[1:0], 1'b1};

  assign overflow = (link_valid & after_pop[2]) | (halo_valid & after_link[2]);

  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= 3'b000;
    else
      valid_q <= after_link | halo_take;
  end

  // ENTRIES
  wire [125:0] link_entry = {link_address, link_word};
  wire [125:0] halo_entry = {halo_address, halo_word};

  // Entry 2 has nothing above it, so it reuses the halo word as its idle source.
  wire [377:0] entry_above = {halo_entry, entry_q[377:126]};

  integer n;
  always @(posedge clk) begin
    for (n = 0; n < 3; n = n + 1) begin
      if (link_take[n])
        entry_q[126*n +: 126] <= link_entry;
      else if (halo_take[n])
        entry_q[126*n +: 126] <= halo_entry;
      else
        entry_q[126*n +: 126] <= entry_above[126*n +: 126];
    end
  end

  // HEAD
  assign write_valid   = valid_q[0];
  assign write_address = entry_q[125:118];
  assign write_data    = {10'b0, entry_q[117:0]};

endmodule
