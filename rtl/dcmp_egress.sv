// ============================================================================
// dcmp_egress.sv : egress register slice and abort beat
// ============================================================================

module dcmp_egress
  import dcmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FIFO read side
  input  logic        fifo_valid,
  input  logic [80:0] fifo_data,
  input  logic        fifo_blocked,
  output logic        fifo_read,

  // Egress
  output logic [63:0] egress_tdata,
  output logic [7:0]  egress_tkeep,
  output logic        egress_tlast,
  output logic [7:0]  egress_tuser,
  output logic        egress_tvalid,
  input  logic        egress_tready
);

  logic       take;
  logic       load;
  logic       open;
  logic [3:0] open_flow;
  logic       open_next;
  logic [3:0] flow_next;
  logic       abort_due;
  logic       abort;
  logic       fifo_take;
  logic       beat_clk;

  assign take      = egress_tvalid && egress_tready;
  assign load      = !egress_tvalid || egress_tready;
  assign open_next = take ? !egress_tlast : open;
  assign flow_next = take ? egress_tuser[3:0] : open_flow;

  // A core reset seen through the FIFO block leaves an abort due. Once the
  // beat on the port has been taken, a packet left open gets one abort beat.
  // The abort stays due after the block ends, because egress_tready may hold
  // the last beat longer than the reset lasts.
  assign abort     = (fifo_blocked || abort_due) && open_next;
  assign fifo_take = fifo_valid && !abort_due;
  assign fifo_read = load && fifo_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open          <= 1'b0;
      open_flow     <= '0;
      abort_due     <= 1'b0;
      egress_tvalid <= 1'b0;
    end else begin
      open      <= open_next;
      open_flow <= flow_next;
      if (fifo_blocked) begin
        abort_due <= 1'b1;
      end else if (load) begin
        abort_due <= 1'b0;
      end
      if (load) begin
        egress_tvalid <= fifo_take || abort;
      end
    end
  end

  // Beat register
  dcmp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load && (fifo_take || abort)),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_tdata <= '0;
      egress_tkeep <= '0;
      egress_tlast <= 1'b0;
      egress_tuser <= '0;
    end else if (abort) begin
      egress_tdata <= '0;
      egress_tkeep <= '0;
      egress_tlast <= 1'b1;
      egress_tuser <= {ERR_ABORT, 1'b0, flow_next};
    end else begin
      egress_tdata <= fifo_data[63:0];
      egress_tkeep <= fifo_data[71:64];
      egress_tlast <= fifo_data[72];
      egress_tuser <= fifo_data[80:73];
    end
  end

endmodule
