// Sixteen-entry seed FIFO with the age check at its head.
module efex_seed_queue (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       seed_valid,
  input  wire [7:0] seed_xing,
  input  wire [2:0] seed_eta,
  input  wire [2:0] seed_phi,
  input  wire [7:0] newest_next,       // newest crossing at the next edge
  output wire       head_valid,
  output wire [7:0] head_xing,
  output wire [2:0] head_eta,
  output wire [2:0] head_phi,
  input  wire       head_pop,
  output wire       drop_full,
  output wire       drop_age
);

  reg  [13:0] head_q;           // {xing, eta, phi}
  reg  [13:0] entry_q [0:15];   // entries behind the head
  reg  [3:0]  write_ptr_q;
  reg  [3:0]  read_ptr_q;
  reg  [4:0]  count_q;          // head and entries
  reg         drop_full_q;
  reg         drop_age_q;
  reg         too_old_q;

  wire        not_empty;
  wire        stored;
  wire        full;
  wire        too_old;
  wire        age_pop;
  wire        pop;
  wire        push;
  wire        push_head;

  // HEAD
  // The head seed has a register of its own, so the dispatch starts at flops
  // rather than behind the 16-way read mux. The age check is registered too,
  // from the values that the newest crossing and the head take at the next
  // edge, so too_old_q always equals (newest - head crossing >= 13).
  assign not_empty = (count_q != 5'd0);
  assign too_old   = too_old_q;

  assign head_valid = not_empty & ~too_old;
  assign head_xing  = head_q[13:6];
  assign head_eta   = head_q[5:3];
  assign head_phi   = head_q[2:0];

  // PUSH AND POP
  assign age_pop   = not_empty & too_old;
  assign pop       = age_pop | (head_valid & head_pop);
  assign full      = count_q[4];
  assign push      = seed_valid & (~full | pop);
  assign stored    = count_q > 5'd1;
  assign push_head = push & (~not_empty | (pop & ~stored));

  // AGE CHECK
  wire [7:0] seed_age  = newest_next - seed_xing;
  wire [7:0] entry_age = newest_next - entry_q[read_ptr_q][13:6];
  wire [7:0] head_age  = newest_next - head_q[13:6];

  always @(posedge clk) begin
    if (push_head)
      too_old_q <= seed_age >= 8'd13;
    else if (pop)
      too_old_q <= entry_age >= 8'd13;
    else
      too_old_q <= head_age >= 8'd13;
  end

  // ENTRIES
  // At most 15 seeds wait behind the head, so the slot at the write pointer
  // is always free. It is written on every arriving seed, which keeps the pop
  // off the entry enables, and the pointer moves only if the seed was taken.
  always @(posedge clk) begin
    if (seed_valid) begin
      entry_q[write_ptr_q] <= {seed_xing, seed_eta, seed_phi};
    end
  end

  always @(posedge clk) begin
    if (push_head) begin
      head_q <= {seed_xing, seed_eta, seed_phi};
    end else if (pop) begin
      head_q <= entry_q[read_ptr_q];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 4'd0;
      read_ptr_q  <= 4'd0;
      count_q     <= 5'd0;
    end else begin
      if (push & ~push_head) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (pop & stored) begin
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
