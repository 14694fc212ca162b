// Update pipeline and current-book SRAMs
//
// An update reads its record, replaces the fields that it carries and writes the record back two edges
// later. Because a record cannot be read until the edge after its write, an update or publish read of an
// instrument still in flight takes the record from the merged register (newest) or the write-stage
// register instead. The key compare runs in the cycle before the read, so an update that will forward
// leaves the read port to a waiting pick.

module slice_update (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accepting,

  input  logic         upd_valid,
  input  logic [6:0]   upd_index,
  input  logic         upd_side,
  input  logic [3:0]   upd_present,
  input  logic [31:0]  upd_price,
  input  logic [31:0]  upd_quantity,
  input  logic [15:0]  upd_count,
  input  logic [7:0]   upd_flags,

  input  logic         clear_active,
  input  logic [6:0]   clear_index,

  input  logic         pick_read,
  input  logic [6:0]   pick_index,
  output logic         port_free,
  output logic [191:0] publish_record,

  output logic         update_accepted,
  output logic         dirty_set,
  output logic [6:0]   dirty_index
);

  logic         input_valid;
  logic [6:0]   input_index;
  logic         input_side;
  logic [3:0]   input_present;
  logic [31:0]  input_price;
  logic [31:0]  input_quantity;
  logic [15:0]  input_count;
  logic [7:0]   input_flags;

  logic         update_valid;
  logic         forward_merged;
  logic         forward_write;
  logic         needs_port;
  logic [7:0]   replace;
  logic         read_clock;

  logic         read_valid;
  logic [6:0]   read_index;
  logic [7:0]   read_replace;
  logic [31:0]  read_price;
  logic [31:0]  read_quantity;
  logic [15:0]  read_count;
  logic [7:0]   read_flags;
  logic         read_hit_merged;
  logic         read_hit_write;

  logic         book_read_enable;
  logic [6:0]   book_read_address;
  logic [191:0] book_read_data;
  logic [191:0] base_record;
  logic [191:0] new_record;
  logic         merged_clock;
  logic         write_clock;

  logic         merged_valid;
  logic [6:0]   merged_index;
  logic [191:0] merged_record;
  logic [191:0] write_record;

  logic         publish_hit_merged;
  logic         publish_hit_write;

  // Slice input register
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= upd_valid;
  end

  always_ff @(posedge core_clk) begin
    input_index <= upd_index;
    input_side <= upd_side;
    input_present <= upd_present;
    input_price <= upd_price;
    input_quantity <= upd_quantity;
    input_count <= upd_count;
    input_flags <= upd_flags;
  end

  // Key compare and read port
  assign update_valid = input_valid & accepting;
  assign forward_merged = read_valid & (read_index == input_index);
  assign forward_write = merged_valid & (merged_index == input_index);
  assign needs_port = update_valid & ~forward_merged & ~forward_write;
  assign port_free = ~needs_port;

  // The port owner comes from this cycle's key compare, which puts a 2:1 address mux between the input
  // and pick registers and the SRAM pins.
  assign book_read_enable = needs_port | pick_read;
  assign book_read_address = needs_port ? input_index : pick_index;

  // Fields replaced, bid price first
  assign replace[3:0] = input_side ? 4'd0 : input_present;
  assign replace[7:4] = input_side ? input_present : 4'd0;

  // Read stage
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= update_valid;
  end

  clock_gate read_gate (
    .clk         (core_clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_index <= input_index;
    read_replace <= replace;
    read_price <= input_price;
    read_quantity <= input_quantity;
    read_count <= input_count;
    read_flags <= input_flags;
    read_hit_merged <= forward_merged;
    read_hit_write <= forward_write & ~forward_merged;
  end

  // Current book, words 0 to 2
  for (genvar w = 0; w < 3; w++) begin : book
    sram_128x64_1r1w memory (
      .clk           (core_clk),
      .read_enable   (book_read_enable),
      .read_address  (book_read_address),
      .read_data     (book_read_data[64*w +: 64]),
      .write_enable  (merged_valid),
      .write_address (merged_index),
      .write_data    (merged_record[64*w +: 64])
    );
  end

  // Forward select and field replace
  always_comb begin
    if (read_hit_merged)
      base_record = merged_record;
    else if (read_hit_write)
      base_record = write_record;
    else
      base_record = book_read_data;
  end

  // Bits 31:24 and 63:56 of word 2 are unused and always written as zero.
  always_comb begin
    new_record = base_record;
    new_record[159:152] = 8'd0;
    new_record[191:184] = 8'd0;
    if (read_replace[0])
      new_record[31:0] = read_price;
    if (read_replace[4])
      new_record[63:32] = read_price;
    if (read_replace[1])
      new_record[95:64] = read_quantity;
    if (read_replace[5])
      new_record[127:96] = read_quantity;
    if (read_replace[2])
      new_record[143:128] = read_count;
    if (read_replace[3])
      new_record[151:144] = read_flags;
    if (read_replace[6])
      new_record[175:160] = read_count;
    if (read_replace[7])
      new_record[183:176] = read_flags;
  end

  // Merged register, also the write port of the current book
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      merged_valid <= 1'b0;
    else
      merged_valid <= read_valid | clear_active;
  end

  clock_gate merged_gate (
    .clk         (core_clk),
    .enable      (read_valid | clear_active),
    .test_enable (scan_en),
    .gated_clk   (merged_clock)
  );

  always_ff @(posedge merged_clock) begin
    if (clear_active) begin
      merged_index <= clear_index;
      merged_record <= 192'd0;
    end else begin
      merged_index <= read_index;
      merged_record <= new_record;
    end
  end

  // Write-stage register
  clock_gate write_gate (
    .clk         (core_clk),
    .enable      (merged_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_record <= merged_record;
  end

  // Publish read forwarding
  always_ff @(posedge core_clk) begin
    publish_hit_merged <= read_valid & (read_index == pick_index);
    publish_hit_write <= merged_valid & (merged_index == pick_index);
  end

  always_comb begin
    if (publish_hit_merged)
      publish_record = merged_record;
    else if (publish_hit_write)
      publish_record = write_record;
    else
      publish_record = book_read_data;
  end

  // Counted in the input register, so that a status read one beat behind the update sees it
  assign update_accepted = update_valid;
  assign dirty_set = read_valid;
  assign dirty_index = read_index;

endmodule
