// Shared sizes and codes of the Corvus-RPE parity accumulator.
package rpe_pkg;

  // SIZES
  localparam int NUM_PORTS  = 4;
  localparam int NUM_BANKS  = 4;
  localparam int NUM_SLOTS  = 16;
  localparam int NUM_DIES   = 32;
  localparam int DATA_WIDTH = 128;
  localparam int WORD_WIDTH = 10;
  localparam int BEATS_PER_PAGE = 256;

  // SLOT STATES
  localparam logic [2:0] SLOT_FREE   = 3'd0;
  localparam logic [2:0] SLOT_OPEN   = 3'd1;
  localparam logic [2:0] SLOT_FAILED = 3'd2;
  localparam logic [2:0] SLOT_FLUSH  = 3'd3;
  localparam logic [2:0] SLOT_DONE   = 3'd4;

  // FIRMWARE COMMANDS
  localparam logic [1:0] CMD_NONE  = 2'd0;
  localparam logic [1:0] CMD_OPEN  = 2'd1;
  localparam logic [1:0] CMD_FREE  = 2'd2;
  localparam logic [1:0] CMD_ABORT = 2'd3;

  // BANK OPERATIONS
  localparam logic [1:0] OP_FOLD  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
