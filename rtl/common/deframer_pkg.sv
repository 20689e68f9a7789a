// Field positions shared by the deframer units
package deframer_pkg;

  // Lane FIFO tag
  localparam int TAG_KIND_MSB = 15;
  localparam int TAG_KIND_LSB = 14;
  localparam int TAG_SLOT_MSB = 13;
  localparam int TAG_SLOT_LSB = 12;
  localparam int TAG_FIRST = 11;
  localparam int TAG_LAST = 10;
  localparam int TAG_BURST_LAST = 9;
  localparam int TAG_RATE = 8;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_LOST = 2'd2;
  localparam logic [1:0] KIND_DROPPED = 2'd3;

  // Marker entry data fields
  localparam int MARK_ROW_LSB = 0;
  localparam int MARK_ONU_LSB = 8;
  localparam int MARK_RATE = 18;
  localparam int MARK_REFUSED = 20;
  localparam int MARK_FS_WORDS_LSB = 32;

  // Burst descriptor
  localparam int DESC_START_LSB = 0;
  localparam int DESC_FS_WORDS_LSB = 16;
  localparam int DESC_ONU_LSB = 32;
  localparam int DESC_ROW_LSB = 42;
  localparam int DESC_RATE = 50;
  localparam int DESC_FRAME = 51;
  localparam int DESC_DROPPED = 52;

  // Grant word from the DBA engine
  localparam int GRANT_LANE_LSB = 62;
  localparam int GRANT_FIRST = 61;
  localparam int GRANT_LAST = 60;
  localparam int GRANT_ALLOC_LSB = 46;
  localparam int GRANT_START_LSB = 30;
  localparam int GRANT_WORDS_LSB = 14;
  localparam int GRANT_ONU_LSB = 4;
  localparam int GRANT_DBRU = 3;

  // Grant-table row
  localparam int ROW_ALLOC_LSB = 0;
  localparam int ROW_WORDS_LSB = 14;
  localparam int ROW_DBRU = 30;
  localparam int ROW_LAST = 31;
  localparam int ROW_ONU_LSB = 32;

  // Reed-Solomon code
  localparam int T_HI = 16;
  localparam int T_LO = 8;
  localparam int K_HI = 216;
  localparam int K_LO = 232;
  localparam int CODEWORD_ENTRIES = 31;

endpackage
