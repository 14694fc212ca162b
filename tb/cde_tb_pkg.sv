// Receiver reference and scoreboard for the cde_top testbench

package cde_tb_pkg;

`ifdef CDE_SLICES
  localparam int SLICES = `CDE_SLICES;
`else
  localparam int SLICES = 6;
`endif
  localparam int INSTRUMENTS = 128 * SLICES;
  localparam int CHANNELS = 4;

  localparam int ADDRESS_INTERVAL = 'h0400;
  localparam int ADDRESS_DROPPED_UPDATES = 'h0410;
  localparam int ADDRESS_DROPPED_READS = 'h0411;
  localparam int ADDRESS_SLICES = 'h0412;
  localparam int ADDRESS_SLICE_COUNTERS = 'h0800;

  // The testbench drives tod as TOD_BASE + TOD_STEP * (ts_clk cycle), so every header value can be
  // traced back to the cycle it was sampled in.
  localparam logic [63:0] TOD_BASE = 64'h0017_a3b5_c5d2_0000;
  localparam logic [63:0] TOD_STEP = 64'd3200;

  localparam int ERROR_PRINT_LIMIT = 40;

  typedef struct packed {
    logic [7:0]  ask_flags;
    logic [15:0] ask_count;
    logic [31:0] ask_quantity;
    logic [31:0] ask_price;
    logic [7:0]  bid_flags;
    logic [15:0] bid_count;
    logic [31:0] bid_quantity;
    logic [31:0] bid_price;
  } record_t;

  // Fields in mask order: bid price, quantity, count, flags, then ask
  function automatic int field_width(int field);
    case (field % 4)
      0, 1: return 32;
      2: return 16;
      default: return 8;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(int field);
    return field_width(field) == 32 ? 32'hffff_ffff : (32'd1 << field_width(field)) - 1;
  endfunction

  function automatic logic [31:0] get_field(record_t record, int field);
    case (field)
      0: return record.bid_price;
      1: return record.bid_quantity;
      2: return 32'(record.bid_count);
      3: return 32'(record.bid_flags);
      4: return record.ask_price;
      5: return record.ask_quantity;
      6: return 32'(record.ask_count);
      default: return 32'(record.ask_flags);
    endcase
  endfunction

  function automatic record_t set_field(record_t record, int field, logic [31:0] value);
    case (field)
      0: record.bid_price = value;
      1: record.bid_quantity = value;
      2: record.bid_count = value[15:0];
      3: record.bid_flags = value[7:0];
      4: record.ask_price = value;
      5: record.ask_quantity = value;
      6: record.ask_count = value[15:0];
      default: record.ask_flags = value[7:0];
    endcase
    return record;
  endfunction

  // Ingress beats

  function automatic logic [127:0] update_beat(int instrument, bit side, logic [3:0] present,
                                               logic [31:0] price, logic [31:0] quantity,
                                               logic [15:0] count, logic [7:0] flags);
    logic [127:0] beat;
    beat = '0;
    beat[111:96] = instrument[15:0];
    beat[92] = side;
    beat[91:88] = present;
    beat[87:80] = flags;
    beat[79:64] = count;
    beat[63:32] = quantity;
    beat[31:0] = price;
    return beat;
  endfunction

  function automatic logic [127:0] write_beat(int address, logic [31:0] data);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'd1;
    beat[111:96] = address[15:0];
    beat[31:0] = data;
    return beat;
  endfunction

  function automatic logic [127:0] read_beat(int address, int channel);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'd2;
    beat[113:112] = channel[1:0];
    beat[111:96] = address[15:0];
    return beat;
  endfunction

  function automatic record_t apply_update(record_t record, logic [127:0] beat);
    int base;
    base = beat[92] ? 4 : 0;
    if (beat[88]) record = set_field(record, base, beat[31:0]);
    if (beat[89]) record = set_field(record, base + 1, beat[63:32]);
    if (beat[90]) record = set_field(record, base + 2, 32'(beat[79:64]));
    if (beat[91]) record = set_field(record, base + 3, 32'(beat[87:80]));
    return record;
  endfunction

  // Encoding

  function automatic logic [31:0] zigzag(logic [31:0] delta, int width);
    logic [31:0] mask;
    mask = width == 32 ? 32'hffff_ffff : (32'd1 << width) - 1;
    return ((delta << 1) ^ (delta[width-1] ? mask : 32'd0)) & mask;
  endfunction

  function automatic logic [31:0] unzigzag(logic [31:0] value, int width);
    logic [31:0] mask;
    mask = width == 32 ? 32'hffff_ffff : (32'd1 << width) - 1;
    return ((value >> 1) ^ (value[0] ? mask : 32'd0)) & mask;
  endfunction

  function automatic int stop_bit_length(logic [31:0] value);
    int length;
    length = 1;
    while (length < 5 && (value >> (7 * length)) != 0) length++;
    return length;
  endfunction

  typedef enum int {READ_EXACT, READ_RANGE, READ_AT_LEAST, READ_DROPS} read_kind_t;

  typedef struct {
    int          address;
    int          channel;
    read_kind_t  kind;
    logic [31:0] low;
    logic [31:0] high;
    int          slice;
    int          counter;
    longint      edge_number;
  } read_t;

  typedef struct {
    int          slice;
    int          counter;
    logic [31:0] value;
  } deferred_t;

  typedef struct {
    longint edge_number;
    int     slice;
  } recent_t;

  class cde_scoreboard;

    int errors;

    // Bench record of what was sent
    record_t     current[INSTRUMENTS];
    // Arrays of queues are sized to a power of two: Verilator 5.046 applies push_back and pop_front on an
    // element of a queue array of any other size to a shared temporary, which loses entries.
    record_t     history[1024][$];
    logic [1:0]  channel_map[INSTRUMENTS];
    // Channels an instrument has had since its last message, oldest first
    logic [1:0]  channel_trail[1024][$];
    longint      map_write_edge[INSTRUMENTS];
    logic [15:0] interval[CHANNELS];
    longint      last_update_edge[INSTRUMENTS];
    int unsigned slice_updates[SLICES];
    int unsigned dropped_updates;
    recent_t     recent_updates[$];
    longint      recent_drops[$];
    int unsigned updates_total;

    // Receiver state, one book per channel
    record_t     book[CHANNELS][INSTRUMENTS];
    int unsigned sequence_number[CHANNELS];
    int unsigned slice_messages[SLICES];
    int unsigned slice_packets[SLICES];
    int unsigned packets_total;
    int unsigned tod_checked;
    int unsigned status_total;
    read_t       reads[$];
    int unsigned reads_total;
    int unsigned reads_dropped;
    int unsigned replies;
    logic [31:0] drops_seen;
    deferred_t   deferred[$];
    bit          exact_counters;
    bit          drops_allowed;

    // Packet being received
    logic [7:0]  packet[128];
    bit          packet_open;
    int          packet_beats;
    int          packet_length;
    int          packet_channel;
    longint      beat_edge[4];

    // Time of day
    longint      ts_now;
    longint      tod_last_index;
    longint      forbidden_low[$];
    longint      forbidden_high[$];
    longint      tod_floor;
    longint      tod_floor_edge;
    int          tod_age_limit;

    // Statistics for directed tests
    int          message_count[INSTRUMENTS];
    longint      last_message_edge[INSTRUMENTS];
    longint      first_message_edge[INSTRUMENTS];
    int          restart_count[INSTRUMENTS];
    int          last_message_channel[INSTRUMENTS];
    int          last_message_length[INSTRUMENTS];
    int          watch_instrument;
    longint      watch_edges[$];
    int          slice_channel[SLICES];
    longint      close_expected[int];
    int          close_tokens;
    bit          measure_latency;
    int          latency_max;
    int          latency_samples;
    int          latency_worst[2];
    int          latency_worst_slice[2];
    int          latency_worst_channel[2];
    int          latency_count[SLICES][CHANNELS][2];
    bit [31:0]   largest_offsets;
    bit          log_order;
    int          order_log[8][$];
    bit          capture;
    logic [271:0] captured[$];

    function new();
      errors = 0;
      updates_total = 0;
      packets_total = 0;
      status_total = 0;
      tod_checked = 0;
      reads_total = 0;
      replies = 0;
      drops_allowed = 0;
      exact_counters = 0;
      measure_latency = 0;
      clear_latency();
      largest_offsets = '0;
      capture = 0;
      log_order = 0;
      watch_instrument = -1;
      close_tokens = 0;
      tod_age_limit = 0;
      ts_now = 0;
      forbidden_low.delete();
      forbidden_high.delete();
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= ERROR_PRINT_LIMIT) $display("MISMATCH %0t: %s", $time, text);
      if (errors == ERROR_PRINT_LIMIT) $display("MISMATCH further mismatches are not printed");
    endfunction

    function void clear_latency();
      latency_max = 0;
      latency_samples = 0;
      for (int moved = 0; moved < 2; moved++) begin
        latency_worst[moved] = 0;
        latency_worst_slice[moved] = -1;
        latency_worst_channel[moved] = -1;
      end
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < CHANNELS; c++)
          for (int moved = 0; moved < 2; moved++) latency_count[s][c][moved] = 0;
    endfunction

    // Cleared by a core reset
    function void core_reset();
      for (int i = 0; i < INSTRUMENTS; i++) begin
        current[i] = '0;
        history[i].delete();
        history[i].push_back('0);
        channel_map[i] = 2'd0;
        channel_trail[i].delete();
        channel_trail[i].push_back(2'd0);
        map_write_edge[i] = 0;
        last_update_edge[i] = 0;
        message_count[i] = 0;
        last_message_edge[i] = 0;
        first_message_edge[i] = -1;
        restart_count[i] = 0;
        last_message_channel[i] = -1;
        last_message_length[i] = 0;
        for (int c = 0; c < CHANNELS; c++) book[c][i] = '0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        interval[c] = '0;
        sequence_number[c] = 0;
      end
      // The tracker starts on channel 0
      for (int s = 0; s < SLICES; s++) begin
        slice_updates[s] = 0;
        slice_messages[s] = 0;
        slice_packets[s] = 0;
        slice_channel[s] = 0;
      end
      dropped_updates = 0;
      recent_updates.delete();
      recent_drops.delete();
      reads.delete();
      deferred.delete();
      reads_dropped = 0;
      drops_seen = 0;
      packet_open = 0;
      packet_beats = 0;
      packet_length = 0;
      tod_last_index = -1;
      tod_floor = -1;
      tod_floor_edge = 0;
      watch_edges.delete();
      close_expected.delete();
    endfunction

    // Ingress monitor

    function int recent_update_count(int slice, longint since);
      int count;
      count = 0;
      foreach (recent_updates[k])
        if (recent_updates[k].slice == slice && recent_updates[k].edge_number > since) count++;
      return count;
    endfunction

    function int recent_drop_count(longint since);
      int count;
      count = 0;
      foreach (recent_drops[k])
        if (recent_drops[k] > since) count++;
      return count;
    endfunction

    function void ingress(logic [127:0] beat, longint edge_number);
      int address;
      address = int'(beat[111:96]);

      while (recent_updates.size() > 0 && recent_updates[0].edge_number < edge_number - 16)
        void'(recent_updates.pop_front());
      while (recent_drops.size() > 0 && recent_drops[0] < edge_number - 16)
        void'(recent_drops.pop_front());

      case (beat[127:126])
        2'd0: begin
          if (address >= INSTRUMENTS) begin
            dropped_updates++;
            recent_drops.push_back(edge_number);
          end else begin
            current[address] = apply_update(current[address], beat);
            history[address].push_back(current[address]);
            last_update_edge[address] = edge_number;
            slice_updates[address % SLICES]++;
            updates_total++;
            recent_updates.push_back('{edge_number, address % SLICES});
          end
        end
        2'd1: begin
          if (address < INSTRUMENTS) begin
            if (beat[1:0] != channel_map[address]) channel_trail[address].push_back(beat[1:0]);
            channel_map[address] = beat[1:0];
            map_write_edge[address] = edge_number;
          end else if (address >= ADDRESS_INTERVAL && address < ADDRESS_INTERVAL + CHANNELS)
            interval[address - ADDRESS_INTERVAL] = beat[15:0];
        end
        2'd2: expect_read(address, int'(beat[113:112]), edge_number);
        default: begin
          dropped_updates++;
          recent_drops.push_back(edge_number);
        end
      endcase
    endfunction

    function void expect_read(int address, int channel, longint edge_number);
      read_t read;
      read.address = address;
      read.channel = channel;
      read.kind = READ_EXACT;
      read.low = '0;
      read.high = '0;
      read.slice = -1;
      read.counter = -1;
      read.edge_number = edge_number;
      reads_total++;

      if (address < INSTRUMENTS) begin
        read.low = 32'(channel_map[address]);
      end else if (address >= ADDRESS_INTERVAL && address < ADDRESS_INTERVAL + CHANNELS) begin
        read.low = 32'(interval[address - ADDRESS_INTERVAL]);
      end else if (address == ADDRESS_DROPPED_UPDATES) begin
        read.low = dropped_updates;
        if (!exact_counters) begin
          read.kind = READ_RANGE;
          read.low = dropped_updates - recent_drop_count(edge_number - 8);
          read.high = dropped_updates;
        end
      end else if (address == ADDRESS_DROPPED_READS) begin
        read.kind = exact_counters ? READ_EXACT : READ_DROPS;
        read.low = reads_dropped;
      end else if (address == ADDRESS_SLICES) begin
        read.low = SLICES;
      end else if (address >= ADDRESS_SLICE_COUNTERS && address < ADDRESS_SLICE_COUNTERS + 16 * SLICES
                   && address % 16 < 3) begin
        read.slice = (address - ADDRESS_SLICE_COUNTERS) / 16;
        read.counter = address % 16;
        case (read.counter)
          0: begin
            read.low = slice_updates[read.slice];
            if (!exact_counters) begin
              read.kind = READ_RANGE;
              read.low = slice_updates[read.slice] - recent_update_count(read.slice, edge_number - 8);
              read.high = slice_updates[read.slice];
            end
          end
          1: begin
            read.low = slice_messages[read.slice];
            if (!exact_counters) read.kind = READ_AT_LEAST;
          end
          default: begin
            read.low = slice_packets[read.slice];
            if (!exact_counters) read.kind = READ_AT_LEAST;
          end
        endcase
      end
      reads.push_back(read);
    endfunction

    // Egress monitor

    function void egress_beat(logic [255:0] data, logic [5:0] bytes, logic [1:0] channel,
                              bit sop, bit eop, longint valid_edge);
      if (capture) begin
        logic [255:0] zeroed;
        zeroed = data;
        if (sop) zeroed[95:32] = '0;
        captured.push_back({4'b0, eop, sop, channel, 2'b0, bytes, zeroed});
      end

      if (sop) begin
        if (packet_open) fail($sformatf("sop on channel %0d inside an open packet of channel %0d",
                                        channel, packet_channel));
        packet_open = 1;
        packet_beats = 0;
        packet_length = 0;
        packet_channel = channel;
      end else if (!packet_open) begin
        fail($sformatf("beat without sop outside a packet (channel %0d)", channel));
        return;
      end

      if (channel != packet_channel)
        fail($sformatf("channel changes from %0d to %0d inside a packet", packet_channel, channel));
      if (bytes == 0 || bytes > 32)
        fail($sformatf("eg_bytes %0d out of range", bytes));
      if (!eop && bytes != 32)
        fail($sformatf("eg_bytes %0d on a beat that is not the last", bytes));
      if (packet_beats == 4) begin
        fail("packet longer than 4 beats");
        packet_open = 0;
        return;
      end

      for (int k = 0; k < 32; k++) packet[32 * packet_beats + k] = data[8 * k +: 8];
      beat_edge[packet_beats] = valid_edge;
      packet_beats++;
      packet_length += int'(bytes);

      if (eop) begin
        packet_open = 0;
        packet_done();
      end
    endfunction

    function logic [31:0] packet_word(int position);
      return {packet[position + 3], packet[position + 2], packet[position + 1], packet[position]};
    endfunction

    function void packet_done();
      logic [31:0] number;
      logic [63:0] tod;

      number = packet_word(0);
      tod = {packet_word(8), packet_word(4)};
      if (number != sequence_number[packet_channel])
        fail($sformatf("channel %0d sequence number %0d, expected %0d",
                       packet_channel, number, sequence_number[packet_channel]));
      sequence_number[packet_channel] = number + 1;
      check_tod(tod);

      case (packet[13])
        8'd0: data_packet();
        8'd1: status_packet();
        default: fail($sformatf("packet type %0d on channel %0d", packet[13], packet_channel));
      endcase
    endfunction

    function void check_tod(logic [63:0] tod);
      longint index;
      // The core copy is reset to zero but is loaded long before in_ready rises
      if (tod == 0) begin
        fail("header time of day is zero");
        return;
      end
      if (tod < TOD_BASE || (tod - TOD_BASE) % TOD_STEP != 0) begin
        fail($sformatf("header time of day %h was never driven on tod", tod));
        return;
      end
      index = longint'((tod - TOD_BASE) / TOD_STEP);
      if (index > ts_now)
        fail($sformatf("header time of day from ts cycle %0d, later than the current %0d", index, ts_now));
      if (index < tod_last_index)
        fail($sformatf("header time of day goes back from ts cycle %0d to %0d", tod_last_index, index));
      foreach (forbidden_low[k])
        if (index > forbidden_low[k] && index < forbidden_high[k])
          fail($sformatf("header time of day from ts cycle %0d, sampled during ts reset (%0d to %0d)",
                         index, forbidden_low[k], forbidden_high[k]));
      if (tod_age_limit > 0 && index + tod_age_limit < ts_now)
        fail($sformatf("header time of day from ts cycle %0d is stale at ts cycle %0d", index, ts_now));
      if (tod_floor >= 0 && beat_edge[0] > tod_floor_edge && index < tod_floor)
        fail($sformatf("header time of day from ts cycle %0d, before the last ts reset ended (%0d)",
                       index, tod_floor));
      tod_last_index = index;
      tod_checked++;
    endfunction

    function void status_packet();
      int address;
      logic [31:0] data;
      int found;

      status_total++;
      if (packet_beats != 1 || packet_length != 24)
        fail($sformatf("status packet of %0d beats and %0d bytes", packet_beats, packet_length));
      if (packet[12] != 8'hff || packet[14] != 8'd0 || packet[15] != 8'd24
          || packet[18] != 8'd0 || packet[19] != 8'd0)
        fail($sformatf("status header bytes 12..19: %h %h %h %h %h %h %h %h", packet[12], packet[13],
                       packet[14], packet[15], packet[16], packet[17], packet[18], packet[19]));
      address = int'({packet[17], packet[16]});
      data = packet_word(20);

      found = -1;
      foreach (reads[k])
        if (found < 0 && reads[k].address == address && reads[k].channel == packet_channel) found = k;
      if (found < 0) begin
        fail($sformatf("status reply for address %h on channel %0d that was not requested",
                       address, packet_channel));
        return;
      end

      // Replies keep request order, so the older reads that were skipped have been dropped
      if (found > 0) begin
        if (!drops_allowed)
          fail($sformatf("status reply for address %h overtakes the read of address %h",
                         address, reads[0].address));
        reads_dropped += found;
        repeat (found) void'(reads.pop_front());
        found = 0;
      end
      replies++;
      check_reply(reads[found], data);
      reads.delete(found);
    endfunction

    function void check_reply(read_t read, logic [31:0] data);
      case (read.kind)
        READ_EXACT:
          if (data != read.low)
            fail($sformatf("status read of %h returned %h, expected %h", read.address, data, read.low));
        READ_RANGE:
          if (data < read.low || data > read.high)
            fail($sformatf("status read of %h returned %0d, expected %0d to %0d",
                           read.address, data, read.low, read.high));
        READ_AT_LEAST: begin
          if (data < read.low)
            fail($sformatf("status read of %h returned %0d, below the %0d already seen at egress",
                           read.address, data, read.low));
          deferred.push_back('{read.slice, read.counter, data});
        end
        default: begin
          if (data < drops_seen)
            fail($sformatf("dropped-read counter falls from %0d to %0d", drops_seen, data));
          drops_seen = data;
          deferred.push_back('{-1, -1, data});
        end
      endcase
    endfunction

    function int field_bytes_limit(int field);
      return field_width(field) == 32 ? 5 : 3;
    endfunction

    function void data_packet();
      int slice;
      int count;
      int length;
      int position;
      int messages;

      slice = int'(packet[12]);
      count = int'(packet[14]);
      length = int'(packet[15]);
      if (slice >= SLICES) begin
        fail($sformatf("data packet from slice %0d", slice));
        return;
      end
      if (length != packet_length)
        fail($sformatf("length byte %0d, packet carries %0d bytes", length, packet_length));
      if (packet_beats != (packet_length + 31) / 32)
        fail($sformatf("%0d bytes in %0d beats", packet_length, packet_beats));
      if (packet_length <= 16) begin
        fail($sformatf("data packet of %0d bytes holds no message", packet_length));
        return;
      end

      position = 16;
      messages = 0;
      while (position < packet_length) begin
        if (!message(slice, position)) return;
        messages++;
      end
      if (messages != count)
        fail($sformatf("message count byte %0d, packet holds %0d", count, messages));
      slice_packets[slice]++;
      packets_total++;
    endfunction

    // One message at `position`
    function bit message(int slice, inout int position);
      int start;
      bit restart;
      int instrument;
      logic [7:0] mask;
      record_t base;
      record_t next;
      int found;

      start = position;
      if (position + 2 > packet_length) begin
        fail($sformatf("message at byte %0d runs past the packet end %0d", position, packet_length));
        return 0;
      end
      restart = packet[position][7];
      instrument = int'(packet[position][6:0]) * SLICES + slice;
      mask = packet[position + 1];
      position += 2;

      base = restart ? record_t'('0) : book[packet_channel][instrument];
      next = base;
      for (int field = 0; field < 8; field++) begin
        logic [31:0] value;
        if (!mask[field]) continue;
        if (field_width(field) == 8) begin
          if (position >= packet_length) begin
            fail($sformatf("instrument %0d: flags run past the packet end", instrument));
            return 0;
          end
          value = 32'(packet[position]);
          position++;
          if (value == get_field(base, field))
            fail($sformatf("instrument %0d: flags of field %0d sent unchanged", instrument, field));
          next = set_field(next, field, value);
        end else begin
          int bytes;
          bit stop;
          value = 0;
          bytes = 0;
          stop = 0;
          while (!stop) begin
            if (position >= packet_length || bytes == field_bytes_limit(field)) begin
              fail($sformatf("instrument %0d: field %0d has no stop bit within %0d bytes",
                             instrument, field, bytes));
              return 0;
            end
            value |= 32'(packet[position][6:0]) << (7 * bytes);
            stop = packet[position][7];
            if (stop && bytes > 0 && packet[position][6:0] == 0)
              fail($sformatf("instrument %0d: field %0d is not in its shortest stop-bit form",
                             instrument, field));
            position++;
            bytes++;
          end
          if ((value & ~field_mask(field)) != 0)
            fail($sformatf("instrument %0d: field %0d zig-zag value %h exceeds its width",
                           instrument, field, value));
          value = unzigzag(value & field_mask(field), field_width(field));
          if (value == 0)
            fail($sformatf("instrument %0d: field %0d sent with a zero delta", instrument, field));
          next = set_field(next, field, (get_field(base, field) + value) & field_mask(field));
        end
      end

      if (position > packet_length) begin
        fail($sformatf("instrument %0d: message runs past the packet end", instrument));
        return 0;
      end
      if (mask == 0 && !restart)
        fail($sformatf("instrument %0d: empty message without restart", instrument));
      check_channel(instrument, restart);
      if (close_expected.exists(instrument)) check_close(instrument, start, position);

      book[packet_channel][instrument] = next;
      slice_messages[slice]++;
      message_count[instrument]++;
      last_message_edge[instrument] = beat_edge[start / 32];
      if (first_message_edge[instrument] < 0) first_message_edge[instrument] = beat_edge[start / 32];
      last_message_channel[instrument] = packet_channel;
      last_message_length[instrument] = position - start;
      if (restart) restart_count[instrument]++;
      if (instrument == watch_instrument) watch_edges.push_back(beat_edge[start / 32]);
      if (log_order) order_log[slice].push_back(instrument / SLICES);
      if (position - start == 30) largest_offsets[start % 32] = 1'b1;
      if (measure_latency) latency_sample(slice, instrument, beat_edge[start / 32]);
      slice_channel[slice] = packet_channel;

      // The book must equal the record after some update, never going back in time.
      found = -1;
      for (int k = 0; k < history[instrument].size() && found < 0; k++)
        if (history[instrument][k] == next) found = k;
      if (found < 0)
        fail($sformatf("instrument %0d: channel %0d book %h matches no state that was sent (latest %h)",
                       instrument, packet_channel, next, current[instrument]));
      else
        repeat (found) void'(history[instrument].pop_front());
      return 1;
    endfunction

    // A message leaves on the channel that its instrument had at the pick. That is its channel now or
    // one that it has left since its previous message, and a message on a channel it has moved to
    // since then must carry the restart bit.
    function void check_channel(int instrument, bit restart);
      int moves;
      string text;

      moves = -1;
      for (int k = 0; k < channel_trail[instrument].size() && moves < 0; k++)
        if (channel_trail[instrument][k] == packet_channel) moves = k;
      if (moves < 0) begin
        text = "";
        for (int k = 0; k < channel_trail[instrument].size(); k++)
          text = {text, $sformatf(" %0d", channel_trail[instrument][k])};
        fail($sformatf("instrument %0d: message on channel %0d, its channels since the last message are%s",
                       instrument, packet_channel, text));
        return;
      end
      if (moves > 0 && !restart)
        fail($sformatf("instrument %0d: first message on channel %0d after a channel change has no restart",
                       instrument, packet_channel));
      repeat (moves) void'(channel_trail[instrument].pop_front());
    endfunction

    // Expected close token: the message was picked while another instrument of its channel was
    // pickable, so only a close token ends its packet, one cycle after a last message would.
    function void expect_close(int instrument, longint valid_edge);
      close_expected[instrument] = valid_edge;
    endfunction

    function void check_close(int instrument, int start, int position);
      if (start != 16 || position != packet_length)
        fail($sformatf("instrument %0d: not alone in its packet (bytes %0d to %0d of %0d)",
                       instrument, start, position, packet_length));
      else if (beat_edge[0] != close_expected[instrument])
        fail($sformatf("instrument %0d: packet valid at edge %0d, a close token gives edge %0d",
                       instrument, beat_edge[0], close_expected[instrument]));
      else
        close_tokens++;
      close_expected.delete(instrument);
    endfunction

    // Latency of a lone update. The edge that accepts the update counts as its first cycle, so a
    // beat that is valid after the next edge has taken two. The tracker sits on the channel of its
    // slice's previous message, and must move when this message is on another one.
    function void latency_sample(int slice, int instrument, longint valid_edge);
      int latency;
      int moved;

      latency = int'(valid_edge - last_update_edge[instrument]) + 1;
      moved = packet_channel != slice_channel[slice];
      latency_samples++;
      latency_count[slice][packet_channel][moved]++;
      if (latency > latency_worst[moved]) begin
        latency_worst[moved] = latency;
        latency_worst_slice[moved] = slice;
        latency_worst_channel[moved] = packet_channel;
      end
      if (latency > latency_max) latency_max = latency;
    endfunction

    // Reads still outstanding at quiescence were dropped
    function void settle_reads();
      if (reads.size() > 0 && !drops_allowed)
        fail($sformatf("%0d status reads got no reply (first: address %h)", reads.size(), reads[0].address));
      reads_dropped += reads.size();
      reads.delete();
    endfunction

    function int unsigned counter_value(int slice, int counter);
      return counter == 0 ? slice_updates[slice] : counter == 1 ? slice_messages[slice] : slice_packets[slice];
    endfunction

    function void final_check();
      int wrong;
      wrong = 0;
      if (packet_open) fail("a packet is still open at quiescence");
      for (int i = 0; i < INSTRUMENTS; i++)
        if (book[channel_map[i]][i] != current[i]) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("instrument %0d: book of channel %0d is %h, sent %h",
                           i, channel_map[i], book[channel_map[i]][i], current[i]));
        end
      if (wrong > 8) fail($sformatf("%0d instruments in all have a wrong book", wrong));
      foreach (deferred[k]) begin
        if (deferred[k].slice < 0) begin
          if (deferred[k].value > reads_dropped)
            fail($sformatf("dropped-read counter read %0d, only %0d reads were lost",
                           deferred[k].value, reads_dropped));
        end else if (deferred[k].value > counter_value(deferred[k].slice, deferred[k].counter)) begin
          fail($sformatf("slice %0d counter %0d read %0d, more than the %0d seen at egress",
                         deferred[k].slice, deferred[k].counter, deferred[k].value,
                         counter_value(deferred[k].slice, deferred[k].counter)));
        end
      end
      deferred.delete();
    endfunction

  endclass

endpackage
