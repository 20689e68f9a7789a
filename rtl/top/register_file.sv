// Registers and event counters in core_clk, with the core half of the ring crossing.
//
// A request from the ring node arrives as a toggle with its fields held stable. We
// copy the fields, decode the address, apply a write and gather the read value over
// four cycles, then return the toggle, so a write has taken effect before the node
// can answer. A counter adds its event in the cycle of a write, so no event is lost.
module register_file (
  input  logic             clock,
  input  logic             rst_n,
  input  logic             core_raw_rst_n,
  input  logic             crossing_raw_rst_n,
  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [15:0]      request_data,
  output logic             acknowledge_toggle,
  output logic [15:0]      acknowledge_data,
  output logic             core_ready,
  input  logic [3:0]       lane_ready,
  input  logic             sweep_done,
  input  logic [3:0]       ev_bursts,
  input  logic [3:0]       ev_bursts_lost,
  input  logic [3:0]       ev_cw_corrected,
  input  logic [3:0]       ev_cw_uncorrectable,
  input  logic [3:0]       ev_cw_dropped,
  input  logic [3:0]       ev_hec_error,
  input  logic [3:0]       ev_bip_error,
  input  logic [3:0]       ev_sdu_error,
  input  logic [3:0]       ev_grants_dropped,
  input  logic [3:0]       ev_portid_dropped,
  input  logic [3:0][15:0] loss_count,
  output logic [3:0]       cfg_enable,
  output logic [3:0]       cfg_rate,
  output logic [3:0][63:0] cfg_delimiter,
  output logic [3:0][6:0]  cfg_threshold,
  output logic [3:0][7:0]  cfg_search_words
);

  localparam logic [15:0] BLOCK_ID = 16'h5D01;
  localparam logic [63:0] DELIMITER_RESET = 64'hB2C5_0FA1_4C7D_93E6;
  localparam int COUNTERS = 10;

  // Global addresses
  localparam int ADDRESS_ID = 0;
  localparam int ADDRESS_CONTROL = 1;
  localparam int ADDRESS_RATE = 2;
  localparam int ADDRESS_STATUS = 3;
  localparam int ADDRESS_SCRATCH = 4;

  // Offsets within a lane's block of 0x20
  localparam int OFFSET_THRESHOLD = 4;
  localparam int OFFSET_SEARCH_WORDS = 5;
  localparam int OFFSET_LOSS_COUNT = 17;
  localparam int OFFSETS = 19;

  // Counters in offset order: 8 to 16, then 18
  function automatic int counter_offset(input int counter);
    if (counter < 9) begin
      return 8 + counter;
    end
    return 18;
  endfunction

  // Crossing reset and request detection
  logic crossing_chain_rst_n;
  logic crossing_rst_n;
  logic request_now;
  logic request_seen;
  logic access_start;
  logic [3:0] access_step;

  // A ring reset alone leaves the registers running, so it reaches the crossing only at our
  // clock edges, through the chain. Only core_rst_n asserts it at once.
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_crossing_reset (
    .clock     (clock),
    .raw_rst_n (crossing_raw_rst_n),
    .rst_n     (crossing_chain_rst_n)
  );

  assign crossing_rst_n = core_raw_rst_n & crossing_chain_rst_n;

  sync_bit u_request_sync (
    .clock (clock),
    .rst_n (crossing_rst_n),
    .d     (request_toggle),
    .q     (request_now)
  );

  assign access_start = request_now != request_seen;

  // The registers leave reset a cycle after the crossing, so the node waits for them too
  always_ff @(posedge clock) begin
    if (!crossing_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= rst_n;
    end
  end

  // Access steps: copy, decode, write and lane read, final read, acknowledge
  logic        access_write;
  logic [15:0] access_address;
  logic [15:0] access_data;
  logic        write_strobe;

  // Each lane's block takes the write data and the offset decode from copies of its own, so
  // that no one register drives the counters of all four lanes
  logic [3:0][15:0] lane_data;

  always_ff @(posedge clock) begin
    if (!crossing_rst_n) begin
      request_seen <= 1'b0;
      access_step <= 4'd0;
      write_strobe <= 1'b0;
    end else begin
      if (access_start) begin
        request_seen <= request_now;
      end
      access_step <= {access_step[2:0], access_start};
      write_strobe <= access_step[0] && access_write;
    end
  end

  // The acknowledge resets a cycle after core_ready falls, never with it. The node then sees
  // core_ready low no later than the acknowledge's change, which would otherwise look like an
  // answer to a request in progress.
  always_ff @(posedge clock) begin
    if (!core_ready) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_step[3]) begin
      acknowledge_toggle <= request_seen;
    end
  end

  always_ff @(posedge clock) begin
    if (access_start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
      for (int n = 0; n < 4; n++) begin
        lane_data[n] <= request_data;
      end
    end
  end

  // Address decode
  logic [4:0]         global_select;
  logic [3:0]         lane_select;
  logic [3:0][OFFSETS-1:0] offset_select;
  logic               global_space;
  logic               lane_space;

  assign global_space = access_address[15:3] == 13'd0;
  assign lane_space = access_address[15:7] == 9'b0000_0001_0;

  always_ff @(posedge clock) begin
    if (access_step[0]) begin
      for (int g = 0; g < 5; g++) begin
        global_select[g] <= global_space && (access_address[2:0] == 3'(g));
      end
      for (int n = 0; n < 4; n++) begin
        lane_select[n] <= lane_space && (access_address[6:5] == 2'(n));
      end
      for (int n = 0; n < 4; n++) begin
        for (int o = 0; o < OFFSETS; o++) begin
          offset_select[n][o] <= (access_address[4:0] == 5'(o)) && (o != 6) && (o != 7);
        end
      end
    end
  end

  // Configuration registers
  logic [3:0]  control;
  logic [3:0]  rate;
  logic [15:0] scratch;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      control <= 4'h0;
      rate <= 4'hF;
      scratch <= 16'h0000;
      for (int n = 0; n < 4; n++) begin
        cfg_delimiter[n] <= DELIMITER_RESET;
        cfg_threshold[n] <= 7'd8;
        cfg_search_words[n] <= 8'h20;
      end
    end else if (write_strobe) begin
      if (global_select[ADDRESS_CONTROL]) begin
        control <= access_data[3:0];
      end
      if (global_select[ADDRESS_RATE]) begin
        rate <= access_data[3:0];
      end
      if (global_select[ADDRESS_SCRATCH]) begin
        scratch <= access_data;
      end
      for (int n = 0; n < 4; n++) begin
        for (int d = 0; d < 4; d++) begin
          if (lane_select[n] && offset_select[n][d]) begin
            cfg_delimiter[n][16*d +: 16] <= lane_data[n];
          end
        end
        if (lane_select[n] && offset_select[n][OFFSET_THRESHOLD]) begin
          cfg_threshold[n] <= lane_data[n][6:0];
        end
        if (lane_select[n] && offset_select[n][OFFSET_SEARCH_WORDS]) begin
          cfg_search_words[n] <= lane_data[n][7:0];
        end
      end
    end
  end

  assign cfg_enable = control;
  assign cfg_rate = rate;

  // Event counters
  logic [3:0][COUNTERS-1:0]       event_pulse;
  logic [3:0][COUNTERS-1:0][15:0] counter;
  logic [3:0][COUNTERS-1:0][15:0] counter_base;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        event_pulse[n] <= {ev_portid_dropped[n], ev_grants_dropped[n], ev_sdu_error[n], ev_bip_error[n],
                           ev_hec_error[n], ev_cw_dropped[n], ev_cw_uncorrectable[n], ev_cw_corrected[n],
                           ev_bursts_lost[n], ev_bursts[n]};
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (write_strobe && lane_select[n] && offset_select[n][counter_offset(k)]) begin
          counter_base[n][k] = lane_data[n];
        end else begin
          counter_base[n][k] = counter[n][k];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          counter[n][k] <= counter_base[n][k] + 16'(event_pulse[n][k]);
        end
      end
    end
  end

  // Read path, one lane block per register, then the lane and global choice
  logic [3:0][15:0] lane_value;
  logic [3:0][15:0] lane_read;
  logic [15:0]      global_value;
  logic [15:0]      global_read;
  logic [15:0]      final_value;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_value[n] = 16'd0;
      for (int d = 0; d < 4; d++) begin
        lane_value[n] = lane_value[n] | ({16{offset_select[n][d]}} & cfg_delimiter[n][16*d +: 16]);
      end
      lane_value[n] = lane_value[n] | ({16{offset_select[n][OFFSET_THRESHOLD]}} & {9'd0, cfg_threshold[n]});
      lane_value[n] = lane_value[n] | ({16{offset_select[n][OFFSET_SEARCH_WORDS]}} & {8'd0, cfg_search_words[n]});
      lane_value[n] = lane_value[n] | ({16{offset_select[n][OFFSET_LOSS_COUNT]}} & loss_count[n]);
      for (int k = 0; k < COUNTERS; k++) begin
        lane_value[n] = lane_value[n] | ({16{offset_select[n][counter_offset(k)]}} & counter[n][k]);
      end
    end
  end

  always_comb begin
    global_value = {16{global_select[ADDRESS_ID]}} & BLOCK_ID;
    global_value = global_value | ({16{global_select[ADDRESS_CONTROL]}} & {12'd0, control});
    global_value = global_value | ({16{global_select[ADDRESS_RATE]}} & {12'd0, rate});
    global_value = global_value | ({16{global_select[ADDRESS_STATUS]}} & {11'd0, sweep_done, lane_ready});
    global_value = global_value | ({16{global_select[ADDRESS_SCRATCH]}} & scratch);
  end

  always_ff @(posedge clock) begin
    if (access_step[1]) begin
      lane_read <= lane_value;
      global_read <= global_value;
    end
  end

  always_comb begin
    final_value = global_read;
    for (int n = 0; n < 4; n++) begin
      final_value = final_value | ({16{lane_select[n]}} & lane_read[n]);
    end
  end

  always_ff @(posedge clock) begin
    if (access_step[2]) begin
      acknowledge_data <= final_value;
    end
  end

endmodule
