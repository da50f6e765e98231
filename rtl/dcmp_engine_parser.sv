// ============================================================================
// dcmp_engine_parser.sv : LZS bit window, token checks and fetch jobs
// ============================================================================

module dcmp_engine_parser
  import dcmp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic [2:0]  word_bytes,
  output logic        word_pop,

  input  logic        go_valid,
  input  logic [3:0]  go_flow,
  input  logic        go_control,
  input  logic [10:0] go_head,
  input  logic [11:0] go_length,
  output logic        go_take,

  input  logic        stage_free,
  output logic        stage_claim,
  output logic        stage_skip,

  output logic        job_push,
  output logic [18:0] job_data,
  input  logic [3:0]  job_count,

  input  logic        token_pop,
  output logic [42:0] token_head,
  output logic [3:0]  token_count
);

  localparam int JOBS = 8;

  // Raw token types
  localparam logic [2:0] RAW_START     = 3'd0;
  localparam logic [2:0] RAW_LITERAL   = 3'd1;
  localparam logic [2:0] RAW_MATCH     = 3'd2;
  localparam logic [2:0] RAW_MARKER    = 3'd3;
  localparam logic [2:0] RAW_TRUNCATED = 3'd4;
  localparam logic [2:0] RAW_CONTROL   = 3'd5;
  localparam logic [2:0] RAW_CUT_MATCH = 3'd6;

  // Token kinds
  localparam logic [2:0] KIND_NONE     = 3'd0;
  localparam logic [2:0] KIND_LITERAL  = 3'd1;
  localparam logic [2:0] KIND_NEAR     = 3'd2;
  localparam logic [2:0] KIND_FAR      = 3'd3;
  localparam logic [2:0] KIND_CONTROL  = 3'd4;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] RUN     = 2'd1;
  localparam logic [1:0] CONTROL = 2'd2;
  localparam logic [1:0] DRAIN   = 2'd3;

  logic [1:0]  state;
  logic [63:0] window;
  logic [6:0]  count;
  logic        exhausted;
  logic        extension;
  logic [10:0] match_offset;

  logic        raw_valid;
  logic [2:0]  raw_type;
  logic [31:0] raw_value;
  logic [10:0] raw_offset;
  logic [3:0]  raw_length;
  logic        raw_header;
  logic        raw_long;

  logic        check_active;
  logic        check_abort;
  logic        pend_valid;
  logic        job_valid;

  // ---------------------------------------------------------------------------
  // Word feed
  // ---------------------------------------------------------------------------

  logic [31:0] word_masked;
  logic [31:0] word_stream;
  logic [6:0]  word_bits;
  logic        refill;
  logic [63:0] placed;
  logic [63:0] merged;
  logic [6:0]  merged_count;

  always_comb begin
    word_masked = word_data;
    if (word_last) begin
      for (int index = 0; index < 4; index++) begin
        if (3'(index) >= word_bytes) begin
          word_masked[8*index +: 8] = 8'd0;
        end
      end
    end
  end

  // Byte 0 carries the first bit in its most significant position
  assign word_stream  = {word_masked[7:0], word_masked[15:8], word_masked[23:16], word_masked[31:24]};
  assign word_bits    = word_last ? {1'b0, word_bytes, 3'b000} : 7'd32;
  assign refill       = (state == RUN) && !check_abort && word_valid && !exhausted && (count <= 7'd32);
  assign placed       = refill ? ({word_stream, 32'd0} >> count) : 64'd0;
  assign merged       = window | placed;
  assign merged_count = count + (refill ? word_bits : 7'd0);

  // ---------------------------------------------------------------------------
  // Token decode, on the registered window only
  // ---------------------------------------------------------------------------

  logic        is_literal;
  logic        is_short;
  logic        is_marker;
  logic [1:0]  field_first;
  logic [1:0]  field_second;
  logic [4:0]  size;
  logic [3:0]  decoded_length;
  logic        decoded_more;
  logic [10:0] decoded_offset;
  logic        size_4;
  logic        size_9;
  logic        size_11;
  logic        size_13;
  logic        size_15;
  logic        size_17;

  assign is_literal     = !window[63];
  assign is_short       = window[62];
  assign is_marker      = is_short && (window[61:55] == 7'd0);
  assign field_first    = is_short ? window[54:53] : window[50:49];
  assign field_second   = is_short ? window[52:51] : window[48:47];
  assign decoded_offset = is_short ? {4'd0, window[61:55]} : window[61:51];

  always_comb begin
    size_4         = 1'b0;
    size_9         = 1'b0;
    size_11        = 1'b0;
    size_13        = 1'b0;
    size_15        = 1'b0;
    size_17        = 1'b0;
    decoded_length = 4'd0;
    decoded_more   = 1'b0;
    if (extension) begin
      size_4         = 1'b1;
      decoded_length = window[63:60];
      decoded_more   = (window[63:60] == 4'hF);
    end else if (is_literal || is_marker) begin
      size_9 = 1'b1;
    end else if (field_first != 2'b11) begin
      size_11        = is_short;
      size_15        = !is_short;
      decoded_length = 4'd2 + {2'b00, field_first};
    end else begin
      size_13        = is_short;
      size_17        = !is_short;
      decoded_length = (field_second != 2'b11) ? 4'd5 + {2'b00, field_second} : 4'd8;
      decoded_more   = (field_second == 2'b11);
    end
  end

  assign size = ({5{size_4}}  & 5'd4)  |
                ({5{size_9}}  & 5'd9)  |
                ({5{size_11}} & 5'd11) |
                ({5{size_13}} & 5'd13) |
                ({5{size_15}} & 5'd15) |
                ({5{size_17}} & 5'd17);

  // ---------------------------------------------------------------------------
  // Parse loop: one token a cycle
  // ---------------------------------------------------------------------------

  logic [3:0]  job_claimed;
  logic [4:0]  token_claimed;
  logic        room;
  logic        ready;
  logic        truncated;
  logic        header_complete;
  logic [63:0] shifted;
  logic        start;
  logic        control_take;
  logic        drain_pop;
  logic        exhausted_next;
  logic        emit;
  logic [31:0] control_word;

  assign token_claimed  = {1'b0, token_count} + {4'd0, raw_valid} + {4'd0, pend_valid};
  assign job_claimed    = job_count + {3'd0, raw_valid} + {3'd0, job_valid};
  assign room           = (token_claimed < 5'd8) && (job_claimed < 4'(JOBS));
  assign ready          = (state == RUN) && !check_abort && room && ((count >= 7'd17) || exhausted);
  assign truncated      = exhausted && ({2'b00, size} > count);
  assign exhausted_next = exhausted || (refill && word_last);

  // Match flag bits and offset all in the window, the length field aside
  assign header_complete = !extension && !is_literal && (count >= (is_short ? 7'd9 : 7'd13));

  // The select below is the whole loop from window to window
  assign shifted = ({64{size_4}}  & (merged << 4))  |
                   ({64{size_9}}  & (merged << 9))  |
                   ({64{size_11}} & (merged << 11)) |
                   ({64{size_13}} & (merged << 13)) |
                   ({64{size_15}} & (merged << 15)) |
                   ({64{size_17}} & (merged << 17));

  assign start        = (state == IDLE) && room && go_valid && stage_free && !check_active && !raw_valid;
  assign control_take = (state == CONTROL) && room && word_valid;
  assign drain_pop    = (state == DRAIN) && word_valid;
  assign word_pop     = refill || control_take || drain_pop;
  assign go_take      = start;
  assign stage_claim  = start;
  assign emit         = start || control_take || ready;

  // Control packet word, bytes past the packet zeroed
  assign control_word = word_masked;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      count        <= '0;
      exhausted    <= 1'b0;
      extension    <= 1'b0;
      match_offset <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= go_control ? CONTROL : RUN;
            count     <= '0;
            exhausted <= 1'b0;
            extension <= 1'b0;
          end
        end
        RUN: begin
          exhausted <= exhausted_next;
          if (check_abort) begin
            state <= exhausted ? IDLE : DRAIN;
          end else if (ready && truncated) begin
            state <= IDLE;
          end else if (ready && !extension && !is_literal && is_marker) begin
            state <= exhausted_next ? IDLE : DRAIN;
          end else begin
            count <= merged_count - (ready ? {2'b00, size} : 7'd0);
            if (ready) begin
              extension <= decoded_more;
            end
            if (ready && !extension && !is_literal) begin
              match_offset <= decoded_offset;
            end
          end
        end
        CONTROL: begin
          if (control_take) begin
            state <= word_last ? IDLE : DRAIN;
          end
        end
        default: begin
          if (drain_pop && word_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Bit window: bits past count are always zero
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window <= '0;
    end else if (state != RUN || check_abort) begin
      window <= '0;
    end else if (ready) begin
      window <= shifted;
    end else begin
      window <= merged;
    end
  end

  // ---------------------------------------------------------------------------
  // Raw token register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      raw_valid <= 1'b0;
      raw_type  <= RAW_START;
    end else begin
      raw_valid <= emit;
      if (start) begin
        raw_type <= RAW_START;
      end else if (control_take) begin
        raw_type <= RAW_CONTROL;
      end else if (truncated && header_complete) begin
        raw_type <= RAW_CUT_MATCH;
      end else if (truncated) begin
        raw_type <= RAW_TRUNCATED;
      end else if (extension) begin
        raw_type <= RAW_MATCH;
      end else if (is_literal) begin
        raw_type <= RAW_LITERAL;
      end else if (is_marker) begin
        raw_type <= RAW_MARKER;
      end else begin
        raw_type <= RAW_MATCH;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      if (start) begin
        raw_value <= {4'd0, go_control, go_flow, go_head, go_length};
      end else if (control_take) begin
        raw_value <= control_word;
      end else begin
        raw_value <= {24'd0, window[62:55]};
      end
      raw_offset <= extension ? match_offset : decoded_offset;
      raw_length <= decoded_length;
      raw_header <= !extension;
      raw_long   <= !is_short;
    end
  end

  // ---------------------------------------------------------------------------
  // Token checks: offset, output limit, position
  // ---------------------------------------------------------------------------

  logic [14:0] position;
  logic [15:0] reach;
  logic [14:0] space;
  logic [10:0] slot;
  logic [3:0]  flow;
  logic        pend_flush;
  logic [42:0] pend;

  logic        start_control;
  logic [3:0]  start_flow;
  logic [10:0] start_head;
  logic [11:0] start_length;

  assign start_control = raw_value[27];
  assign start_flow    = raw_value[26:23];
  assign start_head    = raw_value[22:12];
  assign start_length  = raw_value[11:0];

  logic [14:0] match_length;
  logic        offset_error;
  logic        is_near;
  logic        reaches_back;
  logic [15:0] source;
  logic [10:0] source_slot;
  logic [10:0] back_distance;
  logic        over_limit;
  logic [3:0]  kept_length;

  assign match_length  = {11'd0, raw_length};
  assign offset_error  = raw_header && ((raw_long && raw_offset == 11'd0) || ({5'd0, raw_offset} > reach));
  assign is_near       = (raw_offset <= 11'd32);
  assign reaches_back  = ({4'd0, raw_offset} > position);
  assign source        = {1'b0, position} - {5'd0, raw_offset};
  assign source_slot   = slot - raw_offset;
  assign back_distance = raw_offset - position[10:0];
  assign over_limit    = (match_length > space);
  assign kept_length   = over_limit ? space[3:0] : raw_length;

  // A far token that follows one of the same offset, both before the packet
  // start, goes on in the row where the one before it ended. That row is
  // fetched once, and the token before it keeps it in the stream (bit 19).
  logic        chain_valid;
  logic [10:0] chain_offset;
  logic        chained;

  assign chained = chain_valid && (raw_offset == chain_offset);

  logic        event_end;
  logic [2:0]  event_error;
  logic        event_data;
  logic [42:0] event_token;
  logic        event_job;
  logic [14:0] event_bytes;

  always_comb begin
    event_end   = 1'b0;
    event_error = ERR_NONE;
    event_data  = 1'b0;
    event_token = '0;
    event_job   = 1'b0;
    event_bytes = '0;
    if (raw_valid && check_active) begin
      case (raw_type)
        RAW_LITERAL: begin
          if (space == '0) begin
            event_end   = 1'b1;
            event_error = ERR_OVERLONG;
          end else begin
            event_data  = 1'b1;
            event_token = {KIND_LITERAL, 1'b0, ERR_NONE, 4'd1, raw_value};
            event_bytes = 15'd1;
          end
        end
        RAW_MATCH: begin
          if (offset_error) begin
            event_end   = 1'b1;
            event_error = ERR_OFFSET;
          end else if (over_limit && space == '0) begin
            event_end   = 1'b1;
            event_error = ERR_OVERLONG;
          end else if (raw_length != 4'd0) begin
            event_data  = 1'b1;
            event_end   = over_limit;
            event_error = over_limit ? ERR_OVERLONG : ERR_NONE;
            event_bytes = {11'd0, kept_length};
            event_job   = !is_near && reaches_back;
            if (is_near) begin
              event_token = {KIND_NEAR, over_limit, event_error, kept_length, 26'd0, raw_offset[5:0]};
            end else begin
              event_token = {KIND_FAR, over_limit, event_error, kept_length, 13'd0, source_slot[2:0], source};
            end
          end
        end
        RAW_MARKER: begin
          event_end = 1'b1;
        end
        RAW_TRUNCATED: begin
          event_end   = 1'b1;
          event_error = ERR_TRUNCATED;
        end
        // The offset check of a match header wins over a cut length field
        RAW_CUT_MATCH: begin
          event_end   = 1'b1;
          event_error = offset_error ? ERR_OFFSET : ERR_TRUNCATED;
        end
        default: begin
        end
      endcase
    end
  end

  // Unknown opcode or empty control packet
  function automatic logic [2:0] control_error_of(input logic [7:0] opcode);
    control_error_of = (opcode == OP_FLOW_RESET || opcode == OP_STATUS || opcode == OP_STATUS_CLR) ?
                       ERR_NONE : ERR_COMMAND;
  endfunction

  // Queue push: a data token waits for the next one, so the end of the
  // packet always lands on its last data token
  logic        token_push;
  logic [42:0] token_push_data;
  logic        control_event;

  assign control_event = raw_valid && check_active && (raw_type == RAW_CONTROL);

  always_comb begin
    token_push      = 1'b0;
    token_push_data = pend;
    if (pend_flush) begin
      token_push = 1'b1;
    end else if (control_event) begin
      token_push      = 1'b1;
      token_push_data = {KIND_CONTROL, 1'b1, control_error_of(raw_value[7:0]), 4'd0, raw_value};
    end else if (event_data) begin
      token_push = pend_valid;
      if (event_job && chained) begin
        token_push_data[19] = 1'b1;
      end
    end else if (event_end) begin
      token_push = 1'b1;
      if (pend_valid) begin
        token_push_data = {pend[42:40], 1'b1, event_error, pend[35:0]};
      end else begin
        token_push_data = {KIND_NONE, 1'b1, event_error, 36'd0};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_active <= 1'b0;
      check_abort  <= 1'b0;
      pend_valid   <= 1'b0;
      pend_flush   <= 1'b0;
      position     <= '0;
      reach        <= '0;
      space        <= '0;
      slot         <= '0;
      flow         <= '0;
      chain_valid  <= 1'b0;
    end else begin
      check_abort <= 1'b0;
      if (pend_flush) begin
        pend_valid <= 1'b0;
        pend_flush <= 1'b0;
      end
      if (raw_valid && raw_type == RAW_START) begin
        check_active <= 1'b1;
        position     <= '0;
        reach        <= {4'd0, start_length};
        space        <= 15'(MAX_OUTPUT);
        slot         <= start_head;
        flow         <= start_flow;
      end
      if (control_event) begin
        check_active <= 1'b0;
      end
      if (raw_valid && raw_type == RAW_START) begin
        chain_valid <= 1'b0;
      end
      if (event_data) begin
        chain_valid <= event_job;
        pend_valid <= 1'b1;
        pend_flush <= event_end;
        position   <= position + event_bytes;
        reach      <= reach + {1'b0, event_bytes};
        space      <= space - event_bytes;
        slot       <= slot + event_bytes[10:0];
      end else if (event_end) begin
        pend_valid <= 1'b0;
      end
      if (event_end) begin
        check_active <= 1'b0;
        check_abort  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_data) begin
      pend         <= event_token;
      chain_offset <= raw_offset;
    end
  end

  dcmp_engine_queue #(
    .WIDTH (43),
    .DEPTH (8)
  ) u_tokens (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (token_push),
    .push_data        (token_push_data),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (token_pop),
    .head             (token_head),
    .count            (token_count)
  );

  // ---------------------------------------------------------------------------
  // Fetch jobs: the near-history preload at the start, then every far copy
  // that reaches before the packet start
  // ---------------------------------------------------------------------------

  logic        job_stage;
  logic        job_chained;
  logic [3:0]  job_flow;
  logic [10:0] job_slot;
  logic [5:0]  job_length;
  logic [10:0] job_distance;
  logic        start_event;
  logic        preload;
  logic [10:0] preload_slot;

  assign start_event  = raw_valid && (raw_type == RAW_START);
  assign preload      = !start_control && (start_length != 12'd0);
  assign preload_slot = start_head - 11'd32;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= (start_event && preload) || event_job;
    end
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      job_stage    <= 1'b1;
      job_chained  <= 1'b0;
      job_flow     <= start_flow;
      job_slot     <= preload_slot;
      job_length   <= 6'd32;
      job_distance <= 11'd32;
    end else if (event_job) begin
      job_stage    <= 1'b0;
      job_chained  <= chained;
      job_flow     <= flow;
      job_slot     <= source_slot;
      job_length   <= {2'b00, kept_length};
      job_distance <= back_distance;
    end
  end

  logic [5:0] job_bytes;
  logic [5:0] job_span;
  logic       job_shared;
  logic [7:0] job_row;
  logic [5:0] job_rest;

  assign job_bytes  = (job_distance < {5'd0, job_length}) ? job_distance[5:0] : job_length;
  assign job_span   = {3'd0, job_slot[2:0]} + job_bytes;
  assign job_shared = job_chained && (job_slot[2:0] != 3'd0);
  assign job_row    = job_slot[10:3] + {7'd0, job_shared};
  assign job_rest   = job_shared ? job_span - 6'd8 : job_span;

  // A chained token that ends inside the shared row needs no fetch
  assign job_push   = job_valid && !(job_shared && job_span <= 6'd8);
  assign job_data   = {job_stage, job_flow, job_row, job_rest};

  // Stage is handed over without a fetch for a control packet or an empty history
  logic skip_pulse;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skip_pulse <= 1'b0;
    end else begin
      skip_pulse <= start_event && !preload;
    end
  end

  assign stage_skip = skip_pulse;

endmodule
