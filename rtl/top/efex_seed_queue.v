// Sixteen-entry seed FIFO with the age check at its head.
module efex_seed_queue (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       seed_valid,
  input  wire [7:0] seed_xing,
  input  wire [2:0] seed_eta,
  input  wire [2:0] seed_phi,
  input  wire [7:0] newest_xing,
  output wire       head_valid,
  output wire [7:0] head_xing,
  output wire [2:0] head_eta,
  output wire [2:0] head_phi,
  input  wire       head_pop,
  output wire       drop_full,
  output wire       drop_age
);

  reg  [13:0] entry_q [0:15];  // {xing, eta, phi}
  reg  [3:0]  write_ptr_q;
  reg  [3:0]  read_ptr_q;
  reg  [4:0]  count_q;
  reg         drop_full_q;
  reg         drop_age_q;

  wire [13:0] head_entry;
  wire [7:0]  head_age;
  wire        not_empty;
  wire        full;
  wire        too_old;
  wire        age_pop;
  wire        pop;
  wire        push;

  // HEAD
  assign head_entry = entry_q[read_ptr_q];
  assign head_age   = newest_xing - head_entry[13:6];
  assign not_empty  = (count_q != 5'd0);
  assign too_old    = (head_age >= 8'd13);

  assign head_valid = not_empty & ~too_old;
  assign head_xing  = head_entry[13:6];
  assign head_eta   = head_entry[5:3];
  assign head_phi   = head_entry[2:0];

  // PUSH AND POP
  assign age_pop = not_empty & too_old;
  assign pop     = age_pop | (head_valid & head_pop);
  assign full    = count_q[4];
  assign push    = seed_valid & (~full | pop);

  always @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= {seed_xing, seed_eta, seed_phi};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 4'd0;
      read_ptr_q  <= 4'd0;
      count_q     <= 5'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
      if (push & ~pop) begin
        count_q <= count_q + 5'd1;
      end else if (pop & ~push) begin
        count_q <= count_q - 5'd1;
      end
    end
  end

  // DROP PULSES
  always @(posedge clk) begin
    if (!rst_n) begin
      drop_full_q <= 1'b0;
      drop_age_q  <= 1'b0;
    end else begin
      drop_full_q <= seed_valid & ~push;
      drop_age_q  <= age_pop;
    end
  end

  assign drop_full = drop_full_q;
  assign drop_age  = drop_age_q;

endmodule
