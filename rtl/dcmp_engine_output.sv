// ============================================================================
// dcmp_engine_output.sv : output packer, reorder words, history writes
// ============================================================================

module dcmp_engine_output (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         out_valid,
  input  logic [2:0]   out_kind,
  input  logic [2:0]   out_count,
  input  logic [31:0]  out_bytes,
  input  logic         out_last,
  input  logic [2:0]   out_error,
  input  logic [14:0]  out_start,

  output logic         window_write,
  output logic [8:0]   window_address,
  output logic [31:0]  window_data,
  output logic         window_restart,

  output logic         rob_valid,
  output logic [31:0]  rob_data,
  output logic         rob_last,
  output logic [2:0]   rob_bytes,
  output logic [2:0]   rob_error,
  input  logic         rob_credit,
  output logic         rob_release,

  output logic         hwr_valid,
  output logic         hwr_commit,
  output logic [3:0]   hwr_flow,
  output logic [7:0]   hwr_row,
  output logic [63:0]  hwr_data,
  output logic [7:0]   hwr_mask,
  output logic [14:0]  hwr_bytes,
  output logic [2:0]   hwr_error,
  input  logic         hwr_credit,
  output logic         history_release
);

  import dcmp_pkg::ROB_CREDITS;
  import dcmp_pkg::WRITE_CREDITS;
  import dcmp_pkg::OP_FLOW_RESET;
  import dcmp_pkg::ERR_NONE;
  import dcmp_pkg::ERR_FLOW_RESET;

  localparam logic [2:0] KIND_CONTROL = 3'd4;
  localparam logic [2:0] KIND_START   = 3'd5;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic        is_start;
  logic        is_control;
  logic        is_data;
  logic [14:0] position;
  logic [10:0] slot;
  logic [23:0] word_part;
  logic [63:0] row_part;
  logic [7:0]  row_mask;
  logic [3:0]  flow;
  logic        commit_pending;
  logic [14:0] commit_bytes;
  logic [2:0]  commit_error;

  assign is_start   = out_valid && (out_kind == KIND_START);
  assign is_control = out_valid && (out_kind == KIND_CONTROL);
  assign is_data    = out_valid && !is_start && !is_control;

  // Lanes past the count carry no byte
  logic [31:0] fresh;
  logic [3:0]  fresh_mask;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      fresh_mask[index]      = (3'(index) < out_count);
      fresh[8*index +: 8]    = fresh_mask[index] ? out_bytes[8*index +: 8] : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder words, aligned to the packet start
  // ---------------------------------------------------------------------------

  logic [55:0] word_joined;
  logic [2:0]  word_total;
  logic        word_complete;
  logic [2:0]  word_rest;
  logic        rob_push;
  logic [38:0] rob_push_data;
  logic        rob_push_second;
  logic [38:0] rob_push_second_data;
  logic        rob_partial;
  logic [31:0] rob_partial_data;

  assign word_joined   = {32'd0, word_part} | ({24'd0, fresh} << {position[1:0], 3'b000});
  assign word_total    = {1'b0, position[1:0]} + out_count;
  assign word_complete = (word_total >= 3'd4);
  assign word_rest     = word_complete ? word_total - 3'd4 : word_total;

  assign rob_partial      = is_data && out_last && (!word_complete || word_rest != '0);
  assign rob_partial_data = word_complete ? {8'd0, word_joined[55:32]} : word_joined[31:0];

  always_comb begin
    rob_push             = 1'b0;
    rob_push_data        = {rob_partial_data, word_rest, 1'b1, out_error};
    rob_push_second      = 1'b0;
    rob_push_second_data = {rob_partial_data, word_rest, 1'b1, out_error};
    if (is_control) begin
      rob_push      = 1'b1;
      rob_push_data = {out_bytes, 3'd4, 1'b1, out_error};
    end else if (is_data && word_complete) begin
      rob_push        = 1'b1;
      rob_push_data   = {word_joined[31:0], 3'd4, out_last && !rob_partial,
                         (out_last && !rob_partial) ? out_error : 3'd0};
      rob_push_second = rob_partial;
    end else if (rob_partial) begin
      rob_push = 1'b1;
    end
  end

  // The window keeps every completed word of the packet
  assign window_write   = is_data && word_complete;
  assign window_address = position[10:2];
  assign window_data    = word_joined[31:0];
  assign window_restart = is_start;

  // ---------------------------------------------------------------------------
  // History rows, aligned to the ring slots
  // ---------------------------------------------------------------------------

  logic [127:0] row_joined;
  logic [15:0]  row_mask_joined;
  logic [3:0]   row_total;
  logic         row_complete;
  logic [7:0]   tail_mask;
  logic [63:0]  tail_data;
  logic [7:0]   tail_row;
  logic         history_push;
  logic [84:0]  history_push_data;
  logic         history_push_second;
  logic [84:0]  history_push_second_data;
  logic [84:0]  full_row;
  logic [84:0]  tail_row_entry;
  logic [84:0]  commit_entry;
  logic         tail_push;

  assign row_joined      = {64'd0, row_part} | ({96'd0, fresh} << {slot[2:0], 3'b000});
  assign row_mask_joined = {8'd0, row_mask} | ({12'd0, fresh_mask} << slot[2:0]);
  assign row_total       = {1'b0, slot[2:0]} + {1'b0, out_count};
  assign row_complete    = (row_total >= 4'd8);
  assign tail_mask       = row_complete ? row_mask_joined[15:8] : row_mask_joined[7:0];
  assign tail_data       = row_complete ? row_joined[127:64] : row_joined[63:0];
  assign tail_row        = row_complete ? slot[10:3] + 8'd1 : slot[10:3];
  assign tail_push       = is_data && out_last && (tail_mask != '0);

  assign full_row       = {1'b0, flow, slot[10:3], row_mask_joined[7:0], row_joined[63:0]};
  assign tail_row_entry = {1'b0, flow, tail_row, tail_mask, tail_data};
  assign commit_entry   = {1'b1, flow, 8'd0, 8'd0, 46'd0, commit_error, commit_bytes};

  always_comb begin
    history_push             = 1'b0;
    history_push_data        = tail_row_entry;
    history_push_second      = 1'b0;
    history_push_second_data = tail_row_entry;
    if (commit_pending) begin
      history_push      = 1'b1;
      history_push_data = commit_entry;
    end else if (is_data && row_complete) begin
      history_push        = 1'b1;
      history_push_data   = full_row;
      history_push_second = tail_push;
    end else if (tail_push) begin
      history_push = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Packer registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position       <= '0;
      slot           <= '0;
      word_part      <= '0;
      row_part       <= '0;
      row_mask       <= '0;
      flow           <= '0;
      commit_pending <= 1'b0;
      commit_bytes   <= '0;
      commit_error   <= '0;
    end else begin
      commit_pending <= 1'b0;
      if (is_start) begin
        position  <= '0;
        slot      <= out_start[10:0];
        word_part <= '0;
        row_part  <= '0;
        row_mask  <= '0;
        flow      <= out_start[14:11];
      end
      if (is_data) begin
        position  <= position + {12'd0, out_count};
        slot      <= slot + {8'd0, out_count};
        word_part <= word_complete ? word_joined[55:32] : word_joined[23:0];
        row_part  <= row_complete ? row_joined[127:64] : row_joined[63:0];
        row_mask  <= row_complete ? row_mask_joined[15:8] : row_mask_joined[7:0];
      end
      if (is_data && out_last) begin
        commit_pending <= 1'b1;
        commit_bytes   <= position + {12'd0, out_count};
        commit_error   <= out_error;
      end
      if (is_control) begin
        commit_pending <= 1'b1;
        commit_bytes   <= '0;
        commit_error   <= (out_bytes[7:0] == OP_FLOW_RESET && out_error == ERR_NONE) ? ERR_FLOW_RESET : ERR_NONE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder port, 8 credits
  // ---------------------------------------------------------------------------

  logic [38:0] rob_head;
  logic [3:0]  rob_count;
  logic [3:0]  rob_credits;
  logic        rob_credit_in;
  logic        rob_send;

  dcmp_engine_queue #(
    .WIDTH (39),
    .DEPTH (8)
  ) u_rob_queue (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (rob_push),
    .push_data        (rob_push_data),
    .push_second      (rob_push_second),
    .push_second_data (rob_push_second_data),
    .pop              (rob_send),
    .head             (rob_head),
    .count            (rob_count)
  );

  assign rob_send    = (rob_count != '0) && (rob_credits != '0);
  assign rob_release = rob_send;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rob_credit_in <= 1'b0;
      rob_credits   <= 4'(ROB_CREDITS);
      rob_valid     <= 1'b0;
      rob_data      <= '0;
      rob_bytes     <= '0;
      rob_last      <= 1'b0;
      rob_error     <= '0;
    end else begin
      rob_credit_in <= rob_credit;
      rob_credits   <= rob_credits + {3'd0, rob_credit_in} - {3'd0, rob_send};
      rob_valid     <= rob_send;
      if (rob_send) begin
        rob_data  <= rob_head[38:7];
        rob_bytes <= rob_head[6:4];
        rob_last  <= rob_head[3];
        rob_error <= rob_head[2:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // History write port, 8 credits
  // ---------------------------------------------------------------------------

  logic [84:0] history_head;
  logic [2:0]  history_count;
  logic [3:0]  history_credits;
  logic        history_credit_in;
  logic        history_send;

  dcmp_engine_queue #(
    .WIDTH (85),
    .DEPTH (4)
  ) u_history_queue (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (history_push),
    .push_data        (history_push_data),
    .push_second      (history_push_second),
    .push_second_data (history_push_second_data),
    .pop              (history_send),
    .head             (history_head),
    .count            (history_count)
  );

  assign history_send    = (history_count != '0) && (history_credits != '0);
  assign history_release = history_send;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_credit_in <= 1'b0;
      history_credits   <= 4'(WRITE_CREDITS);
      hwr_valid         <= 1'b0;
      hwr_commit        <= 1'b0;
      hwr_flow          <= '0;
      hwr_row           <= '0;
      hwr_mask          <= '0;
      hwr_data          <= '0;
    end else begin
      history_credit_in <= hwr_credit;
      history_credits   <= history_credits + {3'd0, history_credit_in} - {3'd0, history_send};
      hwr_valid         <= history_send;
      if (history_send) begin
        hwr_commit <= history_head[84];
        hwr_flow   <= history_head[83:80];
        hwr_row    <= history_head[79:72];
        hwr_mask   <= history_head[71:64];
        hwr_data   <= history_head[63:0];
      end
    end
  end

  // A commit carries its byte count and error in the data field
  assign hwr_bytes = hwr_data[14:0];
  assign hwr_error = hwr_data[17:15];

  // A commit never meets packet bytes
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(commit_pending && (is_data || is_control)));
    end
  end

endmodule
