// Gather engine that reads one seed window and feeds its scorer partition.
module efex_gather_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        iso,
  input  wire        buf_release,
  output wire        eligible,
  input  wire        dispatch,
  input  wire [7:0]  head_xing,
  input  wire [2:0]  head_eta,
  input  wire [2:0]  head_phi,
  output wire        rd_req,
  output wire [2:0]  rd_bank,
  output wire [7:0]  rd_addr,
  input  wire        rd_grant,
  input  wire        xbar_valid,
  input  wire [97:0] xbar_data,   // {epoch, T, x9..x0}
  output wire        win_valid,
  output wire [45:0] win_data,
  output wire        gathered,
  output wire [16:0] window_et,
  output wire [13:0] seed_et,
  output wire        mixed
);

  localparam HALVES = 6;

  reg         busy_q;
  reg         scored_q;
  reg  [7:0]  xing_q;
  reg  [2:0]  eta_q;
  reg  [2:0]  phi_q;
  reg         req_q;
  reg  [2:0]  flight_valid_q;       // grants one to three cycles ago
  reg  [3:0]  tower_q;              // tower of the current request
  reg  [8:0]  pending_q;            // towers not yet granted
  reg  [2:0]  rd_bank_q;
  reg  [7:0]  rd_addr_q;
  reg  [3:0]  flight_q [0:3];       // granted tower, one stage per cycle of the read path
  reg  [3:0]  returns_q;
  reg  [16:0] window_et_q;
  reg  [13:0] seed_et_q;
  reg         mixed_q;
  reg         gathered_q;
  reg  [3:0]  held_q;               // second halves waiting
  reg  [3:0]  outstanding_q;        // reads in flight and halves waiting
  reg         room_q;
  // Entry h at [44h+43:44h], {tower, ETs 5 to 9}, oldest at entry 0. One vector rather than an
  // array, so that every reader of the RTL names its registers as synthesis does.
  reg  [44*HALVES-1:0] half_q;
  reg  [1:0]  credit_q;
  reg  [3:0]  lowest;
  reg  [3:0]  following;

  wire        credit_used;
  wire [3:0]  outstanding_next;
  wire [3:0]  held_next;
  wire        send_half_next;
  wire        asking;
  wire        granted;
  wire [8:0]  current;
  wire [8:0]  others;
  wire [8:0]  later;
  wire [2:0]  first_eta;
  wire [2:0]  first_phi;
  wire [3:0]  first_crossing;
  wire [3:0]  first_tower;
  wire [2:0]  lowest_bank;
  wire [7:0]  lowest_addr;
  wire [2:0]  following_bank;
  wire [7:0]  following_addr;
  wire [3:0]  return_tower;
  wire        last_return;
  wire [13:0] tower_total;
  wire        send_half;
  wire        last_word;

  integer i;
  genvar t;

  // CREDITS
  assign credit_used = dispatch & ~iso;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 2'd2;
    end else if (iso) begin
      credit_q <= 2'd2;
    end else begin
      credit_q <= credit_q + {1'b0, buf_release} - {1'b0, credit_used};
    end
  end

  assign eligible = ~busy_q & (iso | (credit_q != 2'd0));

  // SEED
  always @(posedge clk) begin
    if (dispatch) begin
      xing_q <= head_xing;
      eta_q  <= head_eta;
      phi_q  <= head_phi;
    end
  end

  // A seed that sees isolation at any point of its gather stays unscored, so a window is sent whole or not at all.
  always @(posedge clk) begin
    if (!rst_n) begin
      scored_q <= 1'b0;
    end else if (dispatch) begin
      scored_q <= ~iso;
    end else if (iso) begin
      scored_q <= 1'b0;
    end
  end

  // NEXT TOWER
  // After a grant the oldest pending tower is asked for next. A refused tower waits while the
  // other pending towers are tried in turn, so one bank busy with writes does not hold the rest.
  // Each tower leaves as two words and the partition takes one a cycle, so a tower's second half
  // waits in a queue of six. A request goes out only while the reads in flight and the halves
  // held after this cycle leave that queue a free entry for it. That test is registered from
  // the next cycle's counts, so that rd_req comes from flops.
  assign asking  = req_q & room_q;
  assign granted = asking & rd_grant;
  assign current = 9'd1 << tower_q;
  assign others  = pending_q & ~current;
  assign later   = others & ~((9'd2 << tower_q) - 9'd1);

  always @(*) begin
    lowest = tower_q;
    for (i = 8; i >= 0; i = i - 1) begin
      if (others[i]) begin
        lowest = i;
      end
    end
  end

  always @(*) begin
    following = lowest;
    for (i = 8; i >= 0; i = i - 1) begin
      if (later[i]) begin
        following = i;
      end
    end
  end

  // TOWER ADDRESS
  assign first_eta      = dispatch ? head_eta : eta_q;
  assign first_phi      = dispatch ? head_phi : phi_q;
  assign first_crossing = dispatch ? head_xing[3:0] : xing_q[3:0];
  assign first_tower    = dispatch ? 4'd0 : lowest;

  efex_gather_locate u_lowest (
    .eta         (first_eta),
    .phi         (first_phi),
    .crossing_low(first_crossing),
    .tower       (first_tower),
    .bank        (lowest_bank),
    .addr        (lowest_addr)
  );

  efex_gather_locate u_following (
    .eta         (eta_q),
    .phi         (phi_q),
    .crossing_low(xing_q[3:0]),
    .tower       (following),
    .bank        (following_bank),
    .addr        (following_addr)
  );

  // READ REQUESTS
  always @(posedge clk) begin
    if (!rst_n) begin
      flight_valid_q <= 3'd0;
    end else begin
      flight_valid_q <= {flight_valid_q[1:0], granted};
    end
  end

  assign outstanding_next = outstanding_q + {3'd0, granted} - {3'd0, send_half};
  assign held_next        = held_q + {3'd0, xbar_valid} - {3'd0, send_half};
  assign send_half_next   = ~flight_valid_q[2] & (held_next != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 4'd0;
      room_q        <= 1'b1;
    end else begin
      outstanding_q <= outstanding_next;
      room_q        <= (outstanding_next - {3'd0, send_half_next}) < HALVES;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_q     <= 1'b0;
      pending_q <= 9'd0;
    end else if (dispatch) begin
      req_q     <= 1'b1;
      pending_q <= 9'h1FF;
    end else if (granted) begin
      req_q     <= (others != 9'd0);
      pending_q <= others;
    end
  end

  always @(posedge clk) begin
    if (dispatch | granted) begin
      tower_q   <= first_tower;
      rd_addr_q <= lowest_addr;
    end else if (asking) begin
      tower_q   <= following;
      rd_addr_q <= following_addr;
    end
  end

  // The bank select is reset although no bank reads it before a dispatch. Without the reset a
  // four-state gate simulation carried its unknown through the banks' arbiters to tob_valid.
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_bank_q <= 3'd0;
    end else if (dispatch | granted) begin
      rd_bank_q <= lowest_bank;
    end else if (asking) begin
      rd_bank_q <= following_bank;
    end
  end

  assign rd_req  = asking;
  assign rd_bank = rd_bank_q;
  assign rd_addr = rd_addr_q;

  // READS IN FLIGHT
  // A read returns through the crossbar register exactly four cycles after its grant, so the
  // tower number travels beside it in a delay line instead of through the banks.
  always @(posedge clk) begin
    flight_q[0] <= tower_q;
    flight_q[1] <= flight_q[0];
    flight_q[2] <= flight_q[1];
    flight_q[3] <= flight_q[2];
  end

  assign return_tower = flight_q[3];

  // RETURNED TOWERS
  assign tower_total = xbar_data[93:80];
  assign last_return = xbar_valid & (returns_q == 4'd8);

  always @(posedge clk) begin
    if (!rst_n) begin
      returns_q <= 4'd0;
      mixed_q   <= 1'b0;
    end else if (dispatch) begin
      returns_q <= 4'd0;
      mixed_q   <= 1'b0;
    end else if (xbar_valid) begin
      returns_q <= returns_q + 4'd1;
      if (xbar_data[97:94] != xing_q[7:4]) begin
        mixed_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (dispatch) begin
      window_et_q <= 17'd0;
      seed_et_q   <= 14'd0;
    end else if (xbar_valid) begin
      window_et_q <= window_et_q + {3'd0, tower_total};
      if (return_tower == 4'd4) begin
        seed_et_q <= tower_total;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      gathered_q <= 1'b0;
    end else begin
      gathered_q <= last_return;
    end
  end

  assign gathered  = gathered_q;
  assign window_et = window_et_q;
  assign seed_et   = seed_et_q;
  assign mixed     = mixed_q;

  // WINDOW WORDS
  // A returned tower's first half leaves as word 2t in the cycle of its return. The second halves
  // leave as words 2t+1, oldest first, in cycles without a return. Each word carries its number
  // in bits [44:40], and the engine stays busy until the last tower's second half has left.
  assign send_half = ~xbar_valid & (held_q != 4'd0);
  assign last_word = send_half & (held_q == 4'd1) & (returns_q == 4'd9);

  always @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 4'd0;
    end else begin
      held_q <= held_next;
    end
  end

  generate
    for (t = 0; t < HALVES; t = t + 1) begin : queue
      // The entry behind this one, or the last entry itself, which holds as the queue moves.
      wire [43:0] behind;
      if (t == HALVES - 1) begin : g_last
        assign behind = half_q[44*t +: 44];
      end else begin : g_inner
        assign behind = half_q[44*(t+1) +: 44];
      end
      always @(posedge clk) begin
        if (xbar_valid & (held_q == t)) begin
          half_q[44*t +: 44] <= {return_tower, xbar_data[79:40]};
        end else if (send_half) begin
          half_q[44*t +: 44] <= behind;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (dispatch) begin
      busy_q <= 1'b1;
    end else if (last_word) begin
      busy_q <= 1'b0;
    end
  end

  assign win_valid = scored_q & ~iso & (xbar_valid | send_half);
  assign win_data  = xbar_valid ? {1'b0, return_tower, 1'b0, xbar_data[39:0]} :
                                  {1'b0, half_q[43:40], 1'b1, half_q[39:0]};

endmodule
