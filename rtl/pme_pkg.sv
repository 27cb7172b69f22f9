// Occlusion-PME shared sizes
package pme_pkg;

  localparam int PAGE_W = 34;
  localparam int LINE_W = 6;
  localparam int TAG_W = 16;
  localparam int ADDR_W = 46;
  localparam int LINE_ADDR_W = ADDR_W - 6;
  localparam int DATA_W = 512;
  localparam int BE_W = 64;

  localparam int SLOTS_PER_LANE = 8;
  localparam int LOCK_ENTRIES = 16;
  localparam int BANK_ENTRIES = 128;

  // cycles from a write's H1 to its data at the lanes' bank write
  localparam int HOST_DATA_DELAY = 4;

  // R beats a lane can hold ahead of its merge
  localparam int R_BUFFER = 3;

  // cycles between two source reads of one lane
  localparam int ISSUE_INTERVAL = 5;

  // phases between the read schedules of neighbouring lanes
  localparam int ISSUE_PHASE_STEP = 2;

  // cycles that a walker, merge or merge-back request waits behind host hits
  // before its lane asks the tap for a free cycle
  localparam int HOLE_WAIT = 4;

  // cycles from a lane's hole request to the free cycle in every lane's M0
  localparam int HOLE_DELAY = 6;

endpackage
