// ============================================================================
// dcmp_pkg.sv : Kohat-DCMP sizes and codes
// ============================================================================

package dcmp_pkg;

  // Sizes
  parameter int COPY_LANES     = 4;
  parameter int ENGINES        = 4;
  parameter int FLOWS          = 16;
  parameter int HISTORY_BANKS  = 8;
  parameter int ENGINE_CHAINS  = 2;
  parameter int TOP_CHAINS     = 11;
  parameter int MAX_OUTPUT     = 16384;

  // Credits held by the sender of each engine channel
  parameter int DISP_CREDITS   = 256;
  parameter int FETCH_CREDITS  = 8;
  parameter int WRITE_CREDITS  = 8;
  parameter int ROB_CREDITS    = 8;

  // Error codes (egress_tuser[7:5], hwr_error, rob_error)
  parameter logic [2:0] ERR_NONE       = 3'd0;
  parameter logic [2:0] ERR_TRUNCATED  = 3'd1;
  parameter logic [2:0] ERR_OFFSET     = 3'd2;
  parameter logic [2:0] ERR_OVERLONG   = 3'd3;
  parameter logic [2:0] ERR_ABORT      = 3'd4;
  parameter logic [2:0] ERR_COMMAND    = 3'd5;
  parameter logic [2:0] ERR_FLOW_RESET = 3'd6;

  // Control packet opcodes (byte 0 of the first beat)
  parameter logic [7:0] OP_FLOW_RESET  = 8'h01;
  parameter logic [7:0] OP_STATUS      = 8'h02;
  parameter logic [7:0] OP_STATUS_CLR  = 8'h03;

endpackage
