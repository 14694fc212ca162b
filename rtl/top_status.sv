// Status reads: top registers, drop counters and the reply queue.
// Every accepted read runs down a fixed pipeline that matches the slices' reply delay, so replies
// reach the queue in request order whether the top or a slice answers them. The queue has four
// entries, and a read takes its place when it is accepted, so reads still in flight count as full.

module top_status #(
  parameter int N_SLICES = 8
) (
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  input  logic                       read_accept,
  input  logic                       read_drop,
  input  logic [15:0]                read_address,
  input  logic [1:0]                 read_channel,
  output logic                       read_room,
  input  logic                       drop_event,
  input  logic [3:0][15:0]           interval,

  input  logic [N_SLICES-1:0]        st_valid,
  input  logic [N_SLICES-1:0][31:0]  st_data,

  output logic                       reply_pending,
  input  logic                       reply_issue,
  output logic [1:0]                 reply_channel,
  input  logic                       reply_dequeue,
  output logic [15:0]                reply_address,
  output logic [31:0]                reply_data
);

  logic        drop_seen;
  logic        read_drop_seen;
  logic [31:0] drop_count;
  logic [31:0] read_drop_count;

  logic        first_valid;
  logic [1:0]  first_channel;
  logic [15:0] first_address;
  logic [15:0] first_interval;
  logic        second_valid;
  logic [1:0]  second_channel;
  logic [15:0] second_address;
  logic [15:0] second_interval;
  logic        third_valid;
  logic [1:0]  third_channel;
  logic [15:0] third_address;
  logic [31:0] third_data;
  logic [31:0] local_data;
  logic [31:0] slice_data;

  logic [3:0][1:0]  entry_channel;
  logic [3:0][15:0] entry_address;
  logic [3:0][31:0] entry_data;
  logic [1:0]  write_pointer;
  logic [1:0]  issue_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  waiting;
  logic [2:0]  occupancy;

  // Drop counters
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      drop_seen <= 1'b0;
      read_drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_event;
      read_drop_seen <= read_drop;
    end
  end

  top_saturating_counter drop_counter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .increment    (drop_seen),
    .count        (drop_count)
  );

  top_saturating_counter read_drop_counter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .increment    (read_drop_seen),
    .count        (read_drop_count)
  );

  // Read pipeline
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      first_valid <= read_accept;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  // The interval is taken with the read, because a write one beat behind it lands before the third stage.
  always_ff @(posedge core_clk) begin
    first_channel <= read_channel;
    first_address <= read_address;
    first_interval <= interval[read_address[1:0]];
    second_channel <= first_channel;
    second_address <= first_address;
    second_interval <= first_interval;
    third_channel <= second_channel;
    third_address <= second_address;
    third_data <= local_data;
  end

  // Top registers
  always_comb begin
    local_data = '0;
    if (second_address[15:2] == 14'h0100)
      local_data = {16'd0, second_interval};
    if (second_address == 16'h0410)
      local_data = drop_count;
    if (second_address == 16'h0411)
      local_data = read_drop_count;
    if (second_address == 16'h0412)
      local_data = 32'(N_SLICES);
  end

  // At most one slice replies in a cycle.
  always_comb begin
    slice_data = '0;
    for (int s = 0; s < N_SLICES; s++) begin
      if (st_valid[s])
        slice_data = slice_data | st_data[s];
    end
  end

  // Reply queue
  for (genvar e = 0; e < 4; e++) begin : entry
    logic load;
    logic entry_clk;

    assign load = third_valid && write_pointer == 2'(e);

    clock_gate gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]  channel;
    logic [15:0] address;
    logic [31:0] data;

    always_ff @(posedge entry_clk) begin
      channel <= third_channel;
      address <= third_address;
      data <= third_data | slice_data;
    end

    assign entry_channel[e] = channel;
    assign entry_address[e] = address;
    assign entry_data[e] = data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      read_pointer <= '0;
      waiting <= '0;
      occupancy <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(third_valid);
      issue_pointer <= issue_pointer + 2'(reply_issue);
      read_pointer <= read_pointer + 2'(reply_dequeue);
      waiting <= waiting + 3'(third_valid) - 3'(reply_issue);
      occupancy <= occupancy + 3'(read_accept) - 3'(reply_dequeue);
    end
  end

  assign read_room = !occupancy[2];
  assign reply_pending = waiting != '0;
  assign reply_channel = entry_channel[issue_pointer];
  assign reply_address = entry_address[read_pointer];
  assign reply_data = entry_data[read_pointer];

endmodule
