// Grant manager: DBA grant words into the four grant tables, one descriptor a burst
// to the lanes, and the frame parity.
//
// Accepted words enter a two-entry buffer, so that dba_ready can come from a
// register, and carry the frame and rate that held in their cycle of acceptance.
// The head word is written at row 128 x parity + index of its lane and frame, and
// the last word of a burst loads the lane's descriptor, marked dropped if any word
// of the burst was not stored. The head waits while its lane's last table write is
// pending, its last descriptor is still offered, or a burst of an earlier frame still
// to be parsed reads the table half that it would write.
module grant_manager (
  input  logic             clock,
  input  logic             rst_n,
  input  logic [63:0]      dba_data,
  input  logic             dba_valid,
  input  logic             dba_sof,
  input  logic [3:0]       cfg_enable,
  input  logic [3:0]       cfg_rate,
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       desc_ready,
  input  logic             sweep_done,
  input  logic [3:0]       gt_read,
  input  logic [3:0][7:0]  gt_row,
  input  logic [3:0]       start_taken,
  input  logic [3:0]       start_taken_half,
  input  logic [3:0]       marker_gone,
  input  logic [3:0]       marker_gone_half,
  input  logic [3:0]       reset_gone,
  input  logic [3:0]       parse_busy,
  input  logic [3:0]       parse_half,
  output logic             dba_ready,
  output logic             frame_sof,
  output logic [3:0][63:0] desc_data,
  output logic [3:0]       desc_valid,
  output logic [3:0][63:0] gt_data,
  output logic [3:0]       ev_grants_dropped
);

  import deframer_pkg::*;

  localparam logic [10:0] SOF_HOLD = 11'd1024;

  // Frame parity and frame start marks
  logic accept;
  logic parity;
  logic frame_started;

  assign accept = dba_valid && dba_ready;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      parity <= 1'b0;
      frame_started <= 1'b0;
      frame_sof <= 1'b0;
    end else begin
      frame_sof <= dba_sof;
      if (dba_sof) begin
        parity <= !parity;
      end
      if (dba_sof) begin
        frame_started <= 1'b1;
      end else if (accept) begin
        frame_started <= 1'b0;
      end
    end
  end

  // Input buffer, head and skid
  logic        head_valid;
  logic [63:0] head_word;
  logic        head_frame;
  logic        head_new_frame;
  logic        head_rate;
  logic        skid_valid;
  logic [63:0] skid_word;
  logic        skid_frame;
  logic        skid_new_frame;
  logic        skid_rate;
  logic        head_free;
  logic        skid_valid_next;
  logic        pop;

  assign head_free = !head_valid || pop;
  assign skid_valid_next = !head_free && (skid_valid || accept);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // A word accepted with dba_sof belongs to the frame that this pulse starts.
  always_ff @(posedge clock) begin
    if (head_free && skid_valid) begin
      head_word <= skid_word;
      head_frame <= skid_frame;
      head_new_frame <= skid_new_frame;
      head_rate <= skid_rate;
    end else if (head_free) begin
      head_word <= dba_data;
      head_frame <= !parity;
      head_new_frame <= frame_started;
      head_rate <= cfg_rate[dba_data[GRANT_LANE_LSB +: 2]];
    end
    if (!head_free && accept) begin
      skid_word <= dba_data;
      skid_frame <= !parity;
      skid_new_frame <= frame_started;
      skid_rate <= cfg_rate[dba_data[GRANT_LANE_LSB +: 2]];
    end
  end

  // Head word fields
  logic [1:0]  head_lane;
  logic        head_first;
  logic        head_last;
  logic [13:0] head_alloc;
  logic [15:0] head_start;
  logic [15:0] head_words;
  logic [9:0]  head_onu;
  logic        head_dbru;

  assign head_lane = head_word[GRANT_LANE_LSB +: 2];
  assign head_first = head_word[GRANT_FIRST];
  assign head_last = head_word[GRANT_LAST];
  assign head_alloc = head_word[GRANT_ALLOC_LSB +: 14];
  assign head_start = head_word[GRANT_START_LSB +: 16];
  assign head_words = head_word[GRANT_WORDS_LSB +: 16];
  assign head_onu = head_word[GRANT_ONU_LSB +: 10];
  assign head_dbru = head_word[GRANT_DBRU];

  // Lane state of the burst in progress
  logic [3:0][7:0]  alloc_index;
  logic [3:0]       burst_open;
  logic [3:0]       burst_damaged;
  logic [3:0][7:0]  burst_row;
  logic [3:0][15:0] burst_sum;
  logic [3:0][15:0] burst_start;
  logic [3:0][9:0]  burst_onu;
  logic [3:0]       burst_rate;
  logic [3:0]       burst_frame;

  // Table write waiting for a free SRAM cycle
  logic [3:0]       write_pending;
  logic [3:0][7:0]  write_address;
  logic [3:0][41:0] write_row;

  // Verdict on the head word
  logic [7:0]  head_index;
  logic        head_open;
  logic        head_usable;
  logic        head_store;
  logic        head_ends_burst;
  logic [7:0]  head_row;
  logic [7:0]  first_row;
  logic [15:0] fs_words;
  logic [15:0] first_start;
  logic [9:0]  first_onu;
  logic        first_rate;
  logic        first_frame;
  logic [41:0] table_row;
  logic [63:0] descriptor;
  logic        lane_hold;

  assign head_index = head_new_frame ? 8'd0 : alloc_index[head_lane];
  assign head_open = !head_new_frame && burst_open[head_lane] && !burst_damaged[head_lane];
  assign head_usable = cfg_enable[head_lane] && lane_ready[head_lane];
  assign head_store = head_usable && !head_index[7] && (head_first || head_open);
  assign head_row = {head_frame, head_index[6:0]};
  assign head_ends_burst = head_last && (head_first || burst_open[head_lane]);

  assign first_row = head_first ? head_row : burst_row[head_lane];
  assign fs_words = (head_first ? 16'd2 : burst_sum[head_lane]) + head_words;
  assign first_start = head_first ? head_start : burst_start[head_lane];
  assign first_onu = head_first ? head_onu : burst_onu[head_lane];
  assign first_rate = head_first ? head_rate : burst_rate[head_lane];
  assign first_frame = head_first ? head_frame : burst_frame[head_lane];

  always_comb begin
    table_row = '0;
    table_row[ROW_ALLOC_LSB +: 14] = head_alloc;
    table_row[ROW_WORDS_LSB +: 16] = head_words;
    table_row[ROW_DBRU] = head_dbru;
    table_row[ROW_LAST] = head_last;
    table_row[ROW_ONU_LSB +: 10] = first_onu;
  end

  always_comb begin
    descriptor = '0;
    descriptor[DESC_START_LSB +: 16] = first_start;
    descriptor[DESC_FS_WORDS_LSB +: 16] = fs_words;
    descriptor[DESC_ONU_LSB +: 10] = first_onu;
    descriptor[DESC_ROW_LSB +: 8] = first_row;
    descriptor[DESC_RATE] = first_rate;
    descriptor[DESC_FRAME] = first_frame;
    descriptor[DESC_DROPPED] = !head_store;
  end

  // Parse guard. We count every burst from the moment its descriptor is issued until the parser
  // has finished with it: its start marker taken (the parser then reports the burst it is in
  // with its half), its lost marker taken, or its marker dropped at the full stream queue. The
  // grants of frame g are written into half parity(g) during frame g-1, so only bursts issued
  // before the word stream reached that frame may hold them. A frame change in the word stream
  // therefore moves the lane's current bursts to the earlier ones, and only the earlier ones
  // hold writes. Markers reach the parser in issue order, so each one that finishes is the
  // oldest counted in its half.
  //
  // A lane reset flushes the bursts still between the grant manager and the codeword buffer's
  // queues, while later ones survive and reach the parser ahead of the reset's loss item. We
  // mark every burst counted during the reset as stale, and when that loss item reaches the
  // parser the stale bursts still counted were flushed and leave the count.
  //
  // Seven bits hold every burst that a lane can have in flight at the largest GRANT_DEPTH.
  logic                 frame_change;
  logic [3:0]           issue;
  logic [3:0][1:0][6:0] earlier_bursts;
  logic [3:0][1:0][6:0] current_bursts;
  logic [3:0][1:0][6:0] stale_bursts;
  logic [3:0][1:0][6:0] earlier_next;
  logic [3:0][1:0][6:0] current_next;
  logic [3:0][1:0][6:0] stale_next;
  logic [3:0][1:0][6:0] finished;
  logic [3:0]           parsing_earlier;
  logic [3:0][1:0]      held_by_earlier;
  logic [3:0][1:0]      held_by_any;
  logic                 guarded;

  // The counts take each issue and frame change a cycle late, which keeps the head word's pop
  // off their adders. The guard below covers that cycle.
  logic [3:0] issue_half;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      frame_change <= 1'b0;
      issue <= '0;
    end else begin
      frame_change <= pop && head_new_frame;
      for (int n = 0; n < 4; n++) begin
        issue[n] <= pop && (head_lane == 2'(n)) && head_ends_burst && lane_ready[n];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int n = 0; n < 4; n++) begin
      issue_half[n] <= first_frame;
    end
  end

  // At most one marker of a lane reaches the parser or is dropped in a cycle, and the sum
  // keeps the count exact even if both reports meet.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int h = 0; h < 2; h++) begin
        finished[n][h] = 7'(start_taken[n] && (start_taken_half[n] == 1'(h))) +
                         7'(marker_gone[n] && (marker_gone_half[n] == 1'(h)));
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int h = 0; h < 2; h++) begin
        earlier_next[n][h] = earlier_bursts[n][h];
        current_next[n][h] = current_bursts[n][h];
        stale_next[n][h] = stale_bursts[n][h];

        if (frame_change) begin
          earlier_next[n][h] = earlier_next[n][h] + current_next[n][h];
          current_next[n][h] = 7'd0;
        end

        // Finished bursts, oldest first
        if (earlier_next[n][h] >= finished[n][h]) begin
          earlier_next[n][h] = earlier_next[n][h] - finished[n][h];
        end else begin
          current_next[n][h] = (current_next[n][h] >= finished[n][h] - earlier_next[n][h]) ?
                               current_next[n][h] - (finished[n][h] - earlier_next[n][h]) : 7'd0;
          earlier_next[n][h] = 7'd0;
        end
        stale_next[n][h] = (stale_next[n][h] >= finished[n][h]) ? stale_next[n][h] - finished[n][h] : 7'd0;

        // Stale bursts that never reached the parser
        if (reset_gone[n]) begin
          if (earlier_next[n][h] >= stale_next[n][h]) begin
            earlier_next[n][h] = earlier_next[n][h] - stale_next[n][h];
          end else begin
            current_next[n][h] = (current_next[n][h] >= stale_next[n][h] - earlier_next[n][h]) ?
                                 current_next[n][h] - (stale_next[n][h] - earlier_next[n][h]) : 7'd0;
            earlier_next[n][h] = 7'd0;
          end
          stale_next[n][h] = 7'd0;
        end

        if (issue[n] && (issue_half[n] == 1'(h))) begin
          current_next[n][h] = current_next[n][h] + 7'd1;
        end

        if (!lane_ready[n]) begin
          stale_next[n][h] = earlier_next[n][h] + current_next[n][h];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      earlier_bursts <= '0;
      current_bursts <= '0;
      stale_bursts <= '0;
      parsing_earlier <= '0;
    end else begin
      earlier_bursts <= earlier_next;
      current_bursts <= current_next;
      stale_bursts <= stale_next;
      for (int n = 0; n < 4; n++) begin
        if (frame_change) begin
          parsing_earlier[n] <= 1'b1;
        end else if (start_taken[n]) begin
          parsing_earlier[n] <= (earlier_bursts[n][start_taken_half[n]] != 7'd0);
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int h = 0; h < 2; h++) begin
        held_by_earlier[n][h] = (earlier_bursts[n][h] != 7'd0) ||
                                (parse_busy[n] && (parse_half[n] == 1'(h)) && parsing_earlier[n]);
        held_by_any[n][h] = held_by_earlier[n][h] || (current_bursts[n][h] != 7'd0) ||
                            (parse_busy[n] && (parse_half[n] == 1'(h)));
      end
    end
  end

  // The first word of a new frame in the word stream is held by every burst counted in its half,
  // since all of them belong to earlier frames once it is taken, and so is any word in the cycle
  // in which the counts take a frame change. The first word also counts a burst that its lane
  // issued in the cycle before, which the counts have not taken yet.
  assign guarded = (head_new_frame || frame_change) ?
                   (held_by_any[head_lane][head_frame] ||
                    (head_new_frame && issue[head_lane] && (issue_half[head_lane] == head_frame))) :
                   held_by_earlier[head_lane][head_frame];

  // The hold looks at every last word, stored or not, at any pending write and at any
  // descriptor not yet taken, so that it comes from registers alone and not from the parsers'
  // reads or the partitions' ready. A lane then takes a word every other cycle at most.
  assign lane_hold = write_pending[head_lane] || (head_last && desc_valid[head_lane]) ||
                     (head_store && guarded);
  assign pop = head_valid && !lane_hold;

  // Lane updates. A burst stays open until its last word, stored or not, so that the last
  // word can send its descriptor. Words of a burst still open at a frame change are dropped.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      alloc_index <= '0;
      burst_open <= '0;
      burst_damaged <= '0;
      ev_grants_dropped <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        ev_grants_dropped[n] <= pop && (head_lane == 2'(n)) && !head_store;
        if (pop && (head_lane == 2'(n))) begin
          alloc_index[n] <= head_index + 8'(head_store);
          burst_open[n] <= (head_first || burst_open[n]) && !head_last;
          burst_damaged[n] <= !head_store || (!head_first && burst_damaged[n]);
        end else if (pop && head_new_frame) begin
          alloc_index[n] <= 8'd0;
          burst_damaged[n] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int n = 0; n < 4; n++) begin
      if (pop && (head_lane == 2'(n))) begin
        burst_sum[n] <= fs_words;
      end
      if (pop && (head_lane == 2'(n)) && head_first) begin
        burst_row[n] <= head_row;
        burst_start[n] <= head_start;
        burst_onu[n] <= head_onu;
        burst_rate[n] <= head_rate;
        burst_frame[n] <= head_frame;
      end
    end
  end

  // Descriptors. A lane in reset gets none, because its reset records the loss.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      desc_valid <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (!lane_ready[n]) begin
          desc_valid[n] <= 1'b0;
        end else if (pop && (head_lane == 2'(n)) && head_ends_burst) begin
          desc_valid[n] <= 1'b1;
        end else if (desc_ready[n]) begin
          desc_valid[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int n = 0; n < 4; n++) begin
      if (pop && (head_lane == 2'(n)) && head_ends_burst) begin
        desc_data[n] <= descriptor;
      end
    end
  end

  // Grant tables: a parser read takes the SRAM in its request cycle, and a pending write
  // waits for it. The row is registered behind the SRAM, because the parser can stand far
  // from its lane's table, and so still arrives two cycles after the request.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (pop && (head_lane == 2'(n)) && head_store) begin
          write_pending[n] <= 1'b1;
        end else if (!gt_read[n]) begin
          write_pending[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int n = 0; n < 4; n++) begin
      if (pop && (head_lane == 2'(n)) && head_store) begin
        write_address[n] <= head_row;
        write_row[n] <= table_row;
      end
    end
  end

  logic [3:0]       table_enable;
  logic [3:0][7:0]  table_address;
  logic [3:0][63:0] table_data;
  logic [3:0][63:0] table_read;
  logic [3:0][41:0] row_read;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      table_enable[n] = gt_read[n] || write_pending[n];
      table_address[n] = gt_read[n] ? gt_row[n] : write_address[n];
      table_data[n] = {22'd0, write_row[n]};
    end
  end

  always_ff @(posedge clock) begin
    for (int n = 0; n < 4; n++) begin
      row_read[n] <= table_read[n][41:0];
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      gt_data[n] = {22'd0, row_read[n]};
    end
  end

  sram_256x64 u_grant_table0 (
    .clock        (clock),
    .enable       (table_enable[0]),
    .write_enable (!gt_read[0]),
    .address      (table_address[0]),
    .write_data   (table_data[0]),
    .read_data    (table_read[0])
  );

  sram_256x64 u_grant_table1 (
    .clock        (clock),
    .enable       (table_enable[1]),
    .write_enable (!gt_read[1]),
    .address      (table_address[1]),
    .write_data   (table_data[1]),
    .read_data    (table_read[1])
  );

  sram_256x64 u_grant_table2 (
    .clock        (clock),
    .enable       (table_enable[2]),
    .write_enable (!gt_read[2]),
    .address      (table_address[2]),
    .write_data   (table_data[2]),
    .read_data    (table_read[2])
  );

  sram_256x64 u_grant_table3 (
    .clock        (clock),
    .enable       (table_enable[3]),
    .write_enable (!gt_read[3]),
    .address      (table_address[3]),
    .write_data   (table_data[3]),
    .read_data    (table_read[3])
  );

  // DBA ready
  logic [10:0] sof_hold;
  logic        descriptor_waiting;
  logic        ready_next;

  assign descriptor_waiting = |(desc_valid & ~desc_ready);
  assign ready_next = sweep_done && !dba_sof && (sof_hold[10:1] == 10'd0) && !skid_valid_next && !descriptor_waiting;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      sof_hold <= 11'd0;
      dba_ready <= 1'b0;
    end else begin
      if (dba_sof) begin
        sof_hold <= SOF_HOLD;
      end else if (sof_hold != 11'd0) begin
        sof_hold <= sof_hold - 11'd1;
      end
      dba_ready <= ready_next;
    end
  end

endmodule
