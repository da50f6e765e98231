// ============================================================================
// dcmp_engine.sv : LZS decompression engine partition
// ============================================================================

module dcmp_engine (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  output logic        disp_online,
  input  logic        disp_valid,
  input  logic [31:0] disp_data,
  input  logic        disp_last,
  input  logic [2:0]  disp_bytes,
  output logic        disp_credit,
  input  logic        disp_go_valid,
  input  logic [3:0]  disp_go_flow,
  input  logic        disp_go_control,
  input  logic [10:0] disp_go_head,
  input  logic [11:0] disp_go_length,

  output logic        hreq_valid,
  output logic [3:0]  hreq_flow,
  output logic [7:0]  hreq_row,
  input  logic        hrsp_valid,
  input  logic [63:0] hrsp_data,

  output logic        hwr_valid,
  output logic        hwr_commit,
  output logic [3:0]  hwr_flow,
  output logic [7:0]  hwr_row,
  output logic [63:0] hwr_data,
  output logic [7:0]  hwr_mask,
  output logic [14:0] hwr_bytes,
  output logic [2:0]  hwr_error,
  input  logic        hwr_credit,

  output logic        rob_valid,
  output logic [31:0] rob_data,
  output logic        rob_last,
  output logic [2:0]  rob_bytes,
  output logic [2:0]  rob_error,
  input  logic        rob_credit
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic reset_n;

  dcmp_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reset_n)
  );

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      disp_online <= 1'b0;
    end else begin
      disp_online <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Go queue: read by the parser first, then by the copy unit
  // ---------------------------------------------------------------------------

  logic        go_in_valid;
  logic [27:0] go_in;
  logic [27:0] go_entry [2];
  logic [1:0]  go_write_pointer;
  logic [1:0]  go_parse_pointer;
  logic [1:0]  go_copy_pointer;
  logic        parse_go_valid;
  logic [27:0] parse_go;
  logic        parse_go_take;
  logic        copy_go_valid;
  logic [27:12] copy_go;
  logic        copy_go_take;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      go_in_valid <= 1'b0;
    end else begin
      go_in_valid <= disp_go_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    go_in <= {disp_go_flow, disp_go_control, disp_go_head, disp_go_length};
  end

  always_ff @(posedge clk_core) begin
    if (go_in_valid) begin
      go_entry[go_write_pointer[0]] <= go_in;
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      go_write_pointer <= '0;
      go_parse_pointer <= '0;
      go_copy_pointer  <= '0;
    end else begin
      go_write_pointer <= go_write_pointer + {1'b0, go_in_valid};
      go_parse_pointer <= go_parse_pointer + {1'b0, parse_go_take};
      go_copy_pointer  <= go_copy_pointer + {1'b0, copy_go_take};
    end
  end

  assign parse_go_valid = (go_parse_pointer != go_write_pointer);
  assign parse_go       = go_entry[go_parse_pointer[0]];
  assign copy_go_valid  = (go_copy_pointer != go_parse_pointer);
  assign copy_go        = go_entry[go_copy_pointer[0]][27:12];

  // At most two packets are held
  always_ff @(posedge clk_core) begin
    if (reset_n) begin
      assert (!(go_in_valid && (go_write_pointer - go_copy_pointer) == 2'd2));
    end
  end

  // ---------------------------------------------------------------------------
  // Input FIFO
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic [2:0]  word_bytes;
  logic        word_pop;

  dcmp_engine_fifo u_fifo (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_last   (disp_last),
    .disp_bytes  (disp_bytes),
    .disp_credit (disp_credit),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .word_bytes  (word_bytes),
    .word_pop    (word_pop)
  );

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------

  logic        stage_free;
  logic        stage_claim;
  logic        stage_skip;
  logic        stage_ready;
  logic        stage_take;
  logic        stage_release;
  logic [255:0] stage_bytes;
  logic        job_push;
  logic [18:0] job_data;
  logic [3:0]  job_count;
  logic        token_pop;
  logic [42:0] token_head;
  logic [3:0]  token_count;

  dcmp_engine_parser u_parser (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .word_bytes  (word_bytes),
    .word_pop    (word_pop),
    .go_valid    (parse_go_valid),
    .go_flow     (parse_go[27:24]),
    .go_control  (parse_go[23]),
    .go_head     (parse_go[22:12]),
    .go_length   (parse_go[11:0]),
    .go_take     (parse_go_take),
    .stage_free  (stage_free),
    .stage_claim (stage_claim),
    .stage_skip  (stage_skip),
    .job_push    (job_push),
    .job_data    (job_data),
    .job_count   (job_count),
    .token_pop   (token_pop),
    .token_head  (token_head),
    .token_count (token_count)
  );

  // ---------------------------------------------------------------------------
  // History fetch
  // ---------------------------------------------------------------------------

  logic [3:0]  stream_write_pointer;
  logic [63:0] stream_first;
  logic [63:0] stream_second;
  logic [1:0]  stream_pop;

  dcmp_engine_fetch u_fetch (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .job_push             (job_push),
    .job_data             (job_data),
    .job_count            (job_count),
    .hreq_valid           (hreq_valid),
    .hreq_flow            (hreq_flow),
    .hreq_row             (hreq_row),
    .hrsp_valid           (hrsp_valid),
    .hrsp_data            (hrsp_data),
    .stage_claim          (stage_claim),
    .stage_skip           (stage_skip),
    .stage_take           (stage_take),
    .stage_release        (stage_release),
    .stage_free           (stage_free),
    .stage_ready          (stage_ready),
    .stage_bytes          (stage_bytes),
    .stream_write_pointer (stream_write_pointer),
    .stream_first         (stream_first),
    .stream_second        (stream_second),
    .stream_pop           (stream_pop)
  );

  // ---------------------------------------------------------------------------
  // Copy unit and window
  // ---------------------------------------------------------------------------

  logic        read_b;
  logic [11:0] read_b_word;
  logic        read_a;
  logic [11:0] read_a_word;
  logic [31:0] capture_a;
  logic [31:0] capture_b;
  logic        window_write;
  logic [8:0]  window_address;
  logic [31:0] window_data;
  logic        window_restart;
  logic        rob_release;
  logic        history_release;
  logic        out_valid;
  logic [2:0]  out_kind;
  logic [2:0]  out_count;
  logic [31:0] out_bytes;
  logic        out_last;
  logic [2:0]  out_error;
  logic [14:0] out_start;

  dcmp_engine_copy u_copy (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .token_head           (token_head),
    .token_count          (token_count),
    .token_pop            (token_pop),
    .go_valid             (copy_go_valid),
    .go_flow              (copy_go[27:24]),
    .go_control           (copy_go[23]),
    .go_head              (copy_go[22:12]),
    .go_take              (copy_go_take),
    .stage_ready          (stage_ready),
    .stage_take           (stage_take),
    .stage_release        (stage_release),
    .stage_bytes          (stage_bytes),
    .stream_write_pointer (stream_write_pointer),
    .stream_first         (stream_first),
    .stream_second        (stream_second),
    .stream_pop           (stream_pop),
    .read_b_enable        (read_b),
    .read_b_word          (read_b_word),
    .read_a_enable        (read_a),
    .read_a_word          (read_a_word),
    .window_write_busy    (window_write),
    .capture_a            (capture_a),
    .capture_b            (capture_b),
    .rob_release          (rob_release),
    .history_release      (history_release),
    .out_valid            (out_valid),
    .out_kind             (out_kind),
    .out_count            (out_count),
    .out_bytes            (out_bytes),
    .out_last             (out_last),
    .out_error            (out_error),
    .out_start            (out_start)
  );

  dcmp_engine_window u_window (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .write         (window_write),
    .write_address (window_address),
    .write_data    (window_data),
    .restart       (window_restart),
    .read_b        (read_b),
    .read_b_word   (read_b_word),
    .read_a        (read_a),
    .read_a_word   (read_a_word),
    .capture_a     (capture_a),
    .capture_b     (capture_b)
  );

  // ---------------------------------------------------------------------------
  // Output port
  // ---------------------------------------------------------------------------

  dcmp_engine_output u_output (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .out_valid       (out_valid),
    .out_kind        (out_kind),
    .out_count       (out_count),
    .out_bytes       (out_bytes),
    .out_last        (out_last),
    .out_error       (out_error),
    .out_start       (out_start),
    .window_write    (window_write),
    .window_address  (window_address),
    .window_data     (window_data),
    .window_restart  (window_restart),
    .rob_valid       (rob_valid),
    .rob_data        (rob_data),
    .rob_last        (rob_last),
    .rob_bytes       (rob_bytes),
    .rob_error       (rob_error),
    .rob_credit      (rob_credit),
    .rob_release     (rob_release),
    .hwr_valid       (hwr_valid),
    .hwr_commit      (hwr_commit),
    .hwr_flow        (hwr_flow),
    .hwr_row         (hwr_row),
    .hwr_data        (hwr_data),
    .hwr_mask        (hwr_mask),
    .hwr_bytes       (hwr_bytes),
    .hwr_error       (hwr_error),
    .hwr_credit      (hwr_credit),
    .history_release (history_release)
  );

endmodule
