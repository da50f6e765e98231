// ============================================================================
// dcmp_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module dcmp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan mode hands the reset port straight to the flip-flops
  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
