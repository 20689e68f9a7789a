// Four lanes to four context banks, round robin per bank. Port-ID bits 1:0 select the bank.
// A bank is offered only the beats that it can take this cycle, so a lane that is not granted
// keeps its beat at the head of its ready queue and asks again. A beat of the row that the
// bank took in the cycle before needs no read, and the bank can take it beside a write.
// The hold pool's oldest beat comes first at its bank, since the beats behind it wait.
module context_crossbar
  import reassembly_pkg::*;
(
  input  logic                      clock,
  input  logic                      rst_n,
  input  logic [3:0]                request_valid,
  input  fragment_beat_t [3:0]      request_beat,
  output logic [3:0]                request_grant,
  input  logic                      pool_valid,
  input  logic [1:0]                pool_lane,
  input  fragment_beat_t            pool_beat,
  output logic                      pool_grant,
  input  logic [3:0]                accept_one,
  input  logic [3:0]                accept_two,
  input  logic [3:0]                follow_one,
  input  logic [3:0]                follow_two,
  input  logic [3:0][7:0]           follow_row,
  output logic [3:0]                bank_valid,
  output logic [3:0][1:0]           bank_lane,
  output fragment_beat_t [3:0]      bank_beat
);

  logic [3:0][1:0] last_lane;
  logic [3:0][3:0] want;
  logic [3:0]      double;
  logic [3:0][3:0] follows;
  logic            pool_double;
  logic [3:0]      pool_want;

  // A last beat of a good LF fragment may leave two egress beats
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      double[lane] = request_beat[lane].last && request_beat[lane].lf && !request_beat[lane].error;
    end
    pool_double = pool_beat.last && pool_beat.lf && !pool_beat.error;
    for (int bank = 0; bank < 4; bank++) begin
      pool_want[bank] = pool_valid && (pool_beat.port_id[1:0] == 2'(bank)) &&
                        ((pool_double ? accept_two[bank] : accept_one[bank]) ||
                         ((pool_beat.port_id[9:2] == follow_row[bank]) &&
                          (pool_double ? follow_two[bank] : follow_one[bank])));
      for (int lane = 0; lane < 4; lane++) begin
        follows[bank][lane] = (request_beat[lane].port_id[9:2] == follow_row[bank]) &&
                              (double[lane] ? follow_two[bank] : follow_one[bank]);
        want[bank][lane] = request_valid[lane] && (request_beat[lane].port_id[1:0] == 2'(bank)) &&
                           ((double[lane] ? accept_two[bank] : accept_one[bank]) ||
                            follows[bank][lane]);
      end
    end
  end

  // Round robin from the lane after the last one served, as one-hot grants
  logic [3:0][3:0] grant;

  always_comb begin
    request_grant = 4'b0000;
    pool_grant = |pool_want;
    for (int bank = 0; bank < 4; bank++) begin
      grant[bank] = pool_want[bank] ? 4'b0000 : round_robin(want[bank], last_lane[bank]);
      bank_valid[bank] = pool_want[bank] || (want[bank] != 4'b0000);
      bank_lane[bank] = pool_want[bank] ? pool_lane : lane_of(grant[bank]);
      bank_beat[bank] = pool_beat & {$bits(fragment_beat_t){pool_want[bank]}};
      for (int lane = 0; lane < 4; lane++) begin
        bank_beat[bank] = bank_beat[bank] | (request_beat[lane] & {$bits(fragment_beat_t){grant[bank][lane]}});
        request_grant[lane] = request_grant[lane] || grant[bank][lane];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (grant[bank] != 4'b0000) begin
          last_lane[bank] <= bank_lane[bank];
        end
      end
    end
  end

endmodule
