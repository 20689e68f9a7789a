// Pairs lane words into 64-bit FIFO entries with their tags, and merges marker entries.
// Every codeword has an even number of words, so a codeword's first word always opens an
// entry. A marker waits in its own register for a cycle without a data entry, which comes
// at least every other cycle, and stays there until the FIFO has taken it.
module codeword_packer
  import deframer_pkg::*;
(
  input  logic        clock,
  input  logic        rst_n,
  input  logic        rate_hi,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_burst_last,
  input  logic [1:0]  word_slot,
  input  logic        marker_valid,
  input  logic [1:0]  marker_kind,
  input  logic        marker_refused,
  input  logic [7:0]  marker_row,
  input  logic [9:0]  marker_onu_id,
  input  logic        marker_rate,
  input  logic [15:0] marker_fs_words,
  output logic        marker_ready,
  input  logic        fifo_full,
  output logic        write_valid,
  output logic [63:0] write_data,
  output logic [15:8] write_tag
);

  logic [31:0] held_word;
  logic        held_first;
  logic        second_half;
  logic        data_write;
  logic        pending;
  logic        pending_blocked;
  logic        marker_write;
  logic [1:0]  pending_kind;
  logic        pending_refused;
  logic [7:0]  pending_row;
  logic [9:0]  pending_onu_id;
  logic        pending_rate;
  logic [15:0] pending_fs_words;
  logic [63:0] marker_data;
  logic [15:8] data_tag;
  logic [15:8] marker_tag;

  // Word pairs
  assign data_write = word_valid & second_half & ~word_first;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else if (word_valid) begin
      second_half <= ~second_half | word_first;
    end
  end

  always_ff @(posedge clock) begin
    if (word_valid & (~second_half | word_first)) begin
      held_word <= word;
      held_first <= word_first;
    end
  end

  // Pending marker. No head descriptor is decided while marker_ready is low, and a window's
  // START or LOST marker can only follow an opening made with marker_ready high, so a new
  // marker never finds one pending and one register is enough.
  assign marker_ready = ~pending;

  // Data wins only in a marker's first cycle, which can hold the last pair of the window
  // before. A marker that has found the FIFO full takes the first free slot instead and that
  // cycle's data entry is dropped, because data must never pass it.
  assign marker_write = pending & (~data_write | pending_blocked);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (marker_valid) begin
      pending <= 1'b1;
    end else if (marker_write & ~fifo_full) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      pending_blocked <= 1'b0;
    end else if (marker_write) begin
      pending_blocked <= fifo_full;
    end
  end

  always_ff @(posedge clock) begin
    if (marker_valid) begin
      pending_kind <= marker_kind;
      pending_refused <= marker_refused;
      pending_row <= marker_row;
      pending_onu_id <= marker_onu_id;
      pending_rate <= marker_rate;
      pending_fs_words <= marker_fs_words;
    end
  end

  // Entry formats
  always_comb begin
    data_tag = '0;
    data_tag[TAG_KIND_MSB:TAG_KIND_LSB] = KIND_DATA;
    data_tag[TAG_SLOT_MSB:TAG_SLOT_LSB] = word_slot;
    data_tag[TAG_FIRST] = held_first;
    data_tag[TAG_LAST] = word_last;
    data_tag[TAG_BURST_LAST] = word_burst_last;
    data_tag[TAG_RATE] = rate_hi;
  end

  always_comb begin
    marker_tag = '0;
    marker_tag[TAG_KIND_MSB:TAG_KIND_LSB] = pending_kind;
    marker_tag[TAG_RATE] = pending_rate;
  end

  always_comb begin
    marker_data = '0;
    marker_data[MARK_ROW_LSB +: 8] = pending_row;
    marker_data[MARK_ONU_LSB +: 10] = pending_onu_id;
    marker_data[MARK_RATE] = pending_rate;
    marker_data[MARK_REFUSED] = pending_refused;
    marker_data[MARK_FS_WORDS_LSB +: 16] = pending_fs_words;
  end

  assign write_valid = data_write | pending;
  assign write_data = marker_write ? marker_data : {held_word, word};
  assign write_tag = marker_write ? marker_tag : data_tag;

endmodule
