// Sizes and field layouts shared by the band and the top.
package evb_pkg;

  // SIZING
  localparam int CANDIDATES = 3;          // K, earliest hits kept per band and per event
  localparam int PIXELS = 64;
  localparam int BANDS = 4;
  localparam int BAND_PIXELS = 16;
  localparam int COLUMNS = 8;

  // HIT FIELDS
  localparam int TIME_BITS = 18;
  localparam int COARSE_BITS = 10;
  localparam int FINE_BITS = 8;
  localparam int ENERGY_BITS = 10;
  localparam int TRIM_BITS = 8;

  // CONFIGURATION
  localparam int LENGTH_BITS = 3;         // window length code, W - 1
  localparam int TICKS_BITS = 12;         // window half-width in fine ticks
  localparam int WINDOW_SPACING = 10;     // cycles between openings and between closes

  // PRESENCE WORD
  localparam int PRESENCE_BITS = 1 + COARSE_BITS;
  localparam int PRESENCE_SLOTS = 3;
  localparam int PRESENCE_BUS_BITS = PRESENCE_SLOTS * PRESENCE_BITS;

  // BAND RESULT
  localparam int DISCARD_BITS = 8;
  localparam int BAND_COUNT_BITS = 5;
  localparam int ROW_SUM_BITS = 13;
  localparam int PARTIAL_SUM_BITS = 11;
  localparam int LOCAL_ID_BITS = 4;
  localparam int CANDIDATE_BITS = 1 + LOCAL_ID_BITS + TIME_BITS;
  localparam int RESULT_DISCARD_LSB = 1;
  localparam int RESULT_COUNT_LSB = RESULT_DISCARD_LSB + DISCARD_BITS;
  localparam int RESULT_ROW_LSB = RESULT_COUNT_LSB + BAND_COUNT_BITS;
  localparam int RESULT_COLUMN_LSB = RESULT_ROW_LSB + 2 * ROW_SUM_BITS;
  localparam int RESULT_CANDIDATE_LSB = RESULT_COLUMN_LSB + COLUMNS * PARTIAL_SUM_BITS;
  localparam int RESULT_BITS = RESULT_CANDIDATE_LSB + CANDIDATES * CANDIDATE_BITS;

  // EVENT RECORD
  localparam int PIXEL_ID_BITS = 6;
  localparam int HIT_COUNT_BITS = 7;
  localparam int SEQUENCE_BITS = 10;
  localparam int FLAG_BITS = 7;
  localparam int COLUMN_SUM_BITS = 13;
  localparam int TOTAL_ENERGY_BITS = 16;
  localparam int USED_BITS = 3;
  localparam int ROW_BITS = 128;
  localparam int RECORD_ROWS = 3;
  localparam int RECORD_WORDS = 9;

  // EVENT BUFFER
  localparam int BUFFER_EVENTS = 170;
  localparam int EVENT_INDEX_BITS = 8;
  localparam int SRAM_ADDRESS_BITS = 9;

endpackage
