// ============================================================================
// dcmp_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module dcmp_reset_x_tb;

  localparam real CORE_PERIOD   = 8.51;
  localparam real EGRESS_PERIOD = 8.0;
  localparam int  CHECK_CYCLES  = 200;

  logic        clk_core;
  logic        clk_egress;
  logic        rst_core_n;
  logic        rst_egress_n;
  logic [63:0] ingress_tdata;
  logic [7:0]  ingress_tkeep;
  logic        ingress_tlast;
  logic [4:0]  ingress_tuser;
  logic        ingress_tvalid;
  wire         ingress_tready;
  wire  [63:0] egress_tdata;
  wire  [7:0]  egress_tkeep;
  wire         egress_tlast;
  wire  [7:0]  egress_tuser;
  wire         egress_tvalid;
  logic        egress_tready;
  logic        scan_en;
  logic        scan_mode;
  logic [10:0] scan_in;
  wire  [10:0] scan_out;

  integer      bad_cycles;

  dcmp_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_egress     (clk_egress),
    .rst_egress_n   (rst_egress_n),
    .ingress_tdata  (ingress_tdata),
    .ingress_tkeep  (ingress_tkeep),
    .ingress_tlast  (ingress_tlast),
    .ingress_tuser  (ingress_tuser),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_egress = 1'b0;
    #3.137;
    forever #(EGRESS_PERIOD / 2.0) clk_egress = ~clk_egress;
  end

  // Control outputs, X or Z on any bit
  function automatic bit unknown_control();
    return ^{ingress_tready, egress_tvalid, egress_tlast, egress_tkeep, egress_tuser, scan_out} === 1'bx;
  endfunction

  task automatic check_outputs(input string clock_name);
    if (unknown_control()) begin
      bad_cycles = bad_cycles + 1;
      if (bad_cycles <= 8) begin
        $display("X at %0.3f ns (%s): ingress_tready %b egress_tvalid %b egress_tlast %b egress_tkeep %b egress_tuser %b scan_out %b",
                 $realtime, clock_name, ingress_tready, egress_tvalid, egress_tlast, egress_tkeep, egress_tuser, scan_out);
      end
    end
  endtask

  // Reset, release, then watch both domains
  initial begin
    bad_cycles = 0;
    ingress_tdata = 64'd0;
    ingress_tkeep = 8'd0;
    ingress_tlast = 1'b0;
    ingress_tuser = 5'd0;
    ingress_tvalid = 1'b0;
    egress_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 11'd0;
    rst_core_n = 1'b1;
    rst_egress_n = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    rst_egress_n = 1'b0;
    #(10 * CORE_PERIOD);
    rst_egress_n = 1'b1;
    #3.3;
    rst_core_n = 1'b1;

    fork
      repeat (CHECK_CYCLES) begin
        @(posedge clk_core);
        #0.1;
        check_outputs("clk_core");
      end
      repeat (CHECK_CYCLES) begin
        @(posedge clk_egress);
        #0.1;
        check_outputs("clk_egress");
      end
    join

    if (bad_cycles == 0) begin
      $display("PASS: no control output of dcmp_top is X or Z in %0d cycles after reset", CHECK_CYCLES);
      $finish;
    end
    $display("FAIL: control outputs of dcmp_top were X or Z in %0d checked cycles", bad_cycles);
    $fatal(1, "reset leaves control outputs unknown");
  end

endmodule
