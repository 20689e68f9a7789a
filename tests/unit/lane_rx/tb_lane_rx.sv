// Unit testbench of lane_rx: plays the bursts of lane_cases.py and checks the core-side outputs
`timescale 1ps / 1ps

module tb_lane_rx;

  import deframer_pkg::*;

  localparam int FRAME_CORE_CYCLES = 9645;
  localparam int MAX_FRAMES = 32;
  localparam int RESET_LENGTH = 200000;
  localparam int HI_PERIOD = 3215;
  localparam int LO_PERIOD = 12860;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_BURSTS = 512;
  localparam int TIMED = 0;
  localparam int ALIGNED = 1;
  localparam int AT_START = 2;
  localparam int AT_TIME = 3;
  localparam int MAX_ENTRIES = 4096;
  localparam int MAX_CODEWORDS = 512;
  localparam int MAX_RESETS = 8;
  localparam int MAX_LEADS = 256;
  localparam int MAX_STALLS = 8;

  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         lane_hi = 1'b0;
  logic         lane_lo = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic [31:0]  phy_data;
  logic         phy_valid;
  logic         phy_cdr_rst;
  logic         frame_sof = 1'b0;
  logic [63:0]  desc_data = '0;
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
  logic         lane_ready;
  logic [7:0]   scan_out;

  // Clocks
  always #500 core_clk = ~core_clk;
  always #5000 scan_clk = ~scan_clk;

  initial begin
    #($urandom_range(3214) + 1);
    forever begin
      lane_hi = 1'b1;
      #1607;
      lane_hi = 1'b0;
      #1608;
    end
  end

  initial begin
    #($urandom_range(12859) + 1);
    forever begin
      lane_lo = 1'b1;
      #6430;
      lane_lo = 1'b0;
      #6430;
    end
  end

  lane_rx #(
    .GRANT_DEPTH (32)
  ) u_dut (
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
    .cfg_threshold    (7'd4),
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
    .lane_ready       (lane_ready)
  );

  // Cases
  int           descriptor_count;
  int           descriptor_frame [MAX_BURSTS];
  logic [63:0]  descriptor_value [MAX_BURSTS];
  int           burst_count;
  int           burst_frame [MAX_BURSTS];
  int           burst_rate [MAX_BURSTS];
  int           burst_first [MAX_BURSTS];
  int           burst_length [MAX_BURSTS];
  int           burst_mode [MAX_BURSTS];
  int           burst_anchor [MAX_BURSTS];
  int           burst_preamble [MAX_BURSTS];
  int           burst_group [MAX_BURSTS];
  logic         burst_skipped [MAX_BURSTS];
  int           burst_base [MAX_BURSTS];
  logic         line_valid [MAX_WORDS];
  logic [31:0]  line_word [MAX_WORDS];
  int           entry_count;
  logic [63:0]  entry_data [MAX_ENTRIES];
  logic [15:0]  entry_tag [MAX_ENTRIES];
  int           entry_group [MAX_ENTRIES];
  logic         entry_droppable [MAX_ENTRIES];
  int           codeword_count;
  logic [255:0] codeword_syndromes [MAX_CODEWORDS];
  int           codeword_slot [MAX_CODEWORDS];
  int           codeword_rate [MAX_CODEWORDS];
  int           codeword_entries [MAX_CODEWORDS];
  int           codeword_group [MAX_CODEWORDS];
  int           window_count;
  int           frame_count;
  int           switch_count;
  int           reset_count;
  string        reset_kind [MAX_RESETS];
  int           reset_frame [MAX_RESETS];
  int           reset_word [MAX_RESETS];
  int           reset_in_cdr [MAX_RESETS];
  int           entry_after_reset [MAX_RESETS];
  int           codeword_after_reset [MAX_RESETS];
  int           lead_count;
  int           lead_frame [MAX_LEADS];
  int           lead_start [MAX_LEADS];
  int           lead_gap [MAX_LEADS];
  int           lead_rate [MAX_LEADS];
  int           lead_outcome [MAX_LEADS];
  int           stall_count;
  int           stall_frame [MAX_STALLS];
  int           stall_first [MAX_STALLS];
  int           stall_last [MAX_STALLS];

  int           errors = 0;
  int           checks = 0;
  logic         powered = 1'b0;
  int           entry_index = 0;
  int           codeword_index = 0;
  int           ack_wait = -1;
  int           current_frame = 0;
  logic         timer_restarted = 1'b0;

  // A window at the other rate that starts a little under the minimum lead may be refused,
  // delivered, or opened too late for its delimiter. Each such burst is a group whose expected
  // entries hold the refusal and the delivery, and the first entry seen picks the outcome. A
  // refused or lost burst takes its codewords out of the slot count, and a refused one its
  // switches and window out of the totals.
  localparam int OPEN = 0;
  localparam int REFUSED = 1;
  localparam int DELIVERED = 2;
  localparam int LOST = 3;
  int           group_outcome [MAX_BURSTS];
  int           refused_groups = 0;
  int           entry_slot_shift = 0;
  int           codeword_slot_shift = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic load_cases(input string folder);
    int file;
    int items;
    int words = 0;
    int valid;
    int droppable;
    logic [31:0] word;
    file = $fopen({folder, "/summary.txt"}, "r");
    if (file == 0) $fatal(1, "no cases in %s", folder);
    items = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d", descriptor_count, burst_count, entry_count, codeword_count,
                    window_count, frame_count, switch_count, reset_count, lead_count, stall_count);
    $fclose(file);
    if (items != 10 || frame_count + 2 > MAX_FRAMES || burst_count > MAX_BURSTS || entry_count > MAX_ENTRIES
        || codeword_count > MAX_CODEWORDS || reset_count > MAX_RESETS || lead_count > MAX_LEADS
        || stall_count > MAX_STALLS) begin
      $fatal(1, "cases in %s do not fit the bench", folder);
    end
    file = $fopen({folder, "/stalls.txt"}, "r");
    for (int i = 0; i < stall_count; i++) begin
      items = $fscanf(file, "%d %d %d", stall_frame[i], stall_first[i], stall_last[i]);
    end
    $fclose(file);
    file = $fopen({folder, "/resets.txt"}, "r");
    for (int i = 0; i < reset_count; i++) begin
      items = $fscanf(file, "%s %d %d %d %d %d", reset_kind[i], reset_frame[i], reset_word[i], reset_in_cdr[i],
                      entry_after_reset[i], codeword_after_reset[i]);
    end
    $fclose(file);
    file = $fopen({folder, "/leads.txt"}, "r");
    for (int i = 0; i < lead_count; i++) begin
      items = $fscanf(file, "%d %d %d %d", lead_frame[i], lead_start[i], lead_gap[i], lead_rate[i]);
      lead_outcome[i] = OPEN;
    end
    $fclose(file);
    for (int i = 0; i < MAX_BURSTS; i++) group_outcome[i] = OPEN;
    file = $fopen({folder, "/descriptors.txt"}, "r");
    for (int i = 0; i < descriptor_count; i++) begin
      items = $fscanf(file, "%d %h", descriptor_frame[i], descriptor_value[i]);
    end
    $fclose(file);
    file = $fopen({folder, "/line.txt"}, "r");
    for (int i = 0; i < burst_count; i++) begin
      items = $fscanf(file, "%d %d %d %d %d %d %d %d", burst_frame[i], burst_rate[i], burst_first[i], burst_length[i],
                      burst_mode[i], burst_anchor[i], burst_preamble[i], burst_group[i]);
      burst_skipped[i] = 1'b0;
      burst_base[i] = words;
      if (words + burst_length[i] > MAX_WORDS) $fatal(1, "line of %s does not fit the bench", folder);
      for (int k = 0; k < burst_length[i]; k++) begin
        items = $fscanf(file, "%d %h", valid, word);
        line_valid[words] = valid[0];
        line_word[words] = word;
        words++;
      end
    end
    $fclose(file);
    file = $fopen({folder, "/entries.txt"}, "r");
    for (int i = 0; i < entry_count; i++) begin
      items = $fscanf(file, "%h %h %d %d", entry_data[i], entry_tag[i], entry_group[i], droppable);
      entry_droppable[i] = droppable[0];
    end
    $fclose(file);
    file = $fopen({folder, "/syndromes.txt"}, "r");
    for (int i = 0; i < codeword_count; i++) begin
      items = $fscanf(file, "%h %d %d %d %d", codeword_syndromes[i], codeword_slot[i], codeword_rate[i],
                      codeword_entries[i], codeword_group[i]);
    end
    $fclose(file);
  endtask

  // Frames and descriptors
  longint sof_time [MAX_FRAMES];
  logic   sof_seen [MAX_FRAMES];

  task automatic push_descriptors(input int frame);
    logic accepted;
    for (int i = 0; i < descriptor_count; i++) begin
      if (descriptor_frame[i] == frame) begin
        desc_data = descriptor_value[i];
        desc_valid = 1'b1;
        do begin
          accepted = desc_ready;
          @(negedge core_clk);
        end while (!accepted);
        desc_valid = 1'b0;
      end
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "cases";
    load_cases(folder);
    for (int f = 0; f < MAX_FRAMES; f++) sof_seen[f] = 1'b0;

    #300000;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    powered = 1'b1;
    wait (lane_ready);
    @(negedge core_clk);
    checks++;
    if ($isunknown({desc_ready, fifo_valid, synd_valid, phy_cdr_rst, scan_out})) begin
      fail("control output unknown after reset");
    end
    repeat (400) @(negedge core_clk);
    push_descriptors(1);

    for (int f = 1; f <= frame_count; f++) begin
      @(negedge core_clk);
      frame_sof = 1'b1;
      @(negedge core_clk);
      frame_sof = 1'b0;
      sof_time[f] = $time - 500;
      sof_seen[f] = 1'b1;
      timer_restarted = 1'b0;
      for (int r = 0; r < reset_count; r++) begin
        if (reset_frame[r] == f) reset_cut(r);
      end
      push_descriptors(f + 1);
      while ($time < sof_time[f] + 1000 * (FRAME_CORE_CYCLES - 1)) @(negedge core_clk);
    end

    repeat (2000) @(negedge core_clk);
    finish_checks();
  end

  // A lane or core reset of the minimum length, at a frame word or a third of a lane cycle
  // after the third edge of the next CDR reset pulse. What the lane delivered before it must
  // match the expected entries in order; afterwards the next burst's must.
  task automatic reset_cut(input int r);
    while ($time < sof_time[reset_frame[r]] + longint'(reset_word[r]) * HI_PERIOD) @(negedge core_clk);
    if (reset_in_cdr[r] != 0) begin
      @(posedge phy_cdr_rst);
      repeat (3) @(posedge u_dut.lane_clock);
      #(u_dut.select_hi ? HI_PERIOD / 3 : LO_PERIOD / 3);
    end
    $display("%s reset at %0t ps after %0d entries and %0d syndrome sets%s", reset_kind[r], $time, entry_index,
             codeword_index, reset_in_cdr[r] != 0 ? ", inside a CDR reset" : "");
    if (reset_kind[r] == "core") begin
      core_rst_n = 1'b0;
      timer_restarted = 1'b1;
    end else begin
      lane_rst_n = 1'b0;
    end
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    checks++;
    if (lane_ready) fail("lane_ready high through a reset");
    wait (lane_ready);
    @(negedge core_clk);
    checks++;
    if (entry_index > entry_after_reset[r] || codeword_index > codeword_after_reset[r]) begin
      fail("more entries than the cut burst holds");
    end
    entry_index = entry_after_reset[r];
    codeword_index = codeword_after_reset[r];
    entry_slot_shift = 0;
    codeword_slot_shift = 0;
    ack_wait = -1;
  endtask

  // PHY line, in each burst's own rate clock. A timed burst starts at its frame time. An
  // aligned burst is launched so that its anchor word goes out in the cycle in which its
  // window opens. A burst at its start has its first bit at the frame time of its start
  // word, so the bench shifts it by the bits that lie between there and the window. A burst
  // at its time has its first bit there too, and is shifted by where the clock edges fall.
  int    line_burst = 0;
  int    line_position = -1;
  int    line_shift = 0;
  int    line_lead = 0;
  int    line_before = 0;
  int    placed_openings = 0;
  logic  hi_valid = 1'b1;
  logic  lo_valid = 1'b1;
  logic [31:0] hi_word = '0;
  logic [31:0] lo_word = '0;
  logic  line_hi;

  assign line_hi = (line_burst >= burst_count) ? 1'b1 : burst_rate[line_burst] == 1;
  assign phy_data = line_hi ? hi_word : lo_word;
  assign phy_valid = line_hi ? hi_valid : lo_valid;

  // The window opens in the first idle cycle whose counter has reached the start word
  task automatic place_burst(input int rate, input int frame);
    int      step;
    int      ahead;
    int      counter;
    int      start;
    int      total;
    longint  open_time;
    real     late;
    if (!u_dut.u_burst_window.time_valid || u_dut.u_burst_window.parity != frame[0]
        || u_dut.u_burst_window.state == 3'd1 || u_dut.select_hi != rate[0]) return;
    step = rate ? 1 : 4;
    counter = int'(u_dut.u_burst_window.counter);
    start = burst_first[line_burst];
    ahead = (counter >= start) ? 0 : (start - counter + step - 1) / step;
    if (u_dut.u_burst_window.cdr_reset && ahead < 8 - int'(u_dut.u_burst_window.cdr_count)) begin
      ahead = 8 - int'(u_dut.u_burst_window.cdr_count);
    end
    line_shift = 0;
    line_before = 0;
    line_lead = burst_anchor[line_burst];
    if (burst_mode[line_burst] == AT_START) begin
      open_time = $time - 300 + longint'(ahead) * (rate ? HI_PERIOD : LO_PERIOD);
      late = real'(open_time - sof_time[frame]) / HI_PERIOD - real'(start);
      line_before = int'($ceil(late * (rate ? 32.0 : 8.0)));
      total = burst_anchor[line_burst] + line_before;
      line_shift = (32 - total % 32) % 32;
      line_lead = (total + line_shift) / 32;
    end
    if (ahead <= line_lead) begin
      checks++;
      if (ahead < line_lead) fail($sformatf("burst at %0d placed %0d words late", start, line_lead - ahead));
      line_position = line_lead - ahead;
    end
  endtask

  task automatic line_step(input int rate, output logic valid, output logic [31:0] word);
    int frame;
    int index;
    int first_bit;
    logic [31:0] current;
    logic [31:0] previous;
    valid = 1'b1;
    word = '0;
    while (line_burst < burst_count && burst_skipped[line_burst] && line_position < 0) line_burst++;
    if (line_burst < burst_count && burst_rate[line_burst] == rate) begin
      frame = burst_frame[line_burst];
      if (line_position < 0 && sof_seen[frame]) begin
        if (burst_mode[line_burst] == AT_TIME) begin
          first_bit = $floor(real'(longint'($time) - 300 - sof_time[frame] - longint'(burst_first[line_burst]) * HI_PERIOD)
                             * (rate ? 32.0 : 8.0) / HI_PERIOD) + burst_anchor[line_burst];
          if (first_bit > -32) begin
            line_position = 0;
            line_shift = -first_bit;
          end
        end else if (burst_mode[line_burst] != TIMED) begin
          place_burst(rate, frame);
        end else if ($time >= sof_time[frame] + longint'(burst_first[line_burst]) * HI_PERIOD) begin
          line_position = 0;
          line_shift = 0;
        end
      end
      if ((burst_mode[line_burst] == ALIGNED || burst_mode[line_burst] == AT_START) && u_dut.u_burst_window.open
          && u_dut.u_burst_window.head_start == 16'(burst_first[line_burst])) begin
        checks++;
        placed_openings++;
        if (line_position != line_lead) begin
          fail($sformatf("window at %0d opened with word %0d of its burst, expected %0d", burst_first[line_burst],
                         line_position, line_lead));
        end
        if (burst_mode[line_burst] == AT_START) begin
          $display("burst at its start word %0d (%s): %0d burst bits before the window, delimiter %0d bits before it",
                   burst_first[line_burst], rate ? "HI" : "LO", line_before, line_before - burst_preamble[line_burst]);
        end
      end
      if (line_position >= 0) begin
        index = burst_base[line_burst] + line_position;
        current = (line_position < burst_length[line_burst]) ? line_word[index] : '0;
        previous = (line_position > 0) ? line_word[index - 1] : '0;
        valid = (line_position < burst_length[line_burst]) ? line_valid[index] : 1'b1;
        word = 32'({previous, current} >> line_shift);
        line_position++;
        if (line_position == burst_length[line_burst] + int'(line_shift != 0)) begin
          line_position = -1;
          line_burst++;
        end
      end
    end
  endtask

  always @(posedge lane_hi) begin
    #300;
    line_step(1, hi_valid, hi_word);
  end

  always @(posedge lane_lo) begin
    #300;
    line_step(0, lo_valid, lo_word);
  end

  // FIFO entries, popped with random stalls

  function automatic logic [15:0] shifted_tag(input logic [15:0] tag, input int shift);
    shifted_tag = tag;
    if (tag[TAG_KIND_MSB:TAG_KIND_LSB] == KIND_DATA) begin
      shifted_tag[TAG_SLOT_MSB:TAG_SLOT_LSB] = tag[TAG_SLOT_MSB:TAG_SLOT_LSB] - 2'(shift);
    end
  endfunction

  // The refused outcome of a group stands first, then the delivered one. A lost window gives
  // the refusal's marker without its refused bit.
  task automatic pick_outcome();
    int group;
    int codewords;
    logic [63:0] lost_data;
    group = -entry_group[entry_index];
    lost_data = entry_data[entry_index];
    lost_data[MARK_REFUSED] = 1'b0;
    if (fifo_tag === entry_tag[entry_index] && (fifo_data === entry_data[entry_index] || fifo_data === lost_data)) begin
      group_outcome[group] = (fifo_data === lost_data) ? LOST : REFUSED;
      refused_groups += int'(group_outcome[group] == REFUSED);
      entry_data[entry_index] = fifo_data;
      codewords = 0;
      for (int i = 0; i < codeword_count; i++) codewords += int'(codeword_group[i] == group);
      entry_slot_shift += codewords;
    end else begin
      group_outcome[group] = DELIVERED;
      entry_index++;
    end
  endtask

  // The data entries of a burst that met a full FIFO may be missing, but its marker and every
  // marker after it must come, so only droppable entries are passed over to find a match
  int   dropped_entries = 0;

  function automatic logic entry_matches(input int index);
    entry_matches = fifo_data === entry_data[index] && fifo_tag === shifted_tag(entry_tag[index], entry_slot_shift);
  endfunction

  task automatic skip_dropped();
    while (entry_index < entry_count && entry_droppable[entry_index] && !entry_matches(entry_index)) begin
      entry_index++;
      dropped_entries++;
    end
  endtask

  // Core side stalls, in frame words
  function automatic logic stalled();
    stalled = 1'b0;
    for (int i = 0; i < stall_count; i++) begin
      if (sof_seen[stall_frame[i]] && $time >= sof_time[stall_frame[i]] + longint'(stall_first[i]) * HI_PERIOD
          && $time < sof_time[stall_frame[i]] + longint'(stall_last[i]) * HI_PERIOD) begin
        stalled = 1'b1;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    fifo_pop <= 1'b0;
    if (fifo_valid && !stalled() && ($urandom_range(3) != 0)) begin
      fifo_pop <= 1'b1;
      if (entry_index < entry_count && entry_group[entry_index] < 0) pick_outcome();
      skip_dropped();
      if (entry_index >= entry_count) begin
        fail($sformatf("unexpected entry %016h tag %04h", fifo_data, fifo_tag));
      end else begin
        checks++;
        if (!entry_matches(entry_index)) begin
          fail($sformatf("entry %0d is %016h tag %04h, expected %016h tag %04h", entry_index, fifo_data,
                         fifo_tag, entry_data[entry_index], shifted_tag(entry_tag[entry_index], entry_slot_shift)));
        end
      end
      entry_index++;
      while (entry_index < entry_count && entry_group[entry_index] > 0
             && group_outcome[entry_group[entry_index]] inside {REFUSED, LOST}) begin
        entry_index++;
      end
    end
  end

  // Syndromes, acknowledged after a random wait

  always @(negedge core_clk) begin
    synd_ack <= 1'b0;
    if (synd_valid && !synd_ack) begin
      if (ack_wait < 0) begin
        ack_wait = $urandom_range(8);
      end
      if (ack_wait == 0) begin
        synd_ack <= 1'b1;
        ack_wait = -1;
        while (codeword_index < codeword_count && codeword_group[codeword_index] > 0
               && group_outcome[codeword_group[codeword_index]] inside {REFUSED, LOST}) begin
          codeword_index++;
          codeword_slot_shift++;
        end
        if (codeword_index >= codeword_count) begin
          fail("unexpected syndromes");
        end else begin
          checks++;
          if (synd_data !== codeword_syndromes[codeword_index]
              || synd_slot !== 2'(codeword_slot[codeword_index] - codeword_slot_shift)
              || synd_rate !== 1'(codeword_rate[codeword_index])
              || synd_words !== 5'(codeword_entries[codeword_index])) begin
            fail($sformatf("codeword %0d syndromes %064h slot %0d rate %0d words %0d, expected %064h %0d %0d %0d",
                           codeword_index, synd_data, synd_slot, synd_rate, synd_words,
                           codeword_syndromes[codeword_index], codeword_slot[codeword_index],
                           codeword_rate[codeword_index], codeword_entries[codeword_index]));
          end
        end
        codeword_index++;
      end else begin
        ack_wait--;
      end
    end
  end

  // Markers made while the FIFO is full, which a stall must produce for its check to count
  int start_markers_at_full = 0;
  int lost_markers_at_full = 0;

  always @(posedge u_dut.lane_clock) begin
    if (lane_ready && u_dut.marker_valid && u_dut.u_lane_fifo.full) begin
      if (u_dut.marker_kind == KIND_START) begin
        start_markers_at_full++;
      end else begin
        lost_markers_at_full++;
      end
    end
  end

  // The packer has one marker register, so a new marker must never find one pending
  always @(posedge u_dut.lane_clock) begin
    if (lane_ready && u_dut.marker_valid && u_dut.u_codeword_packer.pending) begin
      fail($sformatf("marker of the window at %0d made while another is pending", u_dut.u_burst_window.head_start));
    end
  end

  // CDR reset: 8 lane cycles after each window
  int cdr_cycles = 0;
  int cdr_pulses = 0;

  always @(posedge u_dut.lane_clock) begin
    if (!lane_ready || !lane_rst_n || !core_rst_n) begin
      cdr_cycles = 0;
    end else if (phy_cdr_rst) begin
      cdr_cycles++;
    end else if (cdr_cycles != 0) begin
      checks++;
      if (cdr_cycles != 8) fail($sformatf("phy_cdr_rst high for %0d lane cycles", cdr_cycles));
      cdr_pulses++;
      cdr_cycles = 0;
    end
  end

  // The PHY takes phy_cdr_rst on the lane clock, so it may change only at a rising edge
  longint lane_rise = -1;

  always @(posedge u_dut.lane_clock) lane_rise = $time;

  always @(phy_cdr_rst) begin
    if ($time != 0) begin
      checks++;
      if ($time != lane_rise) fail($sformatf("phy_cdr_rst changed to %b away from a lane clock edge", phy_cdr_rst));
    end
  end

  // A burst whose grants were dropped gets a lost marker, and never a window or a switch
  always @(posedge u_dut.lane_clock) begin
    if (lane_ready && u_dut.head_valid && u_dut.head[DESC_DROPPED]
        && (u_dut.u_burst_window.open || u_dut.u_burst_window.begin_switch)) begin
      fail($sformatf("window or switch for the dropped burst at %0d", u_dut.u_burst_window.head_start));
    end
  end

  // Outcome of each window at the other rate: a refused burst is taken off the line
  always @(posedge u_dut.lane_clock) begin
    #10;
    for (int i = 0; i < lead_count; i++) begin
      if (lead_outcome[i] == OPEN && u_dut.u_burst_window.head_start == 16'(lead_start[i])
          && u_dut.u_burst_window.head_frame == lead_frame[i][0]
          && (lead_frame[i] == current_frame || lead_frame[i] == current_frame + 1)) begin
        if (u_dut.u_burst_window.refuse) begin
          lead_outcome[i] = REFUSED;
          for (int k = line_burst; k < burst_count; k++) begin
            if (burst_frame[k] == lead_frame[i] && burst_first[k] == lead_start[i]) burst_skipped[k] = 1'b1;
          end
        end else if (u_dut.u_burst_window.matched) begin
          lead_outcome[i] = DELIVERED;
        end else if (u_dut.u_burst_window.missed) begin
          lead_outcome[i] = LOST;
        end
      end
    end
  end

  // Lane word counter against frame time, once the lane has taken the frame's snapshot. A core
  // reset restarts the frame timer, so the counter is off until the next frame starts.
  real  deviation;
  real  worst_hi = 0.0;
  real  worst_lo = 0.0;

  always @(posedge u_dut.lane_clock) begin
    #10;
    while (current_frame < frame_count && sof_seen[current_frame + 1]) current_frame++;
    if (current_frame > 0 && !timer_restarted && u_dut.u_burst_window.time_valid && u_dut.u_burst_window.state != 3'd1
        && u_dut.u_burst_window.parity == current_frame[0]) begin
      deviation = real'(u_dut.u_burst_window.counter) - real'($time - sof_time[current_frame]) / HI_PERIOD;
      if (u_dut.select_hi && u_dut.switch_done) begin
        if (deviation > worst_hi) worst_hi = deviation;
        if (-deviation > worst_hi) worst_hi = -deviation;
      end else if (!u_dut.select_hi && u_dut.switch_done) begin
        if (deviation > worst_lo) worst_lo = deviation;
        if (-deviation > worst_lo) worst_lo = -deviation;
      end
    end
  end

  // Window opening against the start word: the counter's deviation, and in LO its step of four
  int   open_frame;
  real  lateness;
  real  earliest_hi = 1.0e9;
  real  latest_hi = -1.0e9;
  real  earliest_lo = 1.0e9;
  real  latest_lo = -1.0e9;

  // The first window after a switch may begin before the lane has its new frame time, so it
  // is only held to finding its burst
  logic after_switch = 1'b0;
  real  switched_latest = -1.0e9;

  always @(posedge u_dut.lane_clock) begin
    #10;
    if (u_dut.u_burst_window.state == 3'd1) after_switch = 1'b1;
    if (u_dut.u_burst_window.open) begin
      open_frame = (u_dut.u_burst_window.parity == current_frame[0]) ? current_frame : current_frame - 1;
      lateness = real'($time - 10 - sof_time[open_frame]) / HI_PERIOD - real'(u_dut.u_burst_window.head_start);
      checks++;
      if (after_switch) begin
        if (lateness > switched_latest) switched_latest = lateness;
      end else if (u_dut.select_hi) begin
        if (lateness < earliest_hi) earliest_hi = lateness;
        if (lateness > latest_hi) latest_hi = lateness;
        if (lateness < -2.0 || lateness > 2.0) begin
          fail($sformatf("HI window at %0d opened %.2f HI words after it", u_dut.u_burst_window.head_start, lateness));
        end
      end else begin
        if (lateness < earliest_lo) earliest_lo = lateness;
        if (lateness > latest_lo) latest_lo = lateness;
        if (lateness < -3.0 || lateness > 6.0) begin
          fail($sformatf("LO window at %0d opened %.2f HI words after it", u_dut.u_burst_window.head_start, lateness));
        end
      end
      after_switch = 1'b0;
    end
  end

  // Muxed clock phases
  longint last_edge = 0;
  longint shortest_phase = 1000000;
  int     switches = 0;
  logic   last_select = 1'b1;

  always @(u_dut.lane_clock) begin
    if (powered && last_edge != 0 && $time - last_edge < shortest_phase) begin
      shortest_phase = $time - last_edge;
    end
    last_edge = $time;
  end

  always @(u_dut.select_hi) begin
    if (core_rst_n && lane_rst_n && u_dut.select_hi !== last_select) switches++;
    last_select = u_dut.select_hi;
  end

  task automatic finish_checks();
    int placed;
    int refused [2];
    int lost [2];
    int delivered [2];
    while (entry_index < entry_count && entry_droppable[entry_index]) begin
      entry_index++;
      dropped_entries++;
    end
    checks++;
    if (entry_index != entry_count) fail($sformatf("%0d of %0d entries seen", entry_index, entry_count));
    if (stall_count != 0) begin
      checks++;
      if (start_markers_at_full == 0 || lost_markers_at_full == 0 || dropped_entries == 0) begin
        fail("the stalls never brought a start and a lost marker to a full FIFO");
      end
    end
    checks++;
    if (codeword_index != codeword_count) begin
      fail($sformatf("%0d of %0d syndrome sets seen", codeword_index, codeword_count));
    end
    checks++;
    if (cdr_pulses != window_count - refused_groups) begin
      fail($sformatf("%0d CDR resets for %0d windows", cdr_pulses, window_count - refused_groups));
    end
    checks++;
    if (shortest_phase < 1600) fail($sformatf("lane clock phase of %0d ps", shortest_phase));
    checks++;
    if (switches != switch_count - 2 * refused_groups) begin
      fail($sformatf("%0d rate switches, expected %0d", switches, switch_count - 2 * refused_groups));
    end
    checks++;
    if (worst_hi > 2.0 || worst_lo > 3.0) fail("lane word counter strays from frame time");
    checks++;
    placed = 0;
    for (int i = 0; i < burst_count; i++) placed += int'(burst_mode[i] == ALIGNED || burst_mode[i] == AT_START);
    if (placed_openings != placed) fail($sformatf("%0d of %0d placed bursts seen opening", placed_openings, placed));
    refused = '{-1000, -1000};
    lost = '{0, 0};
    delivered = '{1000, 1000};
    for (int i = 0; i < lead_count; i++) begin
      checks++;
      if (lead_outcome[i] == REFUSED && lead_gap[i] > refused[lead_rate[i]]) refused[lead_rate[i]] = lead_gap[i];
      if (lead_outcome[i] == LOST) lost[lead_rate[i]]++;
      if (lead_outcome[i] == DELIVERED && lead_gap[i] < delivered[lead_rate[i]]) delivered[lead_rate[i]] = lead_gap[i];
      if (lead_outcome[i] == OPEN) fail($sformatf("window at %0d, %0d HI words after the previous one, never decided",
                                                  lead_start[i], lead_gap[i]));
    end
    $display("lane clock: %0d switches, shortest phase %0d ps", switches, shortest_phase);
    $display("lane word counter: within %.2f HI words in HI, %.2f in LO", worst_hi, worst_lo);
    $display("windows opened from %.2f to %.2f HI words after their start in HI, %.2f to %.2f in LO", earliest_hi,
             latest_hi, earliest_lo, latest_lo);
    $display("first windows after a switch opened up to %.2f HI words after their start", switched_latest);
    $display("windows after a switch to LO: refused up to %0d HI words after the previous window, %0d lost, delivered from %0d",
             refused[0], lost[0], delivered[0]);
    $display("windows after a switch to HI: refused up to %0d HI words after the previous window, %0d lost, delivered from %0d",
             refused[1], lost[1], delivered[1]);
    $display("core side stalls: %0d start and %0d lost markers made at a full FIFO, %0d data entries dropped",
             start_markers_at_full, lost_markers_at_full, dropped_entries);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1, "lane_rx unit bench failed");
    $finish;
  endtask

  initial begin
    #400000000;
    $fatal(1, "time-out");
  end

endmodule
