// Reset sweep over the register ring's request and acknowledge crossing
`timescale 1ps / 1ps

module tb_ring_crossing;

  localparam int SWEEP_STEP = 1000;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam int ANSWER_CYCLES = 40;

  int reset_length = 200000;
  int seed = 10;
  int redraws = 2;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   clocks_run = 1'b0;
  int   core_phase;
  int   ring_phase;

  initial begin
    wait (clocks_run);
    #(core_phase);
    forever #500 core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_run);
    #(ring_phase);
    forever #5000 ring_clk = ~ring_clk;
  end

  // Design under test
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_frame;
  logic        ring_domain_rst_n;
  logic        registers_rst_n;

  ring_crossing dut (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .ring_domain_rst_n (ring_domain_rst_n),
    .registers_rst_n   (registers_rst_n)
  );

  int    errors = 0;
  int    checks = 0;
  string trial = "power-up";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30 || $test$plusargs("all_failures")) begin
      $display("FAIL %0.3f ns [%s] %s", $realtime / 1000.0, trial, message);
    end
  endfunction

  // Ring input: a frame's words go out on falling edges and are taken on the next rising one
  logic [15:0] send_words [$];
  bit          send_frame [$];
  realtime     header_taken = -1.0;

  always @(negedge ring_clk) begin
    if (send_words.size() > 0) begin
      ring_in_data <= send_words.pop_front();
      ring_in_frame <= send_frame.pop_front();
    end else begin
      ring_in_data <= 16'($urandom);
      ring_in_frame <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_in_frame) begin
      header_taken = $realtime;
    end
  end

  // Ring output: frames collected word by word. A node in reset sends nothing.
  typedef struct {
    logic [15:0] word [3];
    realtime     time_out;
  } frame_t;

  frame_t      received [$];
  frame_t      building;
  int          position = 3;
  bit          ring_reset_seen = 1'b0;
  int          quiet = 0;

  always @(negedge ring_clk) begin
    if (quiet > 0) begin
      quiet--;
      position = 3;
    end else begin
      // A frame cut by the node's reset is abandoned
      if (ring_reset_seen) begin
        position = 3;
        if (ring_out_frame || ring_out_data != 16'd0) begin
          fail($sformatf("ring output %b %h while the node was in reset", ring_out_frame, ring_out_data));
        end
      end
      if (ring_out_frame) begin
        if (position < 3) begin
          fail("a frame started inside a frame on the ring output");
        end
        building.word[0] = ring_out_data;
        building.time_out = $realtime;
        position = 1;
      end else if (position < 3) begin
        building.word[position] = ring_out_data;
        position++;
        if (position == 3) begin
          received.push_back(building);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_reset_seen <= !ring_domain_rst_n;
  end

  // Writes that reach SCRATCH in the register file, counted to catch a repeated request
  int scratch_writes = 0;

  always @(posedge core_clk) begin
    if (dut.u_register_file.write_strobe && dut.u_register_file.global_select[4] && registers_rst_n) begin
      scratch_writes++;
    end
  end

  // Requests
  int tag = 0;

  function automatic logic [15:0] header(input bit response, input bit write, input bit busy, input int number);
    return {response, write, 6'd0, busy, 7'(number)};
  endfunction

  task automatic send_request(input bit write, input logic [15:0] address, input logic [15:0] data,
                              output int number);
    tag = (tag + 1) % 128;
    number = tag;
    send_words.push_back(header(1'b0, write, 1'b0, number));
    send_frame.push_back(1'b1);
    send_words.push_back(address);
    send_frame.push_back(1'b0);
    send_words.push_back(data);
    send_frame.push_back(1'b0);
  endtask

  // 0 no answer, 1 busy, 2 served
  task automatic await_answer(input bit write, input logic [15:0] address, input int number, input int cycles,
                              output int outcome, output logic [15:0] value);
    outcome = 0;
    value = 'x;
    for (int i = 0; i < cycles && outcome == 0; i++) begin
      @(posedge ring_clk);
      while (received.size() > 0 && outcome == 0) begin
        frame_t frame;
        frame = received.pop_front();
        if (frame.word[0] == header(1'b1, write, 1'b1, number) && frame.word[1] == address) begin
          outcome = 1;
        end else if (frame.word[0] == header(1'b1, write, 1'b0, number) && frame.word[1] == address) begin
          outcome = 2;
          value = frame.word[2];
        end else begin
          fail($sformatf("unexpected frame %h %h %h", frame.word[0], frame.word[1], frame.word[2]));
        end
      end
    end
  endtask

  // An access that must be served, retried while the node answers busy
  task automatic access(input bit write, input logic [15:0] address, input logic [15:0] data,
                        output logic [15:0] value);
    int number;
    int outcome;
    outcome = 1;
    for (int attempt = 0; attempt < 20 && outcome == 1; attempt++) begin
      send_request(write, address, data, number);
      await_answer(write, address, number, ANSWER_CYCLES, outcome, value);
    end
    checks++;
    if (outcome != 2) begin
      fail($sformatf("%s of %h not served", write ? "write" : "read", address));
    end else if (write && value != data) begin
      fail($sformatf("write response carries %h, expected %h", value, data));
    end
  endtask

  task automatic check_scratch(input logic [15:0] expected, input string why);
    logic [15:0] value;
    access(1'b0, SCRATCH, 16'h0000, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("SCRATCH reads %h, expected %h (%s)", value, expected, why));
    end
  endtask

  // Resets: 0 core alone, 1 ring alone, 2 both
  function automatic string reset_name(input int kind);
    return kind == 0 ? "core_rst_n" : (kind == 1 ? "ring_rst_n" : "both resets");
  endfunction

  task automatic assert_reset(input int kind);
    if (kind != 1) begin
      core_rst_n = 1'b0;
    end
    if (kind != 0) begin
      ring_rst_n = 1'b0;
    end
  endtask

  // Register values at the end of a reset
  task automatic check_reset_values(input int kind);
    bit wrong;
    wrong = dut.u_ring_node.crossing_rst_n || dut.u_ring_node.u_crossing_reset.stage != '0;
    wrong |= dut.u_ring_node.request_toggle != 1'b0 || dut.u_ring_node.u_acknowledge_sync.stage != '0;
    wrong |= dut.u_ring_node.u_core_ready_sync.stage != '0;
    wrong |= dut.u_register_file.crossing_rst_n || dut.u_register_file.u_crossing_reset.stage != '0;
    wrong |= dut.u_register_file.request_seen != 1'b0 || dut.u_register_file.access_step != '0;
    wrong |= dut.u_register_file.write_strobe != 1'b0 || dut.u_register_file.acknowledge_toggle != 1'b0;
    wrong |= dut.u_register_file.core_ready != 1'b0 || dut.u_register_file.u_request_sync.stage != '0;
    if (kind != 0) begin
      wrong |= dut.u_ring_node.serve_state != '0 || dut.u_ring_node.stage_position != 2'd3;
      wrong |= dut.u_ring_node.own_frame != 1'b0 || dut.u_ring_node.skid_valid != 1'b0;
      wrong |= dut.u_ring_node.ring_out_frame != 1'b0 || dut.u_ring_reset.stage != '0;
    end
    if (kind != 1) begin
      wrong |= registers_rst_n || dut.u_core_reset.stage != '0 || dut.u_register_file.scratch != 16'h0000;
      wrong |= dut.u_register_file.control != 4'h0 || dut.u_register_file.rate != 4'hF;
    end
    checks++;
    if (wrong) begin
      fail("a register does not hold its reset value at the end of the reset");
    end
  endtask

  // The reset ends just after a rising ring edge, and the first request after it is taken on
  // the next rising edge. A node whose own reset was asserted drops that request, since it
  // stays in reset for two more cycles; with the core reset alone it must answer busy.
  task automatic release_and_first_access(input int kind);
    int          number;
    int          outcome;
    logic [15:0] value;
    @(posedge ring_clk);
    #1;
    send_words.delete();
    send_frame.delete();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    send_request(1'b1, SCRATCH, 16'hFFFF, number);
    await_answer(1'b1, SCRATCH, number, ANSWER_CYCLES, outcome, value);
    checks++;
    if (kind == 0 && outcome != 1) begin
      fail($sformatf("a write in the first ring cycle after the core reset was %s, not returned busy",
                     outcome == 2 ? "served" : "dropped"));
    end
    if (kind != 0 && outcome != 0) begin
      fail($sformatf("a write in the first ring cycle after the ring reset was %s, not dropped",
                     outcome == 2 ? "served" : "returned busy"));
    end
  endtask

  // One trial: SCRATCH is set, a request is sent, and the reset asserts a given time after
  // the node took the request's header
  task automatic sweep_trial(input int kind, input bit write, input int offset);
    logic [15:0] previous;
    logic [15:0] written;
    logic [15:0] value;
    int          number;
    int          outcome;
    int          writes_before;
    trial = $sformatf("%s of SCRATCH, %s %0d ps", write ? "write" : "read", reset_name(kind), offset);
    previous = 16'($urandom);
    written = 16'($urandom);
    access(1'b1, SCRATCH, previous, value);
    repeat (2) @(posedge ring_clk);
    writes_before = scratch_writes;
    header_taken = -1.0;
    send_request(write, SCRATCH, written, number);
    wait (header_taken >= 0.0);
    #(offset);
    assert_reset(kind);
    #(reset_length - 1);
    check_reset_values(kind);
    #1;

    // The answer to the marked request, if any, has left by now
    outcome = 0;
    while (received.size() > 0) begin
      frame_t frame;
      frame = received.pop_front();
      if (frame.word[0] == header(1'b1, write, 1'b1, number) && frame.word[1] == SCRATCH) begin
        outcome = 1;
      end else if (frame.word[0] == header(1'b1, write, 1'b0, number) && frame.word[1] == SCRATCH) begin
        outcome = 2;
        value = frame.word[2];
      end else begin
        fail($sformatf("unexpected frame %h %h %h", frame.word[0], frame.word[1], frame.word[2]));
      end
    end
    release_and_first_access(kind);
    checks++;
    if (outcome == 2 && write && value != written) begin
      fail($sformatf("write answered with %h, expected %h", value, written));
    end
    if (outcome == 2 && !write && value != previous) begin
      fail($sformatf("read answered with %h, expected %h", value, previous));
    end
    if (scratch_writes - writes_before > (write ? 1 : 0)) begin
      fail($sformatf("%0d writes reached SCRATCH for one request", scratch_writes - writes_before));
    end

    // A ring reset keeps the registers, and a request is carried out entirely or not at all.
    // After a core reset the registers hold their reset values, and the request is not
    // carried out after the reset.
    if (kind == 1) begin
      if (write && outcome == 2) begin
        check_scratch(written, "answered write");
      end else if (write) begin
        access(1'b0, SCRATCH, 16'h0000, value);
        checks++;
        if (value != previous && value != written) begin
          fail($sformatf("SCRATCH reads %h after an unanswered write, neither %h nor %h", value, previous, written));
        end
      end else begin
        check_scratch(previous, "read");
      end
    end else begin
      check_scratch(16'h0000, "core reset");
    end
  endtask

  // One trial from a random start: the part's state is redrawn just after the reset asserts
  task automatic random_start_trial(input int kind, input int draw);
    logic [15:0] value;
    logic [15:0] written;
    trial = $sformatf("random start %0d, %s", draw, reset_name(kind));
    assert_reset(kind);
    #1000;
    quiet = 3;
`ifdef REDRAW_STATE
    `REDRAW_STATE(seed * 1000 + draw);
`else
    fail("no way to redraw the start state");
