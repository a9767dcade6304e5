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
  input  wire         write_taken,       // the bank wrote the head this cycle
  output wire         write_valid,
  output wire [7:0]   write_address,
  output wire [127:0] write_data,
  output wire         room,              // at most one entry held
  output wire         overflow
);

  // The entries form a ring, so that a new write goes to the tail whether or not the head
  // leaves, and the bank's late choice between a read and the head reaches only the flags and
  // pointers, not the 378 entry bits.
  reg [2:0]   valid_q;
  reg [1:0]   head_q;
  reg [1:0]   tail_q;
  reg [377:0] entry_q;                 // entry n at [126n+125:126n], {address, word}

  // SLOT ALLOCATION
  wire [1:0] tail_plus1 = (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;
  wire [1:0] tail_plus2 = (tail_q == 2'd0) ? 2'd2 : tail_q - 2'd1;
  wire [1:0] head_plus1 = (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
  wire [1:0] halo_slot  = link_valid ? tail_plus1 : tail_q;

  wire [2:0] popped    = write_taken ? (3'd1 << head_q) : 3'd0;
  wire [2:0] free      = ~valid_q | popped;
  wire [2:0] link_take = link_valid ? (3'd1 << tail_q) : 3'd0;
  wire [2:0] halo_take = halo_valid ? (3'd1 << halo_slot) : 3'd0;

  assign overflow = (link_valid & ~free[tail_q]) | (halo_valid & ~free[halo_slot]);

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
      head_q  <= 2'd0;
      tail_q  <= 2'd0;
    end else begin
      valid_q <= (valid_q & ~popped) | link_take | halo_take;
      if (write_taken)
        head_q <= head_plus1;
      if (link_valid & halo_valid)
        tail_q <= tail_plus2;
      else if (link_valid | halo_valid)
        tail_q <= tail_plus1;
    end
  end

  // ENTRIES
  wire [125:0] link_entry = {link_address, link_word};
  wire [125:0] halo_entry = {halo_address, halo_word};

  integer n;
  always @(posedge clk) begin
    for (n = 0; n < 3; n = n + 1) begin
      if (link_take[n])
        entry_q[126*n +: 126] <= link_entry;
      else if (halo_take[n])
        entry_q[126*n +: 126] <= halo_entry;
    end
  end

  // HEAD
  reg [125:0] head_entry;

  always @(*) begin
    case (head_q)
      2'd1:    head_entry = entry_q[251:126];
      2'd2:    head_entry = entry_q[377:252];
      default: head_entry = entry_q[125:0];
    endcase
  end

  assign write_valid     = valid_q != 3'd0;
  assign write_address   = head_entry[125:118];
  assign write_data      = {10'b0, head_entry[117:0]};
  assign room            = ~((valid_q[0] & valid_q[1]) | (valid_q[0] & valid_q[2]) | (valid_q[1] & valid_q[2]));

endmodule
