// ----------------------------------------------------------------------------
// zdr_pkg.sv  Plane context type and register map constants
// ----------------------------------------------------------------------------

package zdr_pkg;

  // -- Plane context ----------------------------------------------------------

  // Latched at a plane's first beat, so that register writes during the plane
  // and the next plane's first beat cannot reach the plane's result.
  typedef struct packed {
    logic [1:0]  depth;
    logic [3:0]  base_requested;
    logic [3:0]  base_used;
    logic        base_clamped;
    logic [15:0] kp;
    logic [15:0] ki;
    logic [15:0] slew;
    logic [15:0] base_code;
  } plane_context_t;

  // -- Register map -----------------------------------------------------------

  // Word addresses, byte address bits [7:2]
  localparam logic [5:0] WORD_ID         = 6'h00;
  localparam logic [5:0] WORD_COMMAND    = 6'h01;
  localparam logic [5:0] WORD_STATUS     = 6'h02;
  localparam logic [5:0] WORD_KP         = 6'h03;
  localparam logic [5:0] WORD_KI         = 6'h04;
  localparam logic [5:0] WORD_SLEW       = 6'h05;
  localparam logic [5:0] WORD_RESULT     = 6'h06;
  localparam logic [5:0] WORD_PLANES     = 6'h07;
  localparam logic [5:0] WORD_BASE_CODE0 = 6'h08;

  localparam logic [15:0] ID_PREFIX  = 16'h5A44;
  localparam logic [7:0]  ID_VERSION = 8'h01;

endpackage
