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

  // Head registers, per engine
  logic [ENGINES-1:0]                     fetch_valid;
  logic [ENGINES-1:0][FETCH_WIDTH-1:0]    fetch_head;
  logic [ENGINES-1:0]                     fetch_release;
  logic [ENGINES-1:0]                     write_valid;
  logic [ENGINES-1:0][WRITE_WIDTH-1:0]    write_head;
  logic [ENGINES-1:0]                     write_release;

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
    // granted it, one cycle after the grant. The banks see only the head
    // registers and the release only reaches back to the queue, so neither
    // path crosses the die twice.
    always_comb begin
      fetch_release[e] = 1'b0;
      write_release[e] = 1'b0;
      for (int b = 0; b < HISTORY_BANKS; b++) begin
        fetch_release[e] = fetch_release[e] || fetch_grant[b][e];
        write_release[e] = write_release[e] || write_grant[b][e];
      end
    end

    // Fetch queue and head register; the 7 entries and the head hold the
    // engine's 8 fetch credits
    logic                   fetch_queued;
    logic [FETCH_WIDTH-1:0] fetch_queue_head;
    logic [3:0]             fetch_count;
    logic [FETCH_WIDTH-1:0] fetch_in;
    logic                   fetch_free;
    logic                   fetch_bypass;
    logic                   fetch_load;
    logic                   fetch_head_valid;
    logic [FETCH_WIDTH-1:0] fetch_register;
    logic                   fetch_clk;

    assign fetch_in     = {hreq_flow[e], hreq_row[e]};
    assign fetch_free   = !fetch_head_valid || fetch_release[e];
    assign fetch_bypass = hreq_valid[e] && !fetch_queued && fetch_free;
    assign fetch_load   = fetch_bypass || (fetch_queued && fetch_free);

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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_head_valid <= 1'b0;
      end else begin
        fetch_head_valid <= fetch_load || (fetch_head_valid && !fetch_release[e]);
      end
    end

    dcmp_clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch_load),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      fetch_register <= fetch_queued ? fetch_queue_head : fetch_in;
    end

    assign fetch_valid[e] = fetch_head_valid;
    assign fetch_head[e]  = fetch_register;

    // Write queue and head register; a commit carries its bytes and error in
    // the data field. A write always passes through the queue, because the
    // bypass would cost an 85-bit multiplexer per engine for one cycle of
    // write latency, which the workload does not see.
    logic                   write_queued;
    logic [WRITE_WIDTH-1:0] write_queue_head;
    logic [3:0]             write_count;
    logic                   write_load;
    logic                   write_head_valid;
    logic [WRITE_WIDTH-1:0] write_register;
    logic                   write_clk;

    assign write_load = write_queued && (!write_head_valid || write_release[e]);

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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_head_valid <= 1'b0;
      end else begin
        write_head_valid <= write_load || (write_head_valid && !write_release[e]);
      end
    end

    dcmp_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_register <= write_queue_head;
    end

    assign write_head[e] = write_register;

    // A commit waits until the flow table has room for it
    logic commit_slot;

    assign write_valid[e] = write_head_valid && !(write_head[e][84] && !commit_slot);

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
        hwr_credit[e]   <= write_release[e];
        commit_valid[e] <= write_release[e] && write_head[e][84];
        commit_flow[e]  <= write_head[e][83:80];
        commit_bytes[e] <= write_head[e][14:0];
        commit_error[e] <= write_head[e][17:15];
        if (write_release[e] && write_head[e][84]) begin
          commit_slot <= 1'b0;
        end else if (commit_ready[e]) begin
          commit_slot <= 1'b1;
        end
      end
    end

    // The engine keeps to its credits, and a head is granted by one bank
    assert property (@(posedge clk) disable iff (!rst_n) !checking || ((fetch_count + 4'(fetch_head_valid)) <= 4'(FETCH_CREDITS)))
      else $error("%m: fetch queue overrun");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || ((write_count + 4'(write_head_valid)) <= 4'(WRITE_CREDITS)))
      else $error("%m: write queue overrun");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || !fetch_release[e] || fetch_head_valid)
      else $error("%m: fetch release with no head");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || !write_release[e] || write_head_valid)
      else $error("%m: write release with no head");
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
      assign bank_fetch[e]         = fetch_valid[e] && (fetch_head[e][10:8] == 3'(b));
      assign bank_fetch_address[e] = {fetch_head[e][11], fetch_head[e][7:0]};
      assign bank_write[e]         = write_valid[e] && (write_head[e][82:80] == 3'(b));
      assign bank_commit[e]        = write_head[e][84];
      assign bank_write_address[e] = {write_head[e][83], write_head[e][79:72]};
      assign bank_write_mask[e]    = write_head[e][71:64];
      assign bank_write_data[e]    = write_head[e][63:0];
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

  localparam int STRIP_BANKS = HISTORY_BANKS / 2;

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
