// ============================================================================
// dcmp_top.sv : Kohat-DCMP four-engine LZS decompressor
// ============================================================================

module dcmp_top
  import dcmp_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_egress,
  input  logic                  rst_egress_n,

  input  logic [63:0]           ingress_tdata,
  input  logic [7:0]            ingress_tkeep,
  input  logic                  ingress_tlast,
  input  logic [4:0]            ingress_tuser,
  input  logic                  ingress_tvalid,
  output logic                  ingress_tready,

  output logic [63:0]           egress_tdata,
  output logic [7:0]            egress_tkeep,
  output logic                  egress_tlast,
  output logic [7:0]            egress_tuser,
  output logic                  egress_tvalid,
  input  logic                  egress_tready,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each synchronized reset is also the data input of its copy in the other
  // clock domain.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  logic egress_rst_n;
  // verilator lint_on SYNCASYNCNET

  dcmp_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  dcmp_reset_sync u_egress_reset (
    .clk        (clk_egress),
    .rst_n      (rst_egress_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (egress_rst_n)
  );

  // --------------------------------------------------------------------------
  // Engine channels
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]             disp_online;
  logic [ENGINES-1:0]             disp_valid;
  logic [31:0]                    disp_data;
  logic                           disp_last;
  logic [2:0]                     disp_bytes;
  logic [ENGINES-1:0]             disp_credit;
  logic [ENGINES-1:0]             disp_go_valid;
  logic [3:0]                     disp_go_flow;
  logic                           disp_go_control;
  logic [10:0]                    disp_go_head;
  logic [11:0]                    disp_go_length;

  logic [ENGINES-1:0]             hreq_valid;
  logic [ENGINES-1:0][3:0]        hreq_flow;
  logic [ENGINES-1:0][7:0]        hreq_row;
  logic [ENGINES-1:0]             hrsp_valid;
  logic [ENGINES-1:0][63:0]       hrsp_data;
  logic [ENGINES-1:0]             hwr_valid;
  logic [ENGINES-1:0]             hwr_commit;
  logic [ENGINES-1:0][3:0]        hwr_flow;
  logic [ENGINES-1:0][7:0]        hwr_row;
  logic [ENGINES-1:0][63:0]       hwr_data;
  logic [ENGINES-1:0][7:0]        hwr_mask;
  logic [ENGINES-1:0][14:0]       hwr_bytes;
  logic [ENGINES-1:0][2:0]        hwr_error;
  logic [ENGINES-1:0]             hwr_credit;

  logic [ENGINES-1:0]             rob_valid;
  logic [ENGINES-1:0][31:0]       rob_data;
  logic [ENGINES-1:0]             rob_last;
  logic [ENGINES-1:0][2:0]        rob_bytes;
  logic [ENGINES-1:0][2:0]        rob_error;
  logic [ENGINES-1:0]             rob_credit;

  logic [ENGINES-1:0][ENGINE_CHAINS-1:0] engine_scan_out;

  // --------------------------------------------------------------------------
  // Dispatcher and flow table
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]             commit_valid;
  logic [ENGINES-1:0][3:0]        commit_flow;
  logic [ENGINES-1:0][14:0]       commit_bytes;
  logic [ENGINES-1:0][2:0]        commit_error;
  logic [ENGINES-1:0]             commit_ready;
  logic                           order_push;
  logic                           order_pop;
  logic [1:0]                     order_engine;
  logic [3:0]                     order_flow;
  logic                           order_control;

  dcmp_dispatch u_dispatch (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ingress_tdata   (ingress_tdata),
    .ingress_tkeep   (ingress_tkeep),
    .ingress_tlast   (ingress_tlast),
    .ingress_tuser   (ingress_tuser),
    .ingress_tvalid  (ingress_tvalid),
    .ingress_tready  (ingress_tready),
    .engine_online   (disp_online),
    .disp_credit     (disp_credit),
    .disp_valid      (disp_valid),
    .disp_data       (disp_data),
    .disp_last       (disp_last),
    .disp_bytes      (disp_bytes),
    .disp_go_valid   (disp_go_valid),
    .disp_go_flow    (disp_go_flow),
    .disp_go_control (disp_go_control),
    .disp_go_head    (disp_go_head),
    .disp_go_length  (disp_go_length),
    .commit_valid    (commit_valid),
    .commit_flow     (commit_flow),
    .commit_bytes    (commit_bytes),
    .commit_error    (commit_error),
    .commit_ready    (commit_ready),
    .order_push      (order_push),
    .order_engine    (order_engine),
    .order_flow      (order_flow),
    .order_control   (order_control),
    .order_pop       (order_pop)
  );

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  dcmp_engine u_engine0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (engine_scan_out[0]),
    .disp_online     (disp_online[0]),
    .disp_valid      (disp_valid[0]),
    .disp_data       (disp_data),
    .disp_last       (disp_last),
    .disp_bytes      (disp_bytes),
    .disp_credit     (disp_credit[0]),
    .disp_go_valid   (disp_go_valid[0]),
    .disp_go_flow    (disp_go_flow),
    .disp_go_control (disp_go_control),
    .disp_go_head    (disp_go_head),
    .disp_go_length  (disp_go_length),
    .hreq_valid      (hreq_valid[0]),
    .hreq_flow       (hreq_flow[0]),
    .hreq_row        (hreq_row[0]),
    .hrsp_valid      (hrsp_valid[0]),
    .hrsp_data       (hrsp_data[0]),
    .hwr_valid       (hwr_valid[0]),
    .hwr_commit      (hwr_commit[0]),
    .hwr_flow        (hwr_flow[0]),
    .hwr_row         (hwr_row[0]),
    .hwr_data        (hwr_data[0]),
    .hwr_mask        (hwr_mask[0]),
    .hwr_bytes       (hwr_bytes[0]),
    .hwr_error       (hwr_error[0]),
    .hwr_credit      (hwr_credit[0]),
    .rob_valid       (rob_valid[0]),
    .rob_data        (rob_data[0]),
    .rob_last        (rob_last[0]),
    .rob_bytes       (rob_bytes[0]),
    .rob_error       (rob_error[0]),
    .rob_credit      (rob_credit[0])
  );

  dcmp_engine u_engine1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (engine_scan_out[1]),
    .disp_online     (disp_online[1]),
    .disp_valid      (disp_valid[1]),
    .disp_data       (disp_data),
    .disp_last       (disp_last),
    .disp_bytes      (disp_bytes),
    .disp_credit     (disp_credit[1]),
    .disp_go_valid   (disp_go_valid[1]),
    .disp_go_flow    (disp_go_flow),
    .disp_go_control (disp_go_control),
    .disp_go_head    (disp_go_head),
    .disp_go_length  (disp_go_length),
    .hreq_valid      (hreq_valid[1]),
    .hreq_flow       (hreq_flow[1]),
    .hreq_row        (hreq_row[1]),
    .hrsp_valid      (hrsp_valid[1]),
    .hrsp_data       (hrsp_data[1]),
    .hwr_valid       (hwr_valid[1]),
    .hwr_commit      (hwr_commit[1]),
    .hwr_flow        (hwr_flow[1]),
    .hwr_row         (hwr_row[1]),
    .hwr_data        (hwr_data[1]),
    .hwr_mask        (hwr_mask[1]),
    .hwr_bytes       (hwr_bytes[1]),
    .hwr_error       (hwr_error[1]),
    .hwr_credit      (hwr_credit[1]),
    .rob_valid       (rob_valid[1]),
    .rob_data        (rob_data[1]),
    .rob_last        (rob_last[1]),
    .rob_bytes       (rob_bytes[1]),
    .rob_error       (rob_error[1]),
    .rob_credit      (rob_credit[1])
  );

  dcmp_engine u_engine2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (engine_scan_out[2]),
    .disp_online     (disp_online[2]),
    .disp_valid      (disp_valid[2]),
    .disp_data       (disp_data),
    .disp_last       (disp_last),
    .disp_bytes      (disp_bytes),
    .disp_credit     (disp_credit[2]),
    .disp_go_valid   (disp_go_valid[2]),
    .disp_go_flow    (disp_go_flow),
    .disp_go_control (disp_go_control),
    .disp_go_head    (disp_go_head),
    .disp_go_length  (disp_go_length),
    .hreq_valid      (hreq_valid[2]),
    .hreq_flow       (hreq_flow[2]),
    .hreq_row        (hreq_row[2]),
    .hrsp_valid      (hrsp_valid[2]),
    .hrsp_data       (hrsp_data[2]),
    .hwr_valid       (hwr_valid[2]),
    .hwr_commit      (hwr_commit[2]),
    .hwr_flow        (hwr_flow[2]),
    .hwr_row         (hwr_row[2]),
    .hwr_data        (hwr_data[2]),
    .hwr_mask        (hwr_mask[2]),
    .hwr_bytes       (hwr_bytes[2]),
    .hwr_error       (hwr_error[2]),
    .hwr_credit      (hwr_credit[2]),
    .rob_valid       (rob_valid[2]),
    .rob_data        (rob_data[2]),
    .rob_last        (rob_last[2]),
    .rob_bytes       (rob_bytes[2]),
    .rob_error       (rob_error[2]),
    .rob_credit      (rob_credit[2])
  );

  dcmp_engine u_engine3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (engine_scan_out[3]),
    .disp_online     (disp_online[3]),
    .disp_valid      (disp_valid[3]),
    .disp_data       (disp_data),
    .disp_last       (disp_last),
    .disp_bytes      (disp_bytes),
    .disp_credit     (disp_credit[3]),
    .disp_go_valid   (disp_go_valid[3]),
    .disp_go_flow    (disp_go_flow),
    .disp_go_control (disp_go_control),
    .disp_go_head    (disp_go_head),
    .disp_go_length  (disp_go_length),
    .hreq_valid      (hreq_valid[3]),
    .hreq_flow       (hreq_flow[3]),
    .hreq_row        (hreq_row[3]),
    .hrsp_valid      (hrsp_valid[3]),
    .hrsp_data       (hrsp_data[3]),
    .hwr_valid       (hwr_valid[3]),
    .hwr_commit      (hwr_commit[3]),
    .hwr_flow        (hwr_flow[3]),
    .hwr_row         (hwr_row[3]),
    .hwr_data        (hwr_data[3]),
    .hwr_mask        (hwr_mask[3]),
    .hwr_bytes       (hwr_bytes[3]),
    .hwr_error       (hwr_error[3]),
    .hwr_credit      (hwr_credit[3]),
    .rob_valid       (rob_valid[3]),
    .rob_data        (rob_data[3]),
    .rob_last        (rob_last[3]),
    .rob_bytes       (rob_bytes[3]),
    .rob_error       (rob_error[3]),
    .rob_credit      (rob_credit[3])
  );

  // --------------------------------------------------------------------------
  // History crossbar
  // --------------------------------------------------------------------------

  dcmp_history_xbar u_history (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hreq_valid   (hreq_valid),
    .hreq_flow    (hreq_flow),
    .hreq_row     (hreq_row),
    .hrsp_valid   (hrsp_valid),
    .hrsp_data    (hrsp_data),
    .hwr_valid    (hwr_valid),
    .hwr_commit   (hwr_commit),
    .hwr_flow     (hwr_flow),
    .hwr_row      (hwr_row),
    .hwr_data     (hwr_data),
    .hwr_mask     (hwr_mask),
    .hwr_bytes    (hwr_bytes),
    .hwr_error    (hwr_error),
    .hwr_credit   (hwr_credit),
    .commit_valid (commit_valid),
    .commit_flow  (commit_flow),
    .commit_bytes (commit_bytes),
    .commit_error (commit_error),
    .commit_ready (commit_ready)
  );

  // --------------------------------------------------------------------------
  // Reorder banks and drain
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0][9:0]        written;
  logic [ENGINES-1:0]             record_valid;
  logic [ENGINES-1:0][8:0]        record_end;
  logic [ENGINES-1:0][2:0]        record_bytes;
  logic [ENGINES-1:0][2:0]        record_error;
  logic [ENGINES-1:0]             record_pop;
  logic [3:0]                     read_enable;
  logic [3:0][8:0]                read_row;
  logic [3:0][31:0]               read_data;
  logic [ENGINES-1:0][1:0]        space_return;
  logic                           fifo_write;
  logic [80:0]                    fifo_write_data;
  logic                           fifo_write_ready;
  logic                           fifo_write_blocked;

  dcmp_reorder u_reorder (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rob_valid    (rob_valid),
    .rob_data     (rob_data),
    .rob_last     (rob_last),
    .rob_bytes    (rob_bytes),
    .rob_error    (rob_error),
    .rob_credit   (rob_credit),
    .written      (written),
    .record_valid (record_valid),
    .record_end   (record_end),
    .record_bytes (record_bytes),
    .record_error (record_error),
    .record_pop   (record_pop),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data),
    .space_return (space_return)
  );

  dcmp_drain u_drain (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .order_push    (order_push),
    .order_engine  (order_engine),
    .order_flow    (order_flow),
    .order_control (order_control),
    .order_pop     (order_pop),
    .written       (written),
    .record_valid  (record_valid),
    .record_end    (record_end),
    .record_bytes  (record_bytes),
    .record_error  (record_error),
    .record_pop    (record_pop),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_data     (read_data),
    .space_return  (space_return),
    .fifo_ready    (fifo_write_ready),
    .fifo_blocked  (fifo_write_blocked),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_write_data)
  );

  // --------------------------------------------------------------------------
  // Egress FIFO and register slice
  // --------------------------------------------------------------------------

  logic        fifo_read;
  logic        fifo_read_valid;
  logic [80:0] fifo_read_data;
  logic        fifo_read_blocked;

  dcmp_egress_fifo u_egress_fifo (
    .scan_en       (scan_en),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .write         (fifo_write),
    .write_data    (fifo_write_data),
    .write_ready   (fifo_write_ready),
    .write_blocked (fifo_write_blocked),
    .clk_egress    (clk_egress),
    .egress_rst_n  (egress_rst_n),
    .read          (fifo_read),
    .read_valid    (fifo_read_valid),
    .read_data     (fifo_read_data),
    .read_blocked  (fifo_read_blocked)
  );

  dcmp_egress u_egress (
    .clk           (clk_egress),
    .rst_n         (egress_rst_n),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_read_valid),
    .fifo_data     (fifo_read_data),
    .fifo_blocked  (fifo_read_blocked),
    .fifo_read     (fifo_read),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .egress_tuser  (egress_tuser),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains 8 to 10 are stitched after placement, so scan_in
  // bits 10 to 8 are open here and their outputs are held low.
  assign scan_out = {3'b000, engine_scan_out};

endmodule
