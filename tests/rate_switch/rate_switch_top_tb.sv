// Rate switches of the routed top under burst traffic, with the rate set through the ring
`timescale 1ns/100fs

module rate_switch_top_tb;

  import bench_code_pkg::*;
  import bench_traffic_pkg::*;
  import bench_run_pkg::*;

  localparam real HI_HALF_NS = 1.6075;
  localparam real LO_HALF_NS = 6.43;
  localparam real WINDOW_NS = 50000.0;
  localparam int SWITCHES = 8;
  localparam int LOSS_COUNT_OFFSET = 17;

  // Settings
  int seed = 1;
  real phase_floor_ns = 1.6;
  string bad = "none";
  int misses = 0;

  function automatic void miss(string message);
    misses++;
    if (misses <= 30) begin
      $display("SWITCH FAIL %s", message);
    end
  endfunction

  // The bench with the rate run's traffic, and a record of the first burst after each switch
  class switch_bench_c extends bench_c;

    burst_c switch_bursts [4][$];
    logic [15:0] loss_start [4];
    int loss_checks = 0;
    int loss_moves = 0;

    function new(virtual deframer_bench_if bus);
      super.new(bus);
    endfunction

    // Each lane's first burst of the second phase is its first at the new rate. It is given to
    // an ONU of its own, with one allocation that a single SDU fills, so that every such burst
    // carries whole SDUs on a Port-ID that no other burst uses. Where the burst before it is a
    // found burst of the same frame, it moves up to the documented minimum lead, 32 HI words
    // after the frame time at which that burst's last bit arrives, unless the spacing of
    // codeword ends that keeps the decoder lossless holds it later. The PHY driver sends each
    // burst from the first lane clock edge at or after its time, so the previous one may end up
    // to one of its lane words late, and the lead counts from there.
    int switch_onu [4];

    function int last_bit_word(burst_c b);
      return b.start + (b.lead_after + b.extra_words + b.delimiter_words() + b.burst_words() + b.gap_count)
             * b.multiplier() + (b.bit_offset * b.multiplier() + 31) / 32;
    endfunction

    function int codeword_end_word(burst_c b, int c);
      return b.start + (b.planned_codeword_end(c) - b.lead_before) * b.multiplier();
    endfunction

    function void move_to_lead(burst_c b, burst_c previous);
      int start;
      int first_offset;
      start = last_bit_word(previous) + previous.multiplier() + 32;
      first_offset = (b.planned_codeword_end(0) - b.lead_before) * b.multiplier();
      if (spacing_rule && codeword_end_word(previous, previous.codewords() - 1) + 56 - first_offset > start) begin
        start = codeword_end_word(previous, previous.codewords() - 1) + 56 - first_offset;
      end
      if (spacing_rule && previous.codewords() > 1
          && codeword_end_word(previous, previous.codewords() - 2) + 112 - first_offset > start) begin
        start = codeword_end_word(previous, previous.codewords() - 2) + 112 - first_offset;
      end
      if (start < b.start) begin
        b.start = start;
      end
    endfunction

    function void mark_switch_bursts(frame_plan_c plan);
      if (plan.phases < 2) begin
        return;
      end
      for (int lane = 0; lane < 4; lane++) begin
        foreach (plan.bursts[lane][i]) begin
          burst_c b;
          b = plan.bursts[lane][i];
          if (b.phase == 1) begin
            b.onu_index = switch_onu[lane];
            b.onu_id = world.onus[lane][switch_onu[lane]].onu_id;
            b.size_mode = 5;
            while (b.allocs.size() > 1) begin
              b.allocs[0].words += b.allocs[b.allocs.size() - 1].words;
              void'(b.allocs.pop_back());
            end
            b.allocs[0].dbru = 1'b0;
            if (i > 0 && plan.bursts[lane][i - 1].kind == BURST_NORMAL) begin
              move_to_lead(b, plan.bursts[lane][i - 1]);
            end
            switch_bursts[lane].push_back(b);
            break;
          end
        end
      end
    endfunction

    // LOSS_COUNT of every lane, which must stay where it was after start-up
    task read_losses(string moment, bit first);
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] value;
        ring_read(lane_register(lane, LOSS_COUNT_OFFSET), value);
        if (first) begin
          loss_start[lane] = value;
        end else begin
          loss_checks++;
          if (value !== loss_start[lane]) begin
            loss_moves++;
            miss($sformatf("lane %0d LOSS_COUNT reads %0d %s, %0d after start-up", lane, value, moment, loss_start[lane]));
          end
        end
      end
    endtask

    // The frame engine of the bench, with the losses read once each frame's bursts have passed
    task run_switch_frames(int count);
      int number;
      current_plan = make_plan(1);
      mark_switch_bursts(current_plan);
      send_grants(current_plan);
      number = 1;
      while (number <= count) begin
        wait_until(frame_end_time);
        start_frame(current_plan);
        next_plan = null;
        if (number < count) begin
          next_plan = make_plan(number + 1);
          mark_switch_bursts(next_plan);
          send_grants(next_plan);
        end
        if (number > 1) begin
          read_losses($sformatf("after frame %0d", number - 1), 1'b0);
        end
        current_plan = next_plan;
        number++;
      end
      wait_until(frame_end_time);
    endtask

    task run_switches();
      for (int lane = 0; lane < 4; lane++) begin
        pin_phy_data[lane] = IDLE_WORD;
        -> pins;
      end
      test_name = "rate";
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      void'($urandom(seed));
      code_init();
      world = new();
      fork
        count_core_cycles();
        count_ring_cycles();
        check_dba_port();
        watch_egress();
        watch_ring();
        watchdog();
      join_none
      start_lanes();
      setup_test();

      // Eight frames of two to four bursts a lane, every lane switching once in each. No burst is
      // refused, no codeword is beyond correction and no frame is one that the design drops, so
      // every SDU that ends must leave good.
      frames_to_run = SWITCHES;
      bursts_min = 2;
      bursts_max = 4;
      refuse_percent = 0;
      world.cw_weight = '{40, 45, 15, 0};
      world.idle_percent = 0;
      world.midle_percent = 0;
      world.pli0_percent = 0;
      world.badport_percent = 0;
      for (int lane = 0; lane < 4; lane++) begin
        switch_onu[lane] = directed_onu(lane, take_port(-1));
      end

      started = 1'b1;
      startup();
      read_losses("after start-up", 1'b1);
      run_switch_frames(frames_to_run);
      drain();
      read_losses("at the end", 1'b0);
      check_counters(4'hF);
      void'(world.check_egress());
    endtask

  endclass

  deframer_bench_if bus ();
  switch_bench_c bench;

  // Clocks at the design's ports, and the bench's own copies. The bench's copies lag the
  // design's, so that its fixed drive and sample points fall where the design's inputs may
  // change and its outputs are steady. The windows come from the timing of the routed top;
  // without them the copies are in phase.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] lane_hi = 4'b0;
  logic [3:0] lane_lo = 4'b0;

  real core_lag = 0.0;
  real ring_lag = 0.0;
  real lane_lag = 0.0;
  bit lags_ready = 1'b0;

  function automatic real lag_for(string name, real period, real drive_offset, real sample_offset);
    real drive_from;
    real drive_to;
    real sample_from;
    real sample_to;
    real low;
    real high;
    real lag;
    if (!$value$plusargs({name, "_drive_from=%f"}, drive_from) || !$value$plusargs({name, "_drive_to=%f"}, drive_to) ||
        !$value$plusargs({name, "_sample_from=%f"}, sample_from) || !$value$plusargs({name, "_sample_to=%f"}, sample_to)) begin
      $display("note: no %s interface window given, the bench's %s clock is the design's", name, name);
      return 0.0;
    end
    low = (drive_from - drive_offset > sample_from - sample_offset) ? drive_from - drive_offset : sample_from - sample_offset;
    high = (drive_to - drive_offset < sample_to - sample_offset) ? drive_to - drive_offset : sample_to - sample_offset;
    if (low > high) begin
      miss($sformatf("%s: no lag puts the drive in %0.3f to %0.3f ns and the sample in %0.3f to %0.3f ns", name,
                     drive_from, drive_to, sample_from, sample_to));
      return 0.0;
    end
    lag = (low + high) / 2.0;
    if (lag < 0.0) begin
      lag += period;
    end
    $display("note: %s bench clock %0.3f ns behind the design's (drive at %0.3f ns, sample at %0.3f ns)", name, lag,
             lag + drive_offset, lag + sample_offset);
    return lag;
  endfunction

  // The bench drives and samples the core and ring ports on its falling edge, drives a PHY word
  // 0.4 ns after its lane edge and samples the CDR reset 0.2 ns after it
  initial begin
    core_lag = lag_for("core", 1.0, 0.5, 0.5);
    ring_lag = lag_for("ring", 10.0, 5.0, 5.0);
    lane_lag = lag_for("lane", 2.0 * HI_HALF_NS, 0.4, 0.2);
    lags_ready = 1'b1;
  end

  always #0.5 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  initial begin
    wait (lags_ready);
    #(core_lag);
    forever begin
      #0.5 bus.core_clk = ~bus.core_clk;
    end
  end

  initial begin
    wait (lags_ready);
    #(ring_lag);
    forever begin
      #5.0 bus.ring_clk = ~bus.ring_clk;
    end
  end

  // scan_clk keeps running, because the scan mux cell's delay on the lane path depends on the
  // level of its scan clock input
  initial begin
    #2.5;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
      bus.scan_clk = scan_clk;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : sources
    initial begin
      #(0.3 + 0.71 * lane);
      forever begin
        #(HI_HALF_NS) lane_hi[lane] = 1'b1;
        #(HI_HALF_NS) lane_hi[lane] = 1'b0;
      end
    end

    initial begin
      wait (lags_ready);
      #(0.3 + 0.71 * lane + lane_lag);
      forever begin
        #(HI_HALF_NS) bus.lane_hi[lane] = 1'b1;
        #(HI_HALF_NS) bus.lane_hi[lane] = 1'b0;
      end
    end

    initial begin
      #(1.1 + 2.9 * lane);
      forever begin
        #(LO_HALF_NS) lane_lo[lane] = 1'b1;
        #(LO_HALF_NS) lane_lo[lane] = 1'b0;
      end
    end

    initial begin
      wait (lags_ready);
      #(1.1 + 2.9 * lane + lane_lag);
      forever begin
        #(LO_HALF_NS) bus.lane_lo[lane] = 1'b1;
        #(LO_HALF_NS) bus.lane_lo[lane] = 1'b0;
      end
    end
  end

  upstream_deframer dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .lane_hi0       (lane_hi[0]),
    .lane_hi1       (lane_hi[1]),
    .lane_hi2       (lane_hi[2]),
    .lane_hi3       (lane_hi[3]),
    .lane_lo0       (lane_lo[0]),
    .lane_lo1       (lane_lo[1]),
    .lane_lo2       (lane_lo[2]),
    .lane_lo3       (lane_lo[3]),
    .core_rst_n     (bus.core_rst_n),
    .ring_rst_n     (bus.ring_rst_n),
    .lane_rst_n0    (bus.lane_rst_n[0]),
    .lane_rst_n1    (bus.lane_rst_n[1]),
    .lane_rst_n2    (bus.lane_rst_n[2]),
    .lane_rst_n3    (bus.lane_rst_n[3]),
    .phy0_data      (bus.phy_data[0]),
    .phy0_valid     (bus.phy_valid[0]),
    .phy0_cdr_rst   (bus.phy_cdr_rst[0]),
    .phy1_data      (bus.phy_data[1]),
    .phy1_valid     (bus.phy_valid[1]),
    .phy1_cdr_rst   (bus.phy_cdr_rst[1]),
    .phy2_data      (bus.phy_data[2]),
    .phy2_valid     (bus.phy_valid[2]),
    .phy2_cdr_rst   (bus.phy_cdr_rst[2]),
    .phy3_data      (bus.phy_data[3]),
    .phy3_valid     (bus.phy_valid[3]),
    .phy3_cdr_rst   (bus.phy_cdr_rst[3]),
    .dba_data       (bus.dba_data),
    .dba_valid      (bus.dba_valid),
    .dba_ready      (bus.dba_ready),
    .dba_sof        (bus.dba_sof),
    .egr_data       (bus.egr_data),
    .egr_port_id    (bus.egr_port_id),
    .egr_sop        (bus.egr_sop),
    .egr_eop        (bus.egr_eop),
    .egr_bytes      (bus.egr_bytes),
    .egr_error      (bus.egr_error),
    .egr_valid      (bus.egr_valid),
    .ring_in_data   (bus.ring_in_data),
    .ring_in_frame  (bus.ring_in_frame),
    .ring_out_data  (bus.ring_out_data),
    .ring_out_frame (bus.ring_out_frame),
    .scan_mode      (bus.scan_mode),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out)
  );

  // Inputs from the bench, copied onto the ports at each of its pin events
  initial begin
    wait (bench != null);
    forever begin
      bus.core_rst_n = bench.pin_core_rst_n;
      bus.ring_rst_n = bench.pin_ring_rst_n;
      bus.lane_rst_n = bench.pin_lane_rst_n;
      for (int lane = 0; lane < 4; lane++) begin
        bus.phy_data[lane] = bench.pin_phy_data[lane];
      end
      bus.phy_valid = bench.pin_phy_valid;
      bus.dba_data = bench.pin_dba_data;
      bus.dba_valid = bench.pin_dba_valid;
      bus.dba_sof = bench.pin_dba_sof;
      bus.ring_in_data = bench.pin_ring_in_data;
      bus.ring_in_frame = bench.pin_ring_in_frame;
      bus.scan_mode = bench.pin_scan_mode;
      @(bench.pins);
    end
  end

  // Lane mux outputs, found inside the partitions by the view's own taps
  logic [3:0] mux_clock;

  mux_taps taps (
    .clock (mux_clock)
  );

  // Phases and rate runs at each mux output
  real shortest_high [4] = '{4{1.0e9}};
  real shortest_low [4] = '{4{1.0e9}};
  real shortest_high_at [4];
  real shortest_low_at [4];
  real longest_stop [4] = '{4{0.0}};
  real first_switch [4] = '{4{-1.0}};
  real last_switch [4] = '{4{-1.0}};
  int switches [4] = '{4{0}};
  bit measuring [4] = '{4{1'b0}};

  for (genvar lane = 0; lane < 4; lane++) begin : monitors
    real last_rise = -1.0;
    real last_fall = -1.0;
    int run_rate = -1;
    int run_length = 0;

    initial begin
      wait (bench != null && bench.started && bench.pin_lane_rst_n[lane] === 1'b1);
      measuring[lane] = 1'b1;
    end

    always @(mux_clock[lane]) begin
      if (measuring[lane] && !$isunknown(mux_clock[lane])) begin
        if (mux_clock[lane]) begin
          if (last_fall >= 0.0 && $realtime - last_fall < shortest_low[lane]) begin
            shortest_low[lane] = $realtime - last_fall;
            shortest_low_at[lane] = $realtime;
          end
          if (last_fall >= 0.0 && $realtime - last_fall < phase_floor_ns) begin
            miss($sformatf("lane %0d mux output low for %0.4f ns at %0.3f ns", lane, $realtime - last_fall, $realtime));
          end
          if (last_rise >= 0.0) begin
            real period;
            int rate;
            period = $realtime - last_rise;
            if (period > longest_stop[lane] && period > 14.0) begin
              longest_stop[lane] = period;
            end
            rate = (period < 4.0) ? 1 : ((period < 14.0) ? 0 : -1);
            if (rate >= 0) begin
              if (rate == run_rate) begin
                run_length++;
              end else begin
                if (run_rate >= 0 && run_length >= 4) begin
                  switches[lane]++;
                  if (first_switch[lane] < 0.0) begin
                    first_switch[lane] = $realtime;
                  end
                  last_switch[lane] = $realtime;
                end
                run_rate = rate;
                run_length = 1;
              end
            end
          end
          last_rise = $realtime;
        end else begin
          if (last_rise >= 0.0 && $realtime - last_rise < shortest_high[lane]) begin
            shortest_high[lane] = $realtime - last_rise;
            shortest_high_at[lane] = $realtime;
          end
          if (last_rise >= 0.0 && $realtime - last_rise < phase_floor_ns) begin
            miss($sformatf("lane %0d mux output high for %0.4f ns at %0.3f ns", lane, $realtime - last_rise, $realtime));
          end
          last_fall = $realtime;
        end
      end else if (measuring[lane]) begin
        miss($sformatf("lane %0d mux output unknown at %0.3f ns", lane, $realtime));
      end
    end
  end

  // The first burst after each switch: every SDU that it carried must have left good, with the
  // bytes that were sent
  int switch_sdus [4] = '{4{0}};
  int switch_sdus_exact [4] = '{4{0}};
  int switch_bursts_exact [4] = '{4{0}};
  int switch_sdus_open [4] = '{4{0}};

  function automatic bit left_exactly(sdu_c sdu);
    port_record_c record;
    if (bench.world.sdu_mask(sdu) != OUT_GOOD || !bench.world.ports.exists(sdu.port)) begin
      return 1'b0;
    end
    record = bench.world.ports[sdu.port];
    foreach (record.seen[i]) begin
      if (!record.seen[i].error && record.seen[i].epoch == sdu.epoch && bench.world.same_data(sdu, record.seen[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_switch_bursts();
    for (int lane = 0; lane < 4; lane++) begin
      foreach (bench.switch_bursts[lane][k]) begin
        burst_c b;
        sdu_c sdus[$];
        int exact;
        int open;
        b = bench.switch_bursts[lane][k];
        foreach (b.frames[f]) begin
          bit known;
          known = 1'b0;
          foreach (sdus[i]) begin
            known |= (sdus[i] == b.frames[f].sdu);
          end
          if (b.frames[f].sdu != null && !known) begin
            sdus.push_back(b.frames[f].sdu);
          end
        end
        // One bit of an expected SDU turned over, for the run that must fail
        if (bad == "data" && lane == 0 && k == 2 && sdus.size() > 0) begin
          sdus[0].data[0] ^= 8'h01;
          $display("note: lane 0 switch 3: byte 0 of SDU %0d turned over in the expectation", sdus[0].id);
        end
        if (!b.built) begin
          miss($sformatf("lane %0d switch %0d: its first burst was never sent", lane, k + 1));
          continue;
        end
        if (sdus.size() == 0) begin
          miss($sformatf("lane %0d switch %0d: the first burst after it carried no SDU", lane, k + 1));
          continue;
        end
        exact = 0;
        open = 0;
        foreach (sdus[i]) begin
          if (!sdus[i].resolved) begin
            open++;
            $display("note: lane %0d switch %0d: SDU %0d was still open when the traffic ended", lane, k + 1, sdus[i].id);
          end else if (left_exactly(sdus[i])) begin
            exact++;
          end else begin
            miss($sformatf("lane %0d switch %0d: %s did not leave good and exact (burst at %0.1f ns, %s)", lane, k + 1,
                           bench.world.describe(sdus[i]), b.seg_time, b.rate ? "HI" : "LO"));
          end
        end
        switch_sdus[lane] += sdus.size();
        switch_sdus_exact[lane] += exact;
        if (exact == 0) begin
          miss($sformatf("lane %0d switch %0d: no SDU of its first burst could be checked", lane, k + 1));
        end else if (exact + open == sdus.size()) begin
          switch_bursts_exact[lane]++;
        end
        switch_sdus_open[lane] += open;
      end
    end
  endtask

  // Progress, for a run that does not finish
  initial begin
    forever begin
      #2000;
      $display("note: %0.0f ns, %0d core cycles, switches %0d %0d %0d %0d, %0d egress beats", $realtime,
               bench == null ? 0 : bench.core_cycle, switches[0], switches[1], switches[2], switches[3],
               bench == null ? 0 : bench.egress_beats);
      $fflush();
    end
  end

  // Run and report
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "none";
    end
    if (!$value$plusargs("phase_floor_ns=%f", phase_floor_ns)) begin
      phase_floor_ns = 1.6;
    end
    wait (lags_ready);
    bench = new(bus);
    bench.run_switches();
    check_switch_bursts();

    for (int lane = 0; lane < 4; lane++) begin
      if (switches[lane] < SWITCHES) begin
        miss($sformatf("lane %0d switched %0d times, not %0d", lane, switches[lane], SWITCHES));
      end else if (last_switch[lane] - first_switch[lane] > WINDOW_NS) begin
        miss($sformatf("lane %0d switches span %0.0f ns, over %0.0f", lane, last_switch[lane] - first_switch[lane], WINDOW_NS));
      end
      if (bench.switch_bursts[lane].size() < SWITCHES) begin
        miss($sformatf("lane %0d: %0d first bursts after a switch planned, not %0d", lane, bench.switch_bursts[lane].size(),
                       SWITCHES));
      end
      $display("SWITCH lane %0d: %0d switches in %0.0f ns, shortest phases %0.4f ns high (at %0.1f ns) and %0.4f ns low (at %0.1f ns), clock stopped up to %0.1f ns, %0d of %0d first bursts after a switch exact (%0d of %0d SDUs, %0d still open at the end), LOSS_COUNT %0d",
               lane, switches[lane], last_switch[lane] - first_switch[lane], shortest_high[lane], shortest_high_at[lane],
               shortest_low[lane], shortest_low_at[lane], longest_stop[lane], switch_bursts_exact[lane],
               bench.switch_bursts[lane].size(), switch_sdus_exact[lane], switch_sdus[lane], switch_sdus_open[lane],
               bench.loss_start[lane]);
    end
    $display("SWITCH loss count read %0d times after start-up, %0d moves", bench.loss_checks, bench.loss_moves);
    $display("note: %0d SDUs sent, %0d left good and %0d with egr_error, %0d beats, %0d grants, %0d core cycles",
             bench.world.sdus_created, bench.world.good_seen, bench.world.error_seen, bench.egress_beats,
             bench.grants_accepted, bench.core_cycle);
    if (bench_errors > 0) begin
      miss($sformatf("%0d errors of the bench's own checks (lines BENCH FAIL)", bench_errors));
    end
    if (misses == 0) begin
      $display("SWITCH PASS seed %0d, phase floor %0.3f ns, %0d frames in %0.0f ns", seed, phase_floor_ns, SWITCHES,
               $realtime);
    end else begin
      $display("SWITCH FAIL %0d misses", misses);
    end
    $finish;
  end

endmodule
