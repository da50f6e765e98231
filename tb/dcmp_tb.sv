// ============================================================================
// dcmp_tb.sv : self-checking testbench of dcmp_top
// ============================================================================

`timescale 1ns / 1ps

module dcmp_tb;

  import dcmp_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CASE_BEATS           = 1 << 16;
  localparam int  CASE_PACKETS         = 1 << 12;
  localparam int  MAIN                 = 0;
  localparam int  FRESH                = 1;
  localparam int  BUILT                = 2;
  localparam int  MAX_ERRORS           = 8;
  localparam int  STALL_CYCLES         = 20000;
  localparam real EGRESS_PERIOD        = 8.0;
  localparam real DRIVE_DELAY          = 1.0;

  // The egress clock starts with a phase that no clk_core edge, reset edge or
  // drive time of this bench can share, so no event order is left to the simulator.
  localparam real EGRESS_PHASE         = 3.137;

  // The copy of rst_core_n reaches the egress side after at most three
  // clk_egress edges, so a beat loaded up to then may still leave.
  localparam int  CORE_RESET_WINDOW    = 4;

  // Parts of the workload and of the fresh case that the slower runs send
  localparam int  BACKPRESSURE_PACKETS = 40;
  localparam int  SWEEP_PACKETS        = 8;

  // Packets of each near-history pattern at the start of the stress case
  localparam int  SINGLE_PACKETS       = 32;
  localparam int  SINGLE_FLOW          = 3;

  // Copy rate: per flow, 8 literals and a copy of 12,000 at offset 8. The
  // cycle model charges a cycle per literal, ceil(length / COPY_LANES) per
  // match and 14 at the packet start; the bound adds 4% for the ingress,
  // reorder, drain and egress latency that the model leaves out.
  localparam int  RATE_LITERALS        = 8;
  localparam int  RATE_LENGTH          = 12000;
  localparam int  RATE_MODEL_CYCLES    = RATE_LITERALS + (RATE_LENGTH + COPY_LANES - 1) / COPY_LANES + 14;
  localparam int  RATE_BOUND_CYCLES    = (RATE_MODEL_CYCLES * 104 + 99) / 100;

  // Engine choice: P0 of 3,000 literals, P1 to P3 of 150 and Y of 500. Y
  // runs beside P0 and drains behind P3 at 8 bytes a cycle, 63 cycles; the
  // margin of 12 covers the drain's switch between packets and the egress
  // clock crossing.
  localparam int  CHOICE_LONG          = 3000;
  localparam int  CHOICE_SHORT         = 150;
  localparam int  CHOICE_LATE          = 500;
  localparam int  CHOICE_BOUND_CYCLES  = (CHOICE_LATE + 7) / 8 + 12;

  // Window copy rate: 100 literals, then either one copy of 6,000 or 300
  // copies of 7, all at offset 100, so the source lies in the window. Each is
  // charged as the copy rate above, with the same 4%.
  localparam int  WINDOW_LITERALS      = 100;
  localparam int  WINDOW_OFFSET        = 100;
  localparam int  WINDOW_LONG          = 6000;
  localparam int  WINDOW_SHORT         = 7;
  localparam int  WINDOW_REPEATS       = 300;
  localparam int  WINDOW_LONG_MODEL    = WINDOW_LITERALS + (WINDOW_LONG + COPY_LANES - 1) / COPY_LANES + 14;
  localparam int  WINDOW_SHORT_MODEL   = WINDOW_LITERALS + WINDOW_REPEATS * ((WINDOW_SHORT + COPY_LANES - 1) / COPY_LANES) + 14;

  // History copy rate: after a fill of the flow's whole history, one copy of
  // 2,000 at offset 2,047, then 100 literals and 100 copies of 16 at offset
  // 1,900, so every copied byte comes from before the packet start. Each is
  // charged as the copy rate above plus 7 cycles for the first past-start
  // fetch. The 4% of the long phases is only 21 cycles here, less than the
  // ingress, reorder, drain and egress latency that the model leaves out
  // (25 to 30 cycles in the copy-rate phase), so the bound adds a fixed 32.
  localparam int  HISTORY_LENGTH       = 2048;
  localparam int  HISTORY_FETCH_CYCLES = 7;
  localparam int  HISTORY_LONG_OFFSET  = 2047;
  localparam int  HISTORY_LONG         = 2000;
  localparam int  HISTORY_LITERALS     = 100;
  localparam int  HISTORY_SHORT_OFFSET = 1900;
  localparam int  HISTORY_SHORT        = 16;
  localparam int  HISTORY_REPEATS      = 100;
  localparam int  HISTORY_LONG_MODEL   = (HISTORY_LONG + COPY_LANES - 1) / COPY_LANES + 14 + HISTORY_FETCH_CYCLES;
  localparam int  HISTORY_SHORT_MODEL  = HISTORY_LITERALS + HISTORY_REPEATS * ((HISTORY_SHORT + COPY_LANES - 1) / COPY_LANES) +
                                         14 + HISTORY_FETCH_CYCLES;
  localparam int  HISTORY_LATENCY      = 32;

  // The fill is 251 literals repeated. 251 is prime, so a history row read
  // from any wrong row of the ring changes the output.
  localparam int  HISTORY_FILL         = 251;

  // Engine tie, with egress_tready held low: a first packet takes the head
  // of the egress order, and four packets of 8 literals and a copy of 2,176
  // at offset 8 then take every engine. Each stalls once its 512 reorder
  // words, 8 staging words and 8 output queue words are full (2,112 bytes),
  // with its last 72 bytes in five tokens that its token queue already
  // holds, so every input FIFO is empty and every waiting slot has the same
  // fill. A packet of 200 literals must then take a slot at once: its last
  // beat is accepted within the ingress time of its bytes at 4 bytes a cycle
  // after its first, plus 16 cycles for the engine choice and the two-beat
  // buffer.
  localparam int  TIE_FIRST            = 200;
  localparam int  TIE_LENGTH           = 2176;
  localparam int  TIE_LATE             = 200;
  localparam int  TIE_FILL_CYCLES      = 800;
  localparam int  TIE_MARGIN_CYCLES    = 16;

  // History contention: the two flows of each of two banks run at once, so
  // two engines fetch and write each bank and the write queues fill. In the
  // first round every match is 2 bytes from before the packet start, so the
  // fetches keep the bank busy and the writes wait their eight cycles. In
  // the second every packet copies its whole history at offset 2,047, which
  // reads back what the first round wrote.
  localparam int  CONTENTION_LENGTH    = 2047;
  localparam int  CONTENTION_MATCHES   = 400;

  localparam int  READY_ALWAYS         = 0;
  localparam int  READY_RANDOM         = 1;
  localparam int  READY_STRETCH        = 2;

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
  logic        scan_en;
  logic        scan_mode;
  logic [10:0] scan_in;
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name;
  bit    verbose = 1'b0;
  string case_dir;
  int    seed;
  real   core_period;
  real   reset_length;
  real   watchdog_ns;
  int    error_count = 0;
  bit    finished = 1'b0;

  int    core_cycles = 0;
  int    egress_edges = 0;
  int    core_resets = 0;
  int    egress_resets = 0;
  int    both_resets = 0;

  // Results
  int    packets_queued = 0;
  int    packets_seen = 0;
  int    packets_dropped = 0;
  int    beats_expected = 0;
  int    beats_seen = 0;
  int    errors_expected = 0;
  int    errors_seen = 0;
  int    aborts_seen = 0;
  int    first_cycle_accesses = 0;

  task automatic fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("SUMMARY test=%s seed=%0d packets expected %0d seen %0d dropped by resets %0d, beats expected %0d seen %0d, errors expected %0d seen %0d, abort beats %0d, resets core %0d egress %0d both %0d, first-cycle ingress accesses %0d",
             test_name, seed, packets_queued, packets_seen, packets_dropped, beats_expected, beats_seen,
             errors_expected, errors_seen, aborts_seen, core_resets, egress_resets, both_resets,
             first_cycle_accesses);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Ingress entries are {2'b00, tuser, tlast, tkeep, tdata}, egress entries
  // {3'b000, tuser, tlast, tkeep, tdata}, entry 0 holds the beat count.
  logic [79:0] main_in   [CASE_BEATS];
  logic [83:0] main_out  [CASE_BEATS];
  logic [79:0] fresh_in  [CASE_BEATS];
  logic [83:0] fresh_out [CASE_BEATS];
  logic [79:0] built_in  [CASE_BEATS];
  logic [83:0] built_out [CASE_BEATS];
  string       case_name    [3];
  int          case_packets [3];
  int          in_start     [3][CASE_PACKETS + 1];
  int          out_start    [3][CASE_PACKETS + 1];
  int          out_bytes    [3];
  real         done_ns      [3][CASE_PACKETS + 1];

  function automatic logic [79:0] in_beat(int slot, int index);
    case (slot)
      MAIN:    return main_in[index];
      FRESH:   return fresh_in[index];
      default: return built_in[index];
    endcase
  endfunction

  function automatic logic [83:0] out_beat(int slot, int index);
    case (slot)
      MAIN:    return main_out[index];
      FRESH:   return fresh_out[index];
      default: return built_out[index];
    endcase
  endfunction

  function automatic int keep_bytes(logic [7:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(keep[i]);
    end
    return count;
  endfunction

  function automatic int packet_error(int slot, int packet);
    logic [83:0] last;
    last = out_beat(slot, out_start[slot][packet + 1] - 1);
    return int'(last[80:78]);
  endfunction

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(int slot, string name);
    string in_path;
    string out_path;
    int    in_beats;
    int    out_beats;
    int    packets_in;
    int    packets_out;
    logic [79:0] beat_in;
    logic [83:0] beat_out;

    in_path = {case_dir, "/", name, ".in.hex"};
    out_path = {case_dir, "/", name, ".out.hex"};
    require_file(in_path);
    require_file(out_path);
    if (slot == MAIN) begin
      $readmemh(in_path, main_in);
      $readmemh(out_path, main_out);
    end else begin
      $readmemh(in_path, fresh_in);
      $readmemh(out_path, fresh_out);
    end
    case_name[slot] = name;
    in_beats = int'(in_beat(slot, 0));
    out_beats = int'(out_beat(slot, 0));
    if (in_beats < 1 || in_beats >= CASE_BEATS || out_beats < 1 || out_beats >= CASE_BEATS) begin
      fail($sformatf("case %s: beat counts %0d and %0d out of range", name, in_beats, out_beats));
      finish_run();
    end

    // Packet boundaries
    packets_in = 0;
    in_start[slot][0] = 1;
    for (int i = 1; i <= in_beats; i++) begin
      beat_in = in_beat(slot, i);
      if (beat_in[79:78] != 2'b00) begin
        fail($sformatf("case %s: ingress entry %0d has bits above tuser set", name, i));
      end
      if (beat_in[72]) begin
        packets_in++;
        if (packets_in > CASE_PACKETS) begin
          fail($sformatf("case %s: more than %0d packets", name, CASE_PACKETS));
          finish_run();
        end
        in_start[slot][packets_in] = i + 1;
      end
    end
    packets_out = 0;
    out_start[slot][0] = 1;
    out_bytes[slot] = 0;
    for (int i = 1; i <= out_beats; i++) begin
      beat_out = out_beat(slot, i);
      out_bytes[slot] += keep_bytes(beat_out[71:64]);
      if (beat_out[83:81] != 3'b000) begin
        fail($sformatf("case %s: egress entry %0d has bits above tuser set", name, i));
      end
      if (beat_out[72] && packets_out < CASE_PACKETS) begin
        packets_out++;
        out_start[slot][packets_out] = i + 1;
      end
    end
    if (!beat_in[72] || !beat_out[72]) begin
      fail($sformatf("case %s: the last entry of a file has no tlast", name));
      finish_run();
    end
    if (packets_in != packets_out) begin
      fail($sformatf("case %s: %0d ingress packets but %0d egress packets", name, packets_in, packets_out));
      finish_run();
    end
    case_packets[slot] = packets_in;
    $display("CASE %s: %0d packets, %0d ingress beats, %0d egress beats, %0d output bytes",
             name, packets_in, in_beats, out_beats, out_bytes[slot]);
  endtask

  // ==========================================================================
  // Built packets
  // ==========================================================================

  // Packets built by the bench: near-history loads at every head alignment on
  // every engine, past-start copies at every alignment, literal streams
  // longer than an engine's input FIFO, end markers followed by long trailers,
  // packets that wait behind a near-history load, the output limit reached
  // exactly on every engine, and probes whose match reads one byte before the
  // packet start. A token with offset 0 is a literal.
  byte unsigned build_bytes   [$];
  logic [7:0]   build_shift;
  int           build_bits;
  int           token_offset  [$];
  int           token_length  [$];
  byte unsigned token_value   [$];
  byte unsigned flow_history  [FLOWS][$];
  int           flow_head     [FLOWS];

  // Loop bounds set at run time, so that the builder's loops are not unrolled
  int           build_flows;
  int           build_engines;
  int           build_rounds;

  task automatic put_bits(logic [10:0] value, int width);
    for (int i = width - 1; i >= 0; i--) begin
      build_shift = {build_shift[6:0], value[i]};
      build_bits++;
      if (build_bits == 8) begin
        build_bytes.push_back(build_shift);
        build_bits = 0;
      end
    end
  endtask

  task automatic put_length(int length);
    int rest;
    if (length <= 4) begin
      put_bits(11'(length - 2), 2);
    end else if (length <= 7) begin
      put_bits(11'(12 + length - 5), 4);
    end else begin
      put_bits(11'hF, 4);
      rest = length - 8;
      while (rest >= 15) begin
        put_bits(11'hF, 4);
        rest -= 15;
      end
      put_bits(11'(rest), 4);
    end
  endtask

  task automatic add_literal(byte unsigned value);
    token_offset.push_back(0);
    token_length.push_back(1);
    token_value.push_back(value);
  endtask

  task automatic add_match(int offset, int length);
    token_offset.push_back(offset);
    token_length.push_back(length);
    token_value.push_back(8'h00);
  endtask

  task automatic build_start(string name);
    case_name[BUILT] = name;
    case_packets[BUILT] = 0;
    in_start[BUILT][0] = 1;
    out_start[BUILT][0] = 1;
  endtask

  // Encodes the queued tokens as one packet and works out its output from
  // the flow's history as the bench has kept it
  task automatic build_tokens(int flow, bit end_marker, int trailer);
    byte unsigned output_bytes [$];
    int           valid;
    int           error;
    int           packet;
    int           in_index;
    int           out_index;
    int           count;
    int           source;
    logic [79:0]  beat_in;
    logic [83:0]  beat_out;

    // Bit stream
    build_bytes.delete();
    build_bits = 0;
    for (int t = 0; t < token_offset.size(); t++) begin
      if (token_offset[t] == 0) begin
        put_bits({3'b000, token_value[t]}, 9);
      end else begin
        if (token_offset[t] < 128) begin
          put_bits(11'(token_offset[t]) | 11'h180, 9);
        end else begin
          put_bits(11'h2, 2);
          put_bits(11'(token_offset[t]), 11);
        end
        put_length(token_length[t]);
      end
    end
    if (end_marker) begin
      put_bits(11'h180, 9);
    end
    if (build_bits > 0) begin
      put_bits(11'd0, 8 - build_bits);
    end
    repeat (trailer) begin
      build_bytes.push_back(8'($urandom_range(255)));
    end

    // Output
    valid = flow_history[flow].size();
    error = end_marker ? int'(ERR_NONE) : int'(ERR_TRUNCATED);
    for (int t = 0; t < token_offset.size() && error <= int'(ERR_TRUNCATED); t++) begin
      if (token_offset[t] > output_bytes.size() + valid) begin
        error = int'(ERR_OFFSET);
      end
      for (int i = 0; i < token_length[t] && error <= int'(ERR_TRUNCATED); i++) begin
        if (output_bytes.size() == MAX_OUTPUT) begin
          error = int'(ERR_OVERLONG);
        end else if (token_offset[t] == 0) begin
          output_bytes.push_back(token_value[t]);
        end else begin
          source = output_bytes.size() - token_offset[t];
          output_bytes.push_back(source >= 0 ? output_bytes[source] : flow_history[flow][valid + source]);
        end
      end
    end
    token_offset.delete();
    token_length.delete();
    token_value.delete();

    // History after the commit
    if (error != int'(ERR_NONE)) begin
      flow_history[flow].delete();
    end else begin
      foreach (output_bytes[i]) begin
        flow_history[flow].push_back(output_bytes[i]);
      end
      while (flow_history[flow].size() > 2048) begin
        void'(flow_history[flow].pop_front());
      end
    end
    flow_head[flow] = (flow_head[flow] + output_bytes.size()) % 2048;

    // Ingress beats
    packet = case_packets[BUILT];
    in_index = in_start[BUILT][packet];
    for (int first = 0; first < build_bytes.size() || first == 0; first += 8) begin
      count = build_bytes.size() - first < 8 ? build_bytes.size() - first : 8;
      beat_in = '0;
      for (int i = 0; i < count; i++) begin
        beat_in[8 * i +: 8] = build_bytes[first + i];
      end
      beat_in[71:64] = 8'hFF >> (8 - count);
      beat_in[72] = first + 8 >= build_bytes.size();
      beat_in[77:73] = 5'(flow);
      built_in[in_index] = beat_in;
      in_index++;
    end

    // Expected egress beats
    out_index = out_start[BUILT][packet];
    for (int first = 0; first < output_bytes.size() || first == 0; first += 8) begin
      count = output_bytes.size() - first < 8 ? output_bytes.size() - first : 8;
      beat_out = '0;
      for (int i = 0; i < count; i++) begin
        beat_out[8 * i +: 8] = output_bytes[first + i];
      end
      beat_out[71:64] = 8'hFF >> (8 - count);
      beat_out[72] = first + 8 >= output_bytes.size();
      beat_out[76:73] = 4'(flow);
      beat_out[80:78] = beat_out[72] ? 3'(error) : 3'd0;
      built_out[out_index] = beat_out;
      out_index++;
    end

    case_packets[BUILT] = packet + 1;
    in_start[BUILT][packet + 1] = in_index;
    out_start[BUILT][packet + 1] = out_index;
  endtask

  task automatic build_literals(int flow, int count, bit end_marker, int trailer);
    repeat (count) begin
      add_literal(8'($urandom_range(255)));
    end
    build_tokens(flow, end_marker, trailer);
  endtask

  // Matches that start before the packet, at every alignment of the head
  task automatic build_past_start(int flow);
    int valid;
    int produced;
    int offset;
    int length;
    valid = flow_history[flow].size();
    produced = 0;
    for (int t = 0; t < 24; t++) begin
      if (valid + produced < 2) begin
        add_literal(8'($urandom_range(255)));
        produced++;
        continue;
      end
      case ($urandom_range(5))
        0: offset = produced + 1 + $urandom_range(7);
        1: offset = 33 + $urandom_range(15);
        2: offset = $urandom_range(32, 1);
        3: offset = $urandom_range(2047, 128);
        4: offset = produced + $urandom_range(40, 1);
        default: offset = $urandom_range(127, 33);
      endcase
      if (offset > valid + produced) begin
        offset = valid + produced;
      end
      length = $urandom_range(3) == 0 ? $urandom_range(60, 8) : $urandom_range(7, 2);
      add_match(offset, length);
      produced += length;
      if ($urandom_range(1) == 0) begin
        add_literal(8'($urandom_range(255)));
        produced++;
      end
    end
    build_tokens(flow, 1'b1, 0);
  endtask

  // The aligned patterns draw from their own generator, so the rest of the
  // stress case stays as the seed gives it.
  int           single_packets = 0;
  int           group_first [$];
  int           single_head;
  logic [31:0]  single_random = 32'h2545_F491;

  function automatic int single_draw(int range);
    single_random ^= single_random << 13;
    single_random ^= single_random >> 17;
    single_random ^= single_random << 5;
    return int'(single_random[15:0]) % range;
  endfunction

  // Sent one at a time, packets reach the idle engines in turn, so every
  // engine starts packets of the flow at every head alignment. Every packet
  // adds at least 8 new literals, so no near-history load repeats the bytes
  // of the load before it on the same engine.
  task automatic build_single(int flow);
    int produced;
    int target;
    int literals;

    // Priming packet, from the head at 0 after the power-on reset
    repeat (64) begin
      add_literal(8'(single_draw(256)));
    end
    build_tokens(flow, 1'b1, 0);
    single_head = 64;

    // A copy of all 32 near-history bytes, then offsets 1 to 32 mixed
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int k = 0; k < SINGLE_PACKETS; k++) begin
        produced = 0;
        if (pattern == 0) begin
          add_match(32, 32);
          produced = 32;
        end else begin
          while (produced < 24) begin
            add_match(produced + 1 + single_draw(32 - produced), 2 + single_draw(4));
            produced += token_length[token_length.size() - 1];
          end
        end

        // Literals that bring the next head to the next alignment
        target = ((k + 1) / 4) % 8;
        literals = 8 + (((target - single_head - produced) % 8) + 8) % 8;
        repeat (literals) begin
          add_literal(8'(single_draw(256)));
        end
        build_tokens(flow, 1'b1, 0);
        single_head = (single_head + produced + literals) % 2048;
      end
    end
    single_packets = case_packets[BUILT];
  endtask

  // Literals that bring the flow's head to the given slot mod 8
  task automatic build_align(int flow, int alignment, int minimum);
    build_literals(flow, minimum + (((alignment - flow_head[flow] - minimum) % 8) + 8) % 8, 1'b1, 0);
  endtask

  // Four packets that copy their whole near history take the four idle
  // engines, and four packets of other flows follow, which can only wait
  // behind them. Flows 0 to 3 and 4 to 7 have their heads at different slots
  // mod 8, and flows 8 to 11 an empty history, so a waiting packet that took
  // the near-history buffer early would spoil the running packet's copy.
  task automatic build_waiting(bit empty_history);
    for (int flow = 0; flow < 4; flow++) begin
      add_match(32, 32);
      build_tokens(flow, 1'b1, 0);
    end
    for (int flow = 4; flow < 8; flow++) begin
      if (empty_history) begin
        build_literals(flow + 4, 3, 1'b0, 0);
      end else begin
        add_match(32, 32);
        build_tokens(flow, 1'b1, 0);
      end
    end
  endtask

  // Exactly 16,384 bytes, then a match, which must end the packet with code 3
  task automatic build_limit(int flow);
    add_literal(8'($urandom_range(255)));
    add_match(1, MAX_OUTPUT - 1);
    add_match(1, 2);
    build_tokens(flow, 1'b1, 0);
  endtask

  task automatic build_stress();
    build_start("stress");
    build_single(SINGLE_FLOW);

    // Histories of every length mod 8, then past-start copies on all flows
    for (int flow = 0; flow < build_flows; flow++) begin
      build_literals(flow, 40 + 8 * flow + flow % 8 + 3 * (flow / 8), 1'b1, 0);
    end
    for (int round = 0; round < build_rounds; round++) begin
      for (int flow = 0; flow < build_flows; flow++) begin
        build_past_start((flow + 5 * round) % FLOWS);
      end
    end

    // Long inputs, trailers and a long truncated packet
    for (int round = 0; round < build_rounds / 2; round++) begin
      for (int flow = 0; flow < build_flows / 4; flow++) begin
        build_literals(flow, 1500, 1'b1, 0);
      end
    end
    build_literals(5, 4000, 1'b1, 0);
    build_literals(6, 40, 1'b1, 4000);
    build_literals(7, 0, 1'b1, 2000);
    build_literals(9, 1200, 1'b0, 0);
    for (int flow = 0; flow < build_flows; flow++) begin
      build_past_start(flow);
    end

    // Packets waiting behind a near-history load, each group sent alone
    for (int flow = 0; flow < 8; flow++) begin
      build_align(flow, flow < 4 ? 3 : 5, 40);
    end
    for (int flow = 8; flow < 12; flow++) begin
      build_literals(flow, 5, 1'b0, 0);
    end
    for (int round = 0; round < build_rounds; round++) begin
      group_first.push_back(case_packets[BUILT]);
      build_waiting(round % 2 == 1);
    end

    // The output limit on four engines at once
    group_first.push_back(case_packets[BUILT]);
    for (int flow = 12; flow < 16; flow++) begin
      build_limit(flow);
    end
    group_first.push_back(case_packets[BUILT]);

    $display("CASE stress: %0d packets (%0d sent one at a time), %0d ingress beats, %0d egress beats",
             case_packets[BUILT], single_packets, in_start[BUILT][case_packets[BUILT]] - 1, out_start[BUILT][case_packets[BUILT]] - 1);
  endtask

  // One probe for each flow, each of which must fail with code 2 while the
  // flow's valid length is 0, and leaves it 0
  task automatic build_probes();
    build_start("probes");
    for (int flow = 0; flow < build_flows; flow++) begin
      repeat (1 + flow % 3) begin
        add_literal(8'($urandom_range(255)));
      end
      add_match(2 + flow % 3, 2);
      build_tokens(flow, 1'b1, 0);
    end
  endtask

  // Long copies at offset 8, one packet for each flow
  int           rate_first;

  task automatic build_copy_rate();
    rate_first = case_packets[BUILT];
    for (int flow = 0; flow < build_flows; flow++) begin
      repeat (RATE_LITERALS) begin
        add_literal(8'($urandom_range(255)));
      end
      add_match(RATE_LITERALS, RATE_LENGTH);
      build_tokens(flow, 1'b1, 0);
    end
  endtask

  // A long literal packet, three short ones for the idle engines, and a
  // late one that arrives while every engine runs
  int           choice_first;

  task automatic build_engine_choice();
    choice_first = case_packets[BUILT];
    build_literals(0, CHOICE_LONG, 1'b1, 0);
    for (int flow = 1; flow < 4; flow++) begin
      build_literals(flow, CHOICE_SHORT, 1'b1, 0);
    end
    build_literals(4, CHOICE_LATE, 1'b1, 0);
  endtask

  // Window copies, one packet of each kind on every engine in turn
  int           window_first;

  task automatic build_window_rate();
    window_first = case_packets[BUILT];
    for (int kind = 0; kind < 2; kind++) begin
      for (int flow = 0; flow < build_engines; flow++) begin
        repeat (WINDOW_LITERALS) begin
          add_literal(8'($urandom_range(255)));
        end
        if (kind == 0) begin
          add_match(WINDOW_OFFSET, WINDOW_LONG);
        end else begin
          repeat (WINDOW_REPEATS) begin
            add_match(WINDOW_OFFSET, WINDOW_SHORT);
          end
        end
        build_tokens(flow, 1'b1, 0);
      end
    end
  endtask

  // A packet for the head of the egress order, four long outputs from
  // short inputs, then a late packet of literals
  int           tie_first;

  task automatic build_engine_tie();
    tie_first = case_packets[BUILT];
    repeat (RATE_LITERALS) begin
      add_literal(8'($urandom_range(255)));
    end
    add_match(RATE_LITERALS, TIE_FIRST);
    build_tokens(10, 1'b1, 0);
    for (int flow = 5; flow < 5 + build_engines; flow++) begin
      repeat (RATE_LITERALS) begin
        add_literal(8'($urandom_range(255)));
      end
      add_match(RATE_LITERALS, TIE_LENGTH);
      build_tokens(flow, 1'b1, 0);
    end
    build_literals(5 + build_engines, TIE_LATE, 1'b1, 0);
  endtask

  // Flows 3 and 11 share bank 3, flows 2 and 10 bank 2
  int           contention_first;
  int           contention_flows [4] = '{3, 11, 2, 10};

  task automatic build_contention();
    int produced;
    contention_first = case_packets[BUILT];
    for (int packet = 0; packet < build_engines; packet++) begin
      produced = 0;
      repeat (CONTENTION_MATCHES) begin
        add_match($urandom_range(CONTENTION_LENGTH, produced + 33), 2);
        produced += 2;
      end
      build_tokens(contention_flows[packet], 1'b1, 0);
    end
    for (int packet = 0; packet < build_engines; packet++) begin
      add_match(CONTENTION_LENGTH, CONTENTION_LENGTH);
      build_tokens(contention_flows[packet], 1'b1, 0);
    end
  endtask

  // For each flow a fill, a long copy and short copies, all from the
  // history. The fill gives 2,048 + flow mod 8 bytes, so in a run of its
  // own, from heads at 0, the copies start at every alignment of a row.
  int           history_first;

  task automatic build_history_rate();
    history_first = case_packets[BUILT];
    for (int flow = 0; flow < build_flows; flow++) begin
      repeat (HISTORY_FILL) begin
        add_literal(8'($urandom_range(255)));
      end
      add_match(HISTORY_FILL, HISTORY_LENGTH - HISTORY_FILL + flow % 8);
      build_tokens(flow, 1'b1, 0);

      add_match(HISTORY_LONG_OFFSET, HISTORY_LONG);
      build_tokens(flow, 1'b1, 0);

      repeat (HISTORY_LITERALS) begin
        add_literal(8'($urandom_range(255)));
      end
      repeat (HISTORY_REPEATS) begin
        add_match(HISTORY_SHORT_OFFSET, HISTORY_SHORT);
      end
      build_tokens(flow, 1'b1, 0);
    end
  endtask

  // Built at time zero, outside the timed sequence, so that the long builder
  // code is not compiled into the sequence's coroutine
  initial begin
    string name;
    int    build_seed;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("seed=%d", build_seed)) begin
      build_seed = 1;
    end
    void'($urandom(build_seed));
    build_flows = FLOWS;
    build_engines = ENGINES;
    build_rounds = 4;
    if (name == "stress") begin
      build_stress();
    end else begin
      build_probes();
    end
    if (name == "history" || name == "copy_rate") begin
      build_copy_rate();
    end
    if (name == "history" || name == "window_rate") begin
      build_window_rate();
    end
    if (name == "history" || name == "contention") begin
      build_contention();
    end
    if (name == "history" || name == "history_rate") begin
      build_history_rate();
    end
    if (name == "sameflow" || name == "engine_choice") begin
      build_engine_choice();
    end
    if (name == "sameflow" || name == "engine_tie") begin
      build_engine_tie();
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    core_period = 8.51;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    forever begin
      #(core_period / 2.0);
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
    core_cycles <= core_cycles + 1;
  end

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  logic [79:0] send_queue [$];
  int          ingress_gap_percent = 0;
  bit          present_next = 1'b0;

  initial begin
    ingress_tvalid = 1'b0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tlast = 1'b0;
    ingress_tuser = '0;
    forever begin
      @(posedge clk_core);
      if (ingress_tvalid && ingress_tready && rst_core_n && send_queue.size() > 0) begin
        void'(send_queue.pop_front());
        present_next = 1'b0;
      end
      #(DRIVE_DELAY);
      if (send_queue.size() == 0) begin
        ingress_tvalid = 1'b0;
      end else if (ingress_tvalid || present_next || $urandom_range(99) >= ingress_gap_percent) begin
        ingress_tvalid = 1'b1;
        ingress_tdata = send_queue[0][63:0];
        ingress_tkeep = send_queue[0][71:64];
        ingress_tlast = send_queue[0][72];
        ingress_tuser = send_queue[0][77:73];
      end
    end
  end

  // ==========================================================================
  // Ingress checks
  // ==========================================================================

  bit awaiting_ready = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n && ingress_tready) begin
      fail("ingress_tready is high while rst_core_n is asserted");
    end
    if (rst_core_n && ingress_tready && awaiting_ready) begin
      first_cycle_accesses += int'(ingress_tvalid);
      awaiting_ready = 1'b0;
    end
  end

  // First and last beat of every packet taken by the ingress
  bit  ingress_open = 1'b0;
  real ingress_start_ns = 0.0;
  real ingress_first_ns [$];
  real ingress_last_ns  [$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ingress_open = 1'b0;
    end else if (ingress_tvalid && ingress_tready) begin
      if (!ingress_open) begin
        ingress_start_ns = $realtime;
        ingress_first_ns.push_back($realtime);
      end
      if (ingress_tlast) begin
        ingress_last_ns.push_back($realtime);
      end
      ingress_open = !ingress_tlast;
    end
  end

  // ==========================================================================
  // Egress ready
  // ==========================================================================

  int ready_mode = 0;
  int ready_percent = 0;
  int ready_stretch = 0;
  bit ready_force_low = 1'b0;
  bit ready_force_high = 1'b0;

  initial begin
    egress_tready = 1'b0;
    ready_stretch = 0;
    forever begin
      @(posedge clk_egress);
      #(DRIVE_DELAY);
      if (ready_force_low) begin
        egress_tready = 1'b0;
      end else if (ready_force_high || ready_mode == READY_ALWAYS) begin
        egress_tready = 1'b1;
      end else if (ready_mode == READY_RANDOM) begin
        egress_tready = $urandom_range(99) < ready_percent;
      end else begin
        // Long stalls, mid-packet too, with short bursts between
        if (ready_stretch > 0) begin
          ready_stretch--;
        end else begin
          egress_tready = !egress_tready;
          ready_stretch = egress_tready ? $urandom_range(40, 1) : $urandom_range(150, 10);
        end
      end
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int          expect_slot   [$];
  int          expect_packet [$];
  int          head_beat = 0;
  int          old_packets = 0;
  int          core_reset_edge = 0;
  bit          resync = 1'b0;
  logic [83:0] resync_beats  [$];

  // Throughput of the workload run
  bit          measure = 1'b0;
  int          warmup_packets = 0;
  real         measure_first_ns = 0.0;
  real         measure_last_ns = 0.0;
  longint      measure_bytes = 0;

  function automatic logic [83:0] expected_beat(int offset);
    return out_beat(expect_slot[0], out_start[expect_slot[0]][expect_packet[0]] + offset);
  endfunction

  function automatic int expected_length(int position);
    int slot;
    int packet;
    slot = expect_slot[position];
    packet = expect_packet[position];
    return out_start[slot][packet + 1] - out_start[slot][packet];
  endfunction

  function automatic bit beat_matches(logic [83:0] expected, logic [83:0] seen);
    if (expected[80:64] != seen[80:64]) begin
      return 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      if (expected[64 + i] && expected[8 * i +: 8] != seen[8 * i +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit abort_like(logic [83:0] beat);
    return beat[71:64] == 8'h00 && beat[72] && beat[80:78] == ERR_ABORT && !beat[77];
  endfunction

  function automatic string beat_text(logic [83:0] beat);
    return $sformatf("tdata %016h tkeep %02h tlast %0d tuser %02h", beat[63:0], beat[71:64], beat[72], beat[80:73]);
  endfunction

  function automatic string head_text();
    return $sformatf("case %s packet %0d beat %0d", case_name[expect_slot[0]], expect_packet[0], head_beat);
  endfunction

  task automatic queue_case(int slot, int first, int count);
    for (int packet = first; packet < first + count; packet++) begin
      for (int i = in_start[slot][packet]; i < in_start[slot][packet + 1]; i++) begin
        send_queue.push_back(in_beat(slot, i));
      end
      expect_slot.push_back(slot);
      expect_packet.push_back(packet);
      packets_queued++;
    end
  endtask

  // After a core reset: the probes, then the fresh case that starts from
  // empty histories
  task automatic queue_recovery(int fresh_packets);
    queue_case(BUILT, 0, case_packets[BUILT]);
    queue_case(FRESH, 0, fresh_packets);
  endtask

  task automatic drop_head();
    int slot;
    int packet;
    slot = expect_slot.pop_front();
    packet = expect_packet.pop_front();
    packets_dropped++;
    beats_expected += head_beat;
    head_beat = 0;
  endtask

  task automatic drop_old();
    while (old_packets > 0) begin
      drop_head();
      old_packets--;
    end
  endtask

  task automatic packet_done();
    int slot;
    int packet;
    slot = expect_slot.pop_front();
    packet = expect_packet.pop_front();
    done_ns[slot][packet] = $realtime;
    packets_seen++;
    beats_expected += out_start[slot][packet + 1] - out_start[slot][packet];
    errors_expected += int'(packet_error(slot, packet) != 0);
    head_beat = 0;
  endtask

  task automatic count_measure(int slot, int packet, logic [83:0] beat);
    if (!measure || slot != MAIN || packet < warmup_packets) begin
      return;
    end
    if (packet == warmup_packets && head_beat == 0) begin
      measure_first_ns = $realtime;
    end
    measure_bytes += keep_bytes(beat[71:64]);
    measure_last_ns = $realtime;
  endtask

  // A beat taken by the egress, in order against the expected stream
  task automatic take_beat(logic [83:0] beat, int first_edge);
    logic [83:0] expected;

    beats_seen++;
    if (verbose) begin
      $display("BEAT %0.3f ns %s", $realtime, beat_text(beat));
    end
    if (beat[72] && beat[80:78] != 3'd0) begin
      errors_seen++;
    end

    // Stream rules that hold for every beat
    if (!beat[72] && beat[71:64] != 8'hFF) begin
      fail($sformatf("egress beat before the last carries tkeep %02h", beat[71:64]));
    end
    if ((beat[71:64] & (beat[71:64] + 8'd1)) != 8'h00) begin
      fail($sformatf("egress tkeep %02h is not contiguous from bit 0", beat[71:64]));
    end
    if (!beat[72] && beat[80:78] != 3'd0) begin
      fail($sformatf("egress beat before the last carries error code %0d", beat[80:78]));
    end

    // After a core reset: the open packet may go on for the beats already
    // loaded, then one abort beat closes it.
    if (old_packets > 0) begin
      if (head_beat > 0 && abort_like(beat)) begin
        expected = expected_beat(0);
        if (beat[76:73] != expected[76:73]) begin
          fail($sformatf("abort beat carries flow %0d, the open packet is of flow %0d", beat[76:73], expected[76:73]));
        end
        aborts_seen++;
        beats_expected++;
        errors_expected++;
        drop_old();
        return;
      end
      if (first_edge - core_reset_edge <= CORE_RESET_WINDOW && beat_matches(expected_beat(head_beat), beat)) begin
        head_beat++;
        if (beat[72]) begin
          packet_done();
          old_packets--;
        end
        return;
      end
      if (head_beat > 0) begin
        fail($sformatf("after the core reset %s is open and needs an abort beat, seen %s", head_text(), beat_text(beat)));
      end
      drop_old();
    end

    // After an egress reset: the next packet must be a whole expected one
    if (resync) begin
      resync_beats.push_back(beat);
      if (beat[72]) begin
        resolve_resync();
      end
      return;
    end

    if (expect_slot.size() == 0) begin
      fail($sformatf("egress beat with no packet expected: %s", beat_text(beat)));
      return;
    end
    expected = expected_beat(head_beat);
    if (!beat_matches(expected, beat)) begin
      fail($sformatf("egress mismatch at %s: expected %s, seen %s", head_text(), beat_text(expected), beat_text(beat)));
    end
    count_measure(expect_slot[0], expect_packet[0], beat);
    head_beat++;
    if (expected[72] || beat[72]) begin
      packet_done();
    end
  endtask

  task automatic resolve_resync();
    int found;
    found = -1;
    for (int position = 0; position < expect_slot.size() && found < 0; position++) begin
      int slot;
      int first;
      bit same;
      slot = expect_slot[position];
      first = out_start[slot][expect_packet[position]];
      same = expected_length(position) == resync_beats.size();
      for (int i = 0; i < resync_beats.size() && same; i++) begin
        same = beat_matches(out_beat(slot, first + i), resync_beats[i]);
      end
      if (same) begin
        found = position;
      end
    end
    if (found < 0) begin
      fail($sformatf("the first packet after the egress reset (%0d beats, first %s) is no whole expected packet",
                     resync_beats.size(), beat_text(resync_beats[0])));
    end else begin
      repeat (found) begin
        drop_head();
      end
      packet_done();
    end
    resync = 1'b0;
    resync_beats.delete();
  endtask

  // ==========================================================================
  // Egress checks
  // ==========================================================================

  bit          hold_pending = 1'b0;
  logic [83:0] held_beat;
  int          beat_first_edge = 0;

  always @(posedge clk_egress) begin
    logic [83:0] beat;
    egress_edges++;
    beat = {3'b000, egress_tuser, egress_tlast, egress_tkeep, egress_tdata};
    if (!rst_egress_n) begin
      if (egress_tvalid) begin
        fail("egress_tvalid is high while rst_egress_n is asserted");
      end
      hold_pending = 1'b0;
    end else begin
      if (hold_pending && !egress_tvalid) begin
        fail($sformatf("egress_tvalid fell before the presented beat was taken: %s", beat_text(held_beat)));
      end else if (hold_pending && beat != held_beat) begin
        fail($sformatf("presented beat changed before it was taken: %s became %s", beat_text(held_beat), beat_text(beat)));
      end
      if (egress_tvalid && !hold_pending) begin
        beat_first_edge = egress_edges;
        if (!rst_core_n && egress_edges - core_reset_edge > CORE_RESET_WINDOW && !abort_like(beat)) begin
          fail($sformatf("beat presented while rst_core_n is asserted: %s", beat_text(beat)));
        end
      end
      if (egress_tvalid && egress_tready) begin
        take_beat(beat, beat_first_edge);
      end
      hold_pending = egress_tvalid && !egress_tready;
      held_beat = beat;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_start();
    if (verbose) begin
      $display("RESET %0.3f ns rst_core_n", $realtime);
    end
    rst_core_n = 1'b0;
    core_resets++;
    awaiting_ready = 1'b1;
    #0.01;
    if (ingress_tready) begin
      fail("ingress_tready did not fall with rst_core_n");
    end
    old_packets = expect_slot.size();
    core_reset_edge = egress_edges;
    resync = 1'b0;
    resync_beats.delete();
    send_queue.delete();
    present_next = 1'b1;
  endtask

  task automatic egress_reset_start();
    rst_egress_n = 1'b0;
    egress_resets++;
    #0.01;
    if (egress_tvalid) begin
      fail("egress_tvalid did not fall with rst_egress_n");
    end
    hold_pending = 1'b0;
    drop_old();
    if (head_beat > 0) begin
      drop_head();
    end
    beats_expected += resync_beats.size();
    resync = 1'b1;
    resync_beats.delete();
  endtask

  task automatic both_reset_start();
    rst_core_n = 1'b0;
    rst_egress_n = 1'b0;
    both_resets++;
    awaiting_ready = 1'b1;
    #0.01;
    if (ingress_tready) begin
      fail("ingress_tready did not fall with rst_core_n");
    end
    if (egress_tvalid) begin
      fail("egress_tvalid did not fall with rst_egress_n");
    end
    hold_pending = 1'b0;
    old_packets = 0;
    while (expect_slot.size() > 0) begin
      drop_head();
    end
    resync = 1'b0;
    resync_beats.delete();
    send_queue.delete();
    present_next = 1'b1;
  endtask

  // Reset pulses of exactly the length given, from the moment of the call
  task automatic core_reset_pulse(real length);
    core_reset_start();
    #(length - 0.01);
    rst_core_n = 1'b1;
  endtask

  task automatic egress_reset_pulse(real length);
    egress_reset_start();
    #(length - 0.01);
    rst_egress_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length);
    both_reset_start();
    #(length - 0.01);
    rst_core_n = 1'b1;
    rst_egress_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_egress(int cycles);
    repeat (cycles) begin
      @(posedge clk_egress);
    end
  endtask

  function automatic string progress_text();
    if (expect_slot.size() == 0) begin
      return $sformatf("%0d beats unsent", send_queue.size());
    end
    return $sformatf("%0d packets outstanding, next %s, %0d beats unsent", expect_slot.size(), head_text(), send_queue.size());
  endfunction

  // Waits until every queued packet has left, then checks that the egress stays quiet
  task automatic wait_done(int limit_cycles);
    int start;
    start = core_cycles;
    while (expect_slot.size() > 0 || send_queue.size() > 0 || resync) begin
      @(posedge clk_egress);
      if (core_cycles - start > limit_cycles) begin
        fail($sformatf("no progress within %0d clk_core cycles: %s", limit_cycles, progress_text()));
        finish_run();
      end
    end
    wait_egress(200);
  endtask

  // Waits for the egress to take a given number of beats
  task automatic wait_beats(int count);
    int target;
    int start;
    target = beats_seen + count;
    start = core_cycles;
    while (beats_seen < target) begin
      @(posedge clk_egress);
      if (core_cycles - start > 200000) begin
        fail($sformatf("egress stalled: %s", progress_text()));
        finish_run();
      end
    end
  endtask

  // Waits for an egress edge at which a beat is taken inside an open packet
  task automatic wait_mid_packet();
    int start;
    start = core_cycles;
    do begin
      @(posedge clk_egress);
      if (core_cycles - start > 200000) begin
        fail($sformatf("no open packet at the egress: %s", progress_text()));
        finish_run();
      end
    end while (!(egress_tvalid && egress_tready && !egress_tlast));
  endtask

  // Waits for an egress edge that takes the last beat of a packet
  task automatic wait_packet_end();
    int start;
    start = core_cycles;
    do begin
      @(posedge clk_egress);
      if (core_cycles - start > 200000) begin
        fail($sformatf("no packet end at the egress: %s", progress_text()));
        finish_run();
      end
    end while (!(egress_tvalid && egress_tready && egress_tlast));
  endtask

  // A reset edge that fell on a clock edge or a drive time of this bench would
  // leave the order of events to the simulator, so such times are skipped.
  function automatic bit clashes(longint picoseconds);
    longint half;
    half = longint'(core_period * 500.0);
    return picoseconds % half == 0 || (picoseconds - 1000) % half == 0
        || (picoseconds - 3137) % 4000 == 0 || (picoseconds - 4137) % 4000 == 0;
  endfunction

  task automatic delay_clear(real nanoseconds);
    longint target;
    longint length;
    target = longint'(($realtime + nanoseconds) * 1000.0);
    length = longint'(reset_length * 1000.0);
    while (clashes(target) || clashes(target + length) || clashes(target + 10)) begin
      target++;
    end
    #(target / 1000.0 - $realtime);
  endtask

  task automatic wait_transfer();
    do begin
      @(posedge clk_egress);
    end while (!(egress_tvalid && egress_tready));
  endtask

  task automatic traffic(int gap_percent, int mode, int percent);
    ingress_gap_percent = gap_percent;
    ready_mode = mode;
    ready_percent = percent;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_case(string name);
    load_case(MAIN, name);
    traffic(25, READY_RANDOM, 70);
    queue_case(MAIN, 0, case_packets[MAIN]);
    wait_done(400000);
  endtask

  task automatic run_workload();
    int stats [9];
    real cycles;
    int figure;

    load_case(MAIN, "workload");
    require_file({case_dir, "/workload.stats.hex"});
    $readmemh({case_dir, "/workload.stats.hex"}, stats);
    if (stats[0] != out_bytes[MAIN] || stats[2] != case_packets[MAIN]) begin
      fail($sformatf("workload.stats.hex gives %0d bytes in %0d packets, the case holds %0d bytes in %0d packets",
                     stats[0], stats[2], out_bytes[MAIN], case_packets[MAIN]));
    end
    warmup_packets = stats[3];
    if (warmup_packets < 1 || warmup_packets >= case_packets[MAIN]) begin
      fail($sformatf("warm-up of %0d packets out of %0d", warmup_packets, case_packets[MAIN]));
      finish_run();
    end
    measure = 1'b1;
    traffic(0, READY_ALWAYS, 100);
    queue_case(MAIN, 0, case_packets[MAIN]);
    wait_done(800000);

    cycles = (measure_last_ns - measure_first_ns) / core_period;
    if (cycles < 1.0) begin
      fail("no throughput interval was measured");
      finish_run();
    end
    figure = int'(real'(measure_bytes) * 1000.0 / cycles);
    $display("WORKLOAD %0d packets (%0d warm-up, %0d output bytes), %0d output bytes from %0d input bytes",
             stats[2], stats[3], stats[4], stats[0], stats[1]);
    $display("WORKLOAD compression ratio %0.3f, literal share %0.3f, mean match length %0.3f, past-start copies per packet %0.3f",
             stats[5] / 1000.0, stats[6] / 1000.0, stats[7] / 1000.0, stats[8] / 1000.0);
    $display("WORKLOAD measured %0d bytes in %0.1f clk_core cycles after the warm-up", measure_bytes, cycles);
    $display("FIGURE egress_bytes_per_kcycle %0d", figure);
  endtask

  task automatic run_backpressure();
    load_case(MAIN, "workload");
    traffic(30, READY_STRETCH, 0);
    queue_case(MAIN, 0, case_packets[MAIN] < BACKPRESSURE_PACKETS ? case_packets[MAIN] : BACKPRESSURE_PACKETS);
    wait_done(800000);
  endtask

  // Core reset alone, four ways, each followed by the fresh case
  task automatic run_core_reset();
    int aborts_before;

    load_case(MAIN, "history");
    load_case(FRESH, "fresh");
    traffic(20, READY_RANDOM, 60);
    queue_case(MAIN, 0, case_packets[MAIN]);

    // Mid-traffic with random backpressure
    wait_beats(60);
    delay_clear($urandom_range(7000) / 1000.0);
    core_reset_pulse(reset_length);
    queue_recovery(case_packets[FRESH]);
    wait_done(200000);

    // egress_tready held low on a beat inside a packet for the whole reset
    delay_clear(2.0);
    core_reset_pulse(reset_length);
    queue_recovery(case_packets[FRESH]);
    wait_beats(20);
    wait_mid_packet();
    ready_force_low = 1'b1;
    wait_egress(3);
    delay_clear(2.0);
    aborts_before = aborts_seen;
    core_reset_pulse(reset_length);
    queue_recovery(case_packets[FRESH]);
    wait_egress(6);
    ready_force_low = 1'b0;
    wait_done(200000);
    if (aborts_seen != aborts_before + 1) begin
      fail("no abort beat followed the packet open at the core reset");
    end

    // A longer reset: the held beat and the abort beat leave while it lasts
    delay_clear(2.0);
    core_reset_pulse(reset_length);
    queue_recovery(case_packets[FRESH]);
    wait_beats(20);
    wait_mid_packet();
    ready_force_low = 1'b1;
    wait_egress(2);
    delay_clear(2.0);
    aborts_before = aborts_seen;
    core_reset_start();
    wait_egress(8);
    ready_force_low = 1'b0;
    wait_egress(16);
    if (aborts_seen != aborts_before + 1) begin
      fail("the abort beat did not leave while rst_core_n was asserted");
    end
    queue_recovery(case_packets[FRESH]);
    delay_clear(1.5);
    rst_core_n = 1'b1;
    wait_done(200000);

    // Idle, with no packet open: no abort beat may follow
    aborts_before = aborts_seen;
    delay_clear(2.0);
    core_reset_pulse(reset_length);
    queue_recovery(case_packets[FRESH]);
    wait_done(200000);
    if (aborts_seen != aborts_before) begin
      fail("an abort beat followed a core reset with no packet open");
    end
    check_first_accesses();
  endtask

  task automatic check_first_accesses();
    if (first_cycle_accesses != core_resets + both_resets) begin
      fail($sformatf("only %0d of %0d core resets ended with an ingress access in the first cycle",
                     first_cycle_accesses, core_resets + both_resets));
    end
  endtask

  // Egress reset alone, inside and between packets, with the histories kept
  task automatic run_egress_reset();
    load_case(MAIN, "workload");
    traffic(20, READY_RANDOM, 70);
    queue_case(MAIN, 0, case_packets[MAIN]);
    for (int round = 0; round < 6; round++) begin
      wait_beats(150);
      case (round % 3)
        0: begin
          wait_mid_packet();
          delay_clear(DRIVE_DELAY + $urandom_range(6000) / 1000.0);
        end
        1: begin
          wait_packet_end();
          delay_clear(DRIVE_DELAY + $urandom_range(6000) / 1000.0);
        end
        default: begin
          wait_mid_packet();
          ready_force_low = 1'b1;
          wait_egress(4);
          delay_clear(2.0);
        end
      endcase
      ready_force_low = 1'b0;
      ready_force_high = 1'b1;
      egress_reset_pulse(reset_length);
      wait_egress(20);
      ready_force_high = 1'b0;
    end
    wait_done(800000);
  endtask

  // Each reset kind, asserted at 1 ns steps over three egress periods after
  // an egress transfer
  task automatic run_reset_sweep();
    int steps;
    int sweep_packets;
    steps = 24;
    load_case(MAIN, "workload");
    load_case(FRESH, "fresh");
    sweep_packets = case_packets[FRESH] < SWEEP_PACKETS ? case_packets[FRESH] : SWEEP_PACKETS;
    traffic(20, READY_RANDOM, 75);

    // Egress reset alone, on the running workload
    queue_case(MAIN, 0, case_packets[MAIN]);
    for (int step = 0; step < steps; step++) begin
      wait_beats($urandom_range(60, 20));
      wait_transfer();
      delay_clear(step + 0.25);
      egress_reset_pulse(reset_length);
    end
    wait_done(800000);

    // Core reset alone and both together, each followed by the fresh case
    delay_clear(2.0);
    core_reset_pulse(reset_length);
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < steps; step++) begin
        queue_recovery(sweep_packets);
        wait_beats($urandom_range(40, 4));
        wait_transfer();
        delay_clear(step + 0.25);
        if (kind == 0) begin
          core_reset_pulse(reset_length);
        end else begin
          both_reset_pulse(reset_length);
        end
        queue_recovery(sweep_packets);
        wait_done(200000);
        delay_clear(2.0);
        core_reset_pulse(reset_length);
      end
    end
    queue_recovery(case_packets[FRESH]);
    wait_done(200000);
    check_first_accesses();
  endtask

  task automatic run_stress();
    traffic(20, READY_RANDOM, 70);

    // Aligned patterns, each packet sent after the one before has left
    for (int packet = 0; packet < single_packets; packet++) begin
      queue_case(BUILT, packet, 1);
      wait_done(20000);
    end

    queue_case(BUILT, single_packets, group_first[0] - single_packets);
    wait_done(400000);

    // Groups that need every engine idle at their start
    for (int group = 0; group + 1 < group_first.size(); group++) begin
      queue_case(BUILT, group_first[group], group_first[group + 1] - group_first[group]);
      wait_done(100000);
    end
  endtask

  // Each packet alone, from its first ingress beat to its last egress beat
  task automatic run_copy_rate();
    real cycles;
    int  worst;
    int  over;
    traffic(0, READY_ALWAYS, 100);
    worst = 0;
    over = 0;
    for (int flow = 0; flow < build_flows; flow++) begin
      queue_case(BUILT, rate_first + flow, 1);
      wait_done(4 * RATE_BOUND_CYCLES);
      cycles = (done_ns[BUILT][rate_first + flow] - ingress_start_ns) / core_period;
      $display("RATE flow %0d (bank %0d): %0d clk_core cycles for %0d output bytes, %0.2f bytes a cycle, bound %0d",
               flow, flow % 8, int'(cycles), RATE_LITERALS + RATE_LENGTH,
               real'(RATE_LITERALS + RATE_LENGTH) / cycles, RATE_BOUND_CYCLES);
      if (int'(cycles) > worst) begin
        worst = int'(cycles);
      end
      over += int'(cycles > real'(RATE_BOUND_CYCLES));
    end
    $display("RATE worst %0d clk_core cycles against the cycle model's %0d", worst, RATE_MODEL_CYCLES);
    if (over > 0) begin
      fail($sformatf("copy rate: %0d of %0d packets took over %0d clk_core cycles, the worst %0d",
                     over, build_flows, RATE_BOUND_CYCLES, worst));
    end
  endtask

  // Y must run beside P0 on an engine with fewer input words than P0's
  task automatic run_engine_choice();
    real cycles;
    traffic(0, READY_ALWAYS, 100);
    queue_case(BUILT, choice_first, 5);
    wait_done(4 * CHOICE_LONG);
    cycles = (done_ns[BUILT][choice_first + 4] - done_ns[BUILT][choice_first + 3]) / core_period;
    $display("CHOICE Y left %0d clk_core cycles after P3, P3 %0d cycles after P0, bound %0d",
             int'(cycles), int'((done_ns[BUILT][choice_first + 3] - done_ns[BUILT][choice_first]) / core_period),
             CHOICE_BOUND_CYCLES);
    if (cycles > real'(CHOICE_BOUND_CYCLES)) begin
      fail($sformatf("engine choice: Y left %0d clk_core cycles after P3, over the bound of %0d",
                     int'(cycles), CHOICE_BOUND_CYCLES));
    end
  endtask

  // Each packet alone, against the cycle model
  task automatic run_window_rate();
    real cycles;
    int  model;
    int  bound;
    int  over;
    traffic(0, READY_ALWAYS, 100);
    over = 0;
    for (int packet = 0; packet < 2 * build_engines; packet++) begin
      model = packet < build_engines ? WINDOW_LONG_MODEL : WINDOW_SHORT_MODEL;
      bound = (model * 104 + 99) / 100;
      queue_case(BUILT, window_first + packet, 1);
      wait_done(4 * bound);
      cycles = (done_ns[BUILT][window_first + packet] - ingress_start_ns) / core_period;
      $display("WINDOW packet %0d: %0d literals and %s at offset %0d, %0d clk_core cycles, cycle model %0d, bound %0d",
               packet, WINDOW_LITERALS,
               packet < build_engines ? $sformatf("a copy of %0d", WINDOW_LONG) : $sformatf("%0d copies of %0d", WINDOW_REPEATS, WINDOW_SHORT),
               WINDOW_OFFSET, int'(cycles), model, bound);
      over += int'(cycles > real'(bound));
    end
    if (over > 0) begin
      fail($sformatf("window copy rate: %0d of %0d packets over the bound", over, 2 * build_engines));
    end
  endtask

  // The late packet must not wait for an idle engine
  task automatic run_engine_tie();
    int  first;
    int  late;
    int  beats;
    int  bound;
    int  start;
    real cycles;
    traffic(0, READY_ALWAYS, 100);
    ready_force_low = 1'b1;
    first = ingress_last_ns.size();
    late = tie_first + build_engines + 1;
    queue_case(BUILT, tie_first, 1);
    wait_core(TIE_FIRST);
    queue_case(BUILT, tie_first + 1, build_engines);
    while (send_queue.size() > 0) begin
      @(posedge clk_core);
    end
    wait_core(TIE_FILL_CYCLES);

    beats = in_start[BUILT][late + 1] - in_start[BUILT][late];
    bound = (8 * beats + 3) / 4 + TIE_MARGIN_CYCLES;
    queue_case(BUILT, late, 1);
    start = core_cycles;
    while (send_queue.size() > 0 && core_cycles - start < 4 * bound) begin
      @(posedge clk_core);
    end
    ready_force_low = 1'b0;
    wait_done(8 * TIE_LENGTH);

    cycles = (ingress_last_ns[first + build_engines + 1] - ingress_first_ns[first + build_engines + 1]) / core_period;
    $display("TIE late packet of %0d beats taken in %0d clk_core cycles from its first beat to its last, bound %0d",
             beats, int'(cycles), bound);
    if (cycles > real'(bound)) begin
      fail($sformatf("engine tie: the late packet took %0d clk_core cycles from its first ingress beat to its last, over the bound of %0d",
                     int'(cycles), bound));
    end
  endtask

  // Two rounds of four packets, all at once
  task automatic run_contention();
    int  first;
    int  packet;
    traffic(0, READY_ALWAYS, 100);
    for (int round = 0; round < 2; round++) begin
      first = ingress_first_ns.size();
      queue_case(BUILT, contention_first + round * build_engines, build_engines);
      wait_done(40 * CONTENTION_LENGTH);
      for (int k = 0; k < build_engines; k++) begin
        packet = contention_first + round * build_engines + k;
        $display("CONTENTION round %0d flow %0d (bank %0d): %0d clk_core cycles", round, contention_flows[k],
                 contention_flows[k] % 8, int'((done_ns[BUILT][packet] - ingress_first_ns[first + k]) / core_period));
      end
    end
  endtask

  // Each packet alone, the copies after their fill has left the egress
  task automatic run_history_rate();
    real   cycles;
    int    packet;
    int    model  [2];
    int    bound  [2];
    string shape  [2];
    string name   [2];
    real   worst  [2];
    int    over   [2];
    model = '{HISTORY_LONG_MODEL, HISTORY_SHORT_MODEL};
    shape[0] = $sformatf("a copy of %0d at offset %0d", HISTORY_LONG, HISTORY_LONG_OFFSET);
    shape[1] = $sformatf("%0d literals and %0d copies of %0d at offset %0d", HISTORY_LITERALS, HISTORY_REPEATS,
                         HISTORY_SHORT, HISTORY_SHORT_OFFSET);
    name[0] = "long";
    name[1] = "short";
    for (int kind = 0; kind < 2; kind++) begin
      bound[kind] = model[kind] + HISTORY_LATENCY;
      worst[kind] = 0.0;
      over[kind] = 0;
    end
    traffic(0, READY_ALWAYS, 100);

    for (int flow = 0; flow < build_flows; flow++) begin
      packet = history_first + 3 * flow;
      queue_case(BUILT, packet, 1);
      wait_done(4 * HISTORY_LENGTH);
      for (int kind = 0; kind < 2; kind++) begin
        queue_case(BUILT, packet + 1 + kind, 1);
        wait_done(4 * bound[kind]);
        cycles = (done_ns[BUILT][packet + 1 + kind] - ingress_start_ns) / core_period;
        $display("HISTORY flow %0d (bank %0d): %s, %0.1f clk_core cycles, cycle model %0d, bound %0d",
                 flow, flow % 8, shape[kind], cycles, model[kind], bound[kind]);
        if (cycles > worst[kind]) begin
          worst[kind] = cycles;
        end
        over[kind] += int'(cycles > real'(bound[kind]));
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      $display("HISTORY worst %0.1f clk_core cycles for the %s copies against the cycle model's %0d",
               worst[kind], name[kind], model[kind]);
      if (over[kind] > 0) begin
        fail($sformatf("history copy rate: %0d of %0d packets of %s copies took over %0d clk_core cycles, the worst %0.1f",
                       over[kind], build_flows, name[kind], bound[kind], worst[kind]));
      end
    end
  endtask

  // Both resets together at the minimum length under random ingress
  task automatic run_both_reset();
    load_case(MAIN, "history");
    load_case(FRESH, "fresh");
    traffic(40, READY_RANDOM, 50);
    queue_case(MAIN, 0, case_packets[MAIN]);
    wait_beats(80);
    delay_clear($urandom_range(8000) / 1000.0);
    both_reset_pulse(reset_length);
    queue_recovery(case_packets[FRESH]);
    wait_beats(30);
    delay_clear($urandom_range(8000) / 1000.0);
    both_reset_pulse(reset_length);
    queue_recovery(case_packets[FRESH]);
    wait_done(200000);

    // Once more in the test mode, whose reset bypasses the synchronizers
    scan_mode = 1'b1;
    delay_clear(2.0);
    both_reset_pulse(reset_length);
    queue_recovery(case_packets[FRESH]);
    wait_core(8);
    scan_mode = 1'b0;
    wait_done(200000);
    check_first_accesses();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst_core_n = 1'b1;
    rst_egress_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ready_mode = READY_ALWAYS;
    ready_force_low = 1'b0;
    ready_force_high = 1'b0;
    ingress_gap_percent = 0;
    present_next = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    // Assertions start once the power-on reset has acted. From a random start
    // state, a flip-flop model takes its asynchronous reset on the falling edge
    // alone: an engine's synchronizer that starts released, behind the top's
    // synchronizer that starts asserted, sees no edge and is cleared only by
    // the first clk_core edge, where assertions would sample its old value.
    $assertoff(0);
    #0.5;

    // Power-on reset of both domains
    rst_core_n = 1'b0;
    rst_egress_n = 1'b0;
    #0.01;
    reset_length = 4.0 * core_period;
    #(6.0 * core_period);
    $asserton(0);
    #(4.0 * core_period);
    rst_egress_n = 1'b1;
    #(3.3);
    rst_core_n = 1'b1;

    case (test_name)
      "workload":      run_workload();
      "backpressure":  run_backpressure();
      "core_reset":    run_core_reset();
      "egress_reset":  run_egress_reset();
      "reset_sweep":   run_reset_sweep();
      "both_reset":    run_both_reset();
      "stress":        run_stress();
      "copy_rate":     run_copy_rate();
      "engine_choice": run_engine_choice();
      "window_rate":   run_window_rate();
      "contention":    run_contention();
      "engine_tie":    run_engine_tie();
      "history_rate":  run_history_rate();
      "history": begin
        run_case(test_name);
        run_copy_rate();
        run_window_rate();
        run_contention();
        run_history_rate();
      end
      "sameflow": begin
        run_case(test_name);
        run_engine_choice();
        run_engine_tie();
      end
      "errors", "control", "edges", "fresh": run_case(test_name);
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

  // Stall watchdog
  initial begin
    int last_beats;
    int quiet;
    last_beats = 0;
    quiet = 0;
    forever begin
      wait_core(1000);
      if (beats_seen != last_beats || expect_slot.size() == 0) begin
        quiet = 0;
      end else begin
        quiet += 1000;
      end
      last_beats = beats_seen;
      if (quiet >= STALL_CYCLES) begin
        fail($sformatf("stall: no egress beat in %0d clk_core cycles, %s", quiet, progress_text()));
        finish_run();
      end
    end
  end

  // Watchdog
  initial begin
    watchdog_ns = 1.5e6;
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
    end
    while ($realtime < watchdog_ns) begin
      #10000;
    end
    fail($sformatf("watchdog: the run did not end within %0.0f ns: %s", watchdog_ns, progress_text()));
    finish_run();
  end

endmodule
