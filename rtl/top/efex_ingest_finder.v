// Seed finder: row scan of the sum arrays into seed masks, and the seed emitter.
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

  // DELAYED BEAT COUNTS
  // The counts see each written beat four cycles late, the longest time a
  // tower spends in a write queue, so a scanned window is always in its banks.
  reg [23:0] delay_q;                 // four stages of {opening, halo, link}

  wire [5:0] delay_in  = {opening, halo_array, halo_counted, link_array, link_counted};
  wire [5:0] delay_out = delay_q[23:18];

  always @(posedge clk) begin
    if (!rst_n)
      delay_q <= 24'd0;
    else
      delay_q <= {delay_q[17:0], delay_in};
  end

  // An array stays closed to the scan until its opening has reached the counts.
  // The opening cycle itself is left out to keep the beat compare off the
  // fetch path. A row fetched in that cycle is killed in the compare stage.
  wire [1:0] settling = delay_q[5:4] | delay_q[11:10] | delay_q[17:16] | delay_q[23:22];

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

  // SCAN POINTERS
  // Grid row q of an array is fetched in order 0 to 9, and fetching row q
  // scans region row q - 1. Row 10 marks an array whose scan is done.
  reg  [7:0] next_row_q;              // array a at [4a+3:4a]
  reg        scan_array_q;

  wire [3:0] row        = scan_array_q ? next_row_q[7:4] : next_row_q[3:0];
  wire [4:0] link_count = scan_array_q ? link_count_q[9:5] : link_count_q[4:0];
  wire [4:0] halo_count = scan_array_q ? halo_count_q[9:5] : halo_count_q[4:0];

  wire [4:0] link_need = (row >= 4'd8) ? 5'd16 : {row, 1'b0};
  wire [4:0] halo_need = (row == 4'd9) ? 5'd18 : {1'b0, row} + 5'd5;

  wire [1:0] done       = ~opened | {next_row_q[7:4] == 4'd10, next_row_q[3:0] == 4'd10};
  wire       row_ready  = (link_count >= link_need) & (halo_count >= halo_need);
  wire       scan_open  = ~done[scan_array_q] & ~settling[scan_array_q];

  wire fetch = scan_open & row_ready;

  generate
    for (a = 0; a < 2; a = a + 1) begin : g_pointer
      always @(posedge clk) begin
        if (!rst_n)
          next_row_q[4*a+3:4*a] <= 4'd0;
        else if (opening[a])
          next_row_q[4*a+3:4*a] <= 4'd0;
        else if (fetch && scan_array_q == a)
          next_row_q[4*a+3:4*a] <= next_row_q[4*a+3:4*a] + 4'd1;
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

  // ROW FETCH
  wire [4:0]  row_index  = (scan_array_q ? 5'd10 : 5'd0) + {1'b0, row};
  wire [19:0] row_select = 20'd1 << row_index;

  reg [119:0] fetched;

  integer r;
  always @(*) begin
    fetched = 120'd0;
    for (r = 0; r < 20; r = r + 1) begin
      if (row_select[r])
        fetched = fetched | sums[120*r +: 120];
    end
  end

  reg [119:0] upper_q;                // grid row q
  reg [119:0] lower_q;                // grid row q - 1

  // The lower row's threshold test and its comparisons along the row are made as it moves from
  // upper_q to lower_q, so that SEED_THR and the row's own neighbours reach the compare stage
  // from registers. The threshold test of a row therefore reads SEED_THR in the cycle of the
  // fetch that moves it, one cycle before its compare stage.
  reg [8:1] lower_above_q;            // lower[e] >= SEED_THR
  reg [8:0] lower_across_q;           // lower[e] >= lower[e+1]

  wire [8:1] upper_above;
  wire [8:0] upper_across;

  genvar u;
  generate
    for (u = 0; u <= 8; u = u + 1) begin : g_ahead
      if (u >= 1) begin : g_mid
        assign upper_above[u] = upper_q[12*u+11:12*u] >= seed_thr;
      end
      assign upper_across[u] = upper_q[12*u+11:12*u] >= upper_q[12*u+23:12*u+12];
    end
  endgenerate

  always @(posedge clk) begin
    if (fetch) begin
      upper_q        <= fetched;
      lower_q        <= upper_q;
      lower_above_q  <= upper_above;
      lower_across_q <= upper_across;
    end
  end

  // COMPARE STAGE
  // Each pair of neighbours gets one comparator, true when the earlier tower
  // in raster order is at least the later one. A seed needs strictly more
  // than its earlier neighbours and at least its later ones.
  wire [9:0] vertical;                // lower[e] >= upper[e]
  wire [9:0] rising;                  // lower[e] >= upper[e+1]
  wire [9:0] falling;                 // lower[e] >= upper[e-1]
  wire [9:0] across    = {1'b0, lower_across_q};        // lower[e] >= lower[e+1]
  wire [9:0] above_thr = {1'b0, lower_above_q, 1'b0};  // lower[e] >= SEED_THR

  genvar e;
  generate
    for (e = 0; e < 10; e = e + 1) begin : g_compare
      wire [11:0] lower = lower_q[12*e+11:12*e];
      if (e >= 1 && e <= 8) begin : g_mid
        assign vertical[e]  = lower >= upper_q[12*e+11:12*e];
      end else begin : g_edge
        assign vertical[e]  = 1'b0;
      end
      if (e <= 8) begin : g_rise
        assign rising[e] = lower >= upper_q[12*e+23:12*e+12];
      end else begin : g_rise_none
        assign rising[e] = 1'b0;
      end
      if (e >= 1) begin : g_fall
        assign falling[e] = lower >= upper_q[12*e-1:12*e-12];
      end else begin : g_fall_none
        assign falling[e] = 1'b0;
      end
    end
  endgenerate

  // Pairs between region row p - 1 and p, kept from the previous fetch
  reg [9:0] vertical_q;
  reg [9:0] rising_q;
  reg [9:0] falling_q;

  reg       stage_valid_q;            // a fetched row is in the compare stage
  reg [3:0] stage_row_q;
  reg       stage_array_q;

  always @(posedge clk) begin
    if (!rst_n)
      stage_valid_q <= 1'b0;
    else
      stage_valid_q <= fetch;
  end

  always @(posedge clk) begin
    if (fetch) begin
      stage_row_q   <= row;
      stage_array_q <= scan_array_q;
    end
  end

  always @(posedge clk) begin
    if (stage_valid_q) begin
      vertical_q <= vertical;
      rising_q   <= rising;
      falling_q  <= falling;
    end
  end

  wire [7:0] seeds;

  generate
    for (e = 1; e <= 8; e = e + 1) begin : g_seed
      assign seeds[e-1] = above_thr[e] & ~rising_q[e-1] & ~vertical_q[e] & ~falling_q[e+1] & ~across[e-1] & across[e] & falling[e] & vertical[e] & rising[e];
    end
  endgenerate

  // SEED MASKS
  // A row compared in the cycle its array reopens, or in the cycle after,
  // belongs to the abandoned crossing and is not written. Writing region
  // row 0 clears the rest of the mask, so bits left by an abandoned crossing
  // never reach the new one.
  reg  [127:0] mask_q;                // array a at [64a+63:64a], phi at [8phi+7:8phi]

  wire [2:0]  stage_phi   = stage_row_q[2:0] - 3'd2;
  wire        stage_kill  = opening[stage_array_q] | delay_q[4+stage_array_q];
  wire        mask_write  = stage_valid_q & (stage_row_q >= 4'd2) & ~stage_kill;
  wire        first_row   = stage_phi == 3'd0;
  wire [63:0] write_clear = first_row ? {64{1'b1}} : 64'hff << {stage_phi, 3'b000};
  wire [63:0] write_bits  = {56'd0, seeds} << {stage_phi, 3'b000};

  // EMITTER
  // The emitter keeps its crossing number, since a reopened array still holds
  // the scanned seeds of its old crossing until the new region row 0 is written.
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
  // nothing is left, or when the reopened array writes its new row 0. It
  // stays while the other array has nothing pending. The last row is still
  // in the compare stage when its pointer reaches 10, so the scan counts as
  // finished one cycle later.
  wire [1:0] pending    = ~done | {|mask_q[127:64], |mask_q[63:0]};
  wire [7:0] emit_owner = emit_array_q ? owners[15:8] : owners[7:0];
  wire       reopened   = emit_owner != emit_xing_q;
  wire       emit_last  = ~|row_many & ((row_any & (row_any - 8'd1)) == 8'd0);
  wire       overwrite  = mask_write & first_row & (stage_array_q == emit_array_q) & reopened;
  wire       scanned    = done[emit_array_q] & ~(stage_valid_q & (stage_array_q == emit_array_q));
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
      wire        written = mask_write & (stage_array_q == a);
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
