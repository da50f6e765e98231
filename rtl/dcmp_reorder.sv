// ============================================================================
// dcmp_reorder.sv : reorder banks, staging and write schedule
// ============================================================================

module dcmp_reorder
  import dcmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Engine output words
  input  logic [ENGINES-1:0]          rob_valid,
  input  logic [ENGINES-1:0][31:0]    rob_data,
  input  logic [ENGINES-1:0]          rob_last,
  input  logic [ENGINES-1:0][2:0]     rob_bytes,
  input  logic [ENGINES-1:0][2:0]     rob_error,
  output logic [ENGINES-1:0]          rob_credit,

  // Words and packet ends ready for the drain
  output logic [ENGINES-1:0][9:0]     written,
  output logic [ENGINES-1:0]          record_valid,
  output logic [ENGINES-1:0][8:0]     record_end,
  output logic [ENGINES-1:0][2:0]     record_bytes,
  output logic [ENGINES-1:0][2:0]     record_error,
  input  logic [ENGINES-1:0]          record_pop,

  // Drain reads
  input  logic [3:0]                  read_enable,
  input  logic [3:0][8:0]             read_row,
  output logic [3:0][31:0]            read_data,
  input  logic [ENGINES-1:0][1:0]     space_return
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

  localparam int STAGE_WIDTH  = 39;
  localparam int RECORD_WIDTH = 15;
  localparam int RECORDS      = 4;

  // Write schedule: in cycle t engine e may write bank (t + e) mod 4
  logic [1:0] schedule;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule <= '0;
    end else begin
      schedule <= schedule + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Per engine staging and ring state
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]     fire;
  logic [31:0]            stage_data [ENGINES];
  logic [9:0]             next_word [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine

    // Staging queue, written straight from the engine port
    logic                   stage_valid;
    logic [STAGE_WIDTH-1:0] stage_head;
    logic [3:0]             stage_count;
    logic                   stage_last;

    dcmp_fifo #(
      .WIDTH (STAGE_WIDTH),
      .DEPTH (ROB_CREDITS)
    ) u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (rob_valid[e]),
      .push_data  ({rob_error[e], rob_bytes[e], rob_last[e], rob_data[e]}),
      .pop        (fire[e]),
      .head_valid (stage_valid),
      .head_data  (stage_head),
      .count      (stage_count)
    );

    assign stage_last    = stage_head[32];
    assign stage_data[e] = stage_head[31:0];

    // Ring occupancy (512 words per engine) and the engine's turn are kept
    // in flip-flops to shorten the write decision.
    logic [9:0] used;
    logic [1:0] word_next;
    logic       turn;
    logic       record_room;

    assign word_next = next_word[e][1:0] + {1'b0, fire[e]};

    // The last word of a packet also needs a free packet-end record
    assign fire[e] = stage_valid
                  && turn
                  && !used[9]
                  && (!stage_last || record_room);

    // Word count and packet end made visible as the SRAM write completes
    logic                    written_pending;
    logic                    end_pending;
    logic [RECORD_WIDTH-1:0] end_record;
    logic [2:0]              record_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_word[e]    <= '0;
        used            <= '0;
        turn            <= (e == 0);
        written[e]      <= '0;
        written_pending <= 1'b0;
        end_pending     <= 1'b0;
        end_record      <= '0;
        rob_credit[e]   <= 1'b0;
      end else begin
        next_word[e]    <= next_word[e] + {9'd0, fire[e]};
        used            <= used + {9'd0, fire[e]} - {8'd0, space_return[e]};
        turn            <= (word_next == 2'(schedule + 2'd1 + 2'(e)));
        written_pending <= fire[e];
        end_pending     <= fire[e] && stage_last;
        written[e]      <= written[e] + {9'd0, written_pending};
        rob_credit[e]   <= fire[e];
        end_record      <= {stage_head[38:33], next_word[e][8:0]};
      end
    end

    // Packet-end records
    logic [RECORD_WIDTH-1:0] record;

    dcmp_fifo #(
      .WIDTH (RECORD_WIDTH),
      .DEPTH (RECORDS)
    ) u_record (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (end_pending),
      .push_data  (end_record),
      .pop        (record_pop[e]),
      .head_valid (record_valid[e]),
      .head_data  (record),
      .count      (record_count)
    );

    assign record_room     = (record_count + {2'd0, end_pending}) < 3'(RECORDS);
    assign record_end[e]   = record[8:0];
    assign record_bytes[e] = record[11:9];
    assign record_error[e] = record[14:12];

    assert property (@(posedge clk) disable iff (!rst_n) !checking || (stage_count <= 4'(ROB_CREDITS)))
      else $error("%m: staging queue overrun");
    assert property (@(posedge clk) disable iff (!rst_n) !checking || used <= 10'd512)
      else $error("%m: reorder ring overrun");
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]  source;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic        bank_read;
    logic [8:0]  bank_read_address;
    logic        read_pending;
    logic [31:0] bank_q;
    logic        read_clk;
    logic [31:0] captured_word;

    // Only engine (b - t) mod 4 may write this bank in this cycle. Each bank
    // keeps its own copy of the schedule to limit the fanout.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source            <= 2'(b);
        write_enable      <= 1'b0;
        write_address     <= '0;
        write_data        <= '0;
        bank_read         <= 1'b0;
        bank_read_address <= '0;
        read_pending      <= 1'b0;
      end else begin
        source       <= 2'(b) - schedule - 2'd1;
        write_enable      <= fire[source];
        write_address     <= {source, next_word[source][8:2]};
        write_data        <= stage_data[source];
        bank_read         <= read_enable[b];
        bank_read_address <= read_row[b];
        read_pending      <= bank_read;
      end
    end

    // Port A only writes, so its read data is left open
    // verilator lint_off PINCONNECTEMPTY
    dcmp_sram_2p_512x32 u_bank (
      .clk       (clk),
      .a_enable  (write_enable),
      .a_write   (1'b1),
      .a_address (write_address),
      .a_data    (write_data),
      .a_mask    ({32{1'b1}}),
      .a_q       (),
      .b_enable  (bank_read),
      .b_address (bank_read_address),
      .b_q       (bank_q)
    );
    // verilator lint_on PINCONNECTEMPTY

    dcmp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      captured_word <= bank_q;
    end

    assign read_data[b] = captured_word;

    // The drain and an engine write never meet on one address
    assert property (@(posedge clk) disable iff (!rst_n) !checking ||
                     !(write_enable && bank_read && (write_address == bank_read_address)))
      else $error("%m: reorder write and drain read on one address");
  end

endmodule
