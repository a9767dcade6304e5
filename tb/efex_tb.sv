`timescale 1ns/1ps

module efex_tb;

  // SIZES AND CODES
  localparam int MAX_XINGS = 69;             // the positions set and five single-tower vectors
  localparam int MAX_SEEDS = 1100;
  localparam int MAX_SLOTS = 45056;
  localparam int BLANK = MAX_XINGS;          // vector index of a crossing with all towers zero
  localparam int RING = 4096;                // AHB transfer records
  localparam int FOREVER = 32'h3FFF_FFFF;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;

  localparam logic [15:0] A_CTRL      = 16'h0000;
  localparam logic [15:0] A_SEED_THR  = 16'h0004;
  localparam logic [15:0] A_STATUS    = 16'h0008;
  localparam logic [15:0] A_SEEDS     = 16'h0010;
  localparam logic [15:0] A_DROP_FULL = 16'h0014;
  localparam logic [15:0] A_DROP_RING = 16'h0018;
  localparam logic [15:0] A_TOBS      = 16'h001C;
  localparam logic [15:0] A_WEIGHTS   = 16'h4000;

  // RUN OPTIONS
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int    run_seed = 1;
  real   period_ns = 0.941;
  real   fab_period_ns = 4.0;
  real   fab_phase_ns = 0.0;
  int    errors = 0;
  int    watchdog_us = 150;

  // PINS
  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;

  logic         link_valid = 1'b0;
  logic         link_first = 1'b0;
  logic [3:0]   link_bcid = '0;
  logic [399:0] link_data = '0;
  logic         halo_in_valid = 1'b0;
  logic         halo_in_first = 1'b0;
  logic [3:0]   halo_in_bcid = '0;
  logic [199:0] halo_in_data = '0;
  wire          halo_out_valid;
  wire          halo_out_first;
  wire  [3:0]   halo_out_bcid;
  wire  [199:0] halo_out_data;
  wire          tob_valid;
  wire  [63:0]  tob_data;

  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [40:0]  scan_in = '0;
  wire  [40:0]  scan_out;

  // Another slave's data phase can hold HREADY low while this slave is addressed.
  logic         bus_other = 1'b0;
  logic         bus_other_ready = 1'b1;
  assign ahb_hready = bus_other ? bus_other_ready : ahb_hreadyout;

  efex_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .link_valid    (link_valid),
    .link_first    (link_first),
    .link_bcid     (link_bcid),
    .link_data     (link_data),
    .halo_in_valid (halo_in_valid),
    .halo_in_first (halo_in_first),
    .halo_in_bcid  (halo_in_bcid),
    .halo_in_data  (halo_in_data),
    .halo_out_valid(halo_out_valid),
    .halo_out_first(halo_out_first),
    .halo_out_bcid (halo_out_bcid),
    .halo_out_data (halo_out_data),
    .tob_valid     (tob_valid),
    .tob_data      (tob_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REPORTING
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
  endtask

  // VECTOR SETS
  logic [99:0]  towers [0:100*(MAX_XINGS+1)-1];
  logic [127:0] seeds [0:MAX_SEEDS-1];
  logic [11:0]  params [0:1];
  logic [255:0] weights [0:255];
  int           num_xings = 0;
  int           num_seeds = 0;
  int           exp_first [MAX_XINGS+1];
  int           exp_count [MAX_XINGS+1];
  logic [11:0]  set_thr = 12'h010;
  logic [1:0]   set_shift = 2'd2;

  function automatic int count_hex_lines(input string path);
    int    fd;
    int    lines;
    string text;
    lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) != 0) begin
        if (text.len() >= 2 && text.substr(0, 1) != "//")
          lines = lines + 1;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_set(input string name);
    int lines;
    int index;
    int crossing;
    int previous;
    lines = count_hex_lines({cases_dir, "/", name, "_towers.hex"});
    if (lines < 100) begin
      fail({"cannot read vector set ", name});
      $display("BENCH FAIL");
      $finish;
    end
    num_xings = lines / 100;
    if (num_xings > MAX_XINGS) num_xings = MAX_XINGS;
    for (index = 0; index < MAX_SEEDS; index = index + 1)
      seeds[index] = '1;
    $readmemh({cases_dir, "/", name, "_towers.hex"}, towers, 0, 100 * num_xings - 1);
    $readmemh({cases_dir, "/", name, "_seeds.hex"}, seeds);
    $readmemh({cases_dir, "/", name, "_params.hex"}, params);
    set_thr = params[0];
    set_shift = params[1][1:0];
    for (index = 0; index <= MAX_XINGS; index = index + 1) begin
      exp_first[index] = 0;
      exp_count[index] = 0;
    end
    for (index = 0; index < 100; index = index + 1)
      towers[100 * BLANK + index] = '0;
    num_seeds = 0;
    previous = -1;
    while (num_seeds < MAX_SEEDS && seeds[num_seeds] != '1) begin
      crossing = int'(seeds[num_seeds][127:112]);
      if (crossing < previous || crossing >= num_xings)
        fail($sformatf("seed line %0d out of order", num_seeds));
      else begin
        if (exp_count[crossing] == 0) exp_first[crossing] = num_seeds;
        exp_count[crossing] = exp_count[crossing] + 1;
      end
      previous = crossing;
      num_seeds = num_seeds + 1;
    end
    $display("vector set %s: %0d crossings, %0d seeds, SEED_THR 0x%03h, SCALE_SHIFT %0d",
             name, num_xings, num_seeds, set_thr, set_shift);
  endtask

  function automatic logic [99:0] tower(input int vector, input int e, input int p);
    return towers[100 * vector + 10 * p + e];
  endfunction

  // CROSSING SCHEDULE
  // Times are the core edge at which the block samples a beat.
  int   slot_vec [MAX_SLOTS];
  int   slot_xnum [MAX_SLOTS];
  int   link_time [MAX_SLOTS][17];
  int   halo_time [MAX_SLOTS][19];
  int   slot_start [MAX_SLOTS];
  bit   slot_dead [MAX_SLOTS];
  int   slot_dead_edge [MAX_SLOTS];
  bit   slot_deliver [MAX_SLOTS];
  bit   slot_abandon [MAX_SLOTS];         // seeds may be lost to an early crossing X + 2
  logic [15:0] slot_used [MAX_SLOTS];
  int   num_slots = 0;
  int   next_xnum = 0;
  int   last_link_start = -1000;
  int   last_halo_start = -1000;
  int   last_link_end = 0;
  int   last_halo_end = 0;
  int   count_base_slot = 0;

  // Loop bounds are variables so that Verilator keeps these loops rolled.
  int   link_beats = 16;
  int   halo_beats = 18;
  int   weight_lanes = 4 * 35 * 8;

  task automatic schedule_crossing(input int vector, input int link_t0, input int halo_t0,
                                   input int link_gaps, input int halo_gaps, input bit extra_beat,
                                   input bit deliver, input int xstep, input int halo_hold,
                                   input int link_hold, input int halo_split, input int link_split);
    int slot;
    int time_now;
    int beat;
    int gaps;
    slot = num_slots;
    if (slot >= MAX_SLOTS) begin
      fail("crossing schedule full");
      return;
    end
    slot_vec[slot] = vector;
    slot_xnum[slot] = next_xnum;
    next_xnum = next_xnum + xstep;
    gaps = link_gaps;
    time_now = link_t0;
    for (beat = 0; beat < link_beats; beat = beat + 1) begin
      link_time[slot][beat] = time_now;
      time_now = time_now + 1;
      if (beat == link_split - 1) time_now = time_now + link_hold;
      if (gaps > 0 && beat < 15 && ($urandom % 3) == 0) begin
        time_now = time_now + 1;
        gaps = gaps - 1;
      end
    end
    link_time[slot][16] = extra_beat ? time_now + 1 : -1;
    last_link_end = extra_beat ? time_now + 1 : time_now - 1;
    gaps = halo_gaps;
    time_now = halo_t0;
    for (beat = 0; beat < halo_beats; beat = beat + 1) begin
      halo_time[slot][beat] = time_now;
      time_now = time_now + 1;
      if (beat == halo_split - 1) time_now = time_now + halo_hold;
      if (gaps > 0 && beat < 17 && ($urandom % 3) == 0) begin
        time_now = time_now + 1;
        gaps = gaps - 1;
      end
    end
    halo_time[slot][18] = extra_beat ? time_now + 1 : -1;
    last_halo_end = extra_beat ? time_now + 1 : time_now - 1;
    last_link_start = link_t0;
    last_halo_start = halo_t0;
    slot_start[slot] = (link_t0 < halo_t0) ? link_t0 : halo_t0;
    slot_dead[slot] = 1'b0;
    slot_dead_edge[slot] = 0;
    slot_deliver[slot] = deliver;
    slot_abandon[slot] = 1'b0;
    slot_used[slot] = '0;
    num_slots = slot + 1;
  endtask

  // Spacing 0 is full rate (26 and 27 cycles alternately), a negative spacing adapts to the
  // previous crossing's seed count, and skew is the halo start minus the link start. A hold
  // puts that many idle cycles after the first split beats of its stream.
  int full_rate_phase = 0;

  task automatic send_crossing(input int vector, input int spacing, input int skew,
                               input int gaps, input bit extra_beat, input bit deliver,
                               input int xstep, input int halo_hold = 0, input int link_hold = 0,
                               input int halo_split = 1, input int link_split = 1);
    int step;
    int link_t0;
    int halo_t0;
    int earliest;
    if (spacing == 0) begin
      step = 26 + full_rate_phase;
      full_rate_phase = 1 - full_rate_phase;
    end else if (spacing < 0) begin
      step = 27;
      if (num_slots > 0 && 27 + 12 * exp_count[slot_vec[num_slots - 1]] > step)
        step = 27 + 12 * exp_count[slot_vec[num_slots - 1]];
    end else begin
      step = spacing;
    end
    earliest = cycle + 6;
    link_t0 = last_link_start + step;
    if (link_t0 < earliest) link_t0 = earliest;
    if (link_t0 + skew < earliest) link_t0 = earliest - skew;
    if (link_t0 + skew < last_halo_start + 26) link_t0 = last_halo_start + 26 - skew;
    if (link_t0 <= last_link_end) link_t0 = last_link_end + 1;
    if (link_t0 + skew <= last_halo_end) link_t0 = last_halo_end + 1 - skew;
    halo_t0 = link_t0 + skew;
    schedule_crossing(vector, link_t0, halo_t0, gaps, gaps, extra_beat, deliver, xstep, halo_hold,
                      link_hold, halo_split, link_split);
  endtask

  task automatic wait_streams_done();
    while (cycle <= last_link_end + 1 || cycle <= last_halo_end + 1)
      @(posedge clk);
  endtask

  // CORE TIMEBASE AND RESET STATE
  int cycle = 0;
  int core_judge_from = FOREVER;
  int core_skip_edge = -1;
  int core_quiet_from = FOREVER;
  int core_quiet_to = FOREVER;
  int core_fall_edge = 0;
  int core_ready_edge = 0;
  int count_from = 0;

  // ISOLATION HISTORY
  // Each ISO_EN change spans from the request to its completion. A seed whose life overlaps
  // that span may come out either way.
  localparam int MAX_ISO = 1024;
  int iso_from [MAX_ISO];
  int iso_to [MAX_ISO];
  bit iso_value [MAX_ISO];
  int iso_changes = 0;

  task automatic iso_begin(input bit value);
    if (iso_changes < MAX_ISO) begin
      iso_from[iso_changes] = cycle;
      iso_to[iso_changes] = FOREVER;
      iso_value[iso_changes] = value;
      iso_changes = iso_changes + 1;
    end else begin
      fail("isolation history full");
    end
  endtask

  task automatic iso_end();
    if (iso_changes > 0) iso_to[iso_changes - 1] = cycle;
  endtask

  // 0 scored, 1 unscored, 2 either
  function automatic int iso_expect(input int from_edge, input int to_edge);
    int index;
    int result;
    result = 1;
    for (index = 0; index < iso_changes; index = index + 1) begin
      if (iso_to[index] < from_edge)
        result = iso_value[index] ? 1 : 0;
      else if (iso_from[index] <= to_edge)
        return 2;
    end
    return result;
  endfunction

  // SCOREBOARD STATE
  int weight_map [4] = '{0, 1, 2, 3};
  localparam int ALL_ENGINES = 4;           // order tracker over every engine
  int order_slot [5] = '{-1, -1, -1, -1, -1};
  int order_count [5] = '{0, 0, 0, 0, 0};
  int order_eta [5][16];
  int order_phi [5][16];
  int order_fixed = 0;
  int order_open = 0;
  bit rr_check = 1'b0;
  int rr_previous = -1;
  bit latency_on = 1'b0;
  int latency_worst = 0;
  int slot_latency [MAX_SLOTS];
  int slot_group [MAX_SLOTS];                // latency group of a seed crossing, else -1
  bit slot_alone [MAX_SLOTS];                // no later crossing until its TOB
  int tobs_seen = 0;
  int scored_seen = 0;
  int scored_engine [4] = '{0, 0, 0, 0};
  int either_scored = 0;
  int either_unscored = 0;
  localparam int MAX_TIMES = 4096;
  int scored_time [MAX_TIMES];
  int scored_times = 0;
  logic [1:0] live_shift = 2'd2;              // SCALE_SHIFT last written

  function automatic int tower_time(input int slot, input int e, input int p);
    if (e >= 1 && e <= 8 && p >= 1 && p <= 8)
      return link_time[slot][2 * (p - 1) + (e - 1) / 4];
    if (p == 0)
      return halo_time[slot][e / 2];
    if (p == 9)
      return halo_time[slot][13 + e / 2];
    return halo_time[slot][p + 4];
  endfunction

  // Edge of the last tower of the window whose corner is grid tower (eta, phi).
  function automatic int window_time(input int slot, input int eta, input int phi);
    int e;
    int p;
    int latest;
    latest = 0;
    for (e = eta; e <= eta + 2; e = e + 1)
      for (p = phi; p <= phi + 2; p = p + 1)
        if (tower_time(slot, e, p) > latest) latest = tower_time(slot, e, p);
    return latest;
  endfunction

  // DISPATCH ORDER
  // The emitter pushes a crossing's seeds once the crossing before is drained, each cycle the
  // first in order of phi and eta among those decided. A seed whose window was complete no later
  // than a later seed's is decided no later, so it is pushed and dispatched first. Other pairs
  // of one crossing may come either way.
  task automatic check_order(input int tracker, input int slot, input int eta, input int phi,
                             input logic [63:0] word);
    int    index;
    int    complete;
    int    other;
    bit    earlier;
    string scope;
    scope = (tracker == ALL_ENGINES) ? "over all engines" : $sformatf("on engine %0d", tracker);
    if (slot < order_slot[tracker]) begin
      fail($sformatf("TOB %016h of crossing %0d after one of crossing %0d %s", word,
                     slot_xnum[slot], slot_xnum[order_slot[tracker]], scope));
      return;
    end
    if (slot > order_slot[tracker]) begin
      order_slot[tracker] = slot;
      order_count[tracker] = 0;
    end

    complete = window_time(slot, eta, phi);
    for (index = 0; index < order_count[tracker]; index = index + 1) begin
      other = window_time(slot, order_eta[tracker][index], order_phi[tracker][index]);
      earlier = phi * 8 + eta < order_phi[tracker][index] * 8 + order_eta[tracker][index];
      if (earlier ? complete <= other : other <= complete) begin
        order_fixed = order_fixed + 1;
        if (earlier)
          fail({$sformatf("TOB %016h (eta %0d phi %0d, window at edge %0d) ", word, eta, phi,
                          complete),
                $sformatf("after eta %0d phi %0d (window at %0d) of crossing %0d %s",
                          order_eta[tracker][index], order_phi[tracker][index], other,
                          slot_xnum[slot], scope)});
      end else begin
        order_open = order_open + 1;
      end
    end
    if (order_count[tracker] < 16) begin
      order_eta[tracker][order_count[tracker]] = eta;
      order_phi[tracker][order_count[tracker]] = phi;
      order_count[tracker] = order_count[tracker] + 1;
    end
  endtask

  // REFERENCE NETWORK
  // Scores a window from the towers and the loaded weights, for shifts that the vector set
  // does not cover.
  function automatic int requant(input int sum, input logic [3:0] shift);
    int value;
    if (sum < 0) return 0;
    value = sum >>> shift;
    return (value > 255) ? 255 : value;
  endfunction

  function automatic logic [15:0] network_scores(input int vector, input int eta, input int phi,
                                                 input int set, input logic [1:0] shift);
    int x [90];
    int hidden [8];
    int middle [4];
    int result [2];
    int t;
    int l;
    int n;
    int j;
    int et;
    int sum;
    logic [99:0]  word;
    logic [255:0] bias;
    for (t = 0; t < 9; t = t + 1) begin
      word = tower(vector, eta + t % 3, phi + t / 3);
      for (l = 0; l < 10; l = l + 1) begin
        et = int'(word[10 * l +: 10]) >> shift;
        x[10 * t + l] = (et > 255) ? 255 : et;
      end
    end
    bias = weights[64 * set + 34];
    for (n = 0; n < 8; n = n + 1) begin
      sum = int'($signed(bias[16 * n +: 16]));
      for (j = 0; j < 90; j = j + 1)
        sum = sum + int'($signed(weights[64 * set + j / 4][8 * (4 * n + j % 4) +: 8])) * x[j];
      hidden[n] = requant(sum, bias[227:224]);
    end
    for (n = 0; n < 4; n = n + 1) begin
      sum = int'($signed(bias[16 * (n + 8) +: 16]));
      for (j = 0; j < 8; j = j + 1)
        sum = sum + int'($signed(weights[64 * set + 32][8 * (8 * n + j) +: 8])) * hidden[j];
      middle[n] = requant(sum, bias[231:228]);
    end
    for (n = 0; n < 2; n = n + 1) begin
      sum = int'($signed(bias[16 * (n + 12) +: 16]));
      for (j = 0; j < 4; j = j + 1)
        sum = sum + int'($signed(weights[64 * set + 33][8 * (4 * n + j) +: 8])) * middle[j];
      result[n] = requant(sum, bias[235:232]);
    end
    return {8'(result[0]), 8'(result[1])};
  endfunction

  task automatic check_tob(input int edge_number, input logic [63:0] word);
    int   bcid;
    int   eta;
    int   phi;
    int   engine;
    int   newest;
    int   slot;
    int   found;
    int   index;
    int   vector;
    int   seed_index;
    int   expect_iso;
    int   source;
    logic [127:0] seed;
    logic [15:0]  scores;
    bcid = int'(word[62:59]);
    eta = int'(word[58:56]);
    phi = int'(word[55:53]);
    engine = int'(word[5:4]);
    if (word[3:0] != 4'd0)
      fail($sformatf("TOB bits [3:0] not zero: %016h", word));

    // crossing of this bcid among the last sixteen started
    newest = -1;
    for (slot = num_slots - 1; slot >= 0; slot = slot - 1) begin
      if (slot_start[slot] <= edge_number - 4) begin
        newest = slot;
        break;
      end
    end
    found = -1;
    for (slot = newest; slot >= 0; slot = slot - 1) begin
      if (slot_xnum[newest] - slot_xnum[slot] > 15) break;
      if ((slot_xnum[slot] & 15) == bcid) begin
        found = slot;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("TOB %016h matches no crossing of the last sixteen", word));
      return;
    end
    if (slot_dead[found] && edge_number > slot_dead_edge[found]) begin
      fail($sformatf("TOB %016h from a crossing lost to a core reset", word));
      return;
    end

    vector = slot_vec[found];
    seed_index = -1;
    for (index = 0; index < exp_count[vector]; index = index + 1) begin
      seed = seeds[exp_first[vector] + index];
      if (int'(seed[111:108]) == eta && int'(seed[107:104]) == phi) begin
        seed_index = index;
        break;
      end
    end
    if (seed_index < 0) begin
      fail($sformatf("TOB %016h: no seed at eta %0d phi %0d in crossing %0d (vector %0d)",
                     word, eta, phi, slot_xnum[found], vector));
      return;
    end
    if (slot_used[found][seed_index]) begin
      fail($sformatf("TOB %016h sent twice", word));
      return;
    end
    slot_used[found][seed_index] = 1'b1;
    seed = seeds[exp_first[vector] + seed_index];

    // fields
    if (word[52:36] != seed[100:84] || seed[103:101] != 3'd0)
      fail($sformatf("TOB %016h window ET %0d, expected %0d", word, word[52:36], seed[103:84]));
    if (word[35:22] != seed[77:64] || seed[83:78] != 6'd0)
      fail($sformatf("TOB %016h seed ET %0d, expected %0d", word, word[35:22], seed[83:64]));
    expect_iso = iso_expect(slot_start[found], edge_number);
    if (expect_iso == 0 && !word[63])
      fail($sformatf("TOB %016h unscored outside isolation", word));
    if (expect_iso == 1 && word[63])
      fail($sformatf("TOB %016h scored under isolation", word));
    source = weight_map[engine];
    if (word[63]) begin
      if (live_shift == set_shift)
        scores = seed[16 * source +: 16];
      else
        scores = network_scores(vector, eta, phi, source, live_shift);
      if (word[21:6] != scores)
        fail($sformatf("TOB %016h scores %0d %0d, expected %0d %0d (engine %0d, SCALE_SHIFT %0d)",
                       word, word[21:14], word[13:6], scores[15:8], scores[7:0], engine,
                       live_shift));
    end else if (word[21:6] != 16'd0) begin
      fail($sformatf("TOB %016h unscored with nonzero scores", word));
    end

    // dispatch order
    // Where the engines must take seeds in strict turn, the n-th TOB is the n-th seed dispatched.
    check_order(engine, found, eta, phi, word);
    if (rr_check) check_order(ALL_ENGINES, found, eta, phi, word);
    if (rr_check && rr_previous >= 0 && engine != ((rr_previous + 1) & 3))
      fail($sformatf("TOB %016h from engine %0d, round robin expects %0d", word, engine,
                     (rr_previous + 1) & 3));
    rr_previous = engine;

    if (latency_on) begin
      slot_latency[found] = edge_number - window_time(found, eta, phi);
      if (slot_latency[found] > latency_worst) latency_worst = slot_latency[found];
    end

    if (expect_iso == 2) begin
      if (word[63]) either_scored = either_scored + 1;
      else either_unscored = either_unscored + 1;
    end
    if (edge_number >= count_from) tobs_seen = tobs_seen + 1;
    if (word[63]) begin
      scored_seen = scored_seen + 1;
      scored_engine[engine] = scored_engine[engine] + 1;
      if (scored_times < MAX_TIMES) begin
        scored_time[scored_times] = edge_number;
        scored_times = scored_times + 1;
      end
    end
  endtask

  // HALO TRANSMITTER EXPECTATION
  int  edge_e [28];
  int  edge_p [28];
  int  halo_out_slot = 0;
  int  halo_out_beat = 0;
  bit  halo_out_resync = 1'b0;

  task automatic build_edge_list();
    int beat;
    int lane;
    int count;
    int e;
    int p;
    count = 0;
    for (beat = 0; beat < 16; beat = beat + 1)
      for (lane = 0; lane < 4; lane = lane + 1) begin
        p = 1 + beat / 2;
        e = 1 + 4 * (beat % 2) + lane;
        if (e == 1 || e == 8 || p == 1 || p == 8) begin
          edge_e[count] = e;
          edge_p[count] = p;
          count = count + 1;
        end
      end
  endtask

  task automatic check_halo_out();
    int slot;
    logic [199:0] expected;
    if (halo_out_resync) begin
      halo_out_slot = 0;
      while (halo_out_slot < num_slots && slot_dead[halo_out_slot])
        halo_out_slot = halo_out_slot + 1;
      halo_out_beat = 0;
      halo_out_resync = 1'b0;
    end
    slot = halo_out_slot;
    if (slot >= num_slots) begin
      fail("halo_out beat with no crossing sent");
      return;
    end
    expected = {tower(slot_vec[slot], edge_e[2 * halo_out_beat + 1], edge_p[2 * halo_out_beat + 1]),
                tower(slot_vec[slot], edge_e[2 * halo_out_beat], edge_p[2 * halo_out_beat])};
    if (halo_out_first != (halo_out_beat == 0))
      fail($sformatf("halo_out_first %0d on beat %0d of crossing %0d", halo_out_first,
                     halo_out_beat, slot_xnum[slot]));
    if (int'(halo_out_bcid) != (slot_xnum[slot] & 15))
      fail($sformatf("halo_out_bcid %0d, expected %0d", halo_out_bcid, slot_xnum[slot] & 15));
    if (halo_out_data != expected)
      fail($sformatf("halo_out_data wrong on beat %0d of crossing %0d", halo_out_beat,
                     slot_xnum[slot]));
    halo_out_beat = halo_out_beat + 1;
    if (halo_out_beat == 14) begin
      halo_out_beat = 0;
      halo_out_slot = halo_out_slot + 1;
      while (halo_out_slot < num_slots && slot_dead[halo_out_slot])
        halo_out_slot = halo_out_slot + 1;
    end
  endtask

  // CORE EDGE: MONITORS, THEN STREAM DRIVERS
  int link_slot = 0;
  int link_beat = 0;
  int halo_slot = 0;
  int halo_beat = 0;

  always @(posedge clk) begin : core_edge
    int lane;
    int e;
    int p;
    logic [399:0] link_word;
    logic [199:0] halo_word;
    cycle = cycle + 1;

    if (cycle >= core_judge_from && cycle != core_skip_edge) begin
      if (cycle >= core_quiet_from && cycle <= core_quiet_to) begin
        if (tob_valid !== 1'b0 || tob_data !== 64'd0)
          fail("TOB port not idle in core reset");
        if (halo_out_valid !== 1'b0 || halo_out_first !== 1'b0 || halo_out_bcid !== 4'd0 ||
            halo_out_data !== 200'd0)
          fail("halo_out port not idle in core reset");
      end else begin
        if (tob_valid === 1'b1)
          check_tob(cycle, tob_data);
        else if (tob_valid !== 1'b0 || tob_data !== 64'd0)
          fail($sformatf("tob_data %016h while tob_valid is low", tob_data));
        if (halo_out_valid === 1'b1)
          check_halo_out();
        else if (halo_out_valid !== 1'b0 || halo_out_first !== 1'b0 || halo_out_bcid !== 4'd0 ||
                 halo_out_data !== 200'd0)
          fail("halo_out fields not zero while halo_out_valid is low");
      end
    end

    // link beats
    if (link_slot < num_slots && link_beat <= 16 && link_time[link_slot][link_beat] >= 0 &&
        link_time[link_slot][link_beat] < cycle + 1)
      fail("link schedule missed");
    if (link_slot < num_slots && link_beat <= 16 && link_time[link_slot][link_beat] == cycle + 1) begin
      if (link_beat == 16) begin
        link_word = '1;
      end else begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
          p = 1 + link_beat / 2;
          e = 1 + 4 * (link_beat % 2) + lane;
          link_word[100 * lane +: 100] = tower(slot_vec[link_slot], e, p);
        end
      end
      link_valid <= 1'b1;
      link_first <= (link_beat == 0);
      link_bcid <= 4'(slot_xnum[link_slot]);
      link_data <= link_word;
      link_beat = link_beat + 1;
      if (link_beat == 17 || (link_beat == 16 && link_time[link_slot][16] < 0)) begin
        link_beat = 0;
        link_slot = link_slot + 1;
      end
    end else begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
      link_bcid <= 4'd0;
      link_data <= '0;
    end

    // halo beats
    if (halo_slot < num_slots && halo_time[halo_slot][halo_beat] >= 0 &&
        halo_time[halo_slot][halo_beat] < cycle + 1)
      fail("halo schedule missed");
    if (halo_slot < num_slots && halo_time[halo_slot][halo_beat] == cycle + 1) begin
      if (halo_beat == 18) begin
        halo_word = '1;
      end else if (halo_beat < 5) begin
        halo_word[99:0] = tower(slot_vec[halo_slot], 2 * halo_beat, 0);
        halo_word[199:100] = tower(slot_vec[halo_slot], 2 * halo_beat + 1, 0);
      end else if (halo_beat < 13) begin
        halo_word[99:0] = tower(slot_vec[halo_slot], 0, halo_beat - 4);
        halo_word[199:100] = tower(slot_vec[halo_slot], 9, halo_beat - 4);
      end else begin
        halo_word[99:0] = tower(slot_vec[halo_slot], 2 * (halo_beat - 13), 9);
        halo_word[199:100] = tower(slot_vec[halo_slot], 2 * (halo_beat - 13) + 1, 9);
      end
      halo_in_valid <= 1'b1;
      halo_in_first <= (halo_beat == 0);
      halo_in_bcid <= 4'(slot_xnum[halo_slot]);
      halo_in_data <= halo_word;
      halo_beat = halo_beat + 1;
      if (halo_beat == 19 || (halo_beat == 18 && halo_time[halo_slot][18] < 0)) begin
        halo_beat = 0;
        halo_slot = halo_slot + 1;
      end
    end else begin
      halo_in_valid <= 1'b0;
      halo_in_first <= 1'b0;
      halo_in_bcid <= 4'd0;
      halo_in_data <= '0;
    end
  end

  // AHB MASTER
  // Single transfers from a queue, with optional pipelining into the previous data phase.
  logic [15:0] x_addr [RING];
  bit          x_write [RING];
  logic [2:0]  x_size [RING];
  logic [31:0] x_wdata [RING];
  logic [1:0]  x_trans [RING];
  bit          x_sel [RING];
  int          x_idle [RING];
  bit          x_pipe [RING];
  int          x_other [RING];
  bit          x_done [RING];
  int          x_resp [RING];
  logic [31:0] x_rdata [RING];
  int          x_waits [RING];
  int          x_accept_fab [RING];
  int          x_done_fab [RING];
  realtime     x_accept_time [RING];
  realtime     x_done_time [RING];
  int          q_head = 0;
  int          q_tail = 0;

  int  fab_cycle = 0;
  int  fab_judge_from = FOREVER;
  int  fab_since_release = 0;
  bit  ap_valid = 1'b0;
  int  ap_id = 0;
  bit  dp_valid = 1'b0;
  int  dp_id = 0;
  bit  dp_error_first = 1'b0;
  int  dp_waits = 0;
  bit  other_valid = 1'b0;
  int  other_left = 0;
  int  idle_count = 0;
  int  waits_min = 1000;
  int  waits_max = 0;

  task automatic close_transfer(input int id, input int response, input logic [31:0] data);
    int slot;
    slot = id % RING;
    x_resp[slot] = response;
    x_rdata[slot] = data;
    x_waits[slot] = dp_waits;
    x_done_fab[slot] = fab_cycle;
    x_done_time[slot] = $realtime;
    x_done[slot] = 1'b1;
    if (response == OKAY && x_sel[slot] && x_trans[slot][1]) begin
      if (dp_waits < waits_min) waits_min = dp_waits;
      if (dp_waits > waits_max) waits_max = dp_waits;
      if (dp_waits < 3 || dp_waits > 5)
        fail($sformatf("access to 0x%04h took %0d cycles, outside four to six", x_addr[slot],
                       dp_waits + 1));
    end
  endtask

  always @(posedge fab_clk) begin : fab_edge
    bit   ready;
    bit   present;
    int   slot;
    bit   read_done;
    fab_cycle = fab_cycle + 1;
    ready = ahb_hready;

    if (!fab_rst_n) begin
      if (fab_cycle >= fab_judge_from) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
          fail("AHB outputs not idle in fabric reset");
      end
      if (ap_valid) close_transfer(ap_id, ABORT, 32'd0);
      if (dp_valid) close_transfer(dp_id, ABORT, 32'd0);
      ap_valid = 1'b0;
      dp_valid = 1'b0;
      other_valid = 1'b0;
      fab_since_release = 0;
      bus_other <= 1'b0;
      bus_other_ready <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'd0;
      ahb_hwrite <= 1'b0;
      ahb_hsize <= 3'd2;
    end else begin
      if (fab_since_release < 1000) fab_since_release = fab_since_release + 1;

      // data phase of this slave
      if (dp_valid) begin
        slot = dp_id % RING;
        read_done = ahb_hreadyout && !ahb_hresp && !x_write[slot] && x_trans[slot][1];
        if (!read_done && ahb_hrdata !== 32'd0)
          fail($sformatf("ahb_hrdata %08h outside a read completion", ahb_hrdata));
        if (!x_trans[slot][1] && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("IDLE or BUSY transfer without a zero-wait OKAY");
        if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
          if (dp_error_first) fail("ERROR first cycle repeated");
          dp_error_first = 1'b1;
        end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
          if (dp_error_first) fail("ERROR response missing its second cycle");
          dp_waits = dp_waits + 1;
          if (dp_waits > 64) begin
            fail($sformatf("AHB transfer at 0x%04h hangs", x_addr[slot]));
            close_transfer(dp_id, ABORT, 32'd0);
            dp_valid = 1'b0;
          end
        end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
          if (!dp_error_first) fail("ERROR response without its first cycle");
          close_transfer(dp_id, ERROR, 32'd0);
          dp_valid = 1'b0;
        end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
          if (dp_error_first) fail("ERROR response ends as OKAY");
          close_transfer(dp_id, OKAY, ahb_hrdata);
          dp_valid = 1'b0;
        end else begin
          fail("AHB response outputs unknown");
        end
      end else if (fab_cycle >= fab_judge_from) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
          fail($sformatf("AHB outputs not idle outside a data phase (%0d %0d %08h)",
                         ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end

      // data phase of another slave
      if (other_valid) begin
        if (ready) other_valid = 1'b0;
        else if (other_left > 0) other_left = other_left - 1;
      end

      // address phase taken at this edge
      if (ap_valid && ready) begin
        slot = ap_id % RING;
        ap_valid = 1'b0;
        x_accept_fab[slot] = fab_cycle;
        x_accept_time[slot] = $realtime;
        ahb_hwdata <= x_wdata[slot];
        if (x_sel[slot]) begin
          dp_valid = 1'b1;
          dp_id = ap_id;
          dp_error_first = 1'b0;
          dp_waits = 0;
        end else begin
          other_valid = 1'b1;
          other_left = x_other[slot];
          dp_waits = 0;
          close_transfer(ap_id, OKAY, 32'd0);
        end
      end
      bus_other <= other_valid;
      bus_other_ready <= !other_valid || other_left == 0;

      // next address phase
      if (!ap_valid) begin
        present = 1'b0;
        if (fab_since_release >= 2 && q_head != q_tail) begin
          slot = q_head % RING;
          if (!x_pipe[slot] && (dp_valid || other_valid)) begin
            idle_count = 0;
          end else if (idle_count < x_idle[slot]) begin
            idle_count = idle_count + 1;
          end else begin
            present = 1'b1;
          end
        end
        if (present) begin
          ahb_hsel <= x_sel[slot];
          ahb_htrans <= x_trans[slot];
          ahb_haddr <= x_addr[slot];
          ahb_hwrite <= x_write[slot];
          ahb_hsize <= x_size[slot];
          ap_valid = 1'b1;
          ap_id = q_head;
          q_head = q_head + 1;
          idle_count = 0;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_haddr <= 16'd0;
          ahb_hwrite <= 1'b0;
          ahb_hsize <= 3'd2;
        end
      end
    end
  end

  task automatic ahb_push(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, input int idle, input bit pipe,
                          input logic [1:0] trans, input bit sel, input int other_waits,
                          output int id);
    int slot;
    id = q_tail;
    slot = id % RING;
    x_addr[slot] = addr;
    x_write[slot] = write;
    x_wdata[slot] = wdata;
    x_size[slot] = size;
    x_idle[slot] = idle;
    x_pipe[slot] = pipe;
    x_trans[slot] = trans;
    x_sel[slot] = sel;
    x_other[slot] = other_waits;
    x_done[slot] = 1'b0;
    x_resp[slot] = ABORT;
    x_rdata[slot] = 32'd0;
    x_accept_fab[slot] = -1;
    q_tail = id + 1;
  endtask

  task automatic ahb_wait(input int id);
    while (!x_done[id % RING]) @(posedge fab_clk);
    #0.1;
  endtask

  task automatic ahb_access(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, output int response, output logic [31:0] rdata);
    int id;
    ahb_push(addr, write, wdata, size, 0, 0, 2'b10, 1, 0, id);
    ahb_wait(id);
    response = x_resp[id % RING];
    rdata = x_rdata[id % RING];
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    int response;
    logic [31:0] rdata;
    ahb_access(addr, 1'b1, data, 3'd2, response, rdata);
    if (response != OKAY)
      fail($sformatf("write of %08h to 0x%04h answered %0d", data, addr, response));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int response;
    ahb_access(addr, 1'b0, 32'd0, 3'd2, response, data);
    if (response != OKAY)
      fail($sformatf("read of 0x%04h answered %0d", addr, response));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("0x%04h reads %08h, expected %08h", addr, data, expected));
  endtask

  task automatic expect_error(input logic [15:0] addr, input bit write, input logic [2:0] size);
    int response;
    logic [31:0] rdata;
    ahb_access(addr, write, 32'hFFFF_FFFF, size, response, rdata);
    if (response != ERROR)
      fail($sformatf("%s of 0x%04h size %0d answered %0d, expected ERROR",
                     write ? "write" : "read", addr, size, response));
  endtask

  // Retries while the slave still sees the core in reset.
  task automatic read_after_core_reset(input logic [15:0] addr, output logic [31:0] data);
    int response;
    int tries;
    tries = 0;
    response = ERROR;
    data = 32'd0;
    while (response != OKAY && tries < 6) begin
      ahb_access(addr, 1'b0, 32'd0, 3'd2, response, data);
      tries = tries + 1;
    end
    if (response != OKAY)
      fail($sformatf("read of 0x%04h keeps failing after core reset", addr));
  endtask

  // REGISTER ACCESS
  logic [31:0] ctrl_value = 32'h0000_0201;

  task automatic ctrl_write(input logic [31:0] value);
    bit change;
    change = (value[0] != ctrl_value[0]);
    if (change) iso_begin(value[0]);
    reg_write(A_CTRL, value);
    if (change) iso_end();
    ctrl_value = value & 32'h0000_03F1;
    live_shift = value[9:8];
  endtask

  function automatic logic [31:0] ctrl_word(input bit iso, input logic [3:0] part_reset,
                                            input logic [1:0] shift);
    return {22'd0, shift, part_reset, 3'd0, iso};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  task automatic load_weights();
    int index;
    int part;
    int word;
    int lane;
    int id;
    int first;
    int bad;
    first = q_tail;
    for (index = 0; index < weight_lanes; index = index + 1) begin
      part = index / 280;
      word = (index / 8) % 35;
      lane = index % 8;
      if (word < 30 || word >= 32)
        ahb_push(A_WEIGHTS + 16'(part * 16'h800 + word * 32 + lane * 4), 1'b1,
                 weights[64 * weight_map[part] + word][32 * lane +: 32], 3'd2, 0, 1, 2'b10,
                 1, 0, id);
    end
    ahb_wait(id);
    bad = 0;
    for (index = first; index < q_tail; index = index + 1)
      if (x_resp[index % RING] != OKAY) bad = bad + 1;
    if (bad != 0) fail($sformatf("%0d weight writes not answered OKAY", bad));
  endtask

  // RESETS
  // Pins change 0.2 ns (core) or 0.3 ns (fabric) after an edge, so the edge that releases
  // each domain is known exactly.
  task automatic core_reset_fall();
    int slot;
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    core_fall_edge = cycle;
    core_skip_edge = cycle + 1;
    core_quiet_from = cycle + 2;
    core_quiet_to = FOREVER;
    if (core_judge_from == FOREVER) core_judge_from = cycle + 2;
    count_from = cycle + 2;
    tobs_seen = 0;
    for (slot = 0; slot < num_slots; slot = slot + 1)
      if (slot_start[slot] <= cycle + 1 && !slot_dead[slot]) begin
        slot_dead[slot] = 1'b1;
        slot_dead_edge[slot] = cycle + 1;
      end
    iso_begin(1'b1);
    ctrl_value = 32'h0000_0201;
    live_shift = 2'd2;
    order_slot = '{-1, -1, -1, -1, -1};
    order_count = '{0, 0, 0, 0, 0};
    rr_previous = -1;
    halo_out_resync = 1'b1;
  endtask

  task automatic core_reset_rise();
    int slot;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    core_ready_edge = cycle + 3;
    core_quiet_to = cycle + 3;
    for (slot = 0; slot < num_slots; slot = slot + 1)
      if (slot_start[slot] < cycle + 3 && !slot_dead[slot]) begin
        slot_dead[slot] = 1'b1;
        slot_dead_edge[slot] = core_fall_edge + 1;
      end
    iso_to[iso_changes - 1] = cycle + 3;
  endtask

  task automatic core_reset(input int length);
    core_reset_fall();
    repeat (length - 1) @(posedge clk);
    core_reset_rise();
  endtask

  int fab_fall_edge = 0;

  task automatic fab_reset_fall();
    @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b0;
    fab_fall_edge = fab_cycle;
    fab_judge_from = fab_cycle + 2;
  endtask

  task automatic fab_reset_rise();
    @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
  endtask

  task automatic fab_reset(input int length);
    fab_reset_fall();
    repeat (length - 1) @(posedge fab_clk);
    fab_reset_rise();
  endtask

  task automatic power_on(input int core_length, input int fab_length);
    fork
      core_reset(core_length);
      fab_reset(fab_length);
    join
    wait_cycles(4);
  endtask

  // Power-up of the scorer supply as software does it, then the set's thresholds.
  task automatic bring_up(input bit load, input bit score);
    reg_expect(A_CTRL, 32'h0000_0201);
    reg_expect(A_STATUS, 32'h0000_000F);
    ctrl_write(ctrl_word(1'b1, 4'hF, 2'd2));
    wait_cycles(24);
    ctrl_write(ctrl_word(1'b1, 4'h0, 2'd2));
    if (load) load_weights();
    reg_write(A_SEED_THR, {20'd0, set_thr});
    ctrl_write(ctrl_word(!score, 4'h0, set_shift));
  endtask

  // END OF RUN
  task automatic finish_checks(input bit overload);
    logic [31:0] seeds_count;
    logic [31:0] drop_full;
    logic [31:0] drop_ring;
    logic [31:0] tobs_count;
    int slot;
    int index;
    int expected;
    int missing;
    wait_streams_done();
    wait_cycles(600);
    reg_read(A_SEEDS, seeds_count);
    reg_read(A_DROP_FULL, drop_full);
    reg_read(A_DROP_RING, drop_ring);
    reg_read(A_TOBS, tobs_count);
    expected = 0;
    missing = 0;
    for (slot = count_base_slot; slot < num_slots; slot = slot + 1)
      if (!slot_dead[slot]) begin
        expected = expected + exp_count[slot_vec[slot]];
        if (slot_deliver[slot])
          for (index = 0; index < exp_count[slot_vec[slot]]; index = index + 1)
            if (!slot_used[slot][index]) begin
              if (slot_abandon[slot])
                expected = expected - 1;
              else
                missing = missing + 1;
            end
      end
    $display("counters: SEEDS %0d DROP_FULL %0d DROP_RING %0d TOBS %0d, expected seeds %0d, TOBs seen %0d",
             seeds_count, drop_full, drop_ring, tobs_count, expected, tobs_seen);
    $display("TOBs: %0d scored in all, %0d scored and %0d unscored across an ISO_EN change",
             scored_seen, either_scored, either_unscored);
    $display("TOB pairs of one crossing: %0d in a fixed order, %0d in either order",
             order_fixed, order_open);
    if (seeds_count != expected)
      fail($sformatf("SEEDS %0d, expected %0d", seeds_count, expected));
    if (tobs_count != tobs_seen)
      fail($sformatf("TOBS %0d, but %0d TOBs seen", tobs_count, tobs_seen));
    if (tobs_count + drop_full + drop_ring != seeds_count)
      fail("TOBS + DROP_FULL + DROP_RING differs from SEEDS");
    if (!overload && (drop_full != 0 || drop_ring != 0))
      fail("seeds dropped without overload");
    if (missing != 0)
      fail($sformatf("%0d expected seeds never gave a TOB", missing));
    reg_expect(A_STATUS, ctrl_value[0] ? 32'h0000_000F : 32'h0000_0000);
    while (halo_out_slot < num_slots && slot_dead[halo_out_slot])
      halo_out_slot = halo_out_slot + 1;
    if (halo_out_slot != num_slots || halo_out_beat != 0)
      fail($sformatf("halo_out stopped at crossing slot %0d beat %0d of %0d", halo_out_slot,
                     halo_out_beat, num_slots));
  endtask

  task automatic counters_expect(input int seeds_count, input int drop_full, input int drop_ring,
                                 input int tobs_count);
    reg_expect(A_SEEDS, seeds_count);
    reg_expect(A_DROP_FULL, drop_full);
    reg_expect(A_DROP_RING, drop_ring);
    reg_expect(A_TOBS, tobs_count);
  endtask

  // Clears every counter at a quiet moment and restarts the bench's own counts.
  task automatic counters_clear();
    reg_write(A_SEEDS, 32'h0000_FFFF);
    reg_write(A_DROP_FULL, 32'd0);
    reg_write(A_DROP_RING, 32'hFFFF_FFFF);
    reg_write(A_TOBS, 32'h0000_0001);
    counters_expect(0, 0, 0, 0);
    count_base_slot = num_slots;
    tobs_seen = 0;
  endtask


  // SWEEP STEPS
  localparam logic [31:0] OLD_THR = 32'h0000_05A5;
  localparam logic [31:0] NEW_THR = 32'h0000_0A5A;

  // Reads the edge count 0.1 ns after each edge, once the core edge block has counted it.
  task automatic wait_until_cycle(input int target);
    #0.1;
    while (cycle < target) begin
      @(posedge clk);
      #0.1;
    end
    #0.1;
  endtask

  task automatic wait_tobs(input int count, input int limit);
    #0.1;
    while (tobs_seen < count && cycle < limit) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic wait_accepted(input int id);
    while (!x_done[id % RING] && x_accept_fab[id % RING] < 0) @(posedge fab_clk);
    #0.1;
  endtask

  // One transfer with a core reset of minimum length starting some core edges after its
  // address phase. An access still in flight when the slave sees the reset must end in ERROR.
  task automatic sweep_core_reset(input int offset, input bit write);
    int id;
    int response;
    realtime fall_time;
    logic [31:0] data;
    reg_write(A_SEED_THR, OLD_THR);
    ahb_push(A_SEED_THR, write, NEW_THR, 3'd2, 0, 1'b0, 2'b10, 1'b1, 0, id);
    wait_accepted(id);
    repeat (offset) @(posedge clk);
    core_reset_fall();
    fall_time = $realtime;
    repeat (19) @(posedge clk);
    core_reset_rise();
    ahb_wait(id);
    response = x_resp[id % RING];
    if (response == ABORT)
      fail("transfer lost in core reset");
    if (response == OKAY && x_done_time[id % RING] > fall_time + 16.0)
      fail($sformatf("transfer in flight at core reset ended OKAY %0.1f ns after it",
                     x_done_time[id % RING] - fall_time));
    if (!write && response == OKAY && x_rdata[id % RING] !== OLD_THR)
      fail($sformatf("read across core reset returned %08h", x_rdata[id % RING]));
    read_after_core_reset(A_SEED_THR, data);
    if (data !== 32'h0000_0010)
      fail($sformatf("SEED_THR %08h after core reset at offset %0d", data, offset));
  endtask

  // One transfer with a fabric reset of minimum length, then a read on the first edge out of
  // reset. A write is either performed whole or not at all.
  task automatic sweep_fab_reset(input int offset, input bit write, input int length);
    int id;
    int response;
    int rise_edge;
    logic [31:0] data;
    reg_write(A_SEED_THR, OLD_THR);
    ahb_push(A_SEED_THR, write, NEW_THR, 3'd2, 0, 1'b0, 2'b10, 1'b1, 0, id);
    wait_accepted(id);
    repeat (offset) @(posedge fab_clk);
    fab_reset(length);
    rise_edge = fab_cycle;
    response = x_resp[id % RING];
    first_read_after_fab_reset(rise_edge, A_SEED_THR, data);
    if (write && response == OKAY && data !== NEW_THR)
      fail($sformatf("completed write lost in fabric reset (%08h)", data));
    if (data !== OLD_THR && !(write && data === NEW_THR))
      fail($sformatf("SEED_THR %08h after fabric reset in a %s", data, write ? "write" : "read"));
  endtask

  task automatic first_read_after_fab_reset(input int rise_edge, input logic [15:0] addr,
                                            output logic [31:0] data);
    int id;
    ahb_push(addr, 1'b0, 32'd0, 3'd2, 0, 1'b0, 2'b10, 1'b1, 0, id);
    ahb_wait(id);
    data = x_rdata[id % RING];
    if (x_resp[id % RING] != OKAY)
      fail("first read after fabric reset not OKAY");
    if (x_accept_fab[id % RING] != rise_edge + 3)
      fail($sformatf("first transfer after fabric reset taken on edge %0d after the pin rose",
                     x_accept_fab[id % RING] - rise_edge));
  endtask

  task automatic sweep_both_resets(input int offset);
    int id;
    logic [31:0] data;
    reg_write(A_SEED_THR, OLD_THR);
    ahb_push(A_SEED_THR, offset[0], NEW_THR, 3'd2, 0, 1'b0, 2'b10, 1'b1, 0, id);
    wait_accepted(id);
    repeat (offset) @(posedge fab_clk);
    fork
      core_reset(20);
      fab_reset(4);
    join
    ahb_wait(id);
    read_after_core_reset(A_SEED_THR, data);
    if (data !== 32'h0000_0010) fail("SEED_THR survives both resets");
  endtask

  // Pipelined transfers: each address phase sits in the previous data phase.
  task automatic pipelined_sequence();
    int id;
    int first;
    first = q_tail;
    ahb_push(A_SEED_THR, 1'b1, 32'h0000_0123, 3'd2, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_push(A_SEED_THR, 1'b0, 32'd0, 3'd2, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_push(A_CTRL, 1'b1, 32'h0000_0301, 3'd2, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_push(A_CTRL, 1'b0, 32'd0, 3'd2, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_push(16'h0030, 1'b0, 32'd0, 3'd2, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_push(A_STATUS, 1'b0, 32'd0, 3'd2, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_push(A_SEED_THR, 1'b1, 32'h0000_0456, 3'd0, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_push(A_SEED_THR, 1'b0, 32'd0, 3'd2, 0, 1'b1, 2'b11, 1'b1, 0, id);
    ahb_wait(id);
    ctrl_value = 32'h0000_0301;
    live_shift = 2'd3;
    if (x_resp[(first + 0) % RING] != OKAY) fail("pipelined write not OKAY");
    if (x_resp[(first + 1) % RING] != OKAY || x_rdata[(first + 1) % RING] !== 32'h123)
      fail("pipelined read after write wrong");
    if (x_resp[(first + 2) % RING] != OKAY) fail("pipelined CTRL write not OKAY");
    if (x_resp[(first + 3) % RING] != OKAY || x_rdata[(first + 3) % RING] !== 32'h301)
      fail("pipelined CTRL read wrong");
    if (x_resp[(first + 4) % RING] != ERROR) fail("pipelined unmapped read not ERROR");
    if (x_resp[(first + 5) % RING] != OKAY || x_rdata[(first + 5) % RING] !== 32'h00F)
      fail("pipelined STATUS read after ERROR wrong");
    if (x_resp[(first + 6) % RING] != ERROR) fail("pipelined byte write not ERROR");
    if (x_resp[(first + 7) % RING] != OKAY || x_rdata[(first + 7) % RING] !== 32'h123)
      fail("SEQ read after refused byte write wrong");
  endtask

  // IDLE and BUSY between transfers, and another slave holding HREADY low.
  task automatic idle_sequence();
    int id;
    int first;
    int index;
    first = q_tail;
    ahb_push(A_SEED_THR, 1'b1, 32'h0000_0789, 3'd2, 1, 1'b0, 2'b10, 1'b1, 0, id);
    ahb_push(A_SEED_THR, 1'b0, 32'd0, 3'd2, 0, 1'b1, 2'b00, 1'b1, 0, id);
    ahb_push(A_SEED_THR, 1'b0, 32'd0, 3'd2, 2, 1'b0, 2'b10, 1'b1, 0, id);
    ahb_push(A_CTRL, 1'b1, 32'd0, 3'd2, 0, 1'b1, 2'b01, 1'b1, 0, id);
    ahb_push(A_CTRL, 1'b0, 32'd0, 3'd2, 3, 1'b0, 2'b10, 1'b1, 0, id);
    ahb_push(16'h0000, 1'b1, 32'hFFFF_FFFF, 3'd2, 0, 1'b1, 2'b10, 1'b0, 3, id);
    ahb_push(A_SEED_THR, 1'b0, 32'd0, 3'd2, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_push(16'h0000, 1'b0, 32'd0, 3'd2, 1, 1'b1, 2'b10, 1'b0, 0, id);
    ahb_push(A_CTRL, 1'b0, 32'd0, 3'd2, 0, 1'b1, 2'b10, 1'b1, 0, id);
    ahb_wait(id);
    for (index = first; index < q_tail; index = index + 1)
      if (x_resp[index % RING] != OKAY)
        fail($sformatf("transfer %0d of the IDLE sequence not OKAY", index - first));
    if (x_rdata[(first + 2) % RING] !== 32'h789) fail("read after IDLE wrong");
    if (x_rdata[(first + 4) % RING] !== 32'h301) fail("read after BUSY wrong");
    if (x_rdata[(first + 6) % RING] !== 32'h789) fail("read during another slave's wait states wrong");
    if (x_rdata[(first + 8) % RING] !== 32'h301) fail("read after another slave's transfer wrong");
  endtask

  // OPERATION SERVER
  // Tests post one operation at a time to this process. Verilator expands every timed task at
  // each call site, so keeping the calls here holds the build to a few minutes.
  localparam int OP_WRITE = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_READ = 3;
  localparam int OP_ERROR = 4;
  localparam int OP_ACCESS = 5;
  localparam int OP_CTRL = 6;
  localparam int OP_WAIT = 7;
  localparam int OP_UNTIL = 8;
  localparam int OP_STREAMS = 9;
  localparam int OP_CORE_RESET = 10;
  localparam int OP_CORE_FALL = 11;
  localparam int OP_CORE_RISE = 12;
  localparam int OP_FAB_RESET = 13;
  localparam int OP_POWER_ON = 14;
  localparam int OP_RETRY = 15;
  localparam int OP_LOAD = 16;
  localparam int OP_BRING_UP = 17;
  localparam int OP_FINISH = 18;
  localparam int OP_COUNTERS = 19;
  localparam int OP_CLEAR = 20;
  localparam int OP_SWEEP_CORE = 21;
  localparam int OP_SWEEP_FAB = 22;
  localparam int OP_SWEEP_BOTH = 23;
  localparam int OP_FAB_FIRST = 24;
  localparam int OP_PIPELINED = 25;
  localparam int OP_IDLE = 26;
  localparam int OP_FAB_EDGES = 27;
  localparam int OP_TOBS = 28;

  int          op_code = 0;
  logic [31:0] op_a = '0;
  logic [31:0] op_b = '0;
  logic [31:0] op_c = '0;
  logic [31:0] op_data = '0;
  int          op_response = 0;
  int          op_posted = 0;
  int          op_served = 0;

  task automatic op(input int code, input logic [31:0] a = 0, input logic [31:0] b = 0,
                    input logic [31:0] c = 0);
    op_code = code;
    op_a = a;
    op_b = b;
    op_c = c;
    op_posted = op_posted + 1;
    wait (op_served == op_posted);
  endtask

  initial begin : server
    int rise_edge;
    forever begin
      wait (op_posted != op_served);
      case (op_code)
        OP_WRITE:      reg_write(op_a[15:0], op_b);
        OP_EXPECT:     reg_expect(op_a[15:0], op_b);
        OP_READ:       reg_read(op_a[15:0], op_data);
        OP_ERROR:      expect_error(op_a[15:0], op_b[0], op_c[2:0]);
        OP_ACCESS:     ahb_access(op_a[15:0], op_b[0], 32'h0000_0010, op_c[2:0], op_response, op_data);
        OP_CTRL:       ctrl_write(op_a);
        OP_WAIT:       wait_cycles(op_a);
        OP_UNTIL:      wait_until_cycle(op_a);
        OP_STREAMS:    wait_streams_done();
        OP_CORE_RESET: core_reset(op_a);
        OP_CORE_FALL:  core_reset_fall();
        OP_CORE_RISE:  core_reset_rise();
        OP_FAB_RESET:  fab_reset(op_a);
        OP_POWER_ON:   power_on(op_a, op_b);
        OP_RETRY: begin
          read_after_core_reset(op_a[15:0], op_data);
          if (op_data !== op_b)
            fail($sformatf("0x%04h reads %08h after core reset, expected %08h", op_a[15:0],
                           op_data, op_b));
        end
        OP_LOAD:       load_weights();
        OP_BRING_UP:   bring_up(op_a[0], op_b[0]);
        OP_FINISH:     finish_checks(op_a[0]);
        OP_COUNTERS:   counters_expect(op_a, 0, 0, op_b);
        OP_CLEAR:      counters_clear();
        OP_SWEEP_CORE: sweep_core_reset(op_a, op_b[0]);
        OP_SWEEP_FAB:  sweep_fab_reset(op_a, op_b[0], op_c);
        OP_SWEEP_BOTH: sweep_both_resets(op_a);
        OP_FAB_FIRST: begin
          fab_reset(op_c);
          rise_edge = fab_cycle;
          first_read_after_fab_reset(rise_edge, op_a[15:0], op_data);
          if (op_data !== op_b)
            fail($sformatf("0x%04h reads %08h after fabric reset, expected %08h", op_a[15:0],
                           op_data, op_b));
        end
        OP_PIPELINED:  pipelined_sequence();
        OP_IDLE:       idle_sequence();
        OP_FAB_EDGES:  repeat (op_a) @(posedge fab_clk);
        OP_TOBS:       wait_tobs(op_a, op_b);
        default:       fail("unknown operation");
      endcase
      op_served = op_served + 1;
    end
  end

  // TESTS
  task automatic test_workload();
    int index;
    int first_edge;
    int last_edge;
    int first_tob;
    int last_tob;
    int count;
    load_set("workload");
    op(OP_POWER_ON, 30, 8);
    op(OP_BRING_UP, 1, 1);
    for (index = 0; index < num_xings; index = index + 1)
      send_crossing(index, 0, 0, 0, 1'b0, 1'b0, 1);
    op(OP_FINISH, 1);
    first_edge = slot_start[4];
    last_edge = slot_start[num_slots - 1] + 26;
    count = 0;
    first_tob = 0;
    last_tob = 0;
    for (index = 0; index < scored_times; index = index + 1)
      if (scored_time[index] >= first_edge && scored_time[index] <= last_edge) begin
        if (count == 0) first_tob = scored_time[index];
        last_tob = scored_time[index];
        count = count + 1;
      end
    if (count < 2)
      fail("too few scored TOBs to measure the seed interval");
    else
      $display("FIGURE seed_interval_cycles %0.2f", real'(last_tob - first_tob) / real'(count - 1));

    // scoring share of each partition
    // Round robin passes over an engine only while its last seed is in flight, so each takes
    // about a quarter of the TOBs. Half of that share is the floor.
    $display("scored TOBs by partition: %0d %0d %0d %0d of %0d TOBs", scored_engine[0],
             scored_engine[1], scored_engine[2], scored_engine[3], tobs_seen);
    for (index = 0; index < 4; index = index + 1)
      if (scored_engine[index] < tobs_seen / 8)
        fail($sformatf("partition %0d scored %0d TOBs, fewer than %0d of the %0d in the workload",
                       index, scored_engine[index], tobs_seen / 8, tobs_seen));
  endtask

  // Timing 0 has aligned streams. In timing 1 the halo starts 8 cycles after the link, and in
  // timing 2 the link 8 cycles after the halo. The late stream then holds 8 (halo) or 10 (link)
  // idle cycles after its beat 0, so that its last beat lands just before the next crossing's
  // beat 0, 26 cycles after its own.
  function automatic int slot_timing(input int slot);
    int skew;
    skew = halo_time[slot][0] - link_time[slot][0];
    return (skew > 0) ? 1 : (skew < 0) ? 2 : 0;
  endfunction

  // Beats of a crossing that complete the window of grid tower (e, p)
  function automatic int window_link_beats(input int e, input int p);
    return 2 * ((p < 7) ? p : 7) + 1 + ((e >= 4) ? 1 : 0);
  endfunction

  function automatic int window_halo_beats(input int e, input int p);
    int count;
    int side;
    count = 0;
    side = ((p < 8) ? p + 1 : 8) + 5;
    if (p == 1) count = (e + 1) / 2 + 1;
    if ((e == 1 || e == 8) && side > count) count = side;
    if (p == 8 && 14 + (e + 1) / 2 > count) count = 14 + (e + 1) / 2;
    return count;
  endfunction

  function automatic bit full_rate(input int slot);
    int beat;
    for (beat = 1; beat < link_beats; beat = beat + 1)
      if (link_time[slot][beat] != link_time[slot][0] + beat) return 1'b0;
    for (beat = 1; beat < halo_beats; beat = beat + 1)
      if (halo_time[slot][beat] != halo_time[slot][0] + beat) return 1'b0;
    return 1'b1;
  endfunction

  // The next crossing's link beat 0 comes 26 cycles after the seed crossing's, or later by the
  // fall in skew, so that the halo keeps its own 26 cycles. Whichever stream then has more than
  // 26 cycles ends its tail either just before the next crossing's beat 0 or 25 cycles after its
  // own beat 0 (short tail).
  function automatic int tail_end(input int first, input int next, input bit short_tail);
    return short_tail ? first + 25 : next - 1;
  endfunction

  function automatic bit packed_as_intended(input int slot, input int link_count,
                                            input int halo_count, input int skew,
                                            input int then_skew, input bit short_tail);
    int beat;
    int index;
    int link_end;
    int halo_end;
    if (halo_time[slot][0] - link_time[slot][0] != skew) return 1'b0;
    if (link_time[slot + 1][0] - link_time[slot][0] !=
        26 + ((skew > then_skew) ? skew - then_skew : 0))
      return 1'b0;
    link_end = tail_end(link_time[slot][0], link_time[slot + 1][0], short_tail);
    halo_end = tail_end(halo_time[slot][0], halo_time[slot + 1][0], short_tail);
    for (beat = 1; beat < link_beats; beat = beat + 1)
      if (link_time[slot][beat] != ((beat < link_count) ? link_time[slot][0] + beat :
                                                           link_end - link_beats + 1 + beat))
        return 1'b0;
    for (beat = 1; beat < halo_beats; beat = beat + 1)
      if (halo_time[slot][beat] != ((beat < halo_count) ? halo_time[slot][0] + beat :
                                                           halo_end - halo_beats + 1 + beat))
        return 1'b0;
    for (index = 1; index <= 3; index = index + 1) begin
      if (slot_vec[slot + index] != BLANK || !full_rate(slot + index)) return 1'b0;
      if (halo_time[slot + index][0] - link_time[slot + index][0] != then_skew) return 1'b0;
      if (index > 1 && link_time[slot + index][0] - link_time[slot + index - 1][0] != 26)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // With no crossing after it, the link runs at full rate and the halo holds idle cycles after
  // its first beats.
  function automatic bit alone_as_intended(input int slot, input int skew, input int halo_count,
                                           input int halo_hold);
    int beat;
    for (beat = 1; beat < link_beats; beat = beat + 1)
      if (link_time[slot][beat] != link_time[slot][0] + beat) return 1'b0;
    for (beat = 0; beat < halo_beats; beat = beat + 1)
      if (halo_time[slot][beat] != link_time[slot][0] + skew + beat +
                                   ((beat < halo_count) ? 0 : halo_hold))
        return 1'b0;
    return 1'b1;
  endfunction

  // Each stream sends the beats that complete the seed's window at full rate and holds the rest
  // for its tail. The three blank crossings after it come at full rate, so their tower writes
  // start as early as the rules allow.
  task automatic send_packed_case(input int vector, input int link_count, input int halo_count,
                                  input int skew, input int then_skew, input bit short_tail);
    int link_hold;
    int halo_hold;
    int index;
    link_hold = 10;
    halo_hold = 8;
    if (!short_tail && skew > then_skew) link_hold = link_hold + skew - then_skew;
    if (!short_tail && then_skew > skew) halo_hold = halo_hold + then_skew - skew;
    send_crossing(vector, 26, skew, 0, 1'b0, 1'b1, 1, (halo_count < 18) ? halo_hold : 0,
                  (link_count < 16) ? link_hold : 0, halo_count, link_count);
    for (index = 0; index < 3; index = index + 1)
      send_crossing(BLANK, 26, then_skew, 0, 1'b0, 1'b1, 1);
  endtask

  // Crossing whose only energy is the middle layer of tower (e, p), as four equal ETs
  task automatic add_single_tower(input int vector, input int e, input int p, input int middle);
    int index;
    int set;
    logic [127:0] record;
    for (index = 0; index < 100; index = index + 1)
      towers[100 * vector + index] = '0;
    for (index = 5; index <= 8; index = index + 1)
      towers[100 * vector + 10 * p + e][10 * index +: 10] = 10'(middle / 4);
    record = '0;
    record[127:112] = 16'(vector);
    record[111:108] = 4'(e - 1);
    record[107:104] = 4'(p - 1);
    record[100:84] = 17'(middle);
    record[77:64] = 14'(middle);
    for (set = 0; set < 4; set = set + 1)
      record[16 * set +: 16] = network_scores(vector, e - 1, p - 1, set, set_shift);
    exp_first[vector] = num_seeds;
    exp_count[vector] = 1;
    seeds[num_seeds] = record;
    num_seeds = num_seeds + 1;
  endtask

  // Skew of the crossings after a case, as printed after its own
  function automatic string later_crossings(input int slot);
    if (slot_alone[slot]) return ", no later crossing";
    return $sformatf(" then %0d", halo_time[slot + 1][0] - link_time[slot + 1][0]);
  endfunction

  localparam int LATENCY_GROUPS = 9;
  localparam int SINGLE = 7;                 // single-tower crossings
  localparam int ALONE = 8;                  // no later crossing in flight

  task automatic test_latency();
    int timing;
    int position;
    int positions;
    int column;
    int e;
    int p;
    int skew;
    int then_skew;
    int first_skew;
    int last_skew;
    int short_tail;
    int cases;
    int seed_slot;
    int slot;
    int index;
    int group;
    int count;
    int over;
    int worst;
    int worst_slot;
    int tob_edge;
    logic [127:0] seed;
    string names [LATENCY_GROUPS];
    int single [5][8];
    names = '{"aligned streams", "halo 8 cycles late", "link 8 cycles late",
              "window beats first, eta 0", "window beats first, eta 7",
              "window beats first, short tail, eta 0", "window beats first, short tail, eta 7",
              "single-tower crossings", "no later crossing"};
    load_set("positions");
    positions = num_xings;

    // e, p, skew, then skew, link and halo beats before the tail, short tail, and the halo's idle
    // cycles after its first beats where no crossing follows (-1 where three blank ones do)
    single = '{'{8, 1, 2, 2, 4, 7, 0, -1}, '{1, 1, -2, 0, 1, 7, 0, -1}, '{8, 2, 6, 4, 1, 8, 1, -1},
               '{5, 5, 8, 8, 12, 18, 0, -1}, '{3, 6, 8, 0, 16, 1, 0, 2}};
    for (index = 0; index < 5; index = index + 1)
      add_single_tower(positions + index, single[index][0], single[index][1], 3000);

    watchdog_us = 2000;                       // the run takes about 1200 us
    op(OP_POWER_ON, 30, 8);
    op(OP_BRING_UP, 1, 1);
    rr_check = 1'b1;
    latency_on = 1'b1;

    // single-tower crossings, the first as crossing 0 after power-up
    // Each case waits for the previous TOB, so that no other seed is in the block.
    cases = 0;
    seed_slot = 0;
    for (index = 0; index < 5; index = index + 1) begin
      if (cases > 0) op(OP_TOBS, cases, slot_start[seed_slot] + 400);
      seed_slot = num_slots;
      if (single[index][7] >= 0) begin
        send_crossing(positions + index, 26, single[index][2], 0, 1'b0, 1'b1, 1, single[index][7],
                      0, single[index][5]);
        slot_alone[seed_slot] = 1'b1;
        if (!alone_as_intended(seed_slot, single[index][2], single[index][5], single[index][7]))
          fail($sformatf("single-tower case %0d not scheduled as intended with no later crossing",
                         index));
      end else begin
        send_packed_case(positions + index, single[index][4], single[index][5], single[index][2],
                         single[index][3], single[index][6]);
        if (!packed_as_intended(seed_slot, single[index][4], single[index][5], single[index][2],
                                single[index][3], single[index][6]))
          fail($sformatf("single-tower case %0d not scheduled as intended", index));
      end
      slot_group[seed_slot] = SINGLE;
      cases = cases + 1;
    end

    // one lone seed at a time, three blank crossings after it at full rate
    for (timing = 0; timing < 3; timing = timing + 1) begin
      first_skew = (timing == 0) ? 0 : -8;
      last_skew = (timing == 0) ? 0 : 8;
      for (position = 0; position < positions; position = position + 1)
        for (skew = first_skew; skew <= last_skew; skew = skew + 1) begin
          if (cases > 0) op(OP_TOBS, cases, slot_start[seed_slot] + 400);
          seed_slot = num_slots;
          if (timing == 0)
            send_crossing(position, 26, 0, 0, 1'b0, 1'b1, 1);
          else if (timing == 1)
            send_crossing(position, 26, 8, 0, 1'b0, 1'b1, 1, 8, 0);
          else
            send_crossing(position, 26, -8, 0, 1'b0, 1'b1, 1, 0, 10);
          for (index = 0; index < 3; index = index + 1)
            send_crossing(BLANK, 26, skew, 0, 1'b0, 1'b1, 1);
          slot_group[seed_slot] = timing;

          // schedule as intended
          if (slot_timing(seed_slot) != timing ||
              halo_time[seed_slot + 1][0] - link_time[seed_slot + 1][0] != skew ||
              (timing == 1 && halo_time[seed_slot][17] + 1 != halo_time[seed_slot + 1][0]) ||
              (timing == 2 && link_time[seed_slot][15] + 1 != link_time[seed_slot + 1][0]))
            fail($sformatf("latency case %0d not scheduled as its timing %0d and skew %0d",
                           cases, timing, skew));
          cases = cases + 1;
        end
    end

    // window beats first, at every skew of the seed's crossing and of the three after it
    // A short tail differs only where the skew changes and the stream with the longer gap has
    // beats left after the window, so only those cases are sent with it.
    for (short_tail = 0; short_tail < 2; short_tail = short_tail + 1)
      for (column = 0; column < 2; column = column + 1)
        for (p = 1; p <= 8; p = p + 1)
          for (skew = -8; skew <= 8; skew = skew + 1)
            for (then_skew = -8; then_skew <= 8; then_skew = then_skew + 1) begin
              e = column ? 8 : 1;
              if (short_tail &&
                  !(skew > then_skew && window_link_beats(e, p) < 16) &&
                  !(then_skew > skew && window_halo_beats(e, p) < 18))
                continue;
              position = 8 * (p - 1) + (e - 1);
              seed = seeds[exp_first[position]];
              if (exp_count[position] != 1 || seed[111:108] != 4'(e - 1) ||
                  seed[107:104] != 4'(p - 1))
                fail($sformatf("vector %0d holds no lone seed at eta %0d phi %0d", position,
                               e - 1, p - 1));
              if (cases > 0) op(OP_TOBS, cases, slot_start[seed_slot] + 400);
              seed_slot = num_slots;
              send_packed_case(position, window_link_beats(e, p), window_halo_beats(e, p), skew,
                               then_skew, short_tail[0]);
              slot_group[seed_slot] = 3 + 2 * short_tail + column;
              if (!packed_as_intended(seed_slot, window_link_beats(e, p), window_halo_beats(e, p),
                                      skew, then_skew, short_tail[0]))
                fail($sformatf("latency case %0d (eta %0d phi %0d, skew %0d then %0d) %s",
                               cases, e - 1, p - 1, skew, then_skew,
                               "not scheduled as intended"));
              cases = cases + 1;
            end

    // lone seeds with aligned streams and nothing after them
    for (position = 0; position < positions; position = position + 1) begin
      if (cases > 0) op(OP_TOBS, cases, slot_start[seed_slot] + 400);
      seed_slot = num_slots;
      send_crossing(position, 26, 0, 0, 1'b0, 1'b1, 1);
      slot_group[seed_slot] = ALONE;
      slot_alone[seed_slot] = 1'b1;
      if (slot_timing(seed_slot) != 0 || !full_rate(seed_slot))
        fail($sformatf("latency case %0d not scheduled as aligned streams at full rate", cases));
      cases = cases + 1;
    end
    op(OP_FINISH, 0);

    // single-tower cases one by one
    for (slot = 0; slot < num_slots; slot = slot + 1)
      if (slot_group[slot] == SINGLE) begin
        seed = seeds[exp_first[slot_vec[slot]]];
        $write("latency, single-tower crossing %0d at eta %0d phi %0d, ", slot_xnum[slot],
               seed[111:108], seed[107:104]);
        $display("skew %0d%s: %0d cycles", halo_time[slot][0] - link_time[slot][0],
                 later_crossings(slot), slot_latency[slot]);
      end

    // worst case of each group
    for (group = 0; group < LATENCY_GROUPS; group = group + 1) begin
      count = 0;
      over = 0;
      worst = -1;
      worst_slot = -1;
      for (slot = 0; slot < num_slots; slot = slot + 1)
        if (slot_group[slot] == group) begin
          count = count + 1;
          if (slot_latency[slot] > 100) over = over + 1;
          if (slot_latency[slot] > worst) begin
            worst = slot_latency[slot];
            worst_slot = slot;
          end

          // With no crossing after it, the TOB must leave before the next case's crossing starts.
          seed = seeds[exp_first[slot_vec[slot]]];
          tob_edge = window_time(slot, seed[111:108], seed[107:104]) + slot_latency[slot];
          if (slot_alone[slot] && slot_latency[slot] >= 0 && slot + 1 < num_slots &&
              slot_start[slot + 1] <= tob_edge)
            fail($sformatf("crossing %0d starts before the TOB of lone crossing %0d",
                           slot_xnum[slot + 1], slot_xnum[slot]));
        end
      if (worst_slot < 0) begin
        fail($sformatf("latency group %s has no TOB", names[group]));
        continue;
      end
      seed = seeds[exp_first[slot_vec[worst_slot]]];
      if (group == ALONE) begin
        $write("latency with no later crossing in flight, aligned streams at full rate: ");
        $display("%0d cases, worst %0d at eta %0d phi %0d", count, worst, seed[111:108],
                 seed[107:104]);
      end else begin
        $write("latency, %s: %0d cases, %0d over 100, ", names[group], count, over);
        $display("worst %0d at eta %0d phi %0d, skew %0d%s", worst, seed[111:108],
                 seed[107:104], halo_time[worst_slot][0] - link_time[worst_slot][0],
                 later_crossings(worst_slot));
      end
    end
    $display("FIGURE tob_latency_cycles %0d", latency_worst);
    if (latency_worst > 100)
      fail($sformatf("TOB latency %0d cycles exceeds 100", latency_worst));
  endtask

  task automatic test_resets();
    int index;
    load_set("workload");
    op(OP_POWER_ON, 30, 8);
    op(OP_BRING_UP, 1, 1);
    for (index = 0; index < 30; index = index + 1)
      send_crossing(index % num_xings, 0, 0, 0, 1'b0, 1'b0, 1);

    // minimum core reset across two crossings, whose tail beats then arrive unowned
    op(OP_UNTIL, slot_start[8] - 17);
    op(OP_CORE_RESET, 20);
    op(OP_RETRY, A_SEED_THR, 32'h0000_0010);
    op(OP_EXPECT, A_CTRL, 32'h0000_0201);
    op(OP_CTRL, ctrl_word(1'b0, 4'h0, set_shift));

    // core reset released so that a crossing starts on the first edge out of reset
    op(OP_UNTIL, slot_start[16] + 4);
    op(OP_CORE_FALL);
    op(OP_UNTIL, slot_start[18] - 4);
    op(OP_CORE_RISE);
    if (core_ready_edge != slot_start[18])
      fail($sformatf("crossing at %0d not aligned with the end of core reset at %0d",
                     slot_start[18], core_ready_edge));
    op(OP_RETRY, A_CTRL, 32'h0000_0201);
    op(OP_CTRL, ctrl_word(1'b0, 4'h0, set_shift));

    // fabric reset alone, with a read on the first edge out of reset
    op(OP_UNTIL, slot_start[24] + 3);
    op(OP_FAB_FIRST, A_CTRL, ctrl_value, 6);
    op(OP_EXPECT, A_SEED_THR, {20'd0, set_thr});
    op(OP_FINISH, 1);
  endtask

  task automatic test_reset_min();
    int offset;
    load_set("latency");
    op(OP_POWER_ON, 20, 4);
    op(OP_BRING_UP, 0, 0);

    // each reset alone
    op(OP_WRITE, A_SEED_THR, OLD_THR);
    op(OP_CORE_RESET, 20);
    op(OP_RETRY, A_SEED_THR, 32'h0000_0010);
    op(OP_EXPECT, A_CTRL, 32'h0000_0201);
    op(OP_WRITE, A_SEED_THR, OLD_THR);
    op(OP_FAB_FIRST, A_SEED_THR, OLD_THR, 4);

    // resets started in every cycle of a transfer
    for (offset = 0; offset < 28; offset = offset + 1) begin
      op(OP_SWEEP_CORE, offset, 1);
      op(OP_SWEEP_CORE, offset, 0);
    end
    for (offset = 0; offset < 8; offset = offset + 1) begin
      op(OP_SWEEP_FAB, offset, 1, 4);
      op(OP_SWEEP_FAB, offset, 0, 4);
    end
    for (offset = 0; offset < 8; offset = offset + 1)
      op(OP_SWEEP_BOTH, offset);

    // traffic afterwards, in isolation
    op(OP_EXPECT, A_CTRL, 32'h0000_0201);
    op(OP_WRITE, A_SEED_THR, {20'd0, set_thr});
    op(OP_CTRL, ctrl_word(1'b1, 4'h0, set_shift));
    for (offset = 0; offset < num_xings; offset = offset + 1)
      send_crossing(offset, 0, 0, 0, 1'b0, 1'b1, 1);
    op(OP_FINISH, 0);
  endtask

  task automatic test_isolation();
    int index;
    bit value;
    load_set("latency");
    op(OP_POWER_ON, 30, 8);
    op(OP_BRING_UP, 1, 1);
    rr_check = 1'b1;

    // ISO_EN set and cleared at every offset from a crossing's start
    for (index = 0; index < 140; index = index + 1) begin
      value = ((index + index / 70) % 2) == 0;
      send_crossing(index % num_xings, 70, 0, 0, 1'b0, 1'b1, 1);
      op(OP_UNTIL, slot_start[num_slots - 1] + index % 70 - 10);
      op(OP_CTRL, ctrl_word(value, 4'h0, set_shift));
      if (index % 10 == 9)
        op(OP_EXPECT, A_STATUS, value ? 32'h0000_000F : 32'h0000_0000);
    end
    op(OP_STREAMS);
    op(OP_WAIT, 200);

    // steady isolation, then steady scoring, at full rate
    op(OP_CTRL, ctrl_word(1'b1, 4'h0, set_shift));
    op(OP_EXPECT, A_STATUS, 32'h0000_000F);
    for (index = 0; index < num_xings; index = index + 1)
      send_crossing(index, 0, 0, 0, 1'b0, 1'b1, 1);
    op(OP_STREAMS);
    op(OP_WAIT, 200);
    op(OP_CTRL, ctrl_word(1'b0, 4'h0, set_shift));
    op(OP_EXPECT, A_STATUS, 32'h0000_0000);
    for (index = 0; index < num_xings; index = index + 1)
      send_crossing(index, 0, 0, 0, 1'b0, 1'b1, 1);
    op(OP_FINISH, 0);
  endtask

  task automatic test_powerup();
    int index;
    load_set("latency");
    op(OP_POWER_ON, 30, 8);
    op(OP_BRING_UP, 1, 1);
    for (index = 0; index < 6; index = index + 1)
      send_crossing(index, 60, 0, 0, 1'b0, 1'b1, 1);
    op(OP_STREAMS);
    op(OP_WAIT, 150);

    // weight writes while scoring are refused, and PART_RST waits for ISO_EN
    for (index = 0; index < 8; index = index + 1)
      op(OP_ERROR, A_WEIGHTS + 2 * 32'h800 + 4 * index, 1, 2);
    op(OP_CTRL, ctrl_word(1'b0, 4'hF, set_shift));
    op(OP_EXPECT, A_CTRL, ctrl_word(1'b0, 4'hF, set_shift));
    for (index = 6; index < num_xings; index = index + 1)
      send_crossing(index, 60, 0, 0, 1'b0, 1'b1, 1);
    op(OP_STREAMS);
    op(OP_WAIT, 150);

    // power-down, partition reset and reload with other weights, then scoring at full scale
    op(OP_CTRL, ctrl_word(1'b1, 4'hF, set_shift));
    op(OP_EXPECT, A_STATUS, 32'h0000_000F);
    op(OP_ERROR, A_WEIGHTS + 32'h800 + 32 * 3 + 4 * 7, 1, 2);
    op(OP_WAIT, 24);
    op(OP_CTRL, ctrl_word(1'b1, 4'h0, set_shift));
    weight_map = '{1, 0, 3, 2};
    op(OP_LOAD);
    op(OP_CTRL, ctrl_word(1'b0, 4'h0, 2'd0));
    for (index = 0; index < num_xings; index = index + 1)
      send_crossing(index, 60, 0, 0, 1'b0, 1'b1, 1);
    op(OP_FINISH, 0);
  endtask

  task automatic test_ahb();
    int index;
    int expected_seeds;
    logic [15:0] unmapped [14];
    load_set("latency");
    op(OP_POWER_ON, 30, 8);

    // reset values
    op(OP_EXPECT, A_CTRL, 32'h0000_0201);
    op(OP_EXPECT, A_SEED_THR, 32'h0000_0010);
    op(OP_EXPECT, A_STATUS, 32'h0000_000F);
    op(OP_COUNTERS, 0, 0);

    // read and write, reserved bits
    op(OP_CTRL, 32'hFFFF_FFFF);
    op(OP_EXPECT, A_CTRL, 32'h0000_03F1);
    op(OP_EXPECT, A_STATUS, 32'h0000_000F);
    op(OP_CTRL, 32'hFFFF_FC0E);
    op(OP_EXPECT, A_CTRL, 32'h0000_0000);
    op(OP_EXPECT, A_STATUS, 32'h0000_0000);
    op(OP_CTRL, 32'h0000_0201);
    op(OP_EXPECT, A_STATUS, 32'h0000_000F);
    op(OP_WRITE, A_SEED_THR, 32'hFFFF_FFFF);
    op(OP_EXPECT, A_SEED_THR, 32'h0000_0FFF);
    op(OP_WRITE, A_SEED_THR, 32'h5A5A_5A5A);
    op(OP_EXPECT, A_SEED_THR, 32'h0000_0A5A);
    op(OP_ACCESS, A_STATUS, 1, 2);
    op(OP_EXPECT, A_STATUS, 32'h0000_000F);

    // refused transfers perform nothing
    for (index = 0; index < 8; index = index + 1)
      if (index != 2) begin
        op(OP_ERROR, A_SEED_THR, 1, index);
        op(OP_ERROR, A_CTRL, 0, index);
      end
    op(OP_ERROR, 16'h0006, 1, 2);
    op(OP_ERROR, 16'h0001, 0, 2);
    op(OP_ERROR, 16'h0002, 1, 2);
    op(OP_ERROR, 16'h0013, 0, 2);
    op(OP_ERROR, 16'h4002, 1, 2);
    unmapped = '{16'h000C, 16'h0020, 16'h0024, 16'h003C, 16'h0040, 16'h0100, 16'h1000,
                 16'h2000, 16'h3FFC, 16'h6000, 16'h7FFC, 16'h8000, 16'hC000, 16'hFFFC};
    for (index = 0; index < 14; index = index + 1) begin
      op(OP_ERROR, unmapped[index], 0, 2);
      op(OP_ERROR, unmapped[index], 1, 2);
    end
    op(OP_ERROR, 16'h4000, 0, 2);
    op(OP_ERROR, 16'h4804, 0, 2);
    op(OP_ERROR, 16'h5FFC, 0, 2);
    op(OP_EXPECT, A_SEED_THR, 32'h0000_0A5A);
    op(OP_EXPECT, A_CTRL, 32'h0000_0201);

    // weight writes: taken in isolation, refused under partition reset or while scoring
    for (index = 0; index < 8; index = index + 1)
      op(OP_WRITE, A_WEIGHTS + 3 * 32'h800 + 40 * 32 + 4 * index, 32'h0101_0101 * index);
    op(OP_CTRL, ctrl_word(1'b1, 4'h4, 2'd2));
    op(OP_ERROR, A_WEIGHTS + 2 * 32'h800 + 40 * 32, 1, 2);
    op(OP_WRITE, A_WEIGHTS + 1 * 32'h800 + 40 * 32, 32'h1234_5678);
    op(OP_CTRL, ctrl_word(1'b0, 4'h0, 2'd2));
    op(OP_ERROR, A_WEIGHTS + 1 * 32'h800 + 40 * 32 + 28, 1, 2);
    op(OP_ERROR, A_WEIGHTS + 3 * 32'h800 + 63 * 32 + 28, 1, 2);
    op(OP_CTRL, 32'h0000_0201);

    // transfer sequences
    op(OP_PIPELINED);
    op(OP_IDLE);
    op(OP_EXPECT, A_CTRL, 32'h0000_0301);

    // core in reset
    op(OP_CORE_FALL);
    op(OP_FAB_EDGES, 6);
    op(OP_ERROR, A_SEED_THR, 0, 2);
    op(OP_ERROR, A_CTRL, 1, 2);
    op(OP_ERROR, A_WEIGHTS + 40 * 32, 1, 2);
    op(OP_ERROR, 16'h0020, 0, 2);
    op(OP_WAIT, 4);
    op(OP_CORE_RISE);
    op(OP_RETRY, A_SEED_THR, 32'h0000_0010);
    op(OP_EXPECT, A_CTRL, 32'h0000_0201);

    // counters, cleared one at a time
    op(OP_WRITE, A_SEED_THR, {20'd0, set_thr});
    op(OP_CTRL, ctrl_word(1'b1, 4'h0, set_shift));
    expected_seeds = 0;
    for (index = 0; index < 6; index = index + 1) begin
      send_crossing(index, 0, 0, 0, 1'b0, 1'b1, 1);
      expected_seeds = expected_seeds + exp_count[index];
    end
    op(OP_STREAMS);
    op(OP_WAIT, 300);
    op(OP_COUNTERS, expected_seeds, tobs_seen);
    op(OP_WRITE, A_SEEDS, 32'd0);
    op(OP_COUNTERS, 0, tobs_seen);
    op(OP_WRITE, A_TOBS, 32'h0000_1234);
    op(OP_COUNTERS, 0, 0);
    op(OP_CLEAR);
    for (index = 6; index < num_xings; index = index + 1)
      send_crossing(index, 0, 0, 0, 1'b0, 1'b1, 1);
    op(OP_FINISH, 0);
    $display("AHB wait states per register access: %0d to %0d", waits_min, waits_max);
  endtask

  task automatic test_overflow();
    int index;
    int dense_slot;
    int missing;
    logic [31:0] drop_full_before;
    logic [31:0] drop_ring_before;
    load_set("dense");
    op(OP_POWER_ON, 30, 8);
    op(OP_BRING_UP, 1, 1);

    // more seeds than the queue holds
    for (index = 0; index < num_xings; index = index + 1)
      send_crossing(index, 0, 0, 0, 1'b0, 1'b0, 1);
    op(OP_STREAMS);
    op(OP_WAIT, 400);
    op(OP_READ, A_DROP_FULL);
    if (op_data == 0) fail("no DROP_FULL from a full seed queue");

    // crossing numbers seven apart, so queued seeds age out of the ring
    for (index = 0; index < num_xings; index = index + 1)
      send_crossing(index, 0, 0, 0, 1'b0, 1'b0, 7);
    op(OP_STREAMS);
    op(OP_WAIT, 400);
    op(OP_READ, A_DROP_RING);
    if (op_data == 0) fail("no DROP_RING from seeds past the ring");

    // one dense crossing at a time is delivered whole
    for (index = 0; index < 2; index = index + 1)
      send_crossing(index, 300, 0, 0, 1'b0, 1'b1, 1);
    op(OP_STREAMS);
    op(OP_WAIT, 300);

    // queued seeds at ages 11 and 12
    // The dense crossing's seeds wait in the queue while the next three crossings take its age to
    // 7, 11 and 12, below the limit of 13. A blank crossing first sets its number to 1 modulo 4,
    // so that W[1] is clear at ages 11 and 12.
    op(OP_READ, A_DROP_FULL);
    drop_full_before = op_data;
    op(OP_READ, A_DROP_RING);
    drop_ring_before = op_data;
    send_crossing(BLANK, 26, 0, 0, 1'b0, 1'b1, 1 + ((-next_xnum) & 3));
    send_crossing(0, 100, 0, 0, 1'b0, 1'b1, 7);
    dense_slot = num_slots - 1;
    send_crossing(BLANK, 26, 0, 0, 1'b0, 1'b1, 4);
    send_crossing(BLANK, 26, 0, 0, 1'b0, 1'b1, 1);
    send_crossing(BLANK, 26, 0, 0, 1'b0, 1'b1, 1);
    op(OP_STREAMS);
    op(OP_WAIT, 400);

    op(OP_READ, A_DROP_FULL);
    if (op_data != drop_full_before)
      fail($sformatf("DROP_FULL rose by %0d from one dense crossing into an empty queue",
                     op_data - drop_full_before));
    op(OP_READ, A_DROP_RING);
    if (op_data != drop_ring_before)
      fail($sformatf("DROP_RING rose by %0d while crossing %0d was at most 12 old",
                     op_data - drop_ring_before, slot_xnum[dense_slot]));
    missing = 0;
    for (index = 0; index < exp_count[slot_vec[dense_slot]]; index = index + 1)
      if (!slot_used[dense_slot][index]) missing = missing + 1;
    if (missing != 0)
      fail($sformatf("%0d of %0d seeds of crossing %0d gave no TOB at ages up to 12", missing,
                     exp_count[slot_vec[dense_slot]], slot_xnum[dense_slot]));
    op(OP_FINISH, 1);
  endtask

  localparam int STALE_SPACINGS = 10;

  task automatic test_skew();
    int index;
    int late_link;
    int spacing;
    int stale_slot [2][STALE_SPACINGS];
    int given [2];
    int skews [24];
    load_set("latency");
    op(OP_POWER_ON, 30, 8);
    op(OP_BRING_UP, 1, 1);
    skews = '{8, -8, 8, -8, 0, 4, -4, 7, -7, 2, -1, 8, -8, -8, 8, 8, 1, -3, 5, -6, 0, 3, -2, 6};
    for (index = 0; index < 24; index = index + 1)
      send_crossing(index % num_xings, 0, skews[index], (index % 3 == 2) ? 4 : 0,
                    index % 4 == 1, 1'b1, 1);

    // A crossing X + 2 opens the array while the halo of X is still arriving. The late halo
    // beats of X must not be summed, so the seeds of X + 2 are all found.
    send_crossing(BLANK, 0, 8, 0, 1'b0, 1'b1, 2, 8);
    send_crossing(0, 26, 8, 0, 1'b0, 1'b1, 1);
    send_crossing(1, 0, -8, 0, 1'b0, 1'b1, 1);

    // STALE WINDOW AT THE REOPENING
    // Streams inside the specification never let X + 2 start before X is decided, so these cases
    // skip X + 1 to reach the compare-stage kill. The last window of X (eta 7 phi 7, its only seed)
    // waits for a late halo or link beat 33 cycles after the first beat of X, and X + 2 starts 32 to
    // 41 cycles after it, so the window's compare lands before, in and after the three cycles that
    // the kill covers. The seed of X may be given or lost. A window written into the mask of X + 2
    // instead adds a seed that no crossing expects, and its TOB at eta 7 phi 7, or its drop as a
    // mixed window, fails the scoreboard or the counter checks.
    for (late_link = 0; late_link < 2; late_link = late_link + 1)
      for (spacing = 32; spacing < 32 + STALE_SPACINGS; spacing = spacing + 1) begin
        if (!late_link)
          send_crossing(3, 100, 8, 0, 1'b0, 1'b1, 2, 8, 0);
        else
          send_crossing(3, 100, -8, 0, 1'b0, 1'b1, 2, 0, 10);
        stale_slot[late_link][spacing - 32] = num_slots - 1;
        slot_abandon[num_slots - 1] = 1'b1;
        send_crossing(0, spacing, late_link ? -8 : 8, 0, 1'b0, 1'b1, 1);
      end
    op(OP_FINISH, 0);

    // The sweep must reach both sides of the reopening, or it no longer covers the kill.
    for (late_link = 0; late_link < 2; late_link = late_link + 1) begin
      given[late_link] = 0;
      for (index = 0; index < STALE_SPACINGS; index = index + 1)
        if (slot_used[stale_slot[late_link][index]][0]) given[late_link] = given[late_link] + 1;
      $display("stale window, %s late: seed of X given at %0d of %0d spacings",
               late_link ? "link" : "halo", given[late_link], STALE_SPACINGS);
      if (given[late_link] == 0 || given[late_link] == STALE_SPACINGS)
        fail($sformatf("stale window sweep with the %s late never %s the seed of X",
                       late_link ? "link" : "halo", (given[late_link] == 0) ? "gave" : "lost"));
    end
  endtask

  task automatic test_edges();
    int index;
    load_set("edges");
    op(OP_POWER_ON, 30, 8);
    op(OP_BRING_UP, 1, 1);
    for (index = 0; index < num_xings; index = index + 1)
      send_crossing(index, -1, 0, 0, 1'b0, 1'b1, 1);
    op(OP_FINISH, 0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "resets":    test_resets();
      "reset_min": test_reset_min();
      "isolation": test_isolation();
      "powerup":   test_powerup();
      "ahb":       test_ahb();
      "overflow":  test_overflow();
      "skew":      test_skew();
      "edges":     test_edges();
      default:     fail({"unknown test ", test_name});
    endcase
  endtask

  // MAIN
  initial begin : main
    real clk_high;
    real phase_ps;
    int  index;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (index = 0; index < test_name.len(); index = index + 1)
      run_seed = run_seed * 31 + int'(test_name[index]);
    phase_ps = real'((run_seed * 7919 + int'($urandom % 4000)) % 4000);
    if (phase_ps < 0) phase_ps = -phase_ps;
    fab_phase_ns = 0.05 + phase_ps / 1000.0 * 0.98;
    for (index = 0; index < MAX_SLOTS; index = index + 1) begin
      slot_dead[index] = 1'b0;
      slot_used[index] = '0;
      slot_start[index] = FOREVER;
      slot_latency[index] = -1;
      slot_group[index] = -1;
      slot_alone[index] = 1'b0;
    end
    for (index = 0; index < RING; index = index + 1) begin
      x_done[index] = 1'b1;
      x_resp[index] = ABORT;
    end
    build_edge_list();
    $readmemh({cases_dir, "/weights.hex"}, weights);
    $display("test %s, clk %0.3f ns, fab_clk phase %0.3f ns", test_name, period_ns, fab_phase_ns);

    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(clk_high) clk = 1'b1;
        #(period_ns - clk_high) clk = 1'b0;
      end
      begin
        #(fab_phase_ns);
        forever begin
          #(fab_period_ns / 2.0) fab_clk = 1'b1;
          #(fab_period_ns / 2.0) fab_clk = 1'b0;
        end
      end
      begin
        while ($realtime < watchdog_us * 1000.0) #1000.0;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    run_test();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
