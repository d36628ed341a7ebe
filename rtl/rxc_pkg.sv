package rxc_pkg;

  // sizing
  localparam int COLUMNS = 2;
  localparam int LANES = 4;

  // fragment and beat
  localparam int BEAT_BITS = 128;
  localparam int MAX_BEATS = 8;
  localparam int HEADER_BYTES = 8;
  localparam int MAX_FRAGMENT_BYTES = 128;

  // header fields, beat 0 bits [63:0]
  localparam int HDR_KIND_LSB = 0;
  localparam int HDR_SENDER_LSB = 2;
  localparam int HDR_SEQ_LSB = 10;
  localparam int HDR_COLUMN_LSB = 42;
  localparam int HDR_EOB_BIT = 44;
  localparam int HDR_BYTES_LSB = 45;
  localparam int HDR_VALUES_LSB = 53;
  localparam int HDR_RESERVED_LSB = 61;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CFG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CFG_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // lane resources
  localparam int SENDERS = 64;
  localparam int WINDOW = 16;
  localparam int SLOTS = 64;
  localparam int SLOT_RESERVE = 16;
  localparam int OOO_SLOT_LIMIT = SLOTS - SLOT_RESERVE;

  // staging and egress
  localparam int STAGING_ENTRIES = 128;
  localparam int RELEASE_THRESHOLD = 8;

  // scan
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 2;
  localparam int TOP_HOST_CHAINS = 2;
  localparam int TOP_CHAINS = LANES * LANE_CHAINS + TOP_CORE_CHAINS + TOP_HOST_CHAINS;

  // staging record header entry
  localparam int REC_ADDR_LSB = 0;
  localparam int REC_LAST_BYTE_LSB = 42;
  localparam int REC_STREAM_LSB = 48;
  localparam int REC_COLUMN_LSB = 50;
  localparam int REC_BATCH_END_BIT = 52;

  localparam logic [1:0] STREAM_VALUES = 2'd0;
  localparam logic [1:0] STREAM_OFFSETS = 2'd1;
  localparam logic [1:0] STREAM_VALIDITY = 2'd2;

  // register blocks, configuration address bits [15:12]
  localparam logic [3:0] BLOCK_CORE = 4'h0;
  localparam logic [3:0] BLOCK_HOST = 4'h1;
  localparam logic [3:0] BLOCK_LANE0 = 4'h4;

  localparam logic [15:0] ID_CODE = 16'h5258;
  localparam logic [7:0] ID_REVISION = 8'h01;

endpackage
