// Reassembly lane: packs each fragment's payload into 128-bit beats for the context banks.
// We keep the lane's codeword flags in a table indexed by codeword number, so that a fragment
// carries the OR of the flags of every codeword that held its header or payload. A last beat
// whose codeword flag is still unknown goes to the shared hold pool, while later beats of other
// Port-IDs go on past it, so a flag that comes late in a codeword does not stop the parser.
// A loss goes into the ready queue as a mark behind the beats of its step, so the banks mark
// their rows in the lane's order.
module reassembly_lane
  import reassembly_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0,
  parameter int POOL_DEPTH = 6
) (
  input  logic                       clock,
  input  logic                       rst_n,
  input  payload_step_t              payload,
  output logic                       hold,
  input  logic                       flag_valid,
  input  logic [1:0]                 flag_lane,
  input  logic                       flag_uncorrectable,
  output logic [3:0]                 flag_count,
  output logic [15:0]                flag_seen,
  output logic                       deposit_request,
  output fragment_beat_t             deposit_beat,
  output logic [3:0]                 deposit_codeword,
  output logic                       deposit_wait,
  input  logic                       deposit_grant,
  output logic                       release_blocked,
  input  logic [POOL_DEPTH-1:0]      pooled_valid,
  input  logic [POOL_DEPTH-1:0][1:0] pooled_lane,
  input  logic [POOL_DEPTH-1:0][9:0] pooled_port,
  output logic                       request_valid,
  output fragment_beat_t             request_beat,
  input  logic                       request_grant,
  output logic                       mark_request,
  input  logic                       mark_grant
);

  // Codeword flags by codeword number, modulo 16. A codeword's flag is known once the count
  // differs from its number: the count never lags the codeword that the lane works on, and it
  // leads by no more than the codewords that fit between the decoder and the lane.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      flag_count <= 4'd0;
    end else if (flag_valid && (flag_lane == LANE)) begin
      flag_count <= flag_count + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (flag_valid && (flag_lane == LANE)) begin
      flag_seen[flag_count] <= flag_uncorrectable;
    end
  end

  // Fragment in progress
  logic [9:0]       fragment_port;
  logic             fragment_lf;
  logic [9:0]       fragment_onu;
  logic             fragment_error;
  logic [3:0]       fragment_codeword;
  logic             fragment_sent;
  logic [2:0][31:0] part_words;
  logic [1:0]       part_count;
  logic             pend;
  logic [4:0]       pend_bytes;
  logic             pend_error;
  logic             pend_cut;
  logic [3:0]       pend_codeword;

  // Ready queue, two slots with the head at the read index
  fragment_beat_t [1:0] ready_slot;
  logic                 ready_read;
  logic [1:0]           ready_count;

  // Skid: a step that cannot be taken waits here, and the parser stops on the registered flag,
  // so no path runs from the lane's placement back into the parser
  logic          skid_valid;
  payload_step_t skid;
  payload_step_t step;

  assign step = skid_valid ? skid : payload;

  // Descriptor as the step leaves it
  logic        in_any;
  logic        ending;
  logic [9:0]  current_port;
  logic        current_lf;
  logic [9:0]  current_onu;
  logic        current_sent;
  logic [3:0]  base_codeword;
  logic        base_error;
  logic        crossing;
  logic        current_error;
  logic [3:0]  current_codeword;

  assign in_any = (step.count != 2'd0) || step.start || step.finish || step.cut || step.loss;
  assign ending = step.finish || step.cut;
  assign current_port = step.start ? step.port_id : fragment_port;
  assign current_lf = step.start ? step.lf : fragment_lf;
  assign current_onu = step.start ? step.onu : fragment_onu;
  assign current_sent = step.start ? 1'b0 : fragment_sent;
  assign base_codeword = step.start ? step.start_codeword : fragment_codeword;
  assign base_error = step.start ? 1'b0 : fragment_error;
  assign crossing = (step.start || (step.count != 2'd0) || step.finish) &&
                    (step.codeword != base_codeword);
  assign current_error = base_error || (crossing && flag_seen[base_codeword]);
  assign current_codeword = crossing ? step.codeword : base_codeword;

  // Word slots: the partial beat first, then the step's words
  logic [2:0]       last_size;
  logic [31:0]      end_mask;
  logic [31:0]      word_early;
  logic [31:0]      word_late;
  logic [4:0][31:0] slots;
  logic [2:0]       total;

  assign last_size = (step.last_bytes == 2'd0) ? 3'd4 : {1'b0, step.last_bytes};
  assign end_mask = {8'hFF, (last_size > 3'd1) ? 8'hFF : 8'h00,
                     (last_size > 3'd2) ? 8'hFF : 8'h00, (last_size > 3'd3) ? 8'hFF : 8'h00};
  assign word_early = step.words[63:32] &
                      ((step.finish && (step.count == 2'd1)) ? end_mask : 32'hFFFF_FFFF);
  assign word_late = step.words[31:0] &
                     ((step.finish && (step.count == 2'd2)) ? end_mask : 32'hFFFF_FFFF);
  assign total = 3'(part_count) + 3'(step.count);

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      if (index < int'(part_count)) begin
        slots[index] = part_words[index];
      end else if (index == int'(part_count)) begin
        slots[index] = word_early;
      end else if (index == int'(part_count) + 1) begin
        slots[index] = word_late;
      end else begin
        slots[index] = 32'h0000_0000;
      end
    end
  end

  // Beat from the packer
  logic           packed_exists;
  logic           packed_last;
  logic [2:0]     packed_count;
  logic           packed_known;
  logic           pend_create;
  fragment_beat_t packed_beat;

  assign packed_exists = (total >= 3'd4) || ending;
  assign packed_last = ending && (total <= 3'd4);
  assign packed_count = (total >= 3'd4) ? 3'd4 : total;
  assign packed_known = (flag_count != current_codeword);
  assign pend_create = ending && (total == 3'd5);

  always_comb begin
    packed_beat.data = {slots[0], slots[1], slots[2], slots[3]};
    if (!packed_last) begin
      packed_beat.bytes = 5'd16;
    end else if (step.cut) begin
      packed_beat.bytes = {packed_count, 2'b00};
    end else begin
      packed_beat.bytes = {packed_count - 3'd1, 2'b00} + 5'(last_size);
    end
    packed_beat.port_id = current_port;
    packed_beat.first = !current_sent;
    packed_beat.last = packed_last;
    packed_beat.lf = current_lf;
    packed_beat.error = packed_last &&
                        (step.cut || current_error || (packed_known && flag_seen[current_codeword]));
    packed_beat.onu = current_onu;
    packed_beat.passed = 1'b0;
    packed_beat.loss = 1'b0;
    packed_beat.loss_all = 1'b0;
  end

  // Deferred last beat, when a step both fills a beat and ends the fragment one word later
  logic           pend_known;
  fragment_beat_t pend_beat;

  assign pend_known = (flag_count != pend_codeword);

  always_comb begin
    pend_beat.data = {part_words[0], 96'h0};
    pend_beat.bytes = pend_bytes;
    pend_beat.port_id = fragment_port;
    pend_beat.first = 1'b0;
    pend_beat.last = 1'b1;
    pend_beat.lf = fragment_lf;
    pend_beat.error = pend_cut || pend_error || (pend_known && flag_seen[pend_codeword]);
    pend_beat.onu = fragment_onu;
    pend_beat.passed = 1'b0;
    pend_beat.loss = 1'b0;
    pend_beat.loss_all = 1'b0;
  end

  // Loss marks. A step's loss follows its beats: it leaves with the step when the step makes no
  // beat, and otherwise waits here for the step's beats, the deferred one included.
  logic           mark_wait;
  logic           mark_wait_all;
  logic [9:0]     mark_wait_onu;
  logic           mark_now;
  logic           mark_exists;
  fragment_beat_t mark_beat;

  assign mark_now = step.loss && !packed_exists;
  assign mark_exists = mark_wait || mark_now;

  always_comb begin
    mark_beat = '0;
    mark_beat.loss = 1'b1;
    mark_beat.loss_all = mark_wait ? mark_wait_all : step.loss_all;
    mark_beat.onu = mark_wait ? mark_wait_onu : step.loss_onu;
  end

  // Placement: hold pool, ready queue or wait
  logic           message_exists;
  fragment_beat_t message;
  logic           message_to_hold;
  logic           flag_wait;
  logic           conflict;
  logic           placed;
  logic           consume_in;

  logic           message_mark;
  logic           marks_queued;

  assign message_mark = !pend && (mark_wait || !packed_exists);
  assign message_exists = pend || packed_exists || mark_exists;
  assign message = pend ? pend_beat : (message_mark ? mark_beat : packed_beat);
  assign flag_wait = pend ? (!pend_cut && !pend_known) : (!message_mark && packed_last && !step.cut && !packed_known);
  assign message_to_hold = !message_mark && (flag_wait || conflict);

  // A pooled beat carries the error of its earlier codewords; the pool adds its own flag
  always_comb begin
    deposit_beat = message;
    deposit_beat.error = flag_wait ? (pend ? pend_error : current_error) : message.error;
    conflict = 1'b0;
    for (int index = 0; index < POOL_DEPTH; index++) begin
      conflict = conflict || (pooled_valid[index] && (pooled_lane[index] == LANE) &&
                              (pooled_port[index] == message.port_id));
    end
  end

  // A beat enters the pool only while no mark waits in the ready queue, so every pooled beat of
  // the lane is older than the marks that the banks apply
  assign deposit_request = message_exists && message_to_hold && !marks_queued;
  assign deposit_codeword = pend ? pend_codeword : current_codeword;
  assign deposit_wait = flag_wait;
  assign placed = message_exists && (message_to_hold ? deposit_grant : (ready_count != 2'd2));
  assign consume_in = in_any && !pend && !mark_wait && (!(packed_exists || mark_now) || placed);

  // The parser's stop is a copy of skid_valid, so that its fan-out into the parser stays apart
  // from the step select
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      skid_valid <= in_any && !consume_in;
      hold <= in_any && !consume_in;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      mark_wait <= 1'b0;
    end else if (consume_in) begin
      mark_wait <= step.loss && packed_exists;
    end else if (mark_wait && !pend && placed) begin
      mark_wait <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (consume_in) begin
      mark_wait_all <= step.loss_all;
      mark_wait_onu <= step.loss_onu;
    end
  end

  always_ff @(posedge clock) begin
    if (!skid_valid) begin
      skid <= payload;
    end
  end

  // Fragment state
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      part_count <= 2'd0;
      pend <= 1'b0;
      fragment_sent <= 1'b0;
    end else if (consume_in) begin
      fragment_sent <= packed_exists || current_sent;
      pend <= pend_create;
      if (total >= 3'd4) begin
        part_count <= (ending && !pend_create) ? 2'd0 : 2'(total - 3'd4);
      end else if (ending) begin
        part_count <= 2'd0;
      end else begin
        part_count <= 2'(total);
      end
    end else if (pend && placed) begin
      pend <= 1'b0;
      part_count <= 2'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (consume_in) begin
      fragment_port <= current_port;
      fragment_lf <= current_lf;
      fragment_onu <= current_onu;
      fragment_error <= current_error;
      fragment_codeword <= current_codeword;
      pend_bytes <= step.cut ? 5'd4 : 5'(last_size);
      pend_error <= current_error;
      pend_cut <= step.cut;
      pend_codeword <= current_codeword;
      if (total >= 3'd4) begin
        part_words[0] <= slots[4];
      end else begin
        part_words <= {slots[2], slots[1], slots[0]};
      end
    end
  end

  // Ready queue updates. A free slot takes the candidate beat every cycle, so the late push
  // decision steers only the count.
  logic           ready_push;
  logic           ready_pop;
  fragment_beat_t ready_data;
  logic           ready_write;

  assign ready_push = placed && !message_to_hold;
  assign ready_pop = request_grant || mark_grant;
  assign ready_data = message;
  assign ready_write = ready_read ^ ready_count[0];

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      ready_count <= 2'd0;
      ready_read <= 1'b0;
    end else begin
      ready_count <= ready_count + 2'(ready_push) - 2'(ready_pop);
      ready_read <= ready_read ^ ready_pop;
    end
  end

  always_ff @(posedge clock) begin
    if (ready_count != 2'd2) begin
      ready_slot[ready_write] <= ready_data;
    end
  end

  // The pool's oldest beat waits while this lane's ready queue holds a beat of its Port-ID,
  // which came first
  always_comb begin
    release_blocked = 1'b0;
    for (int index = 0; index < 2; index++) begin
      release_blocked = release_blocked ||
                        ((2'(index) < ready_count) && !ready_slot[ready_read ^ 1'(index)].loss &&
                         (ready_slot[ready_read ^ 1'(index)].port_id == pooled_port[0]));
    end
    release_blocked = release_blocked && pooled_valid[0] && (pooled_lane[0] == LANE);
  end

  // A mark at the head leaves without a bank
  assign request_valid = (ready_count != 2'd0) && !ready_slot[ready_read].loss;
  assign mark_request = (ready_count != 2'd0) && ready_slot[ready_read].loss;
  assign request_beat = ready_slot[ready_read];
  assign marks_queued = ((ready_count != 2'd0) && ready_slot[ready_read].loss) ||
                        ((ready_count == 2'd2) && ready_slot[!ready_read].loss);

endmodule
