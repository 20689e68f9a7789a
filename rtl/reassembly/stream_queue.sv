// Corrected-stream queue ahead of the four header parsers, in arrival order.
// The stream carries at most one item a cycle for all lanes, so one queue and one set of header
// checks serve them. The head, or the arriving item when the queue is empty, is offered to the
// parser of its lane, and leaves when that parser has taken all of it. A parser that waits
// holds back the items behind it; that parser nearly always owns the codeword in flight. An
// item that finds the queue full is dropped, and the next stored item of its lane carries a cut
// mark, so that its parser records one loss there.
module stream_queue
  import deframer_pkg::*;
  import reassembly_pkg::*;
#(
  parameter int DEPTH = 18
) (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        dec_valid,
  input  logic [1:0]  dec_lane,
  input  logic [1:0]  dec_kind,
  input  logic [63:0] dec_data,
  input  logic        dec_first,
  input  logic        dec_last,
  input  logic        dec_burst_last,
  input  logic        consume,
  output logic        present_valid,
  output logic [1:0]  present_lane,
  output lane_entry_t present,
  output logic        dropped
);

  typedef struct packed {
    logic [1:0]  lane;
    lane_entry_t entry;
  } stream_item_t;

  // Header checks on arrival. A header that straddles two entries takes the upper share of
  // its lane's previous second word, so each lane keeps that share instead of the word.
  logic [3:0][11:0] previous_upper;
  logic [3:0]       previous_parity;
  logic [3:0][9:0]  burst_onu;
  logic [3:0]       pending_cut;
  logic [11:0]      early_upper;
  logic [11:0]      early_lower;
  logic             early_parity;
  logic [11:0]      late_upper;
  logic [11:0]      late_lower;
  logic             late_parity;
  logic             hec_aligned;
  logic             hec_straddle;
  logic             fs_hec_pass;
  stream_item_t     arrival;

  hec_syndrome u_early (
    .word   (dec_data[63:32]),
    .upper  (early_upper),
    .lower  (early_lower),
    .parity (early_parity)
  );

  hec_syndrome u_late (
    .word   (dec_data[31:0]),
    .upper  (late_upper),
    .lower  (late_lower),
    .parity (late_parity)
  );

  assign hec_aligned = ((early_upper ^ late_lower) == 12'h000) && !(early_parity ^ late_parity);
  assign hec_straddle = ((previous_upper[dec_lane] ^ early_lower) == 12'h000) &&
                        !(previous_parity[dec_lane] ^ early_parity);
  assign fs_hec_pass = (early_lower == 12'h000) && !early_parity;

  always_comb begin
    arrival.lane = dec_lane;
    arrival.entry.kind = dec_kind;
    arrival.entry.data = dec_data;
    arrival.entry.first = dec_first;
    arrival.entry.last = dec_last;
    arrival.entry.burst_last = dec_burst_last;
    arrival.entry.hec_aligned = hec_aligned;
    arrival.entry.hec_straddle = hec_straddle;
    arrival.entry.fs_hec_pass = fs_hec_pass;
    arrival.entry.fs_onu_match = (dec_data[63:54] == burst_onu[dec_lane]);
    arrival.entry.cut = pending_cut[dec_lane];
  end

  always_ff @(posedge clock) begin
    if (dec_valid && (dec_kind == KIND_DATA)) begin
      previous_upper[dec_lane] <= late_upper;
      previous_parity[dec_lane] <= late_parity;
    end
    if (dec_valid && (dec_kind == KIND_START)) begin
      burst_onu[dec_lane] <= dec_data[MARK_ONU_LSB +: 10];
    end
  end

  // Queue, head in entry 0. The empty flag is a register of its own because it selects the head
  // for every parser.
  stream_item_t [DEPTH-1:0] entries;
  logic [DEPTH:0]           at_count;
  logic                     queue_empty;
  logic                     direct;
  logic                     pop;
  logic [DEPTH-1:0]         place;
  logic                     overflow;
  logic                     store;
  stream_item_t             head;

  assign head = queue_empty ? arrival : entries[0];
  assign present_valid = !queue_empty || dec_valid;
  assign present_lane = head.lane;
  assign present = head.entry;

  // The arrival's place is the count, or one less after a pop. Both are decoded from the
  // one-hot count ahead of the parsers' consume, which arrives late in the cycle and then
  // only selects between them.
  assign direct = queue_empty && consume;
  assign pop = !queue_empty && consume;
  assign place = pop ? at_count[DEPTH:1] : at_count[DEPTH-1:0];
  assign overflow = dec_valid && !direct && !pop && at_count[DEPTH];
  assign store = dec_valid && !direct && !overflow;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      at_count <= {{DEPTH{1'b0}}, 1'b1};
      queue_empty <= 1'b1;
      pending_cut <= 4'b0000;
    end else begin
      if (pop && !store) begin
        at_count <= at_count >> 1;
        queue_empty <= at_count[1];
      end else if (store && !pop) begin
        at_count <= at_count << 1;
        queue_empty <= 1'b0;
      end
      if (overflow) begin
        pending_cut[dec_lane] <= 1'b1;
      end else if (dec_valid) begin
        pending_cut[dec_lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (store && place[index]) begin
        entries[index] <= arrival;
      end else if (pop && (index < DEPTH - 1)) begin
        entries[index] <= entries[index + 1];
      end
    end
  end

  // Arrival dropped at the full queue, for the grant manager's count of markers in flight
  assign dropped = overflow;

endmodule
