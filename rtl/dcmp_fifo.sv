// ============================================================================
// dcmp_fifo.sv : flip-flop queue with gated entries
// ============================================================================

module dcmp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
);

  // Checks start one cycle after reset
  // Assertions wait one cycle after reset
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  localparam int INDEX = $clog2(DEPTH);

  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [WIDTH-1:0] entry [DEPTH];

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + {{INDEX{1'b0}}, push} - {{INDEX{1'b0}}, pop};
    end
  end

  // Storage, one clock gate per entry and no reset
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == INDEX'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign head_valid = (count != '0);
  assign head_data  = entry[read_index];

  // Overflow and underflow
  assert property (@(posedge clk) disable iff (!rst_n) !checking ||
                   !(push && !pop && (count == (INDEX+1)'(DEPTH))))
    else $error("%m: push into a full queue");
  assert property (@(posedge clk) disable iff (!rst_n) !checking || !(pop && !head_valid))
    else $error("%m: pop from an empty queue");

endmodule
