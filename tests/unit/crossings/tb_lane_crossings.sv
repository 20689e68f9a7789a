// Reset sweep over the lane crossings and the lane clock mux
`timescale 1ps / 1ps

module tb_lane_crossings;

  localparam int SWEEP_STEP = 500;
  localparam int SHORTEST_PHASE = 1600;
  localparam int LO_PERIOD = 12860;
  localparam int SETTLE_LIMIT = 2000000;

  // Run settings; the reset length is the specification's minimum unless a bad-input run
  // shortens it
  int    reset_length = 200000;
  string crossing = "fifo";
  string rate = "hi";
  int    seed = 1;
  int    redraws = 2;

  // Clocks at their own frequencies, with phases drawn from the seed
  logic core_clk = 1'b0;
  logic lane_hi = 1'b0;
  logic lane_lo = 1'b0;
  bit   clocks_run = 1'b0;
  int   core_phase;
  int   hi_phase;
  int   lo_phase;

  initial begin
    wait (clocks_run);
    #(core_phase);
    forever #500 core_clk = ~core_clk;
  end

  // 311.04 MHz: the half periods alternate so that the period is 3,215 ps
  initial begin
    wait (clocks_run);
    #(hi_phase);
    forever begin
      lane_hi = 1'b1;
      #1607;
      lane_hi = 1'b0;
      #1608;
    end
  end

  initial begin
    wait (clocks_run);
    #(lo_phase);
    forever begin
      lane_lo = 1'b1;
      #6430;
      lane_lo = 1'b0;
      #6430;
    end
  end

  // Design under test
  logic         core_rst_n = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic         select_hi = 1'b1;
  logic         lane_clock;
  logic         switch_done;
  logic         rst_core_n;
  logic         rst_timer_n;
  logic         rst_lane_n;
  logic         core_ready;
  logic         lane_side_ready;
  logic         lane_ready;
  logic [51:0]  desc_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [51:0]  crossing_data;
  logic         crossing_valid;
  logic         crossing_pop = 1'b0;
  logic         frame_sof = 1'b0;
  logic         snapshot_request = 1'b0;
  logic         snapshot_load;
  logic [15:0]  snapshot_word;
  logic         snapshot_parity;
  logic         snapshot_tag;
  logic         write_valid = 1'b0;
  logic [63:0]  write_data = '0;
  logic [15:8]  write_tag = '0;
  logic [63:0]  fifo_data;
  logic [15:0]  fifo_tag;
  logic         fifo_valid;
  logic         fifo_pop = 1'b0;
  logic         capture = 1'b0;
  logic [255:0] syndromes = '0;
  logic [1:0]   slot = '0;
  logic         rate_hi = 1'b1;
  logic [4:0]   entries = '0;
  logic [255:0] synd_data;
  logic [1:0]   synd_slot;
  logic         synd_rate;
  logic [4:0]   synd_words;
  logic         synd_valid;
  logic         synd_ack = 1'b0;

  lane_crossings dut (
    .core_clk         (core_clk),
    .scan_clk         (1'b0),
    .lane_hi          (lane_hi),
    .lane_lo          (lane_lo),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n),
    .select_hi        (select_hi),
    .lane_clock       (lane_clock),
    .switch_done      (switch_done),
    .rst_core_n       (rst_core_n),
    .rst_timer_n      (rst_timer_n),
    .rst_lane_n       (rst_lane_n),
    .core_ready       (core_ready),
    .lane_side_ready  (lane_side_ready),
    .lane_ready       (lane_ready),
    .desc_data        (desc_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .crossing_data    (crossing_data),
    .crossing_valid   (crossing_valid),
    .crossing_pop     (crossing_pop),
    .frame_sof        (frame_sof),
    .snapshot_request (snapshot_request),
    .snapshot_load    (snapshot_load),
    .snapshot_word    (snapshot_word),
    .snapshot_parity  (snapshot_parity),
    .snapshot_tag     (snapshot_tag),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_tag        (write_tag),
    .fifo_data        (fifo_data),
    .fifo_tag         (fifo_tag),
    .fifo_valid       (fifo_valid),
    .fifo_pop         (fifo_pop),
    .capture          (capture),
    .syndromes        (syndromes),
    .slot             (slot),
    .rate_hi          (rate_hi),
    .entries          (entries),
    .synd_data        (synd_data),
    .synd_slot        (synd_slot),
    .synd_rate        (synd_rate),
    .synd_words       (synd_words),
    .synd_valid       (synd_valid),
    .synd_ack         (synd_ack)
  );

  // Failures
  int errors = 0;
  int checks = 0;
  string trial = "power-up";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30 || $test$plusargs("all_failures")) begin
      $display("FAIL %0.3f ns [%s] %s", $realtime / 1000.0, trial, message);
    end
  endfunction

  // Each assertion of a raw reset starts a new epoch. Whatever a crossing held from an
  // earlier epoch may be lost, because the reset records the loss, but it must never leave.
  logic raw_rst_n;
  int   epoch = 0;

  assign raw_rst_n = core_rst_n & lane_rst_n;

  always @(negedge raw_rst_n) begin
    epoch++;
  end

  typedef struct {
    logic [299:0] value;
    int           epoch;
  } item_t;

  item_t descriptor_queue [$];
  item_t entry_queue [$];
  item_t syndrome_queue [$];
  item_t snapshot_queue [$];
  int    lost_to_reset = 0;

  // A transfer leaves the crossing: it must be the oldest of its epoch, and no older epoch
  // may still reach the port
  function automatic void arrive(ref item_t queue [$], input logic [299:0] value, input int allowed_epoch,
                                 input string name);
    while (queue.size() > 0 && queue[0].epoch < allowed_epoch) begin
      if (queue[0].value == value) begin
        fail($sformatf("%s %h from before a reset left the crossing", name, value));
      end
      void'(queue.pop_front());
      lost_to_reset++;
    end
    if (queue.size() == 0) begin
      fail($sformatf("%s %h left the crossing, but none was sent", name, value));
    end else if (queue[0].value != value) begin
      fail($sformatf("%s %h left the crossing, expected %h", name, value, queue[0].value));
      foreach (queue[i]) begin
        if (queue[i].value == value) begin
          queue = queue[i + 1:$];
          return;
        end
      end
    end else begin
      void'(queue.pop_front());
    end
  endfunction

  // What is still held when the traffic has stopped must belong to an earlier epoch
  function automatic void drained(ref item_t queue [$], input string name);
    int left;
    left = 0;
    foreach (queue[i]) begin
      if (queue[i].epoch == epoch) begin
        left++;
      end else begin
        lost_to_reset++;
      end
    end
    checks++;
    if (left > 0) begin
      fail($sformatf("%0d %s transfers lost without a reset", left, name));
    end
    queue.delete();
  endfunction

  // Traffic switches
  bit descriptors_on = 1'b0;
  bit entries_on = 1'b0;
  bit syndromes_on = 1'b0;
  bit frames_on = 1'b0;
  bit want_hi = 1'b1;

  // Marked transfers of the swept crossing
  bit      mark_entry = 1'b0;
  bit      mark_descriptor = 1'b0;
  bit      mark_syndrome = 1'b0;
  bit      mark_frame = 1'b0;
  bit      mark_request = 1'b0;
  realtime mark_time = -1.0;

  // Lane side, as the lane logic drives and takes it. A redraw can itself raise a clock, and
  // the first edges after it still show the drawn state, so the lane side is not judged until
  // the mux's enables are defined, nor the core side for two cycles.
  bit          lane_quiet = 1'b1;
  int          core_quiet = 2;
  int          lane_epoch_seen = 0;
  bit          lane_rst_seen = 1'b0;
  logic [31:0] entry_count = '0;
  logic [31:0] syndrome_count = '0;
  int          syndrome_gap = 0;
  bit          request_due = 1'b1;
  bit          request_open = 1'b0;
  realtime     request_time;
  bit          first_entry = 1'b0;
  bit          first_syndrome = 1'b0;

  always @(posedge lane_clock) begin
    // Descriptor read side
    if (lane_quiet) begin
    end else if (crossing_valid && !lane_side_ready) begin
      fail("descriptor shown to the lane before both sides were out of reset");
    end
    if (!lane_quiet && crossing_valid && crossing_pop) begin
      arrive(descriptor_queue, 300'(crossing_data), lane_epoch_seen, "descriptor");
    end

    // Snapshots: the lane logic takes one only out of reset
    if (!lane_quiet && snapshot_load && !lane_rst_seen) begin
      fail("snapshot shown to the lane while it was in reset");
    end
    if (!lane_quiet && snapshot_load && rst_lane_n) begin
      arrive(snapshot_queue, 300'({snapshot_word, snapshot_parity, snapshot_tag}), lane_epoch_seen, "snapshot");
      if (request_open && snapshot_tag == snapshot_request) begin
        request_open = 1'b0;
      end
    end
    if (request_open && $realtime - request_time > 400000.0) begin
      fail("the lane's snapshot request was not answered within 400 ns");
      request_open = 1'b0;
    end

    // Entries written now are taken at this edge unless the write side is in reset
    if (write_valid) begin
      if (rst_lane_n && dut.u_lane_fifo.full) begin
        fail($sformatf("entry %h dropped at a full FIFO", write_data));
      end
      entry_queue.push_back('{300'({write_tag, write_data}), lane_quiet ? -1 : lane_epoch_seen});
      if (mark_entry) begin
        mark_entry = 1'b0;
        mark_time = $realtime;
      end
    end

    // Syndromes must find the holding register free
    if (capture) begin
      if (rst_lane_n && !dut.u_syndrome_crossing.take) begin
        fail($sformatf("syndromes %0d found the holding register taken and were lost", syndromes[31:0]));
      end else if (dut.u_syndrome_crossing.take) begin
        syndrome_queue.push_back('{300'({rate_hi ? syndromes[255:128] : 128'd0, syndromes[127:0], slot, rate_hi, entries}),
                                   lane_quiet ? -1 : lane_epoch_seen});
        if (mark_syndrome) begin
          mark_syndrome = 1'b0;
          mark_time = $realtime;
        end
      end
    end

    // Rate, as the burst window sets it
    if (!rst_lane_n) begin
      select_hi <= 1'b1;
    end else if (lane_side_ready) begin
      select_hi <= want_hi;
    end

    // Descriptor pops
    crossing_pop <= ($urandom_range(99) < 70);

    // Entry writer; the first write after a reset goes in the first ready cycle
    if (!lane_side_ready) begin
      first_entry = entries_on;
      write_valid <= 1'b0;
    end else if ((entries_on && (first_entry || $urandom_range(99) < 45)) || mark_entry) begin
      first_entry = 1'b0;
      entry_count = entry_count + 1;
      write_valid <= 1'b1;
      write_data <= {entry_count, ~entry_count ^ 32'(seed)};
      write_tag <= entry_count[7:0];
    end else begin
      write_valid <= 1'b0;
    end

    // Syndrome captures, at least 32 ns apart, the first in the first ready cycle
    if (syndrome_gap > 0) begin
      syndrome_gap--;
    end
    if (!lane_side_ready) begin
      first_syndrome = syndromes_on;
      capture <= 1'b0;
    end else if ((syndromes_on || mark_syndrome) && (first_syndrome || syndrome_gap == 0)) begin
      first_syndrome = 1'b0;
      syndrome_count = syndrome_count + 1;
      capture <= 1'b1;
      syndromes <= {8{syndrome_count ^ 32'(seed * 77)}};
      slot <= syndrome_count[1:0];
      rate_hi <= select_hi;
      entries <= syndrome_count[6:2];
      syndrome_gap = (select_hi ? 10 : 6) + $urandom_range(12);
    end else begin
      capture <= 1'b0;
    end

    // Snapshot requests, as after every reset and switch
    if (!rst_lane_n) begin
      snapshot_request <= 1'b0;
      request_due = 1'b1;
      request_open = 1'b0;
    end else begin
      if (mark_request) begin
        request_due = 1'b1;
      end
      if (lane_side_ready && request_due) begin
        snapshot_request <= ~snapshot_request;
        request_due = 1'b0;
        request_open = 1'b1;
        request_time = $realtime;
        if (mark_request) begin
          mark_request = 1'b0;
          mark_time = $realtime;
        end
      end
    end

    lane_epoch_seen = epoch;
    lane_rst_seen = rst_lane_n;
    lane_quiet = !phases_checked;
  end

  // Core side. A lane reset alone reaches the core half through its two-stage synchronizer, so
  // the core side's transfers in the first three core edges after it count as made before it.
  int           core_epoch_seen = 0;
  int           epoch_delayed [3] = '{0, 0, 0};
  bit           core_up_seen = 1'b0;
  bit           lane_ready_seen = 1'b0;
  logic [31:0]  descriptor_count = '0;
  int           ack_wait = 0;
  int           frame_gap = 300;
  bit           frame_waits = 1'b0;
  realtime      frame_time;
  logic [299:0] syndrome_shown;
  bit           syndrome_was_shown = 1'b0;

  // Frame time as the specification gives it: 31,104 a cycle, a word at each 100,000
  bit          timer_known = 1'b0;
  int          timer_phase = 0;
  logic [15:0] timer_word = '0;
  logic        timer_parity = 1'b0;

  always @(posedge core_clk) begin
    // Valid and ready stay low until both halves report out of reset
    if (core_quiet > 0) begin
    end else if (!core_up_seen && (desc_ready || fifo_valid || synd_valid)) begin
      fail($sformatf("core side shows desc_ready %b, fifo_valid %b, synd_valid %b before both halves were ready",
                     desc_ready, fifo_valid, synd_valid));
    end
    if (core_quiet == 0 && !lane_ready_seen && lane_ready && !desc_ready) begin
      fail("desc_ready low in the first cycle of lane_ready");
    end

    // Descriptor write side
    if (desc_valid && desc_ready) begin
      descriptor_queue.push_back('{300'(desc_data), core_quiet > 0 ? -1 : core_epoch_seen});
      if (mark_descriptor) begin
        mark_descriptor = 1'b0;
        mark_time = $realtime;
      end
    end

    // Entries
    if (core_quiet == 0 && fifo_valid && fifo_pop) begin
      arrive(entry_queue, 300'({fifo_tag[15:8], fifo_data}), core_epoch_seen, "entry");
    end
    if (fifo_tag[7:0] != 8'd0) begin
      fail("fifo_tag bits 7:0 are not zero");
    end

    // Syndromes stay still while shown, and leave with synd_ack
    if (core_quiet == 0 && synd_valid && syndrome_was_shown && {synd_data, synd_slot, synd_rate, synd_words} != 300'(syndrome_shown)) begin
      fail("syndrome fields changed while synd_valid was high");
    end
    if (core_quiet == 0 && synd_valid && synd_ack) begin
      arrive(syndrome_queue, 300'({synd_data, synd_slot, synd_rate, synd_words}), core_epoch_seen, "syndromes");
    end
    syndrome_was_shown = synd_valid && !synd_ack;
    syndrome_shown = 300'({synd_data, synd_slot, synd_rate, synd_words});

    // Snapshots leave with the timer's word and parity and the lane's request as seen
    if (core_quiet == 0 && dut.u_frame_timer.send) begin
      snapshot_queue.push_back('{300'({dut.u_frame_timer.word, dut.u_frame_timer.parity, dut.u_frame_timer.request_seen}),
                                 core_epoch_seen});
      if (frame_waits && dut.u_frame_timer.parity == timer_parity) begin
        frame_waits = 1'b0;
      end
    end
    if (frame_waits && $realtime - frame_time > 400000.0) begin
      fail("no snapshot within 400 ns of frame_sof");
      frame_waits = 1'b0;
    end

    // Frame timer against the reference; the lane reset never reaches it
    if (timer_known && (dut.u_frame_timer.word != timer_word || dut.u_frame_timer.parity != timer_parity)) begin
      fail($sformatf("frame timer at word %0d parity %b, expected word %0d parity %b", dut.u_frame_timer.word,
                     dut.u_frame_timer.parity, timer_word, timer_parity));
      timer_known = 1'b0;
    end
    if (!rst_timer_n) begin
      timer_known = 1'b1;
      timer_phase = 0;
      timer_word = '0;
      timer_parity = 1'b0;
    end else if (frame_sof) begin
      if (!timer_known) begin
        timer_parity = dut.u_frame_timer.parity;
      end
      timer_known = 1'b1;
      timer_phase = 0;
      timer_word = '0;
      timer_parity = ~timer_parity;
      if (rst_core_n) begin
        frame_waits = 1'b1;
        frame_time = $realtime;
        if (mark_frame) begin
          mark_frame = 1'b0;
          mark_time = $realtime;
        end
      end
    end else begin
      timer_phase += 31104;
      if (timer_phase >= 100000) begin
        timer_phase -= 100000;
        timer_word = timer_word + 1;
      end
    end
    if (!rst_core_n) begin
      frame_waits = 1'b0;
    end

    // Descriptor writer: valid is held until taken, also across a reset
    if (desc_valid && desc_ready) begin
      desc_valid <= 1'b0;
    end
    if ((!desc_valid || desc_ready) && ((descriptors_on && $urandom_range(99) < 60) || mark_descriptor)) begin
      descriptor_count = descriptor_count + 1;
      desc_valid <= 1'b1;
      desc_data <= {descriptor_count[19:0], ~descriptor_count};
    end

    fifo_pop <= ($urandom_range(99) < 85);

    // synd_ack within 16 cycles of synd_valid
    if (synd_valid && !synd_ack) begin
      if (ack_wait == 0) begin
        synd_ack <= 1'b1;
      end else begin
        ack_wait--;
      end
    end else begin
      synd_ack <= 1'b0;
      ack_wait = $urandom_range(14);
    end

    // frame_sof pulses
    frame_sof <= 1'b0;
    if (frames_on) begin
      if (frame_gap > 0) begin
        frame_gap--;
      end
      if (frame_gap == 0) begin
        frame_sof <= 1'b1;
        frame_gap = 300 + $urandom_range(600);
      end
    end
    if (mark_frame && !frame_sof) begin
      frame_sof <= 1'b1;
    end

    epoch_delayed = '{epoch, epoch_delayed[0], epoch_delayed[1]};
    core_epoch_seen = core_rst_n ? epoch_delayed[2] : epoch;
    core_up_seen = core_ready;
    lane_ready_seen = lane_ready;
    if (core_quiet > 0) begin
      core_quiet--;
    end
  end

  // The muxed clock never shows a phase under 1.6 ns once its enables are defined
  bit      phases_checked = 1'b0;
  realtime last_edge = 0.0;

  always @(lane_clock) begin
    if (phases_checked && $realtime - last_edge < SHORTEST_PHASE) begin
      fail($sformatf("lane clock phase of %0.0f ps", $realtime - last_edge));
    end
    last_edge = $realtime;
  end

  task automatic arm_phase_check();
    fork
      begin
        #(3 * LO_PERIOD);
        phases_checked = 1'b1;
      end
    join_none
  endtask

  // Register values at the end of a reset: every register that the reset reaches
  task automatic check_reset_values(input bit core_reset);
    bit wrong;
    wrong = 1'b0;
    wrong |= dut.u_reset_core.stage != '0 || dut.u_reset_lane.stage != '0;
    wrong |= dut.u_sync_lane_up.stage != '0 || dut.u_sync_core_up.stage != '0 || dut.lane_ready != 1'b0;
    wrong |= dut.u_descriptor_crossing.write_pointer != '0 || dut.u_descriptor_crossing.write_gray != '0;
    wrong |= dut.u_descriptor_crossing.write_ready != 1'b0 || dut.u_descriptor_crossing.read_pointer != '0;
    wrong |= dut.u_descriptor_crossing.read_gray != '0;
    wrong |= dut.u_descriptor_crossing.g_read_sync[0].u_sync.stage != '0;
    wrong |= dut.u_descriptor_crossing.g_read_sync[1].u_sync.stage != '0;
    wrong |= dut.u_descriptor_crossing.g_read_sync[2].u_sync.stage != '0;
    wrong |= dut.u_descriptor_crossing.g_write_sync[0].u_sync.stage != '0;
    wrong |= dut.u_descriptor_crossing.g_write_sync[1].u_sync.stage != '0;
    wrong |= dut.u_descriptor_crossing.g_write_sync[2].u_sync.stage != '0;
    wrong |= dut.u_lane_fifo.write_pointer != '0 || dut.u_lane_fifo.write_gray != '0;
    wrong |= dut.u_lane_fifo.read_pointer != '0 || dut.u_lane_fifo.read_gray != '0 || dut.u_lane_fifo.fifo_valid != 1'b0;
    wrong |= dut.u_lane_fifo.g_read_sync[0].u_sync.stage != '0 || dut.u_lane_fifo.g_read_sync[1].u_sync.stage != '0;
    wrong |= dut.u_lane_fifo.g_read_sync[2].u_sync.stage != '0 || dut.u_lane_fifo.g_read_sync[3].u_sync.stage != '0;
    wrong |= dut.u_lane_fifo.g_read_sync[4].u_sync.stage != '0;
    wrong |= dut.u_lane_fifo.g_write_sync[0].u_sync.stage != '0 || dut.u_lane_fifo.g_write_sync[1].u_sync.stage != '0;
    wrong |= dut.u_lane_fifo.g_write_sync[2].u_sync.stage != '0 || dut.u_lane_fifo.g_write_sync[3].u_sync.stage != '0;
    wrong |= dut.u_lane_fifo.g_write_sync[4].u_sync.stage != '0;
    wrong |= dut.u_syndrome_crossing.request != 1'b0 || dut.u_syndrome_crossing.ack != 1'b0;
    wrong |= dut.u_syndrome_crossing.synd_valid != 1'b0;
    wrong |= dut.u_syndrome_crossing.u_sync_ack.stage != '0 || dut.u_syndrome_crossing.u_sync_request.stage != '0;
    wrong |= dut.u_frame_timer.request_seen != 1'b0 || dut.u_frame_timer.pending != 1'b0;
    wrong |= dut.u_frame_timer.send_toggle != 1'b0 || dut.u_frame_timer.lane_ack != 1'b0;
    wrong |= dut.u_frame_timer.u_sync_request.stage != '0 || dut.u_frame_timer.u_sync_ack.stage != '0;
    wrong |= dut.u_frame_timer.u_sync_send.stage != '0;
    wrong |= dut.u_clock_mux.u_reset_hi.stage != '0 || dut.u_clock_mux.u_reset_lo.stage != '0;
    wrong |= dut.u_clock_mux.enable_lo != 1'b0 || dut.u_clock_mux.enable_lo_sync != 1'b0;
    wrong |= dut.u_clock_mux.enable_hi != 1'b1 || dut.u_clock_mux.enable_hi_sync != 1'b1;
    wrong |= dut.u_clock_mux.u_sync_active_hi.stage != '0 || dut.u_clock_mux.u_sync_active_lo.stage != '0;
    wrong |= select_hi != 1'b1;
    if (core_reset) begin
      wrong |= dut.u_reset_timer.stage != '0 || dut.u_frame_timer.phase != '0 || dut.u_frame_timer.word != '0;
      wrong |= dut.u_frame_timer.parity != 1'b0;
    end
    checks++;
    if (wrong) begin
      fail("a register does not hold its reset value at the end of the reset");
    end
  endtask

  // Resets: 0 core alone, 1 lane alone, 2 both
  function automatic string reset_name(input int kind);
    return kind == 0 ? "core_rst_n" : (kind == 1 ? "lane_rst_n" : "both resets");
  endfunction

  task automatic assert_reset(input int kind);
    if (kind != 1) begin
      core_rst_n = 1'b0;
    end
    if (kind != 0) begin
      lane_rst_n = 1'b0;
    end
  endtask

  task automatic release_reset();
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
  endtask

  // Both halves ready, and the mux on the rate that the run asks for
  task automatic wait_ready(input bit hi);
    realtime start;
    start = $realtime;
    want_hi = hi;
    while (!(lane_ready && lane_side_ready && switch_done && select_hi == hi) && $realtime - start < SETTLE_LIMIT) begin
      @(posedge core_clk);
    end
    checks++;
    if (!(lane_ready && lane_side_ready && switch_done && select_hi == hi)) begin
      fail($sformatf("not ready at %s within 2 us: lane_ready %b, lane side %b, switch_done %b", hi ? "HI" : "LO",
                     lane_ready, lane_side_ready, switch_done));
    end
  endtask

  task automatic traffic(input bit on);
    descriptors_on = on;
    entries_on = on;
    syndromes_on = on;
    frames_on = on;
  endtask

  // Stop the traffic, let the crossings empty, and hold every queue to its epoch
  task automatic drain();
    realtime start;
    traffic(1'b0);
    start = $realtime;
    while (desc_valid && $realtime - start < SETTLE_LIMIT) begin
      @(posedge core_clk);
    end
    if (desc_valid) begin
      fail("a descriptor waited 2 us for desc_ready");
    end
    #300000;
    drained(descriptor_queue, "descriptor");
    drained(entry_queue, "entry");
    drained(syndrome_queue, "syndrome");
    drained(snapshot_queue, "snapshot");
  endtask

  // One transfer of the swept crossing, with the crossing's own traffic stopped; returns when
  // its source register has been loaded
  task automatic launch();
    realtime start;
    start = $realtime;
    mark_time = -1.0;
    case (crossing)
      "fifo": begin
        entries_on = 1'b0;
        #60000;
        mark_entry = 1'b1;
      end
      "descriptor": begin
        descriptors_on = 1'b0;
        #60000;
        mark_descriptor = 1'b1;
      end
      "syndrome": begin
        syndromes_on = 1'b0;
        #100000;
        mark_syndrome = 1'b1;
      end
      "frame": begin
        frames_on = 1'b0;
        #60000;
        mark_frame = 1'b1;
      end
      "request": begin
        frames_on = 1'b0;
        #60000;
        mark_request = 1'b1;
      end
      "mux_lo", "mux_hi": begin
        want_hi = crossing == "mux_hi";
        while (select_hi != want_hi && $realtime - start < SETTLE_LIMIT) begin
          @(posedge core_clk);
        end
        mark_time = $realtime;
      end
      default: begin
        fail($sformatf("unknown crossing %s", crossing));
        mark_time = $realtime;
      end
    endcase
    while (mark_time < 0.0 && $realtime - start < SETTLE_LIMIT) begin
      @(posedge core_clk);
    end
    checks++;
    if (mark_time < 0.0) begin
      fail("the marked transfer did not start within 2 us");
      mark_time = $realtime;
    end
  endtask

  // The transfer is complete when its destination has taken it and the handshake is back
  function automatic bit transfer_done();
    case (crossing)
      "fifo": return entry_queue.size() == 0 && !fifo_valid
                     && dut.u_lane_fifo.read_gray_sync == dut.u_lane_fifo.write_gray;
      "descriptor": return descriptor_queue.size() == 0
                           && dut.u_descriptor_crossing.read_gray_sync == dut.u_descriptor_crossing.write_gray;
      "syndrome": return syndrome_queue.size() == 0
                         && dut.u_syndrome_crossing.ack_sync == dut.u_syndrome_crossing.request;
      "frame", "request": return snapshot_queue.size() == 0 && !request_open && !frame_waits
                                 && dut.u_frame_timer.ack_sync == dut.u_frame_timer.send_toggle;
      default: return switch_done && select_hi == want_hi;
    endcase
  endfunction

  bit lane_at_hi;

  function automatic bit start_rate();
    if (crossing == "mux_lo") begin
      return 1'b1;
    end
    if (crossing == "mux_hi") begin
      return 1'b0;
    end
    return lane_at_hi;
  endfunction

  // Calibration: the transfer's length without a reset
  task automatic measure(output int length);
    realtime start;
    wait_ready(start_rate());
    traffic(1'b1);
    #200000;
    launch();
    start = mark_time;
    while (!transfer_done() && $realtime - start < SETTLE_LIMIT) begin
      @(posedge core_clk);
    end
    length = int'($realtime - start);
    $display("transfer %s at %s: %0d ps from source to destination and back", crossing, lane_at_hi ? "HI" : "LO",
             length);
    if (!transfer_done()) begin
      fail("the transfer did not complete without a reset");
    end
    drain();
  endtask

  // One trial: the reset asserted a given time after the transfer's source register loaded
  task automatic sweep_trial(input int kind, input int offset);
    trial = $sformatf("%s %s %0d ps", crossing, reset_name(kind), offset);
    wait_ready(start_rate());
    traffic(1'b1);
    #150000;
    launch();
    #(offset);
    assert_reset(kind);
    traffic(1'b1);
    #(reset_length - 1);
    check_reset_values(kind != 1);
    #1;
    release_reset();
    wait_ready(start_rate());
    #400000;
    drain();
  endtask

  // One trial from a random start: the part's state is redrawn just after the reset asserts
  task automatic random_start_trial(input int kind, input int draw);
    trial = $sformatf("random start %0d, %s", draw, reset_name(kind));
    traffic(1'b1);
    #($urandom_range(20000, 200000));
    phases_checked = 1'b0;
    assert_reset(kind);
    #1000;
`ifdef REDRAW_STATE
    `REDRAW_STATE(seed * 1000 + draw);
`else
    fail("no way to redraw the start state");
