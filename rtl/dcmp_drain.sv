// ============================================================================
// dcmp_drain.sv : in-order drain, status packets and counters
// ============================================================================

module dcmp_drain
  import dcmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Arrival order from the dispatcher
  input  logic                        order_push,
  input  logic [1:0]                  order_engine,
  input  logic [3:0]                  order_flow,
  input  logic                        order_control,
  output logic                        order_pop,

  // Reorder banks
  input  logic [ENGINES-1:0][9:0]     written,
  input  logic [ENGINES-1:0]          record_valid,
  input  logic [ENGINES-1:0][8:0]     record_end,
  input  logic [ENGINES-1:0][2:0]     record_bytes,
  input  logic [ENGINES-1:0][2:0]     record_error,
  output logic [ENGINES-1:0]          record_pop,
  output logic [3:0]                  read_enable,
  output logic [3:0][8:0]             read_row,
  input  logic [3:0][31:0]            read_data,
  output logic [ENGINES-1:0][1:0]     space_return,

  // Egress FIFO write side
  input  logic                        fifo_ready,
  input  logic                        fifo_blocked,
  output logic                        fifo_write,
  output logic [80:0]                 fifo_data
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
  // Packet at the head of the arrival order
  // --------------------------------------------------------------------------

  logic       current_valid;
  logic [1:0] current_engine;
  logic [3:0] current_flow;
  logic       current_control;
  logic       launch;
  logic       launch_last;
  logic       order_valid;
  logic [6:0] order_head;
  logic       order_take;

  // 16 entries for the dispatcher's 16 order credits
  dcmp_fifo #(
    .WIDTH (7),
    .DEPTH (16)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (order_push),
    .push_data  ({order_control, order_flow, order_engine}),
    .pop        (order_take),
    .head_valid (order_valid),
    .head_data  (order_head),
    .count      ()
  );

  assign order_take = order_valid && !current_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_pop       <= 1'b0;
      current_valid   <= 1'b0;
      current_engine  <= '0;
      current_flow    <= '0;
      current_control <= 1'b0;
    end else begin
      order_pop <= order_take;
      if (order_take) begin
        current_valid   <= 1'b1;
        current_engine  <= order_head[1:0];
        current_flow    <= order_head[5:2];
        current_control <= order_head[6];
      end else if (launch && launch_last) begin
        current_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read launch, two words a cycle
  // --------------------------------------------------------------------------

  logic [9:0] read_word [ENGINES];
  logic [9:0] word;
  logic [8:0] word_next;
  logic [9:0] available;
  logic       end_known;
  logic       last_first;
  logic       last_second;
  logic       launch_two;
  logic [2:0] beat_credit;
  logic       queue_pop;

  assign word        = read_word[current_engine];
  assign word_next   = word[8:0] + 9'd1;
  assign available   = written[current_engine] - word;
  assign end_known   = record_valid[current_engine];
  assign last_first  = end_known && (record_end[current_engine] == word[8:0]);
  assign last_second = end_known && (record_end[current_engine] == word_next);

  // A beat is launched only with room for it in the beat queue
  assign launch      = current_valid
                    && ((beat_credit != 3'd0) || queue_pop)
                    && (((available != 10'd0) && last_first) || (available > 10'd1));
  assign launch_two  = !last_first;
  assign launch_last = last_first || last_second;

  always_comb begin
    read_enable = '0;
    read_row    = '0;
    record_pop  = '0;
    if (launch) begin
      read_enable[word[1:0]] = 1'b1;
      read_row[word[1:0]]    = {current_engine, word[8:2]};
      if (launch_two) begin
        read_enable[word_next[1:0]] = 1'b1;
        read_row[word_next[1:0]]    = {current_engine, word_next[8:2]};
      end
      record_pop[current_engine] = launch_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        read_word[e] <= '0;
      end
      beat_credit <= 3'd4;
    end else begin
      if (launch) begin
        read_word[current_engine] <= word + (launch_two ? 10'd2 : 10'd1);
      end
      beat_credit <= beat_credit - {2'd0, launch} + {2'd0, queue_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Read tags: SRAM address, SRAM data, captured data
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       two;
    logic       last;
    logic [1:0] bank;
    logic [3:0] flow;
    logic       control;
    logic [2:0] bytes;
    logic [2:0] error;
  } tag_t;

  logic [2:0] tag_valid;
  tag_t       tag_address;
  tag_t       tag_read;
  tag_t       tag_data;
  logic [1:0] address_engine;
  logic [1:0] read_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid      <= '0;
      tag_address    <= '0;
      tag_read       <= '0;
      tag_data       <= '0;
      address_engine <= '0;
      read_engine    <= '0;
    end else begin
      tag_valid           <= {tag_valid[1:0], launch};
      tag_address.two     <= launch_two;
      tag_address.last    <= launch_last;
      tag_address.bank    <= word[1:0];
      tag_address.flow    <= current_flow;
      tag_address.control <= current_control;
      tag_address.bytes   <= record_bytes[current_engine];
      tag_address.error   <= launch_last ? record_error[current_engine] : ERR_NONE;
      tag_read            <= tag_address;
      tag_data            <= tag_read;
      address_engine      <= current_engine;
      read_engine         <= address_engine;
    end
  end

  // Ring space goes back once the words are in the capture registers
  always_comb begin
    space_return = '0;
    if (tag_valid[1]) begin
      space_return[read_engine] = tag_read.two ? 2'd2 : 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat forming
  // --------------------------------------------------------------------------

  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [3:0]  last_keep;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic [7:0]  beat_user;

  assign first_word  = read_data[tag_data.bank];
  assign second_word = read_data[2'(tag_data.bank + 2'd1)];

  always_comb begin
    case (tag_data.bytes)
      3'd0:    last_keep = 4'b0000;
      3'd1:    last_keep = 4'b0001;
      3'd2:    last_keep = 4'b0011;
      3'd3:    last_keep = 4'b0111;
      default: last_keep = 4'b1111;
    endcase
  end

  // A control packet's word becomes a status beat; the counters are added
  // as it leaves the beat queue.
  always_comb begin
    beat_user = {tag_data.error, tag_data.control, tag_data.flow};
    if (tag_data.control) begin
      beat_data = {52'd0, tag_data.flow, first_word[7:0]};
      beat_keep = 8'hFF;
    end else if (tag_data.two) begin
      beat_data = {second_word, first_word};
      beat_keep = tag_data.last ? {last_keep, 4'b1111} : 8'hFF;
    end else begin
      beat_data = {32'd0, first_word};
      beat_keep = {4'b0000, last_keep};
    end
  end

  // --------------------------------------------------------------------------
  // Beat queue and FIFO write
  // --------------------------------------------------------------------------

  logic        queue_valid;
  logic [80:0] queue_head;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;
  logic [7:0]  head_user;
  logic        head_status;
  logic        discard;
  logic        written_open;
  logic        dropping;
  logic [15:0] good_count;
  logic [15:0] error_count;
  logic [15:0] status_count;
  logic [2:0]  queue_count;

  dcmp_fifo #(
    .WIDTH (81),
    .DEPTH (4)
  ) u_beats (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (tag_valid[2]),
    .push_data  ({beat_user, tag_data.last, beat_keep, beat_data}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  assign head_data   = queue_head[63:0];
  assign head_keep   = queue_head[71:64];
  assign head_last   = queue_head[72];
  assign head_user   = queue_head[80:73];
  assign head_status = head_user[4];

  // After an egress reset the rest of a packet already partly written is
  // dropped, so no tail leaves as a good packet.
  assign discard    = queue_valid && (dropping || (fifo_blocked && written_open));
  assign fifo_write = queue_valid && !discard && fifo_ready;
  assign queue_pop  = discard || fifo_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_open <= 1'b0;
      dropping     <= 1'b0;
    end else begin
      if (discard) begin
        dropping     <= !head_last;
        written_open <= 1'b0;
      end else if (fifo_blocked && written_open) begin
        dropping     <= 1'b1;
        written_open <= 1'b0;
      end else if (fifo_write) begin
        written_open <= !head_last;
      end
    end
  end

  assign fifo_data = {head_user, head_last, head_keep,
                      head_status ? {status_count, error_count, good_count, head_data[15:0]}
                                  : head_data};

  // Counters of packets written whole into the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_count   <= '0;
      error_count  <= '0;
      status_count <= '0;
    end else if (fifo_write && head_last) begin
      if (!head_status) begin
        if (head_user[7:5] == ERR_NONE) begin
          good_count <= good_count + 16'd1;
        end else begin
          error_count <= error_count + 16'd1;
        end
      end else if (head_data[7:0] == OP_STATUS_CLR) begin
        good_count   <= '0;
        error_count  <= '0;
        status_count <= '0;
      end else begin
        status_count <= status_count + 16'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !checking || !launch || (available <= 10'd512))
    else $error("%m: drain read ahead of the written words");
  assert property (@(posedge clk) disable iff (!rst_n) !checking ||
                   (queue_count + 3'(tag_valid[0]) + 3'(tag_valid[1]) + 3'(tag_valid[2])
                    + beat_credit) == 3'd4)
    else $error("%m: beat queue credit lost");

endmodule
