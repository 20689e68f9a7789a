// The testbench's engine: drivers, monitors, the frame engine and the scenarios
package bench_run_pkg;

  import bench_code_pkg::*;
  import bench_traffic_pkg::*;

  localparam real HI_NS = 3.215;
  localparam real LO_NS = 12.86;
  localparam real RESET_NS = 200.0;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_RATE = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;

  localparam int STRESS_SDUS = 27;
  localparam int STRESS_FIRST_FRAME = 13;
  localparam int STRESS_ROUND_FRAMES = 5;
  localparam int STRESS_SLOT_FRAMES = 3;
  localparam int STRESS_SLOT_BURSTS = 16;
  localparam int STRESS_SLOT_START = 16;
  localparam int STRESS_SLOT_LAG = 2;
  localparam int STRESS_SLOT_DRAIN = 200;

  function automatic logic [15:0] lane_register(int lane, int offset);
    return 16'(16'h0100 + 16'h0020 * lane + offset);
  endfunction

  class bench_c;

    virtual deframer_bench_if bus;
    real core_period;

    // Inputs of the design. The module copies them onto its ports at each pins event,
    // because in Verilator a write through a virtual interface wakes no combinational
    // logic behind it.
    event pins;
    logic pin_core_rst_n = 1'b0;
    logic pin_ring_rst_n = 1'b0;
    logic [3:0] pin_lane_rst_n = 4'b0;
    logic [31:0] pin_phy_data [4] = '{32'hAAAA_AAAA, 32'hAAAA_AAAA, 32'hAAAA_AAAA, 32'hAAAA_AAAA};
    logic [3:0] pin_phy_valid = 4'b0;
    logic [63:0] pin_dba_data = 64'b0;
    logic pin_dba_valid = 1'b0;
    logic pin_dba_sof = 1'b0;
    logic [15:0] pin_ring_in_data = 16'b0;
    logic pin_ring_in_frame = 1'b0;
    logic pin_scan_mode = 1'b0;
    bit scan_clock_held = 1'b0;

    // Bench state
    world_c world;
    string test_name = "";
    int seed = 1;
    longint core_cycle = 0;
    longint ring_cycle = 0;
    bit started = 1'b0;
    bit verbose = 1'b0;
    bit trace_ring = 1'b0;
    bit export_bursts = 1'b0;
    int ring_settle_cycles = 8;
    int trace_port = -1;

    // Cycle counts, and the edges seen in each reset: registers with a synchronous reset
    // clear at the first edge after the asynchronous assertion
    int core_reset_edges = 0;
    int ring_reset_edges = 0;

    task count_core_cycles();
      forever begin
        @(posedge bus.core_clk);
        core_cycle = core_cycle + 1;
        core_reset_edges = pin_core_rst_n ? 0 : core_reset_edges + 1;
      end
    endtask

    task count_ring_cycles();
      forever begin
        @(posedge bus.ring_clk);
        ring_cycle = ring_cycle + 1;
        ring_reset_edges = pin_ring_rst_n ? 0 : ring_reset_edges + 1;
      end
    endtask

    // PHY lanes
    bit [3:0] phy_rate = 4'hF;
    bit [3:0] cdr_rate = 4'hF;
    burst_c phy_queue [4][$];
    int windows_expected [4] = '{0, 0, 0, 0};
    int cdr_pulses [4] = '{0, 0, 0, 0};
    bit [3:0] lane_disturbed = 4'b0;
    bit [3:0] cdr_count_checked = 4'hF;
    longint words_counted [4] = '{0, 0, 0, 0};
    real count_from = -1.0;
    real count_to = -1.0;
    int rate_switches [4] = '{0, 0, 0, 0};
    real lane_busy_until [4] = '{0.0, 0.0, 0.0, 0.0};

    task lane_edge(int lane, bit rate);
      case (lane)
        0: if (rate) @(posedge bus.lane_hi[0]); else @(posedge bus.lane_lo[0]);
        1: if (rate) @(posedge bus.lane_hi[1]); else @(posedge bus.lane_lo[1]);
        2: if (rate) @(posedge bus.lane_hi[2]); else @(posedge bus.lane_lo[2]);
        default: if (rate) @(posedge bus.lane_hi[3]); else @(posedge bus.lane_lo[3]);
      endcase
    endtask

    function bit window_opens(int kind);
      return kind == BURST_NORMAL || kind == BURST_MISSING || kind == BURST_BAD_DELIMITER ||
             kind == BURST_BAD_FS_HEC || kind == BURST_WRONG_ONU || kind == BURST_EXTERNAL;
    endfunction

    task phy_driver(int lane);
      burst_c current;
      burst_c head;
      int index;
      real now;
      current = null;
      index = 0;
      forever begin
        lane_edge(lane, phy_rate[lane]);
        now = $realtime;
        #0.4;
        if (current == null) begin
          if (phy_queue[lane].size() > 0) begin
            head = phy_queue[lane][0];
            if (head.rate != phy_rate[lane]) begin
              phy_rate[lane] = head.rate[0];
              rate_switches[lane]++;
            end else if (now >= head.seg_target - 0.01) begin
              void'(phy_queue[lane].pop_front());
              if (head.kind != BURST_EXTERNAL) begin
                world.build_burst(head, now, head.rate ? HI_NS : LO_NS);
                if (export_bursts) begin
                  export_burst(head);
                end
              end else begin
                head.seg_time = now;
              end
              if (window_opens(head.kind)) begin
                windows_expected[lane]++;
                cdr_rate[lane] = head.rate[0];
              end
              if (head.kind != BURST_MISSING && head.kind != BURST_REFUSED && head.kind != BURST_DROPPED) begin
                current = head;
                index = 0;
                lane_busy_until[lane] = now + (head.rate ? HI_NS : LO_NS) * head.seg_data.size();
              end
            end
          end
        end
        if (current != null) begin
          pin_phy_data[lane] = current.seg_data[index];
          pin_phy_valid[lane] = current.seg_valid[index];
          index++;
          if (index >= current.seg_data.size()) begin
            current = null;
          end
        end else begin
          pin_phy_data[lane] = IDLE_WORD;
          pin_phy_valid[lane] = 1'b1;
        end
        -> pins;
        if (pin_phy_valid[lane] && count_from >= 0.0 && now >= count_from && now < count_to) begin
          words_counted[lane]++;
        end
      end
    endtask

    // Bursts printed for an offline comparison with the reference model
    function void export_burst(burst_c b);
      string line;
      line = $sformatf("export burst %0d %0d %0d %0d %016h %0d %0d", b.lane, b.rate, b.kind, world.threshold[b.lane],
                       world.delimiter[b.lane], world.search_words[b.lane], b.sent_grants.size());
      foreach (b.sent_grants[i]) begin
        line = {line, $sformatf(" %016h", b.sent_grants[i])};
      end
      if (b.kind == BURST_MISSING) begin
        line = {line, $sformatf(" %0d", world.search_words[b.lane] + 12)};
        for (int i = 0; i < world.search_words[b.lane] + 12; i++) begin
          line = {line, $sformatf(" 1%08h", IDLE_WORD)};
        end
      end else begin
        line = {line, $sformatf(" %0d", b.seg_data.size() - b.lead_before)};
        for (int i = b.lead_before; i < b.seg_data.size(); i++) begin
          line = {line, $sformatf(" %0d%08h", b.seg_valid[i], b.seg_data[i])};
        end
      end
      $display("%s", line);
    endfunction

    function void export_expectations();
      foreach (world.ports[port]) begin
        foreach (world.ports[port].sdus[i]) begin
          sdu_c sdu;
          string line;
          sdu = world.ports[port].sdus[i];
          line = $sformatf("export expect %0d %0d %0d %0d ", port, sdu.lane, world.sdu_mask(sdu), sdu.data.size());
          foreach (sdu.data[k]) begin
            line = {line, $sformatf("%02h", sdu.data[k])};
          end
          $display("%s", line);
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          $display("export counter %0d %0d %0d %0d", lane, c, world.expected_min[lane][c], world.expected_max[lane][c]);
        end
      end
    endfunction

    // CDR reset pulses, counted on the clock of the lane's last burst
    task cdr_monitor(int lane);
      int high;
      bit rate;
      high = 0;
      rate = 1'b1;
      forever begin
        lane_edge(lane, (high > 0) ? rate : cdr_rate[lane]);
        #0.2;
        // The output holds its power-up value until the first lane edge in a reset, and is low
        // in a reset from then on, so nothing seen in a reset is a pulse
        if (!pin_lane_rst_n[lane] || !pin_core_rst_n) begin
          high = 0;
        end else if (bus.phy_cdr_rst[lane] === 1'b1) begin
          if (high == 0) begin
            rate = cdr_rate[lane];
          end
          high++;
        end else begin
          if (high > 0) begin
            cdr_pulses[lane]++;
            if (high != 8 && !lane_disturbed[lane] && phy_rate[lane] == rate) begin
              bench_fail($sformatf("phy%0d_cdr_rst high for %0d lane cycles at %0.1f ns, not 8", lane, high, $realtime));
            end
          end
          high = 0;
        end
        if (started && pin_lane_rst_n[lane] && pin_core_rst_n && $isunknown(bus.phy_cdr_rst[lane])) begin
          bench_fail($sformatf("phy%0d_cdr_rst unknown at %0.1f ns", lane, $realtime));
        end
      end
    endtask

    task start_lanes();
      for (int lane = 0; lane < 4; lane++) begin
        fork
          automatic int index = lane;
          begin
            wait (world != null);
            phy_driver(index);
          end
          begin
            wait (world != null);
            cdr_monitor(index);
          end
        join_none
      end
    endtask

    // DBA port, driven on the falling edge
    longint sof_cycle = -100000;
    longint core_release_cycle = -100000;
    longint grants_accepted = 0;
    int recent_lanes[$];
    longint recent_cycles[$];

    // The grant manager judges a word against lane_ready when the word leaves its two-word
    // input buffer, a few cycles after acceptance, and the order of the two is not specified.
    // A word of the lane taken just before its reset may therefore be dropped and counted.
    function int grants_in_doubt(int lane);
      int count;
      count = 0;
      foreach (recent_lanes[i]) begin
        if (recent_lanes[i] == lane && core_cycle - recent_cycles[i] <= 32) begin
          count++;
        end
      end
      return count;
    endfunction

    // A word dropped so is counted, and its burst may or may not be lost
    function void doubtful_grants(int lane);
      world.expected_max[lane][C_GRANTS_DROPPED] += grants_in_doubt(lane);
      world.expected_max[lane][C_BURSTS_LOST] += grants_in_doubt(lane);
      world.expected_max[lane][C_LOSS_COUNT] += grants_in_doubt(lane);
    endfunction

    task dba_send(logic [63:0] words[$]);
      int index;
      index = 0;
      while (index < words.size()) begin
        @(negedge bus.core_clk);
        pin_dba_valid = 1'b1;
        pin_dba_data = words[index];
        -> pins;
        if (bus.dba_ready === 1'b1 && pin_core_rst_n === 1'b1) begin
          recent_lanes.push_back(int'(words[index][63:62]));
          recent_cycles.push_back(core_cycle);
          if (recent_lanes.size() > 4) begin
            void'(recent_lanes.pop_front());
            void'(recent_cycles.pop_front());
          end
          index++;
          grants_accepted++;
        end
      end
      @(negedge bus.core_clk);
      pin_dba_valid = 1'b0;
      pin_dba_data = 64'($urandom) << 32 | 64'($urandom);
      -> pins;
    endtask

    task dba_sof_pulse(output real sof_time);
      @(negedge bus.core_clk);
      pin_dba_sof = 1'b1;
      -> pins;
      @(posedge bus.core_clk);
      sof_time = $realtime;
      @(negedge bus.core_clk);
      sof_cycle = core_cycle;
      pin_dba_sof = 1'b0;
      -> pins;
    endtask

    task check_dba_port();
      forever begin
        @(negedge bus.core_clk);
        if (started) begin
          if (pin_core_rst_n === 1'b0 && core_reset_edges > 0 && bus.dba_ready !== 1'b0) begin
            bench_fail($sformatf("dba_ready not low in core reset at %0.1f ns", $realtime));
          end
          if (pin_core_rst_n === 1'b1 && core_cycle >= sof_cycle + 3 && core_cycle <= sof_cycle + 1021 && bus.dba_ready === 1'b1) begin
            bench_fail($sformatf("dba_ready high %0d cycles after dba_sof", core_cycle - sof_cycle));
          end
          if (pin_core_rst_n === 1'b1 && core_cycle >= core_release_cycle && core_cycle < core_release_cycle + 256 &&
              bus.dba_ready === 1'b1) begin
            bench_fail($sformatf("dba_ready high %0d cycles after the core reset, before the sweep", core_cycle - core_release_cycle));
          end
          if (pin_core_rst_n === 1'b1 && $isunknown({bus.dba_ready, bus.egr_valid})) begin
            bench_fail($sformatf("dba_ready or egr_valid unknown at %0.1f ns", $realtime));
          end
        end
      end
    endtask

    // Egress
    longint egress_beats = 0;
    real last_egress = 0.0;

    task watch_egress();
      forever begin
        @(negedge bus.core_clk);
        if (started && world != null) begin
          if (pin_core_rst_n !== 1'b1) begin
            if (core_reset_edges > 0 && bus.egr_valid === 1'b1) begin
              bench_fail($sformatf("egr_valid in core reset at %0.1f ns", $realtime));
            end
          end else if (bus.egr_valid === 1'b1) begin
            if ($isunknown({bus.egr_port_id, bus.egr_sop, bus.egr_eop, bus.egr_bytes, bus.egr_error})) begin
              bench_fail($sformatf("egress controls unknown at %0.1f ns", $realtime));
            end
            if (int'(bus.egr_port_id) == trace_port) begin
              $display("trace: %0.1f ns beat sop %0d eop %0d bytes %0d error %0d %032h", $realtime, bus.egr_sop, bus.egr_eop,
                       bus.egr_bytes, bus.egr_error, bus.egr_data);
            end
            world.egress_beat(int'(bus.egr_port_id), bus.egr_sop, bus.egr_eop, int'(bus.egr_bytes), bus.egr_error, bus.egr_data, $realtime);
            egress_beats++;
            last_egress = $realtime;
          end
        end
      end
    endtask

    // Register ring, driven on the falling edge
    semaphore ring_lock;
    ring_frame_c ring_received[$];
    ring_frame_c ring_current = null;
    int ring_words = 0;

    task watch_ring();
      forever begin
        @(negedge bus.ring_clk);
        if (bus.ring_out_frame === 1'b1) begin
          ring_current = new();
          ring_current.word[0] = bus.ring_out_data;
          ring_current.cycle = ring_cycle;
          ring_words = 1;
        end else if (ring_words > 0 && ring_words < 3) begin
          ring_current.word[ring_words] = bus.ring_out_data;
          ring_words++;
          if (ring_words == 3) begin
            if (trace_ring) begin
              $display("trace: %0.1f ns ring frame out %04h %04h %04h from cycle %0d", $realtime, ring_current.word[0],
                       ring_current.word[1], ring_current.word[2], ring_current.cycle);
            end
            ring_received.push_back(ring_current);
            ring_words = 0;
          end
        end
        if (started && pin_ring_rst_n === 1'b0 && ring_reset_edges > 0 && bus.ring_out_frame !== 1'b0) begin
          bench_fail($sformatf("ring_out_frame not low in ring reset at %0.1f ns", $realtime));
        end
        if (started && pin_ring_rst_n === 1'b1 && $isunknown(bus.ring_out_frame)) begin
          bench_fail($sformatf("ring_out_frame unknown at %0.1f ns", $realtime));
        end
      end
    endtask

    task ring_word(logic frame, logic [15:0] data);
      @(negedge bus.ring_clk);
      pin_ring_in_frame = frame;
      pin_ring_in_data = data;
      -> pins;
      if (trace_ring) begin
        $display("trace: %0.1f ns ring cycle %0d in frame %0d data %04h", $realtime, ring_cycle, frame, data);
      end
    endtask

    task ring_send(logic [15:0] word0, logic [15:0] word1, logic [15:0] word2, output longint arrival);
      ring_word(1'b1, word0);
      arrival = ring_cycle + 1;
      ring_word(1'b0, word1);
      ring_word(1'b0, word2);
      ring_word(1'b0, 16'h0000);
    endtask

    task ring_request(bit write, logic [15:0] address, logic [15:0] data, int timeout,
                                output bit answered, output ring_frame_c response);
      longint arrival;
      ring_frame_c frame;
      answered = 1'b0;
      response = null;
      ring_received.delete();
      ring_send({1'b0, write, 6'd0, 8'd0}, address, write ? data : 16'h0000, arrival);
      for (int wait_cycles = 0; wait_cycles < timeout && !answered; wait_cycles++) begin
        @(negedge bus.ring_clk);
        #1;
        while (ring_received.size() > 0 && !answered) begin
          frame = ring_received.pop_front();
          if (frame.word[0][15] && frame.word[1] == address) begin
            answered = 1'b1;
            response = frame;
          end
        end
      end
    endtask

    task ring_write(logic [15:0] address, logic [15:0] data);
      bit answered;
      ring_frame_c response;
      ring_lock.get(1);
      ring_request(1'b1, address, data, 400, answered, response);
      ring_lock.put(1);
      if (!answered) begin
        bench_fail($sformatf("ring: no response to the write of 0x%04h to 0x%04h at %0.1f ns", data, address, $realtime));
      end else if (response.word[0] !== 16'hC000 || response.word[2] !== data) begin
        bench_fail($sformatf("ring: write response %04h %04h %04h to 0x%04h", response.word[0], response.word[1],
                             response.word[2], address));
      end
    endtask

    task ring_read(logic [15:0] address, output logic [15:0] value);
      bit answered;
      ring_frame_c response;
      ring_lock.get(1);
      ring_request(1'b0, address, 16'h0000, 400, answered, response);
      ring_lock.put(1);
      value = 16'hXXXX;
      if (!answered) begin
        bench_fail($sformatf("ring: no response to the read of 0x%04h at %0.1f ns", address, $realtime));
      end else if (response.word[0] !== 16'h8000) begin
        bench_fail($sformatf("ring: read response word 0 is %04h for 0x%04h", response.word[0], address));
      end else begin
        value = response.word[2];
      end
    endtask

    // STATUS until the wanted bits are set. The node may refuse requests while the core
    // side is in reset or sweeping, so busy answers are asked again.
    task wait_status(logic [4:0] wanted, int tries);
      bit answered;
      ring_frame_c response;
      logic [15:0] value;
      value = 16'h0000;
      for (int i = 0; i < tries; i++) begin
        ring_lock.get(1);
        ring_request(1'b0, REG_STATUS, 16'h0000, 400, answered, response);
        ring_lock.put(1);
        if (answered && response.word[0] === 16'h8000) begin
          value = response.word[2];
          if ((value[4:0] & wanted) == wanted) begin
            return;
          end
        end
        #300;
      end
      bench_fail($sformatf("STATUS is %04h, not %02h, at %0.1f ns", value, wanted, $realtime));
    endtask

    // Engine settings
    logic [3:0] traffic_lanes = 4'hF;
    int frames_to_run = 3;
    int frame_min_words = 700;
    int bursts_min = 2;
    int bursts_max = 4;
    int codewords_min = 1;
    int codewords_max = 3;
    int allocations_max = 3;
    int kind_percent [7] = '{0, 0, 0, 0, 0, 0, 0};
    int gap_percent = 0;
    int switch_percent = 0;
    int refuse_percent = 0;
    int aligned_percent = 0;
    int badport_first_percent = 0;
    int first_word = 40;
    int guard_words = 16;
    int last_bytes_max = 216;
    int zero_alloc_percent = 0;
    int earliest_percent = 0;
    bit spacing_rule = 1'b1;
    logic [3:0] lane_rate = 4'hF;
    logic [3:0] rate_register = 4'hF;
    logic [3:0] control_register = 4'h0;
    logic [3:0] control_wanted = 4'hF;
    logic [3:0] forced_switch = 4'h0;
    int forced_switch_frame = 0;
    bit restart_pending = 1'b0;
    real frame_end_time = 0.0;

    function int pick_kind();
      int draw;
      draw = rand_range(0, 99);
      for (int kind = 1; kind < 5; kind++) begin
        if (draw < kind_percent[kind]) begin
          return kind;
        end
        draw -= kind_percent[kind];
      end
      return BURST_NORMAL;
    endfunction

    function int pick_onu(int lane);
      return rand_range(0, regular_onus[lane] - 1);
    endfunction

    function burst_c planned_burst(int lane, int rate, int kind, int codewords);
      burst_c b;
      int last;
      int bytes;
      int total;
      int count;
      int cut;
      bit dbru;
      b = new(lane, rate, 0);
      b.kind = kind;
      b.onu_index = pick_onu(lane);
      b.onu_id = world.onus[lane][b.onu_index].onu_id;
      last = 8 * rand_range(3, ((last_bytes_max < b.data_bytes()) ? last_bytes_max : b.data_bytes()) / 8);
      bytes = (codewords - 1) * b.data_bytes() + last;
      b.fs_words = bytes / 4;
      total = b.fs_words - 2;
      count = rand_range(1, allocations_max);
      while (count > 1 && total < 2 * count) begin
        count--;
      end
      for (int i = 0; i < count; i++) begin
        alloc_c alloc;
        if (i == count - 1) begin
          cut = total;
        end else if (chance(zero_alloc_percent)) begin
          cut = 0;
        end else begin
          cut = rand_range(2, total - 2 * (count - 1 - i));
        end
        total -= cut;
        dbru = cut >= 2 && chance(world.dbru_percent);
        alloc = new(cut, dbru);
        if (kind == BURST_NORMAL) begin
          if (chance(world.hec_fail_percent)) begin
            alloc.hec_fail = 1'b1;
          end else if (chance(world.overrun_percent)) begin
            alloc.overrun = 1'b1;
          end
          if (i > 0 && chance(badport_first_percent)) begin
            alloc.badport_first = 1'b1;
          end
        end
        b.allocs.push_back(alloc);
      end
      b.bip_bad = (kind == BURST_NORMAL) && chance(world.bip_bad_percent);
      if (kind == BURST_BAD_DELIMITER) begin
        b.delimiter_errors = world.threshold[lane] + rand_range(1, 6);
      end else if (chance(world.delimiter_error_percent)) begin
        b.delimiter_errors = chance(40) ? world.threshold[lane] : rand_range(1, world.threshold[lane]);
      end
      b.extra_words = rand_range(0, 2);
      b.bit_offset = rand_range(0, 31);
      if (kind == BURST_NORMAL && chance(gap_percent)) begin
        b.gap_count = rand_range(1, 4);
      end
      return b;
    endfunction

    // Place a burst on its lane's line, keeping the gaps that the specification asks for.
    // Two codeword ends are kept per lane: a new burst's first codeword ends at
    // least 56 HI words (180 ns) after the last one and 112 after the one before it. A
    // burst's short last codeword follows its full one closely, and the second bound
    // takes that back, so that every lane stays at one codeword per 160 core cycles on
    // average and within its four slots.
    int second_cw_end [4] = '{-100000, -100000, -100000, -100000};

    // A window at the other rate starts SWITCH_LEAD HI words after the frame time at which
    // the last word of the lane's previous window has arrived, the shortest lead that the
    // interface allows, and a refused one well inside that lead. The window after a refused
    // one keeps the same lead from the refused window's end, so that the two do not overlap.
    localparam int SWITCH_LEAD = 32;
    localparam int REFUSED_LEAD = 10;
    int window_end [4] = '{-100000, -100000, -100000, -100000};
    int refused_end [4] = '{-100000, -100000, -100000, -100000};

    function void place_burst(burst_c b, inout int cursor, inout int previous_end, inout int previous_cw_end,
                              inout int previous_rate);
      int start;
      int extent;
      int mult;
      int first_offset;
      int codewords;
      mult = b.multiplier();
      if (previous_cw_end <= -1000) begin
        second_cw_end[b.lane] = -100000;
      end
      if (previous_end <= -1000) begin
        window_end[b.lane] = -100000;
        refused_end[b.lane] = -100000;
      end
      start = cursor;
      if (b.kind == BURST_REFUSED) begin
        start = window_end[b.lane] + REFUSED_LEAD;
      end else begin
        if (b.rate != previous_rate && window_end[b.lane] > -100000) begin
          start = window_end[b.lane] + SWITCH_LEAD;
          if (refused_end[b.lane] + SWITCH_LEAD > start) begin
            start = refused_end[b.lane] + SWITCH_LEAD;
          end
        end
        first_offset = (b.planned_codeword_end(0) - b.lead_before) * mult;
        if (spacing_rule && previous_cw_end + 56 - first_offset > start) begin
          start = previous_cw_end + 56 - first_offset;
        end
        if (spacing_rule && second_cw_end[b.lane] + 112 - first_offset > start) begin
          start = second_cw_end[b.lane] + 112 - first_offset;
        end
      end
      b.start = start;
      extent = b.segment_words() - b.lead_before;
      if (b.kind == BURST_MISSING || b.kind == BURST_BAD_DELIMITER) begin
        if (extent < world.search_words[b.lane] + 8) begin
          extent = world.search_words[b.lane] + 8;
        end
      end
      // A refused or dropped burst has no window and puts nothing on the line
      if (b.kind == BURST_REFUSED || b.kind == BURST_DROPPED) begin
        if (b.kind == BURST_DROPPED) begin
          cursor = start + guard_words * mult;
        end else begin
          refused_end[b.lane] = start + extent * mult;
        end
        return;
      end
      previous_end = start + extent * mult;
      if (b.kind == BURST_MISSING || b.kind == BURST_BAD_DELIMITER) begin
        window_end[b.lane] = previous_end;
      end else begin
        window_end[b.lane] = start + (b.line_words() - b.lead_before) * mult;
      end
      if (b.kind != BURST_MISSING && b.kind != BURST_BAD_DELIMITER) begin
        codewords = b.codewords();
        if (codewords > 1) begin
          second_cw_end[b.lane] = start + (b.planned_codeword_end(codewords - 2) - b.lead_before) * mult;
        end else begin
          second_cw_end[b.lane] = previous_cw_end;
        end
        previous_cw_end = start + (b.planned_codeword_end(codewords - 1) - b.lead_before) * mult;
      end
      previous_rate = b.rate;
      cursor = previous_end + guard_words * mult;
    endfunction

    function burst_c clone_timing(burst_c model, int lane);
      burst_c b;
      b = new(lane, model.rate, model.start);
      b.kind = BURST_NORMAL;
      b.onu_index = pick_onu(lane);
      b.onu_id = world.onus[lane][b.onu_index].onu_id;
      b.fs_words = model.fs_words;
      foreach (model.allocs[i]) begin
        alloc_c alloc;
        alloc = new(model.allocs[i].words, model.allocs[i].dbru);
        b.allocs.push_back(alloc);
      end
      b.extra_words = model.extra_words;
      b.bit_offset = rand_range(0, 31);
      b.phase = model.phase;
      return b;
    endfunction

    function frame_plan_c plan_frame(int number);
      frame_plan_c plan;
      logic [3:0] switching;
      int end_word;
      bit aligned;
      plan = new(number);
      plan.rates[0] = lane_rate;
      switching = 4'h0;
      for (int lane = 0; lane < 4; lane++) begin
        if (traffic_lanes[lane] && (chance(switch_percent) || (number == forced_switch_frame && forced_switch[lane]))) begin
          switching[lane] = 1'b1;
        end
      end
      plan.phases = (switching != 0) ? 2 : 1;
      plan.rates[1] = lane_rate ^ switching;
      plan.rates[2] = plan.rates[1];
      aligned = (switching == 0) && (lane_rate == 4'hF) && chance(aligned_percent);
      end_word = 0;
      for (int lane = 0; lane < 4; lane++) begin
        int count;
        int switch_index;
        int cursor;
        int previous_end;
        int previous_cw_end;
        int previous_rate;
        if (!traffic_lanes[lane]) begin
          continue;
        end
        cursor = first_word + rand_range(0, 20);
        previous_end = -1000;
        previous_cw_end = -1000;
        previous_rate = lane_rate[lane];
        if (aligned && lane > 0) begin
          for (int i = 0; i < plan.bursts[0].size(); i++) begin
            plan.bursts[lane].push_back(clone_timing(plan.bursts[0][i], lane));
          end
          continue;
        end
        count = rand_range(bursts_min, bursts_max);
        if (switching[lane] && count < 2) begin
          count = 2;
        end
        switch_index = switching[lane] ? rand_range(1, count - 1) : count;
        for (int i = 0; i < count; i++) begin
          burst_c b;
          int phase;
          int rate;
          int codewords;
          bit early;
          phase = (i < switch_index) ? 0 : 1;
          rate = plan.rates[phase][lane];
          if (i == switch_index && chance(refuse_percent)) begin
            b = planned_burst(lane, rate, BURST_REFUSED, 1);
            b.phase = phase;
            place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
            plan.bursts[lane].push_back(b);
          end
          // The first burst after a switch starts with a full codeword, so that the spacing rule
          // leaves it at the shortest lead
          codewords = rand_range(codewords_min, codewords_max);
          if (i == switch_index && switching[lane] && codewords < 2) begin
            codewords = 2;
          end
          b = planned_burst(lane, rate, aligned ? BURST_NORMAL : pick_kind(), codewords);
          b.phase = phase;
          // The first window after a switch, and a share of the others, has its delimiter as
          // early as the counter's tolerance allows, so a counter not reloaded after the clock
          // stop, or a window that opens late, is seen. The share draws no random number
          // where it is zero, which keeps the other runs' traffic as it was.
          early = (i == switch_index);
          if (!early && earliest_percent > 0) begin
            early = chance(earliest_percent);
          end
          if (early) begin
            b.lead_after = rate ? 3 : 2;
            b.extra_words = 0;
          end
          place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
          plan.bursts[lane].push_back(b);
        end
        if (cursor > end_word) begin
          end_word = cursor;
        end
      end
      lane_rate = plan.rates[plan.phases - 1];
      plan.words = (end_word + 32 > frame_min_words) ? end_word + 32 : frame_min_words;
      return plan;
    endfunction

    function logic [63:0] grant_word(int lane, bit first, bit last, alloc_c alloc, int start, int onu_id);
      logic [63:0] word;
      word[63:62] = 2'(lane);
      word[61] = first;
      word[60] = last;
      word[59:46] = 14'(alloc.alloc_id);
      word[45:30] = first ? 16'(start) : 16'($urandom);
      word[29:14] = 16'(alloc.words);
      word[13:4] = first ? 10'(onu_id) : 10'($urandom);
      word[3] = alloc.dbru;
      word[2:0] = 3'b000;
      return word;
    endfunction

    task send_grants(frame_plan_c plan);
      int next [4];
      next = '{0, 0, 0, 0};
      for (int phase = 0; phase < plan.phases; phase++) begin
        logic [63:0] words[$];
        bit pending;
        phase_hook(plan, phase);
        if (plan.rates[phase] != rate_register) begin
          ring_write(REG_RATE, {12'h000, plan.rates[phase]});
          rate_register = plan.rates[phase];
        end
        pending = 1'b1;
        while (pending) begin
          int lane;
          pending = 1'b0;
          lane = rand_range(0, 3);
          for (int step = 0; step < 4; step++) begin
            int candidate;
            candidate = (lane + step) % 4;
            if (next[candidate] < plan.bursts[candidate].size() && plan.bursts[candidate][next[candidate]].phase == phase) begin
              burst_c b;
              b = plan.bursts[candidate][next[candidate]];
              next[candidate]++;
              if (b.raw_grants.size() > 0) begin
                foreach (b.raw_grants[i]) begin
                  words.push_back(b.raw_grants[i]);
                end
              end else begin
                foreach (b.allocs[i]) begin
                  words.push_back(grant_word(candidate, i == 0, i == b.allocs.size() - 1, b.allocs[i], b.start, b.onu_id));
                  b.sent_grants.push_back(words[words.size() - 1]);
                end
              end
              // The block drops the grants of a disabled lane, and the burst is lost
              if (!control_register[candidate]) begin
                b.kind = BURST_DROPPED;
              end
              if (b.kind == BURST_DROPPED) begin
                world.count(candidate, C_GRANTS_DROPPED, b.raw_grants.size() > 0 ? b.raw_grants.size() : b.allocs.size());
              end
              pending = 1'b1;
              break;
            end
          end
          for (int candidate = 0; candidate < 4; candidate++) begin
            if (next[candidate] < plan.bursts[candidate].size() && plan.bursts[candidate][next[candidate]].phase == phase) begin
              pending = 1'b1;
            end
          end
        end
        dba_send(words);
      end
    endtask

    task start_frame(frame_plan_c plan);
      real sof_time;
      dba_sof_pulse(sof_time);
      plan.sof_time = sof_time;
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < plan.bursts[lane].size(); i++) begin
          burst_c b;
          b = plan.bursts[lane][i];
          b.seg_target = sof_time + core_period + (b.start - b.lead_before * b.multiplier()) * HI_NS;
          phy_queue[lane].push_back(b);
        end
      end
      frame_end_time = sof_time + plan.words * HI_NS;
    endtask

    task wait_until(real moment);
      if ($realtime < moment) begin
        #(moment - $realtime);
      end
    endtask

    // Scenario hooks
    frame_plan_c current_plan;
    frame_plan_c next_plan;

    task run_frames(int count);
      int number;
      current_plan = make_plan(1);
      before_grants(current_plan);
      send_grants(current_plan);
      number = 1;
      while (number <= count) begin
        wait_until(frame_end_time);
        start_frame(current_plan);
        frame_started(number);
        next_plan = null;
        if (number < count) begin
          next_plan = make_plan(number + 1);
          before_grants(next_plan);
          send_grants(next_plan);
        end
        frame_hook(number);
        if (restart_pending) begin
          restart_pending = 1'b0;
          if (number < count) begin
            next_plan = make_plan(number + 1);
            before_grants(next_plan);
            send_grants(next_plan);
          end
        end
        current_plan = next_plan;
        number++;
      end
      wait_until(frame_end_time);
    endtask

    // Resets
    task pulse_reset(bit core, bit ring, logic [3:0] lanes, real length);
      if (core) begin
        pin_core_rst_n = 1'b0;
        -> pins;
      end
      if (ring) begin
        pin_ring_rst_n = 1'b0;
        -> pins;
      end
      pin_lane_rst_n = pin_lane_rst_n & ~lanes;
      -> pins;
      #(length);
      if (core) begin
        pin_core_rst_n = 1'b1;
        -> pins;
        core_release_cycle = core_cycle;
      end
      if (ring) begin
        pin_ring_rst_n = 1'b1;
        -> pins;
      end
      pin_lane_rst_n = pin_lane_rst_n | lanes;
      -> pins;
    endtask

    // Registers after a core reset, or at the start
    task configure_registers(bit after_reset);
      for (int lane = 0; lane < 4; lane++) begin
        if (world.delimiter[lane] != 64'hB2C5_0FA1_4C7D_93E6) begin
          for (int part = 0; part < 4; part++) begin
            ring_write(lane_register(lane, part), world.delimiter[lane][16 * part +: 16]);
          end
        end
        if (world.threshold[lane] != 8) begin
          ring_write(lane_register(lane, 4), 16'(world.threshold[lane]));
        end
        if (world.search_words[lane] != 32) begin
          ring_write(lane_register(lane, 5), 16'(world.search_words[lane]));
        end
      end
      rate_register = 4'hF;
      lane_rate = 4'hF;
      control_register = control_wanted;
      ring_write(REG_CONTROL, {12'h000, control_wanted});
    endtask

    // A grant presented in the first core cycle after a release. It is accepted when
    // dba_ready rises and, with the lane not ready or disabled, dropped and counted. A disabled
    // lane that is already ready loses the burst, and whether lane_ready rises first is not
    // specified, so the lost counts may include it. Its ONU sends nothing, and its start word
    // comes before every burst that the lane is granted next.
    localparam int SILENT_ONU = 1023;

    task first_cycle_grant(int lane, bit must_accept_at_once);
      alloc_c alloc;
      logic [63:0] word;
      alloc = new(10, 1'b0);
      word = grant_word(lane, 1'b1, 1'b1, alloc, 0, SILENT_ONU);
      @(negedge bus.core_clk);
      pin_dba_valid = 1'b1;
      pin_dba_data = word;
      -> pins;
      if (must_accept_at_once && core_cycle > sof_cycle + 1030 && bus.dba_ready !== 1'b1) begin
        bench_fail($sformatf("dba_ready low in the first cycle after the lane %0d reset", lane));
      end
      while (bus.dba_ready !== 1'b1) begin
        @(negedge bus.core_clk);
      end
      @(negedge bus.core_clk);
      pin_dba_valid = 1'b0;
      -> pins;
      world.count(lane, C_GRANTS_DROPPED, 1);
      world.expected_max[lane][C_BURSTS_LOST] += 1;
      world.expected_max[lane][C_LOSS_COUNT] += 1;
    endtask

    // Open SDUs of a lane, in the model
    function int open_contexts(int lane);
      int count;
      count = 0;
      foreach (world.ports[port]) begin
        if (port < 1024 && world.ports[port].lane == lane && world.ctx_state[port] == CTX_OPEN) begin
          count++;
        end
      end
      return count;
    endfunction

    // Sources: ONUs and Port-IDs of each lane, disjoint across lanes
    int port_pool[$];
    int regular_onus [4] = '{0, 0, 0, 0};

    function int take_port(int bank);
      for (int i = 0; i < port_pool.size(); i++) begin
        if (bank < 0 || port_pool[i] % 4 == bank) begin
          int port;
          port = port_pool[i];
          port_pool.delete(i);
          return port;
        end
      end
      bench_fail("bench: out of Port-IDs");
      return 0;
    endfunction

    int onu_ids[$];

    task make_sources(int onus_per_lane, int ports_min, int ports_max, int bank);
      for (int id = 0; id < 1023; id++) begin
        onu_ids.push_back(id);
      end
      onu_ids.shuffle();
      if (port_pool.size() == 0) begin
        for (int port = 0; port < UNUSED_PORT_BASE; port++) begin
          port_pool.push_back(port);
        end
        port_pool.shuffle();
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int onu = 0; onu < onus_per_lane; onu++) begin
          int ports[$];
          int count;
          count = rand_range(ports_min, ports_max);
          for (int i = 0; i < count; i++) begin
            ports.push_back(take_port(bank));
          end
          world.add_onu(lane, onu_ids.pop_front(), ports);
        end
        regular_onus[lane] = onus_per_lane;
      end
    endtask

    // An ONU kept for directed bursts, so that no SDU of its own is open when one starts
    function int directed_onu(int lane, int port);
      int ports[$];
      ports.push_back(port);
      world.add_onu(lane, onu_ids.pop_front(), ports);
      return world.onus[lane].size() - 1;
    endfunction

    // Per-test settings
    task setup_test();
      watchdog_ns = 100000.0;
      case (test_name)
        "sustained": begin
          world.size_weight = '{10, 20, 35, 25, 10};
          world.cw_weight = '{10, 55, 35, 0};
          world.pli0_percent = 1;
          world.badport_percent = 1;
          world.midle_percent = 1;
          world.idle_percent = 1;
          frames_to_run = 4;
          bursts_min = 3;
          bursts_max = 4;
          codewords_min = 4;
          codewords_max = 7;
          allocations_max = 4;
          frame_min_words = 1200;
          make_sources(3, 2, 4, -1);
        end
        "lo": begin
          world.cw_weight = '{25, 40, 20, 15};
          world.threshold = '{3, 3, 3, 3};
          frames_to_run = 3;
          bursts_min = 2;
          bursts_max = 3;
          codewords_min = 1;
          codewords_max = 2;
          gap_percent = 30;
          forced_switch = 4'hF;
          forced_switch_frame = 1;
          sweep_frames = 2;
          sweep_thresholds = '{2, 1, 3, 0};
          sweep_rates = 4'h0;
          make_sources(2, 2, 3, -1);
        end
        "rate": begin
          world.cw_weight = '{30, 50, 15, 5};
          world.threshold = '{3, 3, 3, 3};
          frames_to_run = 6;
          bursts_min = 3;
          bursts_max = 4;
          codewords_min = 1;
          codewords_max = 2;
          switch_percent = 100;
          refuse_percent = 30;
          earliest_percent = 100;
          frame_min_words = 1000;
          make_sources(2, 2, 3, -1);
        end
        "errors": begin
          world.cw_weight = '{35, 30, 20, 15};
          world.threshold = '{8, 8, 3, 3};
          world.size_weight = '{30, 30, 25, 10, 5};
          frames_to_run = 4;
          bursts_min = 2;
          bursts_max = 3;
          codewords_min = 1;
          codewords_max = 4;
          aligned_percent = 100;
          forced_switch = 4'b1100;
          forced_switch_frame = 3;
          sweep_frames = 8;
          sweep_thresholds = '{14, 6, 11, 2};
          make_sources(2, 2, 3, -1);
          for (int lane = 0; lane < 2; lane++) begin
            void'(directed_onu(lane, take_port(-1)));
          end
        end
        "loss": begin
          world.cw_weight = '{40, 35, 15, 10};
          world.pli0_percent = 5;
          world.badport_percent = 5;
          world.midle_percent = 3;
          world.hec_fail_percent = 8;
          world.overrun_percent = 5;
          world.bip_bad_percent = 8;
          world.delimiter_error_percent = 30;
          world.threshold[2] = 3;
          world.delimiter[1] = 64'h5A0F_3C96_E1D2_7B48;
          kind_percent = '{0, 7, 7, 5, 5, 0, 0};
          gap_percent = 20;
          badport_first_percent = 30;
          frames_to_run = 5;
          bursts_min = 3;
          bursts_max = 4;
          codewords_min = 1;
          codewords_max = 3;
          forced_switch = 4'b0100;
          forced_switch_frame = 1;
          control_wanted = 4'b0111;
          zero_alloc_percent = 10;
          sweep_frames = 1;
          sweep_thresholds = '{7, 4, 3, 12};
          sweep_search = '{32, 32, 0, 32};
          make_sources(2, 2, 3, -1);
        end
        "stress": begin
          frames_to_run = STRESS_ROUND_FRAMES + STRESS_SLOT_FRAMES;
          spacing_rule = 1'b0;
          guard_words = 12;
          make_sources(1, 1, 1, -1);
        end
        "crossbar": begin
          world.size_weight = '{55, 40, 5, 0, 0};
          world.cw_weight = '{40, 40, 20, 0};
          world.pli0_percent = 0;
          world.badport_percent = 0;
          world.midle_percent = 0;
          world.idle_percent = 0;
          frames_to_run = 3;
          bursts_min = 3;
          bursts_max = 4;
          codewords_min = 1;
          codewords_max = 3;
          aligned_percent = 100;
          sweep_frames = 4;
          sweep_thresholds = '{5, 13, 9, 1};
          scan_freeze_runs = 1'b1;
          make_sources(1, 1, 2, 1);
        end
        "reset_lane": begin
          world.size_weight = '{5, 15, 40, 30, 10};
          frames_to_run = 6;
          bursts_min = 3;
          bursts_max = 4;
          codewords_min = 1;
          codewords_max = 3;
          guard_words = 130;
          make_sources(2, 2, 3, -1);
        end
        "reset_sweep": begin
          world.size_weight = '{5, 15, 40, 30, 10};
          frames_to_run = 7;
          bursts_min = 3;
          bursts_max = 4;
          codewords_min = 1;
          codewords_max = 3;
          guard_words = 130;
          make_sources(2, 2, 3, -1);
        end
        "reset_core", "reset_all": begin
          world.size_weight = '{5, 15, 40, 30, 10};
          frames_to_run = 5;
          bursts_min = 3;
          bursts_max = 4;
          codewords_min = 1;
          codewords_max = 3;
          make_sources(2, 2, 3, -1);
        end
        "reset_ring": begin
          frames_to_run = 4;
          bursts_min = 3;
          bursts_max = 4;
          codewords_min = 1;
          codewords_max = 3;
          make_sources(2, 2, 3, -1);
        end
        "drop_alloc", "drop_disabled", "silent_onu", "pli0_port": begin
          directed = 1'b1;
          world.cw_weight = '{50, 50, 0, 0};
          frames_to_run = (test_name == "pli0_port") ? 1 : 2;
          case (test_name)
            "drop_alloc": directed_lane = 1;
            "silent_onu": directed_lane = 2;
            "drop_disabled": directed_lane = 3;
            default: directed_lane = 0;
          endcase
          make_sources(1, 1, 2, -1);
          for (int k = 0; k < 2; k++) begin
            directed_onus[k] = directed_onu(directed_lane, take_port(-1));
          end
        end
        "long_burst": begin
          directed = 1'b1;
          world.cw_weight = '{40, 50, 10, 0};
          world.pli0_percent = 0;
          frames_to_run = 3;
          directed_lane = 0;
          make_sources(2, 2, 3, -1);
        end
        "late_lo_burst": begin
          directed = 1'b1;
          world.cw_weight = '{40, 50, 10, 0};
          world.pli0_percent = 0;
          world.threshold[0] = 3;
          world.search_words[0] = 255;
          frames_to_run = 3;
          directed_lane = 0;
          watchdog_ns = 200000.0;
          make_sources(2, 2, 3, -1);
          for (int k = 0; k < 4; k++) begin
            directed_onus[k] = directed_onu(3, take_port((k == 2) ? 2 : -1));
          end
        end
        "switch_lead": begin
          directed = 1'b1;
          world.cw_weight = '{30, 60, 10, 0};
          world.pli0_percent = 0;
          world.threshold = '{3, 3, 3, 3};
          frames_to_run = 2;
          make_sources(2, 2, 3, -1);
        end
        "cases": begin
          world.badport_percent = 0;
          world.pli0_percent = 0;
          watchdog_ns = 150000.0;
          make_sources(1, 1, 1, -1);
        end

        // Many losses between two fragments of one SDU
        "loss_epoch": begin
          directed = 1'b1;
          world.cw_weight = '{50, 50, 0, 0};
          frames_to_run = 2;
          directed_lane = 1;
          make_sources(1, 1, 2, -1);
          for (int k = 0; k < 2; k++) begin
            directed_onus[k] = directed_onu(directed_lane, take_port(-1));
          end
        end

        // Losses of other ONUs between the fragments of an SDU, on lane 2 alone. The directed
        // ONUs are A, B, C and X, and A owns a Port-ID for each part of the run.
        "loss_others": begin
          directed = 1'b1;
          world.cw_weight = '{50, 50, 0, 0};
          directed_lane = 2;
          if (!$value$plusargs("pairs=%d", loss_pairs[0])) begin
            loss_pairs[0] = 8;
          end
          if (!$value$plusargs("long_pairs=%d", loss_pairs[1])) begin
            loss_pairs[1] = 12;
          end
          if (!$value$plusargs("windows=%d", loss_windows)) begin
            loss_windows = 8;
          end
          make_sources(1, 1, 1, -1);
          for (int k = 0; k < 4; k++) begin
            directed_onus[k] = directed_onu(directed_lane, take_port(-1));
          end
          for (int k = 0; k < 2; k++) begin
            world.onus[directed_lane][directed_onus[0]].ports.push_back(take_port(-1));
          end
          other_losses_line();
          frames_to_run = (line_bursts.size() + LINE_BURSTS - 1) / LINE_BURSTS;
          watchdog_ns = 50000.0 + frames_to_run * LINE_FRAME_WORDS * HI_NS;
        end

        // Failed XGEM headers in quick succession on lane 0, beside full traffic on the others
        "hec_storm": begin
          directed = 1'b1;
          world.cw_weight = '{40, 50, 10, 0};
          frames_to_run = 2;
          directed_lane = 0;
          storm_alone = $test$plusargs("storm_alone");
          watchdog_ns = 50000.0 + frames_to_run * STORM_FRAME_WORDS * HI_NS;
          make_sources(2, 2, 3, -1);
          directed_onus[0] = directed_onu(0, take_port(-1));
        end

        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $finish;
        end
      endcase
    endtask

    task startup();
      pulse_reset_initial();
      begin
        bit answered;
        ring_frame_c response;
        logic [15:0] value;
        // The reset runs make their ring access in the first ring cycle after the release,
        // the others a few cycles later, so that a fault there is told by the reset runs alone
        fork
          first_cycle_grant(0, 1'b0);
          begin
            if (test_name.substr(0, 4) != "reset") begin
              repeat (ring_settle_cycles) @(negedge bus.ring_clk);
            end
            ring_lock.get(1);
            ring_request(1'b1, REG_SCRATCH, 16'h5A5A, 100, answered, response);
            ring_lock.put(1);
          end
        join
        wait_status(5'h1F, 40);
        for (int lane = 0; lane < 4; lane++) begin
          world.expected_max[lane][C_LOSS_COUNT] += 1;
        end
        ring_read(REG_SCRATCH, value);
        if (answered && response.word[0] === 16'hC080) begin
          answered = 1'b0;
        end
        if (answered ? value !== 16'h5A5A : (value !== 16'h0000 && value !== 16'h5A5A)) begin
          bench_fail($sformatf("SCRATCH is %04h after a write in the first ring cycle (%s)", value,
                               choose(answered, "answered", "not answered")));
        end
      end
      configure_registers(1'b0);
    endtask

    task pulse_reset_initial();
      pin_core_rst_n = 1'b0;
      pin_ring_rst_n = 1'b0;
      pin_lane_rst_n = 4'b0;
      -> pins;
      #(RESET_NS);
      pin_core_rst_n = 1'b1;
      pin_ring_rst_n = 1'b1;
      pin_lane_rst_n = 4'hF;
      -> pins;
      core_release_cycle = core_cycle;
    endtask

    task run_test();
      case (test_name)
        "stress": begin
          startup();
          run_frames(frames_to_run);
        end
        "reset_ring": begin
          startup();
          ring_protocol_checks();
          fork
            run_frames(frames_to_run);
            ring_reset_checks();
          join
        end
        "cases": begin
          known_answer_checks();
          startup();
          replay_cases();
        end
        "loss": begin
          startup();
          run_frames(frames_to_run);
          owner_thresholds = world.threshold;
          owner_search = world.search_words;
          delimiter_sweep();
          owner_marks();
        end
        "reset_core": begin
          startup();
          run_frames(frames_to_run);
          empty_burst_checks();
          queue_depth_checks();
        end
        default: begin
          startup();
          run_frames(frames_to_run);
          if (sweep_frames > 0) begin
            delimiter_sweep();
          end
        end
      endcase
    endtask

    function frame_plan_c make_plan(int number);
      if (sweep_active) begin
        return plan_sweep(number);
      end
      if (owner_active) begin
        return plan_owner(number);
      end
      if (test_name == "stress") begin
        return (number > STRESS_ROUND_FRAMES) ? plan_slot_stress(number) : plan_stress(number);
      end
      if (directed) begin
        return plan_directed(number);
      end
      return plan_frame(number);
    endfunction

    // Per-frame actions
    task frame_started(int number);
      if (sweep_active || owner_active) begin
        return;
      end
      case (test_name)
        "sustained": begin
          if (number == 2) begin
            count_from = current_plan.sof_time;
            count_to = 1.0e12;
          end
          if (number == frames_to_run) begin
            real last_end;
            last_end = 0.0;
            for (int lane = 0; lane < 4; lane++) begin
              for (int i = 0; i < current_plan.bursts[lane].size(); i++) begin
                burst_c b;
                real finish;
                b = current_plan.bursts[lane][i];
                finish = b.seg_target + b.segment_words() * HI_NS;
                if (finish > last_end) begin
                  last_end = finish;
                end
              end
            end
            count_to = count_from + $floor((last_end - count_from) / HI_NS) * HI_NS;
          end
        end
        default: begin
        end
      endcase
    endtask

    // Before the grants of a frame go out
    task before_grants(frame_plan_c plan);
      if (sweep_active || owner_active) begin
        return;
      end
      if (test_name == "errors" && plan.number == 2) begin
        directed_errors(plan);
      end
      if (test_name == "loss" && plan.number == 2) begin
        control_wanted = 4'hF;
        control_register = 4'hF;
        ring_write(REG_CONTROL, 16'h000F);
      end
    endtask

    task frame_hook(int number);
      if (sweep_active || owner_active) begin
        return;
      end
      case (test_name)
        "reset_lane": begin
          if (number >= 1 && number <= 4) begin
            lane_reset_in_traffic(number - 1, number % 2 == 1);
          end
        end
        "reset_core": begin
          if (number == 2 || number == 4) begin
            core_reset_in_traffic(number == 4);
          end
        end
        "reset_sweep": begin
          if (number <= SWEEP_RESET_FRAMES) begin
            lane_reset_sweep(number);
          end
        end
        "reset_all": begin
          if (number == 2) begin
            core_reset_in_traffic(1'b1);
          end
        end
        default: begin
        end
      endcase
    endtask

    // Lay the lane's bursts out again after one was changed
    task replace_lane(frame_plan_c plan, int lane);
      int cursor;
      int previous_end;
      int previous_cw_end;
      int previous_rate;
      int end_word;
      cursor = first_word;
      previous_end = -1000;
      previous_cw_end = -1000;
      previous_rate = plan.rates[0][lane];
      for (int i = 0; i < plan.bursts[lane].size(); i++) begin
        place_burst(plan.bursts[lane][i], cursor, previous_end, previous_cw_end, previous_rate);
      end
      if (cursor + 32 > plan.words) begin
        plan.words = cursor + 32;
      end
    endtask

    task directed_errors(frame_plan_c plan);
      burst_c b;
      int onu;

      // An uncorrectable codeword in the middle of a long SDU whose EOP codeword is clean
      if (plan.bursts[0].size() > 0 && plan.bursts[0][0].rate == 1) begin
        b = planned_burst(0, 1, BURST_NORMAL, 5);
        onu = world.onus[0].size() - 1;
        b.onu_index = onu;
        b.onu_id = world.onus[0][onu].onu_id;
        b.size_mode = 5;
        b.cw_force = '{CW_CLEAN, CW_CLEAN, CW_BEYOND, CW_CLEAN, CW_CLEAN};
        b.bip_bad = 1'b0;
        b.gap_count = 0;
        while (b.allocs.size() > 1) begin
          b.allocs[0].words += b.allocs[b.allocs.size() - 1].words;
          void'(b.allocs.pop_back());
        end
        b.allocs[0].dbru = 1'b0;
        b.allocs[0].hec_fail = 1'b0;
        b.allocs[0].overrun = 1'b0;
        b.allocs[0].badport_first = 1'b0;
        b.phase = plan.bursts[0][0].phase;
        plan.bursts[0][0] = b;
        replace_lane(plan, 0);
        directed_long = b;
      end

      // A codeword of many short SDUs with t errors, then a clean one
      if (plan.bursts[1].size() > 0 && plan.bursts[1][0].rate == 1) begin
        b = planned_burst(1, 1, BURST_NORMAL, 2);
        onu = world.onus[1].size() - 1;
        b.onu_index = onu;
        b.onu_id = world.onus[1][onu].onu_id;
        b.size_mode = 0;
        b.cw_force = '{CW_FULL_T, CW_CLEAN};
        b.phase = plan.bursts[1][0].phase;
        plan.bursts[1][0] = b;
        replace_lane(plan, 1);
        directed_short = b;
      end
    endtask

    burst_c directed_long = null;
    burst_c directed_short = null;

    // Directed runs: one lane's bursts laid out by hand, each burst from one ONU, with the
    // fragments of chosen SDUs placed in chosen allocations
    localparam int LONG_LEAD = 100;
    bit directed = 1'b0;
    int directed_lane = 0;
    int directed_onus [4];
    sdu_c directed_sdus [4];

    function frame_plan_c directed_plan(int number, int words);
      frame_plan_c plan;
      plan = new(number);
      plan.phases = 1;
      for (int phase = 0; phase < 3; phase++) begin
        plan.rates[phase] = 4'hF;
      end
      plan.words = words;
      return plan;
    endfunction

    function sdu_c directed_sdu(int lane, int port, int length);
      sdu_c sdu;
      port_record_c record;
      sdu = new(world.next_sdu_id, port, lane, world.epoch, length);
      world.next_sdu_id++;
      world.sdus_created++;
      record = world.port_record(port);
      record.lane = lane;
      record.sdus.push_back(sdu);
      return sdu;
    endfunction

    // A burst of allocations of the given sizes. Allocations without preset frames are
    // filled from the ONU's own SDUs.
    function burst_c directed_burst(int lane, int rate, int onu_index, int sizes[$]);
      burst_c b;
      b = new(lane, rate, 0);
      b.onu_index = onu_index;
      b.onu_id = world.onus[lane][onu_index].onu_id;
      b.fs_words = 2;
      foreach (sizes[i]) begin
        alloc_c alloc;
        alloc = new(sizes[i], 1'b0);
        b.allocs.push_back(alloc);
        b.fs_words += sizes[i];
      end
      if (b.fs_words % 2 != 0) begin
        b.allocs[b.allocs.size() - 1].words++;
        b.fs_words++;
      end
      b.extra_words = 0;
      b.bit_offset = rand_range(0, 31);
      return b;
    endfunction

    // A burst of one allocation that carries one fragment of an SDU
    function burst_c fragment_burst(int lane, int onu_index, int words, sdu_c sdu, int length, bit last);
      burst_c b;
      int sizes[$];
      sizes.push_back(words);
      b = directed_burst(lane, 1, onu_index, sizes);
      b.allocs[0].preset.push_back(preset_frame(sdu, length, last));
      return b;
    endfunction

    // Lay a lane's bursts out from a start word, and make the frame long enough for them
    function void lay_out(frame_plan_c plan, int lane, int first);
      int cursor;
      int previous_end;
      int previous_cw_end;
      int previous_rate;
      cursor = first;
      previous_end = -1000;
      previous_cw_end = -1000;
      previous_rate = plan.rates[0][lane];
      foreach (plan.bursts[lane][i]) begin
        place_burst(plan.bursts[lane][i], cursor, previous_end, previous_cw_end, previous_rate);
      end
      if (cursor + 32 > plan.words) begin
        plan.words = cursor + 32;
      end
    endfunction

    function frame_plan_c plan_directed(int number);
      frame_plan_c plan;
      int lane;
      lane = directed_lane;
      plan = directed_plan(number, 700);
      case (test_name)

        // Allocations 1 to 120 of a frame in idle bursts, 121 to 128 open an SDU, and the
        // 129th, which the block drops, carries its middle fragment
        "drop_alloc": begin
          if (number == 1) begin
            sdu_c sdu;
            burst_c b;
            int sizes[$];
            sdu = directed_sdu(lane, world.onus[lane][directed_onus[0]].ports[0], 3000);
            directed_sdus[0] = sdu;
            for (int k = 0; k < 8; k++) begin
              sizes = '{};
              for (int i = 0; i < 15; i++) begin
                sizes.push_back(2);
              end
              b = directed_burst(lane, 1, directed_onus[0], sizes);
              foreach (b.allocs[i]) begin
                b.allocs[i].preset.push_back(world.idle_frame(8));
              end
              plan.bursts[lane].push_back(b);
            end
            sizes = '{};
            for (int i = 0; i < 8; i++) begin
              sizes.push_back(20);
            end
            b = directed_burst(lane, 1, directed_onus[0], sizes);
            foreach (b.allocs[i]) begin
              b.allocs[i].preset.push_back(preset_frame(sdu, 72, 1'b0));
            end
            plan.bursts[lane].push_back(b);
            b = fragment_burst(lane, directed_onus[0], 100, sdu, 392, 1'b0);
            b.kind = BURST_DROPPED;
            plan.bursts[lane].push_back(b);
          end else begin
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[0], 900, directed_sdus[0], 2032, 1'b1));
          end
          lay_out(plan, lane, first_word);
        end

        // The middle fragment's burst is granted while the lane is disabled
        "drop_disabled": begin
          if (number == 1) begin
            sdu_c sdu;
            sdu = directed_sdu(lane, world.onus[lane][directed_onus[0]].ports[0], 2500);
            directed_sdus[0] = sdu;
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[0], 200, sdu, 792, 1'b0));
          end else begin
            burst_c b;
            plan.phases = 2;
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[0], 200, directed_sdus[0], 792, 1'b0));
            b = fragment_burst(lane, directed_onus[0], 240, directed_sdus[0], 916, 1'b1);
            b.phase = 1;
            plan.bursts[lane].push_back(b);
          end
          lay_out(plan, lane, first_word);
        end

        // A long burst that runs far into the next frame, while the grants of the frame after
        // that, which reuse its table half, are sent early in that frame
        "long_burst": begin
          case (number)
            1: begin
              int sizes[$];
              for (int k = 0; k < 3; k++) begin
                sizes = '{};
                for (int i = 0; i < 10; i++) begin
                  sizes.push_back(6);
                end
                plan.bursts[lane].push_back(directed_burst(lane, 1, pick_onu(lane), sizes));
              end
              sizes = '{};
              for (int i = 0; i < 10; i++) begin
                sizes.push_back(rand_range(250, 320));
              end
              directed_long_burst = directed_burst(lane, 1, pick_onu(lane), sizes);
              plan.bursts[lane].push_back(directed_long_burst);
              lay_out(plan, lane, first_word);
              plan.words = directed_long_burst.start + 300;
            end
            2: begin
              int overlap;
              overlap = directed_long_burst.start + directed_long_burst.line_words() - directed_long_burst.lead_before -
                        current_plan.words;
              $display("note: the long burst ends %0d HI words into frame 2", overlap);
              if (overlap < 1000) begin
                bench_fail("bench: the long burst ends too early in frame 2 to meet the next grants");
              end
              plan.words = overlap + 200;
            end
            default: begin
              for (int k = 0; k < 6; k++) begin
                int sizes[$];
                for (int i = 0; i < 8; i++) begin
                  sizes.push_back(rand_range(3, 7));
                end
                plan.bursts[lane].push_back(directed_burst(lane, 1, pick_onu(lane), sizes));
              end
              lay_out(plan, lane, first_word);
            end
          endcase
          for (int other = 0; other < 4; other++) begin
            if (other != lane) begin
              plan.bursts[other].push_back(planned_burst(other, 1, BURST_NORMAL, rand_range(1, 3)));
              lay_out(plan, other, (number == 1) ? directed_long_burst.start : first_word);
            end
          end
        end

        // Lane 0 at LO with a search of 255 words. Frame 1 ends with a burst whose window opens
        // 20 HI words before frame 2 and finds its delimiter after a preamble of 247 LO words,
        // about 3,100 core cycles into frame 2. Frame 3's grants reuse that burst's table half
        // and go out as soon as dba_ready rises in frame 2, 128 allocations in 16 bursts.
        "late_lo_burst": begin
          plan.words = LATE_FRAME_WORDS;
          for (int phase = 0; phase < 3; phase++) begin
            plan.rates[phase] = 4'hE;
          end
          case (number)
            1: begin
              int sizes[$];
              int cursor;
              int previous_end;
              int previous_cw_end;
              int previous_rate;
              for (int k = 0; k < 4; k++) begin
                sizes = '{};
                for (int i = 0; i < 4; i++) begin
                  sizes.push_back(rand_range(6, 20));
                end
                plan.bursts[lane].push_back(directed_burst(lane, 0, pick_onu(lane), sizes));
              end
              lay_out(plan, lane, LATE_FIRST_WORD);
              sizes = '{};
              for (int i = 0; i < 6; i++) begin
                sizes.push_back(rand_range(10, 29));
              end
              directed_late_burst = directed_burst(lane, 0, pick_onu(lane), sizes);
              directed_late_burst.lead_after = LATE_PREAMBLE_WORDS;
              directed_late_burst.extra_words = 0;
              directed_late_burst.bit_offset = 0;
              cursor = LATE_START_WORD;
              previous_end = -1000;
              previous_cw_end = -1000;
              previous_rate = 0;
              place_burst(directed_late_burst, cursor, previous_end, previous_cw_end, previous_rate);
              plan.bursts[lane].push_back(directed_late_burst);
              plan.words = LATE_FRAME_WORDS;
              if (directed_late_burst.start != LATE_START_WORD) begin
                bench_fail($sformatf("bench: the late burst starts at word %0d", directed_late_burst.start));
              end
              lane_three_bursts(plan);
            end
            2: begin
              $display("note: the late burst's delimiter ends about %0d core cycles into frame 2",
                       int'(((LATE_START_WORD - LATE_FRAME_WORDS) * HI_NS +
                             (LATE_PREAMBLE_WORDS + 1) * directed_late_burst.multiplier() * HI_NS) / core_period));
            end
            default: begin
              for (int k = 0; k < 16; k++) begin
                int sizes[$];
                for (int i = 0; i < 8; i++) begin
                  sizes.push_back(rand_range(3, 8));
                end
                plan.bursts[lane].push_back(directed_burst(lane, 0, pick_onu(lane), sizes));
              end
              lay_out(plan, lane, LATE_FIRST_WORD);
            end
          endcase
        end

        // ONU A opens an SDU, ONU B's window finds no delimiter, and A ends its SDU in the next
        // frame. B's own SDU spans its lost burst.
        "silent_onu": begin
          if (number == 1) begin
            burst_c b;
            int sizes[$];
            directed_sdus[0] = directed_sdu(lane, world.onus[lane][directed_onus[0]].ports[0], 2500);
            directed_sdus[1] = directed_sdu(lane, world.onus[lane][directed_onus[1]].ports[0], 1000);
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[1], 100, directed_sdus[1], 392, 1'b0));
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[0], 200, directed_sdus[0], 792, 1'b0));
            sizes.push_back(60);
            b = directed_burst(lane, 1, directed_onus[1], sizes);
            b.allocs[0].preset.push_back(world.idle_frame(240));
            b.kind = BURST_MISSING;
            plan.bursts[lane].push_back(b);
          end else begin
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[0], 800, directed_sdus[0], 1708, 1'b1));
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[1], 200, directed_sdus[1], 608, 1'b1));
          end
          lay_out(plan, lane, first_word);
        end

        // PLI 0 frames with Port-IDs over 1023 beside one that is counted
        "pli0_port": begin
          burst_c b;
          xgem_c frame;
          int sizes[$];
          int ports [2];
          ports = '{2000, 1100};
          sizes.push_back(60);
          b = directed_burst(lane, 1, directed_onus[0], sizes);
          for (int k = 0; k < 2; k++) begin
            sdu_c sdu;
            frame = new(FRAME_PLI0);
            frame.port = ports[k];
            frame.pli = 0;
            frame.lf = (k == 0);
            b.allocs[0].preset.push_back(frame);
            sdu = directed_sdu(lane, world.onus[lane][directed_onus[0]].ports[0], 100 - 48 * k);
            b.allocs[0].preset.push_back(preset_frame(sdu, sdu.data.size(), 1'b1));
          end
          frame = new(FRAME_BADPORT);
          frame.port = 1500;
          frame.pli = 8;
          frame.payload_len = 8;
          b.allocs[0].preset.push_back(frame);
          plan.bursts[lane].push_back(b);
          lay_out(plan, lane, first_word);
        end

        // HI, LO and HI again on every lane, each switch at the shortest lead. In the first
        // frame lanes 2 and 3 go to LO at a lead of LONG_LEAD words, so that their way back to
        // HI at the shortest lead is tried even where a switch to LO at that lead fails.
        "switch_lead": begin
          plan.phases = 3;
          plan.rates = '{4'hF, 4'h0, 4'hF};
          for (int each = 0; each < 4; each++) begin
            int delay;
            for (int phase = 0; phase < 3; phase++) begin
              burst_c b;
              b = planned_burst(each, plan.rates[phase][each], BURST_NORMAL, 2);
              b.phase = phase;
              if (phase > 0) begin
                b.lead_after = plan.rates[phase][each] ? 3 : 2;
                b.extra_words = 0;
              end
              plan.bursts[each].push_back(b);
            end
            lay_out(plan, each, first_word + rand_range(0, 20));
            delay = (number == 1 && each >= 2) ? LONG_LEAD - SWITCH_LEAD : 0;
            for (int i = 1; i < 3; i++) begin
              plan.bursts[each][i].start += delay;
            end
            if (plan.bursts[each][2].start + 400 > plan.words) begin
              plan.words = plan.bursts[each][2].start + 400;
            end
            for (int i = 1; i < 3; i++) begin
              burst_c earlier;
              burst_c later;
              int lead;
              earlier = plan.bursts[each][i - 1];
              later = plan.bursts[each][i];
              lead = later.start - earlier.start - (earlier.line_words() - earlier.lead_before) * earlier.multiplier();
              if (lead != ((i == 1) ? SWITCH_LEAD + delay : SWITCH_LEAD)) begin
                bench_fail($sformatf("bench: lane %0d switch %0d planned at a lead of %0d HI words", each, i, lead));
              end
            end
          end
        end

        // ONU A's SDU of 1,200 bytes: its head, its middle in a window with no delimiter, then
        // eight windows of ONU B with no delimiter, and A's tail with LF in the next frame. A's
        // loss lies between the fragments, so the SDU must end with egr_error.
        "loss_epoch": begin
          if (number == 1) begin
            burst_c b;
            int sizes[$];
            directed_sdus[0] = directed_sdu(lane, world.onus[lane][directed_onus[0]].ports[0], 1200);
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[0], 100, directed_sdus[0], 392, 1'b0));
            b = fragment_burst(lane, directed_onus[0], 100, directed_sdus[0], 392, 1'b0);
            b.kind = BURST_MISSING;
            plan.bursts[lane].push_back(b);
            for (int k = 0; k < 8; k++) begin
              sizes = '{};
              sizes.push_back(60);
              b = directed_burst(lane, 1, directed_onus[1], sizes);
              b.allocs[0].preset.push_back(world.idle_frame(240));
              b.kind = BURST_MISSING;
              plan.bursts[lane].push_back(b);
            end
          end else begin
            plan.bursts[lane].push_back(fragment_burst(lane, directed_onus[0], 300, directed_sdus[0], 416, 1'b1));
          end
          lay_out(plan, lane, first_word);
        end

        "loss_others": begin
          plan.words = LINE_FRAME_WORDS;
          lay_out_line(plan, lane);
        end

        "hec_storm": begin
          plan.words = STORM_FRAME_WORDS;
          for (int each = 0; each < 4; each++) begin
            if (each == lane || !storm_alone) begin
              storm_lane(plan, each);
            end
          end
        end

        default: begin
        end
      endcase
      return plan;
    endfunction

    // Lane 3 beside the late burst. ONU B opens an SDU, and so does ONU C on a Port-ID of bank 2.
    // Each of B's next four fragments follows a burst of ONU A that holds an FS header and
    // trailer alone, whose HEC fails. When B's start marker reaches the parser right behind
    // A's header entry, the parser takes A's loss and B's start in one step, and that loss
    // must not reach B, so B's SDU ends clean. Whether the marker is in time depends on the
    // decoder's timing, so there are four such pairs, each behind a codeword with t errors.
    // Four windows with no delimiter, of D and A in turn, follow, and then C's tail. No loss on
    // the lane reaches C, so C's SDU must leave whole and good.
    function void lane_three_bursts(frame_plan_c plan);
      burst_c b;
      int sizes[$];
      int spacing;
      directed_sdus[1] = directed_sdu(3, world.onus[3][directed_onus[1]].ports[0], 1192);
      directed_sdus[2] = directed_sdu(3, world.onus[3][directed_onus[2]].ports[0], 1000);
      plan.bursts[3].push_back(fragment_burst(3, directed_onus[1], 100, directed_sdus[1], 392, 1'b0));
      b = fragment_burst(3, directed_onus[2], 100, directed_sdus[2], 392, 1'b0);
      b.cw_force = '{CW_CLEAN, CW_FULL_T};
      plan.bursts[3].push_back(b);
      for (int k = 0; k < 4; k++) begin
        sizes = '{0};
        b = directed_burst(3, 1, directed_onus[0], sizes);
        b.kind = BURST_BAD_FS_HEC;
        plan.bursts[3].push_back(b);
        b = fragment_burst(3, directed_onus[1], 52, directed_sdus[1], 200, k == 3);
        b.cw_force = '{CW_FULL_T};
        plan.bursts[3].push_back(b);
      end
      for (int k = 0; k < 4; k++) begin
        sizes = '{60};
        b = directed_burst(3, 1, directed_onus[(k % 2 == 0) ? 3 : 0], sizes);
        b.allocs[0].preset.push_back(world.idle_frame(240));
        b.kind = BURST_MISSING;
        plan.bursts[3].push_back(b);
      end
      plan.bursts[3].push_back(fragment_burst(3, directed_onus[2], 160, directed_sdus[2], 608, 1'b1));

      // Lane 3 at the shortest gap between HI bursts
      spacing = guard_words;
      guard_words = 12;
      lay_out(plan, 3, first_word);
      guard_words = spacing;
    endfunction

    burst_c directed_long_burst = null;

    // Lines of bursts laid out sixteen to a frame, because a frame's grants go out before it
    // starts and a lane queues sixteen descriptors. Each burst starts LINE_GAP HI words after
    // the one before has ended. After a window with no delimiter the gap counts from the end of
    // its search and is a search length longer.
    localparam int LINE_BURSTS = 16;
    localparam int LINE_FRAME_WORDS = 12441;
    localparam int LINE_FIRST_WORD = 300;
    localparam int LINE_GAP = 60;
    burst_c line_bursts[$];

    function void lay_out_line(frame_plan_c plan, int lane);
      int cursor;
      int previous_end;
      int previous_cw_end;
      int previous_rate;
      int finish;
      previous_end = -1000;
      previous_cw_end = -1000;
      previous_rate = 1;
      finish = LINE_FIRST_WORD - LINE_GAP;
      while (plan.bursts[lane].size() < LINE_BURSTS && line_bursts.size() > 0) begin
        burst_c b;
        b = line_bursts.pop_front();
        cursor = finish + LINE_GAP;
        place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
        plan.bursts[lane].push_back(b);
        if (b.kind == BURST_MISSING) begin
          finish = b.start + 2 * world.search_words[lane];
        end else begin
          finish = b.start + b.line_words() - b.lead_before;
        end
      end
      if (finish + 200 > plan.words) begin
        bench_fail($sformatf("bench: the line of lane %0d runs to word %0d of a frame of %0d", lane, finish, plan.words));
      end
    endfunction

    // A window of the ONU that finds no delimiter
    function burst_c lost_window(int lane, int onu_index);
      burst_c b;
      int sizes[$];
      sizes.push_back(8);
      b = directed_burst(lane, 1, onu_index, sizes);
      b.allocs[0].preset.push_back(world.idle_frame(32));
      b.kind = BURST_MISSING;
      return b;
    endfunction

    function void clean_codewords(burst_c b);
      b.cw_force.delete();
      for (int c = 0; c < b.codewords(); c++) begin
        b.cw_force.push_back(CW_CLEAN);
      end
    endfunction

    // The loss_others line. ONU A sends SDUs of 1,200 bytes, ONU X SDUs of 40 bytes on Port-ID
    // Q in bursts of one 20-word allocation, and no loss reaches either. In each of the first
    // two parts A's SDU spans a number of pairs, each a window of ONU B that finds no
    // delimiter and a burst of X, so that a fragment starts between every two losses. In the
    // third, windows of B and C alternate with nothing between them, while an SDU of Q is open
    // too.
    int loss_pairs [2];
    int loss_windows;

    function void other_losses_line();
      int lane;
      int onu_a;
      int onu_x;
      int port_q;
      burst_c b;
      sdu_c sdu;
      sdu_c whole_sdu;
      sdu_c open_sdu;
      lane = directed_lane;
      onu_a = directed_onus[0];
      onu_x = directed_onus[3];
      port_q = world.onus[lane][onu_x].ports[0];

      // Pairs
      for (int part = 0; part < 2; part++) begin
        if (loss_pairs[part] == 0) begin
          continue;
        end
        sdu = directed_sdu(lane, world.onus[lane][onu_a].ports[part], 1200);
        sdu.note = $sformatf("%0d losses of ONU B and none of its own between its fragments", loss_pairs[part]);
        line_bursts.push_back(fragment_burst(lane, onu_a, 100, sdu, 392, 1'b0));
        for (int k = 0; k < loss_pairs[part]; k++) begin
          line_bursts.push_back(lost_window(lane, directed_onus[1]));
          whole_sdu = directed_sdu(lane, port_q, 40);
          b = fragment_burst(lane, onu_x, 20, whole_sdu, 40, 1'b1);
          clean_codewords(b);
          line_bursts.push_back(b);
        end
        line_bursts.push_back(fragment_burst(lane, onu_a, 300, sdu, 808, 1'b1));
      end

      // Windows with nothing between them
      if (loss_windows > 0) begin
        sdu = directed_sdu(lane, world.onus[lane][onu_a].ports[2], 1200);
        sdu.note = $sformatf("%0d losses of ONUs B and C and none of its own between its fragments", loss_windows);
        open_sdu = directed_sdu(lane, port_q, 40);
        open_sdu.note = $sformatf("open while %0d windows of ONUs B and C were lost", loss_windows);
        line_bursts.push_back(fragment_burst(lane, onu_a, 100, sdu, 392, 1'b0));
        b = fragment_burst(lane, onu_x, 20, open_sdu, 24, 1'b0);
        clean_codewords(b);
        line_bursts.push_back(b);
        for (int k = 0; k < loss_windows; k++) begin
          line_bursts.push_back(lost_window(lane, directed_onus[(k % 2 == 0) ? 1 : 2]));
        end
        b = fragment_burst(lane, onu_x, 20, open_sdu, 16, 1'b1);
        clean_codewords(b);
        line_bursts.push_back(b);
        line_bursts.push_back(fragment_burst(lane, onu_a, 300, sdu, 808, 1'b1));
      end
    endfunction

    // The hec_storm frames: up to sixteen bursts a lane, LINE_GAP HI words apart, between words
    // 200 and 9,000, and on lane 0, after word 2,500, ONU A's burst of failed headers
    localparam int STORM_FRAME_WORDS = 9331;
    localparam int STORM_FIRST_WORD = 200;
    localparam int STORM_START_WORD = 2500;
    localparam int STORM_LAST_WORD = 9000;
    localparam int STORM_ALLOCATIONS = 12;
    bit storm_alone = 1'b0;

    function void storm_lane(frame_plan_c plan, int lane);
      int cursor;
      int previous_end;
      int previous_cw_end;
      int previous_rate;
      bit stormed;
      cursor = STORM_FIRST_WORD;
      previous_end = -1000;
      previous_cw_end = -1000;
      previous_rate = 1;
      stormed = (lane != directed_lane);
      while (plan.bursts[lane].size() < LINE_BURSTS) begin
        burst_c b;
        if (!stormed && cursor > STORM_START_WORD) begin
          b = storm_burst(lane);
          stormed = 1'b1;
        end else begin
          int sizes[$];
          int count;
          count = rand_range(1, (lane == directed_lane) ? 3 : 4);
          for (int i = 0; i < count; i++) begin
            sizes.push_back(rand_range(8, 300));
          end
          b = directed_burst(lane, 1, pick_onu(lane), sizes);
        end
        place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
        if (b.start + b.line_words() - b.lead_before > STORM_LAST_WORD) begin
          break;
        end
        plan.bursts[lane].push_back(b);
        cursor = previous_end + LINE_GAP;
      end
      if (!stormed) begin
        bench_fail($sformatf("bench: no place for the failed headers on lane %0d", lane));
      end
    endfunction

    // Allocations of 5 words, each a whole SDU of 4 bytes and then a header whose HEC fails.
    // The codewords are clean, so that the parser sees exactly these headers.
    function burst_c storm_burst(int lane);
      burst_c b;
      int sizes[$];
      int port;
      port = world.onus[lane][directed_onus[0]].ports[0];
      for (int i = 0; i < STORM_ALLOCATIONS; i++) begin
        sizes.push_back(5);
      end
      b = directed_burst(lane, 1, directed_onus[0], sizes);
      foreach (b.allocs[i]) begin
        xgem_c header;
        sdu_c sdu;
        sdu = directed_sdu(lane, port, 4);
        b.allocs[i].preset.push_back(preset_frame(sdu, 4, 1'b1));
        header = new(FRAME_DATA);
        header.port = port;
        header.pli = 4;
        header.hec_bad = 1'b1;
        b.allocs[i].preset.push_back(header);
      end
      clean_codewords(b);
      return b;
    endfunction

    // Late LO burst: frames of 30,000 core cycles, start word 20 HI words before the frame end
    localparam int LATE_FRAME_WORDS = 9331;
    localparam int LATE_START_WORD = 9311;
    localparam int LATE_FIRST_WORD = 200;
    localparam int LATE_PREAMBLE_WORDS = 247;
    burst_c directed_late_burst = null;

    // Lane enables around the grants of the dropped burst
    task phase_hook(frame_plan_c plan, int phase);
      if (test_name != "drop_disabled" || plan.number != 2) begin
        return;
      end
      if (phase == 0) begin
        wait_until(burst_end(current_plan.bursts[directed_lane][0]) + 2000.0);
        control_register = control_wanted & ~(4'b1 << directed_lane);
      end else begin
        control_register = control_wanted;
      end
      ring_write(REG_CONTROL, {12'h000, control_register});
    endtask

    // A lane reset alone, either between two bursts of the lane while one of its SDUs is
    // fragmented, or in the middle of a burst
    task lane_reset_in_traffic(int lane, bit in_gap);
      burst_c target;
      real moment;
      bit found;
      found = 1'b0;
      if (in_gap) begin
        for (int i = 0; i < current_plan.bursts[lane].size(); i++) begin
          burst_c b;
          burst_c after;
          real finish;
          if (found || i + 1 >= current_plan.bursts[lane].size()) begin
            continue;
          end
          b = current_plan.bursts[lane][i];
          after = current_plan.bursts[lane][i + 1];
          finish = b.seg_target + b.segment_words() * HI_NS;
          wait_until(finish + 20.0);
          if (open_contexts(lane) > 0 && after.seg_target > $realtime + RESET_NS + 100.0) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          $display("note: no gap with an open SDU on lane %0d, reset after the last burst", lane);
        end
      end else begin
        target = current_plan.bursts[lane][current_plan.bursts[lane].size() > 1 ? 1 : 0];
        moment = target.seg_target + (0.2 + 0.6 * real'(rand_range(0, 100)) / 100.0) * target.segment_words() * HI_NS;
        wait_until(moment);
      end

      $display("note: lane %0d reset at %0.1f ns %s, with %0d fragmented SDUs open on the lane", lane, $realtime,
               choose(in_gap, "between bursts", "in a burst"), open_contexts(lane));
      lane_disturbed[lane] = 1'b1;
      cdr_count_checked[lane] = 1'b0;
      world.lane_reset(lane, $realtime, 600.0);
      doubtful_grants(lane);
      for (int i = 0; i < phy_queue[lane].size(); i++) begin
        if (!phy_queue[lane][i].built) begin
          phy_queue[lane][i].kind = BURST_ORPHAN;
        end
      end
      if (next_plan != null) begin
        for (int i = 0; i < next_plan.bursts[lane].size(); i++) begin
          next_plan.bursts[lane][i].kind = BURST_ORPHAN;
        end
      end
      pulse_reset(1'b0, 1'b0, 4'(1 << lane), RESET_NS);
      first_cycle_grant(lane, 1'b1);
      wait_status(5'(1 << lane), 20);
      lane_resets_done++;
    endtask

    int lane_resets_done = 0;

    // Lane resets of the specification's minimum length, swept across the transfer of a burst's
    // last codeword into core_clk. Each reset asserts 3.3 ns later after the end of its burst
    // than the one before, a little over a HI cycle, so that twelve resets step through every
    // lane cycle of the lane pipeline and the FIFO and syndrome crossings at changing core
    // phases. A reset abandons the lane's descriptors of the next frame, so lanes 0 and 1 take
    // their resets in odd frames and lanes 2 and 3 in even ones.
    localparam int SWEEP_RESET_FRAMES = 6;
    localparam real SWEEP_RESET_STEP_NS = 3.3;
    int sweep_resets_done = 0;

    // The first burst of a lane that ends after a given time
    function burst_c burst_after(int lane, real moment);
      for (int i = 0; i < current_plan.bursts[lane].size(); i++) begin
        if (burst_end(current_plan.bursts[lane][i]) > moment) begin
          return current_plan.bursts[lane][i];
        end
      end
      return null;
    endfunction

    function real burst_end(burst_c b);
      return b.seg_target + b.segment_words() * HI_NS;
    endfunction

    task lane_reset_sweep(int number);
      int lanes [2];
      burst_c targets [2];
      lanes[0] = 2 * (1 - number % 2);
      lanes[1] = lanes[0] + 1;

      // The second reset comes once the first lane is back, so the pair takes whichever
      // order finds a burst for each
      for (int order = 0; order < 2 && (targets[0] == null || targets[1] == null); order++) begin
        if (order == 1) begin
          lanes[1] = lanes[0];
          lanes[0] = lanes[1] + 1;
        end
        targets[0] = burst_after(lanes[0], $realtime + 50.0);
        targets[1] = null;
        if (targets[0] != null) begin
          targets[1] = burst_after(lanes[1], burst_end(targets[0]) + RESET_NS + 500.0);
        end
      end

      for (int k = 0; k < 2; k++) begin
        int lane;
        real moment;
        lane = lanes[k];
        if (targets[k] == null) begin
          bench_fail($sformatf("reset sweep: no burst on lane %0d for its reset in frame %0d", lane, number));
          continue;
        end
        moment = burst_end(targets[k]) + SWEEP_RESET_STEP_NS * sweep_resets_done;
        if ($realtime > moment) begin
          bench_fail($sformatf("reset sweep: lane %0d reset due at %0.1f ns, but the previous one ended at %0.1f ns",
                               lane, moment, $realtime));
        end
        wait_until(moment);

        $display("note: lane %0d reset %0.1f ns after the end of its burst, at %0.1f ns", lane,
                 SWEEP_RESET_STEP_NS * sweep_resets_done, $realtime);
        lane_disturbed[lane] = 1'b1;
        cdr_count_checked[lane] = 1'b0;
        world.lane_reset(lane, $realtime, 600.0);
        doubtful_grants(lane);
        for (int i = 0; i < phy_queue[lane].size(); i++) begin
          if (!phy_queue[lane][i].built) begin
            phy_queue[lane][i].kind = BURST_ORPHAN;
          end
        end
        if (next_plan != null) begin
          for (int i = 0; i < next_plan.bursts[lane].size(); i++) begin
            next_plan.bursts[lane][i].kind = BURST_ORPHAN;
          end
        end
        pulse_reset(1'b0, 1'b0, 4'(1 << lane), RESET_NS);
        first_cycle_grant(lane, 1'b1);
        wait_status(5'(1 << lane), 20);
        lane_resets_done++;
        sweep_resets_done++;
      end
    endtask

    // A core reset alone, or every reset together, in mid-traffic with fragmented SDUs open
    task core_reset_in_traffic(bit everything);
      real moment;
      real limit;
      int preferred;
      bit answered;
      ring_frame_c response;
      logic [15:0] value;
      int lane;

      moment = current_plan.sof_time + current_plan.words * HI_NS * (0.25 + 0.3 * real'(rand_range(0, 100)) / 100.0);
      limit = current_plan.sof_time + current_plan.words * HI_NS * 0.9;
      wait_until(moment);
      while ($realtime < limit && open_contexts(0) + open_contexts(1) + open_contexts(2) + open_contexts(3) == 0) begin
        #50;
      end
      preferred = 0;
      foreach (world.ports[port]) begin
        if (port < 1024 && world.ctx_state[port] == CTX_OPEN) begin
          for (int l = 0; l < 4; l++) begin
            for (int o = 0; o < world.onus[l].size(); o++) begin
              foreach (world.onus[l][o].ports[k]) begin
                if (world.onus[l][o].ports[k] == port) begin
                  world.onus[l][o].preferred.push_back(port);
                  preferred++;
                end
              end
            end
          end
        end
      end
      $display("note: %s reset at %0.1f ns with %0d fragmented SDUs open", choose(everything, "every", "core"), $realtime, preferred);
      if (preferred == 0) begin
        bench_fail("bench: no fragmented SDU open at the core reset");
      end

      lane_disturbed = 4'hF;
      cdr_count_checked = 4'h0;
      world.core_reset($realtime);
      world.egress_core_reset();
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < phy_queue[l].size(); i++) begin
          if (!phy_queue[l][i].built) begin
            phy_queue[l][i].kind = BURST_ORPHAN;
          end
        end
      end
      next_plan = null;
      control_register = 4'h0;
      pulse_reset(1'b1, everything, everything ? 4'hF : 4'h0, RESET_NS);
      lane = rand_range(0, 3);
      fork
        first_cycle_grant(lane, 1'b0);
        begin
          ring_lock.get(1);
          ring_request(1'b1, REG_SCRATCH, 16'hC3A5, 100, answered, response);
          ring_lock.put(1);
        end
      join
      wait_status(5'h1F, 40);
      if (everything) begin
        for (int l = 0; l < 4; l++) begin
          world.expected_max[l][C_LOSS_COUNT] += 1;
        end
      end
      ring_read(REG_SCRATCH, value);
      if (answered && response.word[0] === 16'hC080) begin
        answered = 1'b0;
      end
      if (answered ? value !== 16'hC3A5 : (value !== 16'h0000 && value !== 16'hC3A5)) begin
        bench_fail($sformatf("SCRATCH is %04h after a write in the first ring cycle after the reset", value));
      end
      configure_registers(1'b1);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < phy_queue[l].size(); i++) begin
          burst_c b;
          real finish;
          b = phy_queue[l][i];
          finish = b.seg_target + (b.segment_words() + 8) * (b.rate ? HI_NS : LO_NS);
          if (finish > frame_end_time) begin
            frame_end_time = finish;
          end
        end
      end
      restart_pending = 1'b1;
    endtask

    // Delimiter sweep at thresholds of the run's own. Each short burst puts its delimiter at the
    // next bit offset of a shuffled round, with exactly threshold errors, or one or two more so
    // that it must be missed, behind near misses in the searched preamble. Sixteen bursts a lane
    // a frame also keep the grant queues full while the next frame's grants wait for room.
    // Rounds from sweep_random_rounds on are all found, and at HI with a threshold of 4 to 14
    // they split their errors over the halves, layouts 1 and 2 in turn, so that every offset
    // sees both.
    int sweep_frames = 0;
    bit scan_freeze_runs = 1'b0;
    int sweep_bursts = 16;
    int sweep_thresholds [4] = '{8, 8, 8, 8};
    int sweep_search [4] = '{32, 32, 32, 32};
    logic [3:0] sweep_rates = 4'hF;
    bit sweep_active = 1'b0;
    int sweep_offsets [4][$];
    int sweep_taken [4] = '{0, 0, 0, 0};
    int sweep_random_rounds = 2;
    int sweep_found [4] = '{0, 0, 0, 0};

    function int sweep_offset(int lane);
      sweep_taken[lane]++;
      if (sweep_offsets[lane].size() == 0) begin
        for (int i = 0; i < 32; i++) begin
          sweep_offsets[lane].push_back(i);
        end
        sweep_offsets[lane].shuffle();
      end
      return sweep_offsets[lane].pop_front();
    endfunction

    function frame_plan_c plan_sweep(int number);
      frame_plan_c plan;
      int end_word;
      plan = new(number);
      plan.rates[0] = sweep_rates;
      plan.phases = 1;
      end_word = 0;
      for (int lane = 0; lane < 4; lane++) begin
        int cursor;
        int previous_end;
        int previous_cw_end;
        int previous_rate;
        if (!traffic_lanes[lane]) begin
          continue;
        end
        cursor = first_word + rand_range(0, 20);
        previous_end = -1000;
        previous_cw_end = -1000;
        previous_rate = lane_rate[lane];
        for (int i = 0; i < sweep_bursts; i++) begin
          burst_c b;
          int kind;
          int round;
          round = sweep_taken[lane] / 32;
          if (round < sweep_random_rounds) begin
            kind = chance(12) ? BURST_BAD_DELIMITER : BURST_NORMAL;
          end else begin
            kind = BURST_NORMAL;
          end
          if (world.search_words[lane] == 0) begin
            kind = BURST_MISSING;
          end
          b = planned_burst(lane, sweep_rates[lane], kind, 1);
          b.delimiter_errors = world.threshold[lane];
          if (kind == BURST_BAD_DELIMITER) begin
            b.delimiter_errors += chance(80) ? 1 : 2;
          end else if (kind == BURST_NORMAL) begin
            sweep_found[lane]++;
          end
          if (round >= sweep_random_rounds && sweep_rates[lane] && world.threshold[lane] >= 4 &&
              world.threshold[lane] <= 14) begin
            b.error_split = 1 + round % 2;
          end
          b.bit_offset = sweep_offset(lane);
          b.near_misses = 1'b1;
          b.lead_after = sweep_rates[lane] ? rand_range(14, 20) : rand_range(5, 9);
          b.extra_words = 0;
          b.gap_count = 0;
          b.phase = 0;
          place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
          plan.bursts[lane].push_back(b);
        end
        if (cursor > end_word) begin
          end_word = cursor;
        end
      end
      lane_rate = plan.rates[0];
      plan.words = (end_word + 32 > frame_min_words) ? end_word + 32 : frame_min_words;
      return plan;
    endfunction

    // Until every lane's last window has closed
    task wait_lanes_quiet();
      bit busy;
      do begin
        busy = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          if (phy_queue[lane].size() > 0 ||
              $realtime < lane_busy_until[lane] + (world.search_words[lane] + 16) * LO_NS) begin
            busy = 1'b1;
          end
        end
        if (busy) begin
          #100;
        end
      end while (busy);
    endtask

    // The thresholds change only with every lane disabled and its grant queue empty. A search
    // of no words gives a lost marker at once.
    task delimiter_sweep();
      int saved_guard;
      int saved_last;
      wait_lanes_quiet();
      ring_write(REG_CONTROL, 16'h0000);
      for (int lane = 0; lane < 4; lane++) begin
        world.threshold[lane] = sweep_thresholds[lane];
        ring_write(lane_register(lane, 4), 16'(sweep_thresholds[lane]));
        if (sweep_search[lane] != world.search_words[lane]) begin
          world.search_words[lane] = sweep_search[lane];
          ring_write(lane_register(lane, 5), 16'(sweep_search[lane]));
        end
      end
      ring_write(REG_CONTROL, {12'h000, control_register});
      saved_guard = guard_words;
      saved_last = last_bytes_max;
      guard_words = 12;
      last_bytes_max = 64;
      sweep_active = 1'b1;
      run_frames(sweep_frames);
      sweep_active = 1'b0;
      guard_words = saved_guard;
      last_bytes_max = saved_last;
      $display("note: delimiter sweep at thresholds %0d %0d %0d %0d, %0d %0d %0d %0d bursts to be found", sweep_thresholds[0],
               sweep_thresholds[1], sweep_thresholds[2], sweep_thresholds[3], sweep_found[0], sweep_found[1],
               sweep_found[2], sweep_found[3]);
    endtask

    // Owner marks, after the loss run's delimiter sweep. Every free Port-ID gets SDUs on the lane
    // given by its row's bits 1:0, each from one of two ONUs of that lane, and each ONU in turn
    // loses a window between the two fragments of its SDUs. Every row's owner and lane then meet
    // a mark that reaches them and one that does not, while the other lanes keep the banks busy.
    // Last, two more ONUs of each lane send first fragments on two banks each and then a header
    // whose HEC fails, so that the loss comes while their last beats wait in the hold pool for
    // their codeword's flag.
    localparam int OWNER_STAGGER = 300;
    localparam int POOL_ROOM_WORDS = 60;
    bit owner_active = 1'b0;
    int owner_thresholds [4];
    int owner_search [4];
    int owner_onus [4][2];
    int pool_onus [4][2];
    int owner_rows = 0;

    function void owner_sources();
      int free[$];
      int lane_ports[4][$];
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 2; k++) begin
          int ports[$];
          for (int bank = 2 * k; bank < 2 * k + 2; bank++) begin
            ports.push_back(take_port((lane + bank) % 4));
          end
          world.add_onu(lane, onu_ids.pop_front(), ports);
          pool_onus[lane][k] = world.onus[lane].size() - 1;
        end
      end

      // The Port-IDs above the bench's own range serve here too
      free = port_pool;
      port_pool.delete();
      for (int port = UNUSED_PORT_BASE; port < 1024; port++) begin
        free.push_back(port);
      end
      foreach (free[i]) begin
        lane_ports[(free[i] >> 2) % 4].push_back(free[i]);
      end
      owner_rows = free.size();
      for (int lane = 0; lane < 4; lane++) begin
        int ports[2][$];
        lane_ports[lane].shuffle();
        foreach (lane_ports[lane][i]) begin
          ports[i % 2].push_back(lane_ports[lane][i]);
        end
        for (int k = 0; k < 2; k++) begin
          world.add_onu(lane, onu_ids.pop_front(), ports[k]);
          owner_onus[lane][k] = world.onus[lane].size() - 1;
        end
      end
    endfunction

    // Codewords with up to t errors, so that no fragment is damaged
    function void correctable_codewords(burst_c b);
      b.cw_force.delete();
      for (int c = 0; c < b.codewords(); c++) begin
        b.cw_force.push_back(rand_range(CW_CLEAN, CW_FULL_T));
      end
    endfunction

    // One allocation with the given frames and some words to spare, and optionally a last
    // allocation of no words, which the parser must never take
    function burst_c preset_burst(int lane, int onu_index, xgem_c frames[$], int spare, bit empty_last);
      burst_c b;
      alloc_c alloc;
      int sizes[$];
      int words;
      alloc = new(0, 1'b0);
      alloc.preset = frames;
      words = preset_words(alloc) + spare;
      if (empty_last) begin
        words += words % 2;
      end
      sizes.push_back(words);
      if (empty_last) begin
        sizes.push_back(0);
      end
      b = directed_burst(lane, 1, onu_index, sizes);
      b.allocs[0].preset = frames;
      correctable_codewords(b);
      return b;
    endfunction

    // The first or the last fragment of each SDU, split after the given number of bytes
    function burst_c fragments_burst(int lane, int onu_index, sdu_c sdus[$], int heads[$], bit last, bit empty_last);
      xgem_c frames[$];
      foreach (sdus[i]) begin
        frames.push_back(preset_frame(sdus[i], last ? sdus[i].data.size() - heads[i] : heads[i], last));
      end
      return preset_burst(lane, onu_index, frames, 0, empty_last);
    endfunction

    function frame_plan_c plan_owner(int number);
      frame_plan_c plan;
      plan = directed_plan(number, 700);
      for (int lane = 0; lane < 4; lane++) begin
        sdu_c sdus[2][$];
        int heads[2][$];
        onu_c onu;
        xgem_c frames[$];
        xgem_c header;
        burst_c b;

        // Each ONU of the lane loses one window between the fragments of its SDUs. In the second
        // round the bursts of first fragments end with an allocation of no words.
        for (int lost = 0; lost < 2; lost++) begin
          for (int k = 0; k < 2; k++) begin
            sdus[k].delete();
            heads[k].delete();
            onu = world.onus[lane][owner_onus[lane][k]];
            foreach (onu.ports[i]) begin
              sdu_c sdu;
              sdu = directed_sdu(lane, onu.ports[i], rand_range(2, 16));
              sdu.note = (k == lost) ? "its ONU lost a window between its fragments" :
                                       "another ONU of its lane lost a window between its fragments";
              sdus[k].push_back(sdu);
              heads[k].push_back(rand_range(1, sdu.data.size() - 1));
            end
            plan.bursts[lane].push_back(fragments_burst(lane, owner_onus[lane][k], sdus[k], heads[k], 1'b0, lost == 1));
          end
          plan.bursts[lane].push_back(lost_window(lane, owner_onus[lane][lost]));
          for (int k = 0; k < 2; k++) begin
            plan.bursts[lane].push_back(fragments_burst(lane, owner_onus[lane][k], sdus[k], heads[k], 1'b1, 1'b0));
          end
        end

        // Two first fragments, the first of them two beats long, then the failed header. All of
        // it lies in the first eight entries of a full codeword with t errors, whose flag is known
        // only from about its sixteenth entry, so the last beats still wait in the pool when the
        // mark comes.
        for (int k = 0; k < 2; k++) begin
          sdus[0].delete();
          heads[0].delete();
          frames.delete();
          onu = world.onus[lane][pool_onus[lane][k]];
          foreach (onu.ports[i]) begin
            sdu_c sdu;
            int head;
            head = (i == 0) ? rand_range(17, 24) : rand_range(1, 10);
            sdu = directed_sdu(lane, onu.ports[i], head + rand_range(1, 40));
            sdu.note = "a header of its ONU failed while its first fragment waited in the hold pool";
            sdus[0].push_back(sdu);
            heads[0].push_back(head);
            frames.push_back(preset_frame(sdu, head, 1'b0));
          end
          header = new(FRAME_DATA);
          header.port = onu.ports[0];
          header.pli = rand_range(1, 64);
          header.hec_bad = 1'b1;
          frames.push_back(header);
          b = preset_burst(lane, pool_onus[lane][k], frames, POOL_ROOM_WORDS, 1'b0);
          b.cw_force[0] = CW_FULL_T;
          plan.bursts[lane].push_back(b);
          plan.bursts[lane].push_back(fragments_burst(lane, pool_onus[lane][k], sdus[0], heads[0], 1'b1, 1'b0));
        end

        lay_out(plan, lane, first_word + OWNER_STAGGER * lane);
      end
      return plan;
    endfunction

    // The thresholds and searches of the main traffic come back first, with every lane disabled
    task owner_marks();
      wait_lanes_quiet();
      ring_write(REG_CONTROL, 16'h0000);
      for (int lane = 0; lane < 4; lane++) begin
        world.threshold[lane] = owner_thresholds[lane];
        ring_write(lane_register(lane, 4), 16'(owner_thresholds[lane]));
        if (owner_search[lane] != world.search_words[lane]) begin
          world.search_words[lane] = owner_search[lane];
          ring_write(lane_register(lane, 5), 16'(owner_search[lane]));
        end
      end
      ring_write(REG_CONTROL, {12'h000, control_register});
      owner_sources();
      owner_active = 1'b1;
      run_frames(1);
      owner_active = 1'b0;
      $display("note: owner marks on %0d free Port-IDs and 16 fragments in the hold pool", owner_rows);
    endtask

    // Test mode: with scan_mode high every register takes scan_clk alone, so while scan_clk
    // stands still no output may move, though the lane clocks and core_clk run on. Each lane
    // holds phy_cdr_rst high after a window without a delimiter when the mode is entered.
    task scan_freeze_check();
      frame_plan_c plan;
      logic [191:0] held;
      logic [191:0] seen;
      int waited;
      wait_lanes_quiet();
      export_bursts = 1'b0;
      plan = new(0);
      plan.rates[0] = lane_rate;
      plan.phases = 1;
      for (int lane = 0; lane < 4; lane++) begin
        burst_c b;
        int cursor;
        int previous_end;
        int previous_cw_end;
        int previous_rate;
        b = planned_burst(lane, lane_rate[lane], BURST_MISSING, 1);
        cursor = first_word + 20;
        previous_end = -1000;
        previous_cw_end = -1000;
        previous_rate = lane_rate[lane];
        place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
        plan.bursts[lane].push_back(b);
      end
      plan.words = frame_min_words;
      lane_disturbed = 4'hF;
      scan_clock_held = 1'b1;
      send_grants(plan);
      wait_until(frame_end_time);
      start_frame(plan);
      waited = 0;
      while (bus.phy_cdr_rst !== 4'hF && waited < 4000) begin
        #0.5;
        waited++;
      end
      if (bus.phy_cdr_rst !== 4'hF) begin
        bench_fail($sformatf("scan mode: phy_cdr_rst is %b, the four windows did not close together", bus.phy_cdr_rst));
        return;
      end
      pin_scan_mode = 1'b1;
      -> pins;
      #0.1;
      held = freeze_outputs();
      for (int step = 0; step < 200; step++) begin
        #0.5;
        seen = freeze_outputs();
        if (seen !== held) begin
          bench_fail($sformatf("scan mode with scan_clk stopped: outputs moved at %0.1f ns (%h, was %h)", $realtime, seen,
                               held));
          break;
        end
      end
      pin_scan_mode = 1'b0;
      -> pins;
      scan_clock_held = 1'b0;
      $display("note: outputs held for 100 ns in scan mode with scan_clk stopped");
    endtask

    function logic [191:0] freeze_outputs();
      return {bus.phy_cdr_rst, bus.dba_ready, bus.egr_data, bus.egr_port_id, bus.egr_sop, bus.egr_eop, bus.egr_bytes,
              bus.egr_error, bus.egr_valid, bus.ring_out_data, bus.ring_out_frame};
    endfunction

    // A grant of 65,534 words wraps the FS length, which the descriptor carries in 16 bits, to
    // zero. Such a burst has no words after its delimiter, so its window closes there, and each
    // lane's next burst follows it closely.
    task empty_burst_checks();
      frame_plan_c plan;
      byte unsigned none[$];
      wait_lanes_quiet();
      plan = new(0);
      plan.rates[0] = lane_rate;
      plan.phases = 1;
      plan.words = 400;
      for (int lane = 0; lane < 4; lane++) begin
        burst_c empty;
        burst_c after;
        alloc_c alloc;
        int cursor;
        int previous_end;
        int previous_cw_end;
        int previous_rate;

        empty = new(lane, lane_rate[lane], first_word + rand_range(0, 20));
        empty.kind = BURST_EXTERNAL;
        empty.onu_index = pick_onu(lane);
        empty.onu_id = world.onus[lane][empty.onu_index].onu_id;
        empty.bit_offset = rand_range(0, 31);
        empty.extra_words = rand_range(0, 2);
        world.build_segment(empty, none);
        alloc = new(65534, 1'b0);
        empty.raw_grants.push_back(grant_word(lane, 1'b1, 1'b1, alloc, empty.start, empty.onu_id));
        world.count(lane, C_BURSTS, 1);
        plan.bursts[lane].push_back(empty);

        cursor = empty.start + (empty.seg_data.size() - empty.lead_before + 20) * empty.multiplier();
        previous_end = -1000;
        previous_cw_end = -1000;
        previous_rate = lane_rate[lane];
        after = planned_burst(lane, lane_rate[lane], BURST_NORMAL, 1);
        after.gap_count = 0;
        place_burst(after, cursor, previous_end, previous_cw_end, previous_rate);
        plan.bursts[lane].push_back(after);
        if (cursor + 32 > plan.words) begin
          plan.words = cursor + 32;
        end
      end
      send_grants(plan);
      wait_until(frame_end_time);
      current_plan = plan;
      start_frame(plan);
      wait_until(frame_end_time);
      $display("note: a burst of no words on each lane, with the lane's next burst right behind it");
    endtask

    // Grant queue depths. A descriptor that reaches the queue in the cycle of a pop lands in the
    // entry that the pop frees, so single-word grants are timed to reach lane 0's queue in the
    // pop cycles of its windows: ten trials with ten descriptors queued, then six with two.
    localparam int QUEUE_LATE_WORD = 330;

    // Lane 0 bursts of one codeword, the late ones after the frame's first 1,024 core cycles,
    // when the next frame's grants can be accepted
    function frame_plan_c plan_queue(int number, int early, int late);
      frame_plan_c plan;
      int cursor;
      int previous_end;
      int previous_cw_end;
      int previous_rate;
      plan = new(number);
      plan.rates[0] = lane_rate;
      plan.phases = 1;
      cursor = first_word;
      previous_end = -1000;
      previous_cw_end = -1000;
      previous_rate = 1;
      for (int i = 0; i < early + late; i++) begin
        burst_c b;
        if (i == early && cursor < QUEUE_LATE_WORD) begin
          cursor = QUEUE_LATE_WORD;
        end
        b = planned_burst(0, 1, BURST_NORMAL, 1);
        b.gap_count = 0;
        place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
        plan.bursts[0].push_back(b);
      end
      plan.words = (cursor + 32 > 400) ? cursor + 32 : 400;
      return plan;
    endfunction

    // One grant word, taken at the core edge nearest to the given time if the port is ready
    task timed_grant(logic [63:0] word, real moment, output bit on_time);
      wait_until(moment - core_period);
      @(negedge bus.core_clk);
      pin_dba_valid = 1'b1;
      pin_dba_data = word;
      -> pins;
      on_time = (bus.dba_ready === 1'b1);
      while (bus.dba_ready !== 1'b1) begin
        @(negedge bus.core_clk);
      end
      grants_accepted++;
      @(negedge bus.core_clk);
      pin_dba_valid = 1'b0;
      pin_dba_data = 64'($urandom) << 32 | 64'($urandom);
      -> pins;
    endtask

    // The next plan's grants, one for each of the current plan's last windows. The aim follows
    // the RTL's latencies: a window pops at its delimiter match, five lane cycles after the PHY
    // word that holds the delimiter's last bit, and a grant reaches the queue at the third lane
    // edge after the crossing takes it, three core cycles after acceptance. The offsets shift
    // the aim by up to two lane cycles.
    task timed_grants(frame_plan_c current, frame_plan_c next, int offsets[$]);
      int first;
      first = current.bursts[0].size() - next.bursts[0].size();
      for (int k = 0; k < next.bursts[0].size(); k++) begin
        burst_c target;
        burst_c b;
        logic [63:0] word;
        int match_word;
        real pop;
        bit on_time;
        target = current.bursts[0][first + k];
        b = next.bursts[0][k];
        while (!target.built) begin
          #20;
        end
        match_word = target.lead_before + target.lead_after + target.extra_words +
                     (target.bit_offset + 32 * target.delimiter_words() - 1) / 32;
        pop = target.seg_time + (match_word + 5 + offsets[k]) * HI_NS;
        word = grant_word(0, 1'b1, 1'b1, b.allocs[0], b.start, b.onu_id);
        b.sent_grants.push_back(word);
        timed_grant(word, pop - 2.5 * HI_NS - 3.0 * core_period, on_time);
        if (!on_time) begin
          $display("note: grant queue trial %0d of frame %0d waited for dba_ready", k, current.number);
        end
      end
    endtask

    task queue_depth_checks();
      frame_plan_c plans [$];
      int saved_last;
      int saved_allocations;
      wait_lanes_quiet();
      if (lane_rate[0] != 1'b1) begin
        bench_fail("bench: the grant queue checks need lane 0 at HI");
        return;
      end
      saved_last = last_bytes_max;
      saved_allocations = allocations_max;
      last_bytes_max = 64;
      allocations_max = 1;
      plans.push_back(plan_queue(1, 0, 10));
      plans.push_back(plan_queue(2, 8, 2));
      plans.push_back(plan_queue(3, 0, 2));
      plans.push_back(plan_queue(4, 0, 2));
      plans.push_back(plan_queue(5, 2, 0));
      last_bytes_max = saved_last;
      allocations_max = saved_allocations;

      send_grants(plans[0]);
      foreach (plans[n]) begin
        wait_until(frame_end_time);
        current_plan = plans[n];
        start_frame(plans[n]);
        case (n)
          0: timed_grants(plans[0], plans[1], '{0, 0, -1, 1, 0, -2, 2, 0, -1, 1});
          1: timed_grants(plans[1], plans[2], '{0, 0});
          2: timed_grants(plans[2], plans[3], '{-1, 1});
          3: timed_grants(plans[3], plans[4], '{-2, 2});
          default: begin
          end
        endcase
      end
      wait_until(frame_end_time);
      $display("note: grant queue checks, 10 grants timed to pops with ten descriptors queued and 6 with two");
    endtask

    // Short bursts beyond the lossless spacing. Each round opens one SDU per allocation of a
    // first burst that finds every slot free, then ends each with a single-codeword burst that
    // may be dropped. Each such burst also carries an SDU on a Port-ID of its own, which tells
    // whether the codeword was dropped.
    int stress_ports [4][STRESS_SDUS];
    sdu_c stress_open [4][STRESS_SDUS];
    int stress_first [4][STRESS_SDUS];
    int stress_fates [4][$];
    int next_fate = 0;
    int stress_dense = 0;

    function xgem_c preset_frame(sdu_c sdu, int length, bit last);
      xgem_c frame;
      frame = new(FRAME_DATA);
      frame.sdu = sdu;
      frame.port = sdu.port;
      frame.payload_len = length;
      frame.lf = last;
      return frame;
    endfunction

    function sdu_c stress_sdu(int lane, int port, int length);
      sdu_c sdu;
      port_record_c record;
      sdu = new(world.next_sdu_id, port, lane, world.epoch, length);
      world.next_sdu_id++;
      world.sdus_created++;
      record = world.port_record(port);
      record.lane = lane;
      record.sdus.push_back(sdu);
      sdu.resolved = 1'b1;
      sdu.mask = OUT_GOOD;
      return sdu;
    endfunction

    function int preset_words(alloc_c alloc);
      int bytes;
      bytes = 0;
      foreach (alloc.preset[i]) begin
        bytes += 8 + (alloc.preset[i].payload_len + 3) / 4 * 4;
      end
      return bytes / 4;
    endfunction

    function burst_c stress_burst(int lane, alloc_c allocs[$]);
      burst_c b;
      b = new(lane, 1, 0);
      b.stress = 1'b1;
      b.onu_index = 0;
      b.onu_id = world.onus[lane][0].onu_id;
      b.fs_words = 2;
      foreach (allocs[i]) begin
        allocs[i].words = preset_words(allocs[i]);
        b.fs_words += allocs[i].words;
        b.allocs.push_back(allocs[i]);
      end
      if (b.fs_words % 2 != 0) begin
        b.allocs[b.allocs.size() - 1].words++;
        b.fs_words++;
      end
      for (int c = 0; c < b.codewords(); c++) begin
        b.cw_force.push_back(chance(50) ? CW_FULL_T : CW_SOME);
      end
      b.extra_words = 0;
      b.lead_after = 3;
      b.bit_offset = rand_range(0, 31);
      return b;
    endfunction

    function frame_plan_c plan_stress(int number);
      frame_plan_c plan;
      int round;
      bit opening;
      bit closing;
      int dense_from;
      int dense_to;
      int end_word;
      plan = new(number);
      plan.rates[0] = 4'hF;
      round = (number - 1) / 2;
      opening = (number % 2 == 1);
      closing = (number == STRESS_ROUND_FRAMES);
      dense_from = opening ? 0 : STRESS_FIRST_FRAME;
      dense_to = closing ? 0 : (opening ? STRESS_FIRST_FRAME : STRESS_SDUS);
      end_word = 0;
      for (int lane = 0; lane < 4; lane++) begin
        int cursor;
        int previous_end;
        int previous_cw_end;
        int previous_rate;
        cursor = opening ? 400 : first_word;
        previous_end = -1000;
        previous_cw_end = -100000;
        previous_rate = 1;
        if (number == 1) begin
          for (int j = 0; j < STRESS_SDUS; j++) begin
            stress_ports[lane][j] = take_port(-1);
          end
        end
        if (opening) begin
          alloc_c allocs[$];
          burst_c b;
          stress_fates[lane].delete();
          for (int j = 0; j < STRESS_SDUS; j++) begin
            alloc_c alloc;
            alloc = new(0, 1'b0);
            if (number > 1) begin
              sdu_c closer;
              closer = stress_sdu(lane, stress_ports[lane][j], rand_range(1, 8));
              closer.fates.push_back(stress_open[lane][j].fates[stress_open[lane][j].fates.size() - 1]);
              closer.mask_no = OUT_ABSENT;
              alloc.preset.push_back(preset_frame(closer, closer.data.size(), 1'b1));
            end
            if (!closing) begin
              sdu_c opened;
              opened = stress_sdu(lane, stress_ports[lane][j], rand_range(5, 8));
              opened.mask_no = OUT_ERROR;
              stress_open[lane][j] = opened;
              stress_first[lane][j] = rand_range(1, 4);
              alloc.preset.push_back(preset_frame(opened, stress_first[lane][j], 1'b0));
            end
            allocs.push_back(alloc);
          end
          b = stress_burst(lane, allocs);
          place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
          plan.bursts[lane].push_back(b);
        end
        for (int j = dense_from; j < dense_to; j++) begin
          alloc_c allocs[$];
          alloc_c alloc;
          burst_c b;
          sdu_c binder;
          sdu_c opened;
          int fate;
          fate = next_fate;
          next_fate++;
          alloc = new(0, 1'b0);
          opened = stress_open[lane][j];
          alloc.preset.push_back(preset_frame(opened, opened.data.size() - stress_first[lane][j], 1'b1));
          binder = stress_sdu(lane, take_port(-1), rand_range(1, 4));
          binder.fates.push_back(fate);
          binder.mask_no = OUT_ABSENT;
          alloc.preset.push_back(preset_frame(binder, binder.data.size(), 1'b1));
          world.fate_binder[fate] = binder;
          world.fate_lane[fate] = lane;
          stress_fates[lane].push_back(fate);
          for (int k = 0; k < stress_fates[lane].size(); k++) begin
            opened.fates.push_back(stress_fates[lane][k]);
          end
          allocs.push_back(alloc);
          b = stress_burst(lane, allocs);
          place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
          plan.bursts[lane].push_back(b);
          stress_dense++;
        end
        if (cursor > end_word) begin
          end_word = cursor;
        end
      end
      plan.words = (end_word + 32 > 500) ? end_word + 32 : 500;
      return plan;
    endfunction

    // Slot overflow at the corrector. Empty bursts, each one short codeword, come every 90
    // cycles on every lane, and the corrector spends 28 cycles on a codeword with its burst
    // marker, so the lanes fall 22 cycles further behind with each burst until a codeword
    // finds its slot still in use and is dropped. That step is shorter than the 27 cycles
    // in which the corrector reads a slot, so a lane's first drop comes while its slot is
    // being read. Two errored codewords open each frame and hold every lane behind the
    // solver, which shortens the build-up. The lane that starts first is served first, and
    // the two lanes before it in the round run out of slots, so the lead goes to lanes 3, 1
    // and 3 to reach every lane. After a drain each lane sends one SDU, which must leave.
    int stress_slot_bursts [4] = '{0, 0, 0, 0};

    function frame_plan_c plan_slot_stress(int number);
      frame_plan_c plan;
      int leader;
      int end_word;
      plan = new(number);
      plan.rates[0] = 4'hF;
      leader = (2 * (number - STRESS_ROUND_FRAMES) + 1) % 4;
      end_word = 0;
      for (int lane = 0; lane < 4; lane++) begin
        int cursor;
        int previous_end;
        int previous_cw_end;
        int previous_rate;
        alloc_c allocs[$];
        alloc_c alloc;
        burst_c b;
        sdu_c sdu;
        cursor = STRESS_SLOT_START + ((lane == leader) ? 0 : STRESS_SLOT_LAG);
        previous_end = -1000;
        previous_cw_end = -100000;
        previous_rate = 1;
        for (int j = 0; j < STRESS_SLOT_BURSTS; j++) begin
          alloc = new(0, 1'b0);
          allocs.delete();
          allocs.push_back(alloc);
          b = stress_burst(lane, allocs);
          if (j >= 2) begin
            b.cw_force[0] = CW_CLEAN;
          end
          place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
          plan.bursts[lane].push_back(b);
          stress_slot_bursts[lane]++;
        end

        cursor += STRESS_SLOT_DRAIN;
        alloc = new(0, 1'b0);
        sdu = stress_sdu(lane, take_port(-1), rand_range(1, 8));
        alloc.preset.push_back(preset_frame(sdu, sdu.data.size(), 1'b1));
        allocs.delete();
        allocs.push_back(alloc);
        b = stress_burst(lane, allocs);
        place_burst(b, cursor, previous_end, previous_cw_end, previous_rate);
        plan.bursts[lane].push_back(b);
        if (cursor > end_word) begin
          end_word = cursor;
        end
      end
      plan.words = end_word;
      return plan;
    endfunction

    // Register ring protocol, before traffic
    task ring_protocol_checks();
      logic [15:0] value;
      bit answered;
      ring_frame_c response;
      ring_frame_c frame;
      longint arrival;
      logic [15:0] unused [6] = '{16'h0005, 16'h00FF, 16'h0106, 16'h0113, 16'h0180, 16'hFFFF};

      // Reset values and identity
      ring_read(REG_ID, value);
      if (value !== 16'h5D01) bench_fail($sformatf("ID reads %04h", value));
      ring_read(REG_RATE, value);
      if (value[3:0] !== 4'hF) bench_fail($sformatf("RATE reads %04h after reset", value));
      ring_read(REG_CONTROL, value);
      if (value[3:0] !== control_wanted) bench_fail($sformatf("CONTROL reads %04h", value));
      ring_read(REG_STATUS, value);
      if (value[4:0] !== 5'h1F) bench_fail($sformatf("STATUS reads %04h", value));
      for (int lane = 0; lane < 4; lane++) begin
        for (int part = 0; part < 4; part++) begin
          ring_read(lane_register(lane, part), value);
          if (value !== world.delimiter[lane][16 * part +: 16]) begin
            bench_fail($sformatf("DELIMITER of lane %0d word %0d reads %04h", lane, part, value));
          end
        end
        ring_read(lane_register(lane, 4), value);
        if (value[6:0] !== 7'd8) bench_fail($sformatf("THRESHOLD of lane %0d reads %04h", lane, value));
        ring_read(lane_register(lane, 5), value);
        if (value[7:0] !== 8'h20) bench_fail($sformatf("SEARCH_WORDS of lane %0d reads %04h", lane, value));
      end

      // Unused and read-only addresses
      foreach (unused[i]) begin
        ring_write(unused[i], 16'hFFFF);
        ring_read(unused[i], value);
        if (value !== 16'h0000) bench_fail($sformatf("unused address %04h reads %04h", unused[i], value));
      end
      ring_write(REG_ID, 16'h1234);
      ring_read(REG_ID, value);
      if (value !== 16'h5D01) bench_fail($sformatf("ID reads %04h after a write", value));
      ring_write(lane_register(2, 17), 16'h0077);
      ring_read(lane_register(2, 17), value);
      if (value !== 16'h0000) bench_fail($sformatf("LOSS_COUNT of lane 2 reads %04h after a write", value));

      // Scratch and a counter that is set by a write
      ring_write(REG_SCRATCH, 16'hA5C3);
      ring_read(REG_SCRATCH, value);
      if (value !== 16'hA5C3) bench_fail($sformatf("SCRATCH reads %04h", value));
      scratch_value = 16'hA5C3;
      ring_write(lane_register(1, 8), 16'h1200);
      world.count(1, C_BURSTS, 16'h1200);
      ring_write(lane_register(3, 15), 16'h0040);
      world.count(3, C_SDU_ERRORS, 16'h0040);
      sdu_errors_written[3] = 16'h0040;

      // A request for a node further on leaves with the hop count one lower, two cycles later
      ring_lock.get(1);
      ring_received.delete();
      ring_send({1'b0, 1'b1, 6'd3, 8'd0}, REG_SCRATCH, 16'h0F0F, arrival);
      repeat (8) @(negedge bus.ring_clk);
      #1;
      if (ring_received.size() != 1) begin
        bench_fail($sformatf("ring: %0d frames passed for a request with hop count 3", ring_received.size()));
      end else begin
        frame = ring_received.pop_front();
        if (frame.word[0] !== {1'b0, 1'b1, 6'd2, 8'd0} || frame.word[1] !== REG_SCRATCH || frame.word[2] !== 16'h0F0F) begin
          bench_fail($sformatf("ring: passed request is %04h %04h %04h", frame.word[0], frame.word[1], frame.word[2]));
        end
        if (frame.cycle != arrival + 1) begin
          bench_fail($sformatf("ring: passed request left %0d cycles after it was taken, not two ring cycles",
                               frame.cycle - arrival + 1));
        end
      end

      // A response from another node leaves unchanged
      ring_received.delete();
      ring_send(16'hC000, 16'h0321, 16'hBEEF, arrival);
      repeat (8) @(negedge bus.ring_clk);
      #1;
      if (ring_received.size() != 1) begin
        bench_fail($sformatf("ring: %0d frames passed for a response", ring_received.size()));
      end else begin
        frame = ring_received.pop_front();
        if (frame.word[0] !== 16'hC000 || frame.word[1] !== 16'h0321 || frame.word[2] !== 16'hBEEF || frame.cycle != arrival + 1) begin
          bench_fail($sformatf("ring: passed response is %04h %04h %04h after %0d cycles", frame.word[0], frame.word[1],
                               frame.word[2], frame.cycle - arrival + 1));
        end
      end

      // A second request while one is served comes back busy
      ring_received.delete();
      ring_word(1'b1, 16'h0000);
      ring_word(1'b0, REG_ID);
      ring_word(1'b0, 16'h0000);
      ring_word(1'b1, 16'h4000);
      ring_word(1'b0, REG_SCRATCH);
      ring_word(1'b0, 16'h9999);
      ring_word(1'b0, 16'h0000);
      repeat (300) begin
        @(negedge bus.ring_clk);
        pin_ring_in_data = 16'($urandom);
        -> pins;
      end
      pin_ring_in_data = 16'h0000;
      -> pins;
      #1;
      begin
        bit read_seen;
        bit busy_seen;
        read_seen = 1'b0;
        busy_seen = 1'b0;
        while (ring_received.size() > 0) begin
          frame = ring_received.pop_front();
          if (frame.word[1] == REG_ID && frame.word[0] === 16'h8000 && frame.word[2] === 16'h5D01) begin
            read_seen = 1'b1;
          end else if (frame.word[1] == REG_SCRATCH && frame.word[0] === 16'hC080) begin
            busy_seen = 1'b1;
          end else begin
            bench_fail($sformatf("ring: unexpected frame %04h %04h %04h", frame.word[0], frame.word[1], frame.word[2]));
          end
        end
        if (!read_seen || !busy_seen) begin
          bench_fail($sformatf("ring: read answered %0d, second request returned busy %0d", read_seen, busy_seen));
        end
      end
      ring_lock.put(1);
      ring_read(REG_SCRATCH, value);
      if (value !== scratch_value) bench_fail($sformatf("SCRATCH reads %04h after a refused write", value));
    endtask

    logic [15:0] scratch_value = 16'h0000;
    int sdu_errors_written [4] = '{0, 0, 0, 0};

    // Ring resets in each cycle of a write, with traffic running
    task ring_reset_checks();
      logic [15:0] value;
      #2000;
      for (int offset = 0; offset < 10; offset++) begin
        logic [15:0] cut;
        logic [15:0] second;
        longint arrival;
        longint reset_cycle;
        bit answered;
        ring_frame_c response;
        cut = 16'($urandom);
        second = 16'($urandom);
        ring_lock.get(1);
        ring_received.delete();
        fork
          ring_send({1'b0, 1'b1, 6'd0, 8'd0}, REG_SCRATCH, cut, arrival);
          begin
            @(negedge bus.ring_clk);
            repeat (offset) @(negedge bus.ring_clk);
            #2;
            reset_cycle = ring_cycle;
            pin_ring_rst_n = 1'b0;
            -> pins;
          end
        join
        wait (pin_ring_rst_n == 1'b0);
        #(RESET_NS);
        pin_ring_rst_n = 1'b1;
        -> pins;
        while (ring_received.size() > 0) begin
          ring_frame_c frame;
          frame = ring_received.pop_front();
          if (frame.cycle > reset_cycle) begin
            bench_fail($sformatf("ring: the write cut by the ring reset at offset %0d got a response", offset));
          end
        end
        ring_request(1'b1, REG_SCRATCH, second, 100, answered, response);
        ring_lock.put(1);
        if (answered && response.word[2] !== second) begin
          bench_fail($sformatf("ring: the write cut by the ring reset at offset %0d got a response", offset));
        end
        if (answered && response.word[0][7]) begin
          answered = 1'b0;
        end
        ring_read(REG_SCRATCH, value);
        if (answered ? value !== second : (value !== scratch_value && value !== cut && value !== second)) begin
          bench_fail($sformatf("ring: SCRATCH reads %04h after a reset at offset %0d (before %04h, cut %04h, then %04h %s)",
                               value, offset, scratch_value, cut, second, choose(answered, "answered", "not answered")));
        end
        scratch_value = value;
        #(real'(rand_range(100, 600)));
      end
      ring_read(REG_CONTROL, value);
      if (value[3:0] !== control_register) begin
        bench_fail($sformatf("CONTROL reads %04h after ring resets", value));
      end
      ring_resets_done = 10;
    endtask

    int ring_resets_done = 0;

    // Known-answer cases of the reference model
    task known_answer_checks();
      int file;
      int count;
      int mismatches;
      string line;
      mismatches = 0;

      // Header check
      file = $fopen("tests/cases/hec.txt", "r");
      if (file == 0) begin
        bench_fail("cannot read tests/cases/hec.txt");
      end else begin
        int kind;
        logic [63:0] header;
        logic [12:0] hec;
        int valid;
        count = 0;
        void'($fgets(line, file));
        while ($fscanf(file, "%h %h %h %h", kind, header, hec, valid) == 4) begin
          logic [12:0] mine;
          mine = (kind == 0) ? header_hec({13'b0, header[63:13]}, 51) : header_hec({45'b0, header[31:13]}, 19);
          if (mine !== hec || ((kind == 0 ? xgem_header_good(header) : fs_header_good(header[31:0])) != valid)) begin
            bench_fail($sformatf("HEC case %0d: %h gives %h, the model %h", count, header, mine, hec));
          end
          count++;
        end
        $fclose(file);
        known_cases += count;
      end

      // Scrambler
      file = $fopen("tests/cases/scrambler.txt", "r");
      if (file == 0) begin
        bench_fail("cannot read tests/cases/scrambler.txt");
      end else begin
        int onu;
        logic [63:0] seed_value;
        logic [255:0] sequence_bits;
        count = 0;
        void'($fgets(line, file));
        while ($fscanf(file, "%h %h %h", onu, seed_value, sequence_bits) == 3) begin
          byte unsigned zeros[];
          logic [255:0] mine;
          zeros = new[32];
          foreach (zeros[i]) zeros[i] = 0;
          scramble(zeros, onu);
          for (int k = 0; k < 256; k++) begin
            mine[255 - k] = zeros[k / 8][7 - k % 8];
          end
          if (mine !== sequence_bits || seed_value[57:0] !== {48'hFFFF_FFFF_FFFF, onu[9:0]}) begin
            bench_fail($sformatf("scrambler case %0d (ONU-ID %0d) differs from the model", count, onu));
          end
          count++;
        end
        $fclose(file);
        known_cases += count;
      end

      // Delimiter correlation
      file = $fopen("tests/cases/delimiter.txt", "r");
      if (file == 0) begin
        bench_fail("cannot read tests/cases/delimiter.txt");
      end else begin
        int rate;
        int threshold;
        logic [63:0] pattern;
        logic [31:0] words [3];
        int found;
        int index;
        int offset;
        int distance;
        count = 0;
        void'($fgets(line, file));
        while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h", rate, threshold, pattern, words[0], words[1], words[2],
                       found, index, offset, distance) == 10) begin
          bit stream[$];
          int first;
          for (int w = 0; w < 3; w++) begin
            for (int i = 31; i >= 0; i--) begin
              stream.push_back(words[w][i]);
            end
          end
          first = -1;
          for (int k = 0; k < 32; k++) begin
            int expected;
            int mine;
            int bits;
            void'($fscanf(file, "%h", expected));
            bits = rate ? 64 : 32;
            mine = 0;
            for (int i = 0; i < bits; i++) begin
              if (stream[64 + k + 1 - bits + i] != pattern[63 - i]) begin
                mine++;
              end
            end
            if (mine != expected) begin
              bench_fail($sformatf("delimiter case %0d window %0d: distance %0d, the model %0d", count, k, mine, expected));
            end
            if (first < 0 && mine <= threshold) begin
              first = k;
            end
          end
          if ((first >= 0) != found || (found && first != index)) begin
            bench_fail($sformatf("delimiter case %0d: first window %0d, the model %0d", count, first, index));
          end
          count++;
        end
        $fclose(file);
        known_cases += count;
      end

      // Reed-Solomon
      for (int high = 1; high >= 0; high--) begin
        file = $fopen(choose(high, "tests/cases/rs_hi.txt", "tests/cases/rs_lo.txt"), "r");
        if (file == 0) begin
          bench_fail("cannot read the Reed-Solomon cases");
          continue;
        end
        count = 0;
        void'($fgets(line, file));
        begin
          int length;
          int errors;
          int flag;
          int degree;
          int roots;
          int two_t;
          two_t = high ? 32 : 16;
          while ($fscanf(file, "%h %h %h %h %h", length, errors, flag, degree, roots) == 5) begin
            byte unsigned received[];
            byte unsigned syndrome[0:31];
            byte unsigned decoded[];
            byte unsigned locator[0:33];
            int status;
            int found;
            int my_degree;
            int my_roots;
            bit risk;
            int value;
            received = new[length + two_t];
            foreach (received[i]) begin
              void'($fscanf(file, "%h", value));
              received[i] = 8'(value);
            end
            rs_syndromes(received, two_t, syndrome);
            for (int j = 0; j < two_t; j++) begin
              void'($fscanf(file, "%h", value));
              if (syndrome[j] != value) begin
                bench_fail($sformatf("RS case %0d: syndrome %0d differs from the model", count, j));
              end
            end
            status = rs_decode(received, two_t, decoded, found, risk, locator, my_degree, my_roots);
            for (int j = 0; j <= two_t / 2; j++) begin
              void'($fscanf(file, "%h", value));
              if (flag == 0 && locator[j] != value) begin
                bench_fail($sformatf("RS case %0d: locator coefficient %0d differs from the model", count, j));
              end
            end
            if ((status == DECODE_FAILED) != flag || (flag == 0 && my_degree != degree) || (flag == 0 && my_roots != roots)) begin
              bench_fail($sformatf("RS case %0d: flag %0d degree %0d roots %0d, the model %0d %0d %0d", count,
                                   status == DECODE_FAILED, my_degree, my_roots, flag, degree, roots));
            end
            for (int i = 0; i < length; i++) begin
              void'($fscanf(file, "%h", value));
              if ((flag ? received[i] : decoded[i]) != value) begin
                bench_fail($sformatf("RS case %0d: data byte %0d differs from the model", count, i));
                break;
              end
            end
            count++;
          end
        end
        $fclose(file);
        known_cases += count;
      end

      // The coder against itself: encode, damage, decode
      for (int trial = 0; trial < 60; trial++) begin
        byte unsigned data[];
        byte unsigned parity[];
        byte unsigned codeword[];
        byte unsigned syndrome[0:31];
        byte unsigned decoded[];
        byte unsigned locator[0:33];
        int two_t;
        int length;
        int errors;
        int status;
        int found;
        int degree;
        int roots;
        bit risk;
        int positions[$];
        two_t = (trial % 2) ? 32 : 16;
        length = (trial % 3 == 0) ? ((two_t == 32) ? 216 : 232) : 8 * rand_range(1, (two_t == 32) ? 27 : 29);
        data = new[length];
        foreach (data[i]) data[i] = 8'($urandom);
        rs_encode(data, two_t, parity);
        codeword = new[length + two_t];
        foreach (data[i]) codeword[i] = data[i];
        foreach (parity[i]) codeword[length + i] = parity[i];
        rs_syndromes(codeword, two_t, syndrome);
        for (int j = 0; j < two_t; j++) begin
          if (syndrome[j] != 0) bench_fail("RS: encoded codeword has a syndrome");
        end
        errors = rand_range(1, two_t / 2);
        for (int i = 0; i < codeword.size(); i++) positions.push_back(i);
        positions.shuffle();
        decoded = codeword;
        for (int e = 0; e < errors; e++) begin
          decoded[positions[e]] ^= 8'(rand_range(1, 255));
        end
        status = rs_decode(decoded, two_t, decoded, found, risk, locator, degree, roots);
        if (status != DECODE_CORRECTED || found != errors) bench_fail("RS: errors up to t not corrected");
        foreach (codeword[i]) begin
          if (decoded[i] != codeword[i]) begin
            bench_fail("RS: corrected codeword differs");
            break;
          end
        end
      end
      $display("note: %0d known-answer cases of the reference model checked", known_cases);
    endtask

    int known_cases = 0;

    // Bursts of the reference model played on lane 0, HI after reset, LO after a core reset
    task replay_cases();
      replay_file("tests/cases/bursts_hi.txt", 1);
      check_counters(4'h1);
      drain();
      world.core_reset($realtime);
      world.egress_core_reset();
      control_register = 4'h0;
      pulse_reset(1'b1, 1'b0, 4'h0, RESET_NS);
      wait_status(5'h1F, 40);
      configure_registers(1'b1);
      replay_file("tests/cases/bursts_lo.txt", 0);
    endtask

    task replay_file(string name, int rate);
      int file;
      string line;
      string keyword;
      model_case_c cases[$];
      model_case_c current;
      int index;
      int counts [10];
      file = $fopen(name, "r");
      if (file == 0) begin
        bench_fail($sformatf("cannot read %s", name));
        return;
      end
      current = null;
      while ($fgets(line, file)) begin
        logic [127:0] value;
        logic [63:0] word;
        int a;
        int b;
        int c;
        if (line.len() < 3 || line.substr(0, 1) == "//") begin
          continue;
        end
        void'($sscanf(line, "%s", keyword));
        case (keyword)
          "case": begin
            current = new();
            cases.push_back(current);
          end
          "config": begin
            void'($sscanf(line, "%s %h %h %h %h", keyword, current.rate, current.delimiter, current.threshold, current.search));
            if (current.rate != rate || current.delimiter != world.delimiter[0] || current.threshold != world.threshold[0] ||
                current.search != world.search_words[0]) begin
              bench_fail($sformatf("bench: %s asks for registers the replay does not set", name));
            end
          end
          "grant": begin
            void'($sscanf(line, "%s %h", keyword, word));
            current.grants.push_back(word);
          end
          "phy": begin
            void'($sscanf(line, "%s %h %h", keyword, a, word));
            current.valid.push_back(a[0]);
            current.words.push_back(word[31:0]);
          end
          "sdu": begin
            sdu_c sdu;
            port_record_c record;
            void'($sscanf(line, "%s %h %h %h", keyword, a, b, c));
            sdu = new(world.next_sdu_id, a, 0, world.epoch, 0);
            world.next_sdu_id++;
            world.sdus_created++;
            sdu.resolved = 1'b1;
            sdu.mask = b ? OUT_ERROR : OUT_GOOD;
            sdu.note = "model case";
            current.sdus.push_back(sdu);
            current.lengths.push_back(c);
          end
          "beat": begin
            sdu_c sdu;
            void'($sscanf(line, "%s %h", keyword, value));
            current.beats.push_back(value);
          end
          "counts": begin
            void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h", keyword, counts[0], counts[1], counts[2], counts[3],
                          counts[4], counts[5], counts[6], counts[7], counts[8], counts[9]));
            current.counts = counts;
          end
          default: begin
          end
        endcase
      end
      $fclose(file);

      // SDU bytes from the beats, in order
      foreach (cases[i]) begin
        int beat;
        beat = 0;
        foreach (cases[i].sdus[k]) begin
          sdu_c sdu;
          port_record_c record;
          int length;
          sdu = cases[i].sdus[k];
          length = cases[i].lengths[k];
          sdu.data = new[length];
          for (int n = 0; n < length; n++) begin
            sdu.data[n] = cases[i].beats[beat + n / 16][127 - 8 * (n % 16) -: 8];
          end
          beat += (length + 15) / 16;
          record = world.port_record(sdu.port);
          record.lane = 0;
          record.sdus.push_back(sdu);
        end
      end

      // Four cases to a frame, each window at a start of the bench's own
      index = 0;
      while (index < cases.size()) begin
        frame_plan_c plan;
        int cursor;
        int previous_end;
        int previous_cw_end;
        int previous_rate;
        plan = new(index);
        plan.rates[0] = lane_rate;
        plan.rates[1] = {lane_rate[3:1], rate[0]};
        plan.phases = 1;
        cursor = first_word;
        previous_end = -1000;
        previous_cw_end = -1000;
        previous_rate = lane_rate[0];
        if (rate == 0 && lane_rate[0] == 1'b1) begin
          burst_c dummy;
          dummy = planned_burst(0, 1, BURST_NORMAL, 1);
          dummy.cw_force = '{CW_CLEAN};
          dummy.size_mode = 1;
          dummy.delimiter_errors = 0;
          dummy.gap_count = 0;
          foreach (dummy.allocs[k]) begin
            dummy.allocs[k].hec_fail = 1'b0;
            dummy.allocs[k].overrun = 1'b0;
            dummy.allocs[k].badport_first = 1'b0;
          end
          dummy.bip_bad = 1'b0;
          place_burst(dummy, cursor, previous_end, previous_cw_end, previous_rate);
          plan.bursts[0].push_back(dummy);
          plan.phases = 2;
          dummy_bursts++;
        end
        for (int k = 0; k < 4 && index < cases.size(); k++) begin
          burst_c b;
          model_case_c one;
          int start;
          one = cases[index];
          index++;
          b = new(0, rate, 0);
          b.kind = BURST_EXTERNAL;
          b.lead_before = 0;
          b.phase = plan.phases - 1;
          start = cursor;
          if (rate != previous_rate) begin
            start = previous_end + 120;
          end
          b.start = start;
          foreach (one.grants[g]) begin
            logic [63:0] word;
            word = one.grants[g];
            if (g == 0) begin
              word[45:30] = 16'(start);
            end
            b.raw_grants.push_back(word);
          end
          foreach (one.words[w]) begin
            b.seg_data.push_back(one.words[w]);
            b.seg_valid.push_back(one.valid[w]);
          end
          previous_end = start + one.words.size() * b.multiplier();
          previous_rate = rate;
          cursor = previous_end + 40 * b.multiplier();
          plan.bursts[0].push_back(b);
          case_counts = one.counts;
          if (verbose) begin
            $display("note: model case %0d at word %0d of frame %0d, %0d PHY words", index - 1, start, plan.number,
                     one.words.size());
          end
        end
        plan.words = cursor + 32;
        if (plan.words < 700) begin
          plan.words = 700;
        end
        lane_rate = plan.rates[plan.phases - 1];
        send_grants(plan);
        wait_until(frame_end_time);
        current_plan = plan;
        start_frame(plan);
        wait_until(frame_end_time);
      end

      // Counters the model gives after the last case, and the dummy burst
      world.expected_min[0][C_BURSTS] = case_counts[0] + dummy_bursts;
      world.expected_min[0][C_BURSTS_LOST] = case_counts[1];
      world.expected_min[0][C_CW_CORRECTED] = case_counts[2];
      world.expected_min[0][C_CW_UNCORRECTABLE] = case_counts[3];
      world.expected_min[0][C_CW_DROPPED] = case_counts[4];
      world.expected_min[0][C_HEC_ERRORS] = case_counts[5];
      world.expected_min[0][C_BIP_ERRORS] = case_counts[6];
      world.expected_min[0][C_PORTID_DROPPED] = case_counts[8];
      world.expected_min[0][C_LOSS_COUNT] = case_counts[9];
      for (int c = 0; c < COUNTERS; c++) begin
        world.expected_max[0][c] = world.expected_min[0][c];
      end
      // The start-up grant to lane 0, dropped while the lane is disabled, may lose its burst
      world.expected_max[0][C_BURSTS_LOST] += 1;
      world.expected_max[0][C_LOSS_COUNT] += 1;
      model_sdu_errors = case_counts[7];
      dummy_bursts = 0;
    endtask

    int case_counts [10];
    int dummy_bursts = 0;
    int model_sdu_errors = -1;

    // Wait until the lanes are quiet and egress has stopped
    task drain();
      bit busy;
      do begin
        #500;
        busy = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          if (phy_queue[lane].size() > 0 || lane_busy_until[lane] > $realtime - 100.0) begin
            busy = 1'b1;
          end
        end
      end while (busy);
      do begin
        #500;
      end while ($realtime - last_egress < 1500.0);
    endtask

    // Counters against the model
    task check_counters(logic [3:0] lanes);
      logic [15:0] value;
      void'(world.count_outcomes());
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane]) begin
          continue;
        end
        for (int c = 0; c < COUNTERS; c++) begin
          int low;
          int high;
          ring_read(lane_register(lane, 8 + c), value);
          if (verbose) begin
            $display("note: lane %0d %s = %0d (model %0d to %0d)", lane, counter_name(c), value,
                     world.expected_min[lane][c], world.expected_max[lane][c]);
          end
          low = world.expected_min[lane][c];
          high = world.expected_max[lane][c];
          if (c == C_SDU_ERRORS) begin
            low = world.error_seen_lane[lane] + sdu_errors_written[lane];
            high = low;
            if (test_name == "cases" && lane == 0 && model_sdu_errors >= 0 && model_sdu_errors != world.error_seen_lane[lane]) begin
              bench_fail($sformatf("lane 0: %0d SDUs left with egr_error, the model gives %0d", world.error_seen_lane[lane],
                                   model_sdu_errors));
            end
          end
          if (!counter_in(value, low, high)) begin
            if (low == high) begin
              bench_fail($sformatf("lane %0d %s reads %0d, expected %0d", lane, counter_name(c), value, low & 16'hFFFF));
            end else begin
              bench_fail($sformatf("lane %0d %s reads %0d, expected %0d to %0d", lane, counter_name(c), value, low, high));
            end
          end
        end
      end
    endtask

    // What the counters of the loss runs tell of a failure. No SDU of these runs may end in
    // error, since every codeword is correctable and no loss reaches an open SDU's ONU.
    task loss_reasons();
      logic [15:0] value;
      logic [15:0] dropped;
      for (int lane = 0; lane < 4; lane++) begin
        ring_read(lane_register(lane, 8 + C_SDU_ERRORS), value);
        if (value != 0) begin
          bench_fail($sformatf("%s: lane %0d counts %0d SDUs ended with egr_error, but no loss on the line reached the ONU of an SDU between two of its fragments",
                               test_name, lane, value));
        end
        if (test_name != "hec_storm") begin
          continue;
        end
        if (lane == directed_lane) begin
          ring_read(lane_register(lane, 8 + C_HEC_ERRORS), value);
          if (value != 16'(world.expected_min[lane][C_HEC_ERRORS])) begin
            bench_fail($sformatf("hec_storm: lane %0d counts %0d HEC errors for the %0d XGEM headers that fail on its line",
                                 lane, value, world.expected_min[lane][C_HEC_ERRORS]));
          end
        end
        ring_read(lane_register(lane, 8 + C_LOSS_COUNT), value);
        ring_read(lane_register(lane, 8 + C_CW_DROPPED), dropped);
        if (int'(value) > world.expected_max[lane][C_LOSS_COUNT] && dropped == 0) begin
          bench_fail($sformatf("hec_storm: lane %0d counts %0d losses, %0d more than its line and the start-up give, and no dropped codeword, so the shared stream queue dropped its items",
                               lane, value, int'(value) - world.expected_max[lane][C_LOSS_COUNT]));
        end
      end
    endtask

    function bit counter_in(logic [15:0] value, int low, int high);
      for (int v = low; v <= high; v++) begin
        if (value == 16'(v)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Stress outcomes: each binder tells whether its codeword was dropped
    task settle_stress();
      int dropped [4];
      int slot_dropped [4];
      int total;
      dropped = '{0, 0, 0, 0};
      world.bind_fates();
      foreach (world.fate_binder[fate]) begin
        if (world.fate_value[fate] == 0) begin
          dropped[world.fate_lane[fate]]++;
        end
      end
      total = 0;
      for (int lane = 0; lane < 4; lane++) begin
        world.count(lane, C_CW_DROPPED, dropped[lane]);
        world.count(lane, C_LOSS_COUNT, dropped[lane]);
        world.count(lane, C_CW_CORRECTED, -dropped[lane]);
        total += dropped[lane];
      end
      $display("note: %0d of %0d single-codeword bursts dropped (lanes %0d %0d %0d %0d)", total, stress_dense,
               dropped[0], dropped[1], dropped[2], dropped[3]);
      if (total == 0) begin
        bench_fail("stress: no codeword was dropped, so the bursts did not go beyond the decoder");
      end

      // No SDU tells which empty codeword of the slot frames was dropped, so their count is
      // read back, and the loss count must then have moved by the same number
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] value;
        ring_read(lane_register(lane, 8 + C_CW_DROPPED), value);
        slot_dropped[lane] = int'(value) - world.expected_min[lane][C_CW_DROPPED];
        if (slot_dropped[lane] < 1 || slot_dropped[lane] > stress_slot_bursts[lane]) begin
          bench_fail($sformatf("stress: lane %0d dropped %0d of its %0d codewords in the slot frames", lane,
                               slot_dropped[lane], stress_slot_bursts[lane]));
        end
        world.count(lane, C_CW_DROPPED, slot_dropped[lane]);
        world.count(lane, C_LOSS_COUNT, slot_dropped[lane]);
      end
      $display("note: %0d, %0d, %0d and %0d codewords dropped for want of a slot in the slot frames", slot_dropped[0],
               slot_dropped[1], slot_dropped[2], slot_dropped[3]);
    endtask

    task finish_run();
      int failures;
      real gbps;
      drain();
      if (test_name == "stress") begin
        settle_stress();
      end
      if (test_name == "loss_others" || test_name == "hec_storm") begin
        loss_reasons();
      end
      check_counters(4'hF);
      failures = world.check_egress();
      if (export_bursts) begin
        export_expectations();
      end
      foreach (world.ports[port]) begin
        if (world.ports[port].open != null && port < 1024 && world.ctx_state[port] == CTX_CLOSED &&
            !lane_disturbed[world.ports[port].lane >= 0 ? world.ports[port].lane : 0]) begin
          bench_fail($sformatf("egress: an SDU on Port-ID %0d never ended", port));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (cdr_count_checked[lane] && test_name != "rate" && test_name != "switch_lead" && test_name != "cases" &&
            cdr_pulses[lane] != windows_expected[lane]) begin
          bench_fail($sformatf("phy%0d_cdr_rst pulsed %0d times for %0d windows", lane, cdr_pulses[lane], windows_expected[lane]));
        end
      end
      $display("note: %0d SDUs sent, %0d left good and %0d with egr_error, %0d beats, %0d codewords built (%0d corrected, %0d uncorrectable)",
               world.sdus_created, world.good_seen, world.error_seen, egress_beats,
               world.codewords_built[0] + world.codewords_built[1] + world.codewords_built[2] + world.codewords_built[3],
               world.corrected_built, world.uncorrectable_built);
      $display("note: windows per lane %0d %0d %0d %0d, CDR reset pulses %0d %0d %0d %0d", windows_expected[0],
               windows_expected[1], windows_expected[2], windows_expected[3], cdr_pulses[0], cdr_pulses[1],
               cdr_pulses[2], cdr_pulses[3]);
      $display("note: rate switches per lane %0d %0d %0d %0d, lane resets %0d, ring resets %0d, grants %0d",
               rate_switches[0], rate_switches[1], rate_switches[2], rate_switches[3], lane_resets_done, ring_resets_done,
               grants_accepted);
      if (test_name == "sustained") begin
        longint words;
        words = words_counted[0] + words_counted[1] + words_counted[2] + words_counted[3];
        gbps = 32.0 * real'(words) / (count_to - count_from);
        $display("note: %0d line words on four lanes in %0.1f ns, %0.3f Gb/s", words, count_to - count_from, gbps);
        if (bench_errors == 0) begin
          $display("FIGURE sustained_gbps %0.3f", gbps);
        end
      end
      if (scan_freeze_runs) begin
        scan_freeze_check();
      end
      if (test_name == "reset_sweep" && sweep_resets_done != 2 * SWEEP_RESET_FRAMES) begin
        bench_fail($sformatf("reset sweep: %0d lane resets made, %0d planned", sweep_resets_done, 2 * SWEEP_RESET_FRAMES));
      end
      if (bench_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in run %s", bench_errors, test_name);
      end
      $finish;
    endtask

    // Watchdog
    real watchdog_ns = 200000.0;

    task watchdog();
      #1;
      wait (started);
      #(watchdog_ns);
      $display("BENCH FAIL watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns);
      $finish;
    endtask

    function new(virtual deframer_bench_if bus);
      this.bus = bus;
      ring_lock = new(1);
      if (!$value$plusargs("period_ns=%f", core_period)) begin
        core_period = 1.0;
      end
    endfunction

    task run();
      for (int lane = 0; lane < 4; lane++) begin
        pin_phy_data[lane] = IDLE_WORD;
        -> pins;
      end
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "sustained";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      void'($urandom(seed));
      verbose = $test$plusargs("verbose");
      trace_ring = $test$plusargs("trace_ring");
      export_bursts = $test$plusargs("export");
      if (!$value$plusargs("trace_port=%d", trace_port)) begin
        trace_port = -1;
      end
      code_init();
      world = new();
      world.trace_port = trace_port;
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
      started = 1'b1;
      run_test();
      finish_run();
    endtask

  endclass

endpackage
