// ============================================================================
// dcmp_engine_fetch.sv : history fetch requests, stage and stream buffers
// ============================================================================

module dcmp_engine_fetch
  import dcmp_pkg::FETCH_CREDITS;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         job_push,
  input  logic [18:0]  job_data,
  output logic [3:0]   job_count,

  output logic         hreq_valid,
  output logic [3:0]   hreq_flow,
  output logic [7:0]   hreq_row,
  input  logic         hrsp_valid,
  input  logic [63:0]  hrsp_data,

  input  logic         stage_claim,
  input  logic         stage_skip,
  input  logic         stage_take,
  input  logic         stage_release,
  output logic         stage_free,
  output logic         stage_ready,
  output logic [255:0] stage_bytes,

  output logic [3:0]   stream_write_pointer,
  output logic [63:0]  stream_first,
  output logic [63:0]  stream_second,
  input  logic [1:0]   stream_pop
);

  localparam int STREAM_ROWS = 8;

  // ---------------------------------------------------------------------------
  // Job queue and request issue
  // ---------------------------------------------------------------------------

  logic [18:0] job_head;
  logic        job_stage;
  logic [3:0]  job_flow;
  logic [7:0]  job_row;
  logic [5:0]  job_span;
  logic [2:0]  issued;
  logic        job_last_row;
  logic        issue;
  logic [3:0]  outstanding;
  logic [3:0]  stream_reserved;
  logic        job_pop;

  assign job_stage    = job_head[18];
  assign job_flow     = job_head[17:14];
  assign job_row      = job_head[13:6];
  assign job_span     = job_head[5:0];
  assign job_last_row = ({issued + 3'd1, 3'b000} >= job_span);

  assign issue   = (job_count != '0) && (outstanding < 4'(FETCH_CREDITS)) &&
                   (job_stage || (stream_reserved < 4'(STREAM_ROWS)));
  assign job_pop = issue && job_last_row;

  dcmp_engine_queue #(
    .WIDTH (19),
    .DEPTH (8)
  ) u_jobs (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (job_push),
    .push_data        (job_data),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (job_pop),
    .head             (job_head),
    .count            (job_count)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issued     <= '0;
      hreq_valid <= 1'b0;
      hreq_flow  <= '0;
      hreq_row   <= '0;
    end else begin
      hreq_valid <= issue;
      if (issue) begin
        issued    <= job_last_row ? 3'd0 : issued + 3'd1;
        hreq_flow <= job_flow;
        hreq_row  <= job_row + {5'd0, issued};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response capture and routing, responses in request order
  // ---------------------------------------------------------------------------

  logic        response_valid;
  logic [63:0] response_data;
  logic [4:0]  tag_head;
  logic [3:0]  tag_count;
  logic        tag_stage;
  logic [2:0]  tag_index;
  logic        tag_final;
  logic        stage_write;
  logic        stream_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= hrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= hrsp_data;
  end

  dcmp_engine_queue #(
    .WIDTH (5),
    .DEPTH (8)
  ) u_tags (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (issue),
    .push_data        ({job_stage, issued, job_stage && job_last_row}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (response_valid),
    .head             (tag_head),
    .count            (tag_count)
  );

  assign tag_stage    = tag_head[4];
  assign tag_index    = tag_head[3:1];
  assign tag_final    = tag_head[0];
  assign stage_write  = response_valid && tag_stage;
  assign stream_write = response_valid && !tag_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outstanding     <= '0;
      stream_reserved <= '0;
    end else begin
      outstanding     <= outstanding + {3'd0, issue} - {3'd0, response_valid};
      stream_reserved <= stream_reserved + {3'd0, issue && !job_stage} - {2'd0, stream_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage buffer: the 32 bytes before the packet start, slot order
  // ---------------------------------------------------------------------------

  logic       stage_busy;
  logic [2:0] stage_align;
  logic       stage_clk;
  logic [7:0] rotated [8];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_busy  <= 1'b0;
      stage_ready <= 1'b0;
      stage_align <= '0;
    end else begin
      if (stage_claim) begin
        stage_busy <= 1'b1;
      end else if (stage_release) begin
        stage_busy <= 1'b0;
      end
      if (stage_skip || (stage_write && tag_final)) begin
        stage_ready <= 1'b1;
      end else if (stage_take) begin
        stage_ready <= 1'b0;
      end
      if (issue && job_stage && issued == 3'd0) begin
        stage_align <= job_span[2:0];
      end
    end
  end

  assign stage_free = !stage_busy;

  // Row byte k lands at stage byte 8*index + k - align
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      rotated[column] = response_data[8*((column + int'(stage_align)) % 8) +: 8];
    end
  end

  dcmp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_write),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int word = 0; word < 4; word++) begin
      for (int column = 0; column < 8; column++) begin
        if ((int'(tag_index) == word && column + int'(stage_align) <= 7) ||
            (int'(tag_index) == word + 1 && column + int'(stage_align) >= 8)) begin
          stage_bytes[64*word + 8*column +: 8] <= rotated[column];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream buffer: rows for copies that reach before the packet start
  // ---------------------------------------------------------------------------

  logic [63:0] stream_row [STREAM_ROWS];
  logic [3:0]  stream_read_pointer;
  logic [2:0]  stream_second_index;
  logic        stream_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_write_pointer <= '0;
      stream_read_pointer  <= '0;
    end else begin
      stream_write_pointer <= stream_write_pointer + {3'd0, stream_write};
      stream_read_pointer  <= stream_read_pointer + {2'd0, stream_pop};
    end
  end

  dcmp_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_write),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_row[stream_write_pointer[2:0]] <= response_data;
  end

  assign stream_second_index = stream_read_pointer[2:0] + 3'd1;
  assign stream_first        = stream_row[stream_read_pointer[2:0]];
  assign stream_second       = stream_row[stream_second_index];

  // Buffer bounds
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(response_valid && tag_count == '0));
      assert (!(stream_write && (stream_write_pointer - stream_read_pointer) >= 4'(STREAM_ROWS)));
      assert ({2'd0, stream_pop} <= (stream_write_pointer - stream_read_pointer));
    end
  end

endmodule
