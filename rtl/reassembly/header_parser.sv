// XGTC burst and XGEM frame parser of one lane.
// We follow each burst from its start item. The burst stage checks the FS header, takes the
// lane's grant-table rows in turn and marks each word with its place in its allocation, two
// words a cycle and at most one new allocation a cycle. The frame stage then splits every
// allocation into XGEM frames by their headers and hands the payload words of served Port-IDs
// to the reassembly lane, with the fragment's start, end or cut.
module header_parser
  import deframer_pkg::*;
  import reassembly_pkg::*;
(
  input  logic          clock,
  input  logic          rst_n,
  input  logic          present_valid,
  input  lane_entry_t   present,
  output logic          consume,
  input  logic          lane_ready,
  input  logic [63:0]   gt_data,
  output logic          gt_read,
  output logic [7:0]    gt_row,
  input  logic          hold,
  output payload_step_t payload,
  output logic          ev_hec_error,
  output logic          ev_bip_error,
  output logic          ev_portid_dropped,
  output logic [15:0]   loss_count,
  output logic          parse_busy,
  output logic          parse_half,
  output logic          start_taken,
  output logic          start_taken_half
);

  // Grant rows
  logic        row_valid;
  logic [15:0] row_words;
  logic        row_dbru;
  logic        row_last;
  logic        row_pop;
  logic        prefetch_start;
  logic        prefetch_stop;

  grant_prefetch u_prefetch (
    .clock     (clock),
    .rst_n     (rst_n),
    .start     (prefetch_start),
    .start_row (present.data[MARK_ROW_LSB +: 8]),
    .stop      (prefetch_stop),
    .pop       (row_pop),
    .gt_data   (gt_data),
    .gt_read   (gt_read),
    .gt_row    (gt_row),
    .row_valid (row_valid),
    .row_words (row_words),
    .row_dbru  (row_dbru),
    .row_last  (row_last)
  );

  // Burst stage state. The codeword number starts at 15, so the lane's first codeword is
  // number 0 like its first flag.
  logic        burst;
  logic        expect_header;
  logic        split;
  logic [15:0] words_left;
  logic        rows_done;
  logic [31:0] bip;
  logic [3:0]  codeword;
  logic        fs_fail;
  logic        fs_hec_fail;
  parse_step_t step;

  logic        burst_next;
  logic        expect_next;
  logic        split_next;
  logic [15:0] words_left_next;
  logic        rows_done_next;
  logic [31:0] bip_next;
  logic [3:0]  codeword_next;
  logic        fs_fail_next;
  logic        fs_hec_fail_next;
  parse_step_t step_next;
  logic [1:0]  losses;
  logic        fs_hec_event;
  logic        bip_event;

  // A lost marker waits one step behind a failed FS header's loss. A step's losses share one
  // reach, and the two reach different ONUs, so together they would end SDUs of every ONU.
  logic        marker_waits;

  assign marker_waits = fs_fail && present_valid && (present.kind == KIND_LOST);

  // Allocation candidates, computed ahead of the slot choice. A frame whose header starts with
  // n words left in its allocation fits when PLI <= 4 (n - 2), and its room is n - 2 words.
  logic [15:0] left_minus_one;
  logic [15:0] left_minus_two;
  logic [15:0] row_minus_one;
  logic [15:0] row_minus_two;
  logic [16:0] left_room;
  logic [16:0] left_room_next;
  logic [16:0] row_room;
  logic [16:0] row_room_next;
  logic        left_zero;
  logic        left_one;
  logic        left_two;
  logic        row_zero;
  logic        row_one;
  logic        row_two;

  assign left_minus_one = words_left - 16'd1;
  assign left_room = {1'b0, words_left} - 17'd2;
  assign left_minus_two = left_room[15:0];
  assign left_room_next = {1'b0, words_left} - 17'd3;
  assign row_minus_one = row_words - 16'd1;
  assign row_room = {1'b0, row_words} - 17'd2;
  assign row_minus_two = row_room[15:0];
  assign row_room_next = {1'b0, row_words} - 17'd3;
  assign left_zero = (words_left == 16'd0);
  assign left_one = (words_left == 16'd1);
  assign left_two = (words_left == 16'd2);
  assign row_zero = (row_words == 16'd0);
  assign row_one = (row_words == 16'd1);
  assign row_two = (row_words == 16'd2);

  // Slot choice: the earlier slot may be the second word of the entry
  logic        final_entry;
  logic        header_word;
  logic        slot_a_exists;
  logic        slot_a_late;
  logic        slot_b_exists;
  logic        a_taken;
  logic        a_xgem;
  logic        a_begin;
  logic        a_pop;
  logic        a_from_row;
  logic        a_rows_done;
  logic        a_left_zero;
  logic [15:0] a_left;
  logic        b_taken;
  logic        b_xgem;
  logic        b_begin;
  logic        b_pop;
  logic        b_rows_done;
  logic [15:0] b_left;
  logic [1:0]  b_source;
  logic        progress;
  logic        complete;
  logic [3:0]  entry_codeword;
  logic [31:0] bip_early;

  localparam logic [1:0] SOURCE_LEFT_NEXT = 2'd0;
  localparam logic [1:0] SOURCE_ROW_NEXT = 2'd1;
  localparam logic [1:0] SOURCE_ROW = 2'd2;

  always_comb begin
    final_entry = present.last && present.burst_last;
    header_word = !split && expect_header;
    if (split) begin
      slot_a_exists = 1'b1;
      slot_a_late = 1'b1;
      slot_b_exists = 1'b0;
    end else if (expect_header) begin
      slot_a_exists = !final_entry;
      slot_a_late = 1'b1;
      slot_b_exists = 1'b0;
    end else begin
      slot_a_exists = 1'b1;
      slot_a_late = 1'b0;
      slot_b_exists = !final_entry;
    end

    // Earlier slot
    a_taken = 1'b0;
    a_xgem = 1'b0;
    a_begin = 1'b0;
    a_pop = 1'b0;
    a_from_row = 1'b0;
    a_rows_done = rows_done;
    a_left_zero = 1'b1;
    a_left = 16'd0;
    if (slot_a_exists) begin
      if (!left_zero) begin
        a_taken = 1'b1;
        a_xgem = 1'b1;
        a_left_zero = left_one;
        a_left = left_minus_one;
      end else if (rows_done) begin
        a_taken = 1'b1;
      end else if (row_valid) begin
        a_taken = 1'b1;
        a_pop = 1'b1;
        if (row_zero) begin
          a_rows_done = 1'b1;
        end else begin
          a_begin = 1'b1;
          a_from_row = 1'b1;
          a_rows_done = row_last;
          a_xgem = !row_dbru;
          a_left_zero = row_one;
          a_left = row_minus_one;
        end
      end
    end

    // Later slot
    b_taken = 1'b0;
    b_xgem = 1'b0;
    b_begin = 1'b0;
    b_pop = 1'b0;
    b_rows_done = a_rows_done;
    b_left = 16'd0;
    b_source = a_from_row ? SOURCE_ROW_NEXT : SOURCE_LEFT_NEXT;
    if (slot_b_exists && a_taken) begin
      if (!a_left_zero) begin
        b_taken = 1'b1;
        b_xgem = 1'b1;
        b_left = a_from_row ? row_minus_two : left_minus_two;
      end else if (a_rows_done) begin
        b_taken = 1'b1;
      end else if (!a_pop && row_valid) begin
        b_taken = 1'b1;
        b_pop = 1'b1;
        b_source = SOURCE_ROW;
        if (row_zero) begin
          b_rows_done = 1'b1;
        end else begin
          b_begin = 1'b1;
          b_rows_done = row_last;
          b_xgem = !row_dbru;
          b_left = row_minus_one;
        end
      end
    end

    progress = header_word || a_taken || !slot_a_exists;
    complete = (!slot_a_exists || a_taken) && (!slot_b_exists || b_taken);
    entry_codeword = codeword + 4'(!split && present.first);
    bip_early = bip ^ present.data[63:32];
  end

  always_comb begin
    consume = 1'b0;
    row_pop = 1'b0;
    prefetch_start = 1'b0;
    prefetch_stop = 1'b0;
    burst_next = burst;
    expect_next = expect_header;
    split_next = split;
    words_left_next = words_left;
    rows_done_next = rows_done;
    bip_next = bip;
    codeword_next = codeword;
    fs_fail_next = fs_fail;
    fs_hec_fail_next = fs_hec_fail;
    losses = 2'd0;
    fs_hec_event = 1'b0;
    bip_event = 1'b0;

    step_next = '0;
    step_next.data = present.data;
    step_next.hec_aligned = present.hec_aligned;
    step_next.hec_straddle = present.hec_straddle;
    step_next.codeword = codeword;
    step_next.marker_onu = present.data[MARK_ONU_LSB +: 10];

    if (!hold) begin
      // A failed FS header or a lane reset ends the burst ahead of the next item
      if (fs_fail) begin
        losses = losses + 2'd1;
        fs_hec_event = fs_hec_fail;
        fs_fail_next = 1'b0;
      end
      if (burst && (fs_fail || !lane_ready)) begin
        step_next.stop = 1'b1;
        burst_next = 1'b0;
        prefetch_stop = 1'b1;
      end

      // Items were dropped ahead of this one, of any burst
      if (present_valid && !marker_waits && present.cut) begin
        losses = losses + 2'd1;
        step_next.loss_all = 1'b1;
        if (burst_next) begin
          step_next.stop = 1'b1;
          burst_next = 1'b0;
          prefetch_stop = 1'b1;
        end
      end

      if (present_valid && !marker_waits) begin
        case (present.kind)
          KIND_START: begin
            consume = 1'b1;
            if (lane_ready) begin
              step_next.start = 1'b1;
              step_next.marker_start = 1'b1;
              burst_next = 1'b1;
              expect_next = 1'b1;
              split_next = 1'b0;
              words_left_next = 16'd0;
              rows_done_next = 1'b0;
              bip_next = 32'h0000_0000;
              prefetch_start = 1'b1;
            end else if (burst_next) begin
              step_next.stop = 1'b1;
              burst_next = 1'b0;
              prefetch_stop = 1'b1;
            end
          end

          KIND_LOST, KIND_DROPPED: begin
            consume = 1'b1;
            losses = losses + 2'd1;

            // A lost marker names its ONU, and a loss item without a marker reaches the whole lane
            if (present.kind == KIND_LOST) begin
              step_next.loss_marker = 1'b1;
              step_next.loss_all = step_next.loss_all || present.data[ITEM_UNMARKED];
            end
            if (burst_next) begin
              step_next.stop = 1'b1;
              burst_next = 1'b0;
              prefetch_stop = 1'b1;
            end
          end

          default: begin
            if (!burst_next) begin
              consume = 1'b1;
              split_next = 1'b0;
              codeword_next = entry_codeword;
            end else begin
              consume = complete;
              row_pop = a_pop || b_pop;
              step_next.codeword = entry_codeword;

              // Word marks
              step_next.word_valid[0] = a_taken && !slot_a_late && a_xgem;
              step_next.word_begin[0] = a_taken && !slot_a_late && a_begin;
              step_next.word_tail[0] = a_from_row ? row_one : left_one;
              step_next.room_early = a_from_row ? row_room : left_room;
              if (slot_a_late) begin
                step_next.word_valid[1] = a_taken && a_xgem;
                step_next.word_begin[1] = a_taken && a_begin;
                step_next.word_tail[1] = a_from_row ? row_one : left_one;
                step_next.room_late = a_from_row ? row_room : left_room;
              end else begin
                step_next.word_valid[1] = b_taken && b_xgem;
                step_next.word_begin[1] = b_taken && b_begin;
                case (b_source)
                  SOURCE_ROW_NEXT: begin
                    step_next.word_tail[1] = row_two;
                    step_next.room_late = row_room_next;
                  end
                  SOURCE_ROW: begin
                    step_next.word_tail[1] = row_one;
                    step_next.room_late = row_room;
                  end
                  default: begin
                    step_next.word_tail[1] = left_two;
                    step_next.room_late = left_room_next;
                  end
                endcase
              end

              if (b_taken) begin
                words_left_next = b_left;
                rows_done_next = b_rows_done;
              end else if (a_taken) begin
                words_left_next = a_left;
                rows_done_next = a_rows_done;
              end

              if (progress) begin
                split_next = !complete;
              end

              // First touch of the entry
              if (progress && !split) begin
                codeword_next = entry_codeword;
                bip_next = bip_early ^ present.data[31:0];
                if (header_word) begin
                  expect_next = 1'b0;
                  fs_fail_next = !(present.fs_hec_pass && present.fs_onu_match);
                  fs_hec_fail_next = !present.fs_hec_pass;
                end
              end

              // Trailer
              if (complete && final_entry) begin
                bip_event = (bip_early != present.data[31:0]) &&
                            !(header_word && !(present.fs_hec_pass && present.fs_onu_match));
                step_next.stop = 1'b1;
                burst_next = 1'b0;
                prefetch_stop = 1'b1;
              end
            end
          end
        endcase

      end
    end
    step_next.losses = losses;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      burst <= 1'b0;
      expect_header <= 1'b0;
      split <= 1'b0;
      words_left <= 16'd0;
      rows_done <= 1'b0;
      codeword <= 4'hF;
      fs_fail <= 1'b0;
      fs_hec_fail <= 1'b0;
      step <= '0;
      ev_bip_error <= 1'b0;
    end else begin
      ev_bip_error <= bip_event;
      if (!hold) begin
        burst <= burst_next;
        expect_header <= expect_next;
        split <= split_next;
        words_left <= words_left_next;
        rows_done <= rows_done_next;
        codeword <= codeword_next;
        fs_fail <= fs_fail_next;
        fs_hec_fail <= fs_hec_fail_next;
        step <= step_next;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!hold) begin
      bip <= bip_next;
    end
  end

  // Frame stage state. The lane's loss count also advances at every XGEM header that fails,
  // because the frames dropped behind such a header may hold fragments of any open SDU of the
  // burst's ONU. That failure is added to the count a cycle late, to keep it off the counter's
  // carry path.
  frame_mode_t mode;
  logic [11:0] pay_left;
  logic [9:0]  head_port;
  logic        head_foreign;
  logic        head_idle;
  logic        head_empty;
  logic [11:0] head_words;
  logic [1:0]  head_last_bytes;
  logic        head_fits;
  logic [3:0]  head_codeword;
  logic        loss_late;
  logic [3:0]  loss_low;
  logic [3:0]  loss_low_previous;
  logic [11:0] loss_high;
  logic        loss_carry;
  logic [4:0]  loss_low_sum;

  assign loss_low_sum = {1'b0, loss_low} + 5'(step.losses) + 5'(loss_late);

  // ONU of the burst in progress. A step's losses reach the ONU of its lost marker, or else
  // this burst's ONU, or the whole lane; a failed XGEM header reaches this burst's ONU.
  logic [9:0] burst_onu;
  logic [9:0] burst_onu_next;
  logic [9:0] step_onu;
  logic       step_loss;

  assign burst_onu_next = step.marker_start ? step.marker_onu : burst_onu;
  assign step_onu = step.loss_marker ? step.marker_onu : burst_onu;
  assign step_loss = (step.losses != 2'd0);

  // The register file reads the count a cycle late, as the high part takes the low part's
  // carry from a register. The low part stays exact.
  assign loss_count = {loss_high, loss_low_previous};

  frame_mode_t   mode_next;
  logic [11:0]   pay_next;
  logic [9:0]    head_port_next;
  logic          head_foreign_next;
  logic          head_idle_next;
  logic          head_empty_next;
  logic [11:0]   head_words_next;
  logic [1:0]    head_last_bytes_next;
  logic          head_fits_next;
  logic [3:0]    head_codeword_next;
  payload_step_t payload_next;
  logic          xgem_fail;
  logic          foreign_drop;

  always_comb begin
    logic [31:0] word;
    logic [16:0] room;
    logic        header_pass;
    logic        count_two;

    mode_next = mode;
    pay_next = pay_left;
    head_port_next = head_port;
    head_foreign_next = head_foreign;
    head_idle_next = head_idle;
    head_empty_next = head_empty;
    head_words_next = head_words;
    head_last_bytes_next = head_last_bytes;
    head_fits_next = head_fits;
    head_codeword_next = head_codeword;
    xgem_fail = 1'b0;
    foreign_drop = 1'b0;
    count_two = 1'b0;
    header_pass = 1'b0;
    payload_next = '0;
    payload_next.codeword = step.codeword;

    payload_next.onu = burst_onu;

    if (step.start) begin
      payload_next.cut = (mode_next == MODE_PAYLOAD);
      mode_next = MODE_SKIP;
    end

    for (int index = 0; index < 2; index++) begin
      word = (index == 0) ? step.data[63:32] : step.data[31:0];
      room = (index == 0) ? step.room_early : step.room_late;
      if (step.word_begin[index]) begin
        mode_next = MODE_HEADER;
      end
      if (step.word_valid[index]) begin
        case (mode_next)
          MODE_HEADER: begin
            if (step.word_tail[index]) begin
              mode_next = MODE_SKIP;
            end else begin
              head_port_next = word[9:0];
              head_foreign_next = (word[15:10] != 6'd0);
              head_idle_next = (word[15:0] == 16'hFFFF);
              head_empty_next = (word[31:18] == 14'd0);
              head_words_next = word[31:20] + 12'(word[19:18] != 2'd0);
              head_last_bytes_next = word[19:18];
              head_fits_next = ($signed({5'b00000, word[31:18]}) <= $signed({room, 2'b00}));
              head_codeword_next = step.codeword;
              mode_next = MODE_HEADER_LOW;
            end
          end

          MODE_HEADER_LOW: begin
            header_pass = (index == 1) ? step.hec_aligned : step.hec_straddle;
            pay_next = head_words_next;
            if (!(header_pass && head_fits_next)) begin
              xgem_fail = 1'b1;
              mode_next = MODE_SKIP;
            end else if (head_idle_next || head_foreign_next || head_empty_next) begin
              foreign_drop = head_foreign_next && !head_idle_next && !head_empty_next;
              mode_next = head_empty_next ? MODE_HEADER : MODE_DROP;
            end else begin
              payload_next.start = 1'b1;
              payload_next.port_id = head_port_next;
              payload_next.lf = word[13];
              payload_next.start_codeword = head_codeword_next;
              mode_next = MODE_PAYLOAD;
            end
          end

          MODE_PAYLOAD: begin
            if (count_two) begin
              payload_next.words[31:0] = word;
            end else begin
              payload_next.words[63:32] = word;
            end
            payload_next.count = payload_next.count + 2'd1;
            count_two = 1'b1;
            if (pay_next == 12'd1) begin
              payload_next.finish = 1'b1;
              payload_next.last_bytes = head_last_bytes_next;
              mode_next = MODE_HEADER;
            end
            pay_next = pay_next - 12'd1;
          end

          MODE_DROP: begin
            if (pay_next == 12'd1) begin
              mode_next = MODE_HEADER;
            end
            pay_next = pay_next - 12'd1;
          end

          default: begin
          end
        endcase
      end
    end

    if (step.stop) begin
      payload_next.cut = payload_next.cut || (mode_next == MODE_PAYLOAD);
      mode_next = MODE_SKIP;
    end

    // A step with losses of its own parses no words, and a failed XGEM header ends its step's
    // words, so the step's loss comes after everything that the step hands on
    payload_next.loss = step_loss || xgem_fail;
    payload_next.loss_all = step_loss && step.loss_all;
    payload_next.loss_onu = step_loss ? step_onu : burst_onu;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      loss_carry <= 1'b0;
      loss_high <= 12'd0;
      loss_low_previous <= 4'd0;
    end else begin
      loss_carry <= !hold && loss_low_sum[4];
      loss_high <= loss_high + 12'(loss_carry);
      loss_low_previous <= loss_low;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      burst_onu <= 10'd0;
    end else if (!hold) begin
      burst_onu <= burst_onu_next;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      mode <= MODE_SKIP;
      pay_left <= 12'd0;
      loss_late <= 1'b0;
      loss_low <= 4'd0;
      payload <= '0;
      ev_hec_error <= 1'b0;
      ev_portid_dropped <= 1'b0;
    end else if (!hold) begin
      mode <= mode_next;
      pay_left <= pay_next;
      loss_late <= xgem_fail;
      loss_low <= loss_low_sum[3:0];
      payload <= payload_next;
      ev_hec_error <= fs_hec_event || xgem_fail;
      ev_portid_dropped <= foreign_drop;
    end else begin
      ev_hec_error <= 1'b0;
      ev_portid_dropped <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!hold) begin
      head_port <= head_port_next;
      head_foreign <= head_foreign_next;
      head_idle <= head_idle_next;
      head_empty <= head_empty_next;
      head_words <= head_words_next;
      head_last_bytes <= head_last_bytes_next;
      head_fits <= head_fits_next;
      head_codeword <= head_codeword_next;
    end
  end

  // Table half in use, for the grant manager's guard
  assign parse_busy = burst;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      parse_half <= 1'b0;
      start_taken <= 1'b0;
      start_taken_half <= 1'b0;
    end else begin
      if (prefetch_start) begin
        parse_half <= present.data[MARK_ROW_LSB + 7];
      end
      start_taken <= consume && (present.kind == KIND_START);
      start_taken_half <= present.data[MARK_ROW_LSB + 7];
    end
  end

endmodule
