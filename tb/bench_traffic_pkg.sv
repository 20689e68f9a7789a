// Testbench traffic: SDUs, ONU sources, burst building, expected outcomes and egress matching
package bench_traffic_pkg;

  import bench_code_pkg::*;

  // Allowed outcomes of one SDU at egress
  localparam int OUT_GOOD = 1;
  localparam int OUT_ERROR = 2;
  localparam int OUT_ABSENT = 4;

  // What happens to a granted burst
  localparam int BURST_NORMAL = 0;
  localparam int BURST_MISSING = 1;
  localparam int BURST_BAD_DELIMITER = 2;
  localparam int BURST_BAD_FS_HEC = 3;
  localparam int BURST_WRONG_ONU = 4;
  localparam int BURST_REFUSED = 5;
  localparam int BURST_ORPHAN = 6;
  localparam int BURST_EXTERNAL = 7;
  localparam int BURST_DROPPED = 8;

  localparam int FRAME_DATA = 0;
  localparam int FRAME_IDLE = 1;
  localparam int FRAME_PLI0 = 2;
  localparam int FRAME_BADPORT = 3;
  localparam int FRAME_OVERRUN = 4;

  localparam int CTX_CLOSED = 0;
  localparam int CTX_DISCARD = 1;
  localparam int CTX_OPEN = 2;

  // Reach of a loss beyond one ONU
  localparam int WHOLE_LANE = -1;

  // Codeword error classes
  localparam int CW_CLEAN = 0;
  localparam int CW_SOME = 1;
  localparam int CW_FULL_T = 2;
  localparam int CW_BEYOND = 3;
  localparam int CW_RANDOM = -1;

  // Per-lane counters, in register order from offset 8
  localparam int C_BURSTS = 0;
  localparam int C_BURSTS_LOST = 1;
  localparam int C_CW_CORRECTED = 2;
  localparam int C_CW_UNCORRECTABLE = 3;
  localparam int C_CW_DROPPED = 4;
  localparam int C_HEC_ERRORS = 5;
  localparam int C_BIP_ERRORS = 6;
  localparam int C_SDU_ERRORS = 7;
  localparam int C_GRANTS_DROPPED = 8;
  localparam int C_LOSS_COUNT = 9;
  localparam int C_PORTID_DROPPED = 10;
  localparam int COUNTERS = 11;

  localparam logic [31:0] IDLE_WORD = 32'hAAAA_AAAA;
  localparam int UNUSED_PORT_BASE = 1008;

  function automatic string counter_name(int index);
    case (index)
      C_BURSTS: return "BURSTS";
      C_BURSTS_LOST: return "BURSTS_LOST";
      C_CW_CORRECTED: return "CW_CORRECTED";
      C_CW_UNCORRECTABLE: return "CW_UNCORRECTABLE";
      C_CW_DROPPED: return "CW_DROPPED";
      C_HEC_ERRORS: return "HEC_ERRORS";
      C_BIP_ERRORS: return "BIP_ERRORS";
      C_SDU_ERRORS: return "SDU_ERRORS";
      C_GRANTS_DROPPED: return "GRANTS_DROPPED";
      C_LOSS_COUNT: return "LOSS_COUNT";
      default: return "PORTID_DROPPED";
    endcase
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // A ternary of two literals is sized like a vector in some simulators, which pads the
  // shorter one, so messages pick their words through strings
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  int bench_errors = 0;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL %s", message);
    bench_errors++;
  endfunction

  class sdu_c;
    int id;
    int port;
    int lane;
    int epoch;
    byte unsigned data[];
    int placed;
    int mask;
    bit resolved;
    bit fed_any;
    real last_time;
    int fates[$];
    int mask_no;
    string note;

    function new(int id, int port, int lane, int epoch, int length);
      this.id = id;
      this.port = port;
      this.lane = lane;
      this.epoch = epoch;
      data = new[length];
      foreach (data[i]) begin
        data[i] = 8'($urandom);
      end
      placed = 0;
      mask = 0;
      resolved = 1'b0;
      fed_any = 1'b0;
      last_time = 0.0;
      mask_no = 0;
      note = "";
    endfunction
  endclass

  class onu_c;
    int lane;
    int onu_id;
    int ports[$];
    int preferred[$];
    sdu_c current;

    function new(int lane, int onu_id);
      this.lane = lane;
      this.onu_id = onu_id;
      current = null;
    endfunction
  endclass

  class xgem_c;
    int kind;
    int port;
    int pli;
    bit lf;
    int header_pos;
    int payload_pos;
    int payload_len;
    sdu_c sdu;
    bit first;
    bit hec_bad;
    int alloc;

    function new(int kind);
      this.kind = kind;
      sdu = null;
      first = 1'b0;
      hec_bad = 1'b0;
      lf = 1'b1;
      payload_len = 0;
    endfunction
  endclass

  class alloc_c;
    int words;
    bit dbru;
    int alloc_id;
    bit hec_fail;
    bit overrun;
    bit badport_first;
    xgem_c preset[$];

    function new(int words, bit dbru);
      this.words = words;
      this.dbru = dbru;
      alloc_id = rand_range(0, 16383);
      hec_fail = 1'b0;
      overrun = 1'b0;
      badport_first = 1'b0;
    endfunction
  endclass

  class burst_c;
    int lane;
    int rate;
    int onu_index;
    int onu_id;
    int start;
    int kind;
    alloc_c allocs[$];
    int fs_words;
    bit bip_bad;
    int size_mode;
    int cw_force[$];
    int delimiter_errors;
    int error_split;
    bit near_misses;
    int lead_before;
    int lead_after;
    int extra_words;
    int bit_offset;
    int gap_count;
    bit built;
    bit stress;
    int phase;
    xgem_c frames[$];
    byte unsigned fs[];
    int cw_count;
    int cw_errors[$];
    bit cw_uncorrectable[$];
    logic [31:0] seg_data[$];
    bit seg_valid[$];
    int cw_end_index[$];
    real seg_time;
    real seg_target;
    real word_ns;
    int contribution[COUNTERS];
    logic [63:0] raw_grants[$];
    logic [63:0] sent_grants[$];

    function new(int lane, int rate, int start);
      this.lane = lane;
      this.rate = rate;
      this.start = start;
      kind = BURST_NORMAL;
      bip_bad = 1'b0;
      size_mode = -1;
      delimiter_errors = 0;
      error_split = 0;
      near_misses = 1'b0;
      built = 1'b0;
      stress = 1'b0;
      phase = 0;
      gap_count = 0;
      extra_words = 0;
      bit_offset = 0;
      seg_time = 0.0;
      for (int i = 0; i < COUNTERS; i++) begin
        contribution[i] = 0;
      end
      if (rate != 0) begin
        lead_before = 4;
        lead_after = 4;
      end else begin
        lead_before = 2;
        lead_after = 3;
      end
    endfunction

    function int two_t();
      return (rate != 0) ? 32 : 16;
    endfunction

    function int data_bytes();
      return (rate != 0) ? 216 : 232;
    endfunction

    function int codewords();
      return (4 * fs_words + data_bytes() - 1) / data_bytes();
    endfunction

    // Lane words that carry the burst after the delimiter
    function int burst_words();
      return fs_words + codewords() * two_t() / 4;
    endfunction

    function int delimiter_words();
      return (rate != 0) ? 2 : 1;
    endfunction

    // Lane words that the segment puts on the line, the last one holding the burst's last bit
    function int line_words();
      return lead_before + lead_after + extra_words + delimiter_words() + burst_words() + gap_count + ((bit_offset > 0) ? 1 : 0);
    endfunction

    function int multiplier();
      return (rate != 0) ? 1 : 4;
    endfunction

    // Lane words from the segment start to the end of the delimiter and of the burst
    function int segment_words();
      return lead_before + lead_after + extra_words + delimiter_words() + 1 + burst_words() + gap_count;
    endfunction

    // Segment word that ends codeword c, before gaps, used while planning
    function int planned_codeword_end(int c);
      int bytes;
      bytes = 0;
      for (int i = 0; i <= c; i++) begin
        if (i < codewords() - 1) begin
          bytes += data_bytes() + two_t();
        end else begin
          bytes += 4 * fs_words - (codewords() - 1) * data_bytes() + two_t();
        end
      end
      return lead_before + lead_after + extra_words + delimiter_words() + 1 + bytes / 4 + gap_count;
    endfunction
  endclass

  class frame_plan_c;
    int number;
    int phases;
    logic [3:0] rates[3];
    burst_c bursts[4][$];
    int words;
    real sof_time;

    function new(int number);
      this.number = number;
      phases = 1;
      words = 0;
      sof_time = 0.0;
    endfunction
  endclass

  class ring_frame_c;
    logic [15:0] word[3];
    longint cycle;
  endclass

  class model_case_c;
    int rate;
    logic [63:0] delimiter;
    int threshold;
    int search;
    logic [63:0] grants[$];
    bit valid[$];
    logic [31:0] words[$];
    sdu_c sdus[$];
    int lengths[$];
    logic [127:0] beats[$];
    int counts[10];
  endclass

  class observation_c;
    int port;
    int epoch;
    bit error;
    byte unsigned data[$];
    real time_ns;
  endclass

  class port_record_c;
    sdu_c sdus[$];
    observation_c seen[$];
    observation_c open;
    int lane;
  endclass

  class world_c;

    // Configuration seen by the design
    logic [63:0] delimiter[4];
    int threshold[4];
    int search_words[4];

    // Traffic profile
    int size_weight[5];
    int pli0_percent;
    int badport_percent;
    int idle_percent;
    int midle_percent;
    int dbru_percent;
    int cw_weight[4];
    int overrun_percent;
    int hec_fail_percent;
    int bip_bad_percent;
    int delimiter_error_percent;

    // Sources and model state
    onu_c onus[4][$];
    port_record_c ports[int];
    int ctx_state[1024];
    sdu_c ctx_sdu[1024];
    bit port_fresh[1024];

    // Owner ONU of each context, and whether a loss reached it since its last fragment started
    int ctx_onu[1024];
    bit ctx_lost[1024];

    int expected_min[4][COUNTERS];
    int expected_max[4][COUNTERS];
    bit counters_exact;
    int epoch;
    int next_sdu_id;
    burst_c built_bursts[4][$];
    int fate_value[int];
    sdu_c fate_binder[int];
    int fate_lane[int];

    int trace_port = -1;

    // Statistics
    int sdus_created;
    int codewords_built[4];
    int uncorrectable_built;
    int corrected_built;

    function new();
      delimiter = '{4{64'hB2C5_0FA1_4C7D_93E6}};
      threshold = '{4{8}};
      search_words = '{4{32}};
      size_weight = '{20, 30, 30, 15, 5};
      pli0_percent = 2;
      badport_percent = 2;
      idle_percent = 3;
      midle_percent = 2;
      dbru_percent = 20;
      cw_weight = '{30, 45, 20, 5};
      overrun_percent = 0;
      hec_fail_percent = 0;
      bip_bad_percent = 0;
      delimiter_error_percent = 20;
      for (int p = 0; p < 1024; p++) begin
        ctx_state[p] = CTX_CLOSED;
        ctx_sdu[p] = null;
        port_fresh[p] = 1'b0;
        ctx_onu[p] = -1;
        ctx_lost[p] = 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        codewords_built[lane] = 0;
        for (int c = 0; c < COUNTERS; c++) begin
          expected_min[lane][c] = 0;
          expected_max[lane][c] = 0;
        end
      end
      counters_exact = 1'b1;
      epoch = 0;
      next_sdu_id = 0;
      sdus_created = 0;
      uncorrectable_built = 0;
      corrected_built = 0;
    endfunction

    // Sources
    function void add_onu(int lane, int onu_id, int port_list[$]);
      onu_c onu;
      onu = new(lane, onu_id);
      foreach (port_list[i]) begin
        port_record_c record;
        onu.ports.push_back(port_list[i]);
        record = port_record(port_list[i]);
        record.lane = lane;
      end
      onus[lane].push_back(onu);
    endfunction

    function port_record_c port_record(int port);
      if (!ports.exists(port)) begin
        ports[port] = new();
        ports[port].open = null;
        ports[port].lane = -1;
      end
      return ports[port];
    endfunction

    function void count(int lane, int counter, int amount);
      expected_min[lane][counter] += amount;
      expected_max[lane][counter] += amount;
    endfunction

    function void count_burst(burst_c b, int counter, int amount);
      count(b.lane, counter, amount);
      b.contribution[counter] += amount;
    endfunction

    // A loss marks every open context of its lane that it reaches
    function void record_loss(int lane, int reach);
      for (int p = 0; p < 1024; p++) begin
        if (ctx_state[p] == CTX_OPEN && ctx_sdu[p].lane == lane && (reach == WHOLE_LANE || ctx_onu[p] == reach)) begin
          ctx_lost[p] = 1'b1;
        end
      end
    endfunction

    // A loss of one burst reaches the SDUs of that burst's ONU alone
    function void loss_event(burst_c b);
      count_burst(b, C_LOSS_COUNT, 1);
      record_loss(b.lane, b.onu_id);
    endfunction

    function int pick_size(int mode);
      int total;
      int draw;
      int band;
      if (mode >= 0) begin
        band = mode;
      end else begin
        total = 0;
        foreach (size_weight[i]) begin
          total += size_weight[i];
        end
        draw = rand_range(0, total - 1);
        band = 0;
        while (draw >= size_weight[band]) begin
          draw -= size_weight[band];
          band++;
        end
      end
      case (band)
        0: return rand_range(1, 8);
        1: return rand_range(9, 64);
        2: return rand_range(65, 400);
        3: return rand_range(401, 1500);
        default: return rand_range(1501, 4000);
      endcase
    endfunction

    // A new SDU for the ONU, or null. The SDU must fit when no_fragment is set.
    function sdu_c new_sdu(onu_c onu, int avail, bit no_fragment, int mode);
      port_record_c record;
      int port;
      int length;
      sdu_c sdu;
      if (avail < 1) begin
        return null;
      end
      if (onu.preferred.size() > 0) begin
        port = onu.preferred.pop_front();
      end else begin
        port = onu.ports[rand_range(0, onu.ports.size() - 1)];
      end
      length = (mode == 5) ? avail : pick_size(mode);
      if (port_fresh[port]) begin
        length = rand_range(1, (avail < 64) ? avail : 64);
      end else if (no_fragment && length > avail) begin
        length = rand_range(1, avail);
      end
      sdu = new(next_sdu_id, port, onu.lane, epoch, length);
      next_sdu_id++;
      sdus_created++;
      record = port_record(port);
      record.sdus.push_back(sdu);
      return sdu;
    endfunction

    function void push_bytes(ref byte unsigned stream[$], input logic [63:0] value, input int bytes);
      for (int i = bytes - 1; i >= 0; i--) begin
        stream.push_back(value[8 * i +: 8]);
      end
    endfunction

    function void push_frame(burst_c b, ref byte unsigned stream[$], input xgem_c frame,
                             input int alloc_index);
      logic [63:0] header;
      int padded;
      frame.alloc = alloc_index;
      frame.header_pos = stream.size();
      header = xgem_header(frame.pli, rand_range(0, 3), frame.port, int'($urandom % 262144), frame.lf);
      push_bytes(stream, header, 8);
      frame.payload_pos = stream.size();
      for (int i = 0; i < frame.payload_len; i++) begin
        if (frame.sdu != null) begin
          stream.push_back(frame.sdu.data[frame.sdu.placed + i]);
        end else begin
          stream.push_back(8'($urandom));
        end
      end
      padded = (frame.payload_len + 3) / 4 * 4;
      for (int i = frame.payload_len; i < padded; i++) begin
        stream.push_back(8'h00);
      end
      b.frames.push_back(frame);
    endfunction

    function xgem_c idle_frame(int remaining);
      xgem_c frame;
      frame = new(FRAME_IDLE);
      frame.port = 16'hFFFF;
      frame.pli = remaining - 8;
      frame.payload_len = remaining - 8;
      frame.lf = 1'b1;
      return frame;
    endfunction

    // Fill one allocation with XGEM frames from the ONU
    function void fill_allocation(burst_c b, onu_c onu, ref byte unsigned stream[$], input int alloc_index,
                                  input bit no_fragment);
      alloc_c alloc;
      int end_pos;
      int remaining;
      int avail;
      int left;
      xgem_c frame;
      sdu_c sdu;
      bit stop;
      alloc = b.allocs[alloc_index];
      end_pos = stream.size() + 4 * alloc.words;
      if (alloc.dbru) begin
        push_bytes(stream, 64'($urandom), 4);
      end

      // Frames given by the scenario
      if (alloc.preset.size() > 0) begin
        foreach (alloc.preset[i]) begin
          frame = alloc.preset[i];
          if (frame.sdu == null) begin
            push_frame(b, stream, frame, alloc_index);
            continue;
          end
          frame.first = (frame.sdu.placed == 0);
          frame.pli = frame.payload_len;
          push_frame(b, stream, frame, alloc_index);
          frame.sdu.placed += frame.payload_len;
        end
        remaining = end_pos - stream.size();
        if (remaining >= 8) begin
          push_frame(b, stream, idle_frame(remaining), alloc_index);
        end
        while (int'(stream.size()) < end_pos) begin
          stream.push_back(8'($urandom));
        end
        return;
      end

      // A Port-ID over 1023 that aliases the open SDU's Port-ID
      if (alloc.badport_first && onu.current != null && end_pos - int'(stream.size()) >= 24) begin
        frame = new(FRAME_BADPORT);
        frame.port = onu.current.port | (rand_range(1, 62) << 10);
        frame.payload_len = rand_range(1, 8);
        frame.pli = frame.payload_len;
        frame.lf = 1'($urandom);
        push_frame(b, stream, frame, alloc_index);
      end
      stop = 1'b0;
      while (!stop && end_pos - int'(stream.size()) >= 8) begin
        remaining = end_pos - stream.size();
        avail = remaining - 8;

        // Frames that the design drops
        if (avail >= 4 && chance(pli0_percent)) begin
          int draw;
          frame = new(FRAME_PLI0);
          // Half of them carry a Port-ID over 1023, which must not count as one
          draw = rand_range(0, 15);
          frame.port = (draw % 2 == 0) ? UNUSED_PORT_BASE + draw : 1024 + 61 * draw;
          frame.pli = 0;
          frame.lf = 1'($urandom);
          push_frame(b, stream, frame, alloc_index);
          continue;
        end
        if (avail >= 8 && chance(badport_percent)) begin
          frame = new(FRAME_BADPORT);
          frame.port = onu.ports[rand_range(0, onu.ports.size() - 1)] | (rand_range(1, 62) << 10);
          frame.payload_len = rand_range(1, (avail < 40) ? avail : 40);
          frame.pli = frame.payload_len;
          frame.lf = 1'($urandom);
          push_frame(b, stream, frame, alloc_index);
          continue;
        end
        if (avail >= 8 && chance(midle_percent)) begin
          frame = idle_frame(8 + 4 * rand_range(0, (avail < 32) ? avail / 4 : 8));
          push_frame(b, stream, frame, alloc_index);
          continue;
        end

        // PLI past the allocation's end, on a closed context
        if (alloc.overrun && avail >= 4 && onu.current == null) begin
          int port;
          int length;
          port = onu.ports[rand_range(0, onu.ports.size() - 1)];
          if (ctx_state[port] == CTX_CLOSED && !port_fresh[port]) begin
            // The length goes through a variable: a call in a constructor's arguments is
            // not evaluated by one of the simulators
            length = avail + 4 * rand_range(1, 20) + rand_range(0, 3);
            sdu = new(next_sdu_id, port, onu.lane, epoch, length);
            next_sdu_id++;
            sdus_created++;
            begin
              port_record_c record;
              record = port_record(port);
              record.sdus.push_back(sdu);
            end
            sdu.mask = OUT_ABSENT;
            sdu.resolved = 1'b1;
            sdu.note = "PLI past the allocation";
            frame = new(FRAME_OVERRUN);
            frame.sdu = sdu;
            frame.port = port;
            frame.first = 1'b1;
            frame.lf = 1'b1;
            frame.payload_len = avail;
            frame.pli = sdu.data.size();
            push_frame(b, stream, frame, alloc_index);
            sdu.placed = sdu.data.size();
            alloc.overrun = 1'b0;
            stop = 1'b1;
            continue;
          end
        end

        // New SDU, placed in the same pass so that nothing comes between
        if (onu.current == null) begin
          if (chance(idle_percent)) begin
            push_frame(b, stream, idle_frame(remaining), alloc_index);
            break;
          end
          sdu = new_sdu(onu, avail, no_fragment, b.size_mode);
          if (sdu == null || (port_fresh[sdu.port] && sdu.data.size() > avail)) begin
            push_frame(b, stream, idle_frame(remaining), alloc_index);
            break;
          end
          onu.current = sdu;
        end

        // The open SDU, continued or new
        begin
          sdu = onu.current;
          left = sdu.data.size() - sdu.placed;
          frame = new(FRAME_DATA);
          frame.sdu = sdu;
          frame.port = sdu.port;
          frame.first = (sdu.placed == 0);
          if (left <= avail) begin
            frame.payload_len = left;
            frame.lf = 1'b1;
            onu.current = null;
          end else if (avail >= 1) begin
            frame.payload_len = avail;
            frame.lf = 1'b0;
          end else begin
            push_frame(b, stream, idle_frame(remaining), alloc_index);
            break;
          end
          frame.pli = frame.payload_len;
          push_frame(b, stream, frame, alloc_index);
          sdu.placed += frame.payload_len;
          continue;
        end

      end

      // Padding tail
      while (int'(stream.size()) < end_pos) begin
        stream.push_back(8'($urandom));
      end
    endfunction

    // The frame whose header fails, which drops the rest of its allocation. The allocation
    // opens no SDU that continues past its end, so no first fragment is lost ahead of the rest.
    function void place_hec_failure(burst_c b, int alloc_index);
      int candidates[$];
      foreach (b.frames[i]) begin
        if (b.frames[i].alloc == alloc_index && b.frames[i].kind != FRAME_OVERRUN) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        return;
      end
      b.frames[candidates[rand_range(0, candidates.size() - 1)]].hec_bad = 1'b1;
    endfunction

    function void corrupt_headers(burst_c b, ref byte unsigned stream[$]);
      logic [63:0] header;
      int flips;
      foreach (b.frames[i]) begin
        if (b.frames[i].hec_bad) begin
          header = 0;
          for (int k = 0; k < 8; k++) begin
            header = {header[55:0], stream[b.frames[i].header_pos + k]};
          end
          do begin
            flips = rand_range(1, 4);
            for (int k = 0; k < flips; k++) begin
              header[rand_range(0, 63)] ^= 1'b1;
            end
          end while (xgem_header_good(header));
          for (int k = 0; k < 8; k++) begin
            stream[b.frames[i].header_pos + k] = header[63 - 8 * k -: 8];
          end
        end
      end
    endfunction

    // Classify one codeword's errors
    function int pick_class(burst_c b, int c);
      int total;
      int draw;
      int klass;
      if (c < b.cw_force.size() && b.cw_force[c] != CW_RANDOM) begin
        return b.cw_force[c];
      end
      total = cw_weight[0] + cw_weight[1] + cw_weight[2] + cw_weight[3];
      draw = rand_range(0, total - 1);
      klass = 0;
      while (draw >= cw_weight[klass]) begin
        draw -= cw_weight[klass];
        klass++;
      end
      return klass;
    endfunction

    // Build the FS burst, its codewords and the line segment, then feed the model
    function void build_burst(burst_c b, real seg_time, real word_ns);
      byte unsigned stream[$];
      onu_c onu;
      logic [31:0] header;
      logic [31:0] trailer;
      logic [31:0] word;
      byte unsigned fec[$];
      byte unsigned received_fs[];
      bit header_byte[];
      int k_bytes;
      int two_t;
      int t;
      bit no_fragment;

      b.built = 1'b1;
      b.seg_time = seg_time;
      b.word_ns = word_ns;
      onu = onus[b.lane][b.onu_index];
      k_bytes = b.data_bytes();
      two_t = b.two_t();
      t = two_t / 2;

      // FS header
      if (b.kind == BURST_WRONG_ONU) begin
        header = fs_header((onu.onu_id + rand_range(1, 1022)) % 1023, rand_range(0, 511));
      end else begin
        header = fs_header(onu.onu_id, rand_range(0, 511));
      end
      if (b.kind == BURST_BAD_FS_HEC) begin
        do begin
          header[rand_range(0, 31)] ^= 1'b1;
        end while (fs_header_good(header));
      end
      push_bytes(stream, {32'b0, header}, 4);

      // Allocations
      no_fragment = (b.kind != BURST_NORMAL);
      foreach (b.allocs[i]) begin
        fill_allocation(b, onu, stream, i, no_fragment || b.allocs[i].hec_fail);
        if (b.allocs[i].hec_fail) begin
          place_hec_failure(b, i);
        end
      end

      corrupt_headers(b, stream);

      // Trailer
      trailer = 0;
      for (int i = 0; i < stream.size(); i += 4) begin
        trailer ^= {stream[i], stream[i + 1], stream[i + 2], stream[i + 3]};
      end
      if (b.bip_bad) begin
        trailer ^= 32'(1 << rand_range(0, 31));
      end
      push_bytes(stream, {32'b0, trailer}, 4);
      if (stream.size() != 4 * b.fs_words) begin
        bench_fail($sformatf("bench: FS burst of %0d bytes for %0d words", stream.size(), b.fs_words));
      end
      b.fs = new[stream.size()];
      foreach (stream[i]) begin
        b.fs[i] = stream[i];
      end

      // Header bytes that an uncorrectable codeword must leave intact
      header_byte = new[b.fs.size()];
      foreach (header_byte[i]) begin
        header_byte[i] = (i < 4);
      end
      foreach (b.frames[i]) begin
        for (int k = 0; k < 8; k++) begin
          header_byte[b.frames[i].header_pos + k] = 1'b1;
        end
      end

      // Codewords and errors
      received_fs = new[b.fs.size()];
      foreach (b.fs[i]) begin
        received_fs[i] = b.fs[i];
      end
      b.cw_count = b.codewords();
      for (int c = 0; c < b.cw_count; c++) begin
        byte unsigned data[];
        byte unsigned parity[];
        byte unsigned codeword[];
        byte unsigned mask[];
        byte unsigned decoded[];
        int base;
        int length;
        int klass;
        int errors;
        int safe[$];
        int status;
        int found;
        bit risk;
        bit placed;
        byte unsigned locator[0:33];
        int degree;
        int roots;

        base = c * k_bytes;
        length = (b.fs.size() - base < k_bytes) ? b.fs.size() - base : k_bytes;
        data = new[length];
        for (int i = 0; i < length; i++) begin
          data[i] = b.fs[base + i];
        end
        rs_encode(data, two_t, parity);
        codeword = new[length + two_t];
        for (int i = 0; i < length; i++) begin
          codeword[i] = data[i];
        end
        for (int i = 0; i < two_t; i++) begin
          codeword[length + i] = parity[i];
        end
        mask = new[codeword.size()];
        foreach (mask[i]) begin
          mask[i] = 0;
        end

        klass = pick_class(b, c);
        errors = 0;
        placed = 1'b0;
        // An uncorrectable codeword may leave with corrections at false roots, so its bytes
        // are not binding. It is placed only where it holds no header, which keeps the
        // parse of the burst the same whatever the decoder does with it.
        if (klass == CW_BEYOND) begin
          for (int i = 0; i < length; i++) begin
            if (header_byte[base + i]) begin
              klass = CW_FULL_T;
              break;
            end
          end
        end
        if (klass == CW_BEYOND) begin
          for (int i = 0; i < codeword.size(); i++) begin
            safe.push_back(i);
          end
          for (int attempt = 0; attempt < 20 && !placed; attempt++) begin
            int pool[$];
            errors = t + rand_range(1, 8);
            if (safe.size() < errors) begin
              break;
            end
            pool = safe;
            pool.shuffle();
            foreach (mask[i]) begin
              mask[i] = 0;
            end
            for (int e = 0; e < errors; e++) begin
              mask[pool[e]] = 8'(rand_range(1, 255));
            end
            begin
              byte unsigned trial[];
              trial = new[codeword.size()];
              foreach (trial[i]) begin
                trial[i] = codeword[i] ^ mask[i];
              end
              status = rs_decode(trial, two_t, decoded, found, risk, locator, degree, roots);
            end
            placed = (status == DECODE_FAILED) && !risk;
          end
          if (!placed) begin
            klass = CW_FULL_T;
          end
        end
        if (klass == CW_SOME || klass == CW_FULL_T) begin
          int pool[$];
          errors = (klass == CW_FULL_T) ? t : rand_range(1, t - 1);
          for (int i = 0; i < codeword.size(); i++) begin
            pool.push_back(i);
          end
          pool.shuffle();
          foreach (mask[i]) begin
            mask[i] = 0;
          end
          for (int e = 0; e < errors; e++) begin
            mask[pool[e]] = chance(30) ? 8'(1 << rand_range(0, 7)) : 8'(rand_range(1, 255));
          end
        end
        if (klass == CW_CLEAN) begin
          errors = 0;
        end

        // Check the injected pattern with the software decoder
        begin
          byte unsigned trial[];
          trial = new[codeword.size()];
          foreach (trial[i]) begin
            trial[i] = codeword[i] ^ mask[i];
          end
          status = rs_decode(trial, two_t, decoded, found, risk, locator, degree, roots);
          if (klass == CW_BEYOND) begin
            if (status != DECODE_FAILED) begin
              bench_fail("bench: uncorrectable pattern decodes");
            end
          end else if (errors == 0) begin
            if (status != DECODE_CLEAN) begin
              bench_fail("bench: clean codeword has syndromes");
            end
          end else begin
            if (status != DECODE_CORRECTED || found != errors) begin
              bench_fail($sformatf("bench: %0d errors not corrected (status %0d, found %0d)", errors, status, found));
            end
            foreach (decoded[i]) begin
              if (decoded[i] != codeword[i]) begin
                bench_fail("bench: software decoder result differs");
                break;
              end
            end
          end
        end

        b.cw_errors.push_back(errors);
        b.cw_uncorrectable.push_back(klass == CW_BEYOND);
        if (klass == CW_BEYOND) begin
          for (int i = 0; i < length; i++) begin
            received_fs[base + i] ^= mask[i];
          end
        end
        foreach (codeword[i]) begin
          fec.push_back(codeword[i] ^ mask[i]);
        end
      end

      // Line segment
      if (b.kind != BURST_MISSING) begin
        build_segment(b, fec);
      end

      feed_burst(b, received_fs, word_ns);
    endfunction

    // Bit errors in the delimiter: spread over the whole pattern, held in one half, or packed
    // into a random span, some of them densely, so that every stage of the correlator's adder
    // trees sees its high bits and carries
    function void flip_bits(ref logic [63:0] pattern, input int pattern_bits, input int errors);
      int span;
      int first;
      int draw;
      int places[$];
      span = pattern_bits;
      first = 0;
      draw = rand_range(0, 99);
      if (draw >= 75) begin
        span = rand_range(errors, (2 * errors < pattern_bits) ? 2 * errors : pattern_bits);
        first = rand_range(0, pattern_bits - span);
      end else if (draw >= 50) begin
        span = rand_range(errors, pattern_bits);
        first = rand_range(0, pattern_bits - span);
      end else if (draw >= 30 && pattern_bits == 64 && errors <= 32) begin
        span = 32;
        first = chance(50) ? 0 : 32;
      end
      for (int i = 0; i < span; i++) begin
        places.push_back(first + i);
      end
      places.shuffle();
      for (int i = 0; i < errors && i < span; i++) begin
        pattern[63 - places[i]] ^= 1'b1;
      end
    endfunction

    // Bit errors split over the two halves of the HI pattern: 4 to 7 in bits 27:14 of the low
    // half and the rest in bits 13:0 of the high half (layout 1), or the other way round
    // (layout 2). The correlator counts each half as bits 13:0 and 28, bits 27:14 and 29, then
    // bits 30 and 31, so one count of each half reaches its bit 2 while its partner is zero.
    function void split_bits(ref logic [63:0] pattern, input int layout, input int errors);
      int first_count;
      int places[$];
      first_count = rand_range((errors > 11) ? errors - 7 : 4, (errors < 7) ? errors : 7);
      for (int i = 0; i < 14; i++) begin
        places.push_back(i);
      end
      places.shuffle();
      for (int i = 0; i < first_count; i++) begin
        pattern[((layout == 1) ? 14 : 0) + places[i]] ^= 1'b1;
      end
      places.shuffle();
      for (int i = 0; i < errors - first_count; i++) begin
        pattern[((layout == 1) ? 32 : 46) + places[i]] ^= 1'b1;
      end
    endfunction

    // Preamble, delimiter at the bit offset, scrambled FEC stream
    function void build_segment(burst_c b, byte unsigned fec[$]);
      byte unsigned scrambled[];
      bit stream[$];
      bit check[$];
      int pattern_bits;
      int delimiter_start;
      int true_end;
      int found;
      int search_end;
      int lane;
      bit done;
      logic [63:0] pattern;
      logic [31:0] word;

      lane = b.lane;
      pattern_bits = (b.rate != 0) ? 64 : 32;
      scrambled = new[fec.size()];
      foreach (fec[i]) begin
        scrambled[i] = fec[i];
      end
      scramble(scrambled, onus[lane][b.onu_index].onu_id);

      done = 1'b0;
      for (int attempt = 0; attempt < 80 && !done; attempt++) begin
        int preamble_bits;
        stream.delete();
        for (int w = 0; w < b.lead_before + b.lead_after + b.extra_words; w++) begin
          word = (attempt >= 40 && b.rate == 0) ? IDLE_WORD : 32'($urandom);
          for (int i = 31; i >= 0; i--) begin
            stream.push_back(word[i]);
          end
        end
        preamble_bits = stream.size();

        // Copies of the delimiter just beyond the threshold in the searched preamble
        if (b.near_misses) begin
          int position;
          position = 32 * (b.lead_before + 1) + rand_range(0, 31);
          while (position + pattern_bits <= preamble_bits) begin
            int errors;
            errors = threshold[lane] + (chance(75) ? 1 : rand_range(2, 3));
            if (errors > pattern_bits) begin
              errors = pattern_bits;
            end
            pattern = delimiter[lane];
            flip_bits(pattern, pattern_bits, errors);
            for (int i = 0; i < pattern_bits; i++) begin
              stream[position + i] = pattern[63 - i];
            end
            position += pattern_bits + rand_range(0, 24);
          end
        end

        for (int i = 0; i < b.bit_offset; i++) begin
          stream.push_back(1'($urandom));
        end
        delimiter_start = stream.size();
        pattern = delimiter[lane];
        if (b.kind != BURST_BAD_DELIMITER && attempt < 60 && b.error_split != 0) begin
          split_bits(pattern, b.error_split, b.delimiter_errors);
        end else if (b.kind == BURST_BAD_DELIMITER || (attempt < 60 && b.delimiter_errors > 0)) begin
          flip_bits(pattern, pattern_bits, b.delimiter_errors);
        end
        for (int i = 0; i < pattern_bits; i++) begin
          stream.push_back(pattern[63 - i]);
        end
        true_end = stream.size() - 1;
        foreach (scrambled[i]) begin
          for (int k = 7; k >= 0; k--) begin
            stream.push_back(scrambled[i][k]);
          end
        end
        while (stream.size() % 32 != 0) begin
          stream.push_back(IDLE_WORD[31 - (stream.size() % 32)]);
        end

        // Windows over idle before and after the segment count too
        check.delete();
        for (int i = 0; i < 64; i++) begin
          check.push_back(IDLE_WORD[31 - (i % 32)]);
        end
        foreach (stream[i]) begin
          check.push_back(stream[i]);
        end
        for (int i = 0; i < 128; i++) begin
          check.push_back(IDLE_WORD[31 - (i % 32)]);
        end
        if (b.kind == BURST_BAD_DELIMITER) begin
          search_end = 64 + 32 * (b.lead_before + 4 + search_words[lane]);
          found = delimiter_match(check, delimiter[lane], pattern_bits, threshold[lane], 0, search_end);
          done = (found < 0);
        end else begin
          found = delimiter_match(check, delimiter[lane], pattern_bits, threshold[lane], 0, true_end + 64);
          done = (found == true_end + 64);
        end
      end
      if (!done) begin
        if (b.kind == BURST_BAD_DELIMITER) begin
          b.kind = BURST_MISSING;
          return;
        end
        bench_fail($sformatf("bench: no clean delimiter placement on lane %0d", lane));
      end

      // Words, with gaps inside the window
      b.seg_data.delete();
      b.seg_valid.delete();
      for (int w = 0; w < stream.size() / 32; w++) begin
        for (int i = 0; i < 32; i++) begin
          word[31 - i] = stream[32 * w + i];
        end
        b.seg_data.push_back(word);
        b.seg_valid.push_back(1'b1);
      end
      for (int g = 0; g < b.gap_count; g++) begin
        int position;
        position = rand_range(b.lead_before + 1, b.seg_data.size() - 1);
        b.seg_data.insert(position, 32'($urandom));
        b.seg_valid.insert(position, 1'b0);
      end

      // Segment index that holds each codeword's last bit
      begin
        int bit_index;
        int valid_word;
        int bytes;
        bytes = 0;
        for (int c = 0; c < b.cw_count; c++) begin
          int length;
          length = (b.fs.size() - c * b.data_bytes() < b.data_bytes()) ? b.fs.size() - c * b.data_bytes() : b.data_bytes();
          bytes += length + b.two_t();
          bit_index = true_end + 8 * bytes;
          valid_word = bit_index / 32;
          for (int s = 0; s < b.seg_data.size(); s++) begin
            if (b.seg_valid[s]) begin
              if (valid_word == 0) begin
                b.cw_end_index.push_back(s);
                break;
              end
              valid_word--;
            end
          end
        end
      end
    endfunction

    // Model. After a lane reset, whether the block still held a Port-ID's context open depends on
    // where the reset fell among the fragments in flight, so the next SDU there may also leave
    // good or not at all.
    function void resolve(sdu_c sdu, int outcome);
      if (!sdu.resolved) begin
        sdu.mask |= outcome;
        sdu.resolved = 1'b1;
        if (port_fresh[sdu.port]) begin
          sdu.mask |= OUT_GOOD | OUT_ABSENT;
        end
      end
      port_fresh[sdu.port] = 1'b0;
    endfunction

    function void feed_fragment(xgem_c frame, int onu_id, bit uncorrectable, real end_time);
      sdu_c sdu;
      int port;
      sdu = frame.sdu;
      port = frame.port;
      if (port == trace_port) begin
        $display("trace: %0.1f ns fragment of SDU %0d (%0d bytes): %0d bytes from %0d, first %0d last %0d uncorrectable %0d, context %0d owner %0d lost %0d",
                 end_time, sdu.id, sdu.data.size(), frame.payload_len, frame.payload_pos, frame.first, frame.lf,
                 uncorrectable, ctx_state[port], ctx_onu[port], ctx_lost[port]);
      end
      sdu.fed_any = 1'b1;
      sdu.last_time = end_time;
      case (ctx_state[port])
        CTX_CLOSED: begin
          if (!frame.first) begin
            bench_fail($sformatf("bench: continuation of SDU %0d reaches closed Port-ID %0d", sdu.id, port));
          end
          if (uncorrectable) begin
            resolve(sdu, OUT_ERROR);
            ctx_state[port] = frame.lf ? CTX_CLOSED : CTX_DISCARD;
            ctx_sdu[port] = sdu;
          end else if (frame.lf) begin
            resolve(sdu, OUT_GOOD);
          end else begin
            ctx_state[port] = CTX_OPEN;
            ctx_sdu[port] = sdu;
          end
        end
        CTX_OPEN: begin
          // Every fragment that the traffic leaves out is lost with a loss of its ONU, so a new
          // SDU that finds the last one open without such a loss would be joined to it
          if (ctx_sdu[port] != sdu && !ctx_lost[port]) begin
            bench_fail($sformatf("bench: SDU %0d would join SDU %0d on Port-ID %0d", sdu.id, ctx_sdu[port].id, port));
          end
          if (ctx_sdu[port] != sdu || ctx_lost[port]) begin
            resolve(ctx_sdu[port], OUT_ERROR);
            if (ctx_sdu[port] != sdu) begin
              resolve(sdu, OUT_ABSENT);
            end
            ctx_state[port] = frame.lf ? CTX_CLOSED : CTX_DISCARD;
            ctx_sdu[port] = sdu;
          end else if (uncorrectable) begin
            resolve(sdu, OUT_ERROR);
            ctx_state[port] = frame.lf ? CTX_CLOSED : CTX_DISCARD;
          end else if (frame.lf) begin
            resolve(sdu, OUT_GOOD);
            ctx_state[port] = CTX_CLOSED;
          end
        end
        default: begin
          if (ctx_sdu[port] != sdu) begin
            resolve(sdu, OUT_ABSENT);
          end
          ctx_sdu[port] = sdu;
          if (frame.lf) begin
            ctx_state[port] = CTX_CLOSED;
          end
        end
      endcase
      ctx_onu[port] = onu_id;
      ctx_lost[port] = 1'b0;
    endfunction

    function void feed_burst(burst_c b, byte unsigned received_fs[], real word_ns);
      int lane;
      logic [31:0] bip;
      bit uncorrectable_any;
      bit dropped;
      lane = b.lane;
      codewords_built[lane] += b.cw_count;
      built_bursts[lane].push_back(b);
      case (b.kind)
        BURST_ORPHAN: begin
          return;
        end
        BURST_MISSING, BURST_BAD_DELIMITER, BURST_REFUSED, BURST_DROPPED: begin
          count_burst(b, C_BURSTS_LOST, 1);
          loss_event(b);
          return;
        end
        default: begin
        end
      endcase

      count_burst(b, C_BURSTS, 1);
      for (int c = 0; c < b.cw_count; c++) begin
        if (b.cw_uncorrectable[c]) begin
          count_burst(b, C_CW_UNCORRECTABLE, 1);
          uncorrectable_built++;
        end else if (b.cw_errors[c] > 0) begin
          count_burst(b, C_CW_CORRECTED, 1);
          corrected_built++;
        end
      end
      if (b.stress) begin
        return;
      end
      if (b.kind == BURST_BAD_FS_HEC) begin
        count_burst(b, C_HEC_ERRORS, 1);
        loss_event(b);
        return;
      end
      if (b.kind == BURST_WRONG_ONU) begin
        loss_event(b);
        return;
      end

      bip = 0;
      for (int i = 0; i < received_fs.size(); i += 4) begin
        bip ^= {received_fs[i], received_fs[i + 1], received_fs[i + 2], received_fs[i + 3]};
      end
      uncorrectable_any = 1'b0;
      foreach (b.cw_uncorrectable[c]) begin
        uncorrectable_any |= b.cw_uncorrectable[c];
      end
      if (uncorrectable_any) begin
        expected_max[lane][C_BIP_ERRORS] += 1;
      end else if (bip != 0) begin
        count_burst(b, C_BIP_ERRORS, 1);
      end

      dropped = 1'b0;
      foreach (b.frames[i]) begin
        xgem_c frame;
        bit uncorrectable;
        int first_cw;
        int last_cw;
        real end_time;
        frame = b.frames[i];
        if (i > 0 && b.frames[i - 1].alloc != frame.alloc) begin
          dropped = 1'b0;
        end
        if (dropped) begin
          continue;
        end
        if (frame.port == trace_port || (frame.sdu != null && frame.sdu.port == trace_port)) begin
          $display("trace: frame kind %0d port %0d pli %0d hec_bad %0d dropped %0d in burst at %0.1f ns", frame.kind,
                   frame.port, frame.pli, frame.hec_bad, dropped, b.seg_time);
        end
        if (frame.hec_bad || frame.kind == FRAME_OVERRUN) begin
          count_burst(b, C_HEC_ERRORS, 1);
          loss_event(b);
          dropped = 1'b1;
          continue;
        end
        if (frame.kind == FRAME_IDLE || frame.kind == FRAME_PLI0) begin
          continue;
        end
        if (frame.kind == FRAME_BADPORT) begin
          count_burst(b, C_PORTID_DROPPED, 1);
          continue;
        end
        first_cw = frame.header_pos / b.data_bytes();
        last_cw = (frame.payload_pos + frame.payload_len - 1) / b.data_bytes();
        uncorrectable = 1'b0;
        for (int c = first_cw; c <= last_cw; c++) begin
          uncorrectable |= b.cw_uncorrectable[c];
        end
        end_time = b.seg_time + word_ns * ((last_cw < b.cw_end_index.size()) ? b.cw_end_index[last_cw] : 0);
        feed_fragment(frame, b.onu_id, uncorrectable, end_time);
      end
    endfunction

    // A lane reset: widen what was in flight, close the lane's contexts, abandon open SDUs
    function void lane_reset(int lane, real reset_time, real margin_ns);
      foreach (ports[port]) begin
        port_record_c record;
        record = ports[port];
        if (record.lane != lane) begin
          continue;
        end
        foreach (record.sdus[i]) begin
          sdu_c sdu;
          sdu = record.sdus[i];
          if (!sdu.resolved || sdu.last_time > reset_time - margin_ns) begin
            sdu.mask |= OUT_ERROR | OUT_ABSENT;
            sdu.resolved = 1'b1;
            sdu.note = "lane reset";
          end
        end
        if (port < 1024) begin
          if (ctx_state[port] != CTX_CLOSED || (record.sdus.size() > 0 &&
              record.sdus[record.sdus.size() - 1].note == "lane reset")) begin
            port_fresh[port] = 1'b1;
          end
          ctx_state[port] = CTX_CLOSED;
          ctx_sdu[port] = null;
        end
      end
      for (int i = 0; i < onus[lane].size(); i++) begin
        if (onus[lane][i].current != null) begin
          onus[lane][i].current.placed = onus[lane][i].current.data.size();
          onus[lane][i].current = null;
        end
      end

      // Counts of bursts still in flight may or may not be made
      for (int i = 0; i < built_bursts[lane].size(); i++) begin
        burst_c b;
        b = built_bursts[lane][i];
        if (b.seg_time + b.word_ns * (b.seg_data.size() + 2) > reset_time - margin_ns) begin
          for (int c = 0; c < COUNTERS; c++) begin
            expected_min[lane][c] -= b.contribution[c];
            b.contribution[c] = 0;
          end
        end
      end
      built_bursts[lane].delete();
      record_loss(lane, WHOLE_LANE);
      count(lane, C_LOSS_COUNT, 1);
    endfunction

    // A core reset: SDUs not yet out are never sent, contexts and counters restart
    function void core_reset(real reset_time);
      foreach (ports[port]) begin
        port_record_c record;
        record = ports[port];
        foreach (record.sdus[i]) begin
          if (record.sdus[i].epoch == epoch &&
              (!record.sdus[i].resolved || record.sdus[i].last_time > reset_time - 3000.0)) begin
            record.sdus[i].mask |= OUT_ABSENT;
            record.sdus[i].resolved = 1'b1;
            record.sdus[i].note = "core reset";
          end
        end
      end
      for (int p = 0; p < 1024; p++) begin
        ctx_state[p] = CTX_CLOSED;
        ctx_sdu[p] = null;
        port_fresh[p] = 1'b0;
        ctx_lost[p] = 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < onus[lane].size(); i++) begin
          if (onus[lane][i].current != null) begin
            onus[lane][i].current.placed = onus[lane][i].current.data.size();
            onus[lane][i].current = null;
          end
        end
        built_bursts[lane].delete();
        for (int c = 0; c < COUNTERS; c++) begin
          expected_min[lane][c] = 0;
          expected_max[lane][c] = 0;
        end
      end
      epoch++;
    endfunction

    // Egress
    function void egress_beat(int port, bit sop, bit eop, int bytes, bit error, logic [127:0] data,
                              real now);
      port_record_c record;
      observation_c beat_owner;
      if (port > 1023) begin
        bench_fail($sformatf("egress: Port-ID %0d over 1023 at %0.1f ns", port, now));
        return;
      end
      record = port_record(port);
      if (sop) begin
        if (record.open != null) begin
          bench_fail($sformatf("egress: SOP on Port-ID %0d while an SDU is open at %0.1f ns", port, now));
        end
        record.open = new();
        record.open.port = port;
        record.open.epoch = epoch;
        record.open.error = 1'b0;
      end else if (record.open == null) begin
        bench_fail($sformatf("egress: beat on Port-ID %0d without SOP at %0.1f ns", port, now));
        return;
      end
      if (bytes > 16 || (bytes == 0 && !(eop && error))) begin
        bench_fail($sformatf("egress: %0d bytes on Port-ID %0d at %0.1f ns", bytes, port, now));
      end
      if (!eop && bytes != 16) begin
        bench_fail($sformatf("egress: %0d bytes in a beat before EOP on Port-ID %0d at %0.1f ns", bytes, port, now));
      end
      for (int i = 0; i < bytes && i < 16; i++) begin
        record.open.data.push_back(data[127 - 8 * i -: 8]);
      end
      if (eop) begin
        record.open.error = error;
        record.open.time_ns = now;
        record.seen.push_back(record.open);
        record.open = null;
      end
    endfunction

    function void egress_core_reset();
      foreach (ports[port]) begin
        ports[port].open = null;
      end
    endfunction

    function int sdu_mask(sdu_c sdu);
      int mask;
      mask = sdu.resolved ? sdu.mask : (sdu.mask | OUT_ABSENT);
      foreach (sdu.fates[i]) begin
        if (fate_value[sdu.fates[i]] == 0) begin
          return sdu.mask_no;
        end
      end
      return mask;
    endfunction

    function bit same_data(sdu_c sdu, observation_c seen);
      if (sdu.data.size() != seen.data.size()) begin
        return 1'b0;
      end
      foreach (sdu.data[i]) begin
        if (sdu.data[i] != seen.data[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit can_match(sdu_c sdu, observation_c seen);
      int mask;
      mask = sdu_mask(sdu);
      if (sdu.epoch != seen.epoch) begin
        return 1'b0;
      end
      if (seen.error) begin
        return (mask & OUT_ERROR) != 0;
      end
      return ((mask & OUT_GOOD) != 0) && same_data(sdu, seen);
    endfunction

    // Fates of codewords that may be dropped, each told by an SDU of its own Port-ID
    function void bind_fates();
      foreach (fate_binder[fate]) begin
        port_record_c record;
        sdu_c sdu;
        sdu = fate_binder[fate];
        record = port_record(sdu.port);
        fate_value[fate] = 0;
        foreach (record.seen[i]) begin
          if (!record.seen[i].error && same_data(sdu, record.seen[i])) begin
            fate_value[fate] = 1;
          end
        end
      end
    endfunction

    function string describe(sdu_c sdu);
      if (sdu == null) begin
        return "no SDU";
      end
      return $sformatf("SDU %0d (lane %0d, %0d bytes, allowed %s%s%s%s%s)", sdu.id, sdu.lane, sdu.data.size(),
                       choose((sdu_mask(sdu) & OUT_GOOD) != 0, "good ", ""),
                       choose((sdu_mask(sdu) & OUT_ERROR) != 0, "error ", ""), choose((sdu_mask(sdu) & OUT_ABSENT) != 0, "absent", ""),
                       choose(sdu.note != "", ", ", ""), sdu.note);
    endfunction

    // Sequence alignment of what left against what was sent, one Port-ID at a time
    function bit match_port(int port, output string reason);
      port_record_c record;
      bit feasible[];
      int sent;
      int seen;
      int i;
      int j;
      record = ports[port];
      sent = record.sdus.size();
      seen = record.seen.size();
      feasible = new[(sent + 1) * (seen + 1)];
      for (i = seen; i >= 0; i--) begin
        for (j = sent; j >= 0; j--) begin
          bit value;
          if (j == sent) begin
            value = (i == seen);
          end else begin
            value = ((sdu_mask(record.sdus[j]) & OUT_ABSENT) != 0) && feasible[i * (sent + 1) + j + 1];
            if (!value && i < seen && can_match(record.sdus[j], record.seen[i])) begin
              value = feasible[(i + 1) * (sent + 1) + j + 1];
            end
          end
          feasible[i * (sent + 1) + j] = value;
        end
      end
      if (feasible[0]) begin
        reason = "";
        return 1'b1;
      end

      // Greedy walk for a readable first mismatch
      i = 0;
      j = 0;
      while (1) begin
        if (i < seen && j < sent && can_match(record.sdus[j], record.seen[i])) begin
          i++;
          j++;
        end else if (j < sent && (sdu_mask(record.sdus[j]) & OUT_ABSENT) != 0) begin
          j++;
        end else begin
          break;
        end
      end
      if (j >= sent && i >= seen) begin
        reason = $sformatf("Port-ID %0d: no alignment of %0d SDUs left against %0d sent", port, seen, sent);
      end else if (j >= sent && i < seen) begin
        reason = $sformatf("Port-ID %0d: unexpected %s SDU of %0d bytes at %0.1f ns after %0d sent SDUs", port,
                           choose(record.seen[i].error, "errored", "good"), record.seen[i].data.size(),
                           record.seen[i].time_ns, sent);
      end else if (i >= seen) begin
        reason = $sformatf("Port-ID %0d: %s never left (%0d left in all)", port, describe(record.sdus[j]), seen);
      end else begin
        observation_c got;
        string what;
        got = record.seen[i];
        what = describe(record.sdus[j]);
        if (got == null) begin
          reason = $sformatf("Port-ID %0d: expected %s, observation %0d of %0d missing", port, what, i, seen);
        end else begin
          reason = $sformatf("Port-ID %0d: expected %s (%0d of %0d), got %s SDU of %0d bytes at %0.1f ns (%0d of %0d)", port,
                             what, j, sent, choose(got.error, "an errored", "a good"), got.data.size(), got.time_ns, i, seen);
        end
      end
      return 1'b0;
    endfunction

    // Outcome totals, for the report
    int good_seen;
    int error_seen;
    int error_seen_lane[4];

    function int count_outcomes();
      good_seen = 0;
      error_seen = 0;
      error_seen_lane = '{0, 0, 0, 0};
      foreach (ports[port]) begin
        foreach (ports[port].seen[i]) begin
          if (ports[port].seen[i].error) begin
            error_seen++;
            if (ports[port].lane >= 0 && ports[port].seen[i].epoch == epoch) begin
              error_seen_lane[ports[port].lane]++;
            end
          end else begin
            good_seen++;
          end
        end
      end
      return error_seen;
    endfunction

    function int check_egress();
      string reason;
      int failures;
      failures = 0;
      void'(count_outcomes());
      bind_fates();
      foreach (ports[port]) begin
        if (!match_port(port, reason)) begin
          failures++;
          if (failures <= 8) begin
            bench_fail($sformatf("egress: %s", reason));
          end
        end
      end
      return failures;
    endfunction

  endclass

endpackage
