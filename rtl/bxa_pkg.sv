// Maryport-BXA shared types
package bxa_pkg;

  // Lane word framing
  localparam logic [14:0] HEADER_MARKER = 15'h5C3A;

  // Slot banks per lane partition, the default of bxa_lane's BANKS
  localparam int LANE_BANKS = 2;

  // Block identification
  localparam logic [27:0] BLOCK_CODE = 28'hB7A0_010;

  // Walk-corrected hit, as it leaves the front end of a lane
  typedef struct packed {
    logic [1:0]  chip;
    logic [7:0]  pixel;
    logic [9:0]  time_fine;
    logic [8:0]  tot;
    logic [11:0] crossing;
  } lane_hit_t;

  // Hit item on the slot link and in events
  typedef struct packed {
    logic [1:0]  lane;
    logic [1:0]  chip;
    logic [7:0]  pixel;
    logic [9:0]  time_fine;
    logic [8:0]  tot;
    logic        pileup;
  } hit_item_t;

  // Lane record header item
  typedef struct packed {
    logic [11:0] crossing;
    logic [5:0]  count;
    logic        reset_seen;
    logic        buffer_fault;
    logic        unlocked;
    logic        dropped;
    logic [9:0]  zero;
  } lane_header_t;

  // Event header item
  typedef struct packed {
    logic [11:0] crossing;
    logic [7:0]  count;
    logic [3:0]  late;
    logic [3:0]  flagged;
    logic        overload;
    logic [2:0]  zero;
  } event_header_t;

endpackage
