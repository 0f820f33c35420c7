// Shared sizes and message formats of the angle-of-arrival estimator.
package aoa_pkg;

  // SIZING
  localparam int LANES = 3;
  localparam int SLOTS_PER_LANE = 40;
  localparam int SLOTS = SLOTS_PER_LANE * LANES;
  localparam int ENTRIES = 204;
  localparam int CHANNELS = 64;
  localparam int CHUNK_BITS = 20;
  localparam int RESULT_DEPTH = 96;
  localparam int ENDED_DEPTH = 256;
  localparam int STEPS = 12;
  localparam int STEP_CYCLES = 16;

  // SCAN
  localparam int PART_CHAINS = 11;
  localparam int TOP_CHAINS = 60;

  // DESCRIPTOR FIELDS
  localparam int DESC_CHAN_LSB = 0;
  localparam int DESC_SF_LSB = 6;
  localparam int DESC_START_LSB = 9;
  localparam int DESC_BIN_LSB = 29;
  localparam int DESC_SYMBOLS_LSB = 41;
  localparam int DESC_TAG_LSB = 49;

  // SLOT-OPEN MESSAGE FIELDS
  localparam int OPEN_SLOT_LSB = 0;
  localparam int OPEN_ENTRY_LSB = 8;
  localparam int OPEN_CHAN_LSB = 16;
  localparam int OPEN_MARKED_BIN_LSB = 22;  // N + b, 13 bits
  localparam int OPEN_SYMBOLS_LSB = 35;
  localparam int OPEN_BEGIN_LSB = 43;       // whole begin chunk, CHUNK_BITS

  // SNAPSHOT HEADER FIELDS
  localparam int SNAP_SLOT_LSB = 0;
  localparam int SNAP_ENTRY_LSB = 8;
  localparam int SNAP_SYMBOL_LSB = 16;
  localparam int SNAP_LAST_BIT = 24;
  localparam int SNAP_LATE_BIT = 25;
  localparam int SNAP_EXP_LSB = 26;

  // RESULT FIELDS
  localparam int RES_TAG_LSB = 0;
  localparam int RES_LATE_BIT = 15;
  localparam int RES_ANGLE_LSB = 16;
  localparam int RES_TIME_LSB = 24;
  localparam int RES_TIME_FLAG_BIT = 56;
  localparam int RES_LINK_FLAG_BIT = 57;
  localparam int RES_WEAK_BIT = 58;

  // COVARIANCE ENTRY INFO WORD
  localparam int INFO_TAG_LSB = 0;
  localparam int INFO_START_LSB = 15;
  localparam int INFO_BIN_LSB = 35;
  localparam int INFO_SF_LSB = 47;
  localparam int INFO_EXP_LSB = 50;
  localparam int INFO_FRAC_LSB = 56;
  localparam int INFO_LATE_BIT = 63;

endpackage
