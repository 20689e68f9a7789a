// Rate switches of the lane partition under burst traffic: mux output phases, and the data
// of every burst through the lane FIFO against what was sent
`timescale 1ns/100fs

module rate_switch_tb;

  import deframer_pkg::*;
  import bench_code_pkg::*;
  import bench_traffic_pkg::*;

  localparam real HI_NS = 3.215;
  localparam real LO_NS = 12.86;
  localparam real RESET_NS = 200.0;
  localparam real PHASE_FLOOR_NS = 1.6;
  localparam real WINDOW_NS = 50000.0;
  localparam int SWITCHES = 8;

  // Settings
  int seed = 1;
  string bad = "none";
  real hi_high_ns = 1.6075;
  real hi_low_ns = 1.6075;
  int misses = 0;

  task automatic miss(string message);
    misses++;
    if (misses <= 20) begin
      $display("SWITCH FAIL %s", message);
    end
  endtask

  // Core side clocks and resets
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic frame_sof = 1'b0;
  logic [3:0] lane_ready;

  // scan_clk keeps running, because the delay of the scan mux cell on the lane path depends
  // on the level of its scan clock input, and a running clock gives every combination
  always #0.5 core_clk = ~core_clk;
  always #5.0 scan_clk = ~scan_clk;

  // Traffic model: ONUs, Port-IDs and the FS content of each burst
  world_c world;

  // One burst on a lane
  class plan_c;
    int lane;
    int frame;
    int rate;
    int start;
    int row;
    bit after_switch;
    burst_c burst;
  endclass

  plan_c plans [4][$];

  // Expected FIFO entries and syndrome sets, with the burst they belong to
  typedef struct {
    logic [63:0] data;
    logic [15:0] tag;
    int          plan;
  } entry_t;

  typedef struct {
    logic [1:0] slot;
    logic       rate;
    logic [4:0] words;
    int         plan;
  } syndrome_t;

  entry_t    expected_entries [4][$];
  syndrome_t expected_syndromes [4][$];
  int        bursts_checked [4] = '{0, 0, 0, 0};
  int        switch_bursts_checked [4] = '{0, 0, 0, 0};
  int        burst_misses [4][int];

  // Frame schedule, the same for every lane
  int frames = 4;
  real sof_time [int];
  int frame_words [int];
  int frame_started = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes

    // Lane clocks at their own phases
    logic lane_hi = 1'b0;
    logic lane_lo = 1'b0;

    initial begin
      #(0.3 + 0.71 * lane);
      forever begin
        #(hi_high_ns) lane_hi = 1'b1;
        #(hi_low_ns) lane_hi = 1'b0;
      end
    end

    initial begin
      #(1.1 + 2.9 * lane);
      forever begin
        #6.43 lane_lo = 1'b1;
        #6.43 lane_lo = 1'b0;
      end
    end

    // Partition ports
    logic [31:0]  phy_data = 32'hAAAA_AAAA;
    logic         phy_valid = 1'b1;
    logic         phy_cdr_rst;
    logic [63:0]  desc_data = 64'd0;
    logic         desc_valid = 1'b0;
    logic         desc_ready;
    logic [63:0]  fifo_data;
    logic [15:0]  fifo_tag;
    logic         fifo_valid;
    logic         fifo_pop = 1'b0;
    logic [255:0] synd_data;
    logic [1:0]   synd_slot;
    logic         synd_rate;
    logic [4:0]   synd_words;
    logic         synd_valid;
    logic         synd_ack = 1'b0;
    logic [7:0]   scan_out;

    lane_rx dut (
      .core_clk         (core_clk),
      .scan_clk         (scan_clk),
      .lane_hi          (lane_hi),
      .lane_lo          (lane_lo),
      .core_rst_n       (core_rst_n),
      .lane_rst_n       (lane_rst_n),
      .scan_mode        (1'b0),
      .scan_en          (1'b0),
      .scan_in          (8'd0),
      .scan_out         (scan_out),
      .phy_data         (phy_data),
      .phy_valid        (phy_valid),
      .phy_cdr_rst      (phy_cdr_rst),
      .frame_sof        (frame_sof),
      .desc_data        (desc_data),
      .desc_valid       (desc_valid),
      .desc_ready       (desc_ready),
      .cfg_delimiter    (64'hB2C5_0FA1_4C7D_93E6),
      .cfg_threshold    (7'd3),
      .cfg_search_words (8'd32),
      .fifo_data        (fifo_data),
      .fifo_tag         (fifo_tag),
      .fifo_valid       (fifo_valid),
      .fifo_pop         (fifo_pop),
      .synd_data        (synd_data),
      .synd_slot        (synd_slot),
      .synd_rate        (synd_rate),
      .synd_words       (synd_words),
      .synd_valid       (synd_valid),
      .synd_ack         (synd_ack),
      .lane_ready       (lane_ready[lane])
    );

    // The mux output, found inside the partition by the view's own tap
    logic mux_clock;

    mux_tap tap (
      .clock (mux_clock)
    );

    // Mux output phases and rate runs
    real last_rise = -1.0;
    real last_fall = -1.0;
    real shortest_high = 1.0e9;
    real shortest_low = 1.0e9;
    real shortest_high_at = 0.0;
    real shortest_low_at = 0.0;
    real longest_stop = 0.0;
    real first_switch = -1.0;
    real last_switch = -1.0;
    int switches = 0;
    int run_rate = -1;
    int run_length = 0;
    bit measuring = 1'b0;

    always @(mux_clock) begin
      if (measuring && !$isunknown(mux_clock)) begin
        if (mux_clock) begin
          if (last_fall >= 0.0 && $realtime - last_fall < shortest_low) begin
            shortest_low = $realtime - last_fall;
            shortest_low_at = $realtime;
          end
          if (last_fall >= 0.0 && $realtime - last_fall < PHASE_FLOOR_NS) begin
            miss($sformatf("lane %0d mux output low for %0.4f ns at %0.3f ns", lane, $realtime - last_fall, $realtime));
          end
          if (last_rise >= 0.0) begin
            real period;
            int rate;
            period = $realtime - last_rise;
            if (period > longest_stop && period > 14.0) begin
              longest_stop = period;
            end
            rate = (period < 4.0) ? 1 : ((period < 14.0) ? 0 : -1);
            if (rate >= 0) begin
              if (rate == run_rate) begin
                run_length++;
              end else begin
                if (run_rate >= 0 && run_length >= 4) begin
                  switches++;
                  if (first_switch < 0.0) begin
                    first_switch = $realtime;
                  end
                  last_switch = $realtime;
                end
                run_rate = rate;
                run_length = 1;
              end
            end
          end
          last_rise = $realtime;
        end else begin
          if (last_rise >= 0.0 && $realtime - last_rise < shortest_high) begin
            shortest_high = $realtime - last_rise;
            shortest_high_at = $realtime;
          end
          if (last_rise >= 0.0 && $realtime - last_rise < PHASE_FLOOR_NS) begin
            miss($sformatf("lane %0d mux output high for %0.4f ns at %0.3f ns", lane, $realtime - last_rise, $realtime));
          end
          last_fall = $realtime;
        end
      end else if (measuring) begin
        miss($sformatf("lane %0d mux output unknown at %0.3f ns", lane, $realtime));
      end
    end

    // PHY: each burst on its own rate's clock, idle words between bursts
    task automatic source_edge(int rate);
      if (rate) begin
        @(posedge lane_hi);
      end else begin
        @(posedge lane_lo);
      end
    endtask

    initial begin
      wait (frame_started > 0);
      foreach (plans[lane][index]) begin
        plan_c plan;
        burst_c b;
        real target;
        plan = plans[lane][index];
        b = plan.burst;
        wait (frame_started >= plan.frame);
        target = sof_time[plan.frame] + 1.0 + (plan.start - b.lead_before * b.multiplier()) * HI_NS;
        source_edge(plan.rate);
        while ($realtime < target - 0.01) begin
          #1.0;
          phy_data = 32'hAAAA_AAAA;
          phy_valid = 1'b1;
          source_edge(plan.rate);
        end
        foreach (b.seg_data[w]) begin
          #1.0;
          phy_data = b.seg_data[w];
          phy_valid = b.seg_valid[w];
          source_edge(plan.rate);
        end
        #1.0;
        phy_data = 32'hAAAA_AAAA;
        phy_valid = 1'b1;
      end
    end

    // Descriptors of each frame go out once the frame before it has started
    initial begin
      wait (lane_ready[lane] === 1'b1);
      foreach (plans[lane][index]) begin
        plan_c plan;
        logic [63:0] word;
        plan = plans[lane][index];
        wait (frame_started >= plan.frame - 1);
        word = '0;
        word[DESC_START_LSB +: 16] = 16'(plan.start);
        word[DESC_FS_WORDS_LSB +: 16] = 16'(plan.burst.fs_words);
        word[DESC_ONU_LSB +: 10] = 10'(plan.burst.onu_id);
        word[DESC_ROW_LSB +: 8] = 8'(plan.row);
        word[DESC_RATE] = 1'(plan.rate);
        word[DESC_FRAME] = 1'(plan.frame % 2);
        @(negedge core_clk);
        desc_data = word;
        desc_valid = 1'b1;
        while (desc_ready !== 1'b1) begin
          @(negedge core_clk);
        end
        @(negedge core_clk);
        desc_valid = 1'b0;
      end
    end

    // Core side: every FIFO entry is taken at once and compared
    always @(negedge core_clk) begin
      if (core_rst_n && lane_ready[lane] === 1'b1) begin
        fifo_pop = 1'b1;
        if (fifo_valid === 1'b1) begin
          take_entry(fifo_data, fifo_tag);
        end else if (fifo_valid !== 1'b0) begin
          miss($sformatf("lane %0d fifo_valid unknown at %0.1f ns", lane, $realtime));
        end
      end else begin
        fifo_pop = 1'b0;
      end
    end

    function automatic void take_entry(logic [63:0] data, logic [15:0] tag);
      entry_t want;
      if (tag[TAG_KIND_MSB:TAG_KIND_LSB] == KIND_LOST) begin
        miss($sformatf("lane %0d lost marker at %0.1f ns (data %016h), a window closed without its burst", lane,
                       $realtime, data));
        return;
      end
      if (expected_entries[lane].size() == 0) begin
        miss($sformatf("lane %0d unexpected FIFO entry %016h tag %04h at %0.1f ns", lane, data, tag, $realtime));
        return;
      end
      want = expected_entries[lane].pop_front();
      if (data !== want.data || tag !== want.tag) begin
        burst_misses[lane][want.plan] = burst_misses[lane].exists(want.plan) ? burst_misses[lane][want.plan] + 1 : 1;
        if (burst_misses[lane][want.plan] <= 2) begin
          miss($sformatf("lane %0d burst %0d%s: entry %016h tag %04h, expected %016h tag %04h at %0.1f ns", lane, want.plan,
                         plans[lane][want.plan].after_switch ? " (first after a switch)" : "", data, tag, want.data,
                         want.tag, $realtime));
        end
      end
    endfunction

    // Syndromes, acknowledged two cycles after they show
    logic synd_seen = 1'b0;

    always @(negedge core_clk) begin
      synd_ack = 1'b0;
      if (synd_valid === 1'b1 && !synd_seen) begin
        synd_seen = 1'b1;
        take_syndromes();
        repeat (2) @(negedge core_clk);
        synd_ack = 1'b1;
        @(negedge core_clk);
        synd_ack = 1'b0;
        synd_seen = 1'b0;
      end
    end

    function automatic void take_syndromes();
      syndrome_t want;
      if (expected_syndromes[lane].size() == 0) begin
        miss($sformatf("lane %0d unexpected syndromes at %0.1f ns", lane, $realtime));
        return;
      end
      want = expected_syndromes[lane].pop_front();
      if (synd_data !== 256'd0 || synd_slot !== want.slot || synd_rate !== want.rate || synd_words !== want.words) begin
        miss($sformatf("lane %0d burst %0d%s: syndromes %0s, slot %0d rate %0d words %0d, expected zero, %0d %0d %0d", lane,
                       want.plan, plans[lane][want.plan].after_switch ? " (first after a switch)" : "",
                       (synd_data === 256'd0) ? "zero" : "nonzero", synd_slot, synd_rate, synd_words, want.slot, want.rate,
                       want.words));
      end
    endfunction

    // CDR reset pulses
    int cdr_pulses = 0;

    always @(posedge phy_cdr_rst) begin
      cdr_pulses++;
    end

  end

  // Bursts of a lane: four frames, each with a LO half and a HI half, so that the lane
  // switches once in every frame and once at every frame start
  function automatic void plan_lane(int lane);
    int cursor;
    int previous_end;
    int window_end;
    int previous_rate;
    int count;
    previous_rate = 1;
    for (int frame = 1; frame <= frames; frame++) begin
      cursor = 50 + rand_range(0, 20);
      previous_end = -1000;
      for (int half = 0; half < 2; half++) begin
        int rate;
        rate = (half == 0) ? 0 : 1;
        count = 2;
        for (int i = 0; i < count; i++) begin
          plan_c plan;
          burst_c b;
          int codewords;
          int last;
          alloc_c alloc;
          b = new(lane, rate, 0);
          b.kind = BURST_NORMAL;
          b.onu_index = 0;
          b.onu_id = world.onus[lane][0].onu_id;
          codewords = rate ? rand_range(1, 3) : rand_range(1, 2);
          last = 8 * rand_range(3, b.data_bytes() / 8);
          b.fs_words = ((codewords - 1) * b.data_bytes() + last) / 4;
          alloc = new(b.fs_words - 2, 1'b0);
          b.allocs.push_back(alloc);
          b.extra_words = rand_range(0, 2);
          b.bit_offset = rand_range(0, 31);
          b.gap_count = rand_range(0, 2);
          b.delimiter_errors = chance(20) ? rand_range(1, 3) : 0;
          plan = new();
          plan.lane = lane;
          plan.frame = frame;
          plan.rate = rate;
          plan.after_switch = (rate != previous_rate);
          plan.row = plans[lane].size() % 256;
          // A window at the other rate starts at the documented minimum, 32 HI words after
          // the frame time at which the last bit of the previous burst arrives. The PHY sends
          // a burst from the first source edge at or after its time, so that burst may end up
          // to one of its lane words late, and the lead counts from there.
          if (rate != previous_rate && previous_end > -1000) begin
            cursor = window_end + 32;
          end
          plan.start = cursor;
          plan.burst = b;
          window_end = cursor + (b.lead_after + b.extra_words + b.delimiter_words() + b.burst_words() + b.gap_count + 1)
                     * b.multiplier() + (b.bit_offset * b.multiplier() + 31) / 32;
          previous_end = cursor + (b.segment_words() + 4) * b.multiplier();
          cursor = previous_end + 16 * b.multiplier();
          previous_rate = rate;
          plans[lane].push_back(plan);
        end
      end
      if (!frame_words.exists(frame) || frame_words[frame] < cursor + 64) begin
        frame_words[frame] = cursor + 64;
      end
    end
  endfunction

  // Line segment and expectations of a burst, built just before it is sent
  function automatic void build(plan_c plan, real seg_time, int bad_index);
    burst_c b;
    int lane;
    int k_bytes;
    int two_t;
    logic [63:0] marker;
    entry_t entry;
    b = plan.burst;
    lane = plan.lane;
    world.build_burst(b, seg_time, plan.rate ? HI_NS : LO_NS);

    // One bit of the first codeword turned over, for the run that must fail
    if (bad_index >= 0) begin
      b.seg_data[b.cw_end_index[0] - 3] ^= 32'h0001_0000;
    end

    marker = '0;
    marker[MARK_ROW_LSB +: 8] = 8'(plan.row);
    marker[MARK_ONU_LSB +: 10] = 10'(b.onu_id);
    marker[MARK_RATE] = 1'(plan.rate);
    marker[MARK_FS_WORDS_LSB +: 16] = 16'(b.fs_words);
    entry.data = marker;
    entry.tag = '0;
    entry.tag[TAG_KIND_MSB:TAG_KIND_LSB] = KIND_START;
    entry.tag[TAG_RATE] = 1'(plan.rate);
    entry.plan = plan_index(plan);
    expected_entries[lane].push_back(entry);

    k_bytes = b.data_bytes();
    two_t = b.two_t();
    for (int c = 0; c < b.cw_count; c++) begin
      byte unsigned data[];
      byte unsigned parity[];
      byte unsigned codeword[$];
      int length;
      syndrome_t synd;
      length = (b.fs.size() - c * k_bytes < k_bytes) ? b.fs.size() - c * k_bytes : k_bytes;
      data = new[length];
      for (int i = 0; i < length; i++) begin
        data[i] = b.fs[c * k_bytes + i];
        codeword.push_back(data[i]);
      end
      rs_encode(data, two_t, parity);
      for (int i = 0; i < two_t; i++) begin
        codeword.push_back(parity[i]);
      end
      for (int e = 0; e < codeword.size() / 8; e++) begin
        for (int i = 0; i < 8; i++) begin
          entry.data[63 - 8 * i -: 8] = codeword[8 * e + i];
        end
        entry.tag = '0;
        entry.tag[TAG_KIND_MSB:TAG_KIND_LSB] = KIND_DATA;
        entry.tag[TAG_SLOT_MSB:TAG_SLOT_LSB] = 2'(codeword_total[lane]);
        entry.tag[TAG_FIRST] = (e == 0);
        entry.tag[TAG_LAST] = (e == codeword.size() / 8 - 1);
        entry.tag[TAG_BURST_LAST] = (c == b.cw_count - 1);
        entry.tag[TAG_RATE] = 1'(plan.rate);
        expected_entries[lane].push_back(entry);
      end
      synd.slot = 2'(codeword_total[lane]);
      synd.rate = 1'(plan.rate);
      synd.words = 5'(codeword.size() / 8);
      synd.plan = entry.plan;
      expected_syndromes[lane].push_back(synd);
      codeword_total[lane]++;
    end
  endfunction

  int codeword_total [4] = '{0, 0, 0, 0};

  function automatic int plan_index(plan_c plan);
    foreach (plans[plan.lane][i]) begin
      if (plans[plan.lane][i] == plan) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Each burst is built a little ahead of its segment, in plan order
  for (genvar lane = 0; lane < 4; lane++) begin : builders
    initial begin
      int switches_seen;
      wait (frame_started > 0);
      switches_seen = 0;
      foreach (plans[lane][index]) begin
        plan_c plan;
        int bad_index;
        plan = plans[lane][index];
        wait (frame_started >= plan.frame);
        bad_index = -1;
        if (plan.after_switch) begin
          switches_seen++;
          if (bad == "data" && lane == 0 && switches_seen == 3) begin
            bad_index = 0;
          end
        end
        build(plan, sof_time[plan.frame] + 1.0 + (plan.start - plan.burst.lead_before * plan.burst.multiplier()) * HI_NS,
              bad_index);
      end
    end
  end

  // Frames
  task automatic pulse_sof(int number);
    @(negedge core_clk);
    frame_sof = 1'b1;
    @(posedge core_clk);
    sof_time[number] = $realtime;
    frame_started = number;
    @(negedge core_clk);
    frame_sof = 1'b0;
  endtask

  // Report
  task automatic report();
    real span_start;
    real span_end;
    for (int lane = 0; lane < 4; lane++) begin
      int switches;
      real shortest_high;
      real shortest_low;
      real shortest_high_at;
      real shortest_low_at;
      real longest_stop;
      real first_switch;
      real last_switch;
      int cdr_pulses;
      case (lane)
        0: begin
          switches = lanes[0].switches;
          shortest_high = lanes[0].shortest_high;
          shortest_low = lanes[0].shortest_low;
          shortest_high_at = lanes[0].shortest_high_at;
          shortest_low_at = lanes[0].shortest_low_at;
          longest_stop = lanes[0].longest_stop;
          first_switch = lanes[0].first_switch;
          last_switch = lanes[0].last_switch;
          cdr_pulses = lanes[0].cdr_pulses;
        end
        1: begin
          switches = lanes[1].switches;
          shortest_high = lanes[1].shortest_high;
          shortest_low = lanes[1].shortest_low;
          shortest_high_at = lanes[1].shortest_high_at;
          shortest_low_at = lanes[1].shortest_low_at;
          longest_stop = lanes[1].longest_stop;
          first_switch = lanes[1].first_switch;
          last_switch = lanes[1].last_switch;
          cdr_pulses = lanes[1].cdr_pulses;
        end
        2: begin
          switches = lanes[2].switches;
          shortest_high = lanes[2].shortest_high;
          shortest_low = lanes[2].shortest_low;
          shortest_high_at = lanes[2].shortest_high_at;
          shortest_low_at = lanes[2].shortest_low_at;
          longest_stop = lanes[2].longest_stop;
          first_switch = lanes[2].first_switch;
          last_switch = lanes[2].last_switch;
          cdr_pulses = lanes[2].cdr_pulses;
        end
        default: begin
          switches = lanes[3].switches;
          shortest_high = lanes[3].shortest_high;
          shortest_low = lanes[3].shortest_low;
          shortest_high_at = lanes[3].shortest_high_at;
          shortest_low_at = lanes[3].shortest_low_at;
          longest_stop = lanes[3].longest_stop;
          first_switch = lanes[3].first_switch;
          last_switch = lanes[3].last_switch;
          cdr_pulses = lanes[3].cdr_pulses;
        end
      endcase
      if (expected_entries[lane].size() > 0) begin
        miss($sformatf("lane %0d: %0d FIFO entries never came, the first of burst %0d", lane, expected_entries[lane].size(),
                       expected_entries[lane][0].plan));
      end
      if (expected_syndromes[lane].size() > 0) begin
        miss($sformatf("lane %0d: %0d syndrome sets never came", lane, expected_syndromes[lane].size()));
      end
      if (switches < SWITCHES) begin
        miss($sformatf("lane %0d switched %0d times, not %0d", lane, switches, SWITCHES));
      end else if (last_switch - first_switch > WINDOW_NS) begin
        miss($sformatf("lane %0d switches span %0.0f ns, over %0.0f", lane, last_switch - first_switch, WINDOW_NS));
      end
      if (cdr_pulses != plans[lane].size()) begin
        miss($sformatf("lane %0d: %0d CDR reset pulses for %0d bursts", lane, cdr_pulses, plans[lane].size()));
      end
      for (int i = 0; i < plans[lane].size(); i++) begin
        if (!burst_misses[lane].exists(i)) begin
          bursts_checked[lane]++;
          if (plans[lane][i].after_switch) begin
            switch_bursts_checked[lane]++;
          end
        end
      end
      $display("SWITCH lane %0d: %0d switches in %0.0f ns, shortest phases %0.4f ns high (at %0.1f ns) and %0.4f ns low (at %0.1f ns), clock stopped up to %0.1f ns, %0d of %0d bursts exact (%0d of %0d first after a switch)",
               lane, switches, last_switch - first_switch, shortest_high, shortest_high_at, shortest_low, shortest_low_at,
               longest_stop, bursts_checked[lane], plans[lane].size(), switch_bursts_checked[lane], count_switch_bursts(lane));
    end
  endtask

  function automatic int count_switch_bursts(int lane);
    int count;
    count = 0;
    foreach (plans[lane][i]) begin
      count += plans[lane][i].after_switch;
    end
    return count;
  endfunction

  // Run
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "none";
    end
    if (bad == "phase") begin
      hi_high_ns = 1.55;
      hi_low_ns = 1.55;
    end
    void'($urandom(seed));
    code_init();
    world = new();
    world.cw_weight = '{100, 0, 0, 0};
    world.threshold = '{3, 3, 3, 3};
    for (int lane = 0; lane < 4; lane++) begin
      int ports[$];
      ports.delete();
      ports.push_back(16 * lane + 1);
      ports.push_back(16 * lane + 2);
      world.add_onu(lane, 100 + lane, ports);
      plan_lane(lane);
    end

    // Resets together, at the specified minimum length
    #(RESET_NS);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      case (lane)
        0: lanes[0].measuring = 1'b1;
        1: lanes[1].measuring = 1'b1;
        2: lanes[2].measuring = 1'b1;
        default: lanes[3].measuring = 1'b1;
      endcase
    end
    wait (lane_ready === 4'hF);
    #500;

    for (int frame = 1; frame <= frames; frame++) begin
      pulse_sof(frame);
      #(frame_words[frame] * HI_NS);
    end
    #2000;
    report();
    if (misses == 0) begin
      $display("SWITCH PASS seed %0d, %0d frames in %0.0f ns", seed, frames, $realtime);
    end else begin
      $display("SWITCH FAIL %0d misses", misses);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WINDOW_NS + 60000.0);
    $display("SWITCH FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
