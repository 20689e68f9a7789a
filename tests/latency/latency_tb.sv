// Latency from the last FIFO entry of a codeword to the last egress beat that it completes
`timescale 1ns/1ps

module latency_tb;

  import deframer_pkg::*;
  import bench_code_pkg::*;
  import bench_traffic_pkg::*;
  import bench_run_pkg::*;

  deframer_bench_if bus ();

  // Clocks
  initial begin
    forever begin
      #0.5 bus.core_clk = ~bus.core_clk;
    end
  end

  initial begin
    forever begin
      #5.0 bus.ring_clk = ~bus.ring_clk;
    end
  end

  initial begin
    #2.5;
    forever begin
      #5.0 bus.scan_clk = ~bus.scan_clk;
    end
  end

  // The HI half period is not a whole number of picoseconds, so the halves alternate
  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(0.3 + 0.71 * lane);
      forever begin
        #1.607 bus.lane_hi[lane] = 1'b1;
        #1.608 bus.lane_hi[lane] = 1'b0;
      end
    end
    initial begin
      #(1.1 + 2.9 * lane);
      forever begin
        #6.43 bus.lane_lo[lane] = 1'b1;
        #6.43 bus.lane_lo[lane] = 1'b0;
      end
    end
  end

  upstream_deframer dut (
    .core_clk       (bus.core_clk),
    .ring_clk       (bus.ring_clk),
    .scan_clk       (bus.scan_clk),
    .lane_hi0       (bus.lane_hi[0]),
    .lane_hi1       (bus.lane_hi[1]),
    .lane_hi2       (bus.lane_hi[2]),
    .lane_hi3       (bus.lane_hi[3]),
    .lane_lo0       (bus.lane_lo[0]),
    .lane_lo1       (bus.lane_lo[1]),
    .lane_lo2       (bus.lane_lo[2]),
    .lane_lo3       (bus.lane_lo[3]),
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

  bench_c bench;

  // Inputs from the engine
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
      @(bench.pins);
    end
  end

  // Lane FIFO read ports and the decoder output, inside the design
  logic [3:0]       fifo_take;
  logic [3:0][15:0] fifo_tag;

  assign fifo_take[0] = dut.u_lane0.fifo_valid & dut.u_lane0.fifo_pop;
  assign fifo_take[1] = dut.u_lane1.fifo_valid & dut.u_lane1.fifo_pop;
  assign fifo_take[2] = dut.u_lane2.fifo_valid & dut.u_lane2.fifo_pop;
  assign fifo_take[3] = dut.u_lane3.fifo_valid & dut.u_lane3.fifo_pop;
  assign fifo_tag[0] = dut.u_lane0.fifo_tag;
  assign fifo_tag[1] = dut.u_lane1.fifo_tag;
  assign fifo_tag[2] = dut.u_lane2.fifo_tag;
  assign fifo_tag[3] = dut.u_lane3.fifo_tag;

  // Run settings
  string rate_name = "hi";
  string profile = "mixed";
  int seed = 1;
  int limit = 120;
  int frames = 8;
  int errors = 0;
  bit verbose = 1'b0;

  task automatic miss(string message);
    $display("LATENCY FAIL %s", message);
    errors++;
  endtask

  // Core clock edges. A register seen at a falling edge was loaded at the rising edge
  // before it, and a pop seen there takes effect at the rising edge after it.
  longint edges = 0;

  always @(posedge bus.core_clk) begin
    edges <= edges + 1;
  end

  // Codewords of each lane in FIFO order
  longint last_pop [4][$];
  longint decoder_last [4][$];

  always @(negedge bus.core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fifo_take[lane] === 1'b1 && fifo_tag[lane][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_DATA &&
          fifo_tag[lane][TAG_LAST]) begin
        if (fifo_tag[lane][TAG_SLOT_MSB:TAG_SLOT_LSB] != 2'(last_pop[lane].size())) begin
          miss($sformatf("lane %0d codeword %0d leaves the FIFO with slot %0d", lane, last_pop[lane].size(),
                         fifo_tag[lane][TAG_SLOT_MSB:TAG_SLOT_LSB]));
        end
        last_pop[lane].push_back(edges + 1);
      end
    end
    if (dut.dec_valid === 1'b1 && dut.dec_kind == KIND_DATA && dut.dec_last) begin
      decoder_last[dut.dec_lane].push_back(edges);
    end
  end

  // Where each SDU's bytes lie: burst, FS byte position, and so codeword
  class piece_c;
    int sdu_from;
    int length;
    int fs_pos;
    int codeword_base;
    int data_bytes;
  endclass

  piece_c pieces [int][$];
  int sdu_mapped [int];
  int bursts_mapped [4] = '{0, 0, 0, 0};
  int codeword_count [4] = '{0, 0, 0, 0};
  int codeword_rate [4][$];
  int codeword_errors [4][$];
  int codeword_bytes [4][$];

  task automatic map_bursts();
    for (int lane = 0; lane < 4; lane++) begin
      while (bursts_mapped[lane] < bench.world.built_bursts[lane].size()) begin
        burst_c b;
        b = bench.world.built_bursts[lane][bursts_mapped[lane]];
        bursts_mapped[lane]++;
        if (b.kind != BURST_NORMAL) begin
          miss($sformatf("lane %0d burst of kind %0d, the run sends normal bursts only", lane, b.kind));
          continue;
        end
        foreach (b.frames[i]) begin
          xgem_c frame;
          piece_c piece;
          frame = b.frames[i];
          if (frame.kind != FRAME_DATA || frame.sdu == null) begin
            continue;
          end
          if (!sdu_mapped.exists(frame.sdu.id)) begin
            sdu_mapped[frame.sdu.id] = 0;
          end
          piece = new();
          piece.sdu_from = sdu_mapped[frame.sdu.id];
          piece.length = frame.payload_len;
          piece.fs_pos = frame.payload_pos;
          piece.codeword_base = codeword_count[lane];
          piece.data_bytes = b.data_bytes();
          pieces[frame.sdu.id].push_back(piece);
          sdu_mapped[frame.sdu.id] += frame.payload_len;
        end
        for (int c = 0; c < b.cw_count; c++) begin
          codeword_rate[lane].push_back(b.rate);
          codeword_errors[lane].push_back(b.cw_errors[c]);
          codeword_bytes[lane].push_back((c < b.cw_count - 1) ? b.data_bytes() : b.fs.size() - c * b.data_bytes());
        end
        codeword_count[lane] += b.cw_count;
      end
    end
  endtask

  // Egress beats, each given to the codeword that completes it. The reassembly lane packs a
  // fragment into beats from the fragment's own first byte and the bank prepends the residue,
  // so an egress beat can leave only with the lane beat that holds its last byte. The beat is
  // therefore given to the codeword of that lane beat's last byte. The codeword of the beat's
  // own last byte is kept as well, for the report.
  int egress_sdu [int];
  int egress_offset [int];
  longint completed [4][int];
  longint byte_completed [4][int];
  int beats_seen = 0;

  always @(negedge bus.core_clk) begin
    if (bench != null && bench.started && bench.world != null) begin
      map_bursts();
      if (bus.egr_valid === 1'b1 && bus.core_rst_n === 1'b1) begin
        give_beat(int'(bus.egr_port_id), bus.egr_sop, bus.egr_eop, int'(bus.egr_bytes), bus.egr_error, bus.egr_data);
      end
    end
  end

  task automatic give_beat(int port, bit sop, bit eop, int bytes, bit error, logic [127:0] data);
    sdu_c sdu;
    int last_byte;
    bit placed;
    piece_c fragments[$];
    beats_seen++;
    if (error || bytes < 1 || bytes > 16) begin
      miss($sformatf("beat on Port-ID %0d with error %0d and %0d bytes", port, error, bytes));
      return;
    end
    if (!bench.world.ports.exists(port)) begin
      miss($sformatf("beat on Port-ID %0d, which no ONU sends", port));
      return;
    end
    if (sop) begin
      egress_sdu[port] = egress_sdu.exists(port) ? egress_sdu[port] + 1 : 0;
      egress_offset[port] = 0;
    end
    if (!egress_sdu.exists(port) || egress_sdu[port] >= bench.world.ports[port].sdus.size()) begin
      miss($sformatf("beat on Port-ID %0d matches no SDU sent", port));
      return;
    end
    sdu = bench.world.ports[port].sdus[egress_sdu[port]];
    for (int i = 0; i < bytes; i++) begin
      if (egress_offset[port] + i >= sdu.data.size() || data[127 - 8 * i -: 8] != sdu.data[egress_offset[port] + i]) begin
        miss($sformatf("beat on Port-ID %0d differs from SDU %0d at byte %0d", port, sdu.id, egress_offset[port] + i));
        return;
      end
    end
    last_byte = egress_offset[port] + bytes - 1;
    egress_offset[port] += bytes;
    if (eop && egress_offset[port] != sdu.data.size()) begin
      miss($sformatf("SDU %0d ends after %0d of %0d bytes", sdu.id, egress_offset[port], sdu.data.size()));
    end

    placed = 1'b0;
    fragments = pieces[sdu.id];
    foreach (fragments[i]) begin
      piece_c piece;
      piece = fragments[i];
      if (last_byte >= piece.sdu_from && last_byte < piece.sdu_from + piece.length) begin
        int inside_at;
        int held_until;
        int codeword;
        int byte_codeword;
        inside_at = last_byte - piece.sdu_from;
        held_until = (inside_at / 16) * 16 + 15;
        if (held_until > piece.length - 1) begin
          held_until = piece.length - 1;
        end
        codeword = piece.codeword_base + (piece.fs_pos + held_until) / piece.data_bytes;
        byte_codeword = piece.codeword_base + (piece.fs_pos + inside_at) / piece.data_bytes;
        if (verbose) begin
          $display("note: beat at %0d Port-ID %0d SDU %0d bytes %0d to %0d, fragment at %0d of %0d bytes, codeword %0d (byte's %0d)",
                   edges, port, sdu.id, last_byte - bytes + 1, last_byte, piece.sdu_from, piece.length, codeword, byte_codeword);
        end
        if (!completed[sdu.lane].exists(codeword) || completed[sdu.lane][codeword] < edges) begin
          completed[sdu.lane][codeword] = edges;
        end
        if (!byte_completed[sdu.lane].exists(byte_codeword) || byte_completed[sdu.lane][byte_codeword] < edges) begin
          byte_completed[sdu.lane][byte_codeword] = edges;
        end
        placed = 1'b1;
        break;
      end
    end
    if (!placed) begin
      miss($sformatf("byte %0d of SDU %0d is in no burst sent", last_byte, sdu.id));
    end
  endtask

  // Bank and spread profiles: bursts of two allocations that fill three full codewords with 1- to
  // 4-byte SDUs, each in a 12-byte frame, on the eight Port-IDs of one ONU. The bank profile
  // takes them all from one bank, the spread profile from any.
  int bank_allocation_words [2] = '{106, 54};
  int bank_bursts = 4;

  function automatic sdu_c short_sdu(int lane, int port);
    sdu_c sdu;
    port_record_c record;
    int length;
    length = rand_range(1, 4);
    sdu = new(bench.world.next_sdu_id, port, lane, bench.world.epoch, length);
    bench.world.next_sdu_id++;
    bench.world.sdus_created++;
    record = bench.world.port_record(port);
    record.sdus.push_back(sdu);
    return sdu;
  endfunction

  function automatic burst_c bank_burst(int lane);
    burst_c b;
    onu_c onu;
    onu = bench.world.onus[lane][0];
    b = new(lane, 1, 0);
    b.onu_index = 0;
    b.onu_id = onu.onu_id;
    b.fs_words = 2;
    foreach (bank_allocation_words[i]) begin
      alloc_c alloc;
      int room;
      alloc = new(bank_allocation_words[i], 1'b0);
      room = 4 * alloc.words;
      while (room >= 12) begin
        sdu_c sdu;
        sdu = short_sdu(lane, onu.ports[rand_range(0, onu.ports.size() - 1)]);
        alloc.preset.push_back(bench.preset_frame(sdu, sdu.data.size(), 1'b1));
        room -= 12;
      end
      b.fs_words += alloc.words;
      b.allocs.push_back(alloc);
    end
    for (int c = 0; c < b.codewords(); c++) begin
      b.cw_force.push_back(chance(50) ? CW_FULL_T : CW_SOME);
    end
    b.extra_words = rand_range(0, 2);
    b.bit_offset = rand_range(0, 31);
    return b;
  endfunction

  function automatic frame_plan_c plan_bank(int number);
    frame_plan_c plan;
    int end_word;
    plan = new(number);
    plan.rates = '{4'hF, 4'hF, 4'hF};
    end_word = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int cursor;
      int previous_end;
      int previous_cw_end;
      int previous_rate;
      if (!bench.traffic_lanes[lane]) begin
        continue;
      end
      cursor = bench.first_word + rand_range(0, 20);
      previous_end = -1000;
      previous_cw_end = -1000;
      previous_rate = 1;
      for (int i = 0; i < bank_bursts; i++) begin
        burst_c b;
        b = bank_burst(lane);
        bench.place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
        plan.bursts[lane].push_back(b);
      end
      if (cursor > end_word) begin
        end_word = cursor;
      end
    end
    plan.words = (end_word + 32 > bench.frame_min_words) ? end_word + 32 : bench.frame_min_words;
    return plan;
  endfunction

  function automatic frame_plan_c plan_of_frame(int number);
    if (profile == "bank" || profile == "spread") begin
      return plan_bank(number);
    end
    return bench.plan_frame(number);
  endfunction

  // Frames with one lane at a time, so that no two codewords meet in the decoder
  task automatic run_frames();
    frame_plan_c current;
    frame_plan_c next;
    bench.traffic_lanes = 4'b0001;
    current = plan_of_frame(1);
    bench.send_grants(current);
    for (int number = 1; number <= frames; number++) begin
      bench.wait_until(bench.frame_end_time);
      bench.start_frame(current);
      bench.current_plan = current;
      if (number < frames) begin
        bench.traffic_lanes = 4'(1 << (number % 4));
        next = plan_of_frame(number + 1);
        bench.send_grants(next);
        current = next;
      end
    end
    bench.wait_until(bench.frame_end_time);
  endtask

  // Worst figure per rate. A codeword that finds another one still in the decoder when its
  // last entry leaves the FIFO is reported apart, because the figure is defined without
  // contention.
  function automatic bit contended(int lane, int k);
    for (int other = 0; other < 4; other++) begin
      for (int j = 0; j < last_pop[other].size() && j < decoder_last[other].size(); j++) begin
        if ((other != lane || j != k) && last_pop[other][j] <= last_pop[lane][k] &&
            decoder_last[other][j] >= last_pop[lane][k]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic report();
    int worst [2];
    int worst_lane [2];
    int worst_codeword [2];
    int worst_decoder [2];
    int worst_contended [2];
    int worst_byte [2];
    int measured [2];
    int with_errors [2];
    int apart [2];
    int unmeasured [2];
    worst = '{-1, -1};
    worst_lane = '{0, 0};
    worst_codeword = '{0, 0};
    worst_decoder = '{-1, -1};
    worst_contended = '{-1, -1};
    worst_byte = '{-1, -1};
    measured = '{0, 0};
    with_errors = '{0, 0};
    apart = '{0, 0};
    unmeasured = '{0, 0};
    for (int lane = 0; lane < 4; lane++) begin
      if (last_pop[lane].size() != codeword_count[lane]) begin
        miss($sformatf("lane %0d: %0d codewords left the FIFO, %0d were sent", lane, last_pop[lane].size(),
                       codeword_count[lane]));
      end
      if (decoder_last[lane].size() != last_pop[lane].size()) begin
        miss($sformatf("lane %0d: %0d codewords left the decoder, %0d left the FIFO", lane, decoder_last[lane].size(),
                       last_pop[lane].size()));
      end
      for (int k = 0; k < last_pop[lane].size() && k < codeword_count[lane] && k < decoder_last[lane].size(); k++) begin
        int rate;
        int figure;
        int decoder;
        bit behind;
        rate = codeword_rate[lane][k];
        decoder = int'(decoder_last[lane][k] - last_pop[lane][k]);
        behind = contended(lane, k);
        if (byte_completed[lane].exists(k) && int'(byte_completed[lane][k] - last_pop[lane][k]) > worst_byte[rate]) begin
          worst_byte[rate] = int'(byte_completed[lane][k] - last_pop[lane][k]);
        end
        if (!completed[lane].exists(k)) begin
          unmeasured[rate]++;
          continue;
        end
        figure = int'(completed[lane][k] - last_pop[lane][k]);
        if (verbose) begin
          $display("note: lane %0d codeword %0d at %s, %0d data bytes, %0d errors, last entry out at %0d, decoder %0d, beat %0d%s",
                   lane, k, rate ? "hi" : "lo", codeword_bytes[lane][k], codeword_errors[lane][k], last_pop[lane][k],
                   decoder, figure, behind ? ", behind another codeword" : "");
        end
        if (behind) begin
          apart[rate]++;
          if (figure > worst_contended[rate]) begin
            worst_contended[rate] = figure;
          end
          continue;
        end
        measured[rate]++;
        if (codeword_errors[lane][k] > 0) begin
          with_errors[rate]++;
        end
        if (decoder > worst_decoder[rate]) begin
          worst_decoder[rate] = decoder;
        end
        if (figure > worst[rate]) begin
          worst[rate] = figure;
          worst_lane[rate] = lane;
          worst_codeword[rate] = k;
        end
        if (figure > limit) begin
          miss($sformatf("lane %0d codeword %0d: %0d cycles from its last FIFO entry to its last beat, limit %0d", lane, k,
                         figure, limit));
        end
      end
    end

    for (int rate = 1; rate >= 0; rate--) begin
      string name;
      name = rate ? "hi" : "lo";
      if (measured[rate] == 0) begin
        if (rate_name == name) begin
          miss($sformatf("no codeword measured at %s", name));
        end
        continue;
      end
      $display("note: %s worst at lane %0d codeword %0d (%0d data bytes, %0d errors)", name, worst_lane[rate],
               worst_codeword[rate], codeword_bytes[worst_lane[rate]][worst_codeword[rate]],
               codeword_errors[worst_lane[rate]][worst_codeword[rate]]);
      $display("note: %s %0d codewords behind another in the decoder, worst %0d; %0d completed no beat", name, apart[rate],
               worst_contended[rate], unmeasured[rate]);
      $display("note: %s worst %0d if each beat went to the codeword of its own last byte", name, worst_byte[rate]);
      $display("LATENCY %s worst %0d cycles, limit %0d, %0d codewords alone in the decoder (%0d with errors), decoder output at %0d",
               name, worst[rate], limit, measured[rate], with_errors[rate], worst_decoder[rate]);
    end
  endtask

  initial begin
    if (!$value$plusargs("rate=%s", rate_name)) begin
      rate_name = "hi";
    end
    if (!$value$plusargs("profile=%s", profile)) begin
      profile = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 120;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 8;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    // The engine's start, without its scenarios
    bench = new(bus);
    for (int lane = 0; lane < 4; lane++) begin
      bench.pin_phy_data[lane] = IDLE_WORD;
    end
    -> bench.pins;
    bench.test_name = "latency";
    bench.seed = seed;
    code_init();
    bench.world = new();
    fork
      bench.count_core_cycles();
      bench.count_ring_cycles();
      bench.check_dba_port();
      bench.watch_egress();
      bench.watch_ring();
      bench.watchdog();
    join_none
    bench.start_lanes();

    // Traffic: errors up to t in most codewords, long or short SDUs
    bench.watchdog_ns = 400000.0;
    bench.world.cw_weight = '{10, 30, 60, 0};
    if (profile == "short") begin
      bench.world.size_weight = '{70, 30, 0, 0, 0};
    end else if (profile == "tiny") begin
      bench.world.size_weight = '{100, 0, 0, 0, 0};
    end else begin
      bench.world.size_weight = '{20, 30, 30, 15, 5};
    end
    bench.bursts_min = 2;
    bench.bursts_max = 3;
    bench.codewords_min = 1;
    bench.codewords_max = 4;
    if (rate_name == "lo") begin
      bench.world.threshold = '{3, 3, 3, 3};
      bench.codewords_max = 3;
    end
    if (profile == "bank") begin
      bench.make_sources(1, 8, 8, seed % 4);
    end else if (profile == "spread") begin
      bench.make_sources(1, 8, 8, -1);
    end else begin
      bench.make_sources(2, 2, 3, -1);
    end
    bench.started = 1'b1;
    bench.startup();
    if (rate_name == "lo") begin
      bench.lane_rate = 4'h0;
    end

    run_frames();
    bench.drain();
    bench.check_counters(4'hF);
    void'(bench.world.check_egress());
    report();
    if (errors == 0 && bench_errors == 0) begin
      $display("LATENCY PASS %s %s seed %0d, %0d beats", rate_name, profile, seed, beats_seen);
    end else begin
      $display("LATENCY FAIL %0d misses and %0d bench errors", errors, bench_errors);
    end
    $finish;
  end

endmodule
