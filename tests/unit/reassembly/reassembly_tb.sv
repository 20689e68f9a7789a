// Unit testbench of parsing and reassembly: the corrected stream, a grant-table model, and an
// egress checker against SDUs rebuilt from the fragments that were sent
module reassembly_tb;

  localparam int KIND_DATA = 0;
  localparam int KIND_START = 1;
  localparam int KIND_LOST = 2;
  localparam int KIND_DROPPED = 3;

  localparam int FRAME_NORMAL = 0;
  localparam int FRAME_BAD_HEC = 1;
  localparam int FRAME_IDLE = 2;
  localparam int FRAME_FOREIGN = 3;
  localparam int FRAME_EMPTY = 4;
  localparam int FRAME_OVERLONG = 5;

  localparam int FLAG_EARLY = 0;
  localparam int FLAG_MID = 1;
  localparam int FLAG_LATE = 2;
  localparam int FLAG_RANDOM = 3;

  localparam int CUT_NONE = 0;
  localparam int CUT_DROPPED = 1;
  localparam int CUT_LANE_RESET = 2;

  localparam logic [63:0] TABLE_JUNK = 64'hA5A5_0F0F_C3C3_5A5A;

  // Data of a loss item without a marker, and the model's owner of such a loss
  localparam logic [63:0] UNMARKED = 64'h8000_0000_0000_0000;
  localparam int LOSS_ALL = -1;

  // Clock, reset and ports
  logic clock = 1'b0;
  always #0.5 clock = ~clock;

  logic             rst_n;
  logic             dec_valid;
  logic [1:0]       dec_lane;
  logic [1:0]       dec_kind;
  logic [63:0]      dec_data;
  logic             dec_first;
  logic             dec_last;
  logic             dec_burst_last;
  logic             flag_valid;
  logic [1:0]       flag_lane;
  logic             flag_uncorrectable;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_enable;
  logic [3:0][63:0] gt_data;
  logic [3:0]       gt_read;
  logic [3:0][7:0]  gt_row;
  logic [127:0]     egr_data;
  logic [15:0]      egr_port_id;
  logic             egr_sop;
  logic             egr_eop;
  logic [4:0]       egr_bytes;
  logic             egr_error;
  logic             egr_valid;
  logic [3:0]       ev_hec_error;
  logic [3:0]       ev_bip_error;
  logic [3:0]       ev_portid_dropped;
  logic [3:0]       ev_sdu_error;
  logic [3:0][15:0] loss_count;
  logic             sweep_done;

  assign lane_ready = lane_enable & {4{sweep_done}};

  reassembly dut (
    .clock              (clock),
    .rst_n              (rst_n),
    .dec_valid          (dec_valid),
    .dec_lane           (dec_lane),
    .dec_kind           (dec_kind),
    .dec_data           (dec_data),
    .dec_first          (dec_first),
    .dec_last           (dec_last),
    .dec_burst_last     (dec_burst_last),
    .flag_valid         (flag_valid),
    .flag_lane          (flag_lane),
    .flag_uncorrectable (flag_uncorrectable),
    .lane_ready         (lane_ready),
    .gt_data            (gt_data),
    .gt_read            (gt_read),
    .gt_row             (gt_row),
    .egr_data           (egr_data),
    .egr_port_id        (egr_port_id),
    .egr_sop            (egr_sop),
    .egr_eop            (egr_eop),
    .egr_bytes          (egr_bytes),
    .egr_error          (egr_error),
    .egr_valid          (egr_valid),
    .ev_hec_error       (ev_hec_error),
    .ev_bip_error       (ev_bip_error),
    .ev_portid_dropped  (ev_portid_dropped),
    .ev_sdu_error       (ev_sdu_error),
    .loss_count         (loss_count),
    .sweep_done         (sweep_done)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Grant table: data exactly two cycles after the read cycle
  logic [63:0]      table_mem [4][256];
  logic [3:0][63:0] table_stage;

  always @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      table_stage[lane] <= gt_read[lane] ? table_mem[lane][gt_row[lane]] : TABLE_JUNK;
      gt_data[lane] <= table_stage[lane];
    end
  end

  // Header codes, written bit-serially as the division itself
  function automatic logic [11:0] bch_remainder(input logic [50:0] info, input int bits);
    logic [11:0] remainder;
    logic        feedback;
    remainder = 12'h000;
    for (int index = bits - 1; index >= 0; index--) begin
      feedback = remainder[11] ^ info[index];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 12'h539;
      end
    end
    return remainder;
  endfunction

  function automatic logic [63:0] xgem_header(input int pli, input int port, input bit lf);
    logic [50:0] info;
    logic [62:0] code;
    info = {14'(pli), 2'b01, 16'(port), 18'h2A5A5, lf};
    code = {info, bch_remainder(info, 51)};
    return {code, ^code};
  endfunction

  function automatic logic [31:0] fs_header(input int onu, input int ind);
    logic [18:0] info;
    logic [30:0] code;
    info = {10'(onu), 9'(ind)};
    code = {info, bch_remainder({32'h0, info}, 19)};
    return {code, ^code};
  endfunction

  // Traffic per lane
  typedef struct packed {
    logic        control;
    logic [1:0]  kind;
    logic [63:0] data;
    logic        first;
    logic        last;
    logic        burst_last;
  } item_t;

  typedef struct packed {
    logic        bad;
    logic [31:0] after;
    logic [31:0] codeword_item;
  } flag_t;

  // Grant rows go into the table when their burst's start item is sent, as the grant manager
  // rewrites rows frame by frame
  typedef struct packed {
    logic [31:0] item;
    logic [7:0]  row;
    logic [63:0] data;
  } row_write_t;

  item_t      lane_items [4][$];
  flag_t      lane_flags [4][$];
  row_write_t lane_rows [4][$];
  int    lane_position [4];

  // Model of the lane counts and events
  int expected_loss [4];
  int loss_owners [4][$];
  int expected_hec [4];
  int expected_portid [4];
  int expected_bip [4];
  int expected_sdu_error [4];
  int seen_hec [4];
  int seen_portid [4];
  int seen_bip [4];
  int seen_sdu_error [4];
  int next_row [4];

  class Fragment;
    int  lane;
    int  onu;
    int  port;
    bit  lf;
    byte unsigned data[$];
    int  hi_word;
    int  last_word;
    int  gap;
    bit  error;
    bit  cut;
  endclass

  class Sdu;
    byte unsigned data[$];
    bit  error;
    bit  sized;
  endclass

  Fragment port_fragments [1024][$];

  // Burst under construction
  int unsigned burst_words [$];
  int          burst_lane;
  int          burst_onu;
  int          alloc_start;
  bit          alloc_dbru;
  bit          alloc_broken;
  int          alloc_sizes [$];
  bit          alloc_dbrus [$];
  Fragment     burst_fragments [$];
  int          burst_fail_words [$];
  int          burst_foreign_words [$];
  int          bad_codewords [$];
  int          bad_percent = 0;

  task automatic burst_begin(input int lane, input int onu);
    burst_words.delete();
    burst_words.push_back(0);
    burst_lane = lane;
    burst_onu = onu;
    alloc_sizes.delete();
    alloc_dbrus.delete();
    burst_fragments.delete();
    burst_fail_words.delete();
    burst_foreign_words.delete();
  endtask

  task automatic alloc_begin(input bit dbru);
    alloc_start = burst_words.size();
    alloc_broken = 1'b0;
    alloc_dbru = dbru;
    if (dbru) begin
      burst_words.push_back($urandom);
    end
  endtask

  task automatic alloc_end(input int pad_words);
    repeat (pad_words) burst_words.push_back(0);
    alloc_sizes.push_back(burst_words.size() - alloc_start);
    alloc_dbrus.push_back(alloc_dbru);
  endtask

  // One XGEM frame; payload bytes are random
  task automatic add_frame(input int port, input bit lf, input int length, input int kind = FRAME_NORMAL);
    logic [63:0]  header;
    int           hi_word;
    int           pli;
    int           header_port;
    Fragment      fragment;
    byte unsigned payload [$];

    hi_word = burst_words.size();
    pli = (kind == FRAME_EMPTY) ? 0 : (kind == FRAME_OVERLONG) ? 16383 : length;
    header_port = (kind == FRAME_IDLE) ? 16'hFFFF : port;
    header = xgem_header(pli, header_port, lf);
    if (kind == FRAME_BAD_HEC) begin
      header = header ^ (64'h1 << $urandom_range(63, 0));
    end
    burst_words.push_back(header[63:32]);
    burst_words.push_back(header[31:0]);
    if (kind != FRAME_OVERLONG) begin
      for (int index = 0; index < pli; index++) begin
        payload.push_back(8'($urandom));
      end
      for (int index = 0; index < (pli + 3) / 4; index++) begin
        logic [31:0] word;
        word = 32'h0;
        for (int part = 0; part < 4; part++) begin
          if (4 * index + part < pli) begin
            word[31 - 8 * part -: 8] = payload[4 * index + part];
          end
        end
        burst_words.push_back(word);
      end
    end

    if (!alloc_broken) begin
      if ((kind == FRAME_BAD_HEC) || (kind == FRAME_OVERLONG)) begin
        alloc_broken = 1'b1;
        burst_fail_words.push_back(hi_word + 1);
      end else if (kind == FRAME_FOREIGN) begin
        burst_foreign_words.push_back(hi_word + 1);
      end else if (kind == FRAME_NORMAL) begin
        fragment = new();
        fragment.lane = burst_lane;
        fragment.onu = burst_onu;
        fragment.port = port;
        fragment.lf = lf;
        fragment.data = payload;
        fragment.hi_word = hi_word;
        fragment.last_word = burst_words.size() - 1;
        burst_fragments.push_back(fragment);
      end
    end
  endtask

  // Close the burst: FS header, trailer, grant rows, codewords, flags and the expected fragments
  task automatic burst_end(input int fs_fault = 0, input bit bip_fault = 1'b0, input int codeword_entries = 27,
                           input int flag_mode = FLAG_MID, input int cut_request = CUT_NONE, input int cut_codeword = 0);
    int unsigned trailer;
    int          lane;
    int          base;
    int          allocations;
    int          entries;
    int          codewords;
    int          cut_word;
    int          gap_at;
    int          fail_index;
    bit          header_fails;
    int          cut_kind;

    lane = burst_lane;
    cut_kind = cut_request;
    allocations = alloc_sizes.size();
    if ((burst_words.size() % 2) == 0) begin
      if (allocations == 0) begin
        alloc_begin(1'b0);
        alloc_end(1);
        allocations = 1;
      end else begin
        burst_words.push_back(0);
        alloc_sizes[allocations - 1]++;
      end
    end

    // FS header and trailer
    burst_words[0] = fs_header(burst_onu ^ ((fs_fault == 2) ? 1 : 0), 0);
    if (fs_fault == 1) begin
      burst_words[0] = burst_words[0] ^ (32'h1 << $urandom_range(31, 0));
    end
    trailer = 0;
    foreach (burst_words[index]) begin
      trailer = trailer ^ burst_words[index];
    end
    burst_words.push_back(bip_fault ? (trailer ^ 32'h0001_0000) : trailer);

    // Grant rows stay within one frame half
    base = next_row[lane];
    if (((base % 128) + allocations) > 128) begin
      base = (base < 128) ? 128 : 0;
    end
    for (int index = 0; index < allocations; index++) begin
      lane_rows[lane].push_back({32'(lane_items[lane].size()), 8'(base + index),
                                 {22'h0, 10'(burst_onu), (index == allocations - 1), alloc_dbrus[index],
                                  16'(alloc_sizes[index]), 14'(index)}});
    end
    next_row[lane] = (base + allocations) % 256;

    // Items: start marker, then codewords
    entries = burst_words.size() / 2;
    codewords = (entries + codeword_entries - 1) / codeword_entries;
    if (cut_codeword >= codewords) begin
      cut_kind = CUT_NONE;
    end
    lane_items[lane].push_back({1'b0, 2'(KIND_START), 16'h0, 16'(burst_words.size()), 13'h0, 1'b1,
                                10'(burst_onu), 8'(base), 3'b000});
    cut_word = (cut_kind == CUT_NONE) ? burst_words.size() : 2 * cut_codeword * codeword_entries;
    for (int codeword = 0; codeword < codewords; codeword++) begin
      int first_entry;
      int last_entry;
      int first_item;
      int flag_after;
      bit bad;
      first_entry = codeword * codeword_entries;
      last_entry = (first_entry + codeword_entries > entries) ? entries - 1 : first_entry + codeword_entries - 1;
      if ((cut_kind == CUT_LANE_RESET) && (codeword == cut_codeword)) begin
        lane_items[lane].push_back({1'b1, 2'(KIND_LOST), UNMARKED, 3'b000});
        break;
      end
      if ((cut_kind == CUT_DROPPED) && (codeword == cut_codeword)) begin
        lane_items[lane].push_back({1'b0, 2'(KIND_DROPPED), UNMARKED, 3'b000});
        continue;
      end
      first_item = lane_items[lane].size();
      for (int entry = first_entry; entry <= last_entry; entry++) begin
        lane_items[lane].push_back({1'b0, 2'(KIND_DATA), burst_words[2 * entry], burst_words[2 * entry + 1],
                                    (entry == first_entry), (entry == last_entry),
                                    (codeword == codewords - 1)});
      end
      case (flag_mode)
        FLAG_EARLY: flag_after = first_item - 1;
        FLAG_LATE: flag_after = lane_items[lane].size() - 1;
        FLAG_MID: flag_after = first_item + ((last_entry - first_entry > 15) ? 15 : (last_entry - first_entry));
        default: flag_after = $urandom_range(first_item + ((last_entry - first_entry > 15) ? 15 : (last_entry - first_entry)),
                                             first_item - 1);
      endcase
      bad = ($urandom_range(99, 0) < bad_percent);
      foreach (bad_codewords[index]) begin
        if (bad_codewords[index] == codeword) begin
          bad = 1'b1;
        end
      end
      lane_flags[lane].push_back({bad, 32'(flag_after), 32'(first_item)});
      for (int entry = first_entry; entry <= last_entry; entry++) begin
        if (bad) begin
          foreach (burst_fragments[index]) begin
            if ((burst_fragments[index].hi_word <= 2 * entry + 1) && (burst_fragments[index].last_word >= 2 * entry)) begin
              burst_fragments[index].error = 1'b1;
            end
          end
        end
      end
    end
    bad_codewords.delete();

    // What the parser sees
    header_fails = (fs_fault != 0);
    if (header_fails) begin
      expected_loss[lane]++;
      loss_owners[lane].push_back(burst_onu);
      if (fs_fault == 1) begin
        expected_hec[lane]++;
      end
    end else begin
      gap_at = expected_loss[lane];
      fail_index = 0;
      foreach (burst_fragments[index]) begin
        Fragment fragment;
        fragment = burst_fragments[index];
        while ((fail_index < burst_fail_words.size()) && (burst_fail_words[fail_index] < fragment.hi_word)) begin
          if (burst_fail_words[fail_index] < cut_word) begin
            gap_at++;
          end
          fail_index++;
        end
        if (fragment.hi_word + 1 >= cut_word) begin
          continue;
        end
        fragment.gap = gap_at;
        fragment.cut = (fragment.last_word >= cut_word);
        if (fragment.cut) begin
          int keep;
          keep = 4 * (cut_word - fragment.hi_word - 2);
          while (fragment.data.size() > keep) begin
            void'(fragment.data.pop_back());
          end
        end
        port_fragments[fragment.port].push_back(fragment);
      end
      foreach (burst_fail_words[index]) begin
        if (burst_fail_words[index] < cut_word) begin
          expected_hec[lane]++;
          expected_loss[lane]++;
          loss_owners[lane].push_back(burst_onu);
        end
      end
      foreach (burst_foreign_words[index]) begin
        if (burst_foreign_words[index] < cut_word) begin
          expected_portid[lane]++;
        end
      end
      if (cut_kind != CUT_NONE) begin
        expected_loss[lane]++;
        loss_owners[lane].push_back((cut_kind == CUT_LANE_RESET) ? LOSS_ALL : burst_onu);
      end else if (bip_fault) begin
        expected_bip[lane]++;
      end
    end
  endtask

  // A window of the given ONU lost, its lost marker carrying a grant-table row
  task automatic add_loss(input int lane, input int onu);
    lane_items[lane].push_back({1'b0, 2'(KIND_LOST), 46'h0, 10'(onu), 8'(next_row[lane]), 3'b000});
    expected_loss[lane]++;
    loss_owners[lane].push_back(onu);
  endtask

  // Stream scheduler in the decoder's manner: one codeword at a time, its entries on
  // consecutive cycles, four idle parity cycles after it, and at least codeword_spacing cycles
  // between the starts of two codewords of one lane. With interleave set, items of all lanes
  // are mixed one by one instead. Flags go on their own channel, at most one a cycle.
  int  idle_percent = 0;
  bit  interleave = 1'b0;
  int  codeword_spacing = 160;
  int  flag_turn = 0;
  int  pause [4];
  int  reset_low [4];
  int  next_codeword_time [4];
  int  gap_before [4][int];
  int  last_sent [4];
  int  run_lane = 0;
  int  run_left = 0;
  int  parity_left = 0;
  int  cycle_count = 0;
  bit  traffic_active = 1'b0;

  function automatic bit lane_can_send(input int lane, input bit spaced);
    item_t item;
    if (pause[lane] != 0 || reset_low[lane] != 0) begin
      return 1'b0;
    end
    if (lane_position[lane] >= lane_items[lane].size()) begin
      return 1'b0;
    end
    item = lane_items[lane][lane_position[lane]];
    if (gap_before[lane].exists(lane_position[lane]) && (cycle_count < last_sent[lane] + gap_before[lane][lane_position[lane]])) begin
      return 1'b0;
    end
    if (item.control) begin
      return 1'b1;
    end
    if ((item.kind == 2'(KIND_DATA)) && item.first) begin
      if ((lane_flags[lane].size() != 0) && (int'(lane_flags[lane][0].codeword_item) < lane_position[lane])) begin
        return 1'b0;
      end
      if (spaced && (cycle_count < next_codeword_time[lane])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit traffic_done();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_position[lane] < lane_items[lane].size() || lane_flags[lane].size() != 0 ||
          pause[lane] != 0 || reset_low[lane] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int codeword_length(input int lane);
    int length;
    length = 1;
    while (!lane_items[lane][lane_position[lane] + length - 1].last) begin
      length++;
    end
    return length;
  endfunction

  always @(negedge clock) begin
    dec_valid <= 1'b0;
    flag_valid <= 1'b0;
    dec_kind <= 2'd0;
    dec_data <= 64'h0;
    dec_first <= 1'b0;
    dec_last <= 1'b0;
    dec_burst_last <= 1'b0;
    if (traffic_active) begin
      cycle_count++;

      // Lane resets in progress
      for (int lane = 0; lane < 4; lane++) begin
        if (pause[lane] != 0) begin
          pause[lane]--;
          if (pause[lane] == 0) begin
            reset_low[lane] = 40;
            lane_enable[lane] <= 1'b0;
          end
        end else if (reset_low[lane] != 0) begin
          reset_low[lane]--;
          if (reset_low[lane] == 0) begin
            lane_enable[lane] <= 1'b1;
          end
        end
      end

      // Flags
      for (int turn = 0; turn < 4; turn++) begin
        int lane;
        lane = (flag_turn + turn) % 4;
        if ((lane_flags[lane].size() != 0) && (int'(lane_flags[lane][0].after) < lane_position[lane])) begin
          flag_valid <= 1'b1;
          flag_lane <= 2'(lane);
          flag_uncorrectable <= lane_flags[lane][0].bad;
          void'(lane_flags[lane].pop_front());
          flag_turn = lane + 1;
          break;
        end
      end

      // Items
      if (parity_left != 0) begin
        parity_left--;
      end else if ((run_left != 0) || ($urandom_range(99, 0) >= idle_percent)) begin
        int chosen;
        chosen = -1;
        if (run_left != 0) begin
          chosen = run_lane;
        end else begin
          int start;
          start = $urandom_range(3, 0);
          for (int turn = 0; turn < 4; turn++) begin
            if (lane_can_send((start + turn) % 4, !interleave)) begin
              chosen = (start + turn) % 4;
              break;
            end
          end
        end
        if (chosen >= 0) begin
          item_t item;
          item = lane_items[chosen][lane_position[chosen]];
          if (item.control) begin
            pause[chosen] = 30;
            item.control = 1'b0;
            lane_items[chosen][lane_position[chosen]] = item;
          end else begin
            if (!interleave && (run_left == 0) && (item.kind == 2'(KIND_DATA)) && item.first) begin
              run_lane = chosen;
              run_left = codeword_length(chosen);
              next_codeword_time[chosen] = cycle_count + codeword_spacing;
            end
            if (run_left != 0) begin
              run_left--;
              if (run_left == 0) begin
                parity_left = 4;
              end
            end
            while ((lane_rows[chosen].size() != 0) && (int'(lane_rows[chosen][0].item) == lane_position[chosen])) begin
              table_mem[chosen][lane_rows[chosen][0].row] = lane_rows[chosen][0].data;
              void'(lane_rows[chosen].pop_front());
            end
            lane_position[chosen]++;
            last_sent[chosen] = cycle_count;
            dec_valid <= 1'b1;
            dec_lane <= 2'(chosen);
            dec_kind <= item.kind;
            dec_data <= item.data;
            dec_first <= item.first;
            dec_last <= item.last;
            dec_burst_last <= item.burst_last;
          end
        end
      end
    end
  end

  // Egress checker
  bit           egress_open [1024];
  byte unsigned egress_bytes [1024][$];
  Sdu           observed [1024][$];
  int           beats_seen;

  always @(posedge clock) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        seen_hec[lane] += int'(ev_hec_error[lane]);
        seen_portid[lane] += int'(ev_portid_dropped[lane]);
        seen_bip[lane] += int'(ev_bip_error[lane]);
        seen_sdu_error[lane] += int'(ev_sdu_error[lane]);
      end
      if (egr_valid) begin
        int port;
        beats_seen++;
        port = int'(egr_port_id[9:0]);
        if (egr_port_id[15:10] != 6'd0) begin
          fail($sformatf("egress Port-ID %0d out of range", egr_port_id));
        end
        if (egr_sop) begin
          if (egress_open[port]) begin
            fail($sformatf("SOP on port %0d while an SDU is open", port));
          end
          egress_open[port] = 1'b1;
          egress_bytes[port].delete();
        end else if (!egress_open[port]) begin
          fail($sformatf("beat on port %0d without SOP", port));
        end
        if (egr_bytes > 5'd16) begin
          fail($sformatf("%0d bytes in a beat", egr_bytes));
        end
        if (!egr_eop && (egr_bytes != 5'd16)) begin
          fail($sformatf("beat of %0d bytes before EOP on port %0d", egr_bytes, port));
        end
        if ((egr_bytes == 5'd0) && !(egr_eop && egr_error)) begin
          fail($sformatf("empty beat on port %0d without an error EOP", port));
        end
        if (egr_error && !egr_eop) begin
          fail("error without EOP");
        end
        for (int index = 0; index < int'(egr_bytes); index++) begin
          egress_bytes[port].push_back(egr_data[127 - 8 * index -: 8]);
        end
        if (egr_eop) begin
          Sdu sdu;
          sdu = new();
          sdu.data = egress_bytes[port];
          sdu.error = egr_error;
          observed[port].push_back(sdu);
          egress_open[port] = 1'b0;
        end
      end
    end
  end

  // Queue overflow is outside the sizing these tests keep to, but for the one that forces it
  bit allow_overflow = 1'b0;
  int overflows;

  always @(posedge clock) begin
    if (rst_n && dut.u_queue.overflow) begin
      overflows++;
    end
    if (rst_n && dut.u_queue.overflow && !allow_overflow) begin
      fail($sformatf("lane %0d item dropped at a full queue", dec_lane));
    end
  end

  // Paths each scenario must reach
  int covered_bypass;
  int covered_contention;
  int covered_held;
  int covered_held_full;
  int covered_conflict;
  int covered_deferred;
  int covered_two_beats;
  int covered_mismatch;
  int covered_split;
  int covered_pool_pass;
  int covered_pool_follow;
  int covered_late_loss;
  int covered_mark;
  int covered_mark_wait;
  int covered_deposit_held;
  int covered_exclusion;
  int covered_passed;
  int covered_mark_stage;

  always @(posedge clock) begin
    if (rst_n) begin
      covered_bypass += int'(dut.g_bank[0].u_bank.merge_valid && dut.g_bank[0].u_bank.merge_bypass)
                      + int'(dut.g_bank[1].u_bank.merge_valid && dut.g_bank[1].u_bank.merge_bypass)
                      + int'(dut.g_bank[2].u_bank.merge_valid && dut.g_bank[2].u_bank.merge_bypass)
                      + int'(dut.g_bank[3].u_bank.merge_valid && dut.g_bank[3].u_bank.merge_bypass);
      for (int bank = 0; bank < 4; bank++) begin
        covered_contention += int'($countones(dut.u_crossbar.want[bank]) > 1);
      end
      covered_held += int'(dut.u_pool.count != 0);
      covered_held_full += int'(dut.u_pool.count == dut.u_pool.DEPTH);
      covered_conflict += int'(dut.g_lane[0].u_lane.message_exists && dut.g_lane[0].u_lane.conflict)
                        + int'(dut.g_lane[1].u_lane.message_exists && dut.g_lane[1].u_lane.conflict)
                        + int'(dut.g_lane[2].u_lane.message_exists && dut.g_lane[2].u_lane.conflict)
                        + int'(dut.g_lane[3].u_lane.message_exists && dut.g_lane[3].u_lane.conflict);
      covered_deferred += int'(dut.g_lane[0].u_lane.pend) + int'(dut.g_lane[1].u_lane.pend)
                        + int'(dut.g_lane[2].u_lane.pend) + int'(dut.g_lane[3].u_lane.pend);
      covered_two_beats += int'(dut.g_bank[0].u_bank.merge_valid && dut.g_bank[0].u_bank.beat_b_valid)
                         + int'(dut.g_bank[1].u_bank.merge_valid && dut.g_bank[1].u_bank.beat_b_valid)
                         + int'(dut.g_bank[2].u_bank.merge_valid && dut.g_bank[2].u_bank.beat_b_valid)
                         + int'(dut.g_bank[3].u_bank.merge_valid && dut.g_bank[3].u_bank.beat_b_valid);
      covered_mismatch += int'(dut.g_bank[0].u_bank.merge_valid && dut.g_bank[0].u_bank.mismatch && dut.g_bank[0].u_bank.row_open)
                        + int'(dut.g_bank[1].u_bank.merge_valid && dut.g_bank[1].u_bank.mismatch && dut.g_bank[1].u_bank.row_open)
                        + int'(dut.g_bank[2].u_bank.merge_valid && dut.g_bank[2].u_bank.mismatch && dut.g_bank[2].u_bank.row_open)
                        + int'(dut.g_bank[3].u_bank.merge_valid && dut.g_bank[3].u_bank.mismatch && dut.g_bank[3].u_bank.row_open);
      covered_split += int'(dut.g_lane[0].u_parser.split) + int'(dut.g_lane[1].u_parser.split)
                     + int'(dut.g_lane[2].u_parser.split) + int'(dut.g_lane[3].u_parser.split);
      covered_late_loss += int'(!dut.g_lane[0].u_parser.hold && dut.g_lane[0].u_parser.loss_late &&
                                dut.g_lane[0].u_parser.payload_next.start);
      covered_mark += int'(dut.pool_mark.valid);
      covered_passed += int'(dut.u_pool.release_head && dut.u_pool.release_beat.passed);
    end
  end

  // Loss marks: a mark that waits behind its step's beat, a deposit held back by a queued mark,
  // a row of the mark's lane and reach left to a pooled beat, and such a row in a bank's merge
  // or write stage
  function automatic bit excluded_at(input logic [255:0] pooled, input logic [255:0][1:0] lanes,
                                     input logic [255:0][9:0] owners);
    for (int row = 0; row < 256; row++) begin
      if (pooled[row] && (lanes[row] == dut.pool_mark.lane) && (dut.pool_mark.all || (owners[row] == dut.pool_mark.onu))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clock) begin
    if (rst_n) begin
      covered_mark_wait += int'(dut.g_lane[0].u_lane.mark_wait) + int'(dut.g_lane[1].u_lane.mark_wait)
                         + int'(dut.g_lane[2].u_lane.mark_wait) + int'(dut.g_lane[3].u_lane.mark_wait);
      covered_deposit_held += int'(dut.g_lane[0].u_lane.message_exists && dut.g_lane[0].u_lane.message_to_hold &&
                                   dut.g_lane[0].u_lane.marks_queued)
                            + int'(dut.g_lane[1].u_lane.message_exists && dut.g_lane[1].u_lane.message_to_hold &&
                                   dut.g_lane[1].u_lane.marks_queued)
                            + int'(dut.g_lane[2].u_lane.message_exists && dut.g_lane[2].u_lane.message_to_hold &&
                                   dut.g_lane[2].u_lane.marks_queued)
                            + int'(dut.g_lane[3].u_lane.message_exists && dut.g_lane[3].u_lane.message_to_hold &&
                                   dut.g_lane[3].u_lane.marks_queued);
      if (dut.pool_mark.valid) begin
        covered_exclusion += int'(excluded_at(dut.g_bank[0].u_bank.pooled_row, dut.g_bank[0].u_bank.side_lane,
                                              dut.g_bank[0].u_bank.side_owner))
                           + int'(excluded_at(dut.g_bank[1].u_bank.pooled_row, dut.g_bank[1].u_bank.side_lane,
                                              dut.g_bank[1].u_bank.side_owner))
                           + int'(excluded_at(dut.g_bank[2].u_bank.pooled_row, dut.g_bank[2].u_bank.side_lane,
                                              dut.g_bank[2].u_bank.side_owner))
                           + int'(excluded_at(dut.g_bank[3].u_bank.pooled_row, dut.g_bank[3].u_bank.side_lane,
                                              dut.g_bank[3].u_bank.side_owner));
      end
      covered_mark_stage += int'((dut.g_bank[0].u_bank.merge_valid && dut.g_bank[0].u_bank.merge_mark) ||
                                 (dut.g_bank[0].u_bank.write_active && dut.g_bank[0].u_bank.write_mark))
                          + int'((dut.g_bank[1].u_bank.merge_valid && dut.g_bank[1].u_bank.merge_mark) ||
                                 (dut.g_bank[1].u_bank.write_active && dut.g_bank[1].u_bank.write_mark))
                          + int'((dut.g_bank[2].u_bank.merge_valid && dut.g_bank[2].u_bank.merge_mark) ||
                                 (dut.g_bank[2].u_bank.write_active && dut.g_bank[2].u_bank.write_mark))
                          + int'((dut.g_bank[3].u_bank.merge_valid && dut.g_bank[3].u_bank.merge_mark) ||
                                 (dut.g_bank[3].u_bank.write_active && dut.g_bank[3].u_bank.write_mark));
    end
  end

  // A lane's beat granted while the pool holds a beat of another Port-ID of that lane
  always @(posedge clock) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        bit passed;
        passed = 1'b0;
        for (int index = 0; index < $bits(dut.u_pool.pooled_valid); index++) begin
          passed = passed || (dut.u_pool.pooled_valid[index] && (int'(dut.u_pool.pooled_lane[index]) == lane) &&
                              (dut.u_pool.pooled_port[index] != dut.request_beat[lane].port_id));
        end
        covered_pool_pass += int'(dut.u_crossbar.request_grant[lane] && passed);
      end
    end
  end

  // A pooled first beat granted right behind a pooled last beat of its Port-ID, whose write it
  // then drops at the bank
  bit       pool_last_granted;
  bit [9:0] pool_last_port;
  bit [3:0] pool_follow_merge;
  bit [3:0] write_dropped;

  assign write_dropped = {dut.g_bank[3].u_bank.write_dropped, dut.g_bank[2].u_bank.write_dropped,
                          dut.g_bank[1].u_bank.write_dropped, dut.g_bank[0].u_bank.write_dropped};

  always @(posedge clock) begin
    if (!rst_n) begin
      pool_last_granted = 1'b0;
      pool_follow_merge = 4'b0000;
    end else begin
      covered_pool_follow += $countones(write_dropped & pool_follow_merge);
      pool_follow_merge = 4'b0000;
      if (dut.u_crossbar.pool_grant && dut.u_pool.release_beat.first && pool_last_granted &&
          (dut.u_pool.release_beat.port_id == pool_last_port)) begin
        pool_follow_merge[dut.u_pool.release_beat.port_id[1:0]] = 1'b1;
      end
      pool_last_granted = dut.u_crossbar.pool_grant && dut.u_pool.release_beat.last;
      pool_last_port = dut.u_pool.release_beat.port_id;
    end
  end

  int queue_high;

  // Items held in the stream queue, from its one-hot count
  function automatic int queue_count();
    for (int index = 0; index <= $bits(dut.u_queue.at_count) - 1; index++) begin
      if (dut.u_queue.at_count[index]) return index;
    end
    return -1;
  endfunction

  always @(posedge clock) begin
    if (rst_n && (queue_count() > queue_high)) begin
      queue_high = queue_count();
    end
  end

  task automatic expect_covered(input string name, input string what, input int count);
    if (count == 0) begin
      fail($sformatf("%s: never reached %s", name, what));
    end
  endtask

  // Whether any of the lane's losses from number `held` up to `now` reached the ONU or the
  // whole lane
  function automatic bit loss_reached(input int lane, input int held, input int now, input int onu);
    for (int index = held; index < now; index++) begin
      if ((loss_owners[lane][index] == LOSS_ALL) || (loss_owners[lane][index] == onu)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Context model over whole fragments: 0 closed, 1 discarding, 2 open. Only an open context
  // checks for losses, against the lane and ONU of its last fragment. An SDU that a loss ends
  // leaves every byte of its earlier fragments, the last of them in its error beat.
  task automatic check_results(input string name);
    int checked;
    checked = 0;
    for (int port = 0; port < 1024; port++) begin
      int           state;
      int           loss;
      int           lane;
      int           onu;
      bit           started_open;
      byte unsigned bytes [$];
      Sdu           expected [$];
      state = 0;
      loss = 0;
      lane = 0;
      onu = 0;
      foreach (port_fragments[port][index]) begin
        Fragment fragment;
        bit      damaged;
        fragment = port_fragments[port][index];
        damaged = fragment.error || fragment.cut;
        if (state == 1) begin
          state = fragment.lf ? 0 : 1;
          continue;
        end
        if ((state == 2) && loss_reached(lane, loss, fragment.gap, onu)) begin
          Sdu sdu;
          sdu = new();
          sdu.error = 1'b1;
          sdu.data = bytes;
          sdu.sized = 1'b1;
          expected.push_back(sdu);
          expected_sdu_error[fragment.lane]++;
          state = fragment.lf ? 0 : 1;
          continue;
        end
        if (state == 0) begin
          bytes.delete();
        end
        foreach (fragment.data[byte_index]) begin
          bytes.push_back(fragment.data[byte_index]);
        end
        lane = fragment.lane;
        onu = fragment.onu;
        loss = fragment.gap;
        if (damaged) begin
          if (bytes.size() != 0) begin
            Sdu sdu;
            sdu = new();
            sdu.error = 1'b1;
            expected.push_back(sdu);
            expected_sdu_error[fragment.lane]++;
          end
          state = fragment.lf ? 0 : 1;
        end else if (fragment.lf) begin
          Sdu sdu;
          sdu = new();
          sdu.data = bytes;
          sdu.error = 1'b0;
          expected.push_back(sdu);
          state = 0;
        end else begin
          state = 2;
        end
      end
      started_open = (state == 2) && (bytes.size() >= 16);
      if (started_open != egress_open[port]) begin
        fail($sformatf("%s: port %0d open at egress %0d, expected %0d", name, port, egress_open[port], started_open));
      end
      if (expected.size() != observed[port].size()) begin
        fail($sformatf("%s: port %0d delivered %0d SDUs, expected %0d", name, port, observed[port].size(), expected.size()));
      end else begin
        foreach (expected[index]) begin
          checked++;
          if (expected[index].error != observed[port][index].error) begin
            fail($sformatf("%s: port %0d SDU %0d error %0d, expected %0d", name, port, index,
                           observed[port][index].error, expected[index].error));
          end else if (expected[index].sized && (expected[index].data.size() != observed[port][index].data.size())) begin
            fail($sformatf("%s: port %0d SDU %0d ended by a loss after %0d bytes, expected %0d", name, port, index,
                           observed[port][index].data.size(), expected[index].data.size()));
          end else if (!expected[index].error && (expected[index].data != observed[port][index].data)) begin
            fail($sformatf("%s: port %0d SDU %0d differs (%0d bytes, expected %0d)", name, port, index,
                           observed[port][index].data.size(), expected[index].data.size()));
          end
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (seen_hec[lane] != expected_hec[lane]) begin
        fail($sformatf("%s: lane %0d HEC errors %0d, expected %0d", name, lane, seen_hec[lane], expected_hec[lane]));
      end
      if (seen_portid[lane] != expected_portid[lane]) begin
        fail($sformatf("%s: lane %0d Port-ID drops %0d, expected %0d", name, lane, seen_portid[lane], expected_portid[lane]));
      end
      if (seen_bip[lane] != expected_bip[lane]) begin
        fail($sformatf("%s: lane %0d BIP errors %0d, expected %0d", name, lane, seen_bip[lane], expected_bip[lane]));
      end
      if (seen_sdu_error[lane] != expected_sdu_error[lane]) begin
        fail($sformatf("%s: lane %0d SDU errors %0d, expected %0d", name, lane, seen_sdu_error[lane], expected_sdu_error[lane]));
      end
      if (int'(loss_count[lane]) != expected_loss[lane]) begin
        fail($sformatf("%s: lane %0d loss count %0d, expected %0d", name, lane, loss_count[lane], expected_loss[lane]));
      end
    end
    $display("%s: %0d SDUs checked, %0d beats, queue high water %0d, %0d errors so far", name, checked, beats_seen,
             queue_high, errors);
  endtask

  // Reset of the DUT and of every model
  task automatic reset_all(input bit scramble = 1'b0);
    traffic_active = 1'b0;
    rst_n = 1'b0;
    lane_enable = 4'hF;
    for (int lane = 0; lane < 4; lane++) begin
      lane_items[lane].delete();
      lane_flags[lane].delete();
      lane_rows[lane].delete();
      lane_position[lane] = 0;
      expected_loss[lane] = 0;
      loss_owners[lane].delete();
      expected_hec[lane] = 0;
      expected_portid[lane] = 0;
      expected_bip[lane] = 0;
      expected_sdu_error[lane] = 0;
      seen_hec[lane] = 0;
      seen_portid[lane] = 0;
      seen_bip[lane] = 0;
      seen_sdu_error[lane] = 0;
      pause[lane] = 0;
      reset_low[lane] = 0;
      next_codeword_time[lane] = 0;
      gap_before[lane].delete();
      last_sent[lane] = 0;
    end
    run_left = 0;
    parity_left = 0;
    cycle_count = 0;
    for (int port = 0; port < 1024; port++) begin
      port_fragments[port].delete();
      observed[port].delete();
      egress_open[port] = 1'b0;
      egress_bytes[port].delete();
    end
    beats_seen = 0;
    covered_bypass = 0;
    covered_contention = 0;
    covered_held = 0;
    covered_held_full = 0;
    covered_conflict = 0;
    covered_deferred = 0;
    covered_two_beats = 0;
    covered_mismatch = 0;
    covered_split = 0;
    covered_pool_pass = 0;
    covered_pool_follow = 0;
    covered_late_loss = 0;
    covered_mark = 0;
    covered_mark_wait = 0;
    covered_deposit_held = 0;
    covered_exclusion = 0;
    covered_passed = 0;
    covered_mark_stage = 0;
    queue_high = 0;
    repeat (5) @(posedge clock);
    if (scramble) begin
      for (int row = 0; row < 256; row++) begin
        dut.g_bank[0].u_bank.u_sram.u_macro.memory[row] = {$urandom, $urandom, $urandom, $urandom} | 128'h81;
        dut.g_bank[1].u_bank.u_sram.u_macro.memory[row] = {$urandom, $urandom, $urandom, $urandom} | 128'h81;
        dut.g_bank[2].u_bank.u_sram.u_macro.memory[row] = {$urandom, $urandom, $urandom, $urandom} | 128'h81;
        dut.g_bank[3].u_bank.u_sram.u_macro.memory[row] = {$urandom, $urandom, $urandom, $urandom} | 128'h81;
      end
    end
    @(negedge clock);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(posedge clock);
      if ((cycle < 250) && sweep_done) begin
        fail($sformatf("sweep done after %0d cycles", cycle));
      end
    end
    if (!sweep_done) begin
      fail("sweep not done after 300 cycles");
    end
  endtask

  // Run the queued traffic, then wait for egress to go quiet
  task automatic run_traffic(input string name);
    int quiet;
    int idle;
    traffic_active = 1'b1;
    idle = 0;
    while (!traffic_done()) begin
      @(posedge clock);
      idle = (dec_valid || flag_valid) ? 0 : idle + 1;
      if (idle > 20000) begin
        fail($sformatf("%s: traffic stuck", name));
        break;
      end
    end
    quiet = 0;
    while (quiet < 300) begin
      @(posedge clock);
      quiet = (egr_valid || (queue_count() != 0)) ? 0 : quiet + 1;
    end
    traffic_active = 1'b0;
  endtask

  // Scenarios
  task automatic test_single();
    reset_all();
    burst_begin(0, 5);
    alloc_begin(1'b1);
    for (int length = 1; length <= 40; length++) begin
      add_frame(16 + (length % 4), 1'b1, length);
    end
    alloc_end(1);
    alloc_begin(1'b0);
    add_frame(16, 1'b1, 100);
    add_frame(17, 1'b1, 16);
    add_frame(18, 1'b1, 32);
    add_frame(19, 1'b1, 33);
    alloc_end(0);
    burst_end();
    run_traffic("single");
    check_results("single");
    expect_covered("single", "a held last beat", covered_held);
  endtask

  task automatic test_fragmented();
    reset_all();
    for (int round = 0; round < 6; round++) begin
      burst_begin(1, 9);
      alloc_begin(1'b1);
      add_frame(40, round == 5, 7 + round);
      add_frame(41, round == 5, 16);
      alloc_end(0);
      alloc_begin(1'b0);
      add_frame(42, (round % 2) == 1, 13 + 5 * round);
      add_frame(43, round == 5, 1 + round * 11);
      alloc_end(1);
      burst_end(0, 1'b0, 5, FLAG_RANDOM);
    end
    run_traffic("fragmented");
    check_results("fragmented");
    expect_covered("fragmented", "a deferred last beat", covered_deferred);
    expect_covered("fragmented", "a two-beat EOP", covered_two_beats);
  endtask

  task automatic test_collisions();
    int ports [4][$];
    reset_all();
    for (int lane = 0; lane < 4; lane++) begin
      ports[lane] = '{64 + 4 * lane, 80 + 4 * lane, 96 + 4 * lane};
    end

    // Items of all lanes mixed one by one, so that their beats meet at bank 0. Four codewords are
    // then in flight at once, which the decoder never does, so their flags come ahead of them.
    idle_percent = 20;
    interleave = 1'b1;
    for (int round = 0; round < 8; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        burst_begin(lane, 20 + lane);
        alloc_begin(1'b0);
        foreach (ports[lane][index]) begin
          add_frame(ports[lane][index], (round % 3) == 2, $urandom_range(60, 16));
        end
        alloc_end(0);
        burst_end(0, 1'b0, 27, FLAG_EARLY);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      burst_begin(lane, 20 + lane);
      alloc_begin(1'b0);
      foreach (ports[lane][index]) begin
        add_frame(ports[lane][index], 1'b1, 3);
      end
      alloc_end(0);
      burst_end();
    end
    run_traffic("collisions");
    check_results("collisions");
    expect_covered("collisions", "two lanes at one bank", covered_contention);
    idle_percent = 0;
    interleave = 1'b0;
  endtask

  // Line rate at one bank: every lane sends SDUs of 1 to 4 bytes, the shortest XGEM frames, on
  // one Port-ID each, all in bank 0, with codewords of each lane at the decoder's lossless
  // spacing of 160 cycles
  task automatic test_one_bank();
    reset_all();
    codeword_spacing = 160;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        burst_begin(lane, 30 + lane);
        alloc_begin(1'b0);
        for (int index = 0; index < 70; index++) begin
          add_frame(128 + 4 * lane, 1'b1, $urandom_range(4, 1));
        end
        alloc_end(0);
        burst_end(0, 1'b0, 27, FLAG_MID);
      end
    end
    run_traffic("one bank");
    check_results("one bank");
  endtask

  task automatic test_back_to_back();
    reset_all();
    burst_begin(2, 33);
    alloc_begin(1'b0);
    for (int index = 0; index < 60; index++) begin
      add_frame(200, (index % 7) == 6, 1 + (index % 5));
    end
    alloc_end(0);
    alloc_begin(1'b0);
    for (int index = 0; index < 30; index++) begin
      add_frame(200, 1'b1, 1 + (index % 16));
    end
    alloc_end(0);
    burst_end(0, 1'b0, 27, FLAG_MID);
    run_traffic("back-to-back");
    check_results("back-to-back");
    expect_covered("back-to-back", "the write-stage bypass", covered_bypass);
  endtask

  // P's fragment ends in a codeword whose flag comes after its last entry, followed in the same
  // codeword by P's last fragment and the start of Q's fragment. Q passes P's pooled beats.
  task automatic test_pool_pass();
    reset_all();
    burst_begin(0, 35);
    alloc_begin(1'b0);
    add_frame(220, 1'b0, 40);
    add_frame(220, 1'b1, 24);
    add_frame(224, 1'b1, 200);
    alloc_end(0);
    burst_end(0, 1'b0, 27, FLAG_LATE);
    run_traffic("pool pass");
    check_results("pool pass");
    expect_covered("pool pass", "a beat granted past a pooled beat of another Port-ID", covered_pool_pass);
  endtask

  // P's first fragment is uncorrectable and its last beat waits in the pool with the first beat
  // of P's next fragment behind it. That beat follows into bank 0, drops the earlier write and
  // must redo it, since the fragment's tail comes in the next codeword and reads the row from
  // the SRAM. The first of the 12-entry codewords is an idle frame, so that the stream queue is
  // empty by codeword 1 and its late flag finds both beats in the pool.
  task automatic test_pool_follow();
    reset_all();
    burst_begin(0, 34);
    alloc_begin(1'b0);
    add_frame(0, 1'b1, 128, FRAME_IDLE);
    add_frame(240, 1'b0, 12);
    add_frame(240, 1'b0, 28);
    alloc_end(0);
    bad_codewords.push_back(1);
    burst_end(0, 1'b0, 12, FLAG_LATE);
    burst_begin(0, 34);
    alloc_begin(1'b0);
    add_frame(240, 1'b1, 20);
    alloc_end(0);
    burst_end();
    run_traffic("pool follow");
    check_results("pool follow");
    expect_covered("pool follow", "a pooled first beat behind a pooled last beat, beside its write",
                   covered_pool_follow);
  endtask

  task automatic test_hec_failure();
    reset_all();
    burst_begin(0, 7);
    alloc_begin(1'b1);
    add_frame(300, 1'b1, 20);
    add_frame(301, 1'b0, 25);
    add_frame(302, 1'b1, 9, FRAME_BAD_HEC);
    add_frame(303, 1'b1, 30);
    add_frame(300, 1'b1, 12);
    alloc_end(0);
    alloc_begin(1'b0);
    add_frame(302, 1'b1, 18);
    add_frame(301, 1'b1, 5);
    add_frame(303, 1'b1, 40);
    add_frame(300, 1'b1, 6, FRAME_OVERLONG);
    add_frame(300, 1'b1, 6);
    alloc_end(0);
    alloc_begin(1'b0);
    add_frame(300, 1'b1, 14);
    add_frame(303, 1'b1, 14);
    alloc_end(0);
    burst_end();
    burst_begin(0, 7);
    alloc_begin(1'b0);
    for (int port = 300; port < 304; port++) begin
      add_frame(port, 1'b1, port - 290);
    end
    alloc_end(0);
    burst_end();
    run_traffic("HEC failure");
    check_results("HEC failure");
  endtask

  task automatic test_foreign_port();
    reset_all();
    burst_begin(3, 11);
    alloc_begin(1'b0);
    add_frame(500, 1'b1, 21);
    add_frame(2000, 1'b1, 37, FRAME_FOREIGN);
    add_frame(501, 1'b1, 8);
    add_frame(0, 1'b1, 19, FRAME_IDLE);
    add_frame(500, 1'b0, 10);
    add_frame(1024, 1'b1, 0, FRAME_EMPTY);
    add_frame(77, 1'b1, 0, FRAME_EMPTY);
    add_frame(500, 1'b1, 10);
    add_frame(65534, 1'b0, 3, FRAME_FOREIGN);
    add_frame(501, 1'b1, 44);
    alloc_end(1);
    burst_end();
    run_traffic("Port-ID over 1023");
    check_results("Port-ID over 1023");
  endtask

  task automatic test_loss();
    reset_all();

    // A lost burst of the SDU's own ONU between two fragments of an SDU
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(600, 1'b0, 30);
    add_frame(601, 1'b0, 7);
    alloc_end(0);
    burst_end();
    add_loss(1, 12);
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(600, 1'b1, 9);
    add_frame(601, 1'b0, 9);
    add_frame(601, 1'b1, 9);
    add_frame(602, 1'b1, 9);
    alloc_end(0);
    burst_end();

    // A codeword dropped in the middle of a fragment
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(600, 1'b1, 17);
    add_frame(601, 1'b0, 120);
    add_frame(602, 1'b1, 23);
    alloc_end(0);
    burst_end(0, 1'b0, 6, FLAG_MID, CUT_DROPPED, 1);
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(601, 1'b1, 11);
    add_frame(600, 1'b1, 11);
    add_frame(602, 1'b1, 11);
    alloc_end(0);
    burst_end();

    // A lane reset in the middle of a fragment, then its loss item
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(602, 1'b0, 100);
    alloc_end(0);
    burst_end(0, 1'b0, 4, FLAG_MID, CUT_LANE_RESET, 2);
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(602, 1'b1, 31);
    add_frame(602, 1'b1, 31);
    alloc_end(0);
    burst_end();

    // A failed FS header and a wrong BIP
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(600, 1'b1, 40);
    alloc_end(0);
    burst_end(1);
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(600, 1'b1, 40);
    alloc_end(0);
    burst_end(2);
    burst_begin(1, 12);
    alloc_begin(1'b0);
    add_frame(600, 1'b1, 41);
    add_frame(601, 1'b1, 41);
    alloc_end(0);
    burst_end(0, 1'b1);
    run_traffic("loss");
    check_results("loss");
    expect_covered("loss", "an open SDU ended by a loss", covered_mismatch);
    expect_covered("loss", "a loss mark behind its step's beat", covered_mark_wait);
  endtask

  // The SDUs that a port delivered, checked against the case's own figures as well as the model
  task automatic expect_sdu(input string name, input int port, input bit error, input int bytes = -1);
    if (observed[port].size() != 1) begin
      fail($sformatf("%s: port %0d delivered %0d SDUs, expected 1", name, port, observed[port].size()));
    end else if (observed[port][0].error != error) begin
      fail($sformatf("%s: port %0d SDU error %0d, expected %0d", name, port, observed[port][0].error, error));
    end else if ((bytes >= 0) && (observed[port][0].data.size() != bytes)) begin
      fail($sformatf("%s: port %0d SDU of %0d bytes, expected %0d", name, port, observed[port][0].data.size(),
                     bytes));
    end
  endtask

  // One SDU of the given ONU left open on a Port-ID
  task automatic open_sdu(input int lane, input int onu, input int port, input int length);
    burst_begin(lane, onu);
    alloc_begin(1'b0);
    add_frame(port, 1'b0, length);
    alloc_end(0);
    burst_end();
  endtask

  task automatic close_sdu(input int lane, input int onu, input int port, input int length);
    burst_begin(lane, onu);
    alloc_begin(1'b0);
    add_frame(port, 1'b1, length);
    alloc_end(0);
    burst_end();
  endtask

  // A loss reaches only the SDUs of the ONU whose burst it cut, or every SDU of the lane where
  // its owner is unknown. ONU B has ONU-ID 0, so that its lost marker is not taken for a lane
  // reset's loss.
  task automatic test_onu_loss();
    localparam int LANE = 0;
    localparam int ONU_A = 21;
    localparam int ONU_B = 0;
    localparam int ONU_C = 23;
    reset_all();

    // B's window lost between two fragments of A's SDU
    open_sdu(LANE, ONU_A, 610, 800);
    add_loss(LANE, ONU_B);
    close_sdu(LANE, ONU_A, 610, 1700);

    // A's own window lost
    open_sdu(LANE, ONU_A, 611, 100);
    open_sdu(LANE, ONU_B, 620, 100);
    add_loss(LANE, ONU_A);
    close_sdu(LANE, ONU_A, 611, 50);
    close_sdu(LANE, ONU_B, 620, 50);

    // A failed XGEM header in A's burst, with A's next fragment in the step right after it
    open_sdu(LANE, ONU_A, 612, 100);
    open_sdu(LANE, ONU_B, 621, 100);
    burst_begin(LANE, ONU_A);
    alloc_begin(1'b0);
    add_frame(613, 1'b1, 0, FRAME_BAD_HEC);
    alloc_end(0);
    alloc_begin(1'b0);
    add_frame(612, 1'b1, 50);
    alloc_end(0);
    burst_end();
    close_sdu(LANE, ONU_B, 621, 50);

    // A codeword of A's burst dropped
    open_sdu(LANE, ONU_A, 614, 100);
    open_sdu(LANE, ONU_B, 622, 100);
    burst_begin(LANE, ONU_A);
    alloc_begin(1'b0);
    add_frame(615, 1'b1, 10);
    add_frame(616, 1'b1, 120);
    alloc_end(0);
    burst_end(0, 1'b0, 6, FLAG_MID, CUT_DROPPED, 1);
    close_sdu(LANE, ONU_A, 614, 50);
    close_sdu(LANE, ONU_B, 622, 50);

    // A's FS header failed, by HEC and by ONU-ID
    open_sdu(LANE, ONU_A, 617, 100);
    open_sdu(LANE, ONU_B, 623, 100);
    burst_begin(LANE, ONU_A);
    alloc_begin(1'b0);
    add_frame(618, 1'b1, 40);
    alloc_end(0);
    burst_end(1);
    close_sdu(LANE, ONU_A, 617, 50);
    close_sdu(LANE, ONU_B, 623, 50);
    open_sdu(LANE, ONU_A, 619, 100);
    burst_begin(LANE, ONU_A);
    alloc_begin(1'b0);
    add_frame(618, 1'b1, 40);
    alloc_end(0);
    burst_end(2);
    close_sdu(LANE, ONU_A, 619, 50);

    // A lane reset in C's burst reaches every open SDU
    open_sdu(LANE, ONU_A, 624, 100);
    open_sdu(LANE, ONU_B, 625, 100);
    burst_begin(LANE, ONU_C);
    alloc_begin(1'b0);
    add_frame(630, 1'b1, 200);
    alloc_end(0);
    burst_end(0, 1'b0, 4, FLAG_MID, CUT_LANE_RESET, 2);
    close_sdu(LANE, ONU_A, 624, 50);
    close_sdu(LANE, ONU_B, 625, 50);

    // Seven losses between two fragments, A's the oldest, then seven of B alone. A loss of A
    // before the SDU began does not reach it.
    open_sdu(LANE, ONU_A, 626, 100);
    add_loss(LANE, ONU_A);
    repeat (6) add_loss(LANE, ONU_B);
    close_sdu(LANE, ONU_A, 626, 50);
    open_sdu(LANE, ONU_A, 627, 100);
    repeat (7) add_loss(LANE, ONU_B);
    close_sdu(LANE, ONU_A, 627, 50);

    run_traffic("ONU loss");
    check_results("ONU loss");
    expect_sdu("ONU loss", 610, 1'b0, 2500);
    expect_sdu("ONU loss", 611, 1'b1);
    expect_sdu("ONU loss", 620, 1'b0, 150);
    expect_sdu("ONU loss", 612, 1'b1);
    expect_sdu("ONU loss", 621, 1'b0, 150);
    expect_sdu("ONU loss", 614, 1'b1);
    expect_sdu("ONU loss", 622, 1'b0, 150);
    expect_sdu("ONU loss", 617, 1'b1);
    expect_sdu("ONU loss", 623, 1'b0, 150);
    expect_sdu("ONU loss", 619, 1'b1);
    expect_sdu("ONU loss", 624, 1'b1);
    expect_sdu("ONU loss", 625, 1'b1);
    expect_sdu("ONU loss", 626, 1'b1);
    expect_sdu("ONU loss", 627, 1'b0, 150);
    expect_covered("ONU loss", "a fragment start beside a late XGEM failure", covered_late_loss);
    expect_covered("ONU loss", "a loss mark behind its step's beat", covered_mark_wait);
    if (loss_count[LANE] != 16'd21) begin
      fail($sformatf("ONU loss: loss count %0d, expected 21", loss_count[LANE]));
    end
  endtask

  // A failed FS header as its burst's last entry, then a lost marker of another ONU, while an
  // SDU of a third ONU is open on the lane. The two losses reach only their own ONUs, so the
  // SDU continues whether the marker comes right behind the header or after idle cycles.
  int covered_marker_beside_header;

  always @(posedge clock) begin
    if (rst_n) begin
      covered_marker_beside_header += int'(!dut.g_lane[0].u_parser.hold && dut.g_lane[0].u_parser.fs_fail &&
                                           dut.g_lane[0].u_parser.present_valid &&
                                           (dut.g_lane[0].u_parser.present.kind == 2'(KIND_LOST)));
    end
  end

  task automatic marker_case(input string name, input int gap_cycles, input int fs_fault);
    localparam int LANE = 0;
    localparam int ONU_OPEN = 31;
    localparam int ONU_FAILED = 32;
    localparam int ONU_LOST = 33;
    reset_all();
    covered_marker_beside_header = 0;
    interleave = (gap_cycles == 0);

    open_sdu(LANE, ONU_OPEN, 660, 100);
    burst_begin(LANE, ONU_FAILED);
    alloc_begin(1'b0);
    alloc_end(0);
    burst_end(fs_fault);
    if (gap_cycles != 0) begin
      add_gap(LANE, gap_cycles);
    end
    add_loss(LANE, ONU_LOST);
    close_sdu(LANE, ONU_OPEN, 660, 50);

    run_traffic(name);
    check_results(name);
    expect_sdu(name, 660, 1'b0, 150);
    if (loss_count[LANE] != 16'd2) begin
      fail($sformatf("%s: loss count %0d, expected 2", name, loss_count[LANE]));
    end
    if (gap_cycles == 0) begin
      expect_covered(name, "a lost marker in the step of a failed FS header's loss", covered_marker_beside_header);
    end else if (covered_marker_beside_header != 0) begin
      fail($sformatf("%s: the lost marker met the failed FS header's loss despite the gap", name));
    end
    interleave = 1'b0;
  endtask

  task automatic test_marker_beside_header();
    marker_case("marker behind a failed FS HEC", 0, 1);
    marker_case("marker behind a wrong FS ONU-ID", 0, 2);
    marker_case("marker after a gap behind a failed FS HEC", 20, 1);
  endtask

  // The lane's next item waits this many cycles after its previous one
  task automatic add_gap(input int lane, input int cycles);
    gap_before[lane][lane_items[lane].size()] = cycles;
  endtask

  // Losses of other ONUs between two fragments of A's SDU on one lane. With `between` set, a
  // burst of D follows each loss with a whole SDU and the next fragment of an SDU of its own, so
  // fragments start between the losses. A loss of A among them ends A's SDU.
  localparam int LOSS_A = 21;
  localparam int LOSS_B = 22;
  localparam int LOSS_C = 23;
  localparam int LOSS_D = 24;

  task automatic other_losses(input int lane, input int count, input bit alternate, input bit between,
                              input int own_at = -1);
    open_sdu(lane, LOSS_A, 680 + lane, 400);
    for (int index = 0; index < count; index++) begin
      if (index == own_at) begin
        add_loss(lane, LOSS_A);
      end
      add_loss(lane, (alternate && ((index % 2) == 1)) ? LOSS_C : LOSS_B);
      if (between) begin
        burst_begin(lane, LOSS_D);
        alloc_begin(1'b0);
        add_frame(688 + lane, 1'b1, 1 + (index % 8));
        add_frame(692 + lane, index == count - 1, 20);
        alloc_end(0);
        burst_end();
      end
    end
    close_sdu(lane, LOSS_A, 680 + lane, 300);
  endtask

  task automatic test_other_losses();
    string name;

    // One other ONU, 8, 12 and 40 times, and A's own loss among 40 of B and C
    name = "losses of one other ONU";
    reset_all();
    other_losses(0, 8, 1'b0, 1'b1);
    other_losses(1, 12, 1'b0, 1'b1);
    other_losses(2, 40, 1'b0, 1'b1);
    other_losses(3, 40, 1'b1, 1'b1, 20);
    run_traffic(name);
    check_results(name);
    expect_sdu(name, 680, 1'b0, 700);
    expect_sdu(name, 681, 1'b0, 700);
    expect_sdu(name, 682, 1'b0, 700);
    expect_sdu(name, 683, 1'b1, 400);
    expect_sdu(name, 692, 1'b0, 160);
    expect_sdu(name, 693, 1'b0, 240);
    expect_sdu(name, 694, 1'b0, 800);
    expect_sdu(name, 695, 1'b0, 800);
    expect_covered(name, "a loss mark", covered_mark);

    // Two other ONUs in turn, then 40 of them back to back with no fragment between. A second
    // SDU of A on lane 3 never sends again and must stay open.
    name = "losses of two other ONUs";
    reset_all();
    other_losses(0, 8, 1'b1, 1'b1);
    other_losses(1, 12, 1'b1, 1'b1);
    other_losses(2, 40, 1'b1, 1'b1);
    open_sdu(3, LOSS_A, 687, 100);
    other_losses(3, 40, 1'b1, 1'b0);
    run_traffic(name);
    check_results(name);
    expect_sdu(name, 680, 1'b0, 700);
    expect_sdu(name, 681, 1'b0, 700);
    expect_sdu(name, 682, 1'b0, 700);
    expect_sdu(name, 683, 1'b0, 700);
    if (!egress_open[687] || (observed[687].size() != 0)) begin
      fail($sformatf("%s: port 687 ended its SDU without a fragment", name));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(loss_count[lane]) != ((lane == 0) ? 8 : (lane == 1) ? 12 : 40)) begin
        fail($sformatf("%s: lane %0d loss count %0d", name, lane, loss_count[lane]));
      end
    end
  endtask

  // A storm of failed XGEM headers: one burst of A with twelve allocations of five words, each a
  // whole 4-byte SDU of A and then a header whose HEC fails. SDUs of other ONUs stay open across
  // it on A's lane and on the others, which carry traffic meanwhile. Only A's own open SDU ends.
  task automatic test_storm();
    localparam int STORM_A = 25;
    localparam int STORM_X = 26;
    string name;
    name = "XGEM header storm";
    reset_all();

    // SDUs left open on every lane
    open_sdu(0, STORM_A, 740, 100);
    burst_begin(0, STORM_X);
    alloc_begin(1'b0);
    add_frame(741, 1'b0, 100);
    add_frame(742, 1'b0, 30);
    alloc_end(0);
    burst_end();
    for (int lane = 1; lane < 4; lane++) begin
      open_sdu(lane, STORM_X + lane, 744 + lane, 100);
    end

    // The storm on lane 0, and traffic with further fragments of the open SDUs on the others
    burst_begin(0, STORM_A);
    for (int index = 0; index < 12; index++) begin
      alloc_begin(1'b0);
      add_frame(743, 1'b1, 4);
      add_frame(743, 1'b1, 0, FRAME_BAD_HEC);
      alloc_end(0);
    end
    burst_end();
    for (int round = 0; round < 4; round++) begin
      for (int lane = 1; lane < 4; lane++) begin
        burst_begin(lane, STORM_X + lane);
        alloc_begin(1'b0);
        for (int index = 0; index < 6; index++) begin
          add_frame(748 + lane, 1'b1, $urandom_range(40, 1));
        end
        add_frame(744 + lane, round == 3, 24);
        alloc_end(0);
        burst_end();
      end
    end
    close_sdu(0, STORM_X, 741, 50);
    close_sdu(0, STORM_X, 742, 50);
    close_sdu(0, STORM_A, 740, 50);

    run_traffic(name);
    check_results(name);
    expect_sdu(name, 740, 1'b1, 100);
    expect_sdu(name, 741, 1'b0, 150);
    expect_sdu(name, 742, 1'b0, 80);
    for (int lane = 1; lane < 4; lane++) begin
      expect_sdu(name, 744 + lane, 1'b0, 196);
    end
    if (observed[743].size() != 12) begin
      fail($sformatf("%s: port 743 delivered %0d SDUs, expected 12", name, observed[743].size()));
    end
    if ((seen_hec[0] != 12) || (loss_count[0] != 16'd12)) begin
      fail($sformatf("%s: lane 0 HEC errors %0d and loss count %0d, expected 12 and 12", name, seen_hec[0],
                     loss_count[0]));
    end
    for (int lane = 1; lane < 4; lane++) begin
      if ((seen_hec[lane] != 0) || (loss_count[lane] != 16'd0)) begin
        fail($sformatf("%s: lane %0d HEC errors %0d and loss count %0d, expected none", name, lane,
                       seen_hec[lane], loss_count[lane]));
      end
    end
    expect_covered(name, "a mark at a row in a bank's merge or write stage", covered_mark_stage);
    expect_covered(name, "a deposit held back by a queued mark", covered_deposit_held);
  endtask

  // Ordering at the hold pool. Each case opens an SDU of A with 40 bytes, then sends fragments
  // of it of one beat each, which wait in the pool for a late flag, with A's loss (a failed XGEM
  // header) among them. An idle frame fills the rest of the codeword in an allocation of its own,
  // so the flag comes well after the loss.
  localparam int ORDER_A = 27;
  localparam int ORDER_X = 28;
  localparam int ORDER_PORT = 760;

  task automatic pooled_fragments(input int leading, input int trailing);
    burst_begin(0, ORDER_A);
    alloc_begin(1'b0);
    repeat (leading) add_frame(ORDER_PORT, 1'b0, 8);
    add_frame(761, 1'b1, 0, FRAME_BAD_HEC);
    alloc_end(0);
    alloc_begin(1'b0);
    repeat (trailing) add_frame(ORDER_PORT, 1'b0, 8);
    add_frame(0, 1'b1, 120, FRAME_IDLE);
    alloc_end(0);
    burst_end(0, 1'b0, 27, FLAG_LATE);
  endtask

  task automatic order_case(input string name, input int leading, input int trailing, input int bytes);
    reset_all();
    open_sdu(0, ORDER_A, ORDER_PORT, 40);
    pooled_fragments(leading, trailing);
    close_sdu(0, ORDER_A, ORDER_PORT, 20);
    run_traffic(name);
    check_results(name);
    expect_sdu(name, ORDER_PORT, 1'b1, bytes);
    expect_covered(name, "a mark at a row with a pooled beat", covered_exclusion);
    expect_covered(name, "a pooled beat released with the mark", covered_passed);
  endtask

  task automatic test_pool_order();
    string name;

    // The pooled fragment continues the SDU and the next one ends it
    order_case("loss behind a pooled fragment", 1, 0, 48);

    // Only the younger of two pooled fragments carries the loss
    order_case("loss behind two pooled fragments", 2, 0, 56);

    // The loss between two fragments: the second ends the SDU
    order_case("loss between pooled fragments", 1, 1, 48);

    // A lane reset's loss behind a pooled fragment reaches every SDU of the lane, that
    // fragment's SDU through its beat. The codeword's flag waits for the start item that follows
    // the loss item 30 cycles later, so the mark finds the beat still pooled.
    name = "lane reset behind a pooled fragment";
    reset_all();
    open_sdu(0, ORDER_A, ORDER_PORT, 40);
    open_sdu(0, ORDER_X, 762, 40);
    open_sdu(1, ORDER_X, 763, 40);
    burst_begin(0, ORDER_A);
    alloc_begin(1'b0);
    add_frame(ORDER_PORT, 1'b0, 8);
    add_frame(0, 1'b1, 120, FRAME_IDLE);
    alloc_end(0);
    burst_end(0, 1'b0, 8, FLAG_LATE, CUT_LANE_RESET, 1);
    lane_flags[0][lane_flags[0].size() - 1].after = lane_items[0].size();
    add_gap(0, 30);
    close_sdu(0, ORDER_A, ORDER_PORT, 20);
    close_sdu(0, ORDER_X, 762, 20);
    close_sdu(1, ORDER_X, 763, 20);
    run_traffic(name);
    check_results(name);
    expect_sdu(name, ORDER_PORT, 1'b1, 48);
    expect_sdu(name, 762, 1'b1, 40);
    expect_sdu(name, 763, 1'b0, 60);
    expect_covered(name, "a mark at a row with a pooled beat", covered_exclusion);
    expect_covered(name, "a pooled beat released with the mark", covered_passed);
  endtask

  // A frame of PLI 0 is dropped uncounted whatever its Port-ID
  task automatic test_pli_zero();
    reset_all();
    burst_begin(0, 19);
    alloc_begin(1'b0);
    add_frame(2000, 1'b1, 0, FRAME_EMPTY);
    add_frame(640, 1'b1, 24);
    alloc_end(0);
    burst_end();
    run_traffic("PLI 0");
    check_results("PLI 0");
    expect_sdu("PLI 0", 640, 1'b0, 24);
    if (seen_portid[0] != 0) begin
      fail($sformatf("PLI 0: %0d frames counted in PORTID_DROPPED, expected 0", seen_portid[0]));
    end
  endtask

  task automatic test_uncorrectable();
    reset_all();

    // One fragment over three codewords, the middle one uncorrectable
    burst_begin(2, 13);
    alloc_begin(1'b0);
    add_frame(700, 1'b1, 8 * 8 * 3 - 16);
    alloc_end(0);
    bad_codewords.push_back(1);
    burst_end(0, 1'b0, 8, FLAG_LATE);

    // Three fragments, the middle one's codeword uncorrectable, the EOP codeword clean
    burst_begin(2, 13);
    alloc_begin(1'b0);
    add_frame(701, 1'b0, 40);
    alloc_end(0);
    burst_end(0, 1'b0, 27, FLAG_EARLY);
    burst_begin(2, 13);
    alloc_begin(1'b0);
    add_frame(701, 1'b0, 40);
    alloc_end(0);
    bad_codewords.push_back(0);
    burst_end(0, 1'b0, 27, FLAG_MID);
    burst_begin(2, 13);
    alloc_begin(1'b0);
    add_frame(701, 1'b1, 40);
    add_frame(700, 1'b1, 40);
    alloc_end(0);
    burst_end(0, 1'b0, 27, FLAG_LATE);
    burst_begin(2, 13);
    alloc_begin(1'b0);
    add_frame(701, 1'b1, 22);
    alloc_end(0);
    burst_end();
    run_traffic("uncorrectable");
    check_results("uncorrectable");
  endtask

  // One-word allocations: two allocations start in one entry, and DBRu-only allocations
  task automatic test_small_allocations();
    reset_all();
    burst_begin(0, 16);
    alloc_begin(1'b1);
    alloc_end(0);
    alloc_begin(1'b0);
    alloc_end(1);
    alloc_begin(1'b1);
    alloc_end(0);
    alloc_begin(1'b0);
    add_frame(1000, 1'b1, 9);
    alloc_end(0);
    for (int index = 0; index < 6; index++) begin
      alloc_begin(1'b1);
      alloc_end(0);
    end
    alloc_begin(1'b0);
    alloc_end(0);
    alloc_begin(1'b1);
    add_frame(1001, 1'b1, 12);
    add_frame(1000, 1'b1, 4);
    alloc_end(1);
    burst_end(0, 1'b0, 3, FLAG_EARLY);

    // A zero-word allocation as the burst's last grant row
    burst_begin(0, 16);
    alloc_begin(1'b0);
    add_frame(1001, 1'b1, 30);
    alloc_end(0);
    alloc_begin(1'b0);
    alloc_end(0);
    burst_end(0, 1'b0, 4, FLAG_LATE);
    run_traffic("small allocations");
    check_results("small allocations");
    expect_covered("small allocations", "an entry split over two cycles", covered_split);
  endtask

  // Parser to egress register with the flag known. The budget is six cycles; a last beat that
  // leaves the lane a cycle after the full beat before it takes one more.
  task automatic measure_latency(input int length, input int budget);
    int sent_at;
    int seen_at;
    burst_begin(1, 17);
    alloc_begin(1'b0);
    add_frame(1010, 1'b1, length);
    alloc_end(1);
    burst_end(0, 1'b0, 27, FLAG_EARLY);
    next_codeword_time[1] = cycle_count + 40;
    traffic_active = 1'b1;
    sent_at = -1;
    seen_at = -1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clock);
      if (dec_valid && (dec_data == lane_items[1][lane_items[1].size() - 2].data) && (sent_at < 0)) begin
        sent_at = cycle;
      end
      if (egr_valid && egr_eop && (seen_at < 0)) begin
        seen_at = cycle;
      end
    end
    traffic_active = 1'b0;
    $display("latency: PLI %0d, last entry to egress EOP in %0d cycles", length, seen_at - sent_at);
    if ((sent_at < 0) || (seen_at < 0) || (seen_at - sent_at > budget)) begin
      fail($sformatf("latency: PLI %0d took %0d cycles, over %0d", length, seen_at - sent_at, budget));
    end
  endtask

  // A codeword full of short SDUs on the given number of Port-IDs, its flag after its 16th
  // entry: from the codeword's last entry to its last EOP beat. The decoder's last corrected
  // entry leaves 99 cycles after the last FIFO pop, so 21 cycles keep the total within 120.
  task automatic measure_short_latency(input int ports, input int budget);
    int sent_at;
    int seen_at;
    int last_data;
    burst_begin(1, 17);
    alloc_begin(1'b0);
    for (int index = 0; index < 17; index++) begin
      add_frame(960 + 4 * (index % ports), 1'b1, 1 + (index % 4));
    end
    alloc_end(0);
    burst_end(0, 1'b0, 27, FLAG_MID);
    last_data = lane_items[1].size() - 1;
    next_codeword_time[1] = cycle_count + 40;
    traffic_active = 1'b1;
    sent_at = -1;
    seen_at = -1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clock);
      if (dec_valid && (dec_lane == 2'd1) && dec_last && (sent_at < 0)) begin
        sent_at = cycle;
      end
      if (egr_valid && egr_eop) begin
        seen_at = cycle;
      end
    end
    traffic_active = 1'b0;
    $display("latency: short SDUs on %0d Port-IDs, last entry to the last EOP in %0d cycles", ports,
             seen_at - sent_at);
    if ((sent_at < 0) || (seen_at < 0) || (seen_at - sent_at > budget)) begin
      fail($sformatf("latency: short SDUs on %0d Port-IDs took %0d cycles, over %0d", ports, seen_at - sent_at,
                     budget));
    end
  endtask

  task automatic test_latency();
    reset_all();
    measure_latency(12, 6);
    measure_latency(20, 7);
    measure_short_latency(8, 21);
    measure_short_latency(1, 21);
    check_results("latency");
  endtask

  // Short SDUs filling whole codewords, flags by the codeword's 16th entry
  task automatic test_short_sdus();
    int ports [$];
    reset_all();
    ports = '{800, 801, 802, 803, 804, 805, 806, 807};
    idle_percent = 30;
    for (int round = 0; round < 4; round++) begin
      burst_begin(0, 14);
      alloc_begin(1'b0);
      for (int index = 0; index < 70; index++) begin
        add_frame(ports[index % 8], 1'b1, 1 + (index % 4));
      end
      alloc_end(0);
      burst_end(0, 1'b0, 27, FLAG_MID);
    end

    // One Port-ID: each SDU waits behind the pooled last beat of the one before
    burst_begin(0, 14);
    alloc_begin(1'b0);
    for (int index = 0; index < 50; index++) begin
      add_frame(ports[0], 1'b1, 1 + (index % 6));
    end
    alloc_end(0);
    burst_end(0, 1'b0, 27, FLAG_MID);
    run_traffic("short SDUs");
    check_results("short SDUs");
    expect_covered("short SDUs", "a full hold pool", covered_held_full);
    expect_covered("short SDUs", "a beat behind a pooled beat of its Port-ID", covered_conflict);
    idle_percent = 0;
  endtask

  // Codewords of one lane back to back, as the decoder sends them after a backlog
  task automatic test_codeword_burst(input int spacing, input int length_low, input int length_high);
    int ports [$];
    reset_all();
    ports = '{1020, 1021, 1022, 1023, 1016, 1017, 1018, 1019};
    codeword_spacing = spacing;
    for (int round = 0; round < 4; round++) begin
      burst_begin(2, 18);
      alloc_begin(1'b0);
      for (int index = 0; index < 60; index++) begin
        add_frame(ports[index % 8], 1'b1, $urandom_range(length_high, length_low));
      end
      alloc_end(0);
      burst_end(0, 1'b0, 27, FLAG_MID);
    end
    run_traffic($sformatf("codeword burst %0d", spacing));
    check_results($sformatf("codeword burst %0d", spacing));
    codeword_spacing = 160;
  endtask

  // Beyond the sizing: the lanes record a loss, egress framing stays whole, and all drains.
  // Two lanes' codewords of 1-byte SDUs come mixed item by item, with their flags after their
  // last entries, so that the pool fills from both and the queue overflows.
  task automatic test_overflow();
    reset_all();
    run_traffic("overflow warm-up");
    allow_overflow = 1'b1;
    overflows = 0;
    codeword_spacing = 0;
    interleave = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 1; lane < 3; lane++) begin
        burst_begin(lane, 18 + lane);
        alloc_begin(1'b0);
        for (int index = 0; index < 150; index++) begin
          add_frame(1004 + 4 * lane, 1'b1, 1);
        end
        alloc_end(0);
        burst_end(0, 1'b0, 27, FLAG_LATE);
      end
    end
    run_traffic("overflow");
    interleave = 1'b0;
    $display("overflow: %0d items dropped, loss counts %0d and %0d, %0d beats", overflows, loss_count[1],
             loss_count[2], beats_seen);
    if ((overflows == 0) || ((loss_count[1] == 16'd0) && (loss_count[2] == 16'd0))) begin
      fail("overflow: the queue never overflowed, or no loss was recorded");
    end
    for (int port = 0; port < 1024; port++) begin
      if (egress_open[port]) begin
        fail($sformatf("overflow: port %0d left open at egress", port));
      end
    end
    allow_overflow = 1'b0;
    codeword_spacing = 160;
  endtask

  task automatic test_sweep();
    reset_all(1'b1);
    burst_begin(3, 15);
    alloc_begin(1'b0);
    add_frame(900, 1'b1, 20);
    add_frame(901, 1'b0, 20);
    add_frame(901, 1'b1, 20);
    add_frame(900, 1'b1, 21);
    add_frame(901, 1'b1, 22);
    alloc_end(0);
    burst_end();
    run_traffic("sweep");
    check_results("sweep");

    // Reset with an SDU open: its rest leaves as an SDU of its own, never joined to the bytes
    // from before the reset
    reset_all();
    burst_begin(3, 15);
    alloc_begin(1'b0);
    add_frame(900, 1'b0, 30);
    alloc_end(0);
    burst_end();
    run_traffic("before reset");
    check_results("before reset");
    reset_all();
    burst_begin(3, 15);
    alloc_begin(1'b0);
    add_frame(900, 1'b1, 30);
    add_frame(900, 1'b1, 19);
    alloc_end(0);
    burst_end();
    run_traffic("after reset");
    check_results("after reset");
  endtask

  // Random traffic on all lanes, each with two ONUs of three Port-IDs each and a silent third ONU
  task automatic test_random(input int bursts);
    int remaining [1024];
    int owned [4][$];
    reset_all();
    idle_percent = 35;
    interleave = 1'b0;
    bad_percent = 4;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 6; index++) begin
        owned[lane].push_back(16 * index + 4 * lane + $urandom_range(3, 0) + 256);
      end
    end
    for (int port = 0; port < 1024; port++) begin
      remaining[port] = 0;
    end
    for (int count = 0; count < bursts; count++) begin
      int lane;
      int onu;
      int allocations;
      int chance;
      lane = $urandom_range(3, 0);
      onu = $urandom_range(1, 0);
      burst_begin(lane, 40 + 10 * onu + lane);
      allocations = $urandom_range(3, 1);
      for (int allocation = 0; allocation < allocations; allocation++) begin
        int frames;
        alloc_begin($urandom_range(3, 0) == 0);
        frames = $urandom_range(5, 0);
        for (int frame = 0; frame < frames; frame++) begin
          int port;
          int length;
          port = owned[lane][3 * onu + $urandom_range(2, 0)];
          if (remaining[port] == 0) begin
            remaining[port] = ($urandom_range(3, 0) == 0) ? $urandom_range(600, 1) : $urandom_range(60, 1);
          end
          length = ($urandom_range(2, 0) == 0) ? remaining[port] : $urandom_range(remaining[port], 1);
          chance = $urandom_range(99, 0);
          if (chance < 3) begin
            add_frame(port, 1'b1, length, FRAME_BAD_HEC);
          end else if (chance < 5) begin
            add_frame(1100 + chance, 1'b1, length, FRAME_FOREIGN);
          end else if (chance < 7) begin
            add_frame(0, 1'b1, length, FRAME_IDLE);
          end else begin
            add_frame(port, length == remaining[port], length);
            remaining[port] = remaining[port] - length;
          end
        end
        alloc_end($urandom_range(3, 0));
      end
      chance = $urandom_range(99, 0);
      if (chance < 3) begin
        add_loss(lane, 40 + 10 * $urandom_range(2, 0) + lane);
      end
      if (chance >= 97) begin
        burst_end(0, 1'b0, $urandom_range(27, 2), FLAG_RANDOM, CUT_DROPPED, $urandom_range(2, 0));
      end else begin
        burst_end(0, chance == 50, $urandom_range(27, 2), FLAG_RANDOM);
      end
    end
    run_traffic("random");
    check_results("random");
    idle_percent = 0;
    bad_percent = 0;
  endtask

  initial begin
    string only;
    int    bursts;
    rst_n = 1'b0;
    lane_enable = 4'hF;
    for (int lane = 0; lane < 4; lane++) begin
      next_row[lane] = 0;
      for (int row = 0; row < 256; row++) begin
        table_mem[lane][row] = TABLE_JUNK;
      end
    end
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    if (only == "" || only == "single") test_single();
    if (only == "" || only == "fragmented") test_fragmented();
    if (only == "" || only == "collisions") test_collisions();
    if (only == "" || only == "one_bank") test_one_bank();
    if (only == "" || only == "back_to_back") test_back_to_back();
    if (only == "" || only == "pool_pass") test_pool_pass();
    if (only == "" || only == "pool_follow") test_pool_follow();
    if (only == "" || only == "hec") test_hec_failure();
    if (only == "" || only == "foreign") test_foreign_port();
    if (only == "" || only == "loss") test_loss();
    if (only == "" || only == "onu_loss") test_onu_loss();
    if (only == "" || only == "marker_header") test_marker_beside_header();
    if (only == "" || only == "other_losses") test_other_losses();
    if (only == "" || only == "storm") test_storm();
    if (only == "" || only == "pool_order") test_pool_order();
    if (only == "" || only == "pli_zero") test_pli_zero();
    if (only == "" || only == "uncorrectable") test_uncorrectable();
    if (only == "" || only == "short") test_short_sdus();
    if (only == "" || only == "small") test_small_allocations();
    if (only == "" || only == "latency") test_latency();
    if (only == "" || only == "burst") test_codeword_burst(31, 20, 60);
    if (only == "burst_short") test_codeword_burst(31, 1, 4);
    if (only == "" || only == "overflow") test_overflow();
    if (only == "" || only == "sweep") test_sweep();
    if (!$value$plusargs("bursts=%d", bursts)) begin
      bursts = 400;
    end
    if (only == "" || only == "random") test_random(bursts);
    if (errors == 0) begin
      $display("PASS reassembly unit");
    end else begin
      $display("FAIL reassembly unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
