// ============================================================================
// dcmp_engine_fifo.sv : input FIFO, packet boundaries and word prefetch
// ============================================================================

module dcmp_engine_fifo (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        disp_valid,
  input  logic [31:0] disp_data,
  input  logic        disp_last,
  input  logic [2:0]  disp_bytes,
  output logic        disp_credit,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic [2:0]  word_bytes,
  input  logic        word_pop
);

  localparam int PREFETCH = 4;

  // ---------------------------------------------------------------------------
  // Port capture
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic [2:0]  in_bytes;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
      in_bytes <= '0;
    end else begin
      in_valid <= disp_valid;
      in_last  <= disp_last;
      in_bytes <= disp_bytes;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= disp_data;
  end

  // ---------------------------------------------------------------------------
  // Write side and boundary queue, pointers one bit wider than the address
  // ---------------------------------------------------------------------------

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [10:0] boundary_head;
  logic [2:0]  boundary_count;
  logic        boundary_pop;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // Each entry holds a packet's last word address and its byte count
  dcmp_engine_queue #(
    .WIDTH (11),
    .DEPTH (4)
  ) u_boundary (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (in_valid && in_last),
    .push_data        ({in_bytes, write_pointer[7:0]}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (boundary_pop),
    .head             (boundary_head),
    .count            (boundary_count)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic        read_issue;
  logic        read_is_last;
  logic [31:0] sram_q;
  logic [31:0] capture;
  logic        stage1_valid;
  logic        stage1_last;
  logic [2:0]  stage1_bytes;
  logic        stage2_valid;
  logic        stage2_last;
  logic [2:0]  stage2_bytes;
  logic [2:0]  prefetch_count;
  logic [2:0]  prefetch_claimed;
  logic [35:0] prefetch_head;
  logic        prefetch_pop;

  assign prefetch_claimed = prefetch_count + {2'b0, stage1_valid} + {2'b0, stage2_valid};
  assign read_issue       = (read_pointer != write_pointer) && (prefetch_claimed < 3'(PREFETCH));
  assign read_is_last     = (boundary_count != '0) && (boundary_head[7:0] == read_pointer[7:0]);
  assign boundary_pop     = read_issue && read_is_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      disp_credit  <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_last  <= 1'b0;
      stage1_bytes <= '0;
      stage2_valid <= 1'b0;
      stage2_last  <= 1'b0;
      stage2_bytes <= '0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      disp_credit  <= read_issue;
      stage1_valid <= read_issue;
      stage1_last  <= read_is_last;
      stage1_bytes <= read_is_last ? boundary_head[10:8] : 3'd4;
      stage2_valid <= stage1_valid;
      stage2_last  <= stage1_last;
      stage2_bytes <= stage1_bytes;
    end
  end

  // SRAM output register, loaded every cycle
  always_ff @(posedge clk) begin
    capture <= sram_q;
  end

  dcmp_sram_2p_256x32 u_sram (
    .clk       (clk),
    .a_enable  (in_valid),
    .a_write   (1'b1),
    .a_address (write_pointer[7:0]),
    .a_data    (in_data),
    .a_mask    ({32{1'b1}}),
    .a_q       (),
    .b_enable  (read_issue),
    .b_address (read_pointer[7:0]),
    .b_q       (sram_q)
  );

  // ---------------------------------------------------------------------------
  // Prefetch queue
  // ---------------------------------------------------------------------------

  dcmp_engine_queue #(
    .WIDTH (36),
    .DEPTH (PREFETCH)
  ) u_prefetch (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (stage2_valid),
    .push_data        ({stage2_last, stage2_bytes, capture}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (prefetch_pop),
    .head             (prefetch_head),
    .count            (prefetch_count)
  );

  // Head register, so the parser sees a word straight from a flip-flop
  logic head_load;

  assign head_load    = (prefetch_count != '0) && (!word_valid || word_pop);
  assign prefetch_pop = head_load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else if (head_load) begin
      word_valid <= 1'b1;
    end else if (word_pop) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      word_data  <= prefetch_head[31:0];
      word_bytes <= prefetch_head[34:32];
      word_last  <= prefetch_head[35];
    end
  end

  // The two ports never meet on one address
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(in_valid && read_issue && write_pointer[7:0] == read_pointer[7:0]));
      assert (!(in_valid && (write_pointer - read_pointer) == 9'd256));
    end
  end

endmodule
