// Sizes, word formats and unit-to-unit records of the resolver.
package samoa_roi_pkg;

  // SENSOR AND FRAME
  localparam int GROUPS = 192;              // row groups of four rows a frame
  localparam int LAST_GROUP = GROUPS - 1;
  localparam int FRAME_HITS = 4096;         // hits stored a frame at most
  localparam int LINKS = 4;

  // RING
  localparam int BANKS = 12;
  localparam int BANK_ROWS = 512;
  localparam int RING_WORDS = BANKS * BANK_ROWS;   // 6,144 words of two hits
  localparam int RING_HITS = 2 * RING_WORDS;       // 12,288 hits, three full frames
  localparam int TABLES = 3;
  localparam int ROI_SETS = 3;

  // LINK WORD
  localparam int LINK_MARKER = 31;          // 1: marker, 0: hit
  localparam int HIT_ROW_MSB = 30;          // hit row [30:21]
  localparam int HIT_ROW_LSB = 21;
  localparam int HIT_COLUMN_MSB = 20;       // hit column [20:13]
  localparam int HIT_COLUMN_LSB = 13;       // payload [12:0], stored and never read
  localparam int MARKER_FRAME_MSB = 30;     // marker frame tag [30:27]
  localparam int MARKER_FRAME_LSB = 27;
  localparam int MARKER_GROUP_MSB = 26;     // marker group [26:19]
  localparam int MARKER_GROUP_LSB = 19;

  // TRIGGER BEATS
  localparam int TRG_NUMBER_MSB = 35;       // header: trigger number [35:20]
  localparam int TRG_NUMBER_LSB = 20;
  localparam int TRG_FRAME_MSB = 19;        // header: frame tag [19:16]
  localparam int TRG_FRAME_LSB = 16;
  localparam int TRG_GROUP_MSB = 15;        // header: row group T [15:8]
  localparam int TRG_GROUP_LSB = 8;
  localparam int TRG_COUNT_MSB = 7;         // header: rectangle count [7:2]
  localparam int TRG_COUNT_LSB = 2;
  localparam int RECT_FIRST_ROW_MSB = 35;   // rectangle: first row [35:26]
  localparam int RECT_FIRST_ROW_LSB = 26;
  localparam int RECT_LAST_ROW_MSB = 25;    // rectangle: last row [25:16]
  localparam int RECT_LAST_ROW_LSB = 16;
  localparam int RECT_FIRST_COLUMN_MSB = 15;
  localparam int RECT_FIRST_COLUMN_LSB = 8;
  localparam int RECT_LAST_COLUMN_MSB = 7;
  localparam int RECT_LAST_COLUMN_LSB = 0;

  // EVENT BEATS
  localparam logic [1:0] BEAT_HEADER = 2'b10;   // evt_data[63:62]; data beats hold two hits, so bit 63 is 0
  localparam logic [1:0] BEAT_TRAILER = 2'b11;
  localparam int FLAG_OUT_OF_RANGE = 0;
  localparam int FLAG_TRUNCATED = 1;
  localparam int FLAG_LINK_ERROR = 2;
  localparam int FLAG_OVERWRITTEN = 3;
  localparam int FLAG_RECTANGLES_DROPPED = 4;
  localparam int FLAGS = 5;

  // OUTPUT BUFFER
  localparam int BUFFER_BEATS = 16;

  // RING ADDRESS OF ONE HIT
  // The lap bit toggles at each wrap of the ring, so a full ring and an empty one differ.
  typedef struct packed {
    logic       lap;
    logic [8:0] row;
    logic [3:0] bank;
    logic       half;
  } hit_address_t;

  // POINTER TABLE ENTRY, ONE A ROW GROUP
  typedef struct packed {
    hit_address_t end_address;   // end of the group, which is the start of the next
    logic [12:0]  count;
    logic         truncated;     // hits of this frame dropped up to and including this group
    logic [2:0]   spare;
  } table_entry_t;

  // TABLE TAG, HELD BESIDE EACH TABLE
  typedef struct packed {
    logic       valid;
    logic [3:0] frame;
    logic       damaged;
    logic       truncated;
    hit_address_t start_address; // first hit of the frame
  } table_state_t;

  // ROW POINTER: LAST CLOSED GROUP AND THE END OF ITS HITS
  typedef struct packed {
    logic         valid;
    logic [3:0]   frame;
    logic [1:0]   table_index;     // table of that frame
    logic [7:0]   group;
    hit_address_t end_address;
  } row_pointer_t;

  // WRITE LANE TO THE BANKS OF ONE PARITY
  typedef struct packed {
    logic        valid;
    logic [3:0]  bank;
    logic [8:0]  row;
    logic [1:0]  halves;          // bit 0 writes the low hit, bit 1 the high hit
    logic [63:0] data;
  } write_request_t;

  // BANKS THE WRITER TAKES IN THE NEXT CYCLE
  typedef struct packed {
    logic       even_valid;
    logic [3:0] even_bank;
    logic       odd_valid;
    logic [3:0] odd_bank;
  } bank_pair_t;

  // GATHER READ OF ONE WORD
  typedef struct packed {
    logic       valid;
    logic [3:0] bank;
    logic [8:0] row;
  } read_request_t;

  // ONE RECTANGLE, BOUNDS INCLUSIVE
  typedef struct packed {
    logic [9:0] first_row;
    logic [9:0] last_row;
    logic [7:0] first_column;
    logic [7:0] last_column;
  } rectangle_t;

  // ACCEPTED TRIGGER, FROM THE ROI STORE TO THE GATHER
  typedef struct packed {
    logic        valid;
    logic [15:0] number;
    logic [3:0]  frame;
    logic [7:0]  group;
    logic [5:0]  rectangles;      // as the header gave them
    logic        dropped;         // more rectangles than ROI_COUNT
    logic [1:0]  set;
  } trigger_t;

  // EVENT PIPELINE WORD, FROM THE GATHER THROUGH THE FILTER
  localparam logic [1:0] WORD_DATA = 2'd0;
  localparam logic [1:0] WORD_HEADER = 2'd1;
  localparam logic [1:0] WORD_TRAILER = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [1:0]  set;
    logic [1:0]  halves;          // data: the hits of the word that belong to the event
    logic [63:0] data;            // header and trailer: the beat, the trailer without its count
  } event_word_t;

endpackage
