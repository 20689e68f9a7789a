// Opens and closes the burst windows of the descriptor at the head of the grant queue.
// We keep frame time in a word counter that the core timer's snapshots reload, switch the
// lane clock in the gap before a window of the other rate, and search for the delimiter
// once the counter reaches the window start. After a match we frame the burst into
// codewords word by word. phy_cdr_rst is then high for 8 cycles, and a switch may overlap it.
module burst_window
  import deframer_pkg::*;
#(
  parameter int WIDTH = DESC_DROPPED + 1
) (
  input  logic             clock,
  input  logic             rst_n,
  input  logic             ready,
  input  logic [WIDTH-1:0] head,
  input  logic             head_valid,
  output logic             head_pop,
  input  logic             snapshot_load,
  input  logic [15:0]      snapshot_word,
  input  logic             snapshot_parity,
  input  logic             snapshot_tag,
  output logic             snapshot_request,
  output logic             select_hi,
  input  logic             switch_done,
  input  logic [7:0]       search_words,
  input  logic             word_valid,
  output logic             search_word,
  output logic             search_last,
  input  logic             result_valid,
  input  logic             result_search,
  input  logic             result_last,
  input  logic             result_found,
  output logic             align_start,
  output logic             burst_word,
  output logic             word_first,
  output logic             word_last,
  output logic             word_burst_last,
  output logic [1:0]       word_slot,
  output logic             marker_valid,
  output logic [1:0]       marker_kind,
  output logic             marker_refused,
  input  logic             marker_ready,
  output logic             phy_cdr_rst
);

  // A snapshot reaches the counter two to three lane cycles after the core took it
  localparam logic [15:0] LATENCY_HI = 16'd3;
  localparam logic [15:0] LATENCY_LO = 16'd11;

  // A window at the other rate must start 32 HI words after the previous window's last bit.
  // We see that bit up to 1 HI word (4 in LO) late, at the end of its lane word, by a counter
  // that may run 2 HI words (3 in LO) ahead of frame time. So we refuse a window only when it
  // starts less than 29 (25 in LO) words after the end by our own count, and never one that
  // the DBA engine may send.
  localparam logic [16:0] SWITCH_LEAD_HI = 17'd29;
  localparam logic [16:0] SWITCH_LEAD_LO = 17'd25;

  // A window ends in the search pipeline two cycles after its last word was registered, so
  // the count since its end starts at three cycles
  localparam logic [5:0] END_LAG_HI = 6'd3;
  localparam logic [5:0] END_LAG_LO = 6'd12;
  localparam logic [5:0] LEAD_FREE = 6'd63;

  typedef enum logic [1:0] {
    IDLE,
    SWITCH,
    SEARCH,
    BURST
  } state_t;

  state_t      state;
  logic [15:0] counter;
  logic        parity;
  logic        time_valid;
  logic        request_due;
  logic        request_issue;
  logic        switch_complete;
  logic [15:0] head_start;
  logic [15:0] head_fs_words;
  logic        head_rate;
  logic        head_frame;
  logic        head_dropped;
  logic        frame_match;
  logic        frame_seen;
  logic        considered;
  logic        head_done;
  logic        stale;
  logic        dropped;
  logic        rate_change;
  logic [5:0]  since_end;
  logic [6:0]  since_next;
  logic [16:0] lead_words;
  logic [16:0] lead_needed;
  logic        lead_short;
  logic        refuse;
  logic        begin_switch;
  logic        open;
  logic        open_empty;
  logic [7:0]  search_left;
  logic        searching;
  logic        matched;
  logic        matched_empty;
  logic        missed;
  logic [15:0] data_left;
  logic [5:0]  codeword_data;
  logic [3:0]  parity_left;
  logic        in_parity;
  logic        first_due;
  logic        final_codeword;
  logic [1:0]  slot;
  logic [15:0] data_per_codeword;
  logic [3:0]  parity_per_codeword;
  logic [15:0] next_remaining;
  logic [5:0]  next_codeword_data;
  logic        next_final;
  logic        codeword_end;
  logic        burst_end;
  logic        window_end;
  logic [2:0]  cdr_count;
  logic        cdr_reset;

  assign phy_cdr_rst = cdr_reset;

  assign head_start = head[DESC_START_LSB +: 16];
  assign head_fs_words = head[DESC_FS_WORDS_LSB +: 16];
  assign head_rate = head[DESC_RATE];
  assign head_frame = head[DESC_FRAME];
  assign head_dropped = head[DESC_DROPPED];

  // Frame time
  assign switch_complete = (state == SWITCH) & switch_done;
  assign request_issue = ready & request_due;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      counter <= '0;
      parity <= 1'b0;
    end else if (snapshot_load) begin
      counter <= snapshot_word + (select_hi ? LATENCY_HI : LATENCY_LO);
      parity <= snapshot_parity;
    end else begin
      counter <= counter + (select_hi ? 16'd1 : 16'd4);
    end
  end

  // Only a snapshot tagged with our latest request makes the time valid again
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
      request_due <= 1'b1;
      snapshot_request <= 1'b0;
    end else begin
      if (request_issue) begin
        snapshot_request <= ~snapshot_request;
        request_due <= 1'b0;
      end else if (switch_complete) begin
        request_due <= 1'b1;
      end
      if (request_issue | switch_complete) begin
        time_valid <= 1'b0;
      end else if (snapshot_load & ~request_due & (snapshot_tag == snapshot_request)) begin
        time_valid <= 1'b1;
      end
    end
  end

  // Head descriptor decisions
  assign frame_match = parity == head_frame;
  assign considered = (state == IDLE) & head_valid & ~head_pop & time_valid & marker_ready;
  assign dropped = considered & head_dropped;
  assign stale = considered & ~head_dropped & frame_seen & ~frame_match;
  assign rate_change = head_rate != select_hi;

  // Lead of a switched window over the previous window's end. A window of the next frame
  // starts at least its start word after now, so we switch for it once that alone is enough,
  // and otherwise wait for its frame.
  assign lead_words = {1'b0, head_start} + {11'd0, since_end};
  assign lead_needed = (frame_match ? {1'b0, counter} : 17'd0)
                     + (select_hi ? SWITCH_LEAD_HI : SWITCH_LEAD_LO);
  assign lead_short = (since_end != LEAD_FREE) & (lead_words < lead_needed);
  assign refuse = considered & ~head_dropped & ~stale & rate_change & frame_match & lead_short;
  assign begin_switch = considered & ~head_dropped & ~stale & rate_change & ~lead_short;
  assign open = considered & ~head_dropped & ~stale & ~rate_change & frame_match & ~cdr_reset
              & (counter >= head_start);
  assign open_empty = open & (search_words == 8'd0);

  // HI words since the last window ended, held at LEAD_FREE once they no longer matter and
  // after reset, when there is no previous window
  assign since_next = {1'b0, since_end} + (select_hi ? 7'd1 : 7'd4);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      since_end <= LEAD_FREE;
    end else if (window_end) begin
      since_end <= select_hi ? END_LAG_HI : END_LAG_LO;
    end else if (since_end != LEAD_FREE) begin
      since_end <= since_next[6] ? LEAD_FREE : since_next[5:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
    end else if (head_pop) begin
      frame_seen <= 1'b0;
    end else if (considered & frame_match) begin
      frame_seen <= 1'b1;
    end
  end

  // Search
  assign searching = (state == SEARCH) & (search_left != 8'd0);
  assign search_word = searching & word_valid;
  assign search_last = search_word & (search_left == 8'd1);
  assign matched = (state == SEARCH) & result_search & result_found;
  assign matched_empty = matched & (head_fs_words == 16'd0);
  assign missed = (state == SEARCH) & result_search & result_last & ~result_found;
  assign align_start = matched;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      search_left <= '0;
    end else if (open) begin
      search_left <= search_words;
    end else if (search_word) begin
      search_left <= search_left - 8'd1;
    end
  end

  // Codeword framing, K data bytes (fewer in the last codeword) and 2t parity bytes
  assign data_per_codeword = select_hi ? 16'(K_HI / 4) : 16'(K_LO / 4);
  assign parity_per_codeword = select_hi ? 4'(T_HI / 2) : 4'(T_LO / 2);
  assign next_remaining = matched ? head_fs_words : data_left;
  assign next_final = next_remaining <= data_per_codeword;
  assign next_codeword_data = next_final ? next_remaining[5:0] : data_per_codeword[5:0];

  assign burst_word = (state == BURST) & result_valid;
  assign word_first = first_due;
  assign word_last = in_parity & (parity_left == 4'd1);
  assign word_burst_last = final_codeword;
  assign word_slot = slot;
  assign codeword_end = burst_word & word_last;
  assign burst_end = codeword_end & final_codeword;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      slot <= '0;
      in_parity <= 1'b0;
      first_due <= 1'b0;
      final_codeword <= 1'b0;
      data_left <= '0;
      codeword_data <= '0;
      parity_left <= '0;
    end else if (matched | (codeword_end & ~final_codeword)) begin
      if (codeword_end) begin
        slot <= slot + 2'd1;
      end
      data_left <= next_remaining;
      codeword_data <= next_codeword_data;
      final_codeword <= next_final;
      in_parity <= 1'b0;
      first_due <= 1'b1;
    end else if (burst_word) begin
      first_due <= 1'b0;
      if (in_parity) begin
        parity_left <= parity_left - 4'd1;
        if (word_last) begin
          slot <= slot + 2'd1;
        end
      end else begin
        data_left <= data_left - 16'd1;
        codeword_data <= codeword_data - 6'd1;
        if (codeword_data == 6'd1) begin
          in_parity <= 1'b1;
          parity_left <= parity_per_codeword;
        end
      end
    end
  end

  // Markers and pops. The pop is registered because it shifts the whole grant queue. A burst
  // needs its descriptor only up to the match, so we pop it there and know the next one by
  // the time the burst ends, which a switch at the minimum lead needs.
  assign marker_valid = dropped | stale | refuse | open_empty | missed | matched;
  assign marker_kind = matched ? KIND_START : KIND_LOST;
  assign marker_refused = refuse;
  assign window_end = open_empty | missed | matched_empty | burst_end;
  assign head_done = dropped | stale | refuse | open_empty | missed | matched;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      head_pop <= 1'b0;
    end else begin
      head_pop <= head_done;
    end
  end

  // Window state
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state <= IDLE;
      select_hi <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (begin_switch) begin
            state <= SWITCH;
            select_hi <= head_rate;
          end else if (open & ~open_empty) begin
            state <= SEARCH;
          end
        end
        SWITCH: begin
          if (switch_done) begin
            state <= IDLE;
          end
        end
        SEARCH: begin
          if (missed | matched_empty) begin
            state <= IDLE;
          end else if (matched) begin
            state <= BURST;
          end
        end
        default: begin
          if (burst_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CDR reset, 8 lane cycles after each window
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cdr_reset <= 1'b0;
      cdr_count <= '0;
    end else if (window_end) begin
      cdr_reset <= 1'b1;
      cdr_count <= '0;
    end else if (cdr_reset) begin
      cdr_count <= cdr_count + 3'd1;
      if (cdr_count == 3'd7) begin
        cdr_reset <= 1'b0;
      end
    end
  end

endmodule
