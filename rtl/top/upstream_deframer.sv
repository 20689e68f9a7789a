// NG-PON2 OLT upstream deframer, top level: four lane partitions, the shared decoder,
// reassembly, the grant manager and the register ring.
module upstream_deframer (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          scan_clk,
  input  logic          lane_hi0,
  input  logic          lane_hi1,
  input  logic          lane_hi2,
  input  logic          lane_hi3,
  input  logic          lane_lo0,
  input  logic          lane_lo1,
  input  logic          lane_lo2,
  input  logic          lane_lo3,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic          lane_rst_n0,
  input  logic          lane_rst_n1,
  input  logic          lane_rst_n2,
  input  logic          lane_rst_n3,
  input  logic [31:0]   phy0_data,
  input  logic          phy0_valid,
  output logic          phy0_cdr_rst,
  input  logic [31:0]   phy1_data,
  input  logic          phy1_valid,
  output logic          phy1_cdr_rst,
  input  logic [31:0]   phy2_data,
  input  logic          phy2_valid,
  output logic          phy2_cdr_rst,
  input  logic [31:0]   phy3_data,
  input  logic          phy3_valid,
  output logic          phy3_cdr_rst,
  input  logic [63:0]   dba_data,
  input  logic          dba_valid,
  output logic          dba_ready,
  input  logic          dba_sof,
  output logic [127:0]  egr_data,
  output logic [15:0]   egr_port_id,
  output logic          egr_sop,
  output logic          egr_eop,
  output logic [4:0]    egr_bytes,
  output logic          egr_error,
  output logic          egr_valid,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_frame,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_frame,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  // Clock roots with their test muxes
  logic core_clock;
  logic ring_clock;

  clock_mux2 u_core_root_mux (
    .clock0 (core_clk),
    .clock1 (scan_clk),
    .select (scan_mode),
    .clock  (core_clock)
  );

  clock_mux2 u_ring_root_mux (
    .clock0 (ring_clk),
    .clock1 (scan_clk),
    .select (scan_mode),
    .clock  (ring_clock)
  );

  // Domain resets
  logic core_domain_rst_n;
  logic ring_domain_rst_n;
  logic crossing_raw_rst_n;

  reset_sync u_core_reset (
    .clock     (core_clock),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_domain_rst_n)
  );

  reset_sync u_ring_reset (
    .clock     (ring_clock),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_domain_rst_n)
  );

  assign crossing_raw_rst_n = ring_rst_n & core_rst_n;

  // Core reset branches
  // Each group takes the core reset from a register of its own behind the synchronizer, so that
  // its fan-out across the die has a whole cycle. All groups leave reset in the same cycle, one
  // after the partitions' core halves, which stay idle because every valid towards them is low.
  logic decoder_rst_n;
  logic reassembly_rst_n;
  logic grants_rst_n;
  logic registers_rst_n;
  logic ports_rst_n;

  always_ff @(posedge core_clock) begin
    decoder_rst_n <= core_domain_rst_n;
    reassembly_rst_n <= core_domain_rst_n;
    grants_rst_n <= core_domain_rst_n;
    registers_rst_n <= core_domain_rst_n;
    ports_rst_n <= core_domain_rst_n;
  end

  // Lane-side signals gathered into lane-major arrays
  logic [3:0]        lane_hi;
  logic [3:0]        lane_lo;
  logic [3:0]        lane_rst_n;
  logic [3:0][31:0]  phy_data;
  logic [3:0]        phy_valid;
  logic [3:0]        phy_cdr_rst;

  assign lane_hi = {lane_hi3, lane_hi2, lane_hi1, lane_hi0};
  assign lane_lo = {lane_lo3, lane_lo2, lane_lo1, lane_lo0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign phy_data = {phy3_data, phy2_data, phy1_data, phy0_data};
  assign phy_valid = {phy3_valid, phy2_valid, phy1_valid, phy0_valid};
  assign phy0_cdr_rst = phy_cdr_rst[0];
  assign phy1_cdr_rst = phy_cdr_rst[1];
  assign phy2_cdr_rst = phy_cdr_rst[2];
  assign phy3_cdr_rst = phy_cdr_rst[3];

  // Core-side lane signals
  logic              frame_sof;
  logic [3:0][63:0]  desc_data;
  logic [3:0]        desc_valid;
  logic [3:0]        desc_ready;
  logic [3:0]        cfg_enable;
  logic [3:0]        cfg_rate;
  logic [3:0][63:0]  cfg_delimiter;
  logic [3:0][6:0]   cfg_threshold;
  logic [3:0][7:0]   cfg_search_words;
  logic [3:0][63:0]  fifo_data;
  logic [3:0][15:0]  fifo_tag;
  logic [3:0]        fifo_valid;
  logic [3:0]        fifo_pop;
  logic [3:0][255:0] synd_data;
  logic [3:0][1:0]   synd_slot;
  logic [3:0]        synd_rate;
  logic [3:0][4:0]   synd_words;
  logic [3:0]        synd_valid;
  logic [3:0]        synd_ack;
  logic [3:0]        lane_ready;

  // Top chains are stitched into the netlist, so their outputs are low here.
  assign scan_out[7:0] = 8'd0;

  // Partitions' scan clocks
  // Each partition's scan_clk pin takes scan_clk in every mode: from the port in the functional
  // modes, where nothing in the partition uses it, and from the core root in test mode, where the
  // root carries scan_clk. The layout taps each feed's test input from the tree leaf that drives
  // the same partition's core_clk pin, so that in shift both pins take scan_clk at one time, as
  // the partition's shift constraints assume.
  logic [3:0] lane_scan_clock;

  clock_mux2 u_scan_feed0 (
    .clock0 (scan_clk),
    .clock1 (core_clock),
    .select (scan_mode),
    .clock  (lane_scan_clock[0])
  );

  clock_mux2 u_scan_feed1 (
    .clock0 (scan_clk),
    .clock1 (core_clock),
    .select (scan_mode),
    .clock  (lane_scan_clock[1])
  );

  clock_mux2 u_scan_feed2 (
    .clock0 (scan_clk),
    .clock1 (core_clock),
    .select (scan_mode),
    .clock  (lane_scan_clock[2])
  );

  clock_mux2 u_scan_feed3 (
    .clock0 (scan_clk),
    .clock1 (core_clock),
    .select (scan_mode),
    .clock  (lane_scan_clock[3])
  );

  // Lane partitions
  lane_rx u_lane0 (
    .core_clk         (core_clock),
    .scan_clk         (lane_scan_clock[0]),
    .lane_hi          (lane_hi[0]),
    .lane_lo          (lane_lo[0]),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .phy_data         (phy_data[0]),
    .phy_valid        (phy_valid[0]),
    .phy_cdr_rst      (phy_cdr_rst[0]),
    .frame_sof        (frame_sof),
    .desc_data        (desc_data[0]),
    .desc_valid       (desc_valid[0]),
    .desc_ready       (desc_ready[0]),
    .cfg_delimiter    (cfg_delimiter[0]),
    .cfg_threshold    (cfg_threshold[0]),
    .cfg_search_words (cfg_search_words[0]),
    .fifo_data        (fifo_data[0]),
    .fifo_tag         (fifo_tag[0]),
    .fifo_valid       (fifo_valid[0]),
    .fifo_pop         (fifo_pop[0]),
    .synd_data        (synd_data[0]),
    .synd_slot        (synd_slot[0]),
    .synd_rate        (synd_rate[0]),
    .synd_words       (synd_words[0]),
    .synd_valid       (synd_valid[0]),
    .synd_ack         (synd_ack[0]),
    .lane_ready       (lane_ready[0])
  );

  lane_rx u_lane1 (
    .core_clk         (core_clock),
    .scan_clk         (lane_scan_clock[1]),
    .lane_hi          (lane_hi[1]),
    .lane_lo          (lane_lo[1]),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .phy_data         (phy_data[1]),
    .phy_valid        (phy_valid[1]),
    .phy_cdr_rst      (phy_cdr_rst[1]),
    .frame_sof        (frame_sof),
    .desc_data        (desc_data[1]),
    .desc_valid       (desc_valid[1]),
    .desc_ready       (desc_ready[1]),
    .cfg_delimiter    (cfg_delimiter[1]),
    .cfg_threshold    (cfg_threshold[1]),
    .cfg_search_words (cfg_search_words[1]),
    .fifo_data        (fifo_data[1]),
    .fifo_tag         (fifo_tag[1]),
    .fifo_valid       (fifo_valid[1]),
    .fifo_pop         (fifo_pop[1]),
    .synd_data        (synd_data[1]),
    .synd_slot        (synd_slot[1]),
    .synd_rate        (synd_rate[1]),
    .synd_words       (synd_words[1]),
    .synd_valid       (synd_valid[1]),
    .synd_ack         (synd_ack[1]),
    .lane_ready       (lane_ready[1])
  );

  lane_rx u_lane2 (
    .core_clk         (core_clock),
    .scan_clk         (lane_scan_clock[2]),
    .lane_hi          (lane_hi[2]),
    .lane_lo          (lane_lo[2]),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .phy_data         (phy_data[2]),
    .phy_valid        (phy_valid[2]),
    .phy_cdr_rst      (phy_cdr_rst[2]),
    .frame_sof        (frame_sof),
    .desc_data        (desc_data[2]),
    .desc_valid       (desc_valid[2]),
    .desc_ready       (desc_ready[2]),
    .cfg_delimiter    (cfg_delimiter[2]),
    .cfg_threshold    (cfg_threshold[2]),
    .cfg_search_words (cfg_search_words[2]),
    .fifo_data        (fifo_data[2]),
    .fifo_tag         (fifo_tag[2]),
    .fifo_valid       (fifo_valid[2]),
    .fifo_pop         (fifo_pop[2]),
    .synd_data        (synd_data[2]),
    .synd_slot        (synd_slot[2]),
    .synd_rate        (synd_rate[2]),
    .synd_words       (synd_words[2]),
    .synd_valid       (synd_valid[2]),
    .synd_ack         (synd_ack[2]),
    .lane_ready       (lane_ready[2])
  );

  lane_rx u_lane3 (
    .core_clk         (core_clock),
    .scan_clk         (lane_scan_clock[3]),
    .lane_hi          (lane_hi[3]),
    .lane_lo          (lane_lo[3]),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32]),
    .phy_data         (phy_data[3]),
    .phy_valid        (phy_valid[3]),
    .phy_cdr_rst      (phy_cdr_rst[3]),
    .frame_sof        (frame_sof),
    .desc_data        (desc_data[3]),
    .desc_valid       (desc_valid[3]),
    .desc_ready       (desc_ready[3]),
    .cfg_delimiter    (cfg_delimiter[3]),
    .cfg_threshold    (cfg_threshold[3]),
    .cfg_search_words (cfg_search_words[3]),
    .fifo_data        (fifo_data[3]),
    .fifo_tag         (fifo_tag[3]),
    .fifo_valid       (fifo_valid[3]),
    .fifo_pop         (fifo_pop[3]),
    .synd_data        (synd_data[3]),
    .synd_slot        (synd_slot[3]),
    .synd_rate        (synd_rate[3]),
    .synd_words       (synd_words[3]),
    .synd_valid       (synd_valid[3]),
    .synd_ack         (synd_ack[3]),
    .lane_ready       (lane_ready[3])
  );

  // Lane ready, registered once for each group, so that no partition pin drives logic far away
  logic [3:0] decoder_lane_ready;
  logic [3:0] reassembly_lane_ready;
  logic [3:0] grants_lane_ready;
  logic [3:0] registers_lane_ready;

  always_ff @(posedge core_clock) begin
    decoder_lane_ready <= lane_ready;
    reassembly_lane_ready <= lane_ready;
    grants_lane_ready <= lane_ready;
    registers_lane_ready <= lane_ready;
  end

  // Decoder
  logic        dec_valid;
  logic [1:0]  dec_lane;
  logic [1:0]  dec_kind;
  logic [63:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        dec_burst_last;
  logic        flag_valid;
  logic [1:0]  flag_lane;
  logic        flag_uncorrectable;
  logic [3:0]  ev_bursts;
  logic [3:0]  ev_bursts_lost;
  logic [3:0]  ev_cw_corrected;
  logic [3:0]  ev_cw_uncorrectable;
  logic [3:0]  ev_cw_dropped;

  rs_decoder u_decoder (
    .clock               (core_clock),
    .rst_n               (decoder_rst_n),
    .fifo_data           (fifo_data),
    .fifo_tag            (fifo_tag),
    .fifo_valid          (fifo_valid),
    .synd_data           (synd_data),
    .synd_slot           (synd_slot),
    .synd_rate           (synd_rate),
    .synd_words          (synd_words),
    .synd_valid          (synd_valid),
    .lane_ready          (decoder_lane_ready),
    .fifo_pop            (fifo_pop),
    .synd_ack            (synd_ack),
    .dec_valid           (dec_valid),
    .dec_lane            (dec_lane),
    .dec_kind            (dec_kind),
    .dec_data            (dec_data),
    .dec_first           (dec_first),
    .dec_last            (dec_last),
    .dec_burst_last      (dec_burst_last),
    .flag_valid          (flag_valid),
    .flag_lane           (flag_lane),
    .flag_uncorrectable  (flag_uncorrectable),
    .ev_bursts           (ev_bursts),
    .ev_bursts_lost      (ev_bursts_lost),
    .ev_cw_corrected     (ev_cw_corrected),
    .ev_cw_uncorrectable (ev_cw_uncorrectable),
    .ev_cw_dropped       (ev_cw_dropped)
  );

  // Corrected stream registers between the decoder and the parsers, two stages, because the
  // decoder's output registers sit by its corrector while the queue and the four parsers can
  // stand across the die. Data and flags go through the same stages, so their order holds.
  logic        relay_valid;
  logic [1:0]  relay_lane;
  logic [1:0]  relay_kind;
  logic [63:0] relay_data;
  logic        relay_first;
  logic        relay_last;
  logic        relay_burst_last;
  logic        relay_flag_valid;
  logic [1:0]  relay_flag_lane;
  logic        relay_flag_uncorrectable;
  logic        stream_valid;
  logic [1:0]  stream_lane;
  logic [1:0]  stream_kind;
  logic [63:0] stream_data;
  logic        stream_first;
  logic        stream_last;
  logic        stream_burst_last;
  logic        stream_flag_valid;
  logic [1:0]  stream_flag_lane;
  logic        stream_flag_uncorrectable;

  always_ff @(posedge core_clock) begin
    if (!reassembly_rst_n) begin
      relay_valid <= 1'b0;
      relay_flag_valid <= 1'b0;
      stream_valid <= 1'b0;
      stream_flag_valid <= 1'b0;
    end else begin
      relay_valid <= dec_valid;
      relay_flag_valid <= flag_valid;
      stream_valid <= relay_valid;
      stream_flag_valid <= relay_flag_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    relay_lane <= dec_lane;
    relay_kind <= dec_kind;
    relay_data <= dec_data;
    relay_first <= dec_first;
    relay_last <= dec_last;
    relay_burst_last <= dec_burst_last;
    relay_flag_lane <= flag_lane;
    relay_flag_uncorrectable <= flag_uncorrectable;
    stream_lane <= relay_lane;
    stream_kind <= relay_kind;
    stream_data <= relay_data;
    stream_first <= relay_first;
    stream_last <= relay_last;
    stream_burst_last <= relay_burst_last;
    stream_flag_lane <= relay_flag_lane;
    stream_flag_uncorrectable <= relay_flag_uncorrectable;
  end

  // Reassembly
  logic [3:0]       gt_read;
  logic [3:0][7:0]  gt_row;
  logic [3:0][63:0] gt_data;
  logic [3:0]       ev_hec_error;
  logic [3:0]       ev_bip_error;
  logic [3:0]       ev_portid_dropped;
  logic [3:0]       ev_sdu_error;
  logic [3:0][15:0] loss_count;
  logic             sweep_done;
  logic             egress_valid;
  logic             grants_ready;
  logic [3:0]       parse_busy;
  logic [3:0]       parse_half;
  logic [3:0]       start_taken;
  logic [3:0]       start_taken_half;
  logic [3:0]       marker_gone;
  logic [3:0]       marker_gone_half;
  logic [3:0]       reset_gone;

  reassembly u_reassembly (
    .clock              (core_clock),
    .rst_n              (reassembly_rst_n),
    .dec_valid          (stream_valid),
    .dec_lane           (stream_lane),
    .dec_kind           (stream_kind),
    .dec_data           (stream_data),
    .dec_first          (stream_first),
    .dec_last           (stream_last),
    .dec_burst_last     (stream_burst_last),
    .flag_valid         (stream_flag_valid),
    .flag_lane          (stream_flag_lane),
    .flag_uncorrectable (stream_flag_uncorrectable),
    .lane_ready         (reassembly_lane_ready),
    .gt_data            (gt_data),
    .gt_read            (gt_read),
    .gt_row             (gt_row),
    .egr_data           (egr_data),
    .egr_port_id        (egr_port_id),
    .egr_sop            (egr_sop),
    .egr_eop            (egr_eop),
    .egr_bytes          (egr_bytes),
    .egr_error          (egr_error),
    .egr_valid          (egress_valid),
    .ev_hec_error       (ev_hec_error),
    .ev_bip_error       (ev_bip_error),
    .ev_portid_dropped  (ev_portid_dropped),
    .ev_sdu_error       (ev_sdu_error),
    .loss_count         (loss_count),
    .sweep_done         (sweep_done),
    .parse_busy         (parse_busy),
    .parse_half         (parse_half),
    .start_taken        (start_taken),
    .start_taken_half   (start_taken_half),
    .marker_gone        (marker_gone),
    .marker_gone_half   (marker_gone_half),
    .reset_gone         (reset_gone)
  );

  // Grant manager
  // The lane settings reach it through registers of its own, because the register file stands
  // far away. A ring write still takes effect long before its response leaves the ring node.
  logic [3:0] ev_grants_dropped;
  logic [3:0] grants_enable;
  logic [3:0] grants_rate;

  always_ff @(posedge core_clock) begin
    grants_enable <= cfg_enable;
    grants_rate <= cfg_rate;
  end

  // Parse guard relay. The parsers stand away from the grant tables, so each guard signal
  // takes a register on its way.
  logic [3:0] guard_start_taken;
  logic [3:0] guard_start_taken_half;
  logic [3:0] guard_marker_gone;
  logic [3:0] guard_marker_gone_half;
  logic [3:0] guard_reset_gone;
  logic [3:0] guard_parse_busy;
  logic [3:0] guard_parse_half;

  always_ff @(posedge core_clock) begin
    guard_start_taken <= start_taken;
    guard_start_taken_half <= start_taken_half;
    guard_marker_gone <= marker_gone;
    guard_marker_gone_half <= marker_gone_half;
    guard_reset_gone <= reset_gone;
    guard_parse_busy <= parse_busy;
    guard_parse_half <= parse_half;
  end

  grant_manager u_grant_manager (
    .clock             (core_clock),
    .rst_n             (grants_rst_n),
    .dba_data          (dba_data),
    .dba_valid         (dba_valid),
    .dba_sof           (dba_sof),
    .cfg_enable        (grants_enable),
    .cfg_rate          (grants_rate),
    .lane_ready        (grants_lane_ready),
    .desc_ready        (desc_ready),
    .sweep_done        (sweep_done),
    .gt_read           (gt_read),
    .gt_row            (gt_row),
    .start_taken       (guard_start_taken),
    .start_taken_half  (guard_start_taken_half),
    .marker_gone       (guard_marker_gone),
    .marker_gone_half  (guard_marker_gone_half),
    .reset_gone        (guard_reset_gone),
    .parse_busy        (guard_parse_busy),
    .parse_half        (guard_parse_half),
    .dba_ready         (grants_ready),
    .frame_sof         (frame_sof),
    .desc_data         (desc_data),
    .desc_valid        (desc_valid),
    .gt_data           (gt_data),
    .ev_grants_dropped (ev_grants_dropped)
  );

  // The groups enter reset a cycle after the synchronizer, so the ports that hand over or
  // accept a transfer close with the branch register, as the groups' own registers did.
  assign dba_ready = grants_ready & ports_rst_n;
  assign egr_valid = egress_valid & ports_rst_n;

  // Register ring
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        acknowledge_toggle;
  logic [15:0] acknowledge_data;
  logic        core_ready;

  // Events and loss counts on their way to the register file, registered once more, because
  // their sources stand all over the die. A pulse is then counted a cycle later and none is
  // lost, and a read of a loss count may show the value of a cycle earlier.
  logic [3:0]       counted_bursts;
  logic [3:0]       counted_bursts_lost;
  logic [3:0]       counted_cw_corrected;
  logic [3:0]       counted_cw_uncorrectable;
  logic [3:0]       counted_cw_dropped;
  logic [3:0]       counted_hec_error;
  logic [3:0]       counted_bip_error;
  logic [3:0]       counted_sdu_error;
  logic [3:0]       counted_grants_dropped;
  logic [3:0]       counted_portid_dropped;
  logic [3:0][15:0] counted_loss;

  always_ff @(posedge core_clock) begin
    counted_bursts <= ev_bursts;
    counted_bursts_lost <= ev_bursts_lost;
    counted_cw_corrected <= ev_cw_corrected;
    counted_cw_uncorrectable <= ev_cw_uncorrectable;
    counted_cw_dropped <= ev_cw_dropped;
    counted_hec_error <= ev_hec_error;
    counted_bip_error <= ev_bip_error;
    counted_sdu_error <= ev_sdu_error;
    counted_grants_dropped <= ev_grants_dropped;
    counted_portid_dropped <= ev_portid_dropped;
    counted_loss <= loss_count;
  end

  register_file u_register_file (
    .clock               (core_clock),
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
    .lane_ready          (registers_lane_ready),
    .sweep_done          (sweep_done),
    .ev_bursts           (counted_bursts),
    .ev_bursts_lost      (counted_bursts_lost),
    .ev_cw_corrected     (counted_cw_corrected),
    .ev_cw_uncorrectable (counted_cw_uncorrectable),
    .ev_cw_dropped       (counted_cw_dropped),
    .ev_hec_error        (counted_hec_error),
    .ev_bip_error        (counted_bip_error),
    .ev_sdu_error        (counted_sdu_error),
    .ev_grants_dropped   (counted_grants_dropped),
    .ev_portid_dropped   (counted_portid_dropped),
    .loss_count          (counted_loss),
    .cfg_enable          (cfg_enable),
    .cfg_rate            (cfg_rate),
    .cfg_delimiter       (cfg_delimiter),
    .cfg_threshold       (cfg_threshold),
    .cfg_search_words    (cfg_search_words)
  );

  ring_node u_ring_node (
    .clock              (ring_clock),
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
