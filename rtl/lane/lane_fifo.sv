// Sixteen-entry asynchronous FIFO from the lane clock to core_clk, with Gray pointers.
// The entries are held in lane-clock flops. On the core side we keep the head entry in
// an output register, refilled from the entry under the read pointer as soon as the
// synchronized write pointer shows one, so every core output comes from a flop.
module lane_fifo (
  input  logic        lane_clock,
  input  logic        lane_rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic [15:8] write_tag,
  output logic        write_full,
  input  logic        core_clock,
  input  logic        core_rst_n,
  input  logic        core_ready,
  output logic [63:0] fifo_data,
  output logic [15:0] fifo_tag,
  output logic        fifo_valid,
  input  logic        fifo_pop
);

  logic [71:0] entry [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic        full;
  logic        accept;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_sync;
  logic        available;
  logic        refill;
  logic [15:8] head_tag;

  // The lane cannot stall, so an entry that finds the FIFO full is dropped. At line rate
  // the core drains it far faster than the lane fills it. The packer sees full and keeps a
  // marker until it is taken.
  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_full = full;
  assign accept = write_valid & ~full;
  assign write_pointer_next = write_pointer + {4'd0, accept};

  always_ff @(posedge lane_clock) begin
    if (!lane_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge lane_clock) begin
    if (accept) begin
      entry[write_pointer[3:0]] <= {write_tag, write_data};
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_bit u_sync (
      .clock (lane_clock),
      .rst_n (lane_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // Read side, core_clk
  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_bit u_sync (
      .clock (core_clock),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign available = core_ready & (read_gray != write_gray_sync);
  assign refill = available & (~fifo_valid | fifo_pop);
  assign read_pointer_next = read_pointer + {4'd0, refill};

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      fifo_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      fifo_valid <= refill | (fifo_valid & ~fifo_pop);
    end
  end

  always_ff @(posedge core_clock) begin
    if (refill) begin
      {head_tag, fifo_data} <= entry[read_pointer[3:0]];
    end
  end

  assign fifo_tag = {head_tag, 8'd0};

endmodule