`endif
    timer_known = 1'b0;
    lane_quiet = 1'b1;
    // Under a lane reset alone the core half's reset synchronizer is drawn too, and it takes
    // one more edge to pass the reset through
    core_quiet = kind == 1 ? 3 : 2;
    syndrome_was_shown = 1'b0;
    descriptor_queue.delete();
    entry_queue.delete();
    syndrome_queue.delete();
    snapshot_queue.delete();
    request_open = 1'b0;
    frame_waits = 1'b0;
    arm_phase_check();
    #(reset_length - 1001);
    check_reset_values(kind != 1);
    #1;
    release_reset();
    wait_ready(lane_at_hi);
    #400000;
    drain();
  endtask

  int length;
  int trials = 0;

  initial begin
    void'($value$plusargs("crossing=%s", crossing));
    void'($value$plusargs("rate=%s", rate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("redraws=%d", redraws));
    void'($value$plusargs("reset_ps=%d", reset_length));
    void'($urandom(seed));
    lane_at_hi = rate != "lo";
    core_phase = $urandom_range(999);
    hi_phase = $urandom_range(3214);
    lo_phase = $urandom_range(12859);
    clocks_run = 1'b1;

    // Power-up from the simulator's random start, both resets together
    arm_phase_check();
    #(reset_length - 1);
    check_reset_values(1'b1);
    #1;
    release_reset();
    wait_ready(lane_at_hi);
    traffic(1'b1);
    #500000;
    drain();

    // Each reset alone and both together from a redrawn start
    for (int kind = 0; kind < 3; kind++) begin
      for (int draw = 0; draw < redraws; draw++) begin
        random_start_trial(kind, kind * redraws + draw);
        trials++;
      end
    end

    // The sweep over one transfer
    trial = "calibration";
    measure(length);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length + 1000; offset += SWEEP_STEP) begin
        sweep_trial(kind, offset);
        trials++;
      end
    end

    $display("%s at %s: %0d trials, %0d checks, %0d transfers lost to resets, %0d failures", crossing,
             lane_at_hi ? "HI" : "LO", trials, checks, lost_to_reset, errors);
    if (errors == 0) begin
      $display("PASS crossings %s %s", crossing, rate);
    end else begin
      $display("FAIL crossings %s %s", crossing, rate);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000000;
    $display("FAIL crossings: watchdog at 2 ms");
    $finish;
  end

endmodule
