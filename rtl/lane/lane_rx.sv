// Lane partition: one wavelength's burst receiver, from PHY words to the core-side FIFO.
// The lane half runs on the muxed lane clock and takes one 32-bit word a cycle through the
// delimiter search, aligner, descrambler, syndrome unit and packer. The core half holds
// the write side of the descriptor FIFO, the read side of the lane FIFO, the syndrome
// handshake and the frame timer. Every domain resets from both raw resets together, except
// the frame timer, which follows core_rst_n alone so that the frame parity stays with the core.
module lane_rx
  import deframer_pkg::*;
#(
  // Legal 16 to 48. The smallest depth brings the placed total nearest the planned size.
  parameter int GRANT_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         lane_hi,
  input  logic         lane_lo,
  input  logic         core_rst_n,
  input  logic         lane_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [31:0]  phy_data,
  input  logic         phy_valid,
  output logic         phy_cdr_rst,
  input  logic         frame_sof,
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  cfg_delimiter,
  input  logic [6:0]   cfg_threshold,
  input  logic [7:0]   cfg_search_words,
  output logic [63:0]  fifo_data,
  output logic [15:0]  fifo_tag,
  output logic         fifo_valid,
  input  logic         fifo_pop,
  output logic [255:0] synd_data,
  output logic [1:0]   synd_slot,
  output logic         synd_rate,
  output logic [4:0]   synd_words,
  output logic         synd_valid,
  input  logic         synd_ack,
  output logic         lane_ready
);

  localparam int DESC_WIDTH = DESC_DROPPED + 1;

  logic                  raw_rst_n;
  logic                  core_chain_rst_n;
  logic                  rst_core_n;
  logic                  rst_timer_n;
  logic                  rst_lane_n;
  logic                  lane_clock;
  logic                  lane_up;
  logic                  core_up;
  logic                  core_ready;
  logic                  lane_side_ready;
  logic                  select_hi;
  logic [1:0]            window_rate_hi;
  logic                  switch_done;
  logic [31:0]           phy_word;
  logic                  phy_word_valid;
  logic [DESC_WIDTH-1:0] crossing_data;
  logic                  crossing_valid;
  logic                  queue_full;
  logic                  queue_push;
  logic [DESC_WIDTH-1:0] head;
  logic                  head_valid;
  logic                  head_pop;
  logic                  snapshot_load;
  logic [15:0]           snapshot_word;
  logic                  snapshot_parity;
  logic                  snapshot_tag;
  logic                  snapshot_request;
  logic                  search_word;
  logic                  search_last;
  logic [31:0]           result_word;
  logic                  result_valid;
  logic                  result_search;
  logic                  result_last;
  logic                  result_found;
  logic [4:0]            result_offset;
  logic                  align_start;
  logic                  burst_word;
  logic                  word_first;
  logic                  word_last;
  logic                  word_burst_last;
  logic [1:0]            word_slot;
  logic [31:0]           aligned_word;
  logic                  aligned_valid;
  logic                  aligned_first;
  logic                  aligned_last;
  logic                  aligned_burst_last;
  logic [1:0]            aligned_slot;
  logic [31:0]           clear_word;
  logic                  clear_valid;
  logic                  clear_first;
  logic                  clear_last;
  logic                  clear_burst_last;
  logic [1:0]            clear_slot;
  logic [255:0]          syndromes;
  logic                  syndrome_done;
  logic [1:0]            syndrome_slot;
  logic [4:0]            syndrome_entries;
  logic                  marker_valid;
  logic [1:0]            marker_kind;
  logic                  marker_refused;
  logic                  marker_ready;
  logic                  fifo_full;
  logic                  write_valid;
  logic [63:0]           write_data;
  logic [15:8]           write_tag;

  // Chains are stitched into the netlist later
  assign scan_out = '0;

  // Resets
  assign raw_rst_n = core_rst_n & lane_rst_n;

  // The top's core logic keeps running through a lane reset, so the lane reset reaches the core
  // half only at core_clk edges, through the chain. Only core_rst_n asserts it at once.
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_reset_core (
    .clock     (core_clk),
    .raw_rst_n (raw_rst_n),
    .rst_n     (core_chain_rst_n)
  );

  assign rst_core_n = core_rst_n & core_chain_rst_n;

  // Frame time must survive a lane reset, because the grant manager's frame parity does
  reset_sync u_reset_timer (
    .clock     (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (rst_timer_n)
  );

  reset_sync u_reset_lane (
    .clock     (lane_clock),
    .raw_rst_n (raw_rst_n),
    .rst_n     (rst_lane_n)
  );

  sync_bit u_sync_lane_up (
    .clock (core_clk),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (lane_up)
  );

  sync_bit u_sync_core_up (
    .clock (lane_clock),
    .rst_n (rst_lane_n),
    .d     (rst_core_n),
    .q     (core_up)
  );

  assign core_ready = rst_core_n & lane_up;
  assign lane_side_ready = rst_lane_n & core_up;

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= core_ready;
    end
  end

  // Lane clock
  lane_clock_mux u_clock_mux (
    .lane_hi     (lane_hi),
    .lane_lo     (lane_lo),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .raw_rst_n   (raw_rst_n),
    .lane_rst_n  (rst_lane_n),
    .select_hi   (select_hi),
    .lane_clock  (lane_clock),
    .switch_done (switch_done)
  );

  // PHY input registers
  always_ff @(posedge lane_clock) begin
    phy_word <= phy_data;
  end

  always_ff @(posedge lane_clock) begin
    if (!rst_lane_n) begin
      phy_word_valid <= 1'b0;
    end else begin
      phy_word_valid <= phy_valid;
    end
  end

  // Descriptors
  descriptor_crossing #(
    .WIDTH (DESC_WIDTH)
  ) u_descriptor_crossing (
    .core_clock  (core_clk),
    .core_rst_n  (rst_core_n),
    .core_ready  (core_ready),
    .write_data  (desc_data[DESC_WIDTH-1:0]),
    .write_valid (desc_valid),
    .write_ready (desc_ready),
    .lane_clock  (lane_clock),
    .lane_rst_n  (rst_lane_n),
    .lane_ready  (lane_side_ready),
    .read_data   (crossing_data),
    .read_valid  (crossing_valid),
    .read_pop    (queue_push)
  );

  assign queue_push = crossing_valid & ~queue_full;

  grant_queue #(
    .DEPTH (GRANT_DEPTH),
    .WIDTH (DESC_WIDTH)
  ) u_grant_queue (
    .clock      (lane_clock),
    .rst_n      (rst_lane_n),
    .push_data  (crossing_data),
    .push       (queue_push),
    .full       (queue_full),
    .head       (head),
    .head_valid (head_valid),
    .pop        (head_pop)
  );

  // Frame time
  frame_timer u_frame_timer (
    .core_clock      (core_clk),
    .timer_rst_n     (rst_timer_n),
    .core_rst_n      (rst_core_n),
    .core_ready      (core_ready),
    .frame_sof       (frame_sof),
    .lane_clock      (lane_clock),
    .lane_rst_n      (rst_lane_n),
    .lane_request    (snapshot_request),
    .snapshot_load   (snapshot_load),
    .snapshot_word   (snapshot_word),
    .snapshot_parity (snapshot_parity),
    .snapshot_tag    (snapshot_tag)
  );

  // Windows
  burst_window #(
    .WIDTH (DESC_WIDTH)
  ) u_burst_window (
    .clock            (lane_clock),
    .rst_n            (rst_lane_n),
    .ready            (lane_side_ready),
    .head             (head),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .snapshot_load    (snapshot_load),
    .snapshot_word    (snapshot_word),
    .snapshot_parity  (snapshot_parity),
    .snapshot_tag     (snapshot_tag),
    .snapshot_request (snapshot_request),
    .select_hi        (select_hi),
    .switch_done      (switch_done),
    .search_words     (cfg_search_words),
    .word_valid       (phy_word_valid),
    .search_word      (search_word),
    .search_last      (search_last),
    .result_valid     (result_valid),
    .result_search    (result_search),
    .result_last      (result_last),
    .result_found     (result_found),
    .align_start      (align_start),
    .burst_word       (burst_word),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_burst_last  (word_burst_last),
    .word_slot        (word_slot),
    .marker_valid     (marker_valid),
    .marker_kind      (marker_kind),
    .marker_refused   (marker_refused),
    .marker_ready     (marker_ready),
    .phy_cdr_rst      (phy_cdr_rst)
  );

  // The packer and the syndrome crossing read a window's rate until three cycles after it
  // ends, while select_hi can change from the second, so they take it two cycles late
  always_ff @(posedge lane_clock) begin
    if (!rst_lane_n) begin
      window_rate_hi <= 2'b11;
    end else begin
      window_rate_hi <= {window_rate_hi[0], select_hi};
    end
  end

  // Data path
  delimiter_search u_delimiter_search (
    .clock         (lane_clock),
    .rst_n         (rst_lane_n),
    .word          (phy_word),
    .word_valid    (phy_word_valid),
    .search_word   (search_word),
    .search_last   (search_last),
    .delimiter     (cfg_delimiter),
    .threshold     (cfg_threshold),
    .rate_hi       (select_hi),
    .result_word   (result_word),
    .result_valid  (result_valid),
    .result_search (result_search),
    .result_last   (result_last),
    .result_found  (result_found),
    .result_offset (result_offset)
  );

  word_aligner u_word_aligner (
    .clock              (lane_clock),
    .rst_n              (rst_lane_n),
    .word               (result_word),
    .word_valid         (result_valid),
    .align_start        (align_start),
    .align_offset       (result_offset),
    .burst_word         (burst_word),
    .word_first         (word_first),
    .word_last          (word_last),
    .word_burst_last    (word_burst_last),
    .word_slot          (word_slot),
    .aligned_word       (aligned_word),
    .aligned_valid      (aligned_valid),
    .aligned_first      (aligned_first),
    .aligned_last       (aligned_last),
    .aligned_burst_last (aligned_burst_last),
    .aligned_slot       (aligned_slot)
  );

  descrambler u_descrambler (
    .clock            (lane_clock),
    .rst_n            (rst_lane_n),
    .seed_load        (align_start),
    .onu_id           (head[DESC_ONU_LSB +: 10]),
    .word             (aligned_word),
    .word_valid       (aligned_valid),
    .word_first       (aligned_first),
    .word_last        (aligned_last),
    .word_burst_last  (aligned_burst_last),
    .word_slot        (aligned_slot),
    .clear_word       (clear_word),
    .clear_valid      (clear_valid),
    .clear_first      (clear_first),
    .clear_last       (clear_last),
    .clear_burst_last (clear_burst_last),
    .clear_slot       (clear_slot)
  );

  syndrome_unit u_syndrome_unit (
    .clock        (lane_clock),
    .rst_n        (rst_lane_n),
    .word         (clear_word),
    .word_valid   (clear_valid),
    .word_first   (clear_first),
    .word_last    (clear_last),
    .word_slot    (clear_slot),
    .syndromes    (syndromes),
    .done         (syndrome_done),
    .done_slot    (syndrome_slot),
    .done_entries (syndrome_entries)
  );

  codeword_packer u_codeword_packer (
    .clock           (lane_clock),
    .rst_n           (rst_lane_n),
    .rate_hi         (window_rate_hi[1]),
    .word            (clear_word),
    .word_valid      (clear_valid),
    .word_first      (clear_first),
    .word_last       (clear_last),
    .word_burst_last (clear_burst_last),
    .word_slot       (clear_slot),
    .marker_valid    (marker_valid),
    .marker_kind     (marker_kind),
    .marker_refused  (marker_refused),
    .marker_row      (head[DESC_ROW_LSB +: 8]),
    .marker_onu_id   (head[DESC_ONU_LSB +: 10]),
    .marker_rate     (head[DESC_RATE]),
    .marker_fs_words (head[DESC_FS_WORDS_LSB +: 16]),
    .marker_ready    (marker_ready),
    .fifo_full       (fifo_full),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_tag       (write_tag)
  );

  // Crossings into core_clk
  lane_fifo u_lane_fifo (
    .lane_clock  (lane_clock),
    .lane_rst_n  (rst_lane_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_tag   (write_tag),
    .write_full  (fifo_full),
    .core_clock  (core_clk),
    .core_rst_n  (rst_core_n),
    .core_ready  (core_ready),
    .fifo_data   (fifo_data),
    .fifo_tag    (fifo_tag),
    .fifo_valid  (fifo_valid),
    .fifo_pop    (fifo_pop)
  );

  syndrome_crossing u_syndrome_crossing (
    .lane_clock (lane_clock),
    .lane_rst_n (rst_lane_n),
    .capture    (syndrome_done),
    .syndromes  (syndromes),
    .slot       (syndrome_slot),
    .rate_hi    (window_rate_hi[1]),
    .entries    (syndrome_entries),
    .core_clock (core_clk),
    .core_rst_n (rst_core_n),
    .core_ready (core_ready),
    .synd_data  (synd_data),
    .synd_slot  (synd_slot),
    .synd_rate  (synd_rate),
    .synd_words (synd_words),
    .synd_valid (synd_valid),
    .synd_ack   (synd_ack)
  );

endmodule
