// ============================================================================
// dcmp_dispatch.sv : ingress split, engine select and flow table
// ============================================================================

module dcmp_dispatch
  import dcmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Ingress
  input  logic [63:0]                 ingress_tdata,
  input  logic [7:0]                  ingress_tkeep,
  input  logic                        ingress_tlast,
  input  logic [4:0]                  ingress_tuser,
  input  logic                        ingress_tvalid,
  output logic                        ingress_tready,

  // Engine input side
  input  logic [ENGINES-1:0]          engine_online,
  input  logic [ENGINES-1:0]          disp_credit,
  output logic [ENGINES-1:0]          disp_valid,
  output logic [31:0]                 disp_data,
  output logic                        disp_last,
  output logic [2:0]                  disp_bytes,
  output logic [ENGINES-1:0]          disp_go_valid,
  output logic [3:0]                  disp_go_flow,
  output logic                        disp_go_control,
  output logic [10:0]                 disp_go_head,
  output logic [11:0]                 disp_go_length,

  // Commit return from the history banks
  input  logic [ENGINES-1:0]          commit_valid,
  input  logic [ENGINES-1:0][3:0]     commit_flow,
  input  logic [ENGINES-1:0][14:0]    commit_bytes,
  input  logic [ENGINES-1:0][2:0]     commit_error,
  output logic [ENGINES-1:0]          commit_ready,

  // Arrival order toward the drain's order queue
  output logic                        order_push,
  output logic [1:0]                  order_engine,
  output logic [3:0]                  order_flow,
  output logic                        order_control,
  input  logic                        order_pop
);

  // Assertions wait one cycle after reset
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress beat buffer
  // --------------------------------------------------------------------------

  logic        beat_push;
  logic        beat_pop;
  logic        beat_valid;
  logic [77:0] beat;
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [4:0]  beat_user;

  assign beat_push = ingress_tvalid && ingress_tready;

  dcmp_fifo #(
    .WIDTH (78),
    .DEPTH (2)
  ) u_beats (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (beat_push),
    .push_data  ({ingress_tuser, ingress_tlast, ingress_tkeep, ingress_tdata}),
    .pop        (beat_pop),
    .head_valid (beat_valid),
    .head_data  (beat),
    .count      (beat_count)
  );

  assign beat_data = beat[63:0];
  assign beat_keep = beat[71:64];
  assign beat_last = beat[72];
  assign beat_user = beat[77:73];

  // Engines online, captured from their ports
  logic [ENGINES-1:0] online;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      online <= '0;
    end else begin
      online <= engine_online;
    end
  end

  // The buffer holds two beats, so tready stays high only while one more fits
  assign beat_count_next = beat_count + {1'b0, beat_push} - {1'b0, beat_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_tready <= 1'b0;
    end else begin
      ingress_tready <= (&online) && (beat_count_next < 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Beat to word split
  // --------------------------------------------------------------------------

  logic        half;
  logic        open;
  logic [1:0]  current_engine;
  logic [3:0]  beat_bytes;
  logic        word_last;
  logic [2:0]  word_bytes;
  logic [31:0] word_data;
  logic        word_pop;

  always_comb begin
    beat_bytes = '0;
    for (int i = 0; i < 8; i++) begin
      beat_bytes = beat_bytes + {3'd0, beat_keep[i]};
    end
  end

  always_comb begin
    word_last  = beat_last && (half || (beat_bytes <= 4'd4));
    word_pop   = half || word_last;
    word_data  = half ? beat_data[63:32] : beat_data[31:0];
    word_bytes = 3'd4;
    if (beat_last && half) begin
      word_bytes = 3'(beat_bytes - 4'd4);
    end else if (beat_last && (beat_bytes <= 4'd4)) begin
      word_bytes = beat_bytes[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Engine select and word send
  // --------------------------------------------------------------------------

  logic [8:0]              credit [ENGINES];
  logic [ENGINES-1:0]      credit_return;
  logic [1:0]              packets [ENGINES];
  logic [1:0]              packets_next [ENGINES];
  logic [1:0]              select_engine;
  logic                    select_valid;
  logic [1:0]              rotate;
  logic [1:0]              rotate_next;
  logic [4:0]              order_credit;
  logic [ENGINES-1:0]      commit_done;
  logic [1:0]              word_engine;
  logic                    send;
  logic                    start;
  logic [1:0]              start_engine;
  logic                    start_ready;
  logic [FLOWS-1:0]        flow_busy;
  logic [1:0]              flow_engine [FLOWS];

  // A packet whose flow is between dispatch and commit stays on the engine
  // that holds the flow's latest packet, and waits while that engine is full.
  always_comb begin
    if (flow_busy[beat_user[3:0]]) begin
      start_engine = flow_engine[beat_user[3:0]];
      start_ready  = (packets[flow_engine[beat_user[3:0]]] != 2'd2);
    end else begin
      start_engine = select_engine;
      start_ready  = select_valid;
    end
  end

  assign word_engine = open ? current_engine : start_engine;
  assign send        = beat_valid
                    && (open || (start_ready && (order_credit != 5'd0)))
                    && (credit[word_engine] != 9'd0);
  assign start       = send && !open;
  assign beat_pop    = send && word_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half           <= 1'b0;
      open           <= 1'b0;
      current_engine <= '0;
    end else if (send) begin
      half <= !word_pop;
      open <= !word_last;
      if (start) begin
        current_engine <= start_engine;
      end
    end
  end

  // Word registers toward the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= '0;
      disp_data  <= '0;
      disp_last  <= 1'b0;
      disp_bytes <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        disp_valid[e] <= send && (word_engine == 2'(e));
      end
      disp_data  <= word_data;
      disp_last  <= word_last;
      disp_bytes <= word_bytes;
    end
  end

  // Input FIFO credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= 9'(DISP_CREDITS);
      end
    end else begin
      credit_return <= disp_credit;
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= credit[e]
                   - {8'd0, send && (word_engine == 2'(e))}
                   + {8'd0, credit_return[e]};
      end
    end
  end

  // Packets held per engine, counted from dispatch to commit return
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      packets_next[e] = packets[e]
                      + {1'b0, start && (start_engine == 2'(e))}
                      - {1'b0, commit_done[e]};
    end
    rotate_next = start ? start_engine + 2'd1 : rotate;
  end

  // Waiting slot with the fewest input words, from the registered credits:
  // more credit means fewer words, and a tie goes to the lower engine
  logic [ENGINES-1:0] waiting;
  logic [ENGINES-1:0] fewer [ENGINES];
  logic [ENGINES-1:0] fewest;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int j = 0; j < ENGINES; j++) begin
        fewer[e][j] = (credit[e] > credit[j]) || ((credit[e] == credit[j]) && (e < j));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      waiting[e] = (packets_next[e] == 2'd1);
    end
    for (int e = 0; e < ENGINES; e++) begin
      fewest[e] = waiting[e];
      for (int j = 0; j < ENGINES; j++) begin
        if (j != e) begin
          fewest[e] = fewest[e] && (!waiting[j] || fewer[e][j]);
        end
      end
    end
  end

  // Next engine chosen one cycle ahead: an idle engine first, searched from
  // the engine after the last one chosen, else the fewest-word waiting slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        packets[e] <= '0;
      end
      rotate        <= '0;
      select_engine <= '0;
      select_valid  <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        packets[e] <= packets_next[e];
      end
      rotate       <= rotate_next;
      select_valid <= 1'b0;
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (fewest[e]) begin
          select_engine <= 2'(e);
          select_valid  <= 1'b1;
        end
      end
      for (int k = ENGINES - 1; k >= 0; k--) begin
        if (packets_next[2'(rotate_next + 2'(k))] == 2'd0) begin
          select_engine <= 2'(rotate_next + 2'(k));
          select_valid  <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flow table
  // --------------------------------------------------------------------------

  logic [10:0] flow_head [FLOWS];
  logic [11:0] flow_length [FLOWS];
  logic [2:0]  flow_ticket [FLOWS];
  logic [2:0]  flow_commit [FLOWS];
  logic [3:0]  start_flow;
  logic        start_control;

  assign start_flow    = beat_user[3:0];
  assign start_control = beat_user[4];

  // Commits arrive as pulses into one pending register per engine. One is
  // picked a cycle, lowest engine first, and applied in the next cycle. The
  // history crossbar sends an engine's next commit only after commit_ready
  // has returned the slot.
  logic [ENGINES-1:0] pending;
  logic [3:0]         pending_flow [ENGINES];
  logic [14:0]        pending_bytes [ENGINES];
  logic [2:0]         pending_error [ENGINES];
  logic               pick;
  logic [1:0]         pick_engine;
  logic               commit_take;
  logic [1:0]         commit_engine;
  logic [3:0]         taken_flow;
  logic [14:0]        taken_bytes;
  logic [2:0]         taken_error;
  logic [15:0]        length_sum;
  logic [10:0]        head_next;
  logic [11:0]        length_next;

  always_comb begin
    pick        = 1'b0;
    pick_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (pending[e]) begin
        pick        = 1'b1;
        pick_engine = 2'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      commit_ready  <= '0;
      commit_take   <= 1'b0;
      commit_engine <= '0;
      taken_flow    <= '0;
      taken_bytes   <= '0;
      taken_error   <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        pending_flow[e]  <= '0;
        pending_bytes[e] <= '0;
        pending_error[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        commit_ready[e] <= pick && (pick_engine == 2'(e));
        if (commit_valid[e]) begin
          pending[e]       <= 1'b1;
          pending_flow[e]  <= commit_flow[e];
          pending_bytes[e] <= commit_bytes[e];
          pending_error[e] <= commit_error[e];
        end else if (pick && (pick_engine == 2'(e))) begin
          pending[e] <= 1'b0;
        end
      end
      commit_take   <= pick;
      commit_engine <= pick_engine;
      taken_flow    <= pending_flow[pick_engine];
      taken_bytes   <= pending_bytes[pick_engine];
      taken_error   <= pending_error[pick_engine];
    end
  end

  // The flow's entry is read in the cycle after the commit is taken, from the
  // registered flow number: the pick, its flow select and the sixteen-entry
  // read in one cycle missed by 1.37 ns at placement (run top-place-7)
  logic        read_take;
  logic [3:0]  read_flow;
  logic [14:0] read_bytes;
  logic [2:0]  read_error;
  logic [11:0] read_length;
  logic [10:0] read_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_take    <= 1'b0;
      read_flow    <= '0;
      read_bytes   <= '0;
      read_error   <= '0;
      read_length  <= '0;
      read_head    <= '0;
    end else begin
      read_take    <= commit_take;
      read_flow    <= taken_flow;
      read_bytes   <= taken_bytes;
      read_error   <= taken_error;
      read_length  <= flow_length[taken_flow];
      read_head    <= flow_head[taken_flow];
    end
  end

  always_comb begin
    commit_done                = '0;
    commit_done[commit_engine] = commit_take;
  end

  assign length_sum  = 16'(read_length) + 16'(read_bytes);
  assign head_next   = read_head + read_bytes[10:0];

  always_comb begin
    if (read_error != ERR_NONE) begin
      length_next = '0;
    end else if (length_sum > 16'd2048) begin
      length_next = 12'd2048;
    end else begin
      length_next = length_sum[11:0];
    end
  end

  // The entry is read one cycle after the commit is taken and written back
  // one cycle after the read, so the pick, the read, the sum and the write to
  // the sixteen entries each get a cycle of their own. A flow's next commit
  // is a whole packet away, and flow_commit moves with the write, so no start
  // reads a stale entry.
  logic        update_take;
  logic [3:0]  update_flow;
  logic [10:0] update_head;
  logic [11:0] update_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_take   <= 1'b0;
      update_flow   <= '0;
      update_head   <= '0;
      update_length <= '0;
    end else begin
      update_take   <= read_take;
      update_flow   <= read_flow;
      update_head   <= head_next;
      update_length <= length_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < FLOWS; f++) begin
        flow_head[f]   <= '0;
        flow_length[f] <= '0;
        flow_ticket[f] <= '0;
        flow_commit[f] <= '0;
        flow_engine[f] <= '0;
        flow_busy[f]   <= 1'b0;
      end
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (start && (start_flow == 4'(f))) begin
          flow_ticket[f] <= flow_ticket[f] + 3'd1;
          flow_engine[f] <= start_engine;
        end
        flow_busy[f] <= (flow_ticket[f] + 3'(start && (start_flow == 4'(f))))
                     != (flow_commit[f] + 3'(update_take && (update_flow == 4'(f))));
        if (update_take && (update_flow == 4'(f))) begin
          flow_head[f]   <= update_head;
          flow_length[f] <= update_length;
          flow_commit[f] <= flow_commit[f] + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packets per engine and their go
  // --------------------------------------------------------------------------

  logic [3:0]         held_flow [ENGINES][2];
  logic               held_control [ENGINES][2];
  logic [2:0]         held_ticket [ENGINES][2];
  logic [ENGINES-1:0] held_write;
  logic [ENGINES-1:0] held_read;
  logic [ENGINES-1:0] go_index;
  logic [1:0]         go_pending [ENGINES];
  logic [3:0]         go_flow [ENGINES];
  logic [ENGINES-1:0] go_ready;
  logic [ENGINES-1:0] go;
  logic               go_any;
  logic [1:0]         go_engine;
  logic [3:0]         chosen_flow;

  // A packet may start once every earlier packet of its flow has committed
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      go_flow[e]  = held_flow[e][go_index[e]];
      go_ready[e] = (go_pending[e] != 2'd0)
                 && (flow_commit[go_flow[e]] == held_ticket[e][go_index[e]]);
    end
  end

  // One go a cycle on the common go bus, lowest engine first
  always_comb begin
    go_any    = 1'b0;
    go_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (go_ready[e]) begin
        go_any    = 1'b1;
        go_engine = 2'(e);
      end
    end
  end

  always_comb begin
    go            = '0;
    go[go_engine] = go_any;
  end

  assign chosen_flow = go_flow[go_engine];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= '0;
      held_read  <= '0;
      go_index   <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        held_flow[e][0]    <= '0;
        held_flow[e][1]    <= '0;
        held_control[e][0] <= 1'b0;
        held_control[e][1] <= 1'b0;
        held_ticket[e][0]  <= '0;
        held_ticket[e][1]  <= '0;
        go_pending[e]      <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (start && (start_engine == 2'(e))) begin
          held_flow[e][held_write[e]]    <= start_flow;
          held_control[e][held_write[e]] <= start_control;
          held_ticket[e][held_write[e]]  <= flow_ticket[start_flow];
          held_write[e]                  <= !held_write[e];
        end
        if (commit_done[e]) begin
          held_read[e] <= !held_read[e];
        end
        if (go[e]) begin
          go_index[e] <= !go_index[e];
        end
        go_pending[e] <= go_pending[e]
                       + {1'b0, start && (start_engine == 2'(e))}
                       - {1'b0, go[e]};
      end
    end
  end

  // Go registers toward the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_go_valid   <= '0;
      disp_go_flow    <= '0;
      disp_go_control <= 1'b0;
      disp_go_head    <= '0;
      disp_go_length  <= '0;
    end else begin
      disp_go_valid   <= go;
      disp_go_flow    <= chosen_flow;
      disp_go_control <= held_control[go_engine][go_index[go_engine]];
      disp_go_head    <= flow_head[chosen_flow];
      disp_go_length  <= flow_length[chosen_flow];
    end
  end

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------

  // The order queue sits beside the drain in the east column. The push goes
  // through a register and the pop comes back as a registered credit, so
  // neither crosses the die more than once in a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_push    <= 1'b0;
      order_engine  <= '0;
      order_flow    <= '0;
      order_control <= 1'b0;
      order_credit  <= 5'd16;
    end else begin
      order_push    <= start;
      order_engine  <= start_engine;
      order_flow    <= start_flow;
      order_control <= start_control;
      order_credit  <= order_credit - {4'd0, start} + {4'd0, order_pop};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !checking || (order_credit <= 5'd16))
    else $error("%m: order credit returned twice");

  // Commits of a flow return in ticket order
  logic taken_read;

  assign taken_read = held_read[commit_engine];

  assert property (@(posedge clk) disable iff (!rst_n) !checking || !commit_take || (packets[commit_engine] != 2'd0))
    else $error("%m: commit with no packet held");
  assert property (@(posedge clk) disable iff (!rst_n) !checking || !commit_take
                   || (held_flow[commit_engine][taken_read] == taken_flow))
    else $error("%m: commit of another flow than the engine's oldest packet");
  assert property (@(posedge clk) disable iff (!rst_n) !checking || !commit_take
                   || (held_ticket[commit_engine][taken_read] == flow_commit[taken_flow]))
    else $error("%m: commit out of ticket order");

endmodule
