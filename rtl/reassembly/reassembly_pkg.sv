// Formats passed between the parsing and reassembly units
package reassembly_pkg;

  // Data bit 63 of a loss or dropped-codeword item that no marker carries, such as a lane
  // reset's loss, whose owner is unknown
  localparam int ITEM_UNMARKED = 63;

  // Lane queue entry: a corrected-stream item with its header checks
  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
    logic        first;
    logic        last;
    logic        burst_last;
    logic        hec_aligned;
    logic        hec_straddle;
    logic        fs_hec_pass;
    logic        fs_onu_match;
    logic        cut;
  } lane_entry_t;

  // Burst-level step to the frame splitter. Index 0 is the earlier word (data 63:32). The
  // step's losses reach the ONU of its lost marker, or else the burst's own ONU, or every SDU of
  // the lane. The marker's start and ONU-ID are copied for the frame stage, so that their
  // load stays off the splitter's paths.
  typedef struct packed {
    logic        start;
    logic        stop;
    logic [1:0]  losses;
    logic        loss_marker;
    logic        loss_all;
    logic        marker_start;
    logic [9:0]  marker_onu;
    logic [1:0]  word_valid;
    logic [1:0]  word_begin;
    logic [1:0]  word_tail;
    logic [16:0] room_early;
    logic [16:0] room_late;
    logic [63:0] data;
    logic        hec_aligned;
    logic        hec_straddle;
    logic [3:0]  codeword;
  } parse_step_t;

  // Payload words of one fragment, from the parser to its reassembly lane. A loss recorded in
  // the step comes after the step's words, and reaches one ONU or the whole lane.
  typedef struct packed {
    logic [1:0]  count;
    logic [63:0] words;
    logic        start;
    logic [9:0]  port_id;
    logic        lf;
    logic [9:0]  onu;
    logic        loss;
    logic        loss_all;
    logic [9:0]  loss_onu;
    logic [3:0]  start_codeword;
    logic        finish;
    logic [1:0]  last_bytes;
    logic        cut;
    logic [3:0]  codeword;
  } payload_step_t;

  // Fragment beat from a reassembly lane to a context bank. The ONU is the owner that the
  // beat writes into its row. A loss that came after the beat while it waited in the hold pool
  // sets passed, and the bank then marks the row after the beat. In a lane's ready queue the
  // same format also carries a loss mark (loss set, its reach in onu and loss_all).
  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic [9:0]   port_id;
    logic         first;
    logic         last;
    logic         lf;
    logic         error;
    logic [9:0]   onu;
    logic         passed;
    logic         loss;
    logic         loss_all;
  } fragment_beat_t;

  // Loss mark applied to the rows of every bank: the lane and the reach
  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic       all;
    logic [9:0] onu;
  } loss_mark_t;

  // Egress beat from a context bank
  typedef struct packed {
    logic [127:0] data;
    logic [9:0]   port_id;
    logic [4:0]   bytes;
    logic         sop;
    logic         eop;
    logic         error;
    logic [1:0]   lane;
  } egress_beat_t;

  // Frame splitter modes
  typedef enum logic [2:0] {
    MODE_SKIP = 3'd0,
    MODE_HEADER = 3'd1,
    MODE_HEADER_LOW = 3'd2,
    MODE_PAYLOAD = 3'd3,
    MODE_DROP = 3'd4
  } frame_mode_t;

  // One-hot round robin among four requesters, from the one after the last served
  function automatic logic [3:0] round_robin(input logic [3:0] want, input logic [1:0] last);
    logic [3:0] after;
    logic [3:0] ahead;
    after = 4'b1110 << last;
    ahead = want & after;
    if (ahead != 4'b0000) begin
      return ahead & (~ahead + 4'b0001);
    end
    return want & (~want + 4'b0001);
  endfunction

  function automatic logic [1:0] lane_of(input logic [3:0] one_hot);
    logic [1:0] index;
    index = 2'd0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      index = index | (one_hot[bit_index] ? 2'(bit_index) : 2'd0);
    end
    return index;
  endfunction

  // Header code g = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 without its top term
  localparam logic [11:0] HEC_POLY = 12'h539;

  // Bit j of x^i mod g for i = 0 to 62, as the mask of syndrome bit j
  function automatic logic [62:0] syndrome_mask(input logic [3:0] bit_index);
    logic [11:0] power;
    logic [62:0] mask;
    power = 12'h001;
    mask = '0;
    for (int exponent = 0; exponent < 63; exponent++) begin
      mask[exponent] = power[bit_index];
      power = {power[10:0], 1'b0} ^ (power[11] ? HEC_POLY : 12'h000);
    end
    return mask;
  endfunction

endpackage
