// Unit bench for the grant manager: rows, descriptors, frame parity, dba_ready, drops and the parse guard
`timescale 1ps/1ps

module tb_grant;

  logic clock = 1'b0;

  always #500 clock = !clock;

  // Design under test
  logic             rst_n = 1'b0;
  logic [63:0]      dba_data = '0;
  logic             dba_valid = 1'b0;
  logic             dba_sof = 1'b0;
  logic [3:0]       cfg_enable = 4'hF;
  logic [3:0]       cfg_rate = 4'hF;
  logic [3:0]       lane_ready = 4'hF;
  logic [3:0]       desc_ready = 4'hF;
  logic             sweep_done = 1'b0;
  logic [3:0]       gt_read = '0;
  logic [3:0][7:0]  gt_row = '0;
  logic [3:0]       start_taken = '0;
  logic [3:0]       start_taken_half = '0;
  logic [3:0]       marker_gone = '0;
  logic [3:0]       marker_gone_half = '0;
  logic [3:0]       reset_gone = '0;
  logic [3:0]       parse_busy = '0;
  logic [3:0]       parse_half = '0;
  logic             dba_ready;
  logic             frame_sof;
  logic [3:0][63:0] desc_data;
  logic [3:0]       desc_valid;
  logic [3:0][63:0] gt_data;
  logic [3:0]       ev_grants_dropped;

  grant_manager u_grant_manager (
    .clock             (clock),
    .rst_n             (rst_n),
    .dba_data          (dba_data),
    .dba_valid         (dba_valid),
    .dba_sof           (dba_sof),
    .cfg_enable        (cfg_enable),
    .cfg_rate          (cfg_rate),
    .lane_ready        (lane_ready),
    .desc_ready        (desc_ready),
    .sweep_done        (sweep_done),
    .gt_read           (gt_read),
    .gt_row            (gt_row),
    .start_taken       (start_taken),
    .start_taken_half  (start_taken_half),
    .marker_gone       (marker_gone),
    .marker_gone_half  (marker_gone_half),
    .reset_gone        (reset_gone),
    .parse_busy        (parse_busy),
    .parse_half        (parse_half),
    .dba_ready         (dba_ready),
    .frame_sof         (frame_sof),
    .desc_data         (desc_data),
    .desc_valid        (desc_valid),
    .gt_data           (gt_data),
    .ev_grants_dropped (ev_grants_dropped)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) begin
      $display("ERROR %0t ns: %s", $time / 1000, message);
    end
  endtask

  int cycle = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // Reference model of the grant tables and descriptors
  bit               model_parity;
  bit               model_started;
  int               model_index [4];
  bit               model_open [4];
  bit               model_damaged [4];
  logic [7:0]       model_first_row [4];
  logic [15:0]      model_sum [4];
  logic [15:0]      model_start [4];
  logic [9:0]       model_onu [4];
  bit               model_rate [4];
  bit               model_frame [4];
  logic [63:0]      model_table [4][int];
  logic [63:0]      expected_descriptors [4][$];
  int               expected_drops [4];
  int               seen_drops [4];
  int               seen_descriptors [4];
  int               seen_dropped [4];

  task automatic model_reset();
    model_parity = 1'b0;
    model_started = 1'b0;
    for (int n = 0; n < 4; n++) begin
      model_index[n] = 0;
      model_open[n] = 1'b0;
      model_damaged[n] = 1'b0;
      expected_descriptors[n].delete();
    end
  endtask

  // A burst that is still open at a frame change loses its remaining words. Every burst whose
  // last word is seen gets a descriptor unless its lane is not ready, marked dropped when any
  // of its words was not stored.
  task automatic model_word(input logic [63:0] word, input bit frame, input bit new_frame);
    int lane;
    bit first;
    bit last;
    bit head_open;
    bit store;
    logic [7:0] row;
    logic [9:0] onu;
    logic [63:0] table_row;
    logic [63:0] descriptor;
    logic [15:0] words;
    if (new_frame) begin
      for (int n = 0; n < 4; n++) begin
        model_index[n] = 0;
        model_damaged[n] = 1'b1;
      end
    end
    lane = int'(word[63:62]);
    first = word[61];
    last = word[60];
    words = word[29:14];
    head_open = model_open[lane] && !model_damaged[lane];
    store = cfg_enable[lane] && lane_ready[lane] && model_index[lane] < 128 && (first || head_open);
    row = {frame, 7'(model_index[lane])};
    if (first) begin
      model_first_row[lane] = row;
      model_sum[lane] = 16'd2 + words;
      model_start[lane] = word[45:30];
      model_onu[lane] = word[13:4];
      model_rate[lane] = cfg_rate[lane];
      model_frame[lane] = frame;
    end else begin
      model_sum[lane] = model_sum[lane] + words;
    end
    onu = model_onu[lane];
    table_row = {22'd0, onu, last, word[3], words, word[59:46]};
    if (store) begin
      model_table[lane][int'(row)] = table_row;
      model_index[lane]++;
    end else begin
      expected_drops[lane]++;
    end
    model_damaged[lane] = !store || (!first && model_damaged[lane]);
    if (last && (first || model_open[lane]) && lane_ready[lane]) begin
      descriptor = {11'd0, model_damaged[lane], model_frame[lane], model_rate[lane], model_first_row[lane], onu,
                    model_sum[lane], model_start[lane]};
      expected_descriptors[lane].push_back(descriptor);
    end
    model_open[lane] = (first || model_open[lane]) && !last;
  endtask

  // Edge monitor: acceptance, frame starts, descriptors, drops, reads
  int   last_sof = -100000;
  int   accepted = 0;
  int   read_due [4][$];
  int   read_rows [4][$];
  int   reads_checked = 0;
  bit   reads_by_model = 1'b1;
  bit   waiting_before = 1'b0;
  bit   not_ready_before = 1'b1;
  bit   check_ready_rules = 1'b1;
  bit   expect_ready_after_hold = 1'b0;
  int   hold_checked = 0;

  always @(posedge clock) begin
    bit accept;
    bit frame;
    accept = dba_valid && dba_ready;

    // Rules on dba_ready
    if (check_ready_rules) begin
      if (not_ready_before && dba_ready) begin
        fail("dba_ready high in the cycle after reset or before the sweep was done");
      end
      if (cycle - last_sof >= 1 && cycle - last_sof <= 1024 && dba_ready) begin
        fail($sformatf("dba_ready high %0d cycles after dba_sof", cycle - last_sof));
      end
      if (waiting_before && dba_ready) begin
        fail("dba_ready high in the cycle after a descriptor waited");
      end
      if (expect_ready_after_hold && cycle - last_sof == 1025) begin
        hold_checked++;
        if (!dba_ready) begin
          fail("dba_ready still low 1,025 cycles after dba_sof");
        end
      end
    end
    not_ready_before = !rst_n || !sweep_done;
    waiting_before = |(desc_valid & ~desc_ready);

    if (rst_n) begin
      if (accept) begin
        frame = !model_parity;
        model_word(dba_data, frame, model_started);
        accepted++;
      end
      if (dba_sof) begin
        model_parity = !model_parity;
        model_started = 1'b1;
        last_sof = cycle;
      end else if (accept) begin
        model_started = 1'b0;
      end
      if (frame_sof != (cycle - last_sof == 1)) begin
        fail("frame_sof is not dba_sof one cycle later");
      end

      for (int n = 0; n < 4; n++) begin
        if (desc_valid[n] && desc_ready[n]) begin
          seen_descriptors[n]++;
          if (desc_data[n][52]) begin
            seen_dropped[n]++;
          end
          if (expected_descriptors[n].size() == 0) begin
            fail($sformatf("unexpected descriptor %h on lane %0d", desc_data[n], n));
          end else begin
            logic [63:0] expected;
            expected = expected_descriptors[n].pop_front();
            if (desc_data[n] != expected) begin
              fail($sformatf("lane %0d descriptor %h, expected %h", n, desc_data[n], expected));
            end
          end
        end
        if (ev_grants_dropped[n]) begin
          seen_drops[n]++;
        end
        if (read_due[n].size() > 0 && read_due[n][0] == cycle) begin
          int row;
          void'(read_due[n].pop_front());
          row = read_rows[n].pop_front();
          reads_checked++;
          if (!model_table[n].exists(row) || gt_data[n] != model_table[n][row]) begin
            fail($sformatf("lane %0d row %0d read %h, expected %h", n, row, gt_data[n], model_table[n][row]));
          end
        end
        if (gt_read[n] && reads_by_model) begin
          read_due[n].push_back(cycle + 2);
          read_rows[n].push_back(int'(gt_row[n]));
        end
      end
    end
  end

  // DBA driver: holds each word until it is accepted, with random gaps, and drives dba_sof
  logic [63:0] grant_queue [$];
  int          gap_percent = 30;
  logic        dba_ready_sampled = 1'b0;
  bit          sof_pending = 1'b0;
  bit          sof_with_accept = 1'b0;

  always @(posedge clock) begin
    dba_ready_sampled <= dba_ready;
  end

  always @(negedge clock) begin
    bit next_valid;
    next_valid = dba_valid && !dba_ready_sampled;
    if (!rst_n) begin
      next_valid = 1'b0;
    end else if (!dba_valid || dba_ready_sampled) begin
      if (grant_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        dba_data <= grant_queue.pop_front();
        next_valid = 1'b1;
      end else begin
        dba_data <= 64'($urandom);
      end
    end
    dba_valid <= next_valid;
    if (sof_pending) begin
      dba_sof <= 1'b1;
      sof_pending = 1'b0;
    end else if (sof_with_accept && next_valid && dba_ready) begin
      dba_sof <= 1'b1;
      sof_with_accept = 1'b0;
    end else begin
      dba_sof <= 1'b0;
    end
  end

  // Grant word builder
  function automatic logic [63:0] grant(input int lane, input bit first, input bit last, input int alloc,
                                        input int start, input int words, input int onu, input bit dbru);
    return {2'(lane), first, last, 14'(alloc), 16'(start), 16'(words), 10'(onu), dbru, 3'd0};
  endfunction

  int alloc_count = 0;

  task automatic queue_burst(input int lane, input int allocations, input int start);
    int onu;
    onu = $urandom_range(1023);
    for (int i = 0; i < allocations; i++) begin
      grant_queue.push_back(grant(lane, i == 0, i == allocations - 1, alloc_count, start, $urandom_range(1, 600),
                                  (i == 0) ? onu : $urandom_range(1023), $urandom_range(1)));
      alloc_count++;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((grant_queue.size() > 0 || dba_valid) && guard < 200000) begin
      @(posedge clock);
      guard++;
    end
    wait_cycles(8);
    if (guard >= 200000) begin
      fail("grant queue did not drain");
    end
  endtask

  task automatic sof();
    sof_pending = 1'b1;
    while (sof_pending) begin
      @(posedge clock);
    end
    @(posedge clock);
  endtask

  task automatic check_counts(input string phase);
    for (int n = 0; n < 4; n++) begin
      if (seen_drops[n] != expected_drops[n]) begin
        fail($sformatf("%s: lane %0d dropped %0d words, expected %0d", phase, n, seen_drops[n], expected_drops[n]));
      end
      if (expected_descriptors[n].size() != 0) begin
        fail($sformatf("%s: lane %0d has %0d descriptors missing", phase, n, expected_descriptors[n].size()));
        expected_descriptors[n].delete();
      end
    end
  endtask

  // Read every row the model knows, one lane per cycle each
  task automatic check_tables(input string phase);
    int rows [4][$];
    int reads_before;
    reads_before = reads_checked;
    for (int n = 0; n < 4; n++) begin
      foreach (model_table[n][row]) begin
        rows[n].push_back(row);
      end
    end
    while (rows[0].size() + rows[1].size() + rows[2].size() + rows[3].size() > 0) begin
      @(negedge clock);
      for (int n = 0; n < 4; n++) begin
        gt_read[n] = rows[n].size() > 0;
        if (rows[n].size() > 0) begin
          gt_row[n] = 8'(rows[n].pop_front());
        end
      end
    end
    @(negedge clock);
    gt_read = '0;
    wait_cycles(4);
    $display("%s: %0d rows read back", phase, reads_checked - reads_before);
  endtask

  task automatic core_reset();
    @(negedge clock);
    rst_n = 1'b0;
    dba_valid = 1'b0;
    grant_queue.delete();
    for (int n = 0; n < 4; n++) begin
      in_flight[n].delete();
      reset_due[n] = 1'b0;
    end
    wait_cycles(200);
    @(negedge clock);
    rst_n = 1'b1;
    model_reset();
  endtask

  // One row read outside the model's check
  task automatic read_row(input int lane, input int row, output logic [63:0] data);
    @(negedge clock);
    reads_by_model = 1'b0;
    gt_read[lane] = 1'b1;
    gt_row[lane] = 8'(row);
    @(negedge clock);
    gt_read[lane] = 1'b0;
    @(negedge clock);
    data = gt_data[lane];
    reads_by_model = 1'b1;
  endtask

  // Lanes and parsers. Every descriptor that a lane takes is finished with later, in order,
  // as a marker that leaves the parser, and a lane reset ends with the loss item that flushes
  // what it abandoned. The guard checks turn this off and drive the reports themselves.
  bit auto_finish = 1'b1;
  bit in_flight [4][$];
  bit reset_due [4];

  always @(posedge clock) begin
    for (int n = 0; n < 4; n++) begin
      if (rst_n && desc_valid[n] && desc_ready[n]) begin
        in_flight[n].push_back(desc_data[n][51]);
      end
    end
  end

  always @(negedge clock) begin
    if (auto_finish) begin
      for (int n = 0; n < 4; n++) begin
        marker_gone[n] = 1'b0;
        reset_gone[n] = 1'b0;
        if (!lane_ready[n]) begin
          in_flight[n].delete();
          reset_due[n] = 1'b1;
        end else if (reset_due[n]) begin
          reset_gone[n] = 1'b1;
          reset_due[n] = 1'b0;
        end else if (in_flight[n].size() > 0 && $urandom_range(3) == 0) begin
          marker_gone[n] = 1'b1;
          marker_gone_half[n] = in_flight[n].pop_front();
        end
      end
    end
  end

  // Let the lanes finish every burst, then hand the reports to the checks
  task automatic settle();
    int pending;
    auto_finish = 1'b1;
    do begin
      @(negedge clock);
      pending = 0;
      for (int n = 0; n < 4; n++) begin
        pending += in_flight[n].size() + int'(reset_due[n]);
      end
    end while (pending > 0);
    wait_cycles(4);
    auto_finish = 1'b0;
    @(negedge clock);
    marker_gone = '0;
    reset_gone = '0;
  endtask

  // One-cycle pulses of the parse guard inputs, each for the lane's oldest burst in flight.
  // The parser reports the burst that it starts in the cycle that it takes the start marker.
  task automatic take_start(input int lane, input bit half);
    @(negedge clock);
    start_taken[lane] = 1'b1;
    start_taken_half[lane] = half;
    parse_busy[lane] = 1'b1;
    parse_half[lane] = half;
    void'(in_flight[lane].pop_front());
    @(negedge clock);
    start_taken[lane] = 1'b0;
  endtask

  // A lost marker taken by the parser, or a start or lost marker dropped at the stream queue
  task automatic marker_leaves(input int lane, input bit half);
    @(negedge clock);
    marker_gone[lane] = 1'b1;
    marker_gone_half[lane] = half;
    void'(in_flight[lane].pop_front());
    @(negedge clock);
    marker_gone[lane] = 1'b0;
  endtask

  // The loss item of a lane reset, behind every burst that survived the reset
  task automatic reset_loss(input int lane);
    @(negedge clock);
    reset_gone[lane] = 1'b1;
    in_flight[lane].delete();
    @(negedge clock);
    reset_gone[lane] = 1'b0;
  endtask

  task automatic parse_done(input int lane);
    @(negedge clock);
    parse_busy[lane] = 1'b0;
  endtask

  // Two frame starts with no grant between them, so the next grants reuse the same half
  task automatic two_frames();
    sof();
    wait_cycles(1030);
    sof();
    wait_cycles(1030);
  endtask

  // The lane's queued burst is still held: no descriptor, dba_ready low, rows unchanged
  task automatic expect_held(input string phase, input int lane, input int descriptors, input int row,
                             input logic [63:0] old_row);
    logic [63:0] now;
    if (seen_descriptors[lane] != descriptors) begin
      fail($sformatf("%s: lane %0d took a guarded burst", phase, lane));
    end
    if (dba_ready) begin
      fail($sformatf("%s: dba_ready high while a write waits for the guard", phase));
    end
    read_row(lane, row, now);
    if (now != old_row) begin
      fail($sformatf("%s: lane %0d row %0d rewritten under the guard", phase, lane, row));
    end
  endtask

  task automatic expect_released(input string phase, input int lane, input int descriptors);
    wait_drained();
    if (seen_descriptors[lane] <= descriptors) begin
      fail($sformatf("%s: lane %0d burst still held", phase, lane));
    end
    if (!dba_ready) begin
      fail($sformatf("%s: dba_ready low after the guard was released", phase));
    end
  endtask

  int drops_before;
  int dropped_before;
  int descriptors_before;
  int other_before;
  bit half;
  logic [63:0] row_before;

  initial begin
    model_reset();
    for (int n = 0; n < 4; n++) begin
      expected_drops[n] = 0;
      seen_drops[n] = 0;
      seen_descriptors[n] = 0;
    end

    // Reset, then the sweep, hold dba_ready low
    wait_cycles(200);
    @(negedge clock);
    rst_n = 1'b1;
    dba_valid = 1'b1;
    dba_data = grant(0, 1, 1, 0, 0, 4, 0, 0);
    wait_cycles(300);
    if (accepted != 0) begin
      fail("a grant was accepted before the sweep was done");
    end
    @(negedge clock);
    dba_valid = 1'b0;
    sweep_done = 1'b1;
    wait_cycles(3);
    if (!dba_ready) begin
      fail("dba_ready low after the sweep with nothing waiting");
    end

    // dba_ready is low for exactly 1,024 cycles after dba_sof
    expect_ready_after_hold = 1'b1;
    sof();
    wait_cycles(1030);
    if (hold_checked != 1) begin
      fail("dba_ready after the hold was not checked");
    end
    expect_ready_after_hold = 1'b0;

    // Bursts on every lane over several frames, with a grant accepted in a dba_sof cycle
    for (int frame = 0; frame < 4; frame++) begin
      for (int b = 0; b < 24; b++) begin
        queue_burst($urandom_range(3), $urandom_range(1, 6), $urandom_range(65535));
      end
      wait_drained();
      if (frame == 1) begin
        sof_with_accept = 1'b1;
        queue_burst(1, 1, 100);
        queue_burst(2, 1, 200);
        wait_drained();
        if (sof_with_accept) begin
          fail("no grant was accepted in a dba_sof cycle");
        end
        wait_cycles(1030);
        queue_burst(3, 2, 300);
        wait_drained();
      end
      check_tables($sformatf("frame %0d", frame));
      sof();
      wait_drained();
      wait_cycles(1030);
    end
    check_counts("frames");

    // Rates follow cfg_rate at acceptance, and both parities are seen
    for (int b = 0; b < 16; b++) begin
      @(negedge clock);
      cfg_rate = 4'($urandom);
      queue_burst(b % 4, 2, b);
      wait_drained();
    end
    check_counts("rates");
    cfg_rate = 4'hF;

    // Disabled lane and lane not ready: accepted, dropped and counted. The disabled lane's
    // bursts still get dropped descriptors, and the lane that is not ready gets none.
    cfg_enable = 4'b1110;
    lane_ready = 4'b1011;
    dropped_before = seen_dropped[0];
    descriptors_before = seen_descriptors[2];
    for (int b = 0; b < 12; b++) begin
      queue_burst(b % 4, 3, b);
    end
    wait_drained();
    check_counts("disabled lanes");
    if (seen_drops[0] == 0 || seen_drops[2] == 0) begin
      fail("no drop was counted on a disabled or unready lane");
    end
    if (seen_dropped[0] - dropped_before != 3) begin
      fail($sformatf("disabled lane: %0d dropped descriptors, expected 3", seen_dropped[0] - dropped_before));
    end
    if (seen_descriptors[2] != descriptors_before) begin
      fail("a lane that is not ready got a descriptor");
    end
    cfg_enable = 4'hF;
    lane_ready = 4'hF;

    // More than 128 allocations a lane in one frame, with a burst across the limit
    sof();
    wait_cycles(1030);
    drops_before = expected_drops[1];
    dropped_before = seen_dropped[1];
    for (int b = 0; b < 63; b++) begin
      queue_burst(1, 2, b);
    end
    queue_burst(1, 3, 63);
    queue_burst(1, 1, 64);
    queue_burst(3, 1, 65);
    wait_drained();
    check_counts("allocation limit");
    if (expected_drops[1] - drops_before != 2) begin
      fail($sformatf("allocation limit dropped %0d words, expected 2", expected_drops[1] - drops_before));
    end
    if (seen_dropped[1] - dropped_before != 2) begin
      fail($sformatf("allocation limit: %0d dropped descriptors, expected 2", seen_dropped[1] - dropped_before));
    end
    check_tables("allocation limit");

    // A burst still open at a frame change loses its last word and gets a dropped descriptor
    // with the frame of its first word
    dropped_before = seen_dropped[3];
    grant_queue.push_back(grant(3, 1, 0, 900, 40, 12, 77, 0));
    wait_drained();
    sof();
    wait_cycles(1030);
    grant_queue.push_back(grant(3, 0, 1, 901, 0, 14, 0, 1));
    wait_drained();
    check_counts("burst across a frame change");
    if (seen_dropped[3] - dropped_before != 1) begin
      fail("a burst cut by a frame change gave no dropped descriptor");
    end
    check_tables("burst across a frame change");

    // Two dba_sof pulses with no grant between them restart the index
    sof();
    wait_cycles(1030);
    sof();
    wait_cycles(1030);
    queue_burst(1, 2, 7);
    wait_drained();
    check_counts("empty frame");
    check_tables("empty frame");

    // A descriptor waits: dba_ready low, following bursts held, nothing lost
    @(negedge clock);
    desc_ready[2] = 1'b0;
    queue_burst(2, 1, 1);
    queue_burst(2, 2, 2);
    queue_burst(0, 1, 3);
    queue_burst(2, 1, 4);
    wait_cycles(100);
    if (dba_ready) begin
      fail("dba_ready high while a descriptor waits");
    end
    @(negedge clock);
    desc_ready[2] = 1'b1;
    wait_drained();
    check_counts("descriptor waits");

    // A waiting descriptor survives a CONTROL disable of its lane
    @(negedge clock);
    desc_ready[1] = 1'b0;
    descriptors_before = seen_descriptors[1];
    queue_burst(1, 2, 5);
    wait_cycles(40);
    @(negedge clock);
    cfg_enable[1] = 1'b0;
    wait_cycles(10);
    if (!desc_valid[1]) begin
      fail("a waiting descriptor was discarded when its lane was disabled");
    end
    @(negedge clock);
    desc_ready[1] = 1'b1;
    wait_drained();
    if (seen_descriptors[1] != descriptors_before + 1) begin
      fail("the waiting descriptor of a disabled lane was not delivered");
    end
    cfg_enable[1] = 1'b1;
    check_counts("disable while waiting");

    // Random lane readiness of the queues during traffic
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          @(negedge clock);
          desc_ready = 4'($urandom) | 4'($urandom);
        end
        @(negedge clock);
        desc_ready = 4'hF;
      end
      begin
        for (int b = 0; b < 30; b++) begin
          queue_burst($urandom_range(3), $urandom_range(1, 3), b);
        end
        wait_drained();
      end
    join
    wait_cycles(10);
    check_counts("queue back-pressure");

    // A lane reset while its descriptor waits abandons it, and dba_ready recovers
    @(negedge clock);
    desc_ready[3] = 1'b0;
    queue_burst(3, 1, 9);
    wait_cycles(40);
    @(negedge clock);
    lane_ready[3] = 1'b0;
    expected_descriptors[3].delete();
    wait_cycles(4);
    if (desc_valid[3] || !dba_ready) begin
      fail("descriptor of a lane in reset was not abandoned");
    end
    @(negedge clock);
    lane_ready[3] = 1'b1;
    desc_ready[3] = 1'b1;

    // Parser reads every cycle on lane 0 take the SRAM, and writes wait for them
    sof();
    wait_cycles(1030);
    fork
      begin
        int rows [$];
        foreach (model_table[0][row]) begin
          if (row[7] == model_parity) begin
            rows.push_back(row);
          end
        end
        for (int i = 0; i < 400; i++) begin
          @(negedge clock);
          gt_read[0] = 1'b1;
          gt_row[0] = 8'(rows[i % rows.size()]);
        end
        @(negedge clock);
        gt_read[0] = 1'b0;
      end
      begin
        for (int b = 0; b < 20; b++) begin
          queue_burst(0, 2, b);
        end
        wait_drained();
      end
    join
    wait_cycles(10);
    check_counts("read priority");
    check_tables("read priority");

    // Parse guard. A burst counts from its descriptor until the parser is done with it, and
    // holds the writes of the frame after next, which reuse its table half.
    settle();
    sof();
    wait_cycles(1030);
    half = !model_parity;

    // Started and parsed. Lane 2's burst is counted, not yet parsed, when lane 1's word opens
    // the frame after next and lane 2's word follows it.
    queue_burst(2, 2, 30);
    wait_drained();
    two_frames();
    read_row(2, int'({half, 7'd0}), row_before);
    descriptors_before = seen_descriptors[2];
    other_before = seen_descriptors[3];
    queue_burst(1, 1, 31);
    queue_burst(2, 1, 32);
    queue_burst(3, 1, 33);
    wait_cycles(200);
    expect_held("descriptor issued", 2, descriptors_before, int'({half, 7'd0}), row_before);
    if (seen_descriptors[3] != other_before) begin
      fail("a word behind the guarded one went ahead");
    end
    take_start(2, half);
    wait_cycles(50);
    expect_held("burst in parse", 2, descriptors_before, int'({half, 7'd0}), row_before);
    parse_done(2);
    expect_released("burst parsed", 2, descriptors_before);
    check_counts("burst parsed");
    check_tables("burst parsed");
    settle();

    // Lost marker taken. The held word itself opens the frame after next.
    half = !model_parity;
    queue_burst(0, 3, 34);
    wait_drained();
    two_frames();
    read_row(0, int'({half, 7'd0}), row_before);
    descriptors_before = seen_descriptors[0];
    queue_burst(0, 1, 35);
    queue_burst(2, 1, 35);
    wait_cycles(200);
    expect_held("lost marker to come", 0, descriptors_before, int'({half, 7'd0}), row_before);
    marker_leaves(0, half);
    expect_released("lost marker taken", 0, descriptors_before);
    check_counts("lost marker taken");
    settle();

    // Marker dropped at the stream queue, one of two bursts of the half
    half = !model_parity;
    queue_burst(3, 1, 36);
    queue_burst(3, 2, 37);
    wait_drained();
    two_frames();
    read_row(3, int'({half, 7'd0}), row_before);
    descriptors_before = seen_descriptors[3];
    queue_burst(3, 1, 38);
    queue_burst(0, 1, 38);
    wait_cycles(200);
    expect_held("two markers to come", 3, descriptors_before, int'({half, 7'd0}), row_before);
    marker_leaves(3, half);
    wait_cycles(50);
    expect_held("one marker dropped", 3, descriptors_before, int'({half, 7'd0}), row_before);
    marker_leaves(3, half);
    expect_released("both markers gone", 3, descriptors_before);
    check_counts("marker dropped");
    settle();

    // Lane reset. Lane 1's two bursts become stale, the first survives the reset and is parsed,
    // and the loss item of the reset releases the second, which the reset flushed.
    half = !model_parity;
    queue_burst(1, 1, 39);
    queue_burst(1, 1, 40);
    wait_drained();
    two_frames();
    @(negedge clock);
    lane_ready[1] = 1'b0;
    wait_cycles(20);
    @(negedge clock);
    lane_ready[1] = 1'b1;
    wait_cycles(5);
    read_row(1, int'({half, 7'd0}), row_before);
    descriptors_before = seen_descriptors[1];
    queue_burst(1, 1, 41);
    queue_burst(3, 1, 41);
    wait_cycles(200);
    expect_held("after the lane reset", 1, descriptors_before, int'({half, 7'd0}), row_before);
    take_start(1, half);
    wait_cycles(50);
    expect_held("survivor in parse", 1, descriptors_before, int'({half, 7'd0}), row_before);
    parse_done(1);
    wait_cycles(50);
    expect_held("stale burst", 1, descriptors_before, int'({half, 7'd0}), row_before);
    reset_loss(1);
    expect_released("loss item of the reset", 1, descriptors_before);
    check_counts("lane reset");
    check_tables("lane reset");
    settle();

    // A frame's own bursts hold none of its writes, counted or in parse. Lane 0's third
    // descriptor waits for the lane across dba_sof, and the fourth burst, held behind it,
    // must follow as soon as the lane takes the third, while the first is parsed.
    half = !model_parity;
    descriptors_before = seen_descriptors[0];
    queue_burst(0, 1, 42);
    queue_burst(0, 1, 43);
    wait_drained();
    if (seen_descriptors[0] != descriptors_before + 2) begin
      fail("own frame: a burst of the frame held the frame's own writes");
    end
    @(negedge clock);
    desc_ready[0] = 1'b0;
    queue_burst(0, 1, 44);
    queue_burst(0, 1, 45);
    wait_cycles(50);
    sof();
    take_start(0, half);
    wait_cycles(20);
    @(negedge clock);
    desc_ready[0] = 1'b1;
    wait_cycles(20);
    if (seen_descriptors[0] != descriptors_before + 4) begin
      fail("own frame: the burst in parse held a write of its own frame");
    end
    parse_done(0);
    for (int k = 0; k < 3; k++) begin
      marker_leaves(0, half);
    end
    wait_cycles(1030);
    check_counts("own frame");
    check_tables("own frame");
    settle();
    auto_finish = 1'b1;

    // Core reset in mid-traffic: dba_ready low, and the parity restarts
    for (int b = 0; b < 20; b++) begin
      queue_burst($urandom_range(3), 2, b);
    end
    wait_cycles(30);
    core_reset();
    for (int n = 0; n < 4; n++) begin
      expected_drops[n] = seen_drops[n];
      model_table[n].delete();
    end
    wait_cycles(2);
    queue_burst(0, 1, 11);
    queue_burst(1, 3, 12);
    wait_drained();
    check_counts("after core reset");
    check_tables("after core reset");

    for (int n = 0; n < 4; n++) begin
      $display("lane %0d: %0d descriptors, %0d words dropped", n, seen_descriptors[n], seen_drops[n]);
    end
    $display("grant words accepted: %0d", accepted);
    if (errors == 0) begin
      $display("PASS tb_grant");
    end else begin
      $display("FAIL tb_grant: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    errors++;
    $display("FAIL tb_grant: time-out");
    $finish;
  end

  final begin
    if (errors != 0) begin
      $fatal(1, "tb_grant failed");
    end
  end

endmodule
