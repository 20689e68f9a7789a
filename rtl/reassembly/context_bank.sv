// Fragment contexts of the Port-IDs whose bits 1:0 select this bank, one SRAM row each.
// Every beat is a read-modify-write of its row: the read goes out in the cycle the crossbar
// grants the beat, the merge with the residue follows, and the row is written back a cycle
// later unless the beat left it unchanged. The second of two back-to-back beats of one row
// reads its context from the write stage, so it needs no read: such a beat (follow_one,
// follow_two) is taken in any cycle, and the write that its merge will redo is dropped,
// which frees the port for a read. Any other beat is taken only in a cycle with no write.
// After reset every row is written closed before any beat is taken. Beside the SRAM each row
// keeps its owner (lane and ONU-ID) and a hit bit in flops. A loss mark sets the hit bit of every
// row of its lane and reach at once, and a fragment that finds its row open and hit ends the SDU.
module context_bank
  import reassembly_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            clock,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [1:0]      in_lane,
  input  fragment_beat_t  in_beat,
  output logic            accept_one,
  output logic            accept_two,
  output logic            follow_one,
  output logic            follow_two,
  output logic [7:0]      follow_row,
  output logic            out_valid,
  output egress_beat_t    out_beat,
  input  logic            out_pop,
  output logic            sweep_done,
  input  loss_mark_t      mark,
  input  logic [5:0]      pooled_valid,
  input  logic [5:0][1:0] pooled_lane,
  input  logic [5:0][9:0] pooled_port
);

  // Row: residue 127:8, sent 7, residue count 6:3, bits 2:0 zero. A row with sent and count
  // zero is closed, or discarding until LF when bit 8 is set, and its other bits are zero.
  localparam int DISCARD_BIT = 8;

  // Sweep
  logic [7:0] sweep_row;
  logic       swept;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      sweep_row <= 8'd0;
      swept <= 1'b0;
    end else if (!swept) begin
      sweep_row <= sweep_row + 8'd1;
      swept <= (sweep_row == 8'd255);
    end
  end

  assign sweep_done = swept;

  // Pipeline registers
  logic           merge_valid;
  logic [1:0]     merge_lane;
  fragment_beat_t merge_beat;
  logic           merge_bypass;
  logic           write_valid;
  logic [7:0]     write_row;
  logic [127:0]   write_context;
  logic [1:0]     write_lane;
  logic [9:0]     write_owner;
  logic           write_hit;

  // Output queue. A last beat may leave two egress beats, and the crossbar grants a beat only
  // if the queue has room for the worst case of every beat in the pipeline. That worst case is
  // counted before the row is read, so a clean LF last beat in the merge stage holds two entries
  // even when it leaves one. The fifth entry lets one such beat follow another in every cycle
  // while an egress beat waits, which short SDUs at one bank need to meet the latency budget.
  localparam int FIFO_DEPTH = 5;

  egress_beat_t [FIFO_DEPTH-1:0] fifo;
  logic [2:0]                    fifo_count;
  logic [1:0]                    merge_reserve;
  logic [2:0]                    budget;

  assign merge_reserve = merge_valid ? ((merge_beat.last && merge_beat.lf && !merge_beat.error) ? 2'd2 : 2'd1)
                                     : 2'd0;
  assign budget = 3'(fifo_count) + 3'(merge_reserve);

  // A write whose row is in the merge stage is dropped: the merge reads the context from the
  // write stage and writes the row again a cycle later, whether or not its beat changes it.
  logic write_dropped;
  logic write_active;

  assign write_dropped = write_valid && merge_valid && merge_bypass;
  assign write_active = write_valid && !write_dropped;
  assign accept_one = swept && !write_active && (budget <= 3'(FIFO_DEPTH - 1));
  assign accept_two = swept && !write_active && (budget <= 3'(FIFO_DEPTH - 2));

  // A beat of the row in the merge stage takes its context from the write stage next cycle
  assign follow_one = swept && merge_valid && (budget <= 3'(FIFO_DEPTH - 1));
  assign follow_two = swept && merge_valid && (budget <= 3'(FIFO_DEPTH - 2));
  assign follow_row = merge_beat.port_id[9:2];

  // SRAM port: sweep, write-back or the granted beat's read
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [7:0]   read_row;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  assign read_row = in_beat.port_id[9:2];
  assign sram_enable = !swept || write_active || in_valid;
  assign sram_write = !swept || write_active;
  assign sram_address = !swept ? sweep_row : (write_active ? write_row : read_row);
  assign sram_write_data = write_context;

  // Row owners and hit bits, written with the SRAM row. A loss mark sets the hit bit of every
  // row of its lane that it reaches, except rows with a beat of that lane in the hold pool: that
  // beat came before the mark, so the youngest of them carries the mark and its merge sets the
  // bit. The rows in the merge and write stages take the mark with their new owner.
  logic [255:0][1:0] side_lane;
  logic [255:0][9:0] side_owner;
  logic [255:0]      side_hit;
  logic [255:0]      pooled_row;
  logic [255:0]      marked;
  logic              write_mark;
  logic              merge_mark;

  function automatic logic pooled_at(input logic [7:0] row, input logic [1:0] mark_lane,
                                     input logic [5:0] valid, input logic [5:0][1:0] lane,
                                     input logic [5:0][9:0] port);
    logic found;
    found = 1'b0;
    for (int entry = 0; entry < 6; entry++) begin
      found = found || (valid[entry] && (lane[entry] == mark_lane) && (port[entry] == {row, BANK}));
    end
    return found;
  endfunction

  // Rows with a pooled beat of the mark's lane, decoded from each entry's row in two halves
  logic [5:0]       pooled_here;
  logic [5:0][15:0] pooled_high;
  logic [5:0][15:0] pooled_low;

  always_comb begin
    for (int entry = 0; entry < 6; entry++) begin
      pooled_here[entry] = pooled_valid[entry] && (pooled_lane[entry] == mark.lane) &&
                           (pooled_port[entry][1:0] == BANK);
      pooled_high[entry] = pooled_here[entry] ? (16'd1 << pooled_port[entry][9:6]) : 16'd0;
      pooled_low[entry] = 16'd1 << pooled_port[entry][5:2];
    end
    for (int row = 0; row < 256; row++) begin
      pooled_row[row] = 1'b0;
      for (int entry = 0; entry < 6; entry++) begin
        pooled_row[row] = pooled_row[row] || (pooled_high[entry][row / 16] && pooled_low[entry][row % 16]);
      end
      marked[row] = mark.valid && !pooled_row[row] && (side_lane[row] == mark.lane) &&
                    (mark.all || (side_owner[row] == mark.onu));
    end
  end

  assign write_mark = swept && mark.valid && !pooled_at(write_row, mark.lane, pooled_valid, pooled_lane, pooled_port) &&
                      (write_lane == mark.lane) && (mark.all || (write_owner == mark.onu));
  assign merge_mark = mark.valid && !pooled_at(merge_beat.port_id[9:2], mark.lane, pooled_valid, pooled_lane, pooled_port) &&
                      (merge_lane == mark.lane) && (mark.all || (merge_beat.onu == mark.onu));

  // The rows' write select comes from registers alone (a write is the sweep's or the write
  // stage's), so that the flops can stand away from the crossbar
  logic [7:0] side_row;

  assign side_row = swept ? write_row : sweep_row;

  always_ff @(posedge clock) begin
    for (int row = 0; row < 256; row++) begin
      if (sram_write && (side_row == 8'(row))) begin
        side_lane[row] <= write_lane;
        side_owner[row] <= write_owner;
        side_hit[row] <= write_hit || write_mark;
      end else if (marked[row]) begin
        side_hit[row] <= 1'b1;
      end
    end
  end

  sram_256x128 u_sram (
    .clock        (clock),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  logic write_needed;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      merge_valid <= in_valid;
      write_valid <= merge_valid && (write_needed || write_dropped);
    end
  end

  always_ff @(posedge clock) begin
    merge_lane <= in_lane;
    merge_beat <= in_beat;
    merge_bypass <= merge_valid && (read_row == merge_beat.port_id[9:2]);
    write_row <= merge_beat.port_id[9:2];
  end

  // Merge stage
  logic [127:0] context_row;
  logic         row_sent;
  logic [3:0]   row_count;
  logic [127:0] residue;
  logic         row_empty;
  logic         row_discarding;
  logic         row_open;
  logic         mismatch;
  logic         stray;
  logic [3:0]   shift;
  logic [127:0] rotated;
  logic [15:0]  late_bytes;
  logic [127:0] late_mask;
  logic [127:0] combined;
  logic [127:0] spill;
  logic [5:0]   total;
  logic         sent;
  logic         close_or_discard;

  logic         row_hit;

  assign context_row = merge_bypass ? write_context : sram_read_data;
  assign row_hit = merge_bypass ? write_hit : side_hit[merge_beat.port_id[9:2]];
  assign row_sent = context_row[7];
  assign row_count = context_row[6:3];
  assign residue = {context_row[127:8], 8'h00};
  assign row_empty = !row_sent && (row_count == 4'd0);
  assign row_discarding = row_empty && context_row[DISCARD_BIT];
  assign row_open = !row_empty;

  // Only an open row checks for losses, at a fragment's first beat. A fragment at a closed row
  // starts an SDU.
  assign mismatch = merge_beat.first && row_open && row_hit;
  assign stray = row_empty && !row_discarding && !merge_beat.first;

  // The beat rotated behind the residue: its bytes past the residue complete this beat, the
  // bytes that wrap round are the next residue
  assign shift = row_open ? row_count : 4'd0;
  assign rotated = 128'({merge_beat.data, merge_beat.data} >> {shift, 3'b000});

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      late_bytes[15 - index] = (4'(index) >= shift);
    end
    for (int index = 0; index < 16; index++) begin
      late_mask[8 * index +: 8] = {8{late_bytes[index]}};
    end
  end

  assign combined = residue | (rotated & late_mask);
  assign spill = rotated & ~late_mask;
  assign total = 6'(shift) + 6'(merge_beat.bytes);
  assign sent = row_open && row_sent;
  assign close_or_discard = merge_beat.last && merge_beat.lf;

  egress_beat_t beat_a;
  egress_beat_t beat_b;
  logic         beat_a_valid;
  logic         beat_b_valid;
  logic [127:0] next_context;
  logic         stays_open;

  always_comb begin
    beat_a = '0;
    beat_a.port_id = merge_beat.port_id;
    beat_a.lane = merge_lane;
    beat_a.data = combined;
    beat_a.sop = !sent;
    beat_b = beat_a;
    beat_b.data = spill;
    beat_b.sop = 1'b0;
    beat_b.eop = 1'b1;
    beat_b.bytes = 5'(total - 6'd16);
    beat_a_valid = 1'b0;
    beat_b_valid = 1'b0;
    next_context = context_row;
    stays_open = 1'b0;

    if (row_discarding) begin
      if (close_or_discard) begin
        next_context = 128'h0;
      end
    end else if (stray) begin
      // A later beat at a closed row, only where two lanes share a Port-ID: dropped
      next_context = context_row;
    end else if (mismatch) begin
      // An open SDU ends with an error beat of its residue
      beat_a_valid = 1'b1;
      beat_a.data = residue;
      beat_a.bytes = 5'(row_count);
      beat_a.sop = !row_sent;
      beat_a.eop = 1'b1;
      beat_a.error = 1'b1;
      next_context = 128'h0;
      next_context[DISCARD_BIT] = !close_or_discard;
    end else if (merge_beat.last && merge_beat.error) begin
      beat_a_valid = sent || (total != 6'd0);
      beat_a.bytes = (total > 6'd16) ? 5'd16 : 5'(total);
      beat_a.eop = 1'b1;
      beat_a.error = 1'b1;
      next_context = 128'h0;
      next_context[DISCARD_BIT] = !merge_beat.lf;
    end else if (!merge_beat.last) begin
      beat_a_valid = 1'b1;
      beat_a.bytes = 5'd16;
      next_context = {spill[127:8], 1'b1, shift, 3'b000};
      stays_open = 1'b1;
    end else if (merge_beat.lf) begin
      beat_a_valid = 1'b1;
      beat_b_valid = (total > 6'd16);
      beat_a.bytes = (total > 6'd16) ? 5'd16 : 5'(total);
      beat_a.eop = (total <= 6'd16);
      next_context = 128'h0;
    end else if (total >= 6'd16) begin
      beat_a_valid = 1'b1;
      beat_a.bytes = 5'd16;
      next_context = {spill[127:8], 1'b1, 4'(total - 6'd16), 3'b000};
      stays_open = 1'b1;
    end else begin
      next_context = {combined[127:8], sent, 4'(total), 3'b000};
      stays_open = 1'b1;
    end
  end

  // A whole SDU at a closed row, a stray beat and a discarded beat that is not the LF leave
  // the row as it was
  assign write_needed = !(stray || (row_discarding && !close_or_discard) ||
                          (row_empty && !row_discarding && merge_beat.first && close_or_discard));

  // An open row stays hit after a later beat of its fragment, and a first beat clears the bit,
  // since its own check has read it. A pooled beat that a mark passed sets it again.
  logic next_hit;

  assign next_hit = stays_open && ((!merge_beat.first && row_hit) || merge_beat.passed || merge_mark);

  // The write stage holds zero during the sweep, so the SRAM's write data needs no select
  always_ff @(posedge clock) begin
    if (!swept) begin
      write_context <= 128'h0;
      write_lane <= 2'd0;
      write_owner <= 10'd0;
      write_hit <= 1'b0;
    end else begin
      write_context <= next_context;
      write_lane <= merge_lane;
      write_owner <= merge_beat.onu;
      write_hit <= next_hit;
    end
  end

  // Output queue fill, head in entry 0. Both beats are written at their places every cycle,
  // so the late merge decisions steer only the count; a place that is not taken is rewritten.
  logic [1:0] pushes;
  logic [2:0] place;

  assign pushes = 2'(merge_valid && beat_a_valid) + 2'(merge_valid && beat_b_valid);
  assign place = fifo_count - 3'(out_pop);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= place + 3'(pushes);
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < FIFO_DEPTH; index++) begin
      if (place == 3'(index)) begin
        fifo[index] <= beat_a;
      end else if (place + 3'd1 == 3'(index)) begin
        fifo[index] <= beat_b;
      end else if (out_pop && (index < FIFO_DEPTH - 1)) begin
        fifo[index] <= fifo[index + 1];
      end
    end
  end

  assign out_valid = (fifo_count != 3'd0);
  assign out_beat = fifo[0];

endmodule
