// The register ring node and the register file, with their resets wired as in upstream_deframer
module ring_crossing (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  output logic        ring_domain_rst_n,
  output logic        registers_rst_n
);

  logic             core_domain_rst_n;
  logic             crossing_raw_rst_n;
  logic             request_toggle;
  logic             request_write;
  logic [15:0]      request_address;
  logic [15:0]      request_data;
  logic             acknowledge_toggle;
  logic [15:0]      acknowledge_data;
  logic             core_ready;
  logic [3:0]       cfg_enable;
  logic [3:0]       cfg_rate;
  logic [3:0][63:0] cfg_delimiter;
  logic [3:0][6:0]  cfg_threshold;
  logic [3:0][7:0]  cfg_search_words;

  // Resets
  reset_sync u_core_reset (
    .clock     (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_domain_rst_n)
  );

  reset_sync u_ring_reset (
    .clock     (ring_clk),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_domain_rst_n)
  );

  assign crossing_raw_rst_n = ring_rst_n & core_rst_n;

  always_ff @(posedge core_clk) begin
    registers_rst_n <= core_domain_rst_n;
  end

  // Registers and ring node
  register_file u_register_file (
    .clock               (core_clk),
    .rst_n               (registers_rst_n),
    .core_raw_rst_n      (core_rst_n),
    .crossing_raw_rst_n  (crossing_raw_rst_n),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge_toggle  (acknowledge_toggle),
    .acknowledge_data    (acknowledge_data),
    .core_ready          (core_ready),
    .lane_ready          (4'hF),
    .sweep_done          (1'b1),
    .ev_bursts           (4'h0),
    .ev_bursts_lost      (4'h0),
    .ev_cw_corrected     (4'h0),
    .ev_cw_uncorrectable (4'h0),
    .ev_cw_dropped       (4'h0),
    .ev_hec_error        (4'h0),
    .ev_bip_error        (4'h0),
    .ev_sdu_error        (4'h0),
    .ev_grants_dropped   (4'h0),
    .ev_portid_dropped   (4'h0),
    .loss_count          ('0),
    .cfg_enable          (cfg_enable),
    .cfg_rate            (cfg_rate),
    .cfg_delimiter       (cfg_delimiter),
    .cfg_threshold       (cfg_threshold),
    .cfg_search_words    (cfg_search_words)
  );

  ring_node u_ring_node (
    .clock              (ring_clk),
    .rst_n              (ring_domain_rst_n),
    .ring_raw_rst_n     (ring_rst_n),
    .crossing_raw_rst_n (crossing_raw_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data),
    .core_ready         (core_ready)
  );

endmodule
