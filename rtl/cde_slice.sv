// Conflation and delta encoder slice, 128 instruments

module cde_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         upd_valid,
  input  logic [6:0]   upd_index,
  input  logic         upd_side,
  input  logic [3:0]   upd_present,
  input  logic [31:0]  upd_price,
  input  logic [31:0]  upd_quantity,
  input  logic [15:0]  upd_count,
  input  logic [7:0]   upd_flags,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   ctick,
  output logic         st_valid,
  output logic [31:0]  st_data,
  output logic         st_ready,

  output logic         out_close,
  output logic [2:0]   out_close_beats,
  output logic [1:0]   out_close_channel,
  input  logic         out_pop,
  output logic [255:0] out_data,
  output logic [5:0]   out_bytes
);

  logic         port_free;
  logic [191:0] publish_record;
  logic         update_accepted;
  logic         dirty_set;
  logic [6:0]   dirty_index;

  logic [6:0]   map_index;
  logic         map_write;
  logic [1:0]   map_write_channel;
  logic [1:0]   map_read_channel;
  logic         clear_active;
  logic [6:0]   clear_index;

  logic         busy_clear;
  logic [6:0]   busy_index;

  logic         pick_read;
  logic         pick_close;
  logic [6:0]   pick_index;
  logic [1:0]   pick_channel;
  logic         pick_last;
  logic         pick_restart;
  logic         pick_advance;

  logic         delta_valid;
  logic         delta_close_only;
  logic         delta_last;
  logic         delta_restart;
  logic [6:0]   delta_index;
  logic [1:0]   delta_channel;
  logic [7:0]   delta_mask;
  logic [31:0]  delta_bid_price;
  logic [31:0]  delta_ask_price;
  logic [31:0]  delta_bid_quantity;
  logic [31:0]  delta_ask_quantity;
  logic [15:0]  delta_bid_count;
  logic [15:0]  delta_ask_count;
  logic [7:0]   delta_bid_flags;
  logic [7:0]   delta_ask_flags;

  logic         credit_return_valid;
  logic [1:0]   credit_return_beats;
  logic         credit_pop;
  logic         packet_closed;
  logic         message_sent;

  logic         reset_n;

  // Chains are stitched after placement, and resets are held by the top in test mode.
  assign scan_out = 4'd0;

  // The reset arrives late from the top's distribution, so it is registered here before it fans out.
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  slice_update update (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .accepting       (st_ready),
    .upd_valid       (upd_valid),
    .upd_index       (upd_index),
    .upd_side        (upd_side),
    .upd_present     (upd_present),
    .upd_price       (upd_price),
    .upd_quantity    (upd_quantity),
    .upd_count       (upd_count),
    .upd_flags       (upd_flags),
    .clear_active    (clear_active),
    .clear_index     (clear_index),
    .pick_read       (pick_read),
    .pick_index      (pick_index),
    .port_free       (port_free),
    .publish_record  (publish_record),
    .update_accepted (update_accepted),
    .dirty_set       (dirty_set),
    .dirty_index     (dirty_index)
  );

  slice_tracker tracker (
    .core_clk            (core_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .ctick               (ctick),
    .dirty_set           (dirty_set),
    .dirty_index         (dirty_index),
    .map_index           (map_index),
    .map_write           (map_write),
    .map_write_channel   (map_write_channel),
    .map_read_channel    (map_read_channel),
    .busy_clear          (busy_clear),
    .busy_index          (busy_index),
    .credit_return_valid (credit_return_valid),
    .credit_return_beats (credit_return_beats),
    .credit_pop          (credit_pop),
    .port_free           (port_free),
    .pick_read           (pick_read),
    .pick_close          (pick_close),
    .pick_index          (pick_index),
    .pick_channel        (pick_channel),
    .pick_last           (pick_last),
    .pick_restart        (pick_restart),
    .pick_advance        (pick_advance)
  );

  slice_publish publish (
    .core_clk           (core_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .clear_active       (clear_active),
    .clear_index        (clear_index),
    .pick_read          (pick_read),
    .pick_close         (pick_close),
    .pick_index         (pick_index),
    .pick_channel       (pick_channel),
    .pick_last          (pick_last),
    .pick_restart       (pick_restart),
    .pick_advance       (pick_advance),
    .current_record     (publish_record),
    .busy_clear         (busy_clear),
    .busy_index         (busy_index),
    .delta_valid        (delta_valid),
    .delta_close_only   (delta_close_only),
    .delta_last         (delta_last),
    .delta_restart      (delta_restart),
    .delta_index        (delta_index),
    .delta_channel      (delta_channel),
    .delta_mask         (delta_mask),
    .delta_bid_price    (delta_bid_price),
    .delta_ask_price    (delta_ask_price),
    .delta_bid_quantity (delta_bid_quantity),
    .delta_ask_quantity (delta_ask_quantity),
    .delta_bid_count    (delta_bid_count),
    .delta_ask_count    (delta_ask_count),
    .delta_bid_flags    (delta_bid_flags),
    .delta_ask_flags    (delta_ask_flags)
  );

  slice_config config_unit (
    .core_clk          (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .update_accepted   (update_accepted),
    .message_sent      (message_sent),
    .packet_closed     (packet_closed),
    .map_index         (map_index),
    .map_write         (map_write),
    .map_write_channel (map_write_channel),
    .map_read_channel  (map_read_channel),
    .st_valid          (st_valid),
    .st_data           (st_data),
    .st_ready          (st_ready),
    .clear_active      (clear_active),
    .clear_index       (clear_index)
  );

  slice_egress egress (
    .core_clk            (core_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .delta_valid         (delta_valid),
    .delta_close_only    (delta_close_only),
    .delta_last          (delta_last),
    .delta_restart       (delta_restart),
    .delta_index         (delta_index),
    .delta_channel       (delta_channel),
    .delta_mask          (delta_mask),
    .delta_bid_price     (delta_bid_price),
    .delta_ask_price     (delta_ask_price),
    .delta_bid_quantity  (delta_bid_quantity),
    .delta_ask_quantity  (delta_ask_quantity),
    .delta_bid_count     (delta_bid_count),
    .delta_ask_count     (delta_ask_count),
    .delta_bid_flags     (delta_bid_flags),
    .delta_ask_flags     (delta_ask_flags),
    .credit_return_valid (credit_return_valid),
    .credit_return_beats (credit_return_beats),
    .credit_pop          (credit_pop),
    .packet_closed       (packet_closed),
    .message_sent        (message_sent),
    .out_pop             (out_pop),
    .out_close           (out_close),
    .out_close_beats     (out_close_beats),
    .out_close_channel   (out_close_channel),
    .out_data            (out_data),
    .out_bytes           (out_bytes)
  );

endmodule
