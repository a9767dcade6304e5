// Seed finder: window scan of the sum arrays into seed masks, and the seed emitter.
module efex_ingest_finder (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [11:0]   seed_thr,
  input  wire [2399:0] sums,
  input  wire [15:0]   owners,
  input  wire [1:0]    opened,
  input  wire [1:0]    opening,
  input  wire          link_counted,
  input  wire          halo_counted,
  input  wire          link_array,
  input  wire          halo_array,
  output reg           seed_valid,
  output reg  [7:0]    seed_xing,
  output reg  [2:0]    seed_eta,
  output reg  [2:0]    seed_phi
);

  // BEAT COUNTS
  // A beat is counted in the cycle after its towers enter their write queues. A read waits while
  // its bank's queue holds a write to its address, so every tower of a counted window is written
  // before it is read.
  reg [5:0] beat_q;                   // {opening, halo, link} of the previous cycle
  reg [1:0] opening_late_q;           // opening two cycles ago

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_q         <= 6'd0;
      opening_late_q <= 2'd0;
    end else begin
      beat_q         <= {opening, halo_array, halo_counted, link_array, link_counted};
      opening_late_q <= beat_q[5:4];
    end
  end

  // An array stays closed to the scan until its opening has reached the counts.
  // The opening cycle itself is left out to keep the beat compare off the
  // select path. A window chosen in that cycle is killed in the compare stage.
  wire [5:0] delay_out = beat_q;
  wire [1:0] settling  = beat_q[5:4];

  reg  [9:0] link_count_q;            // array a at [5a+4:5a]
  reg  [9:0] halo_count_q;

  genvar a;
  generate
    for (a = 0; a < 2; a = a + 1) begin : g_count
      wire link_step = delay_out[0] & (delay_out[1] == a);
      wire halo_step = delay_out[2] & (delay_out[3] == a);
      always @(posedge clk) begin
        if (!rst_n) begin
          link_count_q[5*a+4:5*a] <= 5'd0;
          halo_count_q[5*a+4:5*a] <= 5'd0;
        end else if (delay_out[4+a]) begin
          link_count_q[5*a+4:5*a] <= {4'd0, link_step};
          halo_count_q[5*a+4:5*a] <= {4'd0, halo_step};
        end else begin
          link_count_q[5*a+4:5*a] <= link_count_q[5*a+4:5*a] + {4'd0, link_step};
          halo_count_q[5*a+4:5*a] <= halo_count_q[5*a+4:5*a] + {4'd0, halo_step};
        end
      end
    end
  endgenerate

  // WINDOW READINESS
  // A seed is scanned as soon as its own 3 x 3 window has arrived. Beats come in order on each
  // stream, so a window is complete once each count has passed the last beat that it needs.
  reg        scan_array_q;

  wire [4:0] link_count = scan_array_q ? link_count_q[9:5] : link_count_q[4:0];
  wire [4:0] halo_count = scan_array_q ? halo_count_q[9:5] : halo_count_q[4:0];

  wire [63:0] ready;                  // region row phi at [8phi+7:8phi], eta at bit eta

  genvar p, e;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_ready_row
      for (e = 0; e < 8; e = e + 1) begin : g_ready
        localparam integer LINK_ROW = (p < 7) ? p + 1 : 7;
        localparam integer LINK_NEED = 2 * LINK_ROW + ((e >= 3) ? 2 : 1);
        localparam integer TOP_NEED = (p == 0) ? (e + 2) / 2 + 1 : 0;
        localparam integer SIDE_NEED = (e == 0 || e == 7) ? ((p < 7) ? p + 7 : 13) : 0;
        localparam integer BOTTOM_NEED = (p == 7) ? 14 + (e + 2) / 2 : 0;
        localparam integer EDGE_NEED = (TOP_NEED > SIDE_NEED) ? TOP_NEED : SIDE_NEED;
        localparam integer HALO_NEED = (BOTTOM_NEED > EDGE_NEED) ? BOTTOM_NEED : EDGE_NEED;
        localparam [4:0] LINK_BEATS = LINK_NEED[4:0];
        localparam [4:0] HALO_BEATS = HALO_NEED[4:0];

        if (HALO_NEED == 0) begin : g_region
          assign ready[8*p+e] = link_count >= LINK_BEATS;
        end else begin : g_edge
          assign ready[8*p+e] = (link_count >= LINK_BEATS) & (halo_count >= HALO_BEATS);
        end
      end
    end
  endgenerate

  // WINDOW SELECT
  // Each cycle the first region row with ready, unscanned seeds is chosen, with all of them.
  reg  [127:0] decided_q;             // array a at [64a+63:64a]

  wire [63:0] decided   = scan_array_q ? decided_q[127:64] : decided_q[63:0];
  wire [1:0]  done      = ~opened | {&decided_q[127:64], &decided_q[63:0]};
  wire        scan_open = ~done[scan_array_q] & ~settling[scan_array_q];
  wire [63:0] candidate = ready & ~decided;

  wire [7:0] row_candidate;

  generate
    for (p = 0; p < 8; p = p + 1) begin : g_row_candidate
      assign row_candidate[p] = |candidate[8*p+7:8*p];
    end
  endgenerate

  wire [7:0] row_chosen = row_candidate & (~row_candidate + 8'd1);
  wire       select     = scan_open & (|row_candidate);

  // Chosen seeds, kept in place so that no shift sits on the path into decided_q
  wire [63:0] chosen;

  generate
    for (p = 0; p < 8; p = p + 1) begin : g_chosen
      assign chosen[8*p+7:8*p] = {8{row_chosen[p]}} & candidate[8*p+7:8*p];
    end
  endgenerate

  reg [2:0] select_phi;
  reg [7:0] select_columns;

  integer r;
  always @(*) begin
    select_phi     = 3'd0;
    select_columns = 8'd0;
    for (r = 0; r < 8; r = r + 1) begin
      select_phi     = select_phi | (row_chosen[r] ? r[2:0] : 3'd0);
      select_columns = select_columns | chosen[8*r +: 8];
    end
  end

  genvar a2;
  generate
    for (a2 = 0; a2 < 2; a2 = a2 + 1) begin : g_decided
      wire taken = select & (scan_array_q == a2);
      always @(posedge clk) begin
        if (!rst_n)
          decided_q[64*a2+63:64*a2] <= 64'd0;
        else if (opening[a2])
          decided_q[64*a2+63:64*a2] <= 64'd0;
        else if (taken)
          decided_q[64*a2+63:64*a2] <= decided_q[64*a2+63:64*a2] | chosen;
      end
    end
  endgenerate

  // Crossings are scanned in arrival order. The scan moves to the other array
  // when its own is done, or when its own is reopened by a newer crossing
  // while the other still waits.
  wire other_waits = ~done[~scan_array_q];
  wire move        = other_waits & (done[scan_array_q] | opening[scan_array_q]);

  always @(posedge clk) begin
    if (!rst_n)
      scan_array_q <= 1'b0;
    else if (move)
      scan_array_q <= ~scan_array_q;
  end

  // WINDOW FETCH
  reg       fetch_q;                  // a chosen row's window is fetched this cycle
  reg [2:0] fetch_phi_q;
  reg       fetch_array_q;
  reg [7:0] fetch_columns_q;

  always @(posedge clk) begin
    if (!rst_n)
      fetch_q <= 1'b0;
    else
      fetch_q <= select;
  end

  always @(posedge clk) begin
    if (select) begin
      fetch_phi_q     <= select_phi;
      fetch_array_q   <= scan_array_q;
      fetch_columns_q <= select_columns;
    end
  end

  wire [3:0]  window_index = {fetch_array_q, fetch_phi_q};
  reg  [359:0] fetched;               // grid rows phi to phi + 2

  integer w;
  always @(*) begin
    fetched = 360'd0;
    for (w = 0; w < 16; w = w + 1) begin
      if (window_index == w[3:0])
        fetched = fetched | sums[120*((w / 8) * 10 + w % 8) +: 360];
    end
  end

  // SEED_THR is taken with the window, so the threshold test starts from a local register.
  reg [359:0] window_q;
  reg [11:0]  thr_q;
  reg         compare_q;
  reg [2:0]   compare_phi_q;
  reg         compare_array_q;
  reg [7:0]   compare_columns_q;

  always @(posedge clk) begin
    if (!rst_n)
      compare_q <= 1'b0;
    else
      compare_q <= fetch_q;
  end

  always @(posedge clk) begin
    if (fetch_q) begin
      window_q          <= fetched;
      thr_q             <= seed_thr;
      compare_phi_q     <= fetch_phi_q;
      compare_array_q   <= fetch_array_q;
      compare_columns_q <= fetch_columns_q;
    end
  end

  // COMPARE STAGE
  // A seed needs strictly more than its earlier neighbours in raster order and
  // at least its later ones. Pairs along the middle row are shared.
  wire [119:0] above  = window_q[119:0];
  wire [119:0] middle = window_q[239:120];
  wire [119:0] below  = window_q[359:240];

  wire [8:0] across;                  // middle[e] >= middle[e+1]

  genvar c;
  generate
    for (c = 0; c < 9; c = c + 1) begin : g_across
      assign across[c] = middle[12*c+11:12*c] >= middle[12*c+23:12*c+12];
    end
  endgenerate

  wire [7:0] seeds;                   // eta at bit eta

  generate
    for (c = 1; c <= 8; c = c + 1) begin : g_seed
      wire [11:0] centre = middle[12*c+11:12*c];
      wire earlier = (centre > above[12*c-1:12*c-12]) & (centre > above[12*c+11:12*c]) &
                     (centre > above[12*c+23:12*c+12]) & ~across[c-1];
      wire later   = across[c] & (centre >= below[12*c-1:12*c-12]) & (centre >= below[12*c+11:12*c]) &
                     (centre >= below[12*c+23:12*c+12]);
      assign seeds[c-1] = (centre >= thr_q) & earlier & later;
    end
  endgenerate

  // SEED MASKS
  // A window compared in the cycle its array reopens, or in the two cycles
  // after, belongs to the abandoned crossing and is not written. The first
  // write of a crossing clears the rest of the mask, so bits left by an
  // abandoned crossing never reach the new one.
  reg  [127:0] mask_q;                // array a at [64a+63:64a], phi at [8phi+7:8phi]
  reg  [1:0]   fresh_q;               // array a has no write of its crossing yet

  wire        compare_kill = opening[compare_array_q] | beat_q[4+compare_array_q] | opening_late_q[compare_array_q];
  wire        mask_write   = compare_q & ~compare_kill;
  wire        first_write  = fresh_q[compare_array_q];
  wire [63:0] write_clear  = first_write ? {64{1'b1}} : {56'd0, compare_columns_q} << {compare_phi_q, 3'b000};
  wire [63:0] write_bits   = {56'd0, seeds & compare_columns_q} << {compare_phi_q, 3'b000};

  generate
    for (a2 = 0; a2 < 2; a2 = a2 + 1) begin : g_fresh
      always @(posedge clk) begin
        if (!rst_n)
          fresh_q[a2] <= 1'b1;
        else if (opening[a2])
          fresh_q[a2] <= 1'b1;
        else if (mask_write && compare_array_q == a2)
          fresh_q[a2] <= 1'b0;
      end
    end
  endgenerate

  // EMITTER
  // The emitter keeps its crossing number, since a reopened array still holds
  // the scanned seeds of its old crossing until the new crossing's first write.
  reg        emit_array_q;
  reg  [7:0] emit_xing_q;

  wire [63:0] emit_mask = emit_array_q ? mask_q[127:64] : mask_q[63:0];

  wire [7:0] row_any;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_row_any
      assign row_any[e] = |emit_mask[8*e+7:8*e];
    end
  endgenerate

  wire [7:0] row_first = row_any & (~row_any + 8'd1);

  // The mask's last seed is being emitted when it holds at most one. That is
  // decided from each row alone, off the priority chain that picks the seed.
  wire [7:0] row_many;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_row_many
      assign row_many[e] = (emit_mask[8*e+7:8*e] & (emit_mask[8*e+7:8*e] - 8'd1)) != 8'd0;
    end
  endgenerate

  reg [7:0] row_bits;

  always @(*) begin
    row_bits = 8'd0;
    for (r = 0; r < 8; r = r + 1) begin
      if (row_first[r])
        row_bits = row_bits | emit_mask[8*r +: 8];
    end
  end

  wire [7:0] eta_first = row_bits & (~row_bits + 8'd1);

  wire [63:0] emit_bit;

  generate
    for (e = 0; e < 64; e = e + 1) begin : g_emit_bit
      assign emit_bit[e] = row_first[e/8] & eta_first[e%8];
    end
  endgenerate

  reg [2:0] emit_phi;
  reg [2:0] emit_eta;

  integer b;
  always @(*) begin
    emit_phi = 3'd0;
    emit_eta = 3'd0;
    for (b = 7; b >= 0; b = b - 1) begin
      if (row_any[b])
        emit_phi = b[2:0];
      if (row_bits[b])
        emit_eta = b[2:0];
    end
  end

  // Crossing order
  // The emitter leaves a mask when its crossing is scanned or abandoned and
  // nothing is left, or when the reopened array makes its first write. It
  // stays while the other array has nothing pending. The last windows are
  // still being fetched and compared when every seed is chosen, so the scan
  // counts as finished once they have left both stages.
  wire [1:0] pending    = ~done | {|mask_q[127:64], |mask_q[63:0]};
  wire [7:0] emit_owner = emit_array_q ? owners[15:8] : owners[7:0];
  wire       reopened   = emit_owner != emit_xing_q;
  wire       emit_last  = ~|row_many & ((row_any & (row_any - 8'd1)) == 8'd0);
  wire       overwrite  = mask_write & first_write & (compare_array_q == emit_array_q) & reopened;
  wire       in_flight  = (fetch_q & (fetch_array_q == emit_array_q)) | (compare_q & (compare_array_q == emit_array_q));
  wire       scanned    = done[emit_array_q] & ~in_flight;
  wire       finished   = (emit_last & (scanned | reopened)) | overwrite;
  wire       emit_move  = finished & pending[~emit_array_q];
  wire       next_array = emit_move ? ~emit_array_q : emit_array_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      emit_array_q <= 1'b0;
      emit_xing_q  <= 8'd0;
    end else if (finished) begin
      emit_array_q <= next_array;
      emit_xing_q  <= next_array ? owners[15:8] : owners[7:0];
    end
  end

  generate
    for (a = 0; a < 2; a = a + 1) begin : g_mask
      wire [63:0] emitted = (emit_array_q == a) ? emit_bit : 64'd0;
      wire        written = mask_write & (compare_array_q == a);
      always @(posedge clk) begin
        if (!rst_n)
          mask_q[64*a+63:64*a] <= 64'd0;
        else if (written)
          mask_q[64*a+63:64*a] <= (mask_q[64*a+63:64*a] & ~emitted & ~write_clear) | write_bits;
        else
          mask_q[64*a+63:64*a] <= mask_q[64*a+63:64*a] & ~emitted;
      end
    end
  endgenerate

  // SEED REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      seed_valid <= 1'b0;
    else
      seed_valid <= row_any != 8'd0;
  end

  always @(posedge clk) begin
    seed_xing <= emit_xing_q;
    seed_eta  <= emit_eta;
    seed_phi  <= emit_phi;
  end

endmodule
