// ============================================================================
// dcmp_engine_window.sv : 2 KB output window and its read registers
// ============================================================================

module dcmp_engine_window (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        restart,

  input  logic        read_b,
  input  logic [11:0] read_b_word,
  input  logic        read_a,
  input  logic [11:0] read_a_word,

  output logic [31:0] capture_a,
  output logic [31:0] capture_b
);

  logic        a_enable;
  logic [8:0]  a_address;
  logic [31:0] a_q;
  logic [31:0] b_q;

  // Port A writes, or reads the second word of an unaligned first access
  assign a_enable  = write || read_a;
  assign a_address = write ? write_address : read_a_word[8:0];

  dcmp_sram_2p_512x32 u_sram (
    .clk       (clk),
    .a_enable  (a_enable),
    .a_write   (write),
    .a_address (a_address),
    .a_data    (write_data),
    .a_mask    ({32{1'b1}}),
    .a_q       (a_q),
    .b_enable  (read_b),
    .b_address (read_b_word[8:0]),
    .b_q       (b_q)
  );

  // SRAM output registers, loaded every cycle
  always_ff @(posedge clk) begin
    capture_a <= a_q;
    capture_b <= b_q;
  end

  // ---------------------------------------------------------------------------
  // Checks: port collisions and reads of words not yet written
  // ---------------------------------------------------------------------------

  logic [12:0] written;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written <= '0;
    end else if (restart) begin
      written <= '0;
    end else if (write) begin
      written <= written + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write && read_a));
      assert (!(a_enable && read_b && a_address == read_b_word[8:0]));
      assert (!read_b || ({1'b0, read_b_word} < written && {1'b0, read_b_word} + 13'd512 >= written));
      assert (!read_a || ({1'b0, read_a_word} < written && {1'b0, read_a_word} + 13'd512 >= written));
    end
  end

endmodule
