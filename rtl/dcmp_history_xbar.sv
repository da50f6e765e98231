// ============================================================================
// dcmp_history_xbar.sv : history fetch, write and commit crossbar
// ============================================================================

module dcmp_history_xbar
  import dcmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Engine history ports
  input  logic [ENGINES-1:0]          hreq_valid,
  input  logic [ENGINES-1:0][3:0]     hreq_flow,
  input  logic [ENGINES-1:0][7:0]     hreq_row,
  output logic [ENGINES-1:0]          hrsp_valid,
  output logic [ENGINES-1:0][63:0]    hrsp_data,
  input  logic [ENGINES-1:0]          hwr_valid,
  input  logic [ENGINES-1:0]          hwr_commit,
  input  logic [ENGINES-1:0][3:0]     hwr_flow,
  input  logic [ENGINES-1:0][7:0]     hwr_row,
  input  logic [ENGINES-1:0][63:0]    hwr_data,
  input  logic [ENGINES-1:0][7:0]     hwr_mask,
  input  logic [ENGINES-1:0][14:0]    hwr_bytes,
  input  logic [ENGINES-1:0][2:0]     hwr_error,
  output logic [ENGINES-1:0]          hwr_credit,

  // Commit return to the flow table
  output logic [ENGINES-1:0]          commit_valid,
  output logic [ENGINES-1:0][3:0]     commit_flow,
  output logic [ENGINES-1:0][14:0]    commit_bytes,
  output logic [ENGINES-1:0][2:0]     commit_error,
  input  logic [ENGINES-1:0]          commit_ready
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

  localparam int FETCH_WIDTH = 12;
  localparam int WRITE_WIDTH = 85;
  localparam int STRIP_BANKS = HISTORY_BANKS / 2;

  // Head registers, per engine and strip. Strip 0 is banks 0 to 3 (north),
  // strip 1 banks 4 to 7 (south); a request's strip is bit 2 of its flow.
  logic [ENGINES-1:0][1:0]                     fetch_valid;
  logic [ENGINES-1:0][1:0][FETCH_WIDTH-1:0]    fetch_head;
  logic [ENGINES-1:0][1:0]                     fetch_release;
  logic [ENGINES-1:0][1:0]                     write_valid;
  logic [ENGINES-1:0][1:0][WRITE_WIDTH-1:0]    write_head;
  logic [ENGINES-1:0][1:0]                     write_release;

  // Grant registers and read data, per bank
  logic [ENGINES-1:0]                     fetch_grant [HISTORY_BANKS];
  logic [ENGINES-1:0]                     write_grant [HISTORY_BANKS];
  logic [ENGINES-1:0]                     read_target [HISTORY_BANKS];
  logic [HISTORY_BANKS-1:0][63:0]         read_data;

  // --------------------------------------------------------------------------
  // Engine request side
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine

    // A head register is released by the grant register of the bank that
    // granted it, one cycle after the grant. Each strip has a head register
    // of its own, so that the one for the far strip can sit at the end of
    // that strip's channel; at most one of the two is loaded at a time, which
    // keeps the engine's requests in order.
    always_comb begin
      fetch_release[e] = '0;
      write_release[e] = '0;
      for (int b = 0; b < HISTORY_BANKS; b++) begin
        fetch_release[e][b / STRIP_BANKS] = fetch_release[e][b / STRIP_BANKS] || fetch_grant[b][e];
        write_release[e][b / STRIP_BANKS] = write_release[e][b / STRIP_BANKS] || write_grant[b][e];
      end
    end

    // Fetch queue; the 7 entries and the head hold the engine's 8 fetch
    // credits
    logic                   fetch_queued;
    logic [FETCH_WIDTH-1:0] fetch_queue_head;
    logic [3:0]             fetch_count;
    logic [FETCH_WIDTH-1:0] fetch_in;
    logic [FETCH_WIDTH-1:0] fetch_next;
    logic                   fetch_free;
    logic                   fetch_bypass;
    logic                   fetch_load;

    // The near strip is the one beside the engine's port edge: banks 0 to 3
    // for u_engine0 and 1 (north), 4 to 7 for u_engine2 and 3 (south). No
    // path may run from a far bank's grant to the write queue and back to
    // the far head in one cycle (-3.32 ns at placement, run top-place-8), so
    // the far strip has a second write register behind its head, and the
    // queue counts what the two hold from a registered copy of the far
    // release. The fetch heads keep the same-cycle load from both strips:
    // they met timing there (+0.54 ns).
    localparam int NEAR = (e < ENGINES / 2) ? 0 : 1;
    localparam int FAR  = 1 - NEAR;

    assign fetch_in     = {hreq_flow[e], hreq_row[e]};
    assign fetch_free   = !(|fetch_valid[e]) || (|fetch_release[e]);
    assign fetch_bypass = hreq_valid[e] && !fetch_queued && fetch_free;
    assign fetch_load   = fetch_bypass || (fetch_queued && fetch_free);
    assign fetch_next   = fetch_queued ? fetch_queue_head : fetch_in;

    dcmp_fifo #(
      .WIDTH (FETCH_WIDTH),
      .DEPTH (FETCH_CREDITS - 1)
    ) u_fetch_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (hreq_valid[e] && !fetch_bypass),
      .push_data  (fetch_in),
      .pop        (fetch_queued && fetch_free),
      .head_valid (fetch_queued),
      .head_data  (fetch_queue_head),
      .count      (fetch_count)
    );

    // Write queue; a commit carries its bytes and error in the data field. A
    // write always passes through the queue, because the bypass would cost an
    // 85-bit multiplexer per engine for one cycle of write latency, which the
    // workload does not see.
    logic                   write_queued;
    logic [WRITE_WIDTH-1:0] write_queue_head;
    logic [3:0]             write_count;
    logic [1:0]             write_valid_held;
    logic                   write_next_held;
    logic                   write_load;
    logic [1:0]             far_count;
    logic                   far_freed;
    logic                   far_room;
    logic                   far_empty;
    logic                   near_free;
    logic                   write_to_far;

    // Far-strip entries as of this cycle, the release of this cycle aside
    assign far_room     = (far_count != 2'd2) || far_freed;
    assign far_empty    = (far_count == 2'd0) || ((far_count == 2'd1) && far_freed);
    assign near_free    = !write_valid_held[NEAR] || write_release[e][NEAR];
    assign write_to_far = (write_queue_head[82] == 1'(FAR));

    // Requests leave in order: a write for one strip waits until the other
    // strip holds none
    assign write_load = write_queued && near_free && (write_to_far ? far_room : far_empty);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        far_count <= '0;
        far_freed <= 1'b0;
      end else begin
        far_freed <= write_release[e][FAR];
        far_count <= far_count + {1'b0, write_load && write_to_far} - {1'b0, far_freed};
      end
    end

    dcmp_fifo #(
      .WIDTH (WRITE_WIDTH),
      .DEPTH (WRITE_CREDITS - 1)
    ) u_write_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (hwr_valid[e]),
      .push_data  ({hwr_commit[e], hwr_flow[e], hwr_row[e], hwr_mask[e],
                    hwr_commit[e] ? {46'd0, hwr_error[e], hwr_bytes[e]} : hwr_data[e]}),
      .pop        (write_load),
      .head_valid (write_queued),
      .head_data  (write_queue_head),
      .count      (write_count)
    );

    // A commit waits until the flow table has room for it
    logic commit_slot;

    for (genvar s = 0; s < 2; s++) begin : g_head
      logic                   fetch_take;
      logic                   fetch_head_valid;
      logic [FETCH_WIDTH-1:0] fetch_register;
      logic                   fetch_clk;
      logic                   write_take;
      logic                   write_head_valid;
      logic [WRITE_WIDTH-1:0] write_register;
      logic                   write_clk;

      assign fetch_take = fetch_load && (fetch_next[10] == 1'(s));
      assign write_take = write_load && (write_queue_head[82] == 1'(s));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fetch_head_valid <= 1'b0;
        end else begin
          fetch_head_valid <= fetch_take || (fetch_head_valid && !fetch_release[e][s]);
        end
      end

      dcmp_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (fetch_take),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
      );

      always_ff @(posedge fetch_clk) begin
        fetch_register <= fetch_next;
      end

      if (s == NEAR) begin : g_near
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            write_head_valid <= 1'b0;
          end else begin
            write_head_valid <= write_take || (write_head_valid && !write_release[e][s]);
          end
        end

        dcmp_clock_gate u_write_gate (
          .clk         (clk),
          .enable      (write_take),
          .test_enable (scan_en),
          .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
          write_register <= write_queue_head;
        end
      end else begin : g_far
        // The head reloads from the second register in the cycle of its
        // release, so far-strip writes keep one grant every two cycles
        logic                   next_valid;
        logic [WRITE_WIDTH-1:0] next_register;
        logic                   next_clk;
        logic                   head_free;
        logic                   head_load;
        logic                   next_load;

        assign head_free = !write_head_valid || write_release[e][s];
        assign head_load = head_free && (next_valid || write_take);
        assign next_load = write_take && (!head_free || next_valid);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            write_head_valid <= 1'b0;
            next_valid       <= 1'b0;
          end else begin
            write_head_valid <= head_load || (write_head_valid && !write_release[e][s]);
            next_valid       <= next_load || (next_valid && !head_free);
          end
        end

        dcmp_clock_gate u_write_gate (
          .clk         (clk),
          .enable      (head_load),
          .test_enable (scan_en),
          .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
          write_register <= next_valid ? next_register : write_queue_head;
        end

        dcmp_clock_gate u_next_gate (
          .clk         (clk),
          .enable      (next_load),
          .test_enable (scan_en),
          .gated_clk   (next_clk)
        );

        always_ff @(posedge next_clk) begin
          next_register <= write_queue_head;
        end

        assign write_next_held = next_valid;

        assert property (@(posedge clk) disable iff (!rst_n) !checking || !(next_valid && !head_free && write_take))
          else $error("%m: far write registers overrun");
      end

      assign fetch_valid[e][s]   = fetch_head_valid;
      assign fetch_head[e][s]    = fetch_register;
      assign write_valid_held[s] = write_head_valid;
      assign write_head[e][s]    = write_register;
      assign write_valid[e][s]   = write_head_valid && !(write_register[84] && !commit_slot);
    end

    // The head that the release frees, for the credit and commit return
    logic [WRITE_WIDTH-1:0] write_freed;

    assign write_freed = write_release[e][1] ? write_head[e][1] : write_head[e][0];

    // Credit and commit return, from the head that the release frees, so a
    // commit goes back only after every earlier write of the engine has had
    // its SRAM cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hwr_credit[e]   <= 1'b0;
        commit_slot     <= 1'b1;
        commit_valid[e] <= 1'b0;
        commit_flow[e]  <= '0;
        commit_bytes[e] <= '0;
        commit_error[e] <= '0;
      end else begin
        hwr_credit[e]   <= |write_release[e];
        commit_valid[e] <= (|write_release[e]) && write_freed[84];
        commit_flow[e]  <= write_freed[83:80];
        commit_bytes[e] <= write_freed[14:0];
        commit_error[e] <= write_freed[17:15];
        if ((|write_release[e]) && write_freed[84]) begin
          commit_slot <= 1'b0;
        end else if (commit_ready[e]) begin
          commit_slot <= 1'b1;
        end
      end
    end

    // The engine keeps to its credits, a head is granted by one bank, and at
    // most one head of an engine holds a request
    assert property (@(posedge clk) disable iff (!rst_n) !checking || ((fetch_count + 4'(|fetch_valid[e])) <= 4'(FETCH_CREDITS)))
      else $error("%m: fetch queue overrun");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || ((write_count + 4'(|write_valid_held) + 4'(write_next_held)) <= 4'(WRITE_CREDITS)))
      else $error("%m: write queue overrun");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || ((far_count - 2'(far_freed)) == (2'(write_valid_held[FAR]) + 2'(write_next_held))))
      else $error("%m: far write count lost");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || ((fetch_release[e] & ~fetch_valid[e]) == 2'b00))
      else $error("%m: fetch release with no head");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || ((write_release[e] & ~write_valid_held) == 2'b00))
      else $error("%m: write release with no head");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || !(&fetch_valid[e]))
      else $error("%m: both fetch heads loaded");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || !(&write_valid_held))
      else $error("%m: both write heads loaded");
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < HISTORY_BANKS; b++) begin : g_bank
    logic [ENGINES-1:0]       bank_fetch;
    logic [ENGINES-1:0][8:0]  bank_fetch_address;
    logic [ENGINES-1:0]       bank_write;
    logic [ENGINES-1:0]       bank_commit;
    logic [ENGINES-1:0][8:0]  bank_write_address;
    logic [ENGINES-1:0][63:0] bank_write_data;
    logic [ENGINES-1:0][7:0]  bank_write_mask;

    // Flow f lives in bank f[2:0], row {f[3], ring row}
    for (genvar e = 0; e < ENGINES; e++) begin : g_request
      localparam int S = b / STRIP_BANKS;

      assign bank_fetch[e]         = fetch_valid[e][S] && (fetch_head[e][S][9:8] == 2'(b % STRIP_BANKS));
      assign bank_fetch_address[e] = {fetch_head[e][S][11], fetch_head[e][S][7:0]};
      assign bank_write[e]         = write_valid[e][S] && (write_head[e][S][81:80] == 2'(b % STRIP_BANKS));
      assign bank_commit[e]        = write_head[e][S][84];
      assign bank_write_address[e] = {write_head[e][S][83], write_head[e][S][79:72]};
      assign bank_write_mask[e]    = write_head[e][S][71:64];
      assign bank_write_data[e]    = write_head[e][S][63:0];
    end

    dcmp_history_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .fetch_valid   (bank_fetch),
      .fetch_address (bank_fetch_address),
      .write_valid   (bank_write),
      .write_commit  (bank_commit),
      .write_address (bank_write_address),
      .write_data    (bank_write_data),
      .write_mask    (bank_write_mask),
      .fetch_grant   (fetch_grant[b]),
      .write_grant   (write_grant[b]),
      .read_target   (read_target[b]),
      .read_data     (read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Return registers, one per strip, and the select between them
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic [1:0]       strip_valid;
    logic [1:0][63:0] strip_data;
    logic [HISTORY_BANKS-1:0] hit;

    // Strip 0 is banks 0 to 3 (north), strip 1 banks 4 to 7 (south). Each
    // register selects only among the banks of its own strip.
    for (genvar s = 0; s < 2; s++) begin : g_strip
      logic [STRIP_BANKS-1:0] strip_hit;
      logic [63:0]            selected;
      logic                   response_valid;
      logic                   response_clk;
      logic [63:0]            response;

      assign strip_hit = hit[STRIP_BANKS*s +: STRIP_BANKS];

      // At most one bank of the strip answers
      always_comb begin
        selected = '0;
        for (int k = 0; k < STRIP_BANKS; k++) begin
          if (strip_hit[k]) begin
            selected = selected | read_data[STRIP_BANKS*s + k];
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          response_valid <= 1'b0;
        end else begin
          response_valid <= |strip_hit;
        end
      end

      dcmp_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (|strip_hit),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
      );

      always_ff @(posedge response_clk) begin
        response <= selected;
      end

      assign strip_valid[s] = response_valid;
      assign strip_data[s]  = response;
    end

    for (genvar b = 0; b < HISTORY_BANKS; b++) begin : g_hit
      assign hit[b] = read_target[b][e];
    end

    // The engine's input register follows this select, so it is the seventh
    // stage of the fetch
    assign hrsp_valid[e] = strip_valid[0] || strip_valid[1];
    assign hrsp_data[e]  = strip_valid[1] ? strip_data[1] : strip_data[0];

    // A response only for an engine with a fetch outstanding
    logic [3:0] outstanding;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + {3'd0, hreq_valid[e]} - {3'd0, hrsp_valid[e]};
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !checking || !(|hit) || (outstanding != 4'd0))
      else $error("%m: bank response with no fetch outstanding");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || $onehot0(hit))
      else $error("%m: two bank responses in one cycle");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || !(strip_valid[0] && strip_valid[1]))
      else $error("%m: both strips answer in one cycle");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || outstanding <= 4'(FETCH_CREDITS))
      else $error("%m: more fetches outstanding than credits");
  end

endmodule
