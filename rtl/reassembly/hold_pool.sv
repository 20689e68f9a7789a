// Last beats that wait for their codeword flag, shared by the four reassembly lanes.
// The decoder sends one codeword at a time and its flag comes partway through it, so the beats
// that wait at any moment nearly all belong to one lane, and a shared pool serves that lane
// with more entries than a queue of its own. Beats leave in the order they came, each once its
// lane's flag count has passed its codeword, or at once if it waits only behind an earlier
// beat of its Port-ID. The oldest beat asks the crossbar for its bank beside the lanes' own
// beats, once its lane's ready queue holds no beat of its Port-ID. A loss mark of a lane comes
// after every pooled beat of that lane, so the banks leave the rows of those beats alone and
// the youngest pooled beat of each row carries the mark to its bank instead.
module hold_pool
  import reassembly_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic                  clock,
  input  logic                  rst_n,
  input  logic [3:0]            deposit_request,
  input  fragment_beat_t [3:0]  deposit_beat,
  input  logic [3:0][3:0]       deposit_codeword,
  input  logic [3:0]            deposit_wait,
  output logic [3:0]            deposit_grant,
  input  logic [3:0][3:0]       flag_count,
  input  logic [3:0][15:0]      flag_seen,
  input  logic [3:0]            release_blocked,
  output logic                  release_request,
  output logic [1:0]            release_lane,
  output fragment_beat_t        release_beat,
  input  logic                  release_grant,
  input  loss_mark_t            mark,
  output logic [DEPTH-1:0]      pooled_valid,
  output logic [DEPTH-1:0][1:0] pooled_lane,
  output logic [DEPTH-1:0][9:0] pooled_port
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    fragment_beat_t beat;
    logic [1:0]     lane;
    logic [3:0]     codeword;
    logic           wait_flag;
  } pooled_t;

  pooled_t [DEPTH-1:0]   entries;
  logic [COUNT_BITS-1:0] count;
  logic [1:0]            last_lane;

  // Release of the oldest beat
  pooled_t               head;
  logic                  release_head;
  logic [COUNT_BITS-1:0] place;

  assign head = entries[0];
  assign release_request = (count != '0) && (!head.wait_flag || (flag_count[head.lane] != head.codeword)) &&
                           !release_blocked[head.lane];
  assign release_head = release_request && release_grant;
  assign release_lane = head.lane;
  assign place = count - COUNT_BITS'(release_head);

  // Youngest pooled beat of each lane and Port-ID, and the marks that pass it
  logic [DEPTH-1:0] youngest;
  logic [DEPTH-1:0] passing;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      youngest[index] = 1'b1;
      for (int later = index + 1; later < DEPTH; later++) begin
        youngest[index] = youngest[index] &&
                          !((COUNT_BITS'(later) < count) && (entries[later].lane == entries[index].lane) &&
                            (entries[later].beat.port_id == entries[index].beat.port_id));
      end
      passing[index] = mark.valid && (COUNT_BITS'(index) < count) && youngest[index] &&
                       (entries[index].lane == mark.lane) &&
                       (mark.all || (entries[index].beat.onu == mark.onu));
    end
  end

  always_comb begin
    release_beat = head.beat;
    release_beat.error = head.beat.error || (head.wait_flag && flag_seen[head.lane][head.codeword]);
    release_beat.passed = head.beat.passed || passing[0];
  end

  // One deposit a cycle, round robin from the lane after the last one served
  logic       deposit;
  logic [1:0] chosen;
  pooled_t    arriving;

  logic [3:0] grant;

  always_comb begin
    grant = round_robin(deposit_request, last_lane);
    deposit = (deposit_request != 4'b0000) && (count != COUNT_BITS'(DEPTH));
    chosen = lane_of(grant);
    deposit_grant = grant & {4{deposit}};
    arriving.beat = deposit_beat[chosen];
    arriving.lane = chosen;
    arriving.codeword = deposit_codeword[chosen];
    arriving.wait_flag = deposit_wait[chosen];
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      count <= '0;
      last_lane <= 2'd0;
    end else begin
      count <= place + COUNT_BITS'(deposit);
      if (deposit) begin
        last_lane <= chosen;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (deposit && (place == COUNT_BITS'(index))) begin
        entries[index] <= arriving;
      end else if (release_head && (index < DEPTH - 1)) begin
        entries[index] <= entries[index + 1];
        entries[index].beat.passed <= entries[index + 1].beat.passed || passing[index + 1];
      end else begin
        entries[index].beat.passed <= entries[index].beat.passed || passing[index];
      end
    end
  end

  // Pooled beats, for each lane's check that a later beat of one Port-ID does not pass them
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      pooled_valid[index] = (COUNT_BITS'(index) < count);
      pooled_lane[index] = entries[index].lane;
      pooled_port[index] = entries[index].beat.port_id;
    end
  end

endmodule
