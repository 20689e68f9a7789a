// XGEM parsing and reassembly: the stream queue, four lane parsers and packers with their
// shared hold pool, the crossbar, four context banks and the egress port
module reassembly
  import reassembly_pkg::*;
(
  input  logic             clock,
  input  logic             rst_n,
  input  logic             dec_valid,
  input  logic [1:0]       dec_lane,
  input  logic [1:0]       dec_kind,
  input  logic [63:0]      dec_data,
  input  logic             dec_first,
  input  logic             dec_last,
  input  logic             dec_burst_last,
  input  logic             flag_valid,
  input  logic [1:0]       flag_lane,
  input  logic             flag_uncorrectable,
  input  logic [3:0]       lane_ready,
  input  logic [3:0][63:0] gt_data,
  output logic [3:0]       gt_read,
  output logic [3:0][7:0]  gt_row,
  output logic [127:0]     egr_data,
  output logic [15:0]      egr_port_id,
  output logic             egr_sop,
  output logic             egr_eop,
  output logic [4:0]       egr_bytes,
  output logic             egr_error,
  output logic             egr_valid,
  output logic [3:0]       ev_hec_error,
  output logic [3:0]       ev_bip_error,
  output logic [3:0]       ev_portid_dropped,
  output logic [3:0]       ev_sdu_error,
  output logic [3:0][15:0] loss_count,
  output logic             sweep_done,
  output logic [3:0]       parse_busy,
  output logic [3:0]       parse_half,
  output logic [3:0]       start_taken,
  output logic [3:0]       start_taken_half,
  output logic [3:0]       marker_gone,
  output logic [3:0]       marker_gone_half,
  output logic [3:0]       reset_gone
);

  logic                 present_valid;
  logic [1:0]           present_lane;
  lane_entry_t          present;
  logic [3:0]           consume;
  payload_step_t [3:0]  payload;
  logic [3:0]           hold;

  // A last beat waits in the pool for its codeword's flag, which comes about 17 entries into
  // the codeword, and a later beat of the same Port-ID joins it there. The parser stops only
  // while the pool is full. Every cycle that it stops before the codeword's last entry delays
  // that entry, since the queue drains at the rate that the decoder fills it. With six entries
  // the latency simulation meets 120 cycles at t = 16 with short SDUs (118 over twelve seeds,
  // 121 with four entries); the queue holds the rest of the stream.
  localparam int QUEUE_DEPTH = 18;
  localparam int POOL_DEPTH = 6;

  logic [3:0][3:0]              flag_count;
  logic [3:0][15:0]             flag_seen;
  logic [3:0]                   deposit_request;
  fragment_beat_t [3:0]         deposit_beat;
  logic [3:0][3:0]              deposit_codeword;
  logic [3:0]                   deposit_wait;
  logic [3:0]                   deposit_grant;
  logic [3:0]                   release_blocked;
  logic                         release_request;
  logic [1:0]                   release_lane;
  fragment_beat_t               release_beat;
  logic                         release_grant;
  logic [POOL_DEPTH-1:0]        pooled_valid;
  logic [POOL_DEPTH-1:0][1:0]   pooled_lane;
  logic [POOL_DEPTH-1:0][9:0]   pooled_port;
  logic [3:0]           request_valid;
  fragment_beat_t [3:0] request_beat;
  logic [3:0]           request_grant;
  logic [3:0]           accept_one;
  logic [3:0]           accept_two;
  logic [3:0]           follow_one;
  logic [3:0]           follow_two;
  logic [3:0][7:0]      follow_row;
  logic [3:0]           bank_valid;
  logic [3:0][1:0]      bank_lane;
  fragment_beat_t [3:0] bank_beat;
  logic [3:0]           out_valid;
  egress_beat_t [3:0]   out_beat;
  logic [3:0]           out_pop;
  logic [3:0]           bank_swept;

  logic queue_dropped;

  // Loss marks: one a cycle leaves the head of a lane's ready queue, round robin, and every bank
  // and the hold pool apply it in the next cycle, after the beats granted before it have merged.
  // Each bank and the pool register a copy of their own, so that every bank's rows hang on a
  // register beside them and not on one register for the whole die.
  logic [3:0]       mark_request;
  logic [3:0]       mark_grant;
  logic [1:0]       mark_last;
  loss_mark_t       mark_next;
  loss_mark_t       pool_mark;
  loss_mark_t [3:0] bank_mark;

  always_comb begin
    mark_grant = round_robin(mark_request, mark_last);
    mark_next.valid = (mark_request != 4'b0000);
    mark_next.lane = lane_of(mark_grant);
    mark_next.all = request_beat[lane_of(mark_grant)].loss_all;
    mark_next.onu = request_beat[lane_of(mark_grant)].onu;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      mark_last <= 2'd0;
      pool_mark.valid <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_mark[bank].valid <= 1'b0;
      end
    end else begin
      if (mark_next.valid) begin
        mark_last <= mark_next.lane;
      end
      pool_mark.valid <= mark_next.valid;
      for (int bank = 0; bank < 4; bank++) begin
        bank_mark[bank].valid <= mark_next.valid;
      end
    end
  end

  always_ff @(posedge clock) begin
    pool_mark.lane <= mark_next.lane;
    pool_mark.all <= mark_next.all;
    pool_mark.onu <= mark_next.onu;
    for (int bank = 0; bank < 4; bank++) begin
      bank_mark[bank].lane <= mark_next.lane;
      bank_mark[bank].all <= mark_next.all;
      bank_mark[bank].onu <= mark_next.onu;
    end
  end

  stream_queue #(.DEPTH(QUEUE_DEPTH)) u_queue (
    .clock          (clock),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_lane       (dec_lane),
    .dec_kind       (dec_kind),
    .dec_data       (dec_data),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_burst_last (dec_burst_last),
    .consume        (|consume),
    .present_valid  (present_valid),
    .present_lane   (present_lane),
    .present        (present),
    .dropped        (queue_dropped)
  );

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    header_parser u_parser (
      .clock             (clock),
      .rst_n             (rst_n),
      .present_valid     (present_valid && (present_lane == 2'(lane))),
      .present           (present),
      .consume           (consume[lane]),
      .lane_ready        (lane_ready[lane]),
      .gt_data           (gt_data[lane]),
      .gt_read           (gt_read[lane]),
      .gt_row            (gt_row[lane]),
      .hold              (hold[lane]),
      .payload           (payload[lane]),
      .ev_hec_error      (ev_hec_error[lane]),
      .ev_bip_error      (ev_bip_error[lane]),
      .ev_portid_dropped (ev_portid_dropped[lane]),
      .loss_count        (loss_count[lane]),
      .parse_busy        (parse_busy[lane]),
      .parse_half        (parse_half[lane]),
      .start_taken       (start_taken[lane]),
      .start_taken_half  (start_taken_half[lane])
    );

    reassembly_lane #(.LANE(2'(lane)), .POOL_DEPTH(POOL_DEPTH)) u_lane (
      .clock              (clock),
      .rst_n              (rst_n),
      .payload            (payload[lane]),
      .hold               (hold[lane]),
      .flag_valid         (flag_valid),
      .flag_lane          (flag_lane),
      .flag_uncorrectable (flag_uncorrectable),
      .flag_count         (flag_count[lane]),
      .flag_seen          (flag_seen[lane]),
      .deposit_request    (deposit_request[lane]),
      .deposit_beat       (deposit_beat[lane]),
      .deposit_codeword   (deposit_codeword[lane]),
      .deposit_wait       (deposit_wait[lane]),
      .deposit_grant      (deposit_grant[lane]),
      .release_blocked    (release_blocked[lane]),
      .pooled_valid       (pooled_valid),
      .pooled_lane        (pooled_lane),
      .pooled_port        (pooled_port),
      .request_valid      (request_valid[lane]),
      .request_beat       (request_beat[lane]),
      .request_grant      (request_grant[lane]),
      .mark_request       (mark_request[lane]),
      .mark_grant         (mark_grant[lane])
    );
  end

  hold_pool #(.DEPTH(POOL_DEPTH)) u_pool (
    .clock            (clock),
    .rst_n            (rst_n),
    .deposit_request  (deposit_request),
    .deposit_beat     (deposit_beat),
    .deposit_codeword (deposit_codeword),
    .deposit_wait     (deposit_wait),
    .deposit_grant    (deposit_grant),
    .flag_count       (flag_count),
    .flag_seen        (flag_seen),
    .release_blocked  (release_blocked),
    .release_request  (release_request),
    .release_lane     (release_lane),
    .release_beat     (release_beat),
    .release_grant    (release_grant),
    .mark             (pool_mark),
    .pooled_valid     (pooled_valid),
    .pooled_lane      (pooled_lane),
    .pooled_port      (pooled_port)
  );

  context_crossbar u_crossbar (
    .clock         (clock),
    .rst_n         (rst_n),
    .request_valid (request_valid),
    .request_beat  (request_beat),
    .request_grant (request_grant),
    .pool_valid    (release_request),
    .pool_lane     (release_lane),
    .pool_beat     (release_beat),
    .pool_grant    (release_grant),
    .accept_one    (accept_one),
    .accept_two    (accept_two),
    .follow_one    (follow_one),
    .follow_two    (follow_two),
    .follow_row    (follow_row),
    .bank_valid    (bank_valid),
    .bank_lane     (bank_lane),
    .bank_beat     (bank_beat)
  );

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    context_bank #(.BANK(2'(bank))) u_bank (
      .clock        (clock),
      .rst_n        (rst_n),
      .in_valid     (bank_valid[bank]),
      .in_lane      (bank_lane[bank]),
      .in_beat      (bank_beat[bank]),
      .accept_one   (accept_one[bank]),
      .accept_two   (accept_two[bank]),
      .follow_one   (follow_one[bank]),
      .follow_two   (follow_two[bank]),
      .follow_row   (follow_row[bank]),
      .out_valid    (out_valid[bank]),
      .out_beat     (out_beat[bank]),
      .out_pop      (out_pop[bank]),
      .sweep_done   (bank_swept[bank]),
      .mark         (bank_mark[bank]),
      .pooled_valid (pooled_valid),
      .pooled_lane  (pooled_lane),
      .pooled_port  (pooled_port)
    );
  end

  assign sweep_done = &bank_swept;

  egress_arbiter u_egress (
    .clock        (clock),
    .rst_n        (rst_n),
    .bank_valid   (out_valid),
    .bank_beat    (out_beat),
    .bank_pop     (out_pop),
    .egr_data     (egr_data),
    .egr_port_id  (egr_port_id),
    .egr_sop      (egr_sop),
    .egr_eop      (egr_eop),
    .egr_bytes    (egr_bytes),
    .egr_error    (egr_error),
    .egr_valid    (egr_valid),
    .ev_sdu_error (ev_sdu_error)
  );

  // Markers that leave without a parse, for the grant manager's guard: a lost marker that its
  // parser takes, a start or lost marker dropped at the full queue, and the loss item of a lane
  // reset taken or dropped. One item is taken or dropped in a cycle, never both.
  logic is_marker;
  logic is_reset_loss;
  logic arrival_marker;
  logic arrival_reset_loss;

  assign is_marker = (present.kind == deframer_pkg::KIND_LOST) && !present.data[ITEM_UNMARKED];
  assign is_reset_loss = (present.kind == deframer_pkg::KIND_LOST) && present.data[ITEM_UNMARKED];
  assign arrival_marker = queue_dropped && ((dec_kind == deframer_pkg::KIND_START) ||
                          ((dec_kind == deframer_pkg::KIND_LOST) && !dec_data[ITEM_UNMARKED]));
  assign arrival_reset_loss = queue_dropped && (dec_kind == deframer_pkg::KIND_LOST) && dec_data[ITEM_UNMARKED];

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      marker_gone <= 4'b0000;
      marker_gone_half <= 4'b0000;
      reset_gone <= 4'b0000;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        marker_gone[lane] <= (consume[lane] && is_marker) || (arrival_marker && (dec_lane == 2'(lane)));
        marker_gone_half[lane] <= consume[lane] ? present.data[deframer_pkg::MARK_ROW_LSB + 7]
                                                : dec_data[deframer_pkg::MARK_ROW_LSB + 7];
        reset_gone[lane] <= (consume[lane] && is_reset_loss) || (arrival_reset_loss && (dec_lane == 2'(lane)));
      end
    end
  end

endmodule
