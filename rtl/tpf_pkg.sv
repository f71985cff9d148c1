// Parameters and field widths of the translation prefetch cache
package tpf_pkg;

  // sizes
  parameter int MISS_ENTRIES = 32;
  parameter int WAYS = 4;
  parameter int SETS = 256;
  parameter int PARK_DEPTH = 8;
  parameter int CANDIDATES = 16;
  parameter int QUEUES = 64;
  parameter int SCAN_CHAINS = 8;

  // field widths
  localparam int KEY_BITS = 32;
  localparam int PAGE_BITS = 32;
  localparam int LINE_BITS = 30;
  localparam int TAG_BITS = 8;
  localparam int ENTRY_BITS = 64;
  localparam int LINE_DATA_BITS = 256;
  localparam int ID_BITS = 6;
  localparam int QUEUE_BITS = 6;
  localparam int SET_BITS = 8;
  localparam int WAY_BITS = 2;
  localparam int WORD_BITS = 2;
  localparam int TAG_WORD_BITS = 64;
  localparam int WAITER_SLOTS = 4;
  localparam int WAITER_SLOT_BITS = 10;
  localparam int WAITER_WORD_BITS = 46;
  localparam int WAITER_LIST_BITS = WAITER_SLOTS * WAITER_SLOT_BITS;
  localparam int WAITER_WORDS = 32;
  localparam int WAITER_COUNT_BITS = 3;
  localparam int ENTRY_INDEX_BITS = 5;
  localparam int PARK_INDEX_BITS = 3;
  localparam int PARK_COUNT_BITS = 4;
  localparam int COUNTERS = 12;
  localparam int COUNTER_BITS = 48;
  localparam int WALK_STEPS = SETS;

  // event pulses into the counters
  localparam int EVENT_LOOKUP = 0;
  localparam int EVENT_HIT = 1;
  localparam int EVENT_MISS = 2;
  localparam int EVENT_MERGE = 3;
  localparam int EVENT_PARK = 4;
  localparam int EVENT_PROBE_ISSUED = 5;
  localparam int EVENT_PROBE_DROPPED = 6;
  localparam int EVENT_FILL = 7;
  localparam int EVENT_FILL_ERROR = 8;
  localparam int EVENT_STRAY_FILL = 9;
  localparam int EVENT_HINT = 10;
  localparam int EVENT_CANDIDATE_DROPPED = 11;

  // kind of an L0 slot, decided two cycles ahead
  typedef enum logic [2:0] {
    SLOT_EMPTY = 3'd0,
    SLOT_DEMAND = 3'd1,
    SLOT_PARKED = 3'd2,
    SLOT_FILL = 3'd3,
    SLOT_WAKE = 3'd4,
    SLOT_WALK = 3'd5
  } slot_kind_t;

endpackage
