// Unit testbench of rs_decoder, driven and checked from one scenario file
`timescale 1ns / 1ps

module decoder_tb;

  localparam int MAX_ITEMS = 2048;
  localparam int MAX_WORDS = 65536;
  localparam int FIFO_DEPTH = 16;

  // Item kinds
  localparam int ITEM_CODEWORD = 0;
  localparam int ITEM_START = 1;
  localparam int ITEM_LOST = 2;
  localparam int ITEM_RESET = 3;

  logic clock = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clock = ~clock;

  logic [3:0][63:0]  fifo_data;
  logic [3:0][15:0]  fifo_tag;
  logic [3:0]        fifo_valid;
  logic [3:0]        fifo_pop;
  logic [3:0][255:0] synd_data;
  logic [3:0][1:0]   synd_slot;
  logic [3:0]        synd_rate;
  logic [3:0][4:0]   synd_words;
  logic [3:0]        synd_valid;
  logic [3:0]        synd_ack;
  logic [3:0]        lane_ready;
  logic              dec_valid;
  logic [1:0]        dec_lane;
  logic [1:0]        dec_kind;
  logic [63:0]       dec_data;
  logic              dec_first;
  logic              dec_last;
  logic              dec_burst_last;
  logic              flag_valid;
  logic [1:0]        flag_lane;
  logic              flag_uncorrectable;
  logic [3:0]        ev_bursts;
  logic [3:0]        ev_bursts_lost;
  logic [3:0]        ev_cw_corrected;
  logic [3:0]        ev_cw_uncorrectable;
  logic [3:0]        ev_cw_dropped;

  rs_decoder dut (
    .clock               (clock),
    .rst_n               (rst_n),
    .fifo_data           (fifo_data),
    .fifo_tag            (fifo_tag),
    .fifo_valid          (fifo_valid),
    .fifo_pop            (fifo_pop),
    .synd_data           (synd_data),
    .synd_slot           (synd_slot),
    .synd_rate           (synd_rate),
    .synd_words          (synd_words),
    .synd_valid          (synd_valid),
    .synd_ack            (synd_ack),
    .lane_ready          (lane_ready),
    .dec_valid           (dec_valid),
    .dec_lane            (dec_lane),
    .dec_kind            (dec_kind),
    .dec_data            (dec_data),
    .dec_first           (dec_first),
    .dec_last            (dec_last),
    .dec_burst_last      (dec_burst_last),
    .flag_valid          (flag_valid),
    .flag_lane           (flag_lane),
    .flag_uncorrectable  (flag_uncorrectable),
    .ev_bursts           (ev_bursts),
    .ev_bursts_lost      (ev_bursts_lost),
    .ev_cw_corrected     (ev_cw_corrected),
    .ev_cw_uncorrectable (ev_cw_uncorrectable),
    .ev_cw_dropped       (ev_cw_dropped)
  );

  // Scenario
  string scenario_name;
  int drops_allowed;
  int min_drops;
  int min_slot_drops;
  int min_late_drops;
  int min_queue_cuts;
  int latency_limit;
  int max_cycles;

  int item_count;
  int item_kind [MAX_ITEMS];
  int item_lane [MAX_ITEMS];
  int item_start [MAX_ITEMS];
  int item_period [MAX_ITEMS];
  int item_rate [MAX_ITEMS];
  int item_words [MAX_ITEMS];
  int item_burst_last [MAX_ITEMS];
  int item_pushed [MAX_ITEMS];
  int item_synd_given [MAX_ITEMS];
  int item_synd_delay [MAX_ITEMS];
  int item_flag [MAX_ITEMS];
  int item_corrected [MAX_ITEMS];
  int item_check [MAX_ITEMS];
  int item_wait_check [MAX_ITEMS];
  int item_received [MAX_ITEMS];
  int item_expected [MAX_ITEMS];
  int item_length [MAX_ITEMS];
  logic [63:0]  item_marker [MAX_ITEMS];
  logic [255:0] item_syndromes [MAX_ITEMS];
  logic [63:0]  words [MAX_WORDS];
  int word_count;

  int lane_items [4][$];
  int expect_items [4][$];

  // Results
  int errors = 0;
  int cycle = 0;
  int popped_last [MAX_ITEMS];
  int acked [MAX_ITEMS];
  int first_out [MAX_ITEMS];
  int last_out [MAX_ITEMS];
  int flag_out [MAX_ITEMS];
  int dropped [MAX_ITEMS];
  int optional [MAX_ITEMS];
  int discarded [MAX_ITEMS];
  int cut [MAX_ITEMS];
  int popped_first [MAX_ITEMS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s cycle %0d: %s", scenario_name, cycle, message);
    end
  endtask

  task automatic load_scenario(input string path);
    int file;
    int status;
    string tag;
    string key;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    item_count = 0;
    word_count = 0;
    drops_allowed = 0;
    min_drops = 0;
    min_slot_drops = 0;
    min_late_drops = 0;
    min_queue_cuts = 0;
    latency_limit = 0;
    max_cycles = 200000;
    forever begin
      status = $fscanf(file, "%s", tag);
      if (status != 1 || tag == "end") begin
        break;
      end
      if (tag == "scenario") begin
        status = $fscanf(file, "%s", scenario_name);
      end else if (tag == "option") begin
        status = $fscanf(file, "%s %d", key, value);
        if (key == "drops_allowed") begin
          drops_allowed = value;
        end
        if (key == "min_drops") begin
          min_drops = value;
        end
        if (key == "min_slot_drops") begin
          min_slot_drops = value;
        end
        if (key == "min_late_drops") begin
          min_late_drops = value;
        end
        if (key == "min_queue_cuts") begin
          min_queue_cuts = value;
        end
        if (key == "latency_limit") begin
          latency_limit = value;
        end
        if (key == "max_cycles") begin
          max_cycles = value;
        end
      end else if (tag == "M") begin
        item_kind[item_count] = ITEM_START;
        status = $fscanf(file, "%d %d %d %h", item_lane[item_count], item_kind[item_count],
                         item_start[item_count], item_marker[item_count]);
        lane_items[item_lane[item_count]].push_back(item_count);
        expect_items[item_lane[item_count]].push_back(item_count);
        item_count++;
      end else if (tag == "R") begin
        item_kind[item_count] = ITEM_RESET;
        status = $fscanf(file, "%d %d %d", item_lane[item_count], item_start[item_count],
                         item_length[item_count]);
        lane_items[item_lane[item_count]].push_back(item_count);
        expect_items[item_lane[item_count]].push_back(item_count);
        item_count++;
      end else if (tag == "C") begin
        int index;
        index = item_count;
        item_kind[index] = ITEM_CODEWORD;
        status = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d",
                         item_lane[index], item_start[index], item_period[index], item_rate[index],
                         item_words[index], item_burst_last[index], item_pushed[index],
                         item_synd_given[index], item_synd_delay[index], item_flag[index],
                         item_corrected[index], item_check[index], item_wait_check[index]);
        item_received[index] = word_count;
        for (int word = 0; word < item_words[index]; word++) begin
          status = $fscanf(file, "%h", words[word_count]);
          word_count++;
        end
        status = $fscanf(file, "%h", item_syndromes[index]);
        item_expected[index] = word_count;
        for (int word = 0; word < item_words[index] - (item_rate[index] != 0 ? 4 : 2); word++) begin
          status = $fscanf(file, "%h", words[word_count]);
          word_count++;
        end
        lane_items[item_lane[index]].push_back(index);
        expect_items[item_lane[index]].push_back(index);
        if (item_pushed[index] != item_words[index] || item_synd_given[index] == 0) begin
          // A codeword cut by a lane reset can only leave as a dropped item
          cut[index] = 1;
          optional[index] = 1;
        end
        item_count++;
      end else begin
        $display("ERROR unknown tag %s in %s", tag, path);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // Lanes: FIFO model, entry pacing, syndrome handshake and resets
  logic [63:0] lane_fifo_data [4][$];
  logic [15:0] lane_fifo_tag [4][$];
  int          lane_fifo_item [4][$];
  int          lane_position [4];
  int          lane_entry [4];
  int          lane_begin [4];
  int          lane_free [4];
  int          lane_reset_end [4];
  int          codeword_slot [MAX_ITEMS];
  int          synd_queue [4][$];
  int          synd_ready [4][$];
  int          synd_gap [4];

  function automatic logic [15:0] entry_tag(input int index, input int entry, input int slot);
    logic [15:0] tag;
    tag = 16'h0000;
    tag[13:12] = 2'(slot);
    tag[11] = (entry == 0);
    tag[10] = (entry == item_words[index] - 1);
    tag[9] = (item_burst_last[index] != 0);
    tag[8] = (item_rate[index] != 0);
    return tag;
  endfunction

  task automatic push_entry(input int lane, input logic [63:0] data, input logic [15:0] tag, input int index);
    if (lane_fifo_data[lane].size() >= FIFO_DEPTH) begin
      fail($sformatf("lane %0d FIFO overflow", lane));
    end else begin
      lane_fifo_data[lane].push_back(data);
      lane_fifo_tag[lane].push_back(tag);
      lane_fifo_item[lane].push_back(index);
    end
  endtask

  task automatic drive_lane(input int lane);
    int index;
    // Pop where the DUT took the head entry in the cycle just ended
    if (fifo_valid[lane] && fifo_pop[lane]) begin
      if (lane_fifo_tag[lane][0][11] && lane_fifo_tag[lane][0][15:14] == 2'd0) begin
        popped_first[lane_fifo_item[lane][0]] = cycle;
      end
      if (lane_fifo_tag[lane][0][10] && lane_fifo_tag[lane][0][15:14] == 2'd0) begin
        popped_last[lane_fifo_item[lane][0]] = cycle;
      end
      void'(lane_fifo_data[lane].pop_front());
      void'(lane_fifo_tag[lane].pop_front());
      void'(lane_fifo_item[lane].pop_front());
    end

    // Syndrome handshake
    if (synd_ack[lane]) begin
      if (!synd_valid[lane] && lane_ready[lane]) begin
        fail($sformatf("lane %0d synd_ack without synd_valid", lane));
      end else begin
        acked[synd_queue[lane][0]] = cycle;
        void'(synd_queue[lane].pop_front());
        void'(synd_ready[lane].pop_front());
        synd_gap[lane] = 1;
      end
    end else begin
      synd_gap[lane] = 0;
    end

    // Lane reset in progress
    if (lane_reset_end[lane] > cycle) begin
      return;
    end
    if (lane_reset_end[lane] == cycle) begin
      lane_free[lane] = cycle;
    end

    if (lane_position[lane] >= lane_items[lane].size()) begin
      return;
    end
    index = lane_items[lane][lane_position[lane]];
    if (lane_entry[lane] == 0) begin
      lane_begin[lane] = (item_start[index] > lane_free[lane]) ? item_start[index] : lane_free[lane];
    end

    if (item_kind[index] == ITEM_RESET) begin
      if (cycle >= lane_free[lane] + item_start[index]) begin
        // Entries still in the FIFO are lost with it
        foreach (lane_fifo_item[lane][position]) begin
          if (item_kind[lane_fifo_item[lane][position]] != ITEM_CODEWORD) begin
            optional[lane_fifo_item[lane][position]] = 1;
          end
        end
        reset_cycle[lane] = cycle;
        lane_reset_end[lane] = cycle + item_length[index];
        lane_fifo_data[lane].delete();
        lane_fifo_tag[lane].delete();
        lane_fifo_item[lane].delete();
        synd_queue[lane].delete();
        synd_ready[lane].delete();
        lane_position[lane]++;
        lane_entry[lane] = 0;
      end
    end else if (item_kind[index] != ITEM_CODEWORD) begin
      if (cycle >= lane_begin[lane]) begin
        push_entry(lane, item_marker[index], {2'(item_kind[index]), 14'h0000}, index);
        lane_free[lane] = cycle + 1;
        lane_position[lane]++;
        lane_entry[lane] = 0;
      end
    end else if (cycle >= lane_begin[lane] + (lane_entry[lane] * item_period[index]) / 1000) begin
      push_entry(lane, words[item_received[index] + lane_entry[lane]],
                 entry_tag(index, lane_entry[lane], codeword_slot[index]), index);
      lane_entry[lane]++;
      if (lane_entry[lane] == item_pushed[index]) begin
        if (item_synd_given[index] != 0 && item_pushed[index] == item_words[index]) begin
          synd_queue[lane].push_back(index);
          synd_ready[lane].push_back(cycle + item_synd_delay[index]);
        end
        lane_free[lane] = cycle + 1;
        lane_position[lane]++;
        lane_entry[lane] = 0;
      end
    end
  endtask

  always @(posedge clock) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        drive_lane(lane);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      int head;
      lane_ready[lane] <= rst_n && (lane_reset_end[lane] <= cycle);
      fifo_valid[lane] <= (lane_fifo_data[lane].size() != 0) && (lane_reset_end[lane] <= cycle);
      fifo_data[lane] <= (lane_fifo_data[lane].size() != 0) ? lane_fifo_data[lane][0] : 64'd0;
      fifo_tag[lane] <= (lane_fifo_tag[lane].size() != 0) ? lane_fifo_tag[lane][0] : 16'd0;
      if (synd_queue[lane].size() != 0 && synd_ready[lane][0] <= cycle && synd_gap[lane] == 0 &&
          lane_reset_end[lane] <= cycle) begin
        head = synd_queue[lane][0];
        synd_valid[lane] <= 1'b1;
        synd_data[lane] <= item_syndromes[head];
        synd_slot[lane] <= 2'(codeword_slot[head]);
        synd_rate[lane] <= (item_rate[head] != 0);
        synd_words[lane] <= 5'(item_words[head]);
      end else begin
        synd_valid[lane] <= 1'b0;
      end
    end
  end


  // Drop causes inside the buffers: a slot in use at the first entry, or syndromes that
  // found the lane's syndrome queue full
  int slot_drops = 0;
  int late_drops = 0;
  int fifo_peak [4];
  int token_peak = 0;
  int marker_peak = 0;
  int token_use [4];
  int marker_use [4];

  assign token_use[0] = int'(dut.g_lane[0].u_buffer.token_count);
  assign token_use[1] = int'(dut.g_lane[1].u_buffer.token_count);
  assign token_use[2] = int'(dut.g_lane[2].u_buffer.token_count);
  assign token_use[3] = int'(dut.g_lane[3].u_buffer.token_count);
  assign marker_use[0] = int'(dut.g_lane[0].u_buffer.marker_count);
  assign marker_use[1] = int'(dut.g_lane[1].u_buffer.marker_count);
  assign marker_use[2] = int'(dut.g_lane[2].u_buffer.marker_count);
  assign marker_use[3] = int'(dut.g_lane[3].u_buffer.marker_count);
  logic [3:0] slot_drop_now;
  logic [3:0] late_drop_now;

  assign slot_drop_now = {dut.g_lane[3].u_buffer.drop_now, dut.g_lane[2].u_buffer.drop_now,
                          dut.g_lane[1].u_buffer.drop_now, dut.g_lane[0].u_buffer.drop_now};
  assign late_drop_now = {dut.g_lane[3].u_buffer.reject_now, dut.g_lane[2].u_buffer.reject_now,
                          dut.g_lane[1].u_buffer.reject_now, dut.g_lane[0].u_buffer.reject_now};

  always @(posedge clock) begin
    if (rst_n) begin
      slot_drops <= slot_drops + $countones(slot_drop_now);
      late_drops <= late_drops + $countones(late_drop_now);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_fifo_data[lane].size() > fifo_peak[lane]) begin
          fifo_peak[lane] <= lane_fifo_data[lane].size();
        end
        if (token_use[lane] > token_peak) begin
          token_peak <= token_use[lane];
        end
        if (marker_use[lane] > marker_peak) begin
          marker_peak <= marker_use[lane];
        end
      end
    end
  end

  // Codewords that a lane reset discards, as the buffer reports them. Only codewords that
  // had not wholly crossed may be among them, which final_checks holds against the times.
  int reset_cycle [4];
  logic [3:0] fall_now;
  logic [3:0][3:0] discard_now;

  assign fall_now = {dut.g_lane[3].u_buffer.lane_fall, dut.g_lane[2].u_buffer.lane_fall,
                     dut.g_lane[1].u_buffer.lane_fall, dut.g_lane[0].u_buffer.lane_fall};
  assign discard_now = {dut.g_lane[3].u_buffer.discard, dut.g_lane[2].u_buffer.discard,
                        dut.g_lane[1].u_buffer.discard, dut.g_lane[0].u_buffer.discard};

  always @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && fall_now[lane]) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (discard_now[lane][slot]) begin
            int newest;
            newest = -1;
            foreach (expect_items[lane][position]) begin
              int index;
              index = expect_items[lane][position];
              if (item_kind[index] == ITEM_CODEWORD && codeword_slot[index] == slot && popped_first[index] != 0 &&
                  position >= expect_position[lane]) begin
                newest = index;
              end
            end
            if (newest >= 0) begin
              optional[newest] = 1;
              discarded[newest] = 1;
            end
          end
        end
      end
    end
  end

  // Lane resets that discard the newer sets of a syndrome queue and keep its head
  int queue_cuts = 0;

  always @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && dut.u_scheduler.kept_count[lane] != 0 &&
          dut.u_scheduler.kept_count[lane] != dut.u_scheduler.queued_count[lane]) begin
        queue_cuts++;
      end
    end
  end

  // Checker
  int expect_position [4];
  int expect_entry [4];
  int awaiting_flag [4][$];
  int seen_drops [4];
  int count_bursts [4];
  int count_lost [4];
  int count_corrected [4];
  int count_uncorrectable [4];
  int count_dropped [4];

  task automatic check_item();
    int lane;
    int index;
    int data_entries;
    lane = int'(dec_lane);
    while (expect_position[lane] < expect_items[lane].size() && expect_entry[lane] == 0 &&
           optional[expect_items[lane][expect_position[lane]]] != 0) begin
      index = expect_items[lane][expect_position[lane]];
      if (item_kind[index] == ITEM_CODEWORD && cut[index] == 0 && dec_kind == 2'd0 && dec_first) begin
        break;
      end
      if (item_kind[index] == ITEM_CODEWORD && dec_kind == 2'd3) begin
        break;
      end
      if (item_kind[index] != ITEM_CODEWORD && int'(dec_kind) == item_kind[index] && dec_data == item_marker[index]) begin
        break;
      end
      expect_position[lane]++;
    end
    if (expect_position[lane] >= expect_items[lane].size()) begin
      fail($sformatf("lane %0d: unexpected item kind %0d", lane, dec_kind));
      return;
    end
    index = expect_items[lane][expect_position[lane]];
    if (dec_kind == 2'd3) begin
      if (item_kind[index] != ITEM_CODEWORD || expect_entry[lane] != 0) begin
        fail($sformatf("lane %0d: dropped item in place of item %0d", lane, index));
      end
      if (drops_allowed == 0 && cut[index] == 0) begin
        fail($sformatf("lane %0d: codeword item %0d dropped", lane, index));
      end
      dropped[index] = 1;
      seen_drops[lane]++;
      expect_position[lane]++;
    end else if (dec_kind != 2'd0) begin
      if (item_kind[index] == ITEM_RESET) begin
        if (dec_kind != 2'd2 || dec_data != 64'h8000_0000_0000_0000) begin
          fail($sformatf("lane %0d: wrong loss item for reset item %0d", lane, index));
        end
      end else if (int'(dec_kind) != item_kind[index] || dec_data != item_marker[index]) begin
        fail($sformatf("lane %0d: marker kind %0d data %h, expected item %0d kind %0d data %h",
                       lane, dec_kind, dec_data, index, item_kind[index], item_marker[index]));
      end
      if (dec_first || dec_last || dec_burst_last) begin
        fail($sformatf("lane %0d: marker with codeword flags", lane));
      end
      expect_position[lane]++;
    end else begin
      if (item_kind[index] != ITEM_CODEWORD) begin
        fail($sformatf("lane %0d: data where item %0d (kind %0d) was due", lane, index, item_kind[index]));
        return;
      end
      data_entries = item_words[index] - (item_rate[index] != 0 ? 4 : 2);
      if (dec_first != (expect_entry[lane] == 0)) begin
        fail($sformatf("lane %0d item %0d entry %0d: dec_first %0d", lane, index, expect_entry[lane], dec_first));
      end
      if (dec_last != (expect_entry[lane] == data_entries - 1)) begin
        fail($sformatf("lane %0d item %0d entry %0d: dec_last %0d", lane, index, expect_entry[lane], dec_last));
      end
      if (dec_burst_last != (dec_last && item_burst_last[index] != 0)) begin
        fail($sformatf("lane %0d item %0d: dec_burst_last %0d", lane, index, dec_burst_last));
      end
      if (item_check[index] != 0 && dec_data != words[item_expected[index] + expect_entry[lane]]) begin
        fail($sformatf("lane %0d item %0d entry %0d: data %h, expected %h", lane, index,
                       expect_entry[lane], dec_data, words[item_expected[index] + expect_entry[lane]]));
      end
      if (expect_entry[lane] == 0) begin
        if (awaiting_flag[lane].size() != 0) begin
          fail($sformatf("lane %0d item %0d: first data before the flag of item %0d", lane, index,
                         awaiting_flag[lane][0]));
        end
        awaiting_flag[lane].push_back(index);
        first_out[index] = cycle;
      end
      expect_entry[lane]++;
      if (expect_entry[lane] == data_entries) begin
        last_out[index] = cycle;
        expect_entry[lane] = 0;
        expect_position[lane]++;
      end
    end
  endtask

  task automatic check_flag();
    int lane;
    int index;
    lane = int'(flag_lane);
    if (awaiting_flag[lane].size() == 0) begin
      fail($sformatf("lane %0d: flag with no codeword awaiting it", lane));
      return;
    end
    index = awaiting_flag[lane].pop_front();
    flag_out[index] = cycle;
    if (int'(flag_uncorrectable) != item_flag[index]) begin
      fail($sformatf("lane %0d item %0d: flag_uncorrectable %0d, expected %0d", lane, index,
                     flag_uncorrectable, item_flag[index]));
    end
    if (item_flag[index] != 0) begin
      count_uncorrectable[lane]--;
    end
    if (item_corrected[index] != 0) begin
      count_corrected[lane]--;
    end
  endtask

  always @(posedge clock) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (dec_valid) begin
        check_item();
      end
      if (flag_valid) begin
        check_flag();
      end
      for (int lane = 0; lane < 4; lane++) begin
        count_bursts[lane] += int'(ev_bursts[lane]);
        count_lost[lane] += int'(ev_bursts_lost[lane]);
        count_corrected[lane] += int'(ev_cw_corrected[lane]);
        count_uncorrectable[lane] += int'(ev_cw_uncorrectable[lane]);
        count_dropped[lane] += int'(ev_cw_dropped[lane]);
      end
    end
  end

  function automatic bit lanes_done();
    for (int lane = 0; lane < 4; lane++) begin
      for (int position = expect_position[lane]; position < expect_items[lane].size(); position++) begin
        if (optional[expect_items[lane][position]] == 0) begin
          return 1'b0;
        end
      end
      if (awaiting_flag[lane].size() != 0 || expect_entry[lane] != 0) begin
        return 1'b0;
      end
      if (lane_position[lane] < lane_items[lane].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int cut_codewords(input int lane);
    int count;
    count = 0;
    foreach (lane_items[lane][position]) begin
      int index;
      index = lane_items[lane][position];
      if (item_kind[index] == ITEM_CODEWORD && item_pushed[index] != item_words[index]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic final_checks();
    int worst_flag [2];
    int worst_last [2];
    int total_drops;
    worst_flag = '{0, 0};
    worst_last = '{0, 0};
    total_drops = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int starts;
      int losts;
      starts = 0;
      losts = 0;
      foreach (lane_items[lane][position]) begin
        int index;
        index = lane_items[lane][position];
        if (item_kind[index] == ITEM_START) begin
          starts++;
        end
        if (item_kind[index] == ITEM_LOST) begin
          losts++;
        end
      end
      if (count_bursts[lane] != starts) begin
        fail($sformatf("lane %0d: ev_bursts %0d, expected %0d", lane, count_bursts[lane], starts));
      end
      if (count_lost[lane] != losts) begin
        fail($sformatf("lane %0d: ev_bursts_lost %0d, expected %0d", lane, count_lost[lane], losts));
      end
      if (count_corrected[lane] != 0) begin
        fail($sformatf("lane %0d: ev_cw_corrected off by %0d", lane, count_corrected[lane]));
      end
      if (count_uncorrectable[lane] != 0) begin
        fail($sformatf("lane %0d: ev_cw_uncorrectable off by %0d", lane, count_uncorrectable[lane]));
      end
      if (count_dropped[lane] < seen_drops[lane] || count_dropped[lane] > seen_drops[lane] + cut_codewords(lane)) begin
        fail($sformatf("lane %0d: ev_cw_dropped %0d, dropped items %0d", lane, count_dropped[lane],
                       seen_drops[lane]));
      end
      total_drops += seen_drops[lane];
    end
    if (total_drops < min_drops) begin
      fail($sformatf("%0d codewords dropped, at least %0d expected", total_drops, min_drops));
    end
    if (slot_drops < min_slot_drops) begin
      fail($sformatf("%0d codewords dropped for want of a slot, at least %0d expected", slot_drops, min_slot_drops));
    end
    if (late_drops < min_late_drops) begin
      fail($sformatf("%0d codewords dropped at their syndromes, at least %0d expected", late_drops, min_late_drops));
    end
    if (queue_cuts < min_queue_cuts) begin
      fail($sformatf("%0d lane resets cut a syndrome queue and kept its head, at least %0d expected", queue_cuts,
                     min_queue_cuts));
    end

    for (int index = 0; index < item_count; index++) begin
      if (item_kind[index] == ITEM_CODEWORD && last_out[index] != 0) begin
        int rate;
        rate = (item_rate[index] != 0) ? 1 : 0;
        if (flag_out[index] - popped_last[index] > worst_flag[rate]) begin
          worst_flag[rate] = flag_out[index] - popped_last[index];
        end
        if (last_out[index] - popped_last[index] > worst_last[rate]) begin
          worst_last[rate] = last_out[index] - popped_last[index];
        end
        if (flag_out[index] < first_out[index]) begin
          fail($sformatf("item %0d: flag before its first data", index));
        end
        if (latency_limit != 0 && last_out[index] - popped_last[index] > latency_limit) begin
          fail($sformatf("item %0d: %0d cycles from last pop to last corrected entry, limit %0d", index,
                         last_out[index] - popped_last[index], latency_limit));
        end
      end
      if (discarded[index] != 0 && popped_last[index] != 0 && acked[index] != 0 &&
          reset_cycle[item_lane[index]] - popped_last[index] > 120 &&
          reset_cycle[item_lane[index]] - acked[index] > 120) begin
        fail($sformatf("item %0d: discarded by a lane reset long after it had crossed", index));
      end
      if (item_wait_check[index] != 0) begin
        int previous;
        previous = index - 1;
        if (!(acked[index] != 0 && acked[index] < last_out[previous] && first_out[index] > last_out[previous])) begin
          fail($sformatf("item %0d: syndromes taken at %0d and first data at %0d, older codeword done at %0d",
                         index, acked[index], first_out[index], last_out[previous]));
        end
      end
    end
    $display("LATENCY %s t=16: last pop to flag %0d, to last corrected entry %0d", scenario_name,
             worst_flag[1], worst_last[1]);
    $display("LATENCY %s t=8: last pop to flag %0d, to last corrected entry %0d", scenario_name,
             worst_flag[0], worst_last[0]);
    $display("DROPS %s %0d (slot in use %0d, syndrome queue full %0d); FIFO peak %0d %0d %0d %0d; tokens %0d, markers %0d",
             scenario_name, total_drops, slot_drops, late_drops, fifo_peak[0], fifo_peak[1], fifo_peak[2],
             fifo_peak[3], token_peak, marker_peak);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("scenario=%s", path)) begin
      $display("ERROR no +scenario=FILE");
      $finish;
    end
    for (int index = 0; index < MAX_ITEMS; index++) begin
      optional[index] = 0;
      cut[index] = 0;
    end
    load_scenario(path);
    for (int index = 0; index < item_count; index++) begin
      popped_last[index] = 0;
      acked[index] = 0;
      first_out[index] = 0;
      last_out[index] = 0;
      flag_out[index] = 0;
      dropped[index] = 0;
      discarded[index] = 0;
      popped_first[index] = 0;
    end

    // Slot of each codeword: the lane's codeword count modulo 4 since its last reset
    for (int lane = 0; lane < 4; lane++) begin
      int count;
      count = 0;
      foreach (lane_items[lane][position]) begin
        int index;
        index = lane_items[lane][position];
        if (item_kind[index] == ITEM_RESET) begin
          count = 0;
        end else if (item_kind[index] == ITEM_CODEWORD) begin
          codeword_slot[index] = count % 4;
          count++;
        end
      end
      lane_position[lane] = 0;
      lane_entry[lane] = 0;
      lane_free[lane] = 0;
      lane_reset_end[lane] = 0;
      reset_cycle[lane] = 0;
      synd_gap[lane] = 0;
      expect_position[lane] = 0;
      expect_entry[lane] = 0;
      fifo_peak[lane] = 0;
      seen_drops[lane] = 0;
      count_bursts[lane] = 0;
      count_lost[lane] = 0;
      count_corrected[lane] = 0;
      count_uncorrectable[lane] = 0;
      count_dropped[lane] = 0;
    end
    lane_ready = 4'b0000;
    fifo_valid = 4'b0000;
    synd_valid = 4'b0000;

    repeat (8) @(posedge clock);
    rst_n <= 1'b1;
    while (cycle < max_cycles && !lanes_done()) begin
      @(posedge clock);
    end
    repeat (200) @(posedge clock);
    if (!lanes_done()) begin
      fail("scenario did not complete");
      for (int lane = 0; lane < 4; lane++) begin
        $display("  lane %0d: sent %0d of %0d items, checked %0d of %0d", lane, lane_position[lane],
                 lane_items[lane].size(), expect_position[lane], expect_items[lane].size());
      end
    end
    final_checks();
    if (errors == 0) begin
      $display("PASS %s after %0d cycles", scenario_name, cycle);
    end else begin
      $display("FAIL %s with %0d errors", scenario_name, errors);
    end
    $finish;
  end

endmodule
