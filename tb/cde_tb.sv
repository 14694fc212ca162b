// Self-checking top-level testbench of cde_top

`timescale 1ns/1ps

module cde_tb;

  import cde_tb_pkg::*;

  localparam int SCAN_CHAINS = 4 * SLICES + 3;
  localparam real TS_PERIOD = 3.2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int TS_RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int LATENCY_LIMIT = 16;
  localparam int LONE_GAP_CYCLES = 16;
  localparam int STREAM_CYCLES = 240;
  localparam int STREAM_LIMIT = LATENCY_LIMIT + 6;

  logic                   core_clk = 1'b0;
  logic                   ts_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   ts_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [127:0]           in_data = '0;
  logic                   in_valid = 1'b0;
  logic                   in_ready;
  logic [255:0]           eg_data;
  logic [5:0]             eg_bytes;
  logic [1:0]             eg_channel;
  logic                   eg_sop;
  logic                   eg_eop;
  logic                   eg_valid;
  logic                   eg_ready = 1'b0;
  logic [63:0]            tod = TOD_BASE;

  // The netlists have no parameter, so it is passed only for a bench built with another slice count
`ifdef CDE_SLICES
  cde_top #(
    .N_SLICES (SLICES)
  ) dut (
`else
  cde_top dut (
`endif
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ts_clk     (ts_clk),
    .ts_rst_n   (ts_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .eg_data    (eg_data),
    .eg_bytes   (eg_bytes),
    .eg_channel (eg_channel),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .tod        (tod)
  );

  cde_scoreboard sb;

  // Clocks

  real period_ns = 0.943;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // ts_clk starts off the core edges, so the two clocks sweep through every phase
  initial begin
    #0.37;
    forever #(TS_PERIOD / 2.0) ts_clk = ~ts_clk;
  end

  longint ts_index = 0;

  always @(negedge ts_clk) begin
    ts_index <= ts_index + 1;
    tod <= TOD_BASE + TOD_STEP * 64'(ts_index + 1);
    if (sb != null) sb.ts_now = ts_index + 1;
  end

  // Rising edge k of ts_clk (counted from 0) samples tod index k, so the snapshot it loads holds k - 1
  longint ts_edges = 0;
  real    ts_edge_time[256];
  longint ts_edges_at[64];
  real    core_edge_time[64];
  real    ts_reset_seen = 0.0;

  always @(posedge ts_clk) begin
    ts_edge_time[ts_edges % 256] = $realtime;
    ts_edges++;
    if (!ts_rst_n) ts_reset_seen = $realtime;
  end

  always @(posedge ts_rst_n) ts_reset_seen = $realtime;

  // Taken just after the core edge, so that a ts edge at the same instant counts as seen
  always @(posedge core_clk) begin
    #0.01;
    ts_edges_at[cycle % 64] = ts_edges;
    core_edge_time[cycle % 64] = $realtime - 0.01;
  end

  longint cycle = 0;
  longint watchdog_limit = 30000;

  // Watchdog, and an early end once the mismatches stop being printed
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("MISMATCH watchdog: run still going after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (sb != null && sb.errors >= ERROR_PRINT_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Port driver and monitor. Everything is decided on the falling edge, from outputs that are
  // stable since the rising edge, so the bench knows which transfers the next edge will make.

  typedef struct {
    bit           valid;
    logic [127:0] data;
  } entry_t;

  typedef enum int {PHASE_RUN, PHASE_RESET, PHASE_CLEAR} core_phase_t;

  entry_t      ingress[$];
  bit          ingress_hold = 1'b1;
  int          ready_percent = 100;
  core_phase_t core_phase = PHASE_RESET;
  longint      core_assert_edge = 0;
  longint      core_release_edge = 0;
  longint      ready_edge = 0;
  longint      first_accept_edge = -1;
  bit          log_accepts = 1'b0;
  longint      accept_edges[$];
  int          timed_beats = 0;

  bit          sampled_eg_valid = 1'b0;
  bit          sampled_in_ready = 1'b0;
  bit          previous_valid = 1'b0;
  bit          previous_taken = 1'b0;
  bit          previous_checked = 1'b0;
  logic [267:0] previous_beat = '0;
  longint      head_edge = 0;
  longint      egress_idle = 0;
  longint      beats_taken = 0;

  bit          powered = 1'b0;
  bit          measure_accept = 1'b0;
  longint      accept_offered = 0;
  longint      accept_taken = 0;

  int          window_left = 0;
  longint      window_cycles = 0;
  longint      window_beats = 0;
  bit [2:0]    window_log[$];

  always @(negedge core_clk) begin
    bit valid;
    logic [127:0] data;
    bit from_queue;
    bit taken;

    sampled_eg_valid = eg_valid;
    sampled_in_ready = in_ready;

    // Reset rules
    case (core_phase)
      PHASE_RESET:
        if (cycle - core_assert_edge >= 8) begin
          if (in_ready) sb.fail("in_ready high during core reset");
          if (eg_valid) sb.fail("eg_valid high during core reset");
        end
      PHASE_CLEAR: begin
        if (eg_valid) sb.fail("eg_valid high before in_ready rose after core reset");
        if (in_ready) begin
          if (cycle - core_release_edge < CLEAR_CYCLES)
            sb.fail($sformatf("in_ready rose %0d cycles after core reset, before the SRAM clear",
                              cycle - core_release_edge));
          core_phase = PHASE_RUN;
          ready_edge = cycle;
          first_accept_edge = -1;
        end else if (cycle - core_release_edge == 400) begin
          sb.fail("in_ready still low 400 cycles after core reset");
        end
      end
      default:
        if (!in_ready) sb.fail("in_ready low outside core reset");
    endcase

    // Ingress
    valid = 1'b0;
    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    from_queue = 1'b0;
    if (!ingress_hold && ingress.size() > 0) begin
      from_queue = 1'b1;
      valid = ingress[0].valid;
      if (valid) data = ingress[0].data;
    end else if (core_phase == PHASE_RESET && cycle - core_assert_edge >= 8) begin
      valid = 1'b1;
      data = update_beat(5, 1'b0, 4'hf, $urandom(), $urandom(), 16'h1234, 8'h55);
    end
    in_valid = valid;
    in_data = data;

    if (measure_accept && valid && core_phase == PHASE_RUN) begin
      accept_offered++;
      if (in_ready) accept_taken++;
    end
    if (valid && in_ready) begin
      sb.ingress(data, cycle + 1);
      if (first_accept_edge < 0) first_accept_edge = cycle + 1;
      if (log_accepts) accept_edges.push_back(cycle + 1);
    end
    if (from_queue && (!valid || in_ready)) void'(ingress.pop_front());

    // Egress
    eg_ready = ready_percent >= 100 ? 1'b1 : ready_percent <= 0 ? 1'b0 : $urandom_range(99) < ready_percent;
    if (eg_valid && (!previous_valid || previous_taken)) begin
      head_edge = cycle;
      if (eg_sop && core_phase == PHASE_RUN) check_header_time(!previous_valid);
    end
    if (previous_checked && core_phase == PHASE_RUN && previous_valid && !previous_taken) begin
      if (!eg_valid)
        sb.fail("eg_valid fell before its beat was taken");
      else if ({eg_eop, eg_sop, eg_channel, eg_bytes, eg_data} != previous_beat)
        sb.fail("egress beat changed while eg_ready was low");
    end
    taken = eg_valid && eg_ready;
    if (taken && powered) begin
      sb.egress_beat(eg_data, eg_bytes, eg_channel, eg_sop, eg_eop, head_edge);
      beats_taken++;
    end
    egress_idle = eg_valid ? 0 : egress_idle + 1;

    if (window_left > 0) begin
      window_left--;
      window_cycles++;
      if (taken) begin
        window_beats++;
        window_log.push_back({eg_channel, eg_sop & eg_eop});
      end
    end

    previous_valid = eg_valid;
    previous_taken = taken;
    previous_beat = {eg_eop, eg_sop, eg_channel, eg_bytes, eg_data};
    previous_checked = core_phase == PHASE_RUN;
  end

  // The core copy loads a snapshot two edges after the request toggle enters its synchronizer, and the
  // header takes the copy one edge before the FIFO write, so no header can be newer than the snapshot
  // seen four edges before the head loads. After an empty FIFO the write is the head load itself, and
  // there the copy may trail the pin by at most 23 ns.
  real    header_age_max = 0.0;
  longint header_age_checked = 0;

  function automatic void check_header_time(bit from_empty);
    logic [63:0] value;
    longint index;
    longint newest;
    real age;

    value = eg_data[95:32];
    if (value < TOD_BASE || (value - TOD_BASE) % TOD_STEP != 0) return;
    index = longint'((value - TOD_BASE) / TOD_STEP);

    newest = ts_edges_at[(cycle - 4) % 64] - 2;
    if (index > newest)
      sb.fail($sformatf("header time of day from ts cycle %0d, but only cycle %0d can have crossed by edge %0d",
                        index, newest, cycle - 4));

    if (from_empty && $realtime - ts_reset_seen > 60.0 && ts_edges - index < 256) begin
      age = core_edge_time[(cycle - 1) % 64] - ts_edge_time[index % 256];
      if (age > 23.0)
        sb.fail($sformatf("header time of day sampled %0.2f ns before the merge edge, limit 23 ns", age));
      if (age > header_age_max) header_age_max = age;
      header_age_checked++;
    end
  endfunction

  // Registered outputs
  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    if (sb != null && (eg_valid !== sampled_eg_valid || in_ready !== sampled_in_ready))
      sb.fail("eg_valid or in_ready changed with the inputs between clock edges");
  end

  // Stimulus tasks

  task automatic send(logic [127:0] beat);
    ingress.push_back('{1'b1, beat});
  endtask

  task automatic idle(int count);
    repeat (count) ingress.push_back('{1'b0, 128'd0});
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ts_cycles(int count);
    repeat (count) @(posedge ts_clk);
  endtask

  task automatic stop(string text);
    sb.fail(text);
    finish_run();
  endtask

  task automatic wait_ingress();
    longint start;
    start = cycle;
    while (ingress.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > 20000) stop("ingress queue never drained");
    end
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (core_phase != PHASE_RUN) begin
      @(posedge core_clk);
      if (cycle - start > 2000) stop("in_ready never rose after core reset");
    end
  endtask

  function automatic int longest_interval();
    int longest;
    longest = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (int'(sb.interval[c]) > longest) longest = int'(sb.interval[c]);
    return longest;
  endfunction

  task automatic quiesce();
    longint start;
    ready_percent = 100;
    wait_ingress();
    @(posedge core_clk);
    egress_idle = 0;
    start = cycle;
    while (egress_idle < 40 + longest_interval()) begin
      @(posedge core_clk);
      if (cycle - start > 8000) stop("egress never went quiet");
    end
  endtask

  task automatic wait_message(int instrument, int count);
    longint start;
    start = cycle;
    while (sb.message_count[instrument] < count) begin
      @(posedge core_clk);
      if (cycle - start > 3000 + 2 * longest_interval())
        stop($sformatf("no message for instrument %0d after %0d cycles", instrument, cycle - start));
    end
  endtask

  // Quiescent state and exact counters. Reads are spaced so that the reply queue never fills.
  task automatic check_state();
    quiesce();
    sb.settle_reads();
    sb.exact_counters = 1'b1;
    for (int s = 0; s < SLICES; s++)
      for (int r = 0; r < 3; r++) begin
        send(read_beat(ADDRESS_SLICE_COUNTERS + 16 * s + r, $urandom_range(3)));
        idle(5);
      end
    send(read_beat(ADDRESS_DROPPED_UPDATES, 0));
    idle(5);
    send(read_beat(ADDRESS_DROPPED_READS, 1));
    idle(5);
    send(read_beat(ADDRESS_SLICES, 2));
    quiesce();
    sb.exact_counters = 1'b0;
    sb.drops_allowed = 1'b0;
    sb.settle_reads();
    sb.final_check();
  endtask

  task automatic pulse_core_reset(int length, real phase, bit probe);
    @(posedge core_clk);
    #(period_ns * phase);
    core_rst_n = 1'b0;
    traffic_stop = 1'b1;
    core_phase = PHASE_RESET;
    core_assert_edge = cycle;
    ingress_hold = 1'b1;
    ingress.delete();
    repeat (length) @(posedge core_clk);
    #(period_ns * phase);
    core_rst_n = 1'b1;
    sb.core_reset();
    core_phase = PHASE_CLEAR;
    core_release_edge = cycle;

    // Accesses waiting from the first cycle after release
    if (probe) begin
      send(update_beat(3 * SLICES + 6, 1'b1, 4'h3, 32'h0000_5151, 32'd77, 16'd0, 8'd0));
      send(read_beat(3 * SLICES + 6, 2));
    end
    ingress_hold = 1'b0;
  endtask

  longint ts_assert_index = 0;
  longint ts_release_index = 0;
  longint ts_release_cycle = 0;

  task automatic pulse_ts_reset(int length, real phase, bit probe);
    @(posedge ts_clk);
    #(TS_PERIOD * phase);
    ts_rst_n = 1'b0;
    ts_assert_index = ts_index;
    repeat (length) @(posedge ts_clk);
    #(TS_PERIOD * phase);
    ts_rst_n = 1'b1;
    ts_release_index = ts_index;
    ts_release_cycle = cycle;
    sb.forbidden_low.push_back(ts_assert_index + 3);
    sb.forbidden_high.push_back(ts_release_index);
    if (probe && core_phase == PHASE_RUN) begin
      ingress.push_front('{1'b1, read_beat(ADDRESS_SLICES, 3)});
      ingress.push_front('{1'b1, update_beat(9 * SLICES + 1, 1'b0, 4'h1, $urandom(), 0, 0, 0)});
    end
  endtask

  // Headers after a quiet spell must carry a time sampled after the ts release
  task automatic expect_fresh_time();
    ts_cycles(24);
    sb.tod_floor = ts_release_index;
    sb.tod_floor_edge = cycle;
  endtask

  // Random traffic

  function automatic logic [31:0] nudge(logic [31:0] value);
    case ($urandom_range(4))
      0: return value + $urandom_range(40, 1);
      1: return value - $urandom_range(40, 1);
      2: return value + $urandom_range(1 << 20, 0) - (1 << 19);
      3: return value;
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [127:0] random_update(int instrument);
    record_t record;
    bit side;
    int base;
    record = sb.current[instrument];
    side = 1'(($urandom_range(1)));
    base = side ? 4 : 0;
    return update_beat(instrument, side, 4'($urandom_range(15, 1)),
                       nudge(get_field(record, base)), nudge(get_field(record, base + 1)),
                       16'(nudge(get_field(record, base + 2))), 8'($urandom()));
  endfunction

  function automatic logic [127:0] flag_change(int instrument);
    return update_beat(instrument, 1'b0, 4'h8, 0, 0, 0, sb.current[instrument].bid_flags ^ 8'h01);
  endfunction

  // Delta of a given stop-bit length
  function automatic logic [31:0] sized_delta(int length);
    return length == 1 ? 32'd1 : 32'd1 << (7 * (length - 1) - 1);
  endfunction

  // Message of an exact length, from a published record
  task automatic sized_message(int instrument, int length);
    int caps[8];
    int remaining;
    record_t next;
    caps = '{5, 5, 3, 1, 5, 5, 3, 1};
    remaining = length - 2;
    next = sb.current[instrument];
    for (int field = 0; field < 8; field++) begin
      int take;
      take = remaining < caps[field] ? remaining : caps[field];
      remaining -= take;
      if (take == 0) continue;
      if (field_width(field) == 8)
        next = set_field(next, field, get_field(next, field) ^ 32'h5a);
      else
        next = set_field(next, field, (get_field(next, field) + sized_delta(take)) & field_mask(field));
    end
    set_record(instrument, next);
  endtask

  task automatic set_record(int instrument, record_t next);
    record_t record;
    logic [3:0] present;
    record = sb.current[instrument];
    for (int side = 0; side < 2; side++) begin
      present = '0;
      for (int k = 0; k < 4; k++)
        present[k] = get_field(record, 4 * side + k) != get_field(next, 4 * side + k);
      if (present != 0)
        send(update_beat(instrument, 1'(side), present, get_field(next, 4 * side),
                         get_field(next, 4 * side + 1), 16'(get_field(next, 4 * side + 2)),
                         8'(get_field(next, 4 * side + 3))));
    end
  endtask

  // Record for a 30-byte message
  function automatic record_t far_record(int instrument);
    record_t next;
    next = sb.current[instrument];
    for (int field = 0; field < 8; field++) begin
      logic [31:0] delta;
      case (field_width(field))
        32: delta = (32'd1 << 28) + $urandom_range((1 << 26) - 1);
        16: delta = 32'h2001 + $urandom_range('h1ffe);
        default: delta = $urandom_range(255, 1);
      endcase
      if (field_width(field) == 8)
        next = set_field(next, field, get_field(next, field) ^ delta);
      else
        next = set_field(next, field, (get_field(next, field) + ($urandom_range(1) ? delta : -delta))
                                      & field_mask(field));
    end
    return next;
  endfunction

  bit traffic_stop = 1'b0;

  // Paced, so that directed beats from another thread get in between
  task automatic random_traffic(int count, int instruments, int read_percent);
    for (int k = 0; k < count && !traffic_stop; k++) begin
      int pick;
      while (ingress.size() > 4) @(posedge core_clk);
      if (traffic_stop) break;
      pick = $urandom_range(99);
      if (pick < read_percent) begin
        send(read_beat($urandom_range(1) ? $urandom_range(INSTRUMENTS - 1) : ADDRESS_SLICE_COUNTERS
                       + 16 * $urandom_range(SLICES - 1) + $urandom_range(2), $urandom_range(3)));
        idle(4);
      end else if (pick < read_percent + 2) begin
        send(write_beat($urandom_range(instruments - 1), ($urandom() & 32'hffff_fffc) | $urandom_range(3)));
      end else begin
        send(random_update($urandom_range(instruments - 1)));
      end
    end
  endtask

  // Runs

  task automatic run_workload();
    int hot[16];
    longint start_cycle;
    real start_ns;
    real accept_pct;

    for (int k = 0; k < 16; k++) hot[k] = $urandom_range(INSTRUMENTS - 1);
    for (int k = 0; k < 64; k++) send(write_beat($urandom_range(INSTRUMENTS - 1), $urandom_range(3)));
    quiesce();

    // One update per cycle under random backpressure
    start_cycle = cycle;
    start_ns = $realtime;
    measure_accept = 1'b1;
    for (int k = 0; k < 5000; k++) begin
      int instrument;
      instrument = $urandom_range(3) == 0 ? hot[$urandom_range(15)] : $urandom_range(INSTRUMENTS - 1);
      if (k % 1000 == 500) send(read_beat(ADDRESS_SLICE_COUNTERS + 16 * (k % SLICES), k % 4));
      else send(random_update(instrument));
    end
    while (ingress.size() > 0) begin
      case ($urandom_range(4))
        0: ready_percent = 0;
        1: ready_percent = 50;
        2: ready_percent = 90;
        default: ready_percent = 100;
      endcase
      cycles($urandom_range(300, 50));
    end
    ready_percent = 100;
    measure_accept = 1'b0;
    accept_pct = accept_offered == 0 ? 0.0 : 100.0 * real'(accept_taken) / real'(accept_offered);
    $display("FIGURE accept_pct %0.2f", accept_pct);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE workload_cycles %0d", cycle - start_cycle);
    if (accept_taken != accept_offered)
      sb.fail($sformatf("only %0d of %0d offered beats accepted", accept_taken, accept_offered));
    check_state();
  endtask

  // Update that changes one, two or four fields of the record
  function automatic logic [127:0] latency_update(int instrument, int kind);
    record_t record;
    record = sb.current[instrument];
    case (kind)
      0: return update_beat(instrument, 1'b0, 4'h1, record.bid_price + 1, 0, 0, 0);
      1: return update_beat(instrument, 1'b1, 4'hf, record.ask_price ^ 32'h8000_0000,
                            record.ask_quantity + 32'h7fff_ffff, record.ask_count ^ 16'h8000,
                            ~record.ask_flags);
      default: return update_beat(instrument, 1'b0, 4'h6, 0, record.bid_quantity + 32'd12345,
                                  record.bid_count + 16'd9, 0);
    endcase
  endfunction

  // One update with nothing else in the pipeline, which must leave as a packet of its own
  task automatic lone_update(int instrument, int kind);
    int count;
    int packets;
    int replies;

    count = sb.message_count[instrument];
    packets = sb.packets_total;
    replies = sb.status_total;
    send(latency_update(instrument, kind));
    wait_message(instrument, count + 1);
    cycles(LONE_GAP_CYCLES);
    if (sb.packets_total != packets + 1 || sb.status_total != replies)
      sb.fail($sformatf("update of instrument %0d was not alone: %0d data packets and %0d status replies",
                        instrument, sb.packets_total - packets, sb.status_total - replies));
  endtask

  // Every slice and channel is measured twice: once after the tracker has moved to the channel from
  // another one, and once with the tracker already on it. The channel left before each move is one
  // to three channels away, so the tracker's search also wraps past channel 3.
  task automatic run_latency();
    int pair[SLICES][CHANNELS][2];
    int source;
    int sent;
    string group[2];

    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 2; k++) begin
          pair[s][c][k] = (4 + 2 * c + k) * SLICES + s;
          if (c != 0) send(write_beat(pair[s][c][k], c));
        end
    quiesce();

    sb.clear_latency();
    sb.measure_latency = 1'b1;
    sb.tod_age_limit = 10;
    sent = 0;
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CHANNELS; c++) begin
        source = (c + 1 + s % 3) % CHANNELS;
        lone_update(pair[s][source][0], (sent / 3) % 3);
        lone_update(pair[s][c][0], (sent / 3 + 1) % 3);
        lone_update(pair[s][c][1], (sent / 3 + 2) % 3);
        sent += 3;
      end
    sb.measure_latency = 1'b0;
    sb.tod_age_limit = 0;

    group = '{"with the tracker on the channel", "after a move from another channel"};
    for (int moved = 0; moved < 2; moved++) begin
      int samples;
      samples = 0;
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < CHANNELS; c++) samples += sb.latency_count[s][c][moved];
      $display("latency %s: worst %0d cycles (slice %0d, channel %0d) over %0d samples", group[moved],
               sb.latency_worst[moved], sb.latency_worst_slice[moved], sb.latency_worst_channel[moved], samples);
    end
    $display("FIGURE latency_cycles %0d", sb.latency_max);

    if (sb.latency_samples != sent)
      sb.fail($sformatf("latency measured on %0d messages, %0d updates sent", sb.latency_samples, sent));
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CHANNELS; c++)
        for (int moved = 0; moved < 2; moved++)
          if (sb.latency_count[s][c][moved] == 0)
            sb.fail($sformatf("no latency sample on slice %0d channel %0d %s", s, c, group[moved]));
    if (sb.latency_max > LATENCY_LIMIT)
      sb.fail($sformatf("latency %0d cycles, limit %0d", sb.latency_max, LATENCY_LIMIT));
    check_state();

    channel_sweep();
    busy_channels();
    steady_stream();
  endtask

  // Bytes of a restart message, which carries every nonzero field against a zero base
  function automatic int restart_length(record_t record);
    int length;
    logic [31:0] value;

    length = 2;
    for (int field = 0; field < 8; field++) begin
      value = get_field(record, field);
      if (value == 0) continue;
      if (field_width(field) == 8) length++;
      else length += stop_bit_length(zigzag(value, field_width(field)));
    end
    return length;
  endfunction

  // Every local index of every slice visits the four channels in turn, one move per slice in each
  // round, so the tracker must find the one instrument on the new channel. A move is published like
  // an update accepted with the write: the write takes effect at edge 2, the scan takes the
  // instrument at edge 3 and the pick comes at edge 4, so its restart is valid after 16 cycles. The
  // slices close their packets on consecutive edges and egress takes one beat per cycle, so every
  // second beat of an earlier slice's packet in the round delays the later slices by a cycle.
  task automatic channel_sweep();
    int instrument;
    int channel[SLICES];
    int count[SLICES];
    int limit[SLICES];
    int queued;
    int delay;
    int worst;

    worst = 0;
    for (int row = 0; row < 128; row++)
      for (int step = 1; step <= CHANNELS; step++) begin
        queued = 0;
        for (int s = 0; s < SLICES; s++) begin
          instrument = row * SLICES + s;
          count[s] = sb.message_count[instrument];
          channel[s] = (sb.channel_map[instrument] + 1) % CHANNELS;
          limit[s] = LATENCY_LIMIT + queued;
          queued += (16 + restart_length(sb.current[instrument]) + 31) / 32 - 1;
          send(write_beat(instrument, channel[s]));
        end
        for (int s = 0; s < SLICES; s++) begin
          instrument = row * SLICES + s;
          wait_message(instrument, count[s] + 1);
          delay = int'(sb.last_message_edge[instrument] - sb.map_write_edge[instrument]) + 1;
          if (delay > worst) worst = delay;
          if (delay > limit[s])
            sb.fail($sformatf("instrument %0d published %0d cycles after its move to channel %0d, limit %0d",
                              instrument, delay, channel[s], limit[s]));
        end
      end
    $display("FIGURE move_publish_cycles %0d", worst);
    check_state();
  endtask

  // One instrument of each slice changes right after six of the same slice on the other three
  // channels, and the tracker may publish all six first. The seven updates read the book on
  // consecutive edges up to the last one's merge, so no pick waits for the port after that. Each of
  // the six costs the last instrument its pick edge and up to one more edge for credit, because six
  // picks take twelve beats against the eight of the buffer, and a pick's beats come back only at its
  // packer and its pop, six and eight edges after it. That is two cycles each past the 16 of a lone
  // update.
  task automatic busy_channels();
    int busy[SLICES][8];
    int target[SLICES][CHANNELS];
    int count[SLICES];
    int delay;
    int worst;

    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) begin
        busy[s][k] = (112 + k) * SLICES + s;
        send(write_beat(busy[s][k], k % CHANNELS));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        target[s][c] = (120 + c) * SLICES + s;
        send(write_beat(target[s][c], c));
      end
    end
    quiesce();

    worst = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 8; k++)
          if (k % CHANNELS != c) send(flag_change(busy[s][k]));
        count[s] = sb.message_count[target[s][c]];
        send(flag_change(target[s][c]));
        wait_message(target[s][c], count[s] + 1);
        delay = int'(sb.last_message_edge[target[s][c]] - sb.last_update_edge[target[s][c]]) + 1;
        if (delay > worst) worst = delay;
        if (delay > LATENCY_LIMIT + 2 * 6)
          sb.fail($sformatf("slice %0d: instrument %0d on channel %0d published %0d cycles after its update, others busy",
                            s, target[s][c], c, delay));
        quiesce();
      end
    $display("FIGURE busy_publish_cycles %0d", worst);
    check_state();
  endtask

  // X and Y of one slice are updated every 4 cycles, 2 cycles apart, on the stream channel, and Z of
  // the same slice on another channel every 32 cycles, in a phase of the stream that moves by a cycle
  // from slice to slice. On each edge on which the stream channel has nothing to pick, X or Y becomes
  // pickable there, and the tracker must still leave the channel for Z.
  //
  // Z's beat may trail the 16 cycles of a lone update by six. The tracker may first pick X and Y once
  // each, because either is busy for three edges after its pick and updated only every four cycles
  // (2). The stream picks every other edge and each pick holds its two beats of credit until its
  // packer and its pop, so each of those picks and Z's own may wait an edge for credit (3). Z's
  // publish read may wait an edge for a cycle without an update (1).
  task automatic steady_stream();
    int x;
    int y;
    int z;
    int stream_channel;
    int z_channel;
    int count;
    int delay;
    int worst;
    int late;
    int offsets[$];
    longint written;

    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      x = 100 * SLICES + s;
      y = 101 * SLICES + s;
      z = 102 * SLICES + s;
      stream_channel = s % CHANNELS;
      z_channel = (stream_channel + 1 + s / 2) % CHANNELS;
      send(write_beat(x, stream_channel));
      send(write_beat(y, stream_channel));
      send(write_beat(z, z_channel));
      quiesce();

      // Z takes the slot of an X or a Y update where their offsets meet
      offsets.delete();
      for (int k = 0; k < 6; k++) offsets.push_back(40 + s + 32 * k);
      count = sb.message_count[z];
      first_accept_edge = -1;
      for (int t = 0; t < STREAM_CYCLES; t++) begin
        bit z_slot;
        z_slot = 1'b0;
        foreach (offsets[k]) if (t == offsets[k]) z_slot = 1'b1;
        if (z_slot) send(update_beat(z, 1'b1, 4'h1, sb.current[z].ask_price + 32'(t + 1), 0, 0, 0));
        else if (t % 4 == 0) send(update_beat(x, 1'b0, 4'h1, sb.current[x].bid_price + 32'(t + 1), 0, 0, 0));
        else if (t % 4 == 2) send(update_beat(y, 1'b0, 4'h1, sb.current[y].bid_price + 32'(t + 1), 0, 0, 0));
        else idle(1);
      end
      while (first_accept_edge < 0) @(posedge core_clk);
      written = first_accept_edge;

      late = -1;
      foreach (offsets[k]) begin
        while (cycle < written + offsets[k] + STREAM_LIMIT) @(posedge core_clk);
        if (sb.message_count[z] < count + k + 1) begin
          late = k;
          break;
        end
        delay = int'(sb.last_message_edge[z] - (written + offsets[k])) + 1;
        if (delay > worst) worst = delay;
        if (delay > STREAM_LIMIT)
          sb.fail($sformatf("slice %0d: update %0d of instrument %0d on channel %0d published after %0d cycles, with a stream on channel %0d",
                            s, k, z, z_channel, delay, stream_channel));
      end
      quiesce();

      if (late >= 0) begin
        delay = int'(sb.last_message_edge[z] - (written + offsets[late])) + 1;
        if (delay > worst) worst = delay;
        sb.fail($sformatf("slice %0d: update %0d of instrument %0d on channel %0d published after %0d cycles, with a stream on channel %0d",
                          s, late, z, z_channel, delay, stream_channel));
      end
    end
    $display("FIGURE stream_publish_cycles %0d", worst);
    check_state();
  endtask

  // Drain window after a stall
  task automatic drain_window(int length);
    wait_ingress();
    cycles(150);
    window_left = length;
    ready_percent = 100;
    while (window_left > 0) @(posedge core_clk);
  endtask

  task automatic run_drain();
    int hot[4];
    int published[4];
    real drain_pct;

    // Mixed packets from every slice
    ready_percent = 0;
    for (int round = 0; round < 16; round++)
      for (int s = 0; s < SLICES; s++)
        send(random_update((10 + round) * SLICES + s));
    drain_window(48);
    quiesce();

    // Hot instruments under backpressure
    for (int k = 0; k < 4; k++) begin
      hot[k] = (40 + k) * SLICES + (2 * k + 1) % SLICES;
      published[k] = sb.message_count[hot[k]];
    end
    ready_percent = 0;
    for (int round = 0; round < 80; round++) begin
      for (int k = 0; k < 4; k++) send(random_update(hot[k]));
      send(random_update((50 + round % 40) * SLICES + round % SLICES));
    end
    drain_window(48);
    quiesce();
    for (int k = 0; k < 4; k++)
      if (sb.message_count[hot[k]] - published[k] > 12)
        sb.fail($sformatf("instrument %0d published %0d times for 80 updates under backpressure",
                          hot[k], sb.message_count[hot[k]] - published[k]));

    // Short packets and status replies
    for (int k = 0; k < 32; k++) send(write_beat((60 + k) * SLICES + k % SLICES, (k / SLICES) % 4));
    quiesce();
    ready_percent = 0;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 32; k++) begin
        send(update_beat((60 + k) * SLICES + k % SLICES, 1'(k % 2), 4'h1, 32'(1000 * round + k), 0, 0, 0));
        idle(1);
      end
      send(read_beat(ADDRESS_INTERVAL + round, round));
    end
    drain_window(48);
    quiesce();

    drain_pct = window_cycles == 0 ? 0.0 : 100.0 * real'(window_beats) / real'(window_cycles);
    $display("FIGURE drain_beat_pct %0.2f", drain_pct);
    if (window_beats != window_cycles)
      sb.fail($sformatf("%0d egress beats in %0d cycles while complete packets waited",
                        window_beats, window_cycles));
    check_state();
  endtask

  task automatic run_config();
    int instrument;
    int count;
    int restarts;
    int busy;
    int spacing;
    longint written;
    int unmapped[$];

    // One update into each slice
    for (int s = 0; s < SLICES; s++) begin
      instrument = (7 + 3 * s) * SLICES + s;
      send(update_beat(instrument, 1'b1, 4'h2, 0, 32'(s + 1), 0, 0));
      wait_message(instrument, 1);
    end

    // Configuration and status in mid-traffic
    unmapped = '{'h0404, 'h040f, 'h0413, 'h07ff, 'h0803, 'h080f, ADDRESS_SLICE_COUNTERS + 16 * SLICES, 'h08ff,
                 'h0fff, 'h1000, 'hffff};
    if (INSTRUMENTS < ADDRESS_INTERVAL) unmapped.push_back(INSTRUMENTS);
    fork
      random_traffic(1500, 96 * SLICES, 0);
      begin
        for (int k = 0; k < 40; k++) begin
          send(write_beat($urandom_range(INSTRUMENTS - 1), $urandom_range(3)));
          send(read_beat($urandom_range(INSTRUMENTS - 1), $urandom_range(3)));
          cycles(6);
        end
        for (int c = 1; c < CHANNELS; c++) begin
          send(write_beat(ADDRESS_INTERVAL + c, 32'hffff_0000 | $urandom_range(80, 10)));
          cycles(6);
          send(read_beat(ADDRESS_INTERVAL + c, c));
          cycles(6);
        end
        for (int s = 0; s < SLICES; s++)
          for (int r = 0; r < 3; r++) begin
            send(read_beat(ADDRESS_SLICE_COUNTERS + 16 * s + r, $urandom_range(3)));
            cycles(6);
          end
        foreach (unmapped[k]) begin
          send(read_beat(unmapped[k], k % 4));
          cycles(6);
        end
        send(update_beat(INSTRUMENTS, 1'b0, 4'hf, 1, 2, 3, 4));
        send(update_beat(16'hffff, 1'b1, 4'h1, 5, 0, 0, 0));
        send(128'h3 << 126);
        send(read_beat(ADDRESS_DROPPED_UPDATES, 0));
        send(write_beat(ADDRESS_DROPPED_UPDATES, 32'hffff));
        send(write_beat(ADDRESS_SLICES, 3));
        send(write_beat(ADDRESS_SLICE_COUNTERS + 16 * 3 + 1, 99));
        send(write_beat('h0404, 5));
        send(write_beat('h1000, 2));
        send(write_beat(INSTRUMENTS, 3));
        cycles(6);
        send(read_beat(ADDRESS_DROPPED_UPDATES, 1));
        cycles(6);
        send(read_beat(ADDRESS_SLICES, 2));
        cycles(6);
        send(read_beat(ADDRESS_DROPPED_READS, 3));
        cycles(6);
        send(read_beat('h0404, 0));
        cycles(6);
        send(read_beat(ADDRESS_INTERVAL, 1));
        cycles(6);
      end
    join
    for (int c = 1; c < CHANNELS; c++) send(write_beat(ADDRESS_INTERVAL + c, 0));
    check_state();
    same_channel_writes();

    // Channel change with restart
    instrument = 77 * SLICES + 4;
    send(write_beat(instrument, 0));
    set_record(instrument, far_record(instrument));
    quiesce();
    count = sb.message_count[instrument];
    restarts = sb.restart_count[instrument];
    send(write_beat(instrument, 2));
    wait_message(instrument, count + 1);
    if (sb.restart_count[instrument] != restarts + 1 || sb.last_message_channel[instrument] != 2)
      sb.fail("channel change did not send a restart on the new channel");
    if (sb.book[2][instrument] != sb.current[instrument])
      sb.fail("new channel's book wrong after the restart");

    // Same channel again
    count = sb.message_count[instrument];
    send(write_beat(instrument, 2));
    cycles(40);
    if (sb.message_count[instrument] != count) sb.fail("rewriting the same channel published a message");

    // Update, then three moves
    send(random_update(instrument));
    send(write_beat(instrument, 1));
    send(write_beat(instrument, 3));
    send(write_beat(instrument, 0));
    quiesce();
    if (sb.last_message_channel[instrument] != 0 || sb.book[0][instrument] != sb.current[instrument])
      sb.fail("instrument moved three times did not finish with a restart on channel 0");

    // Restart of a zero record
    send(write_beat(101 * SLICES + 6, 3));
    wait_message(101 * SLICES + 6, 1);
    if (sb.last_message_length[101 * SLICES + 6] != 2) sb.fail("restart of a zero record is not two bytes");

    // Empty present mask
    count = sb.message_count[instrument];
    send(update_beat(instrument, 1'b0, 4'h0, $urandom(), $urandom(), 0, 0));
    cycles(40);
    if (sb.message_count[instrument] != count) sb.fail("an update with an empty mask was published");

    // Busy instrument on an odd interval. Its updates forward at distance 2, so the publish read never
    // waits, and every message leaves exactly one pick-to-egress delay after its tick.
    busy = 90 * SLICES + 3;
    spacing = 37;
    send(write_beat(busy, 1));
    send(random_update(busy));
    quiesce();
    sb.watch_instrument = busy;
    first_accept_edge = -1;
    send(write_beat(ADDRESS_INTERVAL + 1, spacing));
    for (int k = 0; k < 10 * spacing / 2; k++) begin
      send(random_update(busy));
      idle(1);
    end
    wait_ingress();
    written = first_accept_edge;
    cycles(spacing + 30);
    sb.watch_instrument = -1;
    if (sb.watch_edges.size() < 9)
      sb.fail($sformatf("busy instrument published %0d times in 10 intervals", sb.watch_edges.size()));

    // Scan latches at written + 3 + k * spacing, the pick one edge later and eg_valid 11 edges after that
    if (sb.watch_edges.size() > 0 && sb.watch_edges[0] != written + spacing + 15)
      sb.fail($sformatf("first message %0d cycles after the interval write, expected %0d",
                        sb.watch_edges[0] - written, spacing + 15));
    for (int k = 1; k < sb.watch_edges.size(); k++)
      if (sb.watch_edges[k] - sb.watch_edges[k - 1] != spacing)
        sb.fail($sformatf("busy instrument published %0d cycles after its previous message, interval %0d",
                          sb.watch_edges[k] - sb.watch_edges[k - 1], spacing));
    send(write_beat(ADDRESS_INTERVAL + 1, 0));
    check_state();

    // Every instrument on one scan
    interval_sweep();
  endtask

  // A map write of the channel that an instrument already has changes nothing. Every instrument of
  // every slice is rewritten with its channel, in the map that the random writes left, and no slice
  // may publish.
  task automatic same_channel_writes();
    int messages[SLICES];
    int packets;

    packets = sb.packets_total;
    for (int s = 0; s < SLICES; s++) messages[s] = sb.slice_messages[s];
    for (int i = 0; i < INSTRUMENTS; i++) send(write_beat(i, sb.channel_map[i]));
    quiesce();
    for (int s = 0; s < SLICES; s++)
      if (sb.slice_messages[s] != messages[s])
        sb.fail($sformatf("slice %0d published %0d messages after its instruments were given their own channels",
                          s, sb.slice_messages[s] - messages[s]));
    if (sb.packets_total != packets)
      sb.fail($sformatf("%0d data packets after every instrument was given its own channel", sb.packets_total - packets));
    check_state();
  endtask

  // All instruments are moved to channel 3 and changed before its first tick. Each must wait for the
  // tick, and every slice must then publish its 128 instruments in round-robin order on channel 3.
  task automatic interval_sweep();
    longint written;
    int spacing;
    int counts[INSTRUMENTS];
    longint earliest;
    int wrong;

    spacing = 2 * INSTRUMENTS + 160;
    first_accept_edge = -1;
    send(write_beat(ADDRESS_INTERVAL + 3, spacing));
    for (int i = 0; i < INSTRUMENTS; i++) send(write_beat(i, 3));
    wait_ingress();
    written = first_accept_edge;
    for (int i = 0; i < INSTRUMENTS; i++) begin
      counts[i] = sb.message_count[i];
      sb.first_message_edge[i] = -1;
      send(flag_change(i));
    end
    for (int s = 0; s < SLICES; s++) sb.order_log[s].delete();
    sb.log_order = 1'b1;
    wait_ingress();
    while (cycle < written + spacing + 40) @(posedge core_clk);
    send(write_beat(ADDRESS_INTERVAL + 3, 0));
    quiesce();
    sb.log_order = 1'b0;

    earliest = cycle;
    wrong = 0;
    for (int i = 0; i < INSTRUMENTS; i++) begin
      if (sb.message_count[i] != counts[i] + 1)
        sb.fail($sformatf("instrument %0d published %0d times on one scan", i, sb.message_count[i] - counts[i]));
      if (sb.first_message_edge[i] >= 0 && sb.first_message_edge[i] < earliest)
        earliest = sb.first_message_edge[i];
      if (sb.last_message_channel[i] != 3) begin
        if (wrong < 8)
          sb.fail($sformatf("instrument %0d published on channel %0d, mapped to 3", i, sb.last_message_channel[i]));
        wrong++;
      end
    end
    if (earliest < written + spacing)
      sb.fail($sformatf("a message left at edge %0d, before the tick due at edge %0d", earliest, written + spacing));
    for (int s = 0; s < SLICES; s++) begin
      if (sb.order_log[s].size() != 128)
        sb.fail($sformatf("slice %0d published %0d instruments on one scan", s, sb.order_log[s].size()));
      for (int k = 1; k < sb.order_log[s].size(); k++)
        if (sb.order_log[s][k] != (sb.order_log[s][k - 1] + 1) % 128) begin
          sb.fail($sformatf("slice %0d picked local index %0d after %0d", s, sb.order_log[s][k],
                            sb.order_log[s][k - 1]));
          break;
        end
    end
    check_state();

    pick_order();
  endtask

  // One scan of channel 3: a short interval is written and replaced by a long one after its first tick
  task automatic single_scan();
    send(write_beat(ADDRESS_INTERVAL + 3, 16));
    idle(24);
    send(write_beat(ADDRESS_INTERVAL + 3, 20000));
  endtask

  // Every instrument is on channel 3. Each round changes a set of local indices in every slice and
  // lets one scan publish them, and each slice must pick them in round-robin order from one past its
  // previous pick. Rounds 14 to 0 put index 127 above the pointer and a whole group of eight below it,
  // so the search wraps into the group after 127.
  task automatic pick_order();
    int members[18][9];
    int sizes[18];
    int pointer[SLICES];
    int expected[$];
    bit chosen[128];
    longint start;
    bit done;
    bit same;
    string text;

    sizes[0] = 1;
    members[0][0] = 126;
    for (int group = 14; group >= 0; group--) begin
      for (int slot = 0; slot < 8; slot++) members[15 - group][slot] = 8 * group + slot;
      members[15 - group][8] = 127;
      sizes[15 - group] = 9;
    end
    sizes[16] = 1;
    members[16][0] = 127;
    sizes[17] = 8;
    for (int slot = 0; slot < 8; slot++) members[17][slot] = 120 + slot;
    for (int s = 0; s < SLICES; s++) pointer[s] = 127;

    send(write_beat(ADDRESS_INTERVAL + 3, 20000));
    for (int round = 0; round < 18; round++) begin
      for (int s = 0; s < SLICES; s++) sb.order_log[s].delete();
      sb.log_order = 1'b1;
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < sizes[round]; k++) send(flag_change(members[round][k] * SLICES + s));
      single_scan();
      wait_ingress();

      start = cycle;
      done = 1'b0;
      while (!done) begin
        @(posedge core_clk);
        done = 1'b1;
        for (int s = 0; s < SLICES; s++)
          if (sb.order_log[s].size() < sizes[round]) done = 1'b0;
        if (!done && cycle - start > 400) begin
          sb.fail($sformatf("pick order round %0d: not every change was published", round));
          done = 1'b1;
        end
      end
      cycles(4);
      sb.log_order = 1'b0;

      // A single member needs no pointer, so the first round sets it
      for (int k = 0; k < 128; k++) chosen[k] = 1'b0;
      for (int k = 0; k < sizes[round]; k++) chosen[members[round][k]] = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        expected.delete();
        for (int step = 1; step <= 128; step++)
          if (chosen[(pointer[s] + step) % 128]) expected.push_back((pointer[s] + step) % 128);
        same = sb.order_log[s].size() == expected.size();
        foreach (expected[k])
          if (same && sb.order_log[s][k] != expected[k]) same = 1'b0;
        if (!same) begin
          text = "";
          foreach (sb.order_log[s][k]) text = {text, $sformatf(" %0d", sb.order_log[s][k])};
          text = {text, ", expected"};
          foreach (expected[k]) text = {text, $sformatf(" %0d", expected[k])};
          sb.fail($sformatf("round %0d: slice %0d picked%s, from pointer %0d", round, s, text, pointer[s]));
        end
        pointer[s] = expected[expected.size() - 1];
      end
    end
    send(write_beat(ADDRESS_INTERVAL + 3, 0));
    check_state();
  endtask

  task automatic run_status();
    int sent;
    int kept;

    // Reads against beats one to three edges away, from reset
    status_order();

    // Status reads under long backpressure
    sb.drops_allowed = 1'b1;
    ready_percent = 0;
    sent = sb.reads_total;
    kept = sb.replies;
    for (int k = 0; k < 24; k++)
      send(read_beat(k % 3 == 0 ? ADDRESS_SLICES : k % 3 == 1 ? ADDRESS_INTERVAL + k % 4 : 8 * k + 1, k % 4));
    for (int k = 0; k < 200; k++) send(random_update($urandom_range(INSTRUMENTS - 1)));
    for (int k = 0; k < 8; k++) begin
      send(read_beat(ADDRESS_DROPPED_READS, k % 4));
      idle(20);
    end
    wait_ingress();
    cycles(300);
    quiesce();
    sent = sb.reads_total - sent;
    kept = sb.replies - kept;
    $display("FIGURE status_replies_kept %0d", kept);
    $display("FIGURE status_reads_dropped %0d", sent - kept);
    if (kept == sent) sb.fail("no status read was dropped with egress held back");
    if (kept < 4) sb.fail($sformatf("only %0d of %0d status reads answered", kept, sent));
    sb.settle_reads();
    sb.exact_counters = 1'b1;
    send(read_beat(ADDRESS_DROPPED_READS, 2));
    idle(10);
    send(read_beat(ADDRESS_DROPPED_READS, 0));
    quiesce();
    sb.exact_counters = 1'b0;
    sb.drops_allowed = 1'b0;
    check_state();

    // Beat credit with short packets
    for (int k = 0; k < 64; k++) send(write_beat((20 + k / SLICES) * SLICES + k % SLICES, (k / SLICES) % 4));
    quiesce();
    for (int phase = 0; phase < 3; phase++) begin
      ready_percent = 0;
      for (int round = 0; round < 8; round++)
        for (int s = 0; s < SLICES; s++) begin
          send(update_beat((20 + round) * SLICES + s, 1'b0, 4'h1, 32'($urandom_range(1000)), 0, 0, 0));
          idle(2);
        end
      cycles(200);
      ready_percent = phase == 1 ? 30 : 100;
      cycles(60);
    end
    check_state();
  endtask

  // Beats at fixed offsets from the first, with idle cycles between them. Each beat must be accepted
  // exactly at its offset, because an order test with its beats spread apart tests nothing.
  task automatic send_timed(logic [127:0] beats[int]);
    int first;
    int last;
    int offsets[$];

    wait_ingress();
    void'(beats.first(first));
    void'(beats.last(last));
    foreach (beats[k]) offsets.push_back(k);

    accept_edges.delete();
    log_accepts = 1'b1;
    for (int k = first; k <= last; k++)
      if (beats.exists(k)) send(beats[k]);
      else idle(1);
    wait_ingress();
    log_accepts = 1'b0;

    if (accept_edges.size() != offsets.size())
      sb.fail($sformatf("%0d of %0d timed beats accepted", accept_edges.size(), offsets.size()));
    else
      foreach (offsets[k])
        if (accept_edges[k] - accept_edges[0] != offsets[k] - first)
          sb.fail($sformatf("timed beat at offset %0d accepted at edge %0d, %0d edges after the first",
                            offsets[k] - first, accept_edges[k], accept_edges[k] - accept_edges[0]));
        else
          timed_beats++;
  endtask

  // Updates-accepted and dropped-update counters read one to three edges from the beats they count.
  // The exact mode expects the count of every beat accepted before the read and of none after it.
  task automatic counter_order();
    logic [127:0] beats[int];
    int instrument;

    sb.exact_counters = 1'b1;

    // Update, then a read of its slice
    for (int distance = 1; distance <= 3; distance++)
      for (int s = 0; s < SLICES; s++) begin
        instrument = (8 + distance) * SLICES + s;
        beats.delete();
        beats[0] = update_beat(instrument, 1'b0, 4'h1, 32'(100 * distance + s + 1), 0, 0, 0);
        beats[distance] = read_beat(ADDRESS_SLICE_COUNTERS + 16 * s, s % CHANNELS);
        send_timed(beats);
        cycles(20);
      end

    // Read, then an update of its slice
    for (int s = 0; s < SLICES; s++) begin
      instrument = 12 * SLICES + s;
      beats.delete();
      beats[0] = read_beat(ADDRESS_SLICE_COUNTERS + 16 * s, s % CHANNELS);
      beats[1] = update_beat(instrument, 1'b1, 4'h1, 32'(500 + s), 0, 0, 0);
      send_timed(beats);
      cycles(20);
    end

    // Dropped update and read, both ways
    for (int distance = 1; distance <= 2; distance++)
      for (int read_first = 0; read_first < 2; read_first++) begin
        beats.delete();
        beats[read_first * distance] = update_beat(INSTRUMENTS + distance, 1'b0, 4'h1, 32'(distance), 0, 0, 0);
        beats[(1 - read_first) * distance] = read_beat(ADDRESS_DROPPED_UPDATES, read_first + 2);
        send_timed(beats);
        cycles(20);
      end

    sb.exact_counters = 1'b0;
  endtask

  // Interval reads between two writes of the same register. The first write has long settled, and the
  // second comes one to three edges after the read, so the read must return the first value.
  task automatic interval_order();
    logic [127:0] beats[int];
    int address;
    logic [31:0] value;

    for (int c = 0; c < CHANNELS; c++) begin
      address = ADDRESS_INTERVAL + c;
      for (int distance = 1; distance <= 3; distance++) begin
        value = 32'(60 + 16 * c + distance);
        beats.delete();
        beats[0] = write_beat(address, value);
        beats[41] = read_beat(address, c);
        beats[41 + distance] = write_beat(address, 0);
        send_timed(beats);
        cycles(20);
      end

      // Write, then a read on the next edge
      beats.delete();
      beats[0] = write_beat(address, 32'(200 + c));
      beats[1] = read_beat(address, (c + 1) % CHANNELS);
      beats[20] = write_beat(address, 0);
      send_timed(beats);
      cycles(20);
    end
  endtask

  task automatic status_order();
    int reads;
    int replies;

    reads = sb.reads_total;
    replies = sb.replies;
    counter_order();
    interval_order();
    quiesce();

    reads = sb.reads_total - reads;
    replies = sb.replies - replies;
    $display("FIGURE status_order_replies %0d", replies);
    $display("FIGURE status_order_timed_beats %0d", timed_beats);
    if (replies != reads)
      sb.fail($sformatf("%0d of %0d status reads answered", replies, reads));
    check_state();
  endtask

  task automatic run_forward();
    int slice;
    int x;
    int y;
    int others[4];

    // Same instrument at distances 1 to 4
    for (int distance = 1; distance <= 4; distance++)
      for (int fill = 0; fill < 5; fill++) begin
        slice = (distance + fill) % SLICES;
        x = (3 + fill) * SLICES + slice;
        for (int k = 0; k < 4; k++) others[k] = (20 + 3 * k + fill) * SLICES + slice;
        send(random_update(x));
        for (int k = 1; k < distance; k++)
          if (fill == 0) idle(1);
          else send(random_update(others[k % 4]));
        send(random_update(x));
        for (int k = 0; k < fill - 1; k++) send(random_update(others[k]));
        send(random_update(x));
        idle(30);
      end
    quiesce();

    // Three instruments of one slice
    for (int round = 0; round < 6; round++) begin
      slice = round;
      for (int k = 0; k < 120; k++) begin
        send(random_update((1 + $urandom_range(2)) * SLICES + slice));
        if ($urandom_range(3) == 0) idle($urandom_range(3, 1));
      end
    end
    quiesce();

    // One hot instrument at spacings 1 to 6
    for (int spacing = 1; spacing <= 6; spacing++) begin
      y = (60 + spacing) * SLICES + spacing % SLICES;
      for (int k = 0; k < 24; k++) begin
        send(random_update(y));
        idle(spacing - 1);
      end
      quiesce();
      if (sb.book[0][y] != sb.current[y]) sb.fail($sformatf("instrument %0d book drifted at spacing %0d", y, spacing));
    end
    check_state();
  endtask

  task automatic run_packer();
    int slice;
    int fill;
    int lengths[$];
    int base;
    int largest;
    int count;
    int a[4];
    int b[4];
    bit alternating;

    // Largest message at every beat offset. Fillers sit on lower local indices than the 30-byte
    // message, so one scan picks them first, because the previous scan of the slice ended on it.
    send(write_beat(ADDRESS_INTERVAL, 40));
    quiesce();
    for (int offset = 0; offset < 32; offset++) begin
      slice = offset % SLICES;
      base = 12 * SLICES + slice;
      largest = base + 2 * SLICES;
      fill = (offset - 16 + 32) % 32;
      if (fill == 1 || fill == 2) fill += 32;
      lengths.delete();
      if (fill > 30) lengths = '{fill - 15, 15};
      else if (fill > 0) lengths = '{fill};
      count = sb.message_count[largest];
      send(write_beat(ADDRESS_INTERVAL, 40));
      foreach (lengths[k]) sized_message(base + k * SLICES, lengths[k]);
      set_record(largest, far_record(largest));
      wait_message(largest, count + 1);
      cycles(8);
    end
    if (sb.largest_offsets != '1)
      sb.fail($sformatf("30-byte messages seen only at beat offsets %b", sb.largest_offsets));
    send(write_beat(ADDRESS_INTERVAL, 0));
    check_state();

    // Long backpressure with 30-byte messages
    ready_percent = 0;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 80; k++) set_record((30 + k / SLICES) * SLICES + k % SLICES,
                                              far_record((30 + k / SLICES) * SLICES + k % SLICES));
      wait_ingress();
      cycles(300);
    end
    quiesce();
    for (int round = 0; round < 8; round++) begin
      ready_percent = 0;
      for (int k = 0; k < 40; k++) set_record((30 + k / SLICES) * SLICES + k % SLICES,
                                              far_record((30 + k / SLICES) * SLICES + k % SLICES));
      cycles($urandom_range(60, 20));
      ready_percent = 100;
      cycles($urandom_range(8, 1));
    end
    check_state();

    // Alternating one-beat packets from one slice
    for (int k = 0; k < 4; k++) begin
      a[k] = (100 + k) * SLICES + 5;
      b[k] = (104 + k) * SLICES + 5;
      send(write_beat(b[k], 1));
    end
    quiesce();
    ready_percent = 0;
    for (int k = 0; k < 24; k++) begin
      send(update_beat(k % 2 ? b[(k / 2) % 4] : a[(k / 2) % 4], 1'b0, 4'h1, 32'(k + 1), 0, 0, 0));
      idle(2);
    end
    wait_ingress();
    window_log.delete();
    window_beats = 0;
    window_cycles = 0;
    drain_window(14);
    alternating = 1'b1;
    foreach (window_log[k])
      if (!window_log[k][0] || (k > 0 && window_log[k][2:1] == window_log[k - 1][2:1])) alternating = 1'b0;
    if (window_beats != 14 || !alternating)
      sb.fail($sformatf("one slice gave %0d beats in 14 cycles (alternating one-beat packets: %0d)",
                        window_beats, alternating));
    $display("FIGURE alternating_beat_pct %0.2f", 100.0 * real'(window_beats) / 14.0);
    quiesce();

    // Same pattern at full rate
    for (int k = 0; k < 96; k++) send(update_beat(k % 2 ? b[(k / 2) % 4] : a[(k / 2) % 4], 1'b1, 4'h2, 0,
                                                  32'($urandom()), 0, 0));
    check_state();

    channel_rotation();
    close_token();
  endtask

  // One instrument on each channel waits for credit behind a busy channel-0 instrument. Once
  // egress opens, the tracker must serve the channels in turn from channel 0.
  task automatic channel_rotation();
    int slice;
    int filler;
    int waiting[4];

    slice = 1;
    filler = 110 * SLICES + slice;
    for (int c = 0; c < CHANNELS; c++) begin
      waiting[c] = (111 + c) * SLICES + slice;
      send(write_beat(waiting[c], c));
    end
    quiesce();

    ready_percent = 0;
    for (int k = 0; k < 12; k++) begin
      set_record(filler, far_record(filler));
      idle(12);
    end
    wait_ingress();
    cycles(40);
    for (int c = 0; c < CHANNELS; c++)
      send(update_beat(waiting[c], 1'b0, 4'h1, sb.current[waiting[c]].bid_price + 1, 0, 0, 0));
    wait_ingress();
    cycles(40);
    quiesce();
    for (int c = 1; c < CHANNELS; c++)
      if (sb.last_message_edge[waiting[c]] <= sb.last_message_edge[waiting[c - 1]])
        sb.fail($sformatf("channel %0d served at edge %0d, before channel %0d at edge %0d", c,
                          sb.last_message_edge[waiting[c]], c - 1, sb.last_message_edge[waiting[c - 1]]));
    check_state();
  endtask

  // Two instruments of one slice are changed before the same tick of channel 1, so the first is
  // picked without last while the second can still be picked. The second is moved to channel 3, whose
  // long interval parks it, by a write that lands on the edge of that pick. The tracker then finds
  // nothing on channel 1 and must close the packet with a close token. Each slice takes its own tick.
  //
  // A close token reads and writes no record. The first instrument carries a full record into the
  // scan, and afterwards every instrument is changed in every field, so a token that disturbed any
  // last-published record would give a wrong delta and a wrong book.
  task automatic close_token();
    int spacing;
    int first[SLICES];
    int second[SLICES];
    int count[SLICES];
    int restarts[SLICES];
    logic [127:0] beats[int];
    longint written;
    longint tick;
    int last;

    spacing = 40;
    for (int s = 0; s < SLICES; s++) begin
      first[s] = 2 * SLICES + s;
      second[s] = 3 * SLICES + s;
      set_record(first[s], far_record(first[s]));
    end

    // The full records go out before the moves, which must leave the pointer on the second instrument
    quiesce();
    for (int s = 0; s < SLICES; s++) begin
      send(write_beat(first[s], 1));
      send(write_beat(second[s], 1));
    end
    quiesce();

    // Beats by their offset from the interval write. A write accepted at edge w reaches the tracker at
    // w + 2, the tick of channel 1 latches both instruments at t and the first is picked at t + 1.
    beats[0] = write_beat(ADDRESS_INTERVAL + 1, spacing);
    beats[1] = write_beat(ADDRESS_INTERVAL + 3, 20000);
    for (int s = 0; s < SLICES; s++) begin
      tick = 3 + spacing * (s + 1);
      beats[int'(tick) - 20] = flag_change(first[s]);
      beats[int'(tick) - 19] = flag_change(second[s]);
      beats[int'(tick) - 1] = write_beat(second[s], 3);
      count[s] = sb.message_count[first[s]];
      restarts[s] = sb.restart_count[second[s]];
    end
    last = 3 + spacing * SLICES + 30;
    beats[last] = write_beat(ADDRESS_INTERVAL + 1, 0);
    beats[last + 1] = write_beat(ADDRESS_INTERVAL + 3, 0);

    first_accept_edge = -1;
    for (int k = 0; k <= last + 1; k++)
      if (beats.exists(k)) send(beats[k]);
      else idle(1);
    while (first_accept_edge < 0) @(posedge core_clk);
    written = first_accept_edge;

    // Packet valid 12 edges after the tick when closed by a last message, one more by a close token
    sb.close_tokens = 0;
    for (int s = 0; s < SLICES; s++) sb.expect_close(first[s], written + 3 + spacing * (s + 1) + 13);
    quiesce();

    for (int s = 0; s < SLICES; s++) begin
      if (sb.message_count[first[s]] != count[s] + 1)
        sb.fail($sformatf("slice %0d: instrument %0d published %0d times for one change", s, first[s],
                          sb.message_count[first[s]] - count[s]));
      if (sb.close_expected.exists(first[s]))
        sb.fail($sformatf("slice %0d: no packet of instrument %0d", s, first[s]));
      if (sb.book[1][first[s]] != sb.current[first[s]])
        sb.fail($sformatf("slice %0d: channel 1 book of instrument %0d wrong after the close", s, first[s]));
      if (sb.restart_count[second[s]] != restarts[s] + 1 || sb.last_message_channel[second[s]] != 3)
        sb.fail($sformatf("slice %0d: moved instrument %0d gave %0d restarts, last on channel %0d", s,
                          second[s], sb.restart_count[second[s]] - restarts[s], sb.last_message_channel[second[s]]));
    end
    $display("FIGURE close_tokens %0d", sb.close_tokens);
    if (sb.close_tokens != SLICES)
      sb.fail($sformatf("close token seen in %0d of %0d slices", sb.close_tokens, SLICES));
    sb.close_expected.delete();

    // Every book follows after the tokens
    for (int i = 0; i < INSTRUMENTS; i++) set_record(i, far_record(i));
    check_state();

    for (int s = 0; s < SLICES; s++) send(write_beat(second[s], 1));
    check_state();
  endtask

  // Full-rate burst into one slice, with its publish delay
  task automatic burst(string name, int width, int length, int slice);
    int instruments[$];
    int first;
    longint start;
    longint delay;

    for (int k = 0; k < width; k++) instruments.push_back((10 + 4 * k) * SLICES + slice);
    quiesce();
    foreach (instruments[k]) sb.first_message_edge[instruments[k]] = -1;
    first_accept_edge = -1;
    for (int k = 0; k < length; k++) send(random_update(instruments[k % width]));
    quiesce();
    start = first_accept_edge;
    delay = 1 << 30;
    foreach (instruments[k]) begin
      first = int'(sb.first_message_edge[instruments[k]]);
      if (first >= 0 && first - start < delay) delay = first - start;
    end
    $display("FIGURE burst_delay_%s %0d", name, delay);
    if (width <= 2 && delay > LATENCY_LIMIT + 4)
      sb.fail($sformatf("burst over %0d instruments published its first message after %0d cycles", width, delay));
  endtask

  // One instrument is picked on channel 0 just as a burst over three others takes the read port, and a
  // fourth, on channel 1, changes during the burst. The burst's instruments are parked on channel 3,
  // whose long interval keeps them out of the scan. Once the burst ends, the two waiting instruments
  // must be published on consecutive free cycles, so their one-beat packets leave one cycle apart.
  task automatic burst_release();
    int held;
    int moved;
    int parked[3];
    int held_count;
    int moved_count;
    int gap;

    for (int s = 0; s < SLICES; s++) begin
      send(write_beat(70 * SLICES + s, 0));
      send(write_beat(71 * SLICES + s, 1));
      for (int k = 0; k < 3; k++) send(write_beat((72 + k) * SLICES + s, 3));
    end
    quiesce();
    send(write_beat(ADDRESS_INTERVAL + 3, 20000));

    for (int s = 0; s < SLICES; s++) begin
      held = 70 * SLICES + s;
      moved = 71 * SLICES + s;
      for (int k = 0; k < 3; k++) parked[k] = (72 + k) * SLICES + s;
      held_count = sb.message_count[held];
      moved_count = sb.message_count[moved];

      // Every burst update reads the book, since none repeats within three cycles
      send(flag_change(held));
      for (int k = 0; k < 12; k++)
        if (k == 3) send(flag_change(moved));
        else send(update_beat(parked[k % 3], 1'b0, 4'h1, 32'(100 * s + k + 1), 0, 0, 0));
      wait_message(held, held_count + 1);
      wait_message(moved, moved_count + 1);
      gap = int'(sb.last_message_edge[moved] - sb.last_message_edge[held]);
      if (gap != 1)
        sb.fail($sformatf("slice %0d: after the burst, instrument %0d left %0d cycles after instrument %0d",
                          s, moved, gap, held));
      cycles(40);
    end
    send(write_beat(ADDRESS_INTERVAL + 3, 0));
    check_state();
  endtask

  task automatic run_burst();
    burst("one", 1, 150, 2);
    burst("two", 2, 150, 3);
    burst("many", 8, 150, 4);
    burst("three", 3, 150, 5);
    burst_release();

    // Bursts with gaps, then every slice
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 40; k++) send(random_update((1 + k % 6) * SLICES + SLICES - 1));
      idle(round);
    end
    for (int k = 0; k < 600; k++) send(random_update($urandom_range(INSTRUMENTS - 1)));
    check_state();
  endtask

  task automatic run_reset_core();
    int lengths[6];
    real phases[6];

    lengths = '{CORE_RESET_CYCLES, CORE_RESET_CYCLES, CORE_RESET_CYCLES + 1, 24, CORE_RESET_CYCLES, 40};
    phases = '{0.15, 0.35, 0.7, 0.85, 0.25, 0.6};
    for (int round = 0; round < 6; round++) begin
      // Random start state
      ready_percent = round % 2 ? 0 : 60;
      traffic_stop = 1'b0;
      fork
        random_traffic(100000, INSTRUMENTS, 3);
        begin
          cycles($urandom_range(500, 200));
          pulse_core_reset(lengths[round], phases[round], 1'b1);
        end
      join

      // Second reset during the SRAM clear
      if (round == 4) begin
        cycles(60);
        pulse_core_reset(CORE_RESET_CYCLES, 0.4, 1'b1);
      end
      wait_ready();
      cycles(2);
      if (first_accept_edge != ready_edge + 1)
        sb.fail($sformatf("waiting update accepted at edge %0d, in_ready rose before edge %0d",
                          first_accept_edge, ready_edge + 1));
      check_state();
    end

    // test_mode holds both internal resets inactive
    traffic_stop = 1'b0;
    fork
      random_traffic(600, INSTRUMENTS, 3);
      begin
        cycles(200);
        test_mode = 1'b1;
        cycles(2);
        core_rst_n = 1'b0;
        ts_rst_n = 1'b0;
        cycles(CORE_RESET_CYCLES + 24);
        core_rst_n = 1'b1;
        ts_rst_n = 1'b1;
        cycles(4);
        test_mode = 1'b0;
      end
    join
    check_state();
  endtask

  task automatic run_reset_ts();
    bit traffic;

    traffic = 1'b1;
    fork
      while (traffic) begin
        if (ingress.size() < 4) begin
          send(random_update($urandom_range(INSTRUMENTS - 1)));
          idle(2);
        end
        @(posedge core_clk);
      end
      begin
        // Second reset at each cycle of the transfer that follows a release
        for (int offset = 0; offset < 8; offset++) begin
          pulse_ts_reset(TS_RESET_CYCLES, 0.2 + 0.07 * offset, 1'b1);
          ts_cycles(offset);
          pulse_ts_reset(TS_RESET_CYCLES, 0.6, 1'b1);
          expect_fresh_time();
        end

        // Long ts reset
        pulse_ts_reset(60, 0.3, 1'b1);
        expect_fresh_time();
        traffic = 1'b0;
      end
    join
    check_state();
  endtask

  task automatic run_reset_both();
    for (int round = 0; round < 4; round++) begin
      ready_percent = round == 3 ? 0 : 70;
      traffic_stop = 1'b0;
      fork
        random_traffic(100000, INSTRUMENTS, 3);
        begin
          cycles($urandom_range(400, 200));
          reset_pair(round);
        end
      join
      wait_ready();
      expect_fresh_time();
      check_state();
    end
  endtask

  // Reset pairs
  task automatic reset_pair(int round);
    case (round)
      0: fork
           pulse_core_reset(CORE_RESET_CYCLES, 0.3, 1'b1);
           pulse_ts_reset(TS_RESET_CYCLES, 0.3, 1'b1);
         join
      1: fork
           pulse_ts_reset(TS_RESET_CYCLES, 0.7, 1'b1);
           begin
             cycles(9);
             pulse_core_reset(CORE_RESET_CYCLES, 0.2, 1'b1);
           end
         join
      2: begin
           pulse_core_reset(CORE_RESET_CYCLES, 0.8, 1'b1);
           cycles(40);
           pulse_ts_reset(TS_RESET_CYCLES, 0.45, 1'b1);
         end
      default: fork
           pulse_core_reset(CORE_RESET_CYCLES + 5, 0.55, 1'b1);
           begin
             cycles(3);
             pulse_ts_reset(TS_RESET_CYCLES, 0.1, 1'b1);
           end
         join
    endcase
  endtask

  localparam int CASE_LINES = 8192;

  logic [131:0] stimulus[CASE_LINES];
  logic [271:0] expected[CASE_LINES];

  task automatic run_cases();
    string names[$];
    int lines;
    int beats;

    names = '{"fields_bid", "fields_ask", "channels", "largest_message", "pack_offsets", "conflation",
              "paired_packet", "status_reads", "dropped_updates"};
    foreach (names[n]) begin
      for (int k = 0; k < CASE_LINES; k++) begin
        stimulus[k] = {132{1'b1}};
        expected[k] = {272{1'b1}};
      end
      $readmemh({"tests/cases/", names[n], ".stim.hex"}, stimulus);
      $readmemh({"tests/cases/", names[n], ".expect.hex"}, expected);
      lines = 0;
      while (lines < CASE_LINES && stimulus[lines][131:129] == 3'b000) lines++;
      beats = 0;
      while (beats < CASE_LINES && expected[beats][271:268] == 4'b0000) beats++;
      if (lines == 0) stop($sformatf("case %s has no stimulus", names[n]));

      fork
        pulse_core_reset(CORE_RESET_CYCLES, 0.3, 1'b0);
        pulse_ts_reset(TS_RESET_CYCLES, 0.3, 1'b0);
      join
      wait_ready();
      sb.captured.delete();
      sb.capture = 1'b1;
      for (int k = 0; k < lines; k++) ingress.push_back('{stimulus[k][128], stimulus[k][127:0]});
      wait_ingress();
      cycles(20);
      sb.capture = 1'b0;

      if (sb.captured.size() != beats)
        sb.fail($sformatf("case %s: %0d egress beats, expected %0d", names[n], sb.captured.size(), beats));
      for (int k = 0; k < beats && k < sb.captured.size(); k++)
        if (sb.captured[k] != expected[k]) begin
          sb.fail($sformatf("case %s beat %0d: %h, expected %h", names[n], k, sb.captured[k], expected[k]));
          break;
        end
      $display("case %s: %0d lines, %0d beats compared", names[n], lines, beats);
      check_state();
    end
  endtask

  // Run control

  task automatic finish_run();
    $display("checked %0d updates, %0d data packets, %0d status replies, %0d header times",
             sb.updates_total, sb.packets_total, sb.status_total, sb.tod_checked);
    $display("header times on an empty FIFO: %0d, oldest %0.2f ns", header_age_checked, header_age_max);
    $display("FIGURE cycles %0d", cycle);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string test;
    int seed;

    sb = new();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) test = "workload";

    // Power-up resets at minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(period_ns * 0.3);
        core_rst_n = 1'b1;
        core_release_edge = cycle;
        core_phase = PHASE_CLEAR;
        ingress_hold = 1'b0;
        powered = 1'b1;
      end
      begin
        repeat (TS_RESET_CYCLES) @(posedge ts_clk);
        #(TS_PERIOD * 0.3);
        ts_rst_n = 1'b1;
        ts_release_index = ts_index;
        sb.forbidden_low.push_back(3);
        sb.forbidden_high.push_back(ts_index);
      end
    join
    wait_ready();

    case (test)
      "workload":   run_workload();
      "latency":    run_latency();
      "drain":      run_drain();
      "config":     run_config();
      "status":     run_status();
      "forward":    run_forward();
      "packer":     run_packer();
      "burst":      run_burst();
      "reset_core": run_reset_core();
      "reset_ts":   run_reset_ts();
      "reset_both": run_reset_both();
      "cases":      run_cases();
      default:      sb.fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
