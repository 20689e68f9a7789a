// Unit bench for the register ring: ring_node and register_file across their crossing
`timescale 1ps/1ps

module tb_ring;

  // Clocks, with the ring period off a whole number of core periods
  logic core_clock = 1'b0;
  logic ring_clock = 1'b0;

  always #500 core_clock = !core_clock;
  always #5035 ring_clock = !ring_clock;

  // Resets as the top makes them
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_domain_rst_n;
  logic ring_domain_rst_n;
  logic crossing_raw_rst_n;

  assign crossing_raw_rst_n = core_rst_n & ring_rst_n;

  reset_sync u_core_reset (
    .clock     (core_clock),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_domain_rst_n)
  );

  reset_sync u_ring_reset (
    .clock     (ring_clock),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_domain_rst_n)
  );

  // Design under test
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_in_frame = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_frame;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        acknowledge_toggle;
  logic [15:0] acknowledge_data;
  logic        core_ready;

  logic [9:0][3:0]  events = '0;
  logic [3:0]       lane_ready = 4'b1010;
  logic             sweep_done = 1'b1;
  logic [3:0][15:0] loss_count = {16'h4444, 16'h3333, 16'h2222, 16'h1111};
  logic [3:0]       cfg_enable;
  logic [3:0]       cfg_rate;
  logic [3:0][63:0] cfg_delimiter;
  logic [3:0][6:0]  cfg_threshold;
  logic [3:0][7:0]  cfg_search_words;

  ring_node u_ring_node (
    .clock              (ring_clock),
    .rst_n              (ring_domain_rst_n),
    .ring_raw_rst_n     (ring_rst_n),
    .crossing_raw_rst_n (crossing_raw_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data),
    .core_ready         (core_ready)
  );

  register_file u_register_file (
    .clock               (core_clock),
    .rst_n               (core_domain_rst_n),
    .core_raw_rst_n      (core_rst_n),
    .crossing_raw_rst_n  (crossing_raw_rst_n),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge_toggle  (acknowledge_toggle),
    .acknowledge_data    (acknowledge_data),
    .core_ready          (core_ready),
    .lane_ready          (lane_ready),
    .sweep_done          (sweep_done),
    .ev_bursts           (events[0]),
    .ev_bursts_lost      (events[1]),
    .ev_cw_corrected     (events[2]),
    .ev_cw_uncorrectable (events[3]),
    .ev_cw_dropped       (events[4]),
    .ev_hec_error        (events[5]),
    .ev_bip_error        (events[6]),
    .ev_sdu_error        (events[7]),
    .ev_grants_dropped   (events[8]),
    .ev_portid_dropped   (events[9]),
    .loss_count          (loss_count),
    .cfg_enable          (cfg_enable),
    .cfg_rate            (cfg_rate),
    .cfg_delimiter       (cfg_delimiter),
    .cfg_threshold       (cfg_threshold),
    .cfg_search_words    (cfg_search_words)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $time / 1000, message);
  endtask

  // Ring cycle count: a word driven now is sampled at edge ring_cycle + 1
  int ring_cycle = 0;

  always @(posedge ring_clock) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Input driver
  typedef struct {
    logic [15:0] word [3];
    bit          expect_pass;
    logic [15:0] expected [3];
    int          gap;
    bit          arm_reset;
  } frame_t;

  typedef struct {
    logic [15:0] word [3];
    int          in_index;
  } expected_t;

  frame_t      send_queue [$];
  expected_t   pass_queue [$];
  int          idle_gap = 0;
  int          next_gap = 0;
  int          word_position = 3;
  frame_t      current;
  int          header_index [$];
  expected_t   driver_entry;

  // Resets scheduled by the driver: offset 0 is low at the edge that samples the header
  bit          arm_next = 1'b0;
  int          reset_kind = 0;
  int          reset_offset = 0;
  int          reset_at = -1;
  int          reset_index = 0;
  bit          reset_fired = 1'b0;

  always @(negedge ring_clock) begin
    if (word_position < 3) begin
      ring_in_frame <= 1'b0;
      ring_in_data <= current.word[word_position];
      word_position++;
    end else if (send_queue.size() > 0 && idle_gap < send_queue[0].gap) begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 16'($urandom);
      idle_gap++;
    end else if (send_queue.size() == 0) begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 16'($urandom);
    end else begin
      idle_gap = 0;
      current = send_queue.pop_front();
      ring_in_frame <= 1'b1;
      ring_in_data <= current.word[0];
      word_position = 1;
      header_index.push_back(ring_cycle + 1);
      if (current.arm_reset) begin
        reset_at = ring_cycle + 1 + reset_offset;
      end
      if (current.expect_pass) begin
        driver_entry.word = current.expected;
        driver_entry.in_index = ring_cycle + 1;
        pass_queue.push_back(driver_entry);
      end
    end
  end

  // One picosecond after the driver, so that offset 0 falls with the header
  always @(negedge ring_clock) begin
    #1;
    if (reset_at >= 0 && ring_cycle + 1 == reset_at) begin
      if (reset_kind == 1) begin
        ring_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end
      reset_index = reset_at;
      reset_at = -1;
      reset_fired = 1'b1;
    end
  end

  // Output monitor: pass frames must match in order, everything else is a response
  expected_t   received [$];
  int          response_slots [$];
  int          out_position = 3;
  logic [15:0] out_word [3];
  int          out_start;
  int          last_pass_in = -10;
  int          last_pass_latency = 2;
  int          late_frames = 0;
  bit          monitor_flush = 1'b0;

  function automatic bit slot_taken(input int slot);
    foreach (response_slots[i]) begin
      if (response_slots[i] == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic frame_done();
    int latency;
    bit allowed;
    if (pass_queue.size() > 0 && out_word[0] == pass_queue[0].word[0] && out_word[1] == pass_queue[0].word[1]
        && out_word[2] == pass_queue[0].word[2]) begin
      latency = out_start - pass_queue[0].in_index;
      allowed = (latency == 2)
                || (latency == 3 && (slot_taken(pass_queue[0].in_index + 2)
                                     || (last_pass_latency == 3 && last_pass_in + 3 == pass_queue[0].in_index)));
      if (!allowed) begin
        fail($sformatf("pass frame %h %h %h left %0d cycles after arrival", out_word[0], out_word[1], out_word[2], latency));
      end
      if (latency == 3) begin
        late_frames++;
      end
      last_pass_in = pass_queue[0].in_index;
      last_pass_latency = latency;
      void'(pass_queue.pop_front());
    end else begin
      expected_t entry;
      entry.word = out_word;
      entry.in_index = out_start;
      received.push_back(entry);
      for (int i = 0; i < 3; i++) begin
        response_slots.push_back(out_start + i);
      end
    end
  endtask

  // A write has taken effect before its response header leaves
  bit          scratch_watch = 1'b0;
  logic [15:0] scratch_expected;
  int          scratch_checks = 0;

  always @(negedge ring_clock) begin
    if (monitor_flush) begin
      out_position = 3;
    end else if (ring_out_frame) begin
      if (out_position < 3) begin
        fail("frame start inside a frame on the ring output");
      end
      if (scratch_watch && ring_out_data[15:7] == 9'b1_1_000000_0) begin
        scratch_checks++;
        scratch_watch = 1'b0;
        if (u_register_file.scratch != scratch_expected) begin
          fail($sformatf("SCRATCH holds %h as the write response leaves, expected %h", u_register_file.scratch,
                         scratch_expected));
        end
      end
      out_word[0] = ring_out_data;
      out_start = ring_cycle + 1;
      out_position = 1;
    end else if (out_position < 3) begin
      out_word[out_position] = ring_out_data;
      out_position++;
      if (out_position == 3) begin
        frame_done();
      end
    end
  end

  // Frame helpers
  function automatic logic [15:0] header(input bit response, input bit write, input int hops, input bit busy,
                                          input int tag);
    return {response, write, 6'(hops), busy, 7'(tag)};
  endfunction

  task automatic send_pass(input logic [15:0] w0, input logic [15:0] w1, input logic [15:0] w2,
                           input logic [15:0] expected_w0);
    frame_t frame;
    frame.word = '{w0, w1, w2};
    frame.expect_pass = 1'b1;
    frame.expected = '{expected_w0, w1, w2};
    frame.gap = next_gap;
    frame.arm_reset = 1'b0;
    next_gap = 0;
    send_queue.push_back(frame);
  endtask

  task automatic send_own(input bit write, input logic [15:0] address, input logic [15:0] data, input int tag);
    frame_t frame;
    frame.word = '{header(1'b0, write, 0, 1'b0, tag), address, data};
    frame.expect_pass = 1'b0;
    frame.gap = next_gap;
    frame.arm_reset = arm_next;
    arm_next = 1'b0;
    next_gap = 0;
    send_queue.push_back(frame);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clock);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || word_position < 3) begin
      @(posedge ring_clock);
    end
  endtask

  task automatic wait_response(output expected_t entry, output bit got);
    got = 1'b0;
    for (int i = 0; i < 200 && !got; i++) begin
      @(posedge ring_clock);
      if (received.size() > 0) begin
        entry = received.pop_front();
        got = 1'b1;
      end
    end
  endtask

  int tag_count = 0;

  // One register access, checked against the response format
  task automatic access(input bit write, input logic [15:0] address, input logic [15:0] data,
                        output logic [15:0] value);
    expected_t entry;
    bit got;
    int tag;
    tag = tag_count % 128;
    tag_count++;
    if (write && address == 16'h0004) begin
      scratch_watch = 1'b1;
      scratch_expected = data;
    end
    send_own(write, address, data, tag);
    wait_response(entry, got);
    value = 16'hxxxx;
    if (!got) begin
      fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
    end else begin
      if (entry.word[0] != header(1'b1, write, 0, 1'b0, tag)) begin
        fail($sformatf("response header %h to access of %h", entry.word[0], address));
      end
      if (entry.word[1] != address) begin
        fail($sformatf("response address %h, expected %h", entry.word[1], address));
      end
      if (write && entry.word[2] != data) begin
        fail($sformatf("write response data %h, expected %h", entry.word[2], data));
      end
      value = entry.word[2];
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [15:0] expected);
    logic [15:0] value;
    access(1'b0, address, 16'h0000, value);
    if (value !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [15:0] data);
    logic [15:0] value;
    access(1'b1, address, data, value);
  endtask

  function automatic logic [15:0] lane_address(input int lane, input int offset);
    return 16'h0100 + 16'(lane * 32 + offset);
  endfunction

  function automatic int counter_offset(input int counter);
    return counter < 9 ? 8 + counter : 18;
  endfunction

  // Core-side event pulses
  task automatic pulse_events(input int counter, input int lane, input int count);
    repeat (count) begin
      @(negedge core_clock);
      events[counter][lane] = 1'b1;
      @(negedge core_clock);
      events[counter][lane] = 1'b0;
      @(negedge core_clock);
    end
  endtask

  // Counter step watch: with an event every cycle, the step at a write must be written value + 1
  bit          watch_enable = 1'b0;
  logic [15:0] watch_expected;
  logic [15:0] watch_previous;
  bit          watch_primed = 1'b0;
  int          watch_jumps = 0;

  always @(posedge core_clock) begin
    if (watch_enable) begin
      if (u_register_file.counter[1][0] != 16'(watch_previous + 16'd1) && watch_primed) begin
        watch_jumps++;
        if (u_register_file.counter[1][0] != watch_expected) begin
          fail($sformatf("counter written with an event gave %h, expected %h", u_register_file.counter[1][0],
                         watch_expected));
        end
      end
      watch_previous = u_register_file.counter[1][0];
      watch_primed = 1'b1;
    end else begin
      watch_primed = 1'b0;
    end
  end

  // Crossing protocol: fields hold still while the other side may sample them
  logic [15:0] acknowledge_data_before;
  logic        acknowledge_quiet_before = 1'b0;
  logic [32:0] request_fields_before;
  logic        request_open_before = 1'b0;

  always @(posedge core_clock) begin
    if (acknowledge_quiet_before && acknowledge_toggle == request_toggle && crossing_raw_rst_n
        && acknowledge_data != acknowledge_data_before) begin
      fail("acknowledge_data changed after the acknowledge toggle");
    end
    acknowledge_quiet_before = acknowledge_toggle == request_toggle;
    acknowledge_data_before = acknowledge_data;
  end

  always @(posedge ring_clock) begin
    if (request_open_before && request_toggle != acknowledge_toggle && crossing_raw_rst_n
        && {request_write, request_address, request_data} != request_fields_before) begin
      fail("request fields changed while the request was open");
    end
    request_open_before = request_toggle != acknowledge_toggle;
    request_fields_before = {request_write, request_address, request_data};
  end

  // Writes that reach SCRATCH, to tell a carried-out request from one that was not
  bit scratch_reached = 1'b0;

  always @(posedge core_clock) begin
    if (u_register_file.scratch == 16'h7777) begin
      scratch_reached = 1'b1;
    end
  end

  // Words on the output at the negedge of the reset still reach the next node.
  always @(posedge ring_clock) begin
    monitor_flush <= !ring_rst_n;
  end

  task automatic ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    wait_ring(cycles);
    @(negedge ring_clock);
    ring_rst_n = 1'b1;
  endtask

  task automatic fire_reset(input int kind, input int offset, input bit write, input logic [15:0] data,
                            input int tag);
    reset_kind = kind;
    reset_offset = offset;
    reset_fired = 1'b0;
    arm_next = 1'b1;
    send_own(write, 16'h0004, data, tag);
    while (!reset_fired) begin
      @(posedge ring_clock);
    end
    wait_ring(20);
    @(negedge ring_clock);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ring(30);
  endtask

  // Write SCRATCH in the given cycle after a reset ends; the value tells whether it was carried out
  task automatic check_one_after_reset(input int kind, input int delay);
    logic [15:0] previous;
    logic [15:0] after;
    logic [15:0] written;
    expected_t   answer;
    bit          answered;
    bit          refused;
    written = 16'h6000 + 16'(kind * 16 + delay);
    previous = (kind == 2) ? 16'h0000 : 16'h2222;
    if (kind == 1) begin
      write_register(16'h0004, previous);
    end
    if (kind == 1) begin
      ring_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
    end
    wait_ring(20);
    @(negedge ring_clock);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    next_gap = delay;
    send_own(1'b1, 16'h0004, written, 60 + delay);
    wait_ring(60 + delay);
    answered = 1'b0;
    refused = 1'b0;
    while (received.size() > 0) begin
      answer = received.pop_front();
      if (answer.word[0] == header(1'b1, 1'b1, 0, 1'b1, 60 + delay)) begin
        refused = 1'b1;
      end else if (answer.word[0] == header(1'b1, 1'b1, 0, 1'b0, 60 + delay) && answer.word[2] == written) begin
        answered = 1'b1;
      end else begin
        fail($sformatf("odd response %h after a reset, delay %0d", answer.word[0], delay));
      end
    end
    access(1'b0, 16'h0004, 16'h0000, after);
    if (answered && after != written) begin
      fail($sformatf("answered write after a reset not carried out, delay %0d", delay));
    end
    if (!answered && after != previous) begin
      fail($sformatf("unanswered write after a reset carried out, delay %0d", delay));
    end
    if (answered) begin
      $display("%s reset, write %0d cycles after: served", kind == 1 ? "ring" : "core", delay);
    end else begin
      $display("%s reset, write %0d cycles after: %s", kind == 1 ? "ring" : "core", delay,
               refused ? "refused" : "dropped");
    end
  endtask

  // Tests
  logic [15:0] value;
  expected_t   entry;
  bit          got;
  int          outcome_old;
  int          outcome_new;

  initial begin
    // Power-up: both resets for 200 ns and more
    wait_ring(25);
    @(negedge ring_clock);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(6);

    // Reset values
    check_read(16'h0000, 16'h5D01);
    check_read(16'h0001, 16'h0000);
    check_read(16'h0002, 16'h000F);
    check_read(16'h0003, 16'h001A);
    check_read(16'h0004, 16'h0000);
    for (int n = 0; n < 4; n++) begin
      check_read(lane_address(n, 0), 16'h93E6);
      check_read(lane_address(n, 1), 16'h4C7D);
      check_read(lane_address(n, 2), 16'h0FA1);
      check_read(lane_address(n, 3), 16'hB2C5);
      check_read(lane_address(n, 4), 16'h0008);
      check_read(lane_address(n, 5), 16'h0020);
      check_read(lane_address(n, 17), 16'h1111 * 16'(n + 1));
    end
    if (cfg_delimiter[2] != 64'hB2C5_0FA1_4C7D_93E6 || cfg_threshold[1] != 7'd8 || cfg_search_words[3] != 8'h20
        || cfg_rate != 4'hF || cfg_enable != 4'h0) begin
      fail("configuration outputs do not hold their reset values");
    end

    // Unused addresses read zero and ignore writes
    begin
      logic [15:0] unused [] = '{16'h0005, 16'h0007, 16'h0008, 16'h00FF, 16'h0106, 16'h0107, 16'h0113, 16'h011F,
                                 16'h0180, 16'h8000, 16'h8101, 16'hFFFF};
      foreach (unused[i]) begin
        write_register(unused[i], 16'hFFFF);
        check_read(unused[i], 16'h0000);
      end
    end

    // Read-only registers ignore writes
    write_register(16'h0000, 16'h1234);
    check_read(16'h0000, 16'h5D01);
    write_register(16'h0003, 16'hFFFF);
    check_read(16'h0003, 16'h001A);
    write_register(lane_address(2, 17), 16'h0000);
    check_read(lane_address(2, 17), 16'h3333);

    // Writes, with unused bits read as zero
    write_register(16'h0004, 16'hBEEF);
    check_read(16'h0004, 16'hBEEF);
    write_register(16'h0001, 16'hFFF5);
    check_read(16'h0001, 16'h0005);
    write_register(16'h0002, 16'h0006);
    check_read(16'h0002, 16'h0006);
    for (int n = 0; n < 4; n++) begin
      for (int d = 0; d < 4; d++) begin
        write_register(lane_address(n, d), 16'(16'h1000 * (n + 1) + d));
      end
      write_register(lane_address(n, 4), 16'hFF80 | 16'(n));
      write_register(lane_address(n, 5), 16'hFF00 | 16'(n + 64));
    end
    for (int n = 0; n < 4; n++) begin
      for (int d = 0; d < 4; d++) begin
        check_read(lane_address(n, d), 16'(16'h1000 * (n + 1) + d));
      end
      check_read(lane_address(n, 4), 16'(n));
      check_read(lane_address(n, 5), 16'(n + 64));
      if (cfg_delimiter[n] != {16'(16'h1000 * (n + 1) + 3), 16'(16'h1000 * (n + 1) + 2), 16'(16'h1000 * (n + 1) + 1),
                               16'(16'h1000 * (n + 1))}
          || cfg_threshold[n] != 7'(n) || cfg_search_words[n] != 8'(n + 64)) begin
        fail($sformatf("configuration outputs of lane %0d do not follow the writes", n));
      end
    end
    if (cfg_enable != 4'h5 || cfg_rate != 4'h6) begin
      fail("CONTROL or RATE output does not follow the write");
    end

    // Every counter at its own offset
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 10; k++) begin
        pulse_events(k, n, n * 10 + k + 1);
      end
    end
    wait_ring(2);
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 10; k++) begin
        check_read(lane_address(n, counter_offset(k)), 16'(n * 10 + k + 1));
      end
    end

    // A counter write meets an event in every cycle
    write_register(lane_address(1, 8), 16'h0000);
    fork
      begin
        @(negedge core_clock);
        events[0][1] = 1'b1;
      end
    join
    repeat (4) @(negedge core_clock);
    watch_expected = 16'h1001;
    watch_enable = 1'b1;
    write_register(lane_address(1, 8), 16'h1000);
    watch_expected = 16'h0000;
    write_register(lane_address(1, 8), 16'hFFFF);
    watch_enable = 1'b0;
    @(negedge core_clock);
    events[0][1] = 1'b0;
    if (watch_jumps != 2) begin
      fail($sformatf("counter watch saw %0d writes, expected 2", watch_jumps));
    end
    write_register(lane_address(1, 8), 16'hFFFE);
    pulse_events(0, 1, 3);
    check_read(lane_address(1, 8), 16'h0001);

    // Hop counts: requests lose one hop, responses pass unchanged
    for (int hops = 1; hops < 64; hops += 7) begin
      send_pass(header(1'b0, hops[0], hops, 1'b0, hops), 16'hA000 + 16'(hops), 16'($urandom),
                header(1'b0, hops[0], hops - 1, 1'b0, hops));
      next_gap = hops % 3;
    end
    send_pass(header(1'b0, 1'b1, 63, 1'b0, 5), 16'hA100, 16'h5555, header(1'b0, 1'b1, 62, 1'b0, 5));
    send_pass(header(1'b1, 1'b0, 0, 1'b0, 1), 16'hA101, 16'h6666, header(1'b1, 1'b0, 0, 1'b0, 1));
    send_pass(header(1'b1, 1'b1, 9, 1'b1, 2), 16'hA102, 16'h7777, header(1'b1, 1'b1, 9, 1'b1, 2));
    send_pass(header(1'b0, 1'b0, 1, 1'b0, 3), 16'hA103, 16'h8888, header(1'b0, 1'b0, 0, 1'b0, 3));
    wait_sent();
    wait_ring(5);
    if (pass_queue.size() != 0) begin
      fail($sformatf("%0d pass frames did not come out", pass_queue.size()));
    end

    // Busy: a second request while the first is served goes back at once
    send_own(1'b0, 16'h0004, 16'h0000, 100);
    send_pass(header(1'b0, 1'b1, 0, 1'b0, 101), 16'h0004, 16'h0BAD, header(1'b1, 1'b1, 0, 1'b1, 101));
    wait_response(entry, got);
    if (!got || entry.word[0] != header(1'b1, 1'b0, 0, 1'b0, 100) || entry.word[2] != 16'hBEEF) begin
      fail("first request lost or wrong while a second was refused");
    end
    if (pass_queue.size() != 0) begin
      fail("busy response did not come out two cycles after the request");
    end
    check_read(16'h0004, 16'hBEEF);

    // Traffic for other nodes at every offset after our own request
    for (int offset = 0; offset < 40; offset++) begin
      send_own(1'b1, 16'h0004, 16'(offset), 110);
      if (offset % 4 == 3) begin
        send_pass(header(1'b0, 1'b0, 0, 1'b0, 1), 16'h0004, 16'h0000, header(1'b1, 1'b0, 0, 1'b1, 1));
      end
      for (int i = 0; i < 8; i++) begin
        next_gap = (i == 0) ? offset / 4 : (offset + i) % 4;
        send_pass(header(1'b0, 1'b0, 4, 1'b0, i), 16'hA200 + 16'(offset), 16'(i), header(1'b0, 1'b0, 3, 1'b0, i));
      end
      wait_response(entry, got);
      if (!got || entry.word[0] != header(1'b1, 1'b1, 0, 1'b0, 110) || entry.word[2] != 16'(offset)) begin
        fail($sformatf("response lost or damaged with traffic at offset %0d", offset));
      end
      wait_sent();
      wait_ring(8);
      if (pass_queue.size() != 0) begin
        fail($sformatf("pass frames lost with traffic at offset %0d", offset));
        pass_queue.delete();
      end
    end
    if (late_frames == 0) begin
      fail("no frame met a response, so the late path was not exercised");
    end
    $display("frames delayed one cycle by a response: %0d", late_frames);

    // Ring reset in every cycle of a write in progress: all or nothing, no response, values kept
    outcome_old = 0;
    outcome_new = 0;
    for (int offset = 0; offset < 16; offset++) begin
      bit answered;
      write_register(16'h0004, 16'hAAAA);
      received.delete();
      fire_reset(1, offset, 1'b1, 16'h5555, 120);
      answered = 1'b0;
      while (received.size() > 0) begin
        entry = received.pop_front();
        if (entry.in_index + 2 > reset_index) begin
          fail($sformatf("response after a ring reset at offset %0d", offset));
        end
        answered = 1'b1;
      end
      access(1'b0, 16'h0004, 16'h0000, value);
      if (answered && value != 16'h5555) begin
        fail($sformatf("answered write not carried out, ring reset at offset %0d", offset));
      end
      if (!answered && value == 16'hAAAA) begin
        outcome_old++;
      end else if (!answered && value == 16'h5555) begin
        outcome_new++;
      end else if (!answered) begin
        fail($sformatf("ring reset left SCRATCH at %h", value));
      end
      check_read(16'h0001, 16'h0005);
    end
    $display("ring reset in a write: %0d not carried out, %0d carried out", outcome_old, outcome_new);
    if (outcome_old == 0 || outcome_new == 0) begin
      fail("ring reset offsets did not reach both outcomes");
    end

    // A write in each of the first cycles after a ring reset: refused, dropped or carried out, never half
    for (int delay = 0; delay < 10; delay++) begin
      check_one_after_reset(1, delay);
    end

    // First cycle after a ring reset: refused or dropped, then served
    ring_reset(20);
    send_own(1'b0, 16'h0000, 16'h0000, 7);
    wait_ring(40);
    while (received.size() > 0) begin
      entry = received.pop_front();
      if (entry.word[0] != header(1'b1, 1'b0, 0, 1'b1, 7)) begin
        fail($sformatf("request just after a ring reset answered with %h", entry.word[0]));
      end
    end
    check_read(16'h0000, 16'h5D01);

    // Core reset: ring traffic passes, our requests are refused, registers return to reset
    core_rst_n = 1'b0;
    wait_ring(2);
    send_pass(header(1'b0, 1'b0, 2, 1'b0, 9), 16'hA300, 16'h1234, header(1'b0, 1'b0, 1, 1'b0, 9));
    send_pass(header(1'b0, 1'b0, 0, 1'b0, 10), 16'h0004, 16'h0000, header(1'b1, 1'b0, 0, 1'b1, 10));
    wait_sent();
    wait_ring(20);
    @(negedge ring_clock);
    core_rst_n = 1'b1;
    wait_ring(4);
    if (pass_queue.size() != 0) begin
      fail("frames lost during a core reset");
    end
    check_read(16'h0004, 16'h0000);
    check_read(16'h0001, 16'h0000);
    check_read(lane_address(3, 8), 16'h0000);

    // Core reset in every cycle of a request: no response, and the ring goes on
    outcome_old = 0;
    outcome_new = 0;
    for (int offset = 0; offset < 14; offset++) begin
      received.delete();
      scratch_reached = 1'b0;
      fire_reset(2, offset, 1'b1, 16'h7777, 121);
      while (received.size() > 0) begin
        entry = received.pop_front();
        if (entry.word[1] != 16'h0004 || entry.word[2] != 16'h7777
            || (entry.word[0] != header(1'b1, 1'b1, 0, 1'b0, 121) && entry.word[0] != header(1'b1, 1'b1, 0, 1'b1, 121))) begin
          fail($sformatf("wrong response %h %h %h with a core reset at offset %0d", entry.word[0], entry.word[1],
                         entry.word[2], offset));
        end else if (entry.word[0][7] && scratch_reached) begin
          fail($sformatf("refused write was carried out, core reset at offset %0d", offset));
        end else if (!entry.word[0][7] && !scratch_reached) begin
          fail($sformatf("response to a write that was not carried out, core reset at offset %0d", offset));
        end
      end
      if (scratch_reached) begin
        outcome_new++;
      end else begin
        outcome_old++;
      end
      check_read(16'h0004, 16'h0000);
    end
    $display("core reset in a write: %0d not carried out, %0d carried out", outcome_old, outcome_new);

    // A write in each of the first cycles after a core reset
    for (int delay = 0; delay < 10; delay++) begin
      check_one_after_reset(2, delay);
    end

    // First cycle after a core reset
    core_rst_n = 1'b0;
    wait_ring(20);
    @(negedge ring_clock);
    core_rst_n = 1'b1;
    send_own(1'b0, 16'h0002, 16'h0000, 8);
    wait_response(entry, got);
    if (!got || (entry.word[0] != header(1'b1, 1'b0, 0, 1'b1, 8)
                 && !(entry.word[0] == header(1'b1, 1'b0, 0, 1'b0, 8) && entry.word[2] == 16'h000F))) begin
      fail("request in the first cycle after a core reset neither refused nor served correctly");
    end
    check_read(16'h0002, 16'h000F);

    wait_ring(10);
    if (received.size() != 0 || pass_queue.size() != 0) begin
      fail("frames left over at the end");
    end

    if (scratch_checks < 10) begin
      fail($sformatf("only %0d write responses were checked against SCRATCH", scratch_checks));
    end
    if (errors == 0) begin
      $display("PASS tb_ring");
    end else begin
      $display("FAIL tb_ring: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    errors++;
    $display("FAIL tb_ring: time-out");
    $finish;
  end

  final begin
    if (errors != 0) begin
      $fatal(1, "tb_ring failed");
    end
  end

endmodule
