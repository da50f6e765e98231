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

  // Checks start one cycle after reset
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

  // Requests at the queue heads, per engine
  logic [ENGINES-1:0]                     fetch_valid;
  logic [ENGINES-1:0][3:0]                fetch_flow;
  logic [ENGINES-1:0][7:0]                fetch_row;
  logic [ENGINES-1:0]                     fetch_taken;
  logic [ENGINES-1:0]                     write_valid;
  logic [ENGINES-1:0][WRITE_WIDTH-1:0]    write_head;
  logic [ENGINES-1:0]                     write_taken;

  // Grants, per bank
  logic [ENGINES-1:0]                     fetch_grant [HISTORY_BANKS];
  logic [ENGINES-1:0]                     write_grant [HISTORY_BANKS];
  logic [ENGINES-1:0]                     read_target [HISTORY_BANKS];
  logic [HISTORY_BANKS-1:0][63:0]         read_data;

  // --------------------------------------------------------------------------
  // Engine request side
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine

    // Fetch queue, written straight from the engine port
    logic                   fetch_queued;
    logic [FETCH_WIDTH-1:0] fetch_head;
    logic [3:0]             fetch_count;

    dcmp_fifo #(
      .WIDTH (FETCH_WIDTH),
      .DEPTH (FETCH_CREDITS)
    ) u_fetch_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (hreq_valid[e]),
      .push_data  ({hreq_flow[e], hreq_row[e]}),
      .pop        (fetch_taken[e]),
      .head_valid (fetch_queued),
      .head_data  (fetch_head),
      .count      (fetch_count)
    );

    assign fetch_valid[e] = fetch_queued;
    assign fetch_flow[e]  = fetch_head[11:8];
    assign fetch_row[e]   = fetch_head[7:0];

    always_comb begin
      fetch_taken[e] = 1'b0;
      write_taken[e] = 1'b0;
      for (int b = 0; b < HISTORY_BANKS; b++) begin
        fetch_taken[e] = fetch_taken[e] || fetch_grant[b][e];
        write_taken[e] = write_taken[e] || write_grant[b][e];
      end
    end

    // Write queue; a commit carries its bytes and error in the data field
    logic                   write_queued;
    logic [WRITE_WIDTH-1:0] write_queue_head;
    logic [3:0]             write_count;
    logic                   head_valid;
    logic [WRITE_WIDTH-1:0] head;
    logic                   head_load;
    logic                   head_clk;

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
      .pop        (head_load),
      .head_valid (write_queued),
      .head_data  (write_queue_head),
      .count      (write_count)
    );

    // The arbiter bids from a head register, so the queue's read mux stays
    // off the grant path. The head register is the eighth entry.
    assign head_load = write_queued && (!head_valid || write_taken[e]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
      end else begin
        head_valid <= head_load || (head_valid && !write_taken[e]);
      end
    end

    dcmp_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= write_queue_head;
    end

    // A commit waits until the flow table has room for it
    logic commit_slot;

    assign write_valid[e] = head_valid && !(head[84] && !commit_slot);
    assign write_head[e]  = head;

    // Credit and commit return
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hwr_credit[e]   <= 1'b0;
        commit_slot     <= 1'b1;
        commit_valid[e] <= 1'b0;
        commit_flow[e]  <= '0;
        commit_bytes[e] <= '0;
        commit_error[e] <= '0;
      end else begin
        hwr_credit[e]   <= write_taken[e];
        commit_valid[e] <= write_taken[e] && write_head[e][84];
        commit_flow[e]  <= write_head[e][83:80];
        commit_bytes[e] <= write_head[e][14:0];
        commit_error[e] <= write_head[e][17:15];
        if (write_taken[e] && write_head[e][84]) begin
          commit_slot <= 1'b0;
        end else if (commit_ready[e]) begin
          commit_slot <= 1'b1;
        end
      end
    end

    // The engine keeps to its credits
    assert property (@(posedge clk) !checking || (fetch_count <= 4'(FETCH_CREDITS)))
      else $error("%m: fetch queue overrun");
    assert property (@(posedge clk) !checking || ((write_count + 4'(head_valid)) <= 4'(WRITE_CREDITS)))
      else $error("%m: write queue overrun");
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < HISTORY_BANKS; b++) begin : g_bank
    logic [ENGINES-1:0]      bank_fetch;
    logic [ENGINES-1:0][8:0] bank_fetch_address;
    logic [ENGINES-1:0]      bank_write;
    logic [ENGINES-1:0]      bank_commit;
    logic [ENGINES-1:0][8:0] bank_write_address;
    logic [ENGINES-1:0][63:0] bank_write_data;
    logic [ENGINES-1:0][7:0] bank_write_mask;

    // Flow f lives in bank f[2:0], row {f[3], ring row}
    for (genvar e = 0; e < ENGINES; e++) begin : g_request
      assign bank_fetch[e]         = fetch_valid[e] && (fetch_flow[e][2:0] == 3'(b));
      assign bank_fetch_address[e] = {fetch_flow[e][3], fetch_row[e]};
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
  // Return select and response register
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic [HISTORY_BANKS-1:0] hit;
    logic [63:0]              selected;
    logic                     return_clk;
    logic [63:0]              response;

    // At most one bank answers an engine in a cycle
    always_comb begin
      selected = '0;
      for (int b = 0; b < HISTORY_BANKS; b++) begin
        hit[b] = read_target[b][e];
        if (hit[b]) begin
          selected = selected | read_data[b];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hrsp_valid[e] <= 1'b0;
      end else begin
        hrsp_valid[e] <= |hit;
      end
    end

    dcmp_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      response <= selected;
    end

    assign hrsp_data[e] = response;

    // A response only for an engine with a fetch outstanding
    logic [3:0] outstanding;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + {3'd0, hreq_valid[e]} - {3'd0, hrsp_valid[e]};
      end
    end

    assert property (@(posedge clk) !checking || !(|hit) || (outstanding != 4'd0))
      else $error("%m: bank response with no fetch outstanding");
    assert property (@(posedge clk) !checking || $onehot0(hit))
      else $error("%m: two bank responses in one cycle");
    assert property (@(posedge clk) !checking || outstanding <= 4'(FETCH_CREDITS))
      else $error("%m: more fetches outstanding than credits");
  end

endmodule
