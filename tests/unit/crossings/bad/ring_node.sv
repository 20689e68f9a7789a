// Register ring node in ring_clk, with its crossing reset cut short (bad input of the
// crossings unit bench).
//
// Frames for other nodes, and responses, leave two cycles after they arrive, with
// the hop count of a request lowered by one. We take our own request off the ring,
// pass it to the register file through a toggle crossing and send the response
// once the ring is free. A second request for us while one is served goes back at
// once as busy.
module ring_node (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        ring_raw_rst_n,
  input  logic        crossing_raw_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [15:0] acknowledge_data,
  input  logic        core_ready
);

  localparam logic [1:0] WORD_HEADER = 2'd0;
  localparam logic [1:0] WORD_ADDRESS = 2'd1;
  localparam logic [1:0] WORD_DATA = 2'd2;
  localparam logic [1:0] WORD_IDLE = 2'd3;

  localparam logic [2:0] SERVE_IDLE = 3'd0;
  localparam logic [2:0] SERVE_STORE = 3'd1;
  localparam logic [2:0] SERVE_WAIT = 3'd2;
  localparam logic [2:0] SERVE_PENDING = 3'd3;
  localparam logic [2:0] SERVE_SEND_ADDRESS = 3'd4;
  localparam logic [2:0] SERVE_SEND_DATA = 3'd5;

  // Crossing reset and handshake
  logic crossing_rst_n;
  logic acknowledge_seen;
  logic crossing_ready;

  // Bad input: the crossing's reset synchronizer takes the ring reset alone, so a core reset
  // no longer reaches the ring half of the crossing
  reset_sync u_crossing_reset (
    .clock     (clock),
    .raw_rst_n (rst_n),
    .rst_n     (crossing_rst_n)
  );

  sync_bit u_acknowledge_sync (
    .clock (clock),
    .rst_n (crossing_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  sync_bit u_core_ready_sync (
    .clock (clock),
    .rst_n (crossing_rst_n),
    .d     (core_ready),
    .q     (crossing_ready)
  );

  // Word position within a frame
  logic [15:0] stage_data;
  logic [1:0]  stage_position;
  logic [1:0]  arrival_position;

  always_comb begin
    if (ring_in_frame) begin
      arrival_position = WORD_HEADER;
    end else if (stage_position == WORD_HEADER) begin
      arrival_position = WORD_ADDRESS;
    end else if (stage_position == WORD_ADDRESS) begin
      arrival_position = WORD_DATA;
    end else begin
      arrival_position = WORD_IDLE;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      stage_position <= WORD_IDLE;
    end else begin
      stage_position <= arrival_position;
    end
  end

  always_ff @(posedge clock) begin
    stage_data <= ring_in_data;
  end

  // Header classification
  logic [2:0] serve_state;
  logic       own_frame;
  logic       header_response;
  logic       header_for_node;
  logic       header_own;
  logic       stage_pass;
  logic [15:0] pass_data;

  assign header_response = stage_data[15];
  assign header_for_node = !header_response && (stage_data[13:8] == 6'd0);
  assign header_own = header_for_node && (serve_state == SERVE_IDLE) && crossing_ready;

  always_comb begin
    if (stage_position == WORD_HEADER) begin
      stage_pass = !header_own;
    end else begin
      stage_pass = (stage_position != WORD_IDLE) && !own_frame;
    end
  end

  always_comb begin
    pass_data = stage_data;
    if (stage_position == WORD_HEADER) begin
      if (header_for_node) begin
        pass_data[15] = 1'b1;
        pass_data[7] = 1'b1;
      end else if (!header_response) begin
        pass_data[13:8] = stage_data[13:8] - 6'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      own_frame <= 1'b0;
    end else if (stage_position == WORD_HEADER) begin
      own_frame <= header_own;
    end
  end

  // Own request
  logic [14:0] response_header;
  logic        issue;
  logic        request_done;
  logic        start_response;
  logic        skid_valid;

  assign issue = (serve_state == SERVE_STORE) && (stage_position == WORD_DATA);
  assign request_done = acknowledge_seen == request_toggle;
  assign start_response = (serve_state == SERVE_PENDING) && !stage_pass && !ring_in_frame && !skid_valid;
  assign request_write = response_header[14];

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if ((stage_position == WORD_HEADER) && header_own) begin
            serve_state <= SERVE_STORE;
          end
        end
        SERVE_STORE: begin
          if (issue) begin
            serve_state <= SERVE_WAIT;
          end else if (stage_position != WORD_ADDRESS) begin
            serve_state <= SERVE_IDLE;
          end
        end
        SERVE_WAIT: begin
          if (!crossing_ready) begin
            serve_state <= SERVE_IDLE;
          end else if (request_done) begin
            serve_state <= SERVE_PENDING;
          end
        end
        SERVE_PENDING: begin
          if (start_response) begin
            serve_state <= SERVE_SEND_ADDRESS;
          end
        end
        SERVE_SEND_ADDRESS: begin
          serve_state <= SERVE_SEND_DATA;
        end
        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if ((serve_state == SERVE_IDLE) && (stage_position == WORD_HEADER)) begin
      response_header <= stage_data[14:0];
    end
    if ((serve_state == SERVE_STORE) && (stage_position == WORD_ADDRESS)) begin
      request_address <= stage_data;
    end
    if (issue) begin
      request_data <= stage_data;
    end else if ((serve_state == SERVE_WAIT) && crossing_ready && request_done && !request_write) begin
      request_data <= acknowledge_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!crossing_rst_n) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  // Ring output
  // A response starts only after two idle words, so a frame can meet just its last
  // word. That frame waits one cycle in the skid register, and so do the words right
  // behind it, until an idle word arrives and takes up the delay.
  logic [15:0] skid_data;
  logic        skid_frame;
  logic        sending;
  logic [15:0] response_word;

  assign sending = start_response || (serve_state == SERVE_SEND_ADDRESS) || (serve_state == SERVE_SEND_DATA);

  always_comb begin
    if (serve_state == SERVE_SEND_ADDRESS) begin
      response_word = request_address;
    end else if (serve_state == SERVE_SEND_DATA) begin
      response_word = request_data;
    end else begin
      response_word = {1'b1, response_header};
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      ring_out_data <= 16'd0;
      ring_out_frame <= 1'b0;
      skid_valid <= 1'b0;
    end else if (sending) begin
      ring_out_data <= response_word;
      ring_out_frame <= start_response;
      skid_valid <= stage_pass;
    end else if (skid_valid) begin
      ring_out_data <= skid_data;
      ring_out_frame <= skid_frame;
      skid_valid <= stage_pass;
    end else begin
      ring_out_data <= stage_pass ? pass_data : 16'd0;
      ring_out_frame <= stage_pass && (stage_position == WORD_HEADER);
    end
  end

  always_ff @(posedge clock) begin
    skid_data <= pass_data;
    skid_frame <= stage_position == WORD_HEADER;
  end

endmodule
