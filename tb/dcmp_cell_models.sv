// ============================================================================
// dcmp_cell_models.sv : kit cell functions for the project's own benches
// ============================================================================

// Latch open while CLK is low, so the enable is held through the high phase
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
