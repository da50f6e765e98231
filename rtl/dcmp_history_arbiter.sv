// ============================================================================
// dcmp_history_arbiter.sv : one history bank and its arbiter
// ============================================================================

module dcmp_history_arbiter
  import dcmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Requests in the engines' head registers
  input  logic [ENGINES-1:0]          fetch_valid,
  input  logic [ENGINES-1:0][8:0]     fetch_address,
  input  logic [ENGINES-1:0]          write_valid,
  input  logic [ENGINES-1:0]          write_commit,
  input  logic [ENGINES-1:0][8:0]     write_address,
  input  logic [ENGINES-1:0][63:0]    write_data,
  input  logic [ENGINES-1:0][7:0]     write_mask,

  // Grant registers, which release the head registers
  output logic [ENGINES-1:0]          fetch_grant,
  output logic [ENGINES-1:0]          write_grant,

  // Read data at the bank pins, with the engine it goes to
  output logic [ENGINES-1:0]          read_target,
  output logic [63:0]                 read_data
);

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0] fetch_request;
  logic [ENGINES-1:0] write_request;
  logic [1:0]         fetch_last;
  logic [1:0]         write_last;
  logic [3:0]         write_wait;
  logic               write_turn;
  logic               fetch_turn;
  logic [1:0]         fetch_choice;
  logic [1:0]         write_choice;

  // A granted head stays in its register for one more cycle, until the
  // grant register releases it, so it is masked here in that cycle.
  assign fetch_request = fetch_valid & ~fetch_grant;
  assign write_request = write_valid & ~write_grant;

  // Round robin from the engine after the last one granted
  always_comb begin
    fetch_choice = fetch_last;
    write_choice = write_last;
    for (int k = ENGINES; k >= 1; k--) begin
      if (fetch_request[2'(fetch_last + 2'(k))]) begin
        fetch_choice = 2'(fetch_last + 2'(k));
      end
      if (write_request[2'(write_last + 2'(k))]) begin
        write_choice = 2'(write_last + 2'(k));
      end
    end
  end

  // Fetches win unless a write has waited eight cycles
  assign write_turn = (|write_request) && ((write_wait == 4'd8) || !(|fetch_request));
  assign fetch_turn = (|fetch_request) && !write_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_grant <= '0;
      write_grant <= '0;
      fetch_last  <= '0;
      write_last  <= '0;
      write_wait  <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        fetch_grant[e] <= fetch_turn && (fetch_choice == 2'(e));
        write_grant[e] <= write_turn && (write_choice == 2'(e));
      end
      if (fetch_turn) begin
        fetch_last <= fetch_choice;
      end
      if (write_turn) begin
        write_last <= write_choice;
        write_wait <= '0;
      end else if (|write_request) begin
        write_wait <= write_wait + 4'd1;
      end else begin
        write_wait <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request register at the SRAM pins
  // --------------------------------------------------------------------------

  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_address;
  logic [1:0]  request_engine;
  logic        write_access;
  logic [63:0] request_data;
  logic [7:0]  request_mask;
  logic        data_clk;

  // A commit takes its grant but no SRAM cycle
  assign write_access = write_turn && !write_commit[write_choice];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_engine  <= '0;
    end else begin
      request_valid   <= write_access || fetch_turn;
      request_write   <= write_access;
      request_address <= write_access ? write_address[write_choice] : fetch_address[fetch_choice];
      request_engine  <= fetch_choice;
    end
  end

  dcmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_access),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= write_data[write_choice];
    request_mask <= write_mask[write_choice];
  end

  // --------------------------------------------------------------------------
  // Bank and read data register
  // --------------------------------------------------------------------------

  logic [63:0] bank_q;
  logic [63:0] bit_mask;
  logic        read_pending;
  logic [1:0]  read_pending_engine;
  logic        read_clk;

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign bit_mask[8*i +: 8] = {8{request_mask[i]}};
  end

  dcmp_sram_1p_512x64 u_bank (
    .clk     (clk),
    .enable  (request_valid),
    .write   (request_write),
    .address (request_address),
    .data    (request_data),
    .mask    (bit_mask),
    .q       (bank_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending        <= 1'b0;
      read_pending_engine <= '0;
      read_target         <= '0;
    end else begin
      read_pending        <= request_valid && !request_write;
      read_pending_engine <= request_engine;
      for (int e = 0; e < ENGINES; e++) begin
        read_target[e] <= read_pending && (read_pending_engine == 2'(e));
      end
    end
  end

  dcmp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_q;
  end

endmodule