`endif
    #(reset_length - 1001);
    check_reset_values(kind);
    #1;
    release_and_first_access(kind);
    received.delete();
    if (kind != 1) begin
      check_scratch(16'h0000, "core reset");
    end
    written = 16'($urandom);
    access(1'b1, SCRATCH, written, value);
    check_scratch(written, "write after the reset");
  endtask

  int length;
  int trials = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("redraws=%d", redraws));
    void'($value$plusargs("reset_ps=%d", reset_length));
    void'($urandom(seed));
    core_phase = $urandom_range(999);
    ring_phase = $urandom_range(9999);
    clocks_run = 1'b1;

    // Power-up from the simulator's random start
    quiet = 3;
    #(reset_length - 1);
    check_reset_values(2);
    #1;
    release_and_first_access(2);
    check_scratch(16'h0000, "power-up");

    // The ring reset alone and both resets from a redrawn start. The ring node's own domain
    // takes no core reset, so a core reset alone from a random start leaves it undefined.
    for (int draw = 0; draw < redraws; draw++) begin
      random_start_trial(1, draw);
      random_start_trial(2, redraws + draw);
      trials += 2;
    end

    // Calibration: from the header to the last word of the answer
    trial = "calibration";
    begin
      logic [15:0] value;
      int number;
      int outcome;
      realtime start;
      repeat (4) @(posedge ring_clk);
      header_taken = -1.0;
      send_request(1'b1, SCRATCH, 16'h1234, number);
      wait (header_taken >= 0.0);
      start = header_taken;
      await_answer(1'b1, SCRATCH, number, ANSWER_CYCLES, outcome, value);
      length = int'($realtime - start);
      $display("ring write: %0d ps from the header to the answer", length);
      checks++;
      if (outcome != 2) begin
        fail("the calibration write was not served");
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= length; offset += SWEEP_STEP) begin
          sweep_trial(kind, write == 1, offset);
          trials++;
        end
      end
    end

    $display("ring: %0d trials, %0d checks, %0d failures", trials, checks, errors);
    if (errors == 0) begin
      $display("PASS crossings ring");
    end else begin
      $display("FAIL crossings ring");
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL crossings: watchdog at 2 ms");
    $finish;
  end

endmodule
