module rx_empty_path (
  input          clk_core,
  input          clk_half,
  input          rst_n,
  input          enable,

  input          bf_valid,
  input          bf_first,
  input  [31:0]  bf_data,
  input          blk_skip,

  input          rd_link_valid,
  input          rd_link_first,
  input          rd_link_last,
  input  [255:0] rd_link_data,
  output         rd_link_credit,

  input          word_ready,
  input          tx_idle,
  output         word_valid,
  output [63:0]  word_data,
  output         word_last,

  output         blk_accept,
  output         blk_done,
  output         beat_take,
  output         idle,

  output [1:0]   blocks_in_flight,
  output [1:0]   accept_delay,
  output [1:0]   queue_count,
  output         in_frame,
  output [7:0]   word_index,
  output [3:0]   packet,
  output         link_valid,
  output         link_first,
  output         link_last,
  output [2:0]   write_ptr,
  output [2:0]   read_ptr,
  output [2:0]   credit_ptr,
  output [3:0]   stage_first,
  output [3:0]   stage_last,
  output [63:0]  control_state
);

  wire [47:0]  blk_time;
  wire         out_idle;
  wire         beat_valid;
  wire         beat_first;
  wire         beat_last;
  wire [255:0] beat_data;
  wire         rx_empty;

  ct_lane_input u_input (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .bf_valid(bf_valid),
    .bf_first(bf_first),
    .bf_data(bf_data),
    .enable(enable),
    .blk_done(blk_done),
    .blk_accept(blk_accept),
    .blk_time(blk_time),
    .blocks_in_flight(blocks_in_flight),
    .dropped_blocks(),
    .align_errors(),
    .sample_valid(),
    .sample_write(),
    .sample_beamlet(),
    .sample_time(),
    .sample_data()
  );

  ct_rd_link_rx u_rd_link_rx (
    .clk_half(clk_half),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rd_link_valid(rd_link_valid),
    .rd_link_first(rd_link_first),
    .rd_link_last(rd_link_last),
    .rd_link_data(rd_link_data),
    .rd_link_credit(rd_link_credit),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_take(beat_take),
    .rx_empty(rx_empty)
  );

  assign link_valid = u_rd_link_rx.link_valid;
  assign link_first = u_rd_link_rx.link_first;
  assign link_last = u_rd_link_rx.link_last;
  assign write_ptr = u_rd_link_rx.write_ptr;
  assign read_ptr = u_rd_link_rx.read_ptr;
  assign credit_ptr = u_rd_link_rx.credit_ptr;
  assign stage_first = u_rd_link_rx.stage_first;
  assign stage_last = u_rd_link_rx.stage_last;

  // settings are data only, so they are tied off
  ct_header u_header (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .enable(enable),
    .blk_accept(blk_accept),
    .blk_time(blk_time),
    .blk_skip(blk_skip),
    .blk_done(blk_done),
    .out_idle(out_idle),
    .mac_dst(48'h0),
    .mac_src(48'h0),
    .ip_src(32'h0),
    .ip_dst(32'h0),
    .udp_src(16'h0),
    .udp_dst(16'h0),
    .ip_tos(8'h0),
    .ip_ttl(8'h0),
    .station_id(16'h0),
    .beamlet_base(16'h0),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_take(beat_take),
    .rx_empty(rx_empty),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .word_ready(word_ready),
    .tx_idle(tx_idle)
  );

  // state for the invariants
  assign accept_delay = u_input.accept_delay;
  assign queue_count = u_header.queue_count;
  assign in_frame = u_header.in_frame;
  assign word_index = u_header.word_index;
  assign packet = u_header.packet;

  // every control flop of the path but out_idle, with the word select last
  assign control_state = 64'({
    u_input.pin_valid,
    u_input.pin_first,
    u_input.started,
    u_input.beamlet_count,
    u_input.time_low,
    u_input.taken,
    u_input.block_open,
    u_input.accept_delay,
    u_input.blk_accept,
    u_input.blocks_in_flight,
    u_rd_link_rx.link_valid,
    u_rd_link_rx.link_first,
    u_rd_link_rx.link_last,
    u_rd_link_rx.write_ptr,
    u_rd_link_rx.read_ptr,
    u_rd_link_rx.credit_ptr,
    u_rd_link_rx.rd_link_credit,
    u_header.enable_seen,
    u_header.restart_pending,
    u_header.queue_write,
    u_header.queue_read,
    u_header.queue_count,
    u_header.checksum_ready,
    u_header.packet,
    u_header.in_frame,
    u_header.word_index,
    u_header.pick_valid,
    u_header.word_valid,
    u_header.word_last,
    u_header.blk_done,
    u_header.pick_tail,
    u_header.pick_header
  });

  // as in ct_lane
  assign idle = !enable && (blocks_in_flight == 2'd0) && out_idle;

endmodule
