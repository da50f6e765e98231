// ============================================================================
// dcmp_engine_queue.sv : flip-flop queue, up to two pushes a cycle
// ============================================================================

module dcmp_engine_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   push_second,
  input  logic [WIDTH-1:0]       push_second_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] second_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   pushes;

  // Second push lands behind the first
  assign second_pointer = write_pointer + 1'b1;
  assign pushes         = {{POINTER{1'b0}}, push} + {{POINTER{1'b0}}, push_second};

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
    if (push_second) begin
      entry[second_pointer] <= push_second_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + pushes[POINTER-1:0];
      read_pointer  <= read_pointer + {{(POINTER-1){1'b0}}, pop};
      count         <= count + pushes - {{POINTER{1'b0}}, pop};
    end
  end

  assign head = entry[read_pointer];

  // Overflow and underflow
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(pop && count == '0));
      assert (!(push_second && !push));
      assert (32'(count) + 32'(pushes) <= DEPTH + 32'(pop));
    end
  end

endmodule
