// The lane partition's crossings and clock mux, with their resets wired as in lane_rx
module lane_crossings (
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         lane_hi,
  input  logic         lane_lo,
  input  logic         core_rst_n,
  input  logic         lane_rst_n,
  input  logic         select_hi,
  output logic         lane_clock,
  output logic         switch_done,
  output logic         rst_core_n,
  output logic         rst_timer_n,
  output logic         rst_lane_n,
  output logic         core_ready,
  output logic         lane_side_ready,
  output logic         lane_ready,

  // Descriptors, core to lane
  input  logic [51:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  output logic [51:0]  crossing_data,
  output logic         crossing_valid,
  input  logic         crossing_pop,

  // Frame time, core to lane
  input  logic         frame_sof,
  input  logic         snapshot_request,
  output logic         snapshot_load,
  output logic [15:0]  snapshot_word,
  output logic         snapshot_parity,
  output logic         snapshot_tag,

  // Entries, lane to core
  input  logic         write_valid,
  input  logic [63:0]  write_data,
  input  logic [15:8]  write_tag,
  output logic [63:0]  fifo_data,
  output logic [15:0]  fifo_tag,
  output logic         fifo_valid,
  input  logic         fifo_pop,

  // Syndromes, lane to core
  input  logic         capture,
  input  logic [255:0] syndromes,
  input  logic [1:0]   slot,
  input  logic         rate_hi,
  input  logic [4:0]   entries,
  output logic [255:0] synd_data,
  output logic [1:0]   synd_slot,
  output logic         synd_rate,
  output logic [4:0]   synd_words,
  output logic         synd_valid,
  input  logic         synd_ack
);

  logic raw_rst_n;
  logic core_chain_rst_n;
  logic lane_up;
  logic core_up;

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
    .scan_mode   (1'b0),
    .raw_rst_n   (raw_rst_n),
    .lane_rst_n  (rst_lane_n),
    .select_hi   (select_hi),
    .lane_clock  (lane_clock),
    .switch_done (switch_done)
  );

  // Crossings
  descriptor_crossing #(
    .WIDTH (52)
  ) u_descriptor_crossing (
    .core_clock  (core_clk),
    .core_rst_n  (rst_core_n),
    .core_ready  (core_ready),
    .write_data  (desc_data),
    .write_valid (desc_valid),
    .write_ready (desc_ready),
    .lane_clock  (lane_clock),
    .lane_rst_n  (rst_lane_n),
    .lane_ready  (lane_side_ready),
    .read_data   (crossing_data),
    .read_valid  (crossing_valid),
    .read_pop    (crossing_pop)
  );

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

  lane_fifo u_lane_fifo (
    .lane_clock  (lane_clock),
    .lane_rst_n  (rst_lane_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_tag   (write_tag),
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
    .capture    (capture),
    .syndromes  (syndromes),
    .slot       (slot),
    .rate_hi    (rate_hi),
    .entries    (entries),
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
