// ============================================================================
// dcmp_engine_copy.sv : copy issue, source select and byte lanes
// ============================================================================

module dcmp_engine_copy
  import dcmp_pkg::COPY_LANES;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [42:0]  token_head,
  input  logic [3:0]   token_count,
  output logic         token_pop,

  input  logic         go_valid,
  input  logic [3:0]   go_flow,
  input  logic         go_control,
  input  logic [10:0]  go_head,
  output logic         go_take,

  input  logic         stage_ready,
  output logic         stage_take,
  output logic         stage_release,
  input  logic [255:0] stage_bytes,

  input  logic [3:0]   stream_write_pointer,
  input  logic [63:0]  stream_first,
  input  logic [63:0]  stream_second,
  output logic [1:0]   stream_pop,

  output logic         read_b_enable,
  output logic [11:0]  read_b_word,
  output logic         read_a_enable,
  output logic [11:0]  read_a_word,
  input  logic         window_write_busy,
  input  logic [31:0]  capture_a,
  input  logic [31:0]  capture_b,

  input  logic         rob_release,
  input  logic         history_release,

  output logic         out_valid,
  output logic [2:0]   out_kind,
  output logic [2:0]   out_count,
  output logic [31:0]  out_bytes,
  output logic         out_last,
  output logic [2:0]   out_error,
  output logic [14:0]  out_start
);

  // One reservation for each entry of the output unit's two queues. A
  // reservation comes back five cycles after its issue, so a long copy, with
  // a reorder word every issue and a history row every two, needs at least
  // five and three of them.
  localparam int ROB_SLOTS     = 8;
  localparam int HISTORY_SLOTS = 4;

  localparam logic [2:0] KIND_LITERAL = 3'd1;
  localparam logic [2:0] KIND_NEAR    = 3'd2;
  localparam logic [2:0] KIND_FAR     = 3'd3;
  localparam logic [2:0] KIND_CONTROL = 3'd4;
  localparam logic [2:0] KIND_START   = 3'd5;

  localparam logic [1:0] HIGH_B    = 2'd0;
  localparam logic [1:0] HIGH_A    = 2'd1;
  localparam logic [1:0] HIGH_HELD = 2'd2;

  // ---------------------------------------------------------------------------
  // Issue state
  // ---------------------------------------------------------------------------

  logic        active;
  logic [14:0] position;
  logic [2:0]  slot_low;
  logic [3:0]  stream_pointer;
  logic [3:0]  rob_free;
  logic [3:0]  history_free;

  logic        current_valid;
  logic [2:0]  current_kind;
  logic [4:0]  current_left;
  logic        current_last;
  logic [2:0]  current_error;
  logic [15:0] current_source;
  logic [15:0] current_end;
  logic [2:0]  current_history;
  logic        current_share;
  logic [4:0]  current_index [4];

  // Window word under the last window access, kept across tokens
  logic        held_valid;
  logic [11:0] held_word;

  // ---------------------------------------------------------------------------
  // Token head register, loaded from the queue with the near lane indices
  // ---------------------------------------------------------------------------

  logic        head_valid;
  logic        head_take;
  logic        head_load;
  logic [42:0] head_token;
  logic [4:0]  head_index [4];
  logic [5:0]  queue_distance;
  logic [4:0]  queue_index [4];

  assign queue_distance = token_head[5:0];

  // Lane j of a near copy reads the byte d - 1 - (j mod d) places back
  always_comb begin
    queue_index[0] = 5'(queue_distance - 6'd1);
    queue_index[1] = (queue_distance == 6'd1) ? 5'd0 : 5'(queue_distance - 6'd2);
    queue_index[2] = (queue_distance == 6'd1) ? 5'd0 :
                     (queue_distance == 6'd2) ? 5'd1 : 5'(queue_distance - 6'd3);
    queue_index[3] = (queue_distance <= 6'd2) ? 5'd0 :
                     (queue_distance == 6'd3) ? 5'd2 : 5'(queue_distance - 6'd4);
  end

  assign head_load = (token_count != '0) && (!head_valid || head_take);
  assign token_pop = head_load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_token <= token_head;
      for (int lane = 0; lane < 4; lane++) begin
        head_index[lane] <= queue_index[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation view: the token in progress, else the head register
  // ---------------------------------------------------------------------------

  logic [2:0]  token_kind;
  logic        token_last;
  logic [2:0]  token_error;
  logic [3:0]  token_length;
  logic [31:0] token_value;
  logic        token_share;

  assign token_kind   = head_token[42:40];
  assign token_last   = head_token[39];
  assign token_error  = head_token[38:36];
  assign token_length = head_token[35:32];
  assign token_value  = head_token[31:0];
  assign token_share  = (token_kind == KIND_FAR) && token_value[19];

  logic        view_valid;
  logic [2:0]  view_kind;
  logic [4:0]  view_left;
  logic        view_last;
  logic [2:0]  view_error;
  logic [15:0] view_source;
  logic [2:0]  view_history;
  logic        view_share;
  logic [4:0]  view_index [4];

  assign view_valid   = current_valid || head_valid;
  assign view_kind    = current_valid ? current_kind    : token_kind;
  assign view_left    = current_valid ? current_left    : {1'b0, token_length};
  assign view_last    = current_valid ? current_last    : token_last;
  assign view_error   = current_valid ? current_error   : token_error;
  assign view_source  = current_valid ? current_source  : token_value[15:0];
  assign view_history = current_valid ? current_history : token_value[18:16];
  assign view_share   = current_valid ? current_share   : token_share;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      view_index[lane] = current_valid ? current_index[lane] : head_index[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Continuation: the head token goes on with the copy in progress
  // ---------------------------------------------------------------------------

  // Each further length nibble of a match comes as a token of its own. A
  // near token of the same distance, or a far token whose source starts
  // where the current one ends, adds its bytes to the copy in progress, so
  // the lanes stay full across nibbles (and across matches of one offset).
  logic same_near;
  logic same_far;
  logic extend;

  assign same_near = (current_kind == KIND_NEAR) && (token_kind == KIND_NEAR) &&
                     (head_index[0] == current_index[0]);
  assign same_far  = (current_kind == KIND_FAR) && (token_kind == KIND_FAR) &&
                     (token_value[15:0] == current_end);
  assign extend    = current_valid && head_valid && !current_last && !current_left[4] &&
                     (same_near || same_far);

  // ---------------------------------------------------------------------------
  // Operation of this cycle
  // ---------------------------------------------------------------------------

  logic       is_copy;
  logic       is_far;
  logic [2:0] count;
  logic       copy_done;
  logic       final_op;
  logic       op_last;

  assign is_copy   = (view_kind == KIND_NEAR) || (view_kind == KIND_FAR);
  assign is_far    = (view_kind == KIND_FAR);
  assign count     = (view_kind == KIND_LITERAL)    ? 3'd1 :
                     !is_copy                       ? 3'd0 :
                     (view_left >= 5'(COPY_LANES))  ? 3'(COPY_LANES) : view_left[2:0];
  assign copy_done = !is_copy || (view_left <= 5'(COPY_LANES));
  assign final_op  = copy_done && !extend;
  assign op_last   = view_last && copy_done;

  // History part of a far copy
  logic       negative;
  logic       close_start;
  logic [2:0] to_start;
  logic [2:0] history_lanes;
  logic       history_ends;
  logic [3:0] history_sum;
  logic [1:0] history_need;
  logic [1:0] history_pops;
  logic       has_window;

  assign negative      = view_source[15];
  assign close_start   = negative && (&view_source[14:2]);
  assign to_start      = {1'b0, ~view_source[1:0]} + 3'd1;
  assign history_lanes = !negative    ? 3'd0  :
                         !close_start ? count :
                         (to_start < count) ? to_start : count;
  // A token marked as shared leaves its last row to the token after it
  assign history_ends  = (copy_done && !view_share) || (close_start && count >= to_start);
  assign history_sum   = {1'b0, view_history} + {1'b0, history_lanes};
  assign history_need  = (history_lanes == '0) ? 2'd0 : (history_sum > 4'd8) ? 2'd2 : 2'd1;
  assign history_pops  = (history_lanes == '0) ? 2'd0 :
                         history_ends ? 2'(({1'b0, history_sum} + 5'd7) >> 3) : 2'(history_sum >> 3);
  assign has_window    = is_far && (count > history_lanes);

  // Window words: a copy reads each word once, so only its first access
  // can need two words, the second one on port A
  logic [1:0]  align;
  logic [11:0] low_word_index;
  logic [11:0] high_word_index;
  logic        crosses;
  logic        low_is_held;
  logic        want_b;
  logic        want_a;
  logic [11:0] word_b;
  logic        low_held;
  logic [1:0]  high_select;

  assign align           = view_source[1:0];
  assign crosses         = !negative && (({1'b0, align} + count) > 3'd4);
  assign low_word_index  = negative ? 12'd0 : view_source[13:2];
  assign high_word_index = low_word_index + 12'd1;
  assign low_is_held     = held_valid && (low_word_index == held_word);

  always_comb begin
    want_b      = 1'b0;
    want_a      = 1'b0;
    word_b      = low_word_index;
    low_held    = 1'b0;
    high_select = HIGH_B;
    if (has_window) begin
      if (low_is_held) begin
        low_held = 1'b1;
        if (crosses) begin
          want_b = 1'b1;
          word_b = high_word_index;
        end else begin
          high_select = HIGH_HELD;
        end
      end else begin
        want_b      = 1'b1;
        want_a      = crosses;
        high_select = crosses ? HIGH_A : HIGH_B;
      end
    end
  end

  // Output slots that this operation will fill
  logic [2:0] word_total;
  logic       word_complete;
  logic [2:0] word_rest;
  logic [2:0] rob_need;
  logic [3:0] row_total;
  logic       row_complete;
  logic [3:0] row_rest;
  logic       no_bytes;
  logic [2:0] history_slots;

  assign word_total    = {1'b0, position[1:0]} + count;
  assign word_complete = (word_total >= 3'd4);
  assign word_rest     = word_complete ? word_total - 3'd4 : word_total;
  assign no_bytes      = (position == '0) && (count == '0);
  assign row_total     = {1'b0, slot_low} + {1'b0, count};
  assign row_complete  = (row_total >= 4'd8);
  assign row_rest      = row_complete ? row_total - 4'd8 : row_total;

  always_comb begin
    if (view_kind == KIND_CONTROL) begin
      rob_need      = 3'd1;
      history_slots = 3'd1;
    end else begin
      rob_need      = {2'd0, word_complete} + {2'd0, op_last && (!word_complete || word_rest != '0)};
      history_slots = {2'd0, row_complete} + {2'd0, op_last && (row_rest != '0) && !no_bytes} +
                      {2'd0, op_last};
    end
  end

  // Issue decision
  logic [3:0] stream_available;
  logic       resources;
  logic       issue;
  logic       start;

  assign stream_available = stream_write_pointer - stream_pointer;
  assign resources = (rob_free >= {1'b0, rob_need}) && (history_free >= {1'b0, history_slots}) &&
                     (!is_far || ({2'd0, history_need} <= stream_available)) &&
                     !(want_a && window_write_busy);
  assign issue     = active && view_valid && resources;
  assign start     = !active && go_valid && stage_ready;

  assign head_take     = (issue && !current_valid) || extend;
  assign go_take       = start;
  assign stage_take    = start;
  assign read_b_enable = issue && want_b;
  assign read_b_word   = word_b;
  assign read_a_enable = issue && want_a;
  assign read_a_word   = high_word_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active         <= 1'b0;
      position       <= '0;
      slot_low       <= '0;
      stream_pointer <= '0;
      rob_free       <= 4'(ROB_SLOTS);
      history_free   <= 4'(HISTORY_SLOTS);
      current_valid  <= 1'b0;
      held_valid     <= 1'b0;
    end else begin
      rob_free     <= rob_free + {3'd0, rob_release} - (issue ? {1'b0, rob_need} : 4'd0);
      history_free <= history_free + {3'd0, history_release} - (issue ? {1'b0, history_slots} : 4'd0);
      if (start) begin
        active     <= 1'b1;
        position   <= '0;
        slot_low   <= go_head[2:0];
        held_valid <= 1'b0;
      end
      if (issue) begin
        position       <= position + {12'd0, count};
        slot_low       <= slot_low + count;
        stream_pointer <= stream_pointer + (is_far ? {2'd0, history_pops} : 4'd0);
        current_valid  <= !final_op;
        if (op_last) begin
          active <= 1'b0;
        end
        if (has_window) begin
          held_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && has_window) begin
      held_word <= crosses ? high_word_index : low_word_index;
    end
  end

  // Token in progress
  logic [4:0] left_after;

  assign left_after = issue ? view_left - {2'd0, count} : current_left;

  always_ff @(posedge clk) begin
    if (issue && !final_op) begin
      current_kind    <= view_kind;
      current_source  <= view_source + {13'd0, count};
      current_history <= view_history + history_lanes;
      for (int lane = 0; lane < 4; lane++) begin
        current_index[lane] <= view_index[lane];
      end
    end
    if (extend) begin
      current_left  <= left_after + {1'b0, token_length};
      current_end   <= current_end + {12'd0, token_length};
      current_last  <= token_last;
      current_error <= token_error;
      current_share <= token_share;
    end else if (issue && !final_op) begin
      current_left  <= left_after;
      current_last  <= view_last;
      current_error <= view_error;
      current_share <= view_share;
      if (!current_valid) begin
        current_end <= token_value[15:0] + {12'd0, token_length};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 1 and 2: the window SRAM read, then the byte lanes
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  count;
    logic        last;
    logic [2:0]  error;
    logic [31:0] value;
    logic [19:0] index;
    logic [1:0]  align;
    logic [2:0]  history_lanes;
    logic [2:0]  history;
    logic [1:0]  pops;
    logic        low_held;
    logic [1:0]  high_select;
    logic        has_window;
  } operation_t;

  operation_t issued;
  operation_t stage1;
  operation_t stage2;
  logic       stage1_valid;
  logic       stage2_valid;

  always_comb begin
    issued = '0;
    if (start) begin
      issued.kind  = KIND_START;
      issued.value = {16'd0, go_control, go_flow, go_head};
    end else begin
      issued.kind          = view_kind;
      issued.count         = count;
      issued.last          = op_last;
      issued.error         = view_error;
      issued.value         = token_value;
      issued.index         = {view_index[3], view_index[2], view_index[1], view_index[0]};
      issued.align         = align;
      issued.history_lanes = history_lanes;
      issued.history       = view_history;
      issued.pops          = is_far ? history_pops : 2'd0;
      issued.low_held      = low_held;
      issued.high_select   = high_select;
      issued.has_window    = has_window;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue || start;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= issued;
    stage2 <= stage1;
  end

  // Near-history file: entry 0 is the newest byte
  logic [7:0]  near [32];
  logic [7:0]  near_next [32];
  logic        near_load;
  logic        near_shift;
  logic        near_clk;
  logic [31:0] held;
  logic [7:0]  lane [4];

  logic [63:0]  window_pair;
  logic [127:0] history_pair;
  logic [31:0]  low_word;
  logic [31:0]  high_word;
  logic [7:0]   near_byte [4];
  logic [7:0]   window_byte [4];
  logic [7:0]   history_byte [4];

  assign low_word     = stage2.low_held ? held : capture_b;
  assign high_word    = (stage2.high_select == HIGH_A)    ? capture_a :
                        (stage2.high_select == HIGH_HELD) ? held : capture_b;
  assign window_pair  = {high_word, low_word};
  assign history_pair = {stream_second, stream_first};

  logic [4:0] lane_index [4];

  assign lane_index[0] = stage2.index[4:0];
  assign lane_index[1] = stage2.index[9:5];
  assign lane_index[2] = stage2.index[14:10];
  assign lane_index[3] = stage2.index[19:15];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      near_byte[index]    = near[lane_index[index]];
      window_byte[index]  = window_pair[8*(int'(stage2.align) + index) +: 8];
      history_byte[index] = history_pair[8*(int'(stage2.history) + index) +: 8];
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      lane[index] = 8'd0;
    end
    for (int index = 0; index < COPY_LANES; index++) begin
      case (stage2.kind)
        KIND_LITERAL: lane[index] = stage2.value[7:0];
        KIND_NEAR:    lane[index] = near_byte[index];
        KIND_FAR:     lane[index] = (3'(index) < stage2.history_lanes) ? history_byte[index] : window_byte[index];
        default:      lane[index] = 8'd0;
      endcase
    end
  end

  assign near_load  = stage2_valid && (stage2.kind == KIND_START) && !stage2.value[15];
  assign near_shift = stage2_valid && (stage2.count != '0);

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      if (near_load) begin
        near_next[entry] = stage_bytes[8*(31 - entry) +: 8];
      end else if (entry < int'(stage2.count)) begin
        near_next[entry] = lane[int'(stage2.count) - 1 - entry];
      end else begin
        near_next[entry] = near[(entry - int'(stage2.count)) & 31];
      end
    end
  end

  dcmp_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (near_load || near_shift),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      near[entry] <= near_next[entry];
    end
  end

  // Word under the copy, kept for the next access of the same copy
  always_ff @(posedge clk) begin
    if (stage2_valid && stage2.has_window) begin
      held <= high_word;
    end
  end

  assign stream_pop    = stage2_valid ? stage2.pops : 2'd0;
  assign stage_release = stage2_valid && (stage2.kind == KIND_START);

  // ---------------------------------------------------------------------------
  // Lane output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_kind  <= stage2.kind;
    out_count <= stage2.count;
    out_bytes <= (stage2.kind == KIND_CONTROL) ? stage2.value : {lane[3], lane[2], lane[1], lane[0]};
    out_last  <= stage2.last;
    out_error <= stage2.error;
    out_start <= stage2.value[14:0];
  end

  // Reservations never run over
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (rob_free <= 4'(ROB_SLOTS));
      assert (history_free <= 4'(HISTORY_SLOTS));
      assert (!(start && issue));
    end
  end

endmodule
