// Chien search and Forney correction, which also drive the corrected stream. A codeword
// job loads the locator and evaluator from the solver, and two engines step down the
// positions from the top of a full codeword: the root engine counts roots at 16 positions a
// cycle into a flag table, and the correction engine evaluates the Forney magnitude at the
// eight positions of one entry a cycle and XORs it in where the table shows a root. A
// shortened codeword starts with idle steps over the bytes it lacks, so that both engines
// start from fixed constants, and parity entries are never read.
module chien_forney
  import gf_pkg::*;
(
  input  logic        clock,
  input  logic        rst_n,

  input  logic        job_valid,
  input  logic [1:0]  job_kind,
  input  logic        job_marker,
  input  logic [1:0]  job_lane,
  input  logic [1:0]  job_slot,
  input  logic        job_bypass,
  input  logic [4:0]  job_words,
  input  logic        job_rate,
  input  logic        job_burst_last,
  output logic        job_ready,

  input  logic [16:0][7:0] lambda,
  input  logic [15:0][7:0] omega,
  input  logic [4:0]  degree,
  input  logic        degree_ok,

  output logic [3:0]  read_request,
  output logic [3:0][6:0] read_address,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]  release_valid,
  output logic [1:0]  release_slot,
  input  logic [3:0][63:0] marker_data,
  output logic [3:0]  marker_pop,

  output logic        dec_valid,
  output logic [1:0]  dec_lane,
  output logic [1:0]  dec_kind,
  output logic [63:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_burst_last,
  output logic        flag_valid,
  output logic [1:0]  flag_lane,
  output logic        flag_uncorrectable,
  output logic [3:0]  ev_cw_corrected,
  output logic [3:0]  ev_cw_uncorrectable
);

  // Codeword job
  logic       load;
  logic [16:0][7:0] load_lambda;
  logic [15:0][7:0] load_omega;
  logic [1:0] codeword_lane;
  logic [1:0] codeword_slot;
  logic [4:0] codeword_start;
  logic [4:0] codeword_end;
  logic       codeword_burst_last;
  logic [4:0] codeword_degree;
  logic       codeword_degree_ok;

  // Step sequencer, stage S0
  logic       step_valid;
  logic       step_codeword;
  logic [1:0] step_kind;
  logic       step_marker;
  logic [1:0] step_lane;
  logic [4:0] step_index;
  logic       step_data;
  logic [4:0] step_entry;
  logic       step_free;

  // Later stages of the correction pipeline
  logic       s1_valid;
  logic       s1_codeword;
  logic       s1_data;
  logic [1:0] s1_kind;
  logic       s1_marker;
  logic [1:0] s1_lane;
  logic       s1_first;
  logic       s1_last;
  logic       s1_burst_last;
  logic [4:0] s1_index;
  logic       s2_valid;
  logic       s2_codeword;
  logic       s2_data;
  logic [1:0] s2_kind;
  logic       s2_marker;
  logic [1:0] s2_lane;
  logic       s2_first;
  logic       s2_last;
  logic       s2_burst_last;
  logic [4:0] s2_index;
  logic       s3_valid;
  logic       s3_codeword;
  logic       s3_data;
  logic [1:0] s3_kind;
  logic       s3_marker;
  logic [1:0] s3_lane;
  logic       s3_first;
  logic       s3_last;
  logic       s3_burst_last;
  logic [4:0] s3_index;
  logic       s4_valid;
  logic       s4_codeword;
  logic       s4_data;
  logic [1:0] s4_kind;
  logic       s4_marker;
  logic [1:0] s4_lane;
  logic       s4_first;
  logic       s4_last;
  logic       s4_burst_last;
  logic [63:0] s4_read;
  logic [63:0] s4_correction;
  logic [63:0] s4_marker_data;

  // Root engine
  logic [16:1][7:0] root_register;
  logic [7:0]       root_constant;
  logic             root_valid;
  logic [3:0]       root_index;
  logic [15:0][7:0] root_value;
  logic [15:0][7:0] ra_value;
  logic [15:0]      root_inside;
  logic             ra_valid;
  logic [3:0]       ra_index;
  logic [15:0]      rb_flags;
  logic             rb_valid;
  logic             rb_first;
  logic             rb_last;
  logic [3:0]       rc_low;
  logic [3:0]       rc_high;
  logic             rc_valid;
  logic             rc_first;
  logic             rc_last;
  logic [4:0]       root_count;
  logic             rd_last;
  logic [15:0][15:0] root_table;
  logic [15:0]      root_hits;

  // Codeword flag
  logic       verdict_uncorrectable;
  logic       verdict_corrected;
  logic [3:0] flag_wait;
  logic       flag_held;
  logic [1:0] held_lane;
  logic       held_uncorrectable;
  logic       held_corrected;
  logic       flag_ready;
  logic [1:0] ready_lane;
  logic       ready_uncorrectable;
  logic       ready_corrected;

  // Correction engine: odd locator terms for t = 16 and for t = 8, and evaluator terms
  logic [7:0][7:0]  odd_register;
  logic [3:0][7:0]  short_odd_register;
  logic [15:0][7:0] omega_register;
  logic [7:0][7:0]  odd_value;
  logic [7:0][7:0]  omega_value;
  logic [7:0][7:0]  ca_odd;
  logic [7:0][7:0]  ca_omega;
  logic [7:0][7:0]  cb_product;
  logic [7:0][3:0]  cb_norm;
  logic [7:0][7:0]  cc_magnitude;
  logic [63:0]      correction;
  logic [7:0]       root_byte;

  // Job start
  assign load = job_valid & (job_kind == deframer_pkg::KIND_DATA);

  always_comb begin
    load_lambda = lambda;
    load_omega = omega;
    if (job_bypass) begin
      load_lambda = '0;
      load_lambda[0] = 8'h01;
      load_omega = '0;
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      codeword_lane <= job_lane;
      codeword_slot <= job_slot;
      codeword_start <= 5'(deframer_pkg::CODEWORD_ENTRIES) - job_words;
      // Last data entry, ahead of four parity entries at t = 16 and two at t = 8
      codeword_end <= job_rate ? 5'd26 : 5'd28;
      codeword_burst_last <= job_burst_last;
      codeword_degree <= job_bypass ? 5'd0 : degree;
      codeword_degree_ok <= job_bypass | degree_ok;
    end
  end

  // Sequencer: one step a cycle, a whole codeword up to its last data entry, or one marker
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_codeword <= 1'b0;
      step_index <= 5'd0;
    end else if (job_valid) begin
      step_valid <= 1'b1;
      step_codeword <= (job_kind == deframer_pkg::KIND_DATA);
      step_index <= 5'd0;
    end else if (step_valid & step_codeword & (step_index != codeword_end)) begin
      step_index <= step_index + 5'd1;
    end else begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (job_valid) begin
      step_kind <= job_kind;
      step_marker <= job_marker;
      step_lane <= job_lane;
    end
  end

  // The sequencer takes the next job from its codeword's second last step on. Whether it
  // is there is kept in a register, because the scheduler's pick waits on it.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      step_free <= 1'b1;
    end else if (job_valid) begin
      step_free <= (job_kind != deframer_pkg::KIND_DATA);
    end else if (step_valid & step_codeword & (step_index != codeword_end)) begin
      step_free <= (step_index >= codeword_end - 5'd2);
    end else begin
      step_free <= 1'b1;
    end
  end

  assign job_ready = job_valid ? (job_kind != deframer_pkg::KIND_DATA) : step_free;

  assign step_data = step_valid & step_codeword & (step_index >= codeword_start);
  assign step_entry = step_index - codeword_start;

  // S0 to S1: the slot read, and the slot's release with its last data entry
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      read_request <= 4'b0000;
      release_valid <= 4'b0000;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        read_request[lane] <= step_data & (codeword_lane == 2'(lane));
        release_valid[lane] <= step_valid & step_codeword & (step_index == codeword_end) & (codeword_lane == 2'(lane));
      end
    end
  end

  // Each lane's SRAM gets an address register of its own, so that each can stand by its SRAM
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      read_address[lane] <= {codeword_slot, step_entry};
    end
    release_slot <= codeword_slot;
  end

  // Step information down the pipeline
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= step_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clock) begin
    s1_codeword <= step_codeword;
    s1_data <= step_data;
    s1_kind <= step_kind;
    s1_marker <= step_marker;
    s1_lane <= step_lane;
    s1_first <= (step_index == codeword_start);
    s1_last <= (step_index == codeword_end);
    s1_burst_last <= codeword_burst_last;
    s1_index <= step_index;
    s2_codeword <= s1_codeword;
    s2_data <= s1_data;
    s2_kind <= s1_kind;
    s2_marker <= s1_marker;
    s2_lane <= s1_lane;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_burst_last <= s1_burst_last;
    s2_index <= s1_index;
    s3_codeword <= s2_codeword;
    s3_data <= s2_data;
    s3_kind <= s2_kind;
    s3_marker <= s2_marker;
    s3_lane <= s2_lane;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_burst_last <= s2_burst_last;
    s3_index <= s2_index;
    s4_codeword <= s3_codeword;
    s4_data <= s3_data;
    s4_kind <= s3_kind;
    s4_marker <= s3_marker;
    s4_lane <= s3_lane;
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_burst_last <= s3_burst_last;
    s4_read <= read_data[s3_lane];
    s4_correction <= correction;
    s4_marker_data <= marker_data[s3_lane];
  end

  // Root engine: step c covers positions 255 - 16c down to 240 - 16c, so it starts from
  // the locator itself and position 255 (which is position 0 again) is always masked.
  for (genvar term = 1; term <= 16; term++) begin : g_root_term
    localparam logic [7:0][7:0] STEP = gf_alpha_expanded(16 * term);
    always_ff @(posedge clock) begin
      if (load) begin
        root_register[term] <= load_lambda[term];
      end else begin
        root_register[term] <= gf_multiply_expanded(STEP, root_register[term]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      root_constant <= load_lambda[0];
    end
  end

  for (genvar position = 0; position < 16; position++) begin : g_root_position
    logic [16:1][7:0] terms;
    for (genvar term = 1; term <= 16; term++) begin : g_term
      localparam logic [7:0][7:0] FACTOR = gf_alpha_expanded(term * position);
      assign terms[term] = gf_multiply_expanded(FACTOR, root_register[term]);
    end
    always_comb begin
      root_value[position] = root_constant;
      for (int term = 1; term <= 16; term++) begin
        root_value[position] = root_value[position] ^ terms[term];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_index <= 4'd0;
      ra_valid <= 1'b0;
      rb_valid <= 1'b0;
      rc_valid <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      if (load) begin
        root_valid <= 1'b1;
        root_index <= 4'd0;
      end else if (root_valid) begin
        root_valid <= (root_index != 4'd15);
        root_index <= root_index + 4'd1;
      end
      ra_valid <= root_valid;
      rb_valid <= ra_valid;
      rc_valid <= rb_valid;
      rd_last <= rc_valid & rc_last;
    end
  end

  // RA holds the locator values, RB the roots inside the codeword
  always_ff @(posedge clock) begin
    ra_value <= root_value;
    ra_index <= root_index;
  end

  // Entry 2c - 1 in positions 0 to 7 of step c and entry 2c in positions 8 to 15
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      logic [5:0] entry_twice;
      entry_twice = {1'b0, ra_index, 1'b0} + ((position < 8) ? 6'd0 : 6'd1);
      root_inside[position] = (ra_value[position] == 8'h00) & codeword_degree_ok &
                              (entry_twice >= {1'b0, codeword_start} + 6'd1);
    end
  end

  always_ff @(posedge clock) begin
    rb_flags <= root_inside;
    rb_first <= (ra_index == 4'd0);
    rb_last <= (ra_index == 4'd15);
    if (ra_valid) begin
      root_table[ra_index] <= root_inside;
    end
  end

  // RC and RD: count the roots
  function automatic logic [3:0] count_roots(input logic [7:0] flags);
    logic [3:0] count;
    count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      count = count + 4'(flags[index]);
    end
    return count;
  endfunction

  always_ff @(posedge clock) begin
    rc_low <= count_roots(rb_flags[7:0]);
    rc_high <= count_roots(rb_flags[15:8]);
    rc_first <= rb_first;
    rc_last <= rb_last;
    if (rc_valid) begin
      root_count <= (rc_first ? 5'd0 : root_count) + 5'(rc_low) + 5'(rc_high);
    end
  end

  // RE: the codeword flag. The flag of a shortened codeword waits for its first data entry,
  // which leaves at step codeword_start, so that no flag runs ahead of its own codeword.
  assign verdict_uncorrectable = ~(codeword_degree_ok & (root_count == codeword_degree));
  assign verdict_corrected = ~verdict_uncorrectable & (codeword_degree != 5'd0);
  assign flag_held = (flag_wait == 4'd1);
  assign flag_ready = (rd_last & (codeword_start <= 5'd15)) | flag_held;
  assign ready_lane = flag_held ? held_lane : codeword_lane;
  assign ready_uncorrectable = flag_held ? held_uncorrectable : verdict_uncorrectable;
  assign ready_corrected = flag_held ? held_corrected : verdict_corrected;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      flag_wait <= 4'd0;
    end else if (rd_last & (codeword_start > 5'd15)) begin
      flag_wait <= 4'(codeword_start - 5'd15);
    end else if (flag_wait != 4'd0) begin
      flag_wait <= flag_wait - 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (rd_last) begin
      held_lane <= codeword_lane;
      held_uncorrectable <= verdict_uncorrectable;
      held_corrected <= verdict_corrected;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_lane <= 2'd0;
      flag_uncorrectable <= 1'b0;
      ev_cw_corrected <= 4'b0000;
      ev_cw_uncorrectable <= 4'b0000;
    end else begin
      flag_valid <= flag_ready;
      flag_lane <= ready_lane;
      flag_uncorrectable <= flag_ready & ready_uncorrectable;
      for (int lane = 0; lane < 4; lane++) begin
        ev_cw_corrected[lane] <= flag_ready & (ready_lane == 2'(lane)) & ready_corrected;
        ev_cw_uncorrectable[lane] <= flag_ready & (ready_lane == 2'(lane)) & ready_uncorrectable;
      end
    end
  end

  // Correction engine: a term a^(e i) c stands in its register as c a^(e (247 - 8v)) at
  // step v, and 247 = -8 modulo 255, so the load goes through the step factor as well.
  // The magnitude is X^-2t Omega(X^-1) / Lambda_odd(X^-1). Both rates share the evaluator
  // terms with exponents 32 + j, so for t = 8 the odd locator terms carry X^-16 instead and
  // stand in a bank of their own with exponents 16 + j.
  for (genvar index = 0; index < 8; index++) begin : g_odd_term
    localparam int POWER = 2 * index + 1;
    localparam logic [7:0][7:0] STEP = gf_alpha_expanded(8 * POWER);
    always_ff @(posedge clock) begin
      odd_register[index] <= gf_multiply_expanded(STEP, load ? (job_rate ? load_lambda[POWER] : 8'h00) : odd_register[index]);
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_short_odd_term
    localparam int POWER = 2 * index + 1;
    localparam logic [7:0][7:0] STEP = gf_alpha_expanded(8 * (16 + POWER));
    always_ff @(posedge clock) begin
      short_odd_register[index] <= gf_multiply_expanded(STEP, load ? (job_rate ? 8'h00 : load_lambda[POWER]) : short_odd_register[index]);
    end
  end

  for (genvar term = 0; term < 16; term++) begin : g_omega_term
    localparam logic [7:0][7:0] STEP = gf_alpha_expanded(8 * (32 + term));
    always_ff @(posedge clock) begin
      omega_register[term] <= gf_multiply_expanded(STEP, load ? load_omega[term] : omega_register[term]);
    end
  end

  // CA: both sums at byte b of the entry
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_correction_byte
    logic [7:0][7:0]  odd_terms;
    logic [3:0][7:0]  short_odd_terms;
    logic [15:0][7:0] omega_terms;
    for (genvar index = 0; index < 8; index++) begin : g_odd
      localparam logic [7:0][7:0] FACTOR = gf_alpha_expanded((2 * index + 1) * byte_index);
      assign odd_terms[index] = gf_multiply_expanded(FACTOR, odd_register[index]);
    end
    for (genvar index = 0; index < 4; index++) begin : g_short_odd
      localparam logic [7:0][7:0] FACTOR = gf_alpha_expanded((16 + 2 * index + 1) * byte_index);
      assign short_odd_terms[index] = gf_multiply_expanded(FACTOR, short_odd_register[index]);
    end
    for (genvar term = 0; term < 16; term++) begin : g_omega
      localparam logic [7:0][7:0] FACTOR = gf_alpha_expanded((32 + term) * byte_index);
      assign omega_terms[term] = gf_multiply_expanded(FACTOR, omega_register[term]);
    end
    always_comb begin
      odd_value[byte_index] = 8'h00;
      omega_value[byte_index] = 8'h00;
      for (int index = 0; index < 8; index++) begin
        odd_value[byte_index] = odd_value[byte_index] ^ odd_terms[index];
      end
      for (int index = 0; index < 4; index++) begin
        odd_value[byte_index] = odd_value[byte_index] ^ short_odd_terms[index];
      end
      for (int term = 0; term < 16; term++) begin
        omega_value[byte_index] = omega_value[byte_index] ^ omega_terms[term];
      end
    end
  end

  // CB: the magnitude is Omega / Lambda_odd = Omega x^16 / x^17, where x^17 lies in GF(16)
  // CC: the product with the inverse of that norm
  logic [7:0][7:0] product_next;
  logic [7:0][3:0] norm_next;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      logic [7:0] odd_power16;
      logic [7:0] norm;
      odd_power16 = gf_power16(ca_odd[byte_index]);
      norm = gf_multiply(ca_odd[byte_index], odd_power16);
      product_next[byte_index] = gf_multiply(ca_omega[byte_index], odd_power16);
      norm_next[byte_index] = norm[3:0];
    end
  end

  always_ff @(posedge clock) begin
    ca_odd <= odd_value;
    ca_omega <= omega_value;
    cb_product <= product_next;
    cb_norm <= norm_next;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      cc_magnitude[byte_index] <= gf_multiply_subfield(cb_product[byte_index], gf_norm_inverse(cb_norm[byte_index]));
    end
  end

  // CD: the magnitudes where the table shows a root, XORed into the entry a stage later,
  // once the buffer's read register holds it
  always_comb begin
    logic [4:0] table_entry;
    table_entry = s3_index + 5'd1;
    root_hits = root_table[table_entry[4:1]];
    root_byte = table_entry[0] ? root_hits[15:8] : root_hits[7:0];
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      correction[63 - 8 * byte_index -: 8] = cc_magnitude[byte_index] & {8{root_byte[byte_index]}};
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_lane <= 2'd0;
      dec_kind <= 2'd0;
      dec_data <= 64'd0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
      dec_burst_last <= 1'b0;
    end else begin
      dec_valid <= s4_valid & (s4_data | ~s4_codeword);
      dec_lane <= s4_lane;
      dec_kind <= s4_codeword ? deframer_pkg::KIND_DATA : s4_kind;
      if (s4_codeword) begin
        dec_data <= s4_read ^ s4_correction;
      end else if (s4_marker) begin
        dec_data <= s4_marker_data;
      end else begin
        // Bit 63 marks a loss or drop item without a marker, so that the parser tells a lane
        // reset's loss from a lost marker of ONU-ID 0
        dec_data <= 64'h8000_0000_0000_0000;
      end
      dec_first <= s4_data & s4_first;
      dec_last <= s4_data & s4_last;
      dec_burst_last <= s4_data & s4_last & s4_burst_last;
    end
  end

  // A marker leaves its lane's queue as its fields are taken in S3
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_pop[lane] = s3_valid & ~s3_codeword & s3_marker & (s3_lane == 2'(lane));
    end
  end

endmodule
