// ============================================================================
// dcmp_fetch_latency_tb.sv : uncontended history fetch latency at the engines
// ============================================================================

`timescale 1ns / 1ps

module dcmp_fetch_latency_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD   = 8.51;
  localparam real EGRESS_PERIOD = 8.0;
  localparam real EGRESS_PHASE  = 3.137;
  localparam real DRIVE_DELAY   = 1.0;
  localparam real WATCHDOG_NS   = 2.0e6;
  localparam int  ENGINES       = 4;
  localparam int  BANKS         = 8;

  // Each flow of banks 0 to 7 gets 600 literals, then one packet of
  // 40 + 100 k literals, a copy of 6 at offset 400 that lies wholly before
  // the packet's start, and a tail that keeps its engine busy until the
  // group's last packet has been dispatched.
  localparam int  PRIME_BYTES   = 600;
  localparam int  LEAD_BYTES    = 40;
  localparam int  LEAD_STEP     = 100;
  localparam int  PACKET_BYTES  = 640;
  localparam int  COPY_OFFSET   = 400;
  localparam int  COPY_LENGTH   = 6;

  // Interface section 6.3: an uncontended fetch is answered on hrsp_ five
  // cycles after it appears on hreq_, which with the engine's request and
  // input registers is the seven-cycle fetch of requirement 3
  localparam int  PORT_CYCLES   = 5;
  localparam int  FETCH_CYCLES  = 7;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core;
  logic        clk_egress;
  logic        rst_core_n;
  logic        rst_egress_n;
  logic [63:0] ingress_tdata;
  logic [7:0]  ingress_tkeep;
  logic        ingress_tlast;
  logic [4:0]  ingress_tuser;
  logic        ingress_tvalid;
  logic        ingress_tready;
  logic [63:0] egress_tdata;
  logic [7:0]  egress_tkeep;
  logic        egress_tlast;
  logic [7:0]  egress_tuser;
  logic        egress_tvalid;
  logic        egress_tready;
  logic [10:0] scan_out;

  dcmp_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_egress     (clk_egress),
    .rst_egress_n   (rst_egress_n),
    .ingress_tdata  (ingress_tdata),
    .ingress_tkeep  (ingress_tkeep),
    .ingress_tlast  (ingress_tlast),
    .ingress_tuser  (ingress_tuser),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // Fetch ports of the four engines inside the top
  logic [ENGINES-1:0]      hreq_valid;
  logic [ENGINES-1:0][3:0] hreq_flow;
  logic [ENGINES-1:0][7:0] hreq_row;
  logic [ENGINES-1:0]      hrsp_valid;

  assign hreq_valid = {dut.u_engine3.hreq_valid, dut.u_engine2.hreq_valid,
                       dut.u_engine1.hreq_valid, dut.u_engine0.hreq_valid};
  assign hreq_flow  = {dut.u_engine3.hreq_flow, dut.u_engine2.hreq_flow,
                       dut.u_engine1.hreq_flow, dut.u_engine0.hreq_flow};
  assign hreq_row   = {dut.u_engine3.hreq_row, dut.u_engine2.hreq_row,
                       dut.u_engine1.hreq_row, dut.u_engine0.hreq_row};
  assign hrsp_valid = {dut.u_engine3.hrsp_valid, dut.u_engine2.hrsp_valid,
                       dut.u_engine1.hrsp_valid, dut.u_engine0.hrsp_valid};

  // ==========================================================================
  // Run state
  // ==========================================================================

  int    bound;
  bit    verbose;
  int    errors = 0;
  int    core_cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_egress = 1'b0;
    #(EGRESS_PHASE);
    forever begin
      #(EGRESS_PERIOD / 2.0);
      clk_egress = ~clk_egress;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  // Ingress beats {tuser, tlast, tkeep, tdata}, expected egress bytes and
  // the output length of each packet
  logic [77:0]  send_queue     [$];
  byte unsigned expect_bytes   [$];
  int           expect_length  [$];
  byte unsigned flow_history   [BANKS][$];
  int           flow_head      [BANKS];
  bit           copy_row       [BANKS][256];

  byte unsigned stream_bytes   [$];
  logic [7:0]   stream_shift;
  int           stream_bits;

  task automatic put_bits(logic [12:0] value, int width);
    for (int i = width - 1; i >= 0; i--) begin
      stream_shift = {stream_shift[6:0], value[i]};
      stream_bits++;
      if (stream_bits == 8) begin
        stream_bytes.push_back(stream_shift);
        stream_bits = 0;
      end
    end
  endtask

  task automatic put_literal(byte unsigned value, ref byte unsigned output_bytes [$]);
    put_bits({4'b0000, 1'b0, value}, 9);
    output_bytes.push_back(value);
  endtask

  // Data packet of flow: literals, then a long-form copy when copy_length > 0,
  // then more literals and the end marker
  task automatic send_packet(int flow, int lead, int copy_length, int tail);
    byte unsigned output_bytes [$];
    int           valid;
    int           source;
    int           slot;
    logic [77:0]  beat;

    stream_bytes.delete();
    stream_bits = 0;
    valid = flow_history[flow].size();
    repeat (lead) begin
      put_literal(8'($urandom_range(255)), output_bytes);
    end
    if (copy_length > 0) begin
      if (COPY_OFFSET <= lead || COPY_OFFSET > lead + valid) begin
        fail($sformatf("flow %0d: a copy at offset %0d after %0d bytes with %0d valid does not reach the history",
                       flow, COPY_OFFSET, lead, valid));
      end
      put_bits(13'h1000 | 13'(COPY_OFFSET), 13);
      put_bits(13'(12 + copy_length - 5), 4);
      for (int i = 0; i < copy_length; i++) begin
        source = output_bytes.size() - COPY_OFFSET;
        output_bytes.push_back(flow_history[flow][valid + source]);
        slot = (flow_head[flow] + lead - COPY_OFFSET + i + 2048) % 2048;
        copy_row[flow][slot / 8] = 1'b1;
      end
    end
    repeat (tail) begin
      put_literal(8'($urandom_range(255)), output_bytes);
    end
    put_bits(13'h180, 9);
    if (stream_bits > 0) begin
      put_bits(13'd0, 8 - stream_bits);
    end

    // Beats
    for (int first = 0; first < stream_bytes.size(); first += 8) begin
      beat = '0;
      for (int i = 0; i < 8 && first + i < stream_bytes.size(); i++) begin
        beat[8 * i +: 8] = stream_bytes[first + i];
        beat[64 + i] = 1'b1;
      end
      beat[72] = first + 8 >= stream_bytes.size();
      beat[77:73] = 5'(flow);
      send_queue.push_back(beat);
    end

    // Expected output and the flow's history after the commit
    foreach (output_bytes[i]) begin
      expect_bytes.push_back(output_bytes[i]);
      flow_history[flow].push_back(output_bytes[i]);
    end
    expect_length.push_back(output_bytes.size());
    while (flow_history[flow].size() > 2048) begin
      void'(flow_history[flow].pop_front());
    end
    flow_head[flow] = (flow_head[flow] + output_bytes.size()) % 2048;
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  initial begin
    ingress_tvalid = 1'b0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tlast = 1'b0;
    ingress_tuser = '0;
    forever begin
      @(posedge clk_core);
      if (ingress_tvalid && ingress_tready) begin
        void'(send_queue.pop_front());
      end
      #(DRIVE_DELAY);
      ingress_tvalid = send_queue.size() > 0;
      if (send_queue.size() > 0) begin
        {ingress_tuser, ingress_tlast, ingress_tkeep, ingress_tdata} = send_queue[0];
      end
    end
  end

  // ==========================================================================
  // Egress checks
  // ==========================================================================

  int packets_seen = 0;
  int packet_bytes = 0;

  always @(posedge clk_egress) begin
    if (rst_egress_n && egress_tvalid && egress_tready) begin
      for (int i = 0; i < 8; i++) begin
        if (egress_tkeep[i]) begin
          if (expect_bytes.size() == 0) begin
            fail("egress byte with none expected");
          end else if (expect_bytes.pop_front() != egress_tdata[8 * i +: 8]) begin
            fail($sformatf("egress byte %0d of packet %0d differs", packet_bytes, packets_seen));
          end
          packet_bytes++;
        end
      end
      if (egress_tlast) begin
        if (expect_length.size() == 0 || expect_length.pop_front() != packet_bytes) begin
          fail($sformatf("egress packet %0d has %0d bytes, not the expected count", packets_seen, packet_bytes));
        end
        if (egress_tuser[7:5] != 3'd0) begin
          fail($sformatf("egress packet %0d ends with error code %0d", packets_seen, egress_tuser[7:5]));
        end
        packets_seen++;
        packet_bytes = 0;
      end
    end
  end

  // ==========================================================================
  // Fetch latency
  // ==========================================================================

  // Requests in flight per engine. A fetch is uncontended when no fetch is
  // in flight at its request and no other engine requests one before its
  // response; later fetches of its own engine queue behind it.
  int request_cycle [ENGINES][$];
  int request_flow  [ENGINES][$];
  int request_row   [ENGINES][$];
  bit request_alone [ENGINES][$];

  int alone_fetches  = 0;
  int copy_fetches   = 0;
  int other_fetches  = 0;
  int alone_lowest   = 1 << 30;
  int alone_highest  = 0;
  int other_highest  = 0;
  int over_bound     = 0;
  int copies_seen    [ENGINES][2];

  function automatic bit far_strip(int engine, int flow);
    return (engine < 2) == (flow[2] == 1'b1);
  endfunction

  function automatic string strip_name(bit far);
    string name;
    name = far ? "far" : "near";
    return name;
  endfunction

  always @(posedge clk_core) begin
    int latency;
    int flow;
    int row;
    int in_flight;

    // Responses, in request order
    for (int e = 0; e < ENGINES; e++) begin
      if (rst_core_n && hrsp_valid[e]) begin
        if (request_cycle[e].size() == 0) begin
          fail($sformatf("u_engine%0d: hrsp_valid with no fetch in flight", e));
        end else begin
          latency = core_cycle - request_cycle[e].pop_front();
          flow = request_flow[e].pop_front();
          row = request_row[e].pop_front();
          if (verbose) begin
            $display("FETCH cycle %0d u_engine%0d flow %0d row %0d: %0d cycles, %0s", core_cycle, e, flow, row, latency,
                     request_alone[e][0] ? "uncontended" : "contended");
          end
          if (!request_alone[e].pop_front()) begin
            other_fetches++;
            other_highest = latency > other_highest ? latency : other_highest;
          end else begin
            alone_fetches++;
            alone_lowest = latency < alone_lowest ? latency : alone_lowest;
            alone_highest = latency > alone_highest ? latency : alone_highest;
            if (latency > bound) begin
              over_bound++;
              fail($sformatf("u_engine%0d: uncontended fetch of flow %0d row %0d took %0d cycles from hreq_ to hrsp_, over %0d",
                             e, flow, row, latency, bound));
            end
            if (flow < BANKS && copy_row[flow][row]) begin
              copy_fetches++;
              copies_seen[e][far_strip(e, flow)]++;
              $display("FETCH u_engine%0d flow %0d (bank %0d, %s strip) row %0d, copy before the packet start: %0d cycles from hreq_ to hrsp_",
                       e, flow, flow % BANKS, strip_name(far_strip(e, flow)), row, latency);
            end
          end
        end
      end
    end

    // Requests
    in_flight = 0;
    for (int e = 0; e < ENGINES; e++) begin
      in_flight += request_cycle[e].size();
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (rst_core_n && hreq_valid[e]) begin
        for (int other = 0; other < ENGINES; other++) begin
          if (other != e) begin
            foreach (request_alone[other][i]) begin
              request_alone[other][i] = 1'b0;
            end
          end
        end
        request_cycle[e].push_back(core_cycle);
        request_flow[e].push_back(int'(hreq_flow[e]));
        request_row[e].push_back(int'(hreq_row[e]));
        request_alone[e].push_back(in_flight == 0);
        in_flight++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_drained();
    int start;
    start = core_cycle;
    while (send_queue.size() > 0 || expect_length.size() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > 50000) begin
        fail($sformatf("no progress: %0d beats unsent, %0d packets outstanding",
                       send_queue.size(), expect_length.size()));
        finish_run();
      end
    end
    repeat (200) begin
      @(posedge clk_core);
    end
  endtask

  task automatic finish_run();
    $display("FETCH %0d uncontended fetches (%0d copies before the packet start), %0d to %0d cycles from hreq_ to hrsp_, bound %0d; %0d other fetches, up to %0d cycles",
             alone_fetches, copy_fetches, alone_fetches > 0 ? alone_lowest : 0, alone_highest, bound,
             other_fetches, other_highest);
    $display("FETCH history fetch of requirement 3: %0d cycles with the engine's request and input registers, against %0d",
             alone_highest + FETCH_CYCLES - PORT_CYCLES, FETCH_CYCLES);
    if (errors == 0) begin
      $display("FETCH PASS");
      $finish;
    end else begin
      $display("FETCH FAIL: %0d errors", errors);
      $fatal(1, "fetch latency check failed");
    end
  endtask

  initial begin
    if (!$value$plusargs("bound=%d", bound)) begin
      bound = PORT_CYCLES;
    end
    verbose = $test$plusargs("verbose");
    egress_tready = 1'b1;
    rst_core_n = 1'b0;
    rst_egress_n = 1'b0;
    #(10.0 * CORE_PERIOD);
    rst_egress_n = 1'b1;
    #(3.3);
    rst_core_n = 1'b1;

    // History of every bank, one packet at a time
    for (int flow = 0; flow < BANKS; flow++) begin
      send_packet(flow, PRIME_BYTES, 0, 0);
      wait_drained();
    end

    // North strip, then south strip: four packets back to back, which take
    // the four idle engines and fetch one after the other
    for (int strip = 0; strip < 2; strip++) begin
      for (int k = 0; k < ENGINES; k++) begin
        send_packet(4 * strip + k, LEAD_BYTES + LEAD_STEP * k, COPY_LENGTH,
                    PACKET_BYTES - LEAD_BYTES - LEAD_STEP * k);
      end
      wait_drained();
    end

    // Every engine must have been measured on both strips
    for (int e = 0; e < ENGINES; e++) begin
      for (int far = 0; far < 2; far++) begin
        if (copies_seen[e][far] == 0) begin
          fail($sformatf("u_engine%0d: no uncontended copy fetch from its %s strip was measured", e, strip_name(far)));
        end
      end
    end
    if (packets_seen != 2 * BANKS) begin
      fail($sformatf("%0d packets left the egress, not %0d", packets_seen, 2 * BANKS));
    end
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

endmodule
