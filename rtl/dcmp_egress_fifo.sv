// ============================================================================
// dcmp_egress_fifo.sv : 16 x 81 asynchronous FIFO, Gray pointers
// ============================================================================

module dcmp_egress_fifo (
  input  logic        scan_en,

  // Write side, clk_core
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        write,
  input  logic [80:0] write_data,
  output logic        write_ready,
  output logic        write_blocked,

  // Read side, clk_egress
  input  logic        clk_egress,
  input  logic        egress_rst_n,
  input  logic        read,
  output logic        read_valid,
  output logic [80:0] read_data,
  output logic        read_blocked
);

  localparam int DEPTH = 16;

  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  read_bin;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_core;
  logic [4:0]  write_gray_egress;
  logic        egress_reset_n_core;
  logic        core_reset_n_egress;
  logic [80:0] entry [DEPTH];

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  // Each reset reaches the other side only as a synchronized copy. The
  // pointer synchronizers are two stages longer than the copies, so a
  // pointer cleared by a reset is seen only after its copy has blocked the
  // side that reads it.
  dcmp_sync #(
    .STAGES (2)
  ) u_egress_reset_copy (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (egress_rst_n),
    .q     (egress_reset_n_core)
  );

  dcmp_sync #(
    .STAGES (2)
  ) u_core_reset_copy (
    .clk   (clk_egress),
    .rst_n (egress_rst_n),
    .d     (core_rst_n),
    .q     (core_reset_n_egress)
  );

  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    dcmp_sync #(
      .STAGES (4)
    ) u_read_pointer (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );

    dcmp_sync #(
      .STAGES (4)
    ) u_write_pointer (
      .clk   (clk_egress),
      .rst_n (egress_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_egress[i])
    );
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [4:0] write_bin_next;
  logic       full;
  logic       write_hold;

  assign write_bin_next = write_bin + 5'd1;
  assign full           = (write_gray == {~read_gray_core[4:3], read_gray_core[2:0]});
  assign write_blocked  = write_hold || !egress_reset_n_core;
  assign write_ready    = !full && !write_blocked;

  // An egress reset empties the FIFO. Writes wait until its copy is
  // released and the read pointer is seen at zero.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
      write_hold <= 1'b1;
    end else if (!egress_reset_n_core) begin
      write_bin  <= '0;
      write_gray <= '0;
      write_hold <= 1'b1;
    end else begin
      if (write && write_ready) begin
        write_bin  <= write_bin_next;
        write_gray <= write_bin_next ^ {1'b0, write_bin_next[4:1]};
      end
      if (read_gray_core == 5'd0) begin
        write_hold <= 1'b0;
      end
    end
  end

  // Storage, no reset
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [80:0] value;

    dcmp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write && write_ready && (write_bin[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [4:0] read_bin_next;
  logic       empty;
  logic       read_hold;

  assign read_bin_next = read_bin + 5'd1;
  assign empty         = (read_gray == write_gray_egress);
  assign read_blocked  = read_hold || !core_reset_n_egress;
  assign read_valid    = !empty && !read_blocked;
  assign read_data     = entry[read_bin[3:0]];

  // A core reset discards the FIFO. Reads wait until its copy is released
  // and the write pointer is seen at zero.
  always_ff @(posedge clk_egress or negedge egress_rst_n) begin
    if (!egress_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
      read_hold <= 1'b1;
    end else if (!core_reset_n_egress) begin
      read_bin  <= '0;
      read_gray <= '0;
      read_hold <= 1'b1;
    end else begin
      if (read && read_valid) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ {1'b0, read_bin_next[4:1]};
      end
      if (write_gray_egress == 5'd0) begin
        read_hold <= 1'b0;
      end
    end
  end

  // Assertions wait one cycle after reset
  logic core_checking;
  logic egress_checking;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_checking <= 1'b0;
    end else begin
      core_checking <= 1'b1;
    end
  end

  always_ff @(posedge clk_egress or negedge egress_rst_n) begin
    if (!egress_rst_n) begin
      egress_checking <= 1'b0;
    end else begin
      egress_checking <= 1'b1;
    end
  end

  assert property (@(posedge clk_core) disable iff (!core_rst_n) !core_checking || !write || write_ready)
    else $error("%m: write into a full or blocked FIFO");
  assert property (@(posedge clk_egress) disable iff (!egress_rst_n) !egress_checking || !read || read_valid)
    else $error("%m: read from an empty or blocked FIFO");

endmodule
