// Four-entry asynchronous FIFO that carries burst descriptors from core_clk to the lane, with
// its read side ungated by the reset (bad input of the crossings unit bench).
// The entries are written and held in core_clk, Gray pointers cross through synchronizers,
// and the lane reads the entry under its read pointer once the write pointer shows it.
module descriptor_crossing #(
  parameter int WIDTH = 52
) (
  input  logic             core_clock,
  input  logic             core_rst_n,
  input  logic             core_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic             lane_clock,
  input  logic             lane_rst_n,
  input  logic             lane_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_pop
);

  logic [WIDTH-1:0] entry [4];
  logic [2:0]       write_pointer;
  logic [2:0]       write_pointer_step;
  logic [2:0]       write_gray;
  logic [2:0]       write_gray_step;
  logic [2:0]       write_gray_sync;
  logic [2:0]       read_gray_full;
  logic             full_held;
  logic             full_stepped;
  logic [2:0]       read_pointer;
  logic [2:0]       read_pointer_next;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_sync;
  logic             accept;
  logic             take;

  // Write side, core_clk. Both outcomes of a write are prepared ahead, so that the late
  // desc_valid only selects between them.
  assign accept = write_valid & write_ready;
  assign write_pointer_step = write_pointer + 3'd1;
  assign write_gray_step = write_pointer_step ^ (write_pointer_step >> 1);
  assign read_gray_full = {~read_gray_sync[2:1], read_gray_sync[0]};
  assign full_held = write_gray == read_gray_full;
  assign full_stepped = write_gray_step == read_gray_full;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer_step;
        write_gray <= write_gray_step;
      end
      write_ready <= core_ready & ~(accept ? full_stepped : full_held);
    end
  end

  always_ff @(posedge core_clock) begin
    if (accept) begin
      entry[write_pointer[1:0]] <= write_data;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_read_sync
    sync_bit u_sync (
      .clock (core_clock),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // Read side, lane clock
  for (genvar i = 0; i < 3; i++) begin : g_write_sync
    sync_bit u_sync (
      .clock (lane_clock),
      .rst_n (lane_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // Bad input: the read side shows an entry without waiting for both halves to be ready
  assign read_valid = read_gray != write_gray_sync;
  assign read_data = entry[read_pointer[1:0]];
  assign take = read_valid & read_pop;
  assign read_pointer_next = read_pointer + {2'd0, take};

  always_ff @(posedge lane_clock) begin
    if (!lane_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
