`timescale 1ns/1ps

module ct_lane_tb;

  typedef struct packed {
    logic [47:0] mac_dst;
    logic [47:0] mac_src;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic [15:0] udp_src;
    logic [15:0] udp_dst;
    logic [7:0]  ip_tos;
    logic [7:0]  ip_ttl;
    logic [15:0] station_id;
    logic [15:0] beamlet_base;
  } lane_settings_t;

  localparam int CFG_PERIOD_NS = 10;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int MAX_BLOCKS = 8;
  localparam int RING_NODES_AFTER = 4;

  // past 8,192 drops, so that the count reaches bit 13
  localparam int DROP_BLOCKS = 8200;

  // the interface's numbers, kept apart from the design's package
  localparam int WR_CREDITS = 2;
  localparam int RD_CREDITS = 4;
  localparam int BLOCKS_IN_FLIGHT = 2;

  // run settings
  string  test = "stream";
  real    period_ns = 1.0;
  real    cfg_offset_ns = 2.37;
  longint watchdog_ns = 150000;

  // clocks
  logic       clk_core = 1'b0;
  logic       clk_drive = 1'b0;
  logic       cfg_clk = 1'b0;
  logic       clk_half = 1'b0;
  logic       clk_qtr = 1'b0;
  logic       aligned = 1'b0;
  logic [1:0] divider_count = 2'd0;
  longint     core_cycle = 0;

  // pins
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          div_align = 1'b0;
  logic          clk_half_o;
  logic          clk_qtr_o;
  logic          clk_half_i;
  logic          clk_qtr_i;
  logic [3:0]    scan_out;
  logic          bf_valid = 1'b0;
  logic          bf_first = 1'b0;
  logic [31:0]   bf_data = '0;
  logic          wr_link_valid;
  logic          wr_link_skip;
  logic [5:0]    wr_link_beamlet;
  logic [2:0]    wr_link_burst;
  logic [255:0]  wr_link_data;
  logic          wr_link_credit = 1'b0;
  logic          rd_link_valid = 1'b0;
  logic          rd_link_first = 1'b0;
  logic          rd_link_last = 1'b0;
  logic [255:0]  rd_link_data = '0;
  logic          rd_link_credit;
  logic          mac_tvalid;
  logic          mac_tready;
  logic [127:0]  mac_tdata;
  logic [15:0]   mac_tkeep;
  logic          mac_tlast;
  logic [7:0]    ring_in_data;
  logic          ring_in_valid;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic [7:0]    ring_end_data;
  logic          ring_end_valid;

  // the top joins the divider outputs to the divided trees
  assign clk_half_i = clk_half_o;
  assign clk_qtr_i = clk_qtr_o;

  ct_lane dut (
    .clk_core        (clk_core),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .div_align       (div_align),
    .clk_half_o      (clk_half_o),
    .clk_qtr_o       (clk_qtr_o),
    .clk_half_i      (clk_half_i),
    .clk_qtr_i       (clk_qtr_i),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .bf_valid        (bf_valid),
    .bf_first        (bf_first),
    .bf_data         (bf_data),
    .wr_link_valid   (wr_link_valid),
    .wr_link_skip    (wr_link_skip),
    .wr_link_beamlet (wr_link_beamlet),
    .wr_link_burst   (wr_link_burst),
    .wr_link_data    (wr_link_data),
    .wr_link_credit  (wr_link_credit),
    .rd_link_valid   (rd_link_valid),
    .rd_link_first   (rd_link_first),
    .rd_link_last    (rd_link_last),
    .rd_link_data    (rd_link_data),
    .rd_link_credit  (rd_link_credit),
    .mac_tvalid      (mac_tvalid),
    .mac_tready      (mac_tready),
    .mac_tdata       (mac_tdata),
    .mac_tkeep       (mac_tkeep),
    .mac_tlast       (mac_tlast),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid)
  );

  // the other four nodes of the ring pass the lane's frames on, one register each
  logic [7:0] ring_stage_data [RING_NODES_AFTER];
  logic [RING_NODES_AFTER-1:0] ring_stage_valid = '0;

  always @(posedge cfg_clk) begin
    ring_stage_data[0] <= ring_out_data;
    for (int i = 1; i < RING_NODES_AFTER; i++)
      ring_stage_data[i] <= ring_stage_data[i - 1];
    ring_stage_valid <= cfg_rst_n ? {ring_stage_valid[RING_NODES_AFTER-2:0], ring_out_valid} : '0;
  end

  assign ring_end_data = ring_stage_data[RING_NODES_AFTER - 1];
  assign ring_end_valid = ring_stage_valid[RING_NODES_AFTER - 1];

  ct_ring_driver u_ring (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_end_data),
    .ring_out_valid (ring_end_valid)
  );

  int            sink_ready_percent = 100;
  logic          frame_valid;
  logic [8783:0] frame_data;
  longint        frame_start;
  logic          in_frame;
  longint        qtr_cycle;

  ct_mac_sink u_sink (
    .clk_core      (clk_core),
    .clk_drive     (clk_drive),
    .clk_qtr       (clk_qtr),
    .rst_n         (rst_n),
    .ready_percent (sink_ready_percent),
    .hold          (1'b0),
    .mac_tvalid    (mac_tvalid),
    .mac_tdata     (mac_tdata),
    .mac_tkeep     (mac_tkeep),
    .mac_tlast     (mac_tlast),
    .mac_tready    (mac_tready),
    .frame_valid   (frame_valid),
    .frame_data    (frame_data),
    .frame_start   (frame_start),
    .in_frame      (in_frame),
    .qtr_cycle     (qtr_cycle)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL at %t: %s", $realtime, message);
    $finish;
  endtask

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(period_ns / 4.0);
        forever #(period_ns / 2.0) clk_drive = ~clk_drive;
      end
      begin
        #(cfg_offset_ns);
        forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // the bench's own divided clocks, high for the clk_core cycle after each of their edges.
  // the edge that samples div_align high is the first aligned edge of both.
  always @(posedge clk_core) begin
    logic [1:0] next;
    logic       running;
    next = div_align ? 2'd0 : divider_count + 2'd1;
    running = aligned || div_align;
    divider_count <= next;
    aligned <= running;
    clk_half <= running && !next[0];
    clk_qtr <= running && next == 2'd0;
    core_cycle <= core_cycle + 1;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_drive);
  endtask

  function automatic logic [31:0] sample_value(input int time_index, input int beamlet);
    logic [31:0] value;
    value = (32'(time_index) * 32'h9E3779B1) ^ (32'(beamlet) * 32'h85EBCA77);
    return value ^ (value >> 13);
  endfunction

  // what the memory holds for a dropped buffer
  function automatic logic [31:0] stale_value(input int block, input int buffer, input int beamlet);
    return 32'hDEAD0000 | 32'(block << 9) | 32'(buffer << 6) | 32'(beamlet);
  endfunction

  // block state
  int            accepted [$];
  int            dropped_expected = 0;
  logic          lane_enabled = 1'b0;
  longint        buffer_sent [MAX_BLOCKS * 8];
  logic [255:0]  bursts [MAX_BLOCKS][8][64];
  logic [7:0]    skipped [MAX_BLOCKS];
  logic          sent_whole [MAX_BLOCKS];
  logic          frames_whole [MAX_BLOCKS];
  int            skip_tags = 0;

  initial begin
    for (int i = 0; i < MAX_BLOCKS * 8; i++)
      buffer_sent[i] = -1;
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      skipped[block] = '0;
      sent_whole[block] = 1'b0;
      frames_whole[block] = 1'b0;
    end
  end

  // a block whose last beat has gone out may leave flight at any moment until its last frame
  // arrives, so a decision inside that window has no single outcome and the run is rejected
  task automatic decide(input int block);
    int busy;
    int finishing;
    busy = 0;
    finishing = 0;
    foreach (accepted[i])
      if (!frames_whole[accepted[i]]) begin
        if (sent_whole[accepted[i]])
          finishing += 1;
        else
          busy += 1;
      end
    if (!lane_enabled)
      return;
    if (busy >= BLOCKS_IN_FLIGHT) begin
      dropped_expected += 1;
    end else if (busy + finishing < BLOCKS_IN_FLIGHT) begin
      if (block >= MAX_BLOCKS)
        fail($sformatf("block %0d is past the bench's storage", block));
      accepted.push_back(block);
    end else begin
      fail($sformatf("block %0d is decided while an earlier block sends its last frame", block));
    end
  endtask

  // beamformer stream at the full rate, with noise on bf_first and bf_data between samples
  logic streaming = 1'b0;
  logic short_times = 1'b0;
  logic slot = 1'b0;
  int   stream_time = 0;
  int   stream_beamlet = 0;
  int   stream_blocks = 6;
  int   align_next = 0;
  int   align_expected = 0;

  always @(posedge clk_drive) begin
    bf_valid <= 1'b0;
    bf_first <= 1'($urandom_range(1));
    bf_data <= $urandom;
    slot <= !slot;
    if (streaming && slot && stream_time < 64 * stream_blocks) begin
      if (stream_beamlet == 0 && stream_time % 64 == 0)
        decide(stream_time / 64);
      bf_valid <= 1'b1;
      bf_first <= stream_beamlet == 0;
      bf_data <= sample_value(stream_time, stream_beamlet);

      // a bf_first away from beamlet count 0, or none at count 0, is one alignment error
      if ((stream_beamlet == 0) != (align_next == 0))
        align_expected += 1;
      align_next = stream_beamlet == 0 ? 1 : (align_next + 1) % 64;

      if (stream_beamlet == 63 && stream_time % 8 == 7)
        buffer_sent[stream_time / 8] = core_cycle;
      stream_beamlet += 1;

      // a short time sample is beamlet 0 alone
      if (stream_beamlet == 64 || short_times) begin
        stream_beamlet = 0;
        stream_time += 1;
      end
    end
  end

  // sampled outputs
  logic         wr_valid_s;
  logic         wr_skip_s;
  logic [5:0]   wr_beamlet_s;
  logic [2:0]   wr_burst_s;
  logic [255:0] wr_data_s;
  logic         rd_credit_s;
  logic [145:0] mac_s;
  logic         checks_on = 1'b0;
  int           reset_low = 0;

  always @(negedge clk_core) begin
    logic [145:0] mac_now;
    mac_now = {mac_tvalid, mac_tdata, mac_tkeep, mac_tlast};

    // outputs move only on their own clock's edges
    if (checks_on) begin
      if (!clk_half && {wr_link_valid, wr_link_skip, wr_link_beamlet, wr_link_burst, wr_link_data, rd_link_credit}
                       != {wr_valid_s, wr_skip_s, wr_beamlet_s, wr_burst_s, wr_data_s, rd_credit_s})
        fail("link outputs changed between rising edges of clk_half");
      if (!clk_qtr && mac_now != mac_s)
        fail("mac outputs changed between rising edges of clk_qtr");
    end

    wr_valid_s = wr_link_valid;
    wr_skip_s = wr_link_skip;
    wr_beamlet_s = wr_link_beamlet;
    wr_burst_s = wr_link_burst;
    wr_data_s = wr_link_data;
    rd_credit_s = rd_link_credit;
    mac_s = mac_now;

    if (checks_on && !wr_link_valid && (wr_link_skip || wr_link_beamlet != 6'd0 || wr_link_burst != 3'd0))
      fail($sformatf("idle write link carries skip %0d beamlet %0d burst %0d", wr_link_skip, wr_link_beamlet,
                     wr_link_burst));
    if (checks_on && !mac_tvalid && mac_tkeep[9:0] != 10'd0)
      fail($sformatf("mac_tkeep %h while mac_tvalid is low", mac_tkeep));

    // quiet in reset
    reset_low = rst_n ? 0 : reset_low + 1;
    if (reset_low >= 6 && (wr_link_valid || rd_link_credit || mac_tvalid))
      fail($sformatf("valid %0d credit %0d tvalid %0d in reset", wr_link_valid, rd_link_credit, mac_tvalid));
  end

  // a second look late in the cycle, and the divided clocks at the port
  always @(negedge clk_drive)
    if (checks_on) begin
      if ({wr_link_valid, wr_link_skip, wr_link_beamlet, wr_link_burst, wr_link_data, rd_link_credit}
          != {wr_valid_s, wr_skip_s, wr_beamlet_s, wr_burst_s, wr_data_s, rd_credit_s}
          || {mac_tvalid, mac_tdata, mac_tkeep, mac_tlast} != mac_s)
        fail("outputs changed in the second half of a clk_core cycle");
      if (clk_half_o || clk_qtr_o)
        fail("divided clock high in the low half of clk_core");
    end

  always @(posedge clk_drive)
    if (checks_on && (clk_half_o != clk_half || clk_qtr_o != clk_qtr))
      fail($sformatf("clk_half_o %0d clk_qtr_o %0d, expected %0d %0d", clk_half_o, clk_qtr_o, clk_half, clk_qtr));

  // write link, as the top's landing buffer
  longint half_cycle = 0;
  int     write_index = 0;
  int     write_buffer = 0;
  int     write_beamlet = 0;
  int     transfers = 0;
  int     credits_seen = 0;
  int     credit_delay_max = 6;
  logic   credit_hold = 1'b0;
  longint credit_due [$];
  longint credit_sent [$];

  task automatic end_buffer();
    write_beamlet = 0;
    write_buffer += 1;
    if (write_buffer == 8) begin
      write_buffer = 0;
      write_index += 1;
    end
  endtask

  task automatic take_transfer();
    int block;
    int row;
    if (write_index >= accepted.size())
      fail($sformatf("transfer (skip %0d beamlet %0d burst %0d) with no accepted block left to write", wr_skip_s,
                     wr_beamlet_s, wr_burst_s));
    block = accepted[write_index];
    row = 8 * block + write_buffer;
    if (buffer_sent[row] < 0 || buffer_sent[row] >= core_cycle)
      fail($sformatf("block %0d buffer %0d is sent before its last sample", block, write_buffer));

    // credits: a pulse sampled by the lane's input flop can be spent on the next edge at the earliest
    while (credit_sent.size() > 0 && credit_sent[0] <= half_cycle - 3) begin
      void'(credit_sent.pop_front());
      credits_seen += 1;
    end
    transfers += 1;
    if (transfers > WR_CREDITS + credits_seen)
      fail($sformatf("transfer %0d with only %0d credits returned", transfers, credits_seen));

    if (wr_skip_s) begin
      if (write_beamlet != 0 || wr_beamlet_s != 6'd0 || wr_burst_s != 3'(write_buffer))
        fail($sformatf("skip tag beamlet %0d burst %0d, expected beamlet 0 burst %0d after %0d bursts of block %0d",
                       wr_beamlet_s, wr_burst_s, write_buffer, write_beamlet, block));
      skipped[block][write_buffer] = 1'b1;
      skip_tags += 1;
      end_buffer();
    end else begin
      if (wr_beamlet_s != 6'(write_beamlet) || wr_burst_s != 3'(write_buffer))
        fail($sformatf("burst beamlet %0d burst %0d, expected beamlet %0d burst %0d of block %0d", wr_beamlet_s,
                       wr_burst_s, write_beamlet, write_buffer, block));
      for (int t = 0; t < 8; t++)
        if (wr_data_s[32 * t +: 32] != sample_value(64 * block + 8 * write_buffer + t, write_beamlet))
          fail($sformatf("block %0d beamlet %0d burst %0d sample %0d is %h, expected %h", block, write_beamlet,
                         write_buffer, t, wr_data_s[32 * t +: 32],
                         sample_value(64 * block + 8 * write_buffer + t, write_beamlet)));
      bursts[block][write_buffer][write_beamlet] = wr_data_s;
      write_beamlet += 1;
      if (write_beamlet == 64)
        end_buffer();
    end
  endtask

  // read link, as the top's read buffer
  int   read_credits = RD_CREDITS;
  int   read_index = 0;
  int   read_beat = 0;
  int   read_packet = 0;
  logic read_hold = 1'b0;
  int   read_gap_percent = 20;
  logic stray_beat = 1'b0;

  function automatic logic [255:0] payload_beat(input int block, input int packet, input int quarter,
                                                input int beat);
    logic [255:0] data;
    if (!skipped[block][beat])
      return bursts[block][beat][4 * packet + quarter];
    for (int t = 0; t < 8; t++)
      data[32 * t +: 32] = stale_value(block, beat, 4 * packet + quarter);
    return data;
  endfunction

  task automatic link_cycle();
    half_cycle += 1;

    // transfers and credit return
    if (wr_valid_s) begin
      longint due;
      take_transfer();
      due = half_cycle + longint'($urandom_range(credit_delay_max));
      if (credit_due.size() > 0 && due <= credit_due[credit_due.size() - 1])
        due = credit_due[credit_due.size() - 1] + 1;
      credit_due.push_back(due);
    end
    if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= half_cycle) begin
      void'(credit_due.pop_front());
      credit_sent.push_back(half_cycle);
      wr_link_credit <= 1'b1;
    end

    // payload beats of every block written whole, under the read credits
    if (rd_credit_s)
      read_credits += 1;
    if (read_credits > RD_CREDITS)
      fail("more read credits returned than beats sent");
    if (stray_beat) begin
      rd_link_valid <= 1'b1;
      rd_link_first <= 1'b1;
      rd_link_last <= 1'b0;
      read_credits -= 1;
      stray_beat = 1'b0;
    end else if (!read_hold && read_index < write_index && read_credits > 0
        && int'($urandom_range(99)) >= read_gap_percent) begin
      int block;
      block = accepted[read_index];
      rd_link_valid <= 1'b1;
      rd_link_first <= read_beat == 0;
      rd_link_last <= read_beat == 31;
      rd_link_data <= payload_beat(block, read_packet, read_beat / 8, read_beat % 8);
      read_credits -= 1;
      read_beat += 1;
      if (read_beat == 32) begin
        read_beat = 0;
        read_packet += 1;
        if (read_packet == 16) begin
          read_packet = 0;
          sent_whole[block] = 1'b1;
          read_index += 1;
        end
      end
    end
  endtask

  // inputs change a quarter period after a clk_half edge and hold for the whole clk_half cycle
  always @(posedge clk_drive)
    if (clk_half) begin
      wr_link_credit <= 1'b0;
      rd_link_valid <= 1'b0;
      rd_link_first <= 1'($urandom_range(1));
      rd_link_last <= 1'($urandom_range(1));
      rd_link_data <= {8{$urandom}};
      if (rst_n)
        link_cycle();
    end

  // frames
  lane_settings_t settings;
  int             frame_index = 0;
  int             frame_packet = 0;
  int             frame_sequence = 0;

  function automatic logic [15:0] ip_checksum(input logic [591:0] header);
    logic [31:0] sum;
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum += 32'(header[8 * (72 - i) +: 16]);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  // byte 0 of the frame in the top bits
  function automatic logic [591:0] frame_header(input logic [31:0] sequence_number, input int block,
                                                input int packet, input logic flag);
    logic [591:0] header;
    header = {settings.mac_dst, settings.mac_src, 16'h0800, 8'h45, settings.ip_tos, 16'd1084,
              sequence_number[15:0], 16'h4000, settings.ip_ttl, 8'd17, 16'h0000, settings.ip_src,
              settings.ip_dst, settings.udp_src, settings.udp_dst, 16'd1064, 16'h0000, 8'h01, 7'd0, flag,
              settings.station_id, sequence_number, 64'(64 * block),
              16'(settings.beamlet_base + 16'(4 * packet)), 8'd4, 8'd64, 96'h0};
    header[8 * (72 - 24) +: 16] = ip_checksum(header);
    return header;
  endfunction

  task automatic check_frame(input logic [8783:0] frame);
    int block;
    logic [591:0] header;
    if (frame_index >= read_index && !(frame_index == read_index && frame_packet < read_packet))
      fail("frame before its payload was sent");
    block = accepted[frame_index];
    header = frame_header(32'(frame_sequence), block, frame_packet, skipped[block] != 8'd0);
    for (int i = 0; i < 74; i++)
      if (frame[8 * i +: 8] != header[8 * (73 - i) +: 8])
        fail($sformatf("block %0d packet %0d header byte %0d is %h, expected %h", block, frame_packet, i,
                       frame[8 * i +: 8], header[8 * (73 - i) +: 8]));
    for (int quarter = 0; quarter < 4; quarter++)
      for (int t = 0; t < 64; t++) begin
        logic [255:0] beat;
        logic [31:0] expected;
        logic [31:0] got;
        beat = payload_beat(block, frame_packet, quarter, t / 8);
        expected = beat[32 * (t % 8) +: 32];
        got = frame[8 * (74 + 256 * quarter + 4 * t) +: 32];
        if (got != expected)
          fail($sformatf("block %0d packet %0d beamlet %0d time %0d is %h, expected %h", block, frame_packet,
                         4 * frame_packet + quarter, t, got, expected));
      end
    frame_sequence += 1;
    frame_packet += 1;
    if (frame_packet == 16) begin
      frame_packet = 0;
      frames_whole[block] = 1'b1;
      frame_index += 1;
    end
  endtask

  always @(posedge clk_qtr)
    if (rst_n && frame_valid)
      check_frame(frame_data);

  // registers
  function automatic lane_settings_t make_settings();
    lane_settings_t s;
    s.mac_dst = 48'h02005E10A2C4;
    s.mac_src = 48'h0A1B2C3D4E5F;
    s.ip_src = 32'h0A0000F1;
    s.ip_dst = 32'hC0A86437;
    s.udp_src = 16'h1F93;
    s.udp_dst = 16'hE719;
    s.ip_tos = 8'hB8;
    s.ip_ttl = 8'h3D;
    s.station_id = 16'h8A5C;
    s.beamlet_base = 16'hFFF4;
    return s;
  endfunction

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    u_ring.read_reg(0, addr, data);
    if (data != value)
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      u_ring.read_reg(0, 8'h02, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("status stays %h, waiting for %h under mask %h", data, value, mask));
  endtask

  task automatic write_settings();
    settings = make_settings();
    expect_reg(8'h00, 32'h43544C01);
    u_ring.write_reg(0, 8'h08, {16'h0, settings.mac_dst[47:32]});
    u_ring.write_reg(0, 8'h09, settings.mac_dst[31:0]);
    u_ring.write_reg(0, 8'h0A, {16'h0, settings.mac_src[47:32]});
    u_ring.write_reg(0, 8'h0B, settings.mac_src[31:0]);
    u_ring.write_reg(0, 8'h0C, settings.ip_src);
    u_ring.write_reg(0, 8'h0D, settings.ip_dst);
    u_ring.write_reg(0, 8'h0E, {settings.udp_src, settings.udp_dst});
    u_ring.write_reg(0, 8'h0F, {16'h0, settings.ip_tos, settings.ip_ttl});
    u_ring.write_reg(0, 8'h10, {settings.station_id, settings.beamlet_base});
    wait_status(32'h2, 32'h0);
  endtask

  task automatic configure();
    write_settings();
    u_ring.write_reg(0, 8'h01, 32'h1);
    wait_status(32'h7, 32'h1);
    lane_enabled = 1'b1;
  endtask

  task automatic wait_time(input int time_index);
    while (stream_time < time_index)
      @(posedge clk_drive);
  endtask

  // core reset, released on a clk_qtr edge
  task automatic core_reset();
    @(posedge clk_drive);
    rst_n <= 1'b0;
    wait_core(CORE_RESET_CYCLES);
    read_credits = RD_CREDITS;
    do
      @(posedge clk_drive);
    while (!clk_qtr);
    rst_n <= 1'b1;
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    fail("watchdog expired");
  end

  // runs
  initial begin
    void'($value$plusargs("test=%s", test));

    // resets, with the alignment pulse inside and the core released on a clk_qtr edge
    fork
      begin
        repeat (CFG_RESET_CYCLES + 2) @(negedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join_none
    wait_core(CORE_RESET_CYCLES / 2);
    div_align <= 1'b1;
    @(posedge clk_drive);
    div_align <= 1'b0;
    wait_core(4);
    checks_on = 1'b1;
    wait_core(CORE_RESET_CYCLES / 2);
    do
      @(posedge clk_drive);
    while (!clk_qtr);
    rst_n <= 1'b1;
    repeat (2) @(negedge cfg_clk);

    case (test)
      "stream": begin
        // two blocks wait for their reads, so the third is dropped whole
        sink_ready_percent = 85;
        credit_delay_max = 8;
        read_hold = 1'b1;
        configure();
        streaming = 1'b1;
        wait_time(128 + 2);
        read_hold = 1'b0;
      end
      "skips": begin
        // credits held over two buffer times, once inside a block and once across a boundary
        sink_ready_percent = 90;
        credit_delay_max = 10;
        configure();
        streaming = 1'b1;
        wait_time(64 + 20);
        credit_hold = 1'b1;
        wait_core(2600);
        credit_hold = 1'b0;
        wait_time(192 - 9);
        credit_hold = 1'b1;
        wait_core(2600);
        credit_hold = 1'b0;

        // cfg_rst_n alone clears the ring registers and leaves the traffic and counters alone
        wait_time(280);
        @(negedge cfg_clk);
        cfg_rst_n <= 1'b0;
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n <= 1'b1;
        repeat (3) @(negedge cfg_clk);
        expect_reg(8'h09, 32'h0);
        expect_reg(8'h10, 32'h0);
        expect_reg(8'h02, 32'h1);
      end
      "drops": begin
        // two blocks held in flight, then time samples of one beamlet each, so that a block
        // boundary comes every 128 cycles and every block after the two is dropped
        read_hold = 1'b1;
        stream_blocks = 2 + DROP_BLOCKS;
        configure();
        streaming = 1'b1;
        wait_time(128);
        short_times = 1'b1;
        wait_time(64 * stream_blocks);
        read_hold = 1'b0;
      end
      "stray": begin
        logic [31:0] status;
        longint      wait_end;

        // reference load while idle
        stream_blocks = 1;
        write_settings();

        // the top never sends a beat outside a packet of an accepted block, and this one stays
        // in the staging fifo. the lane is not idle while its output holds it, so the settings
        // write must wait unloaded until rst_n clears the beat.
        stray_beat = 1'b1;
        wait (!stray_beat);
        wait_core(20);
        u_ring.write_reg(0, 8'h10, 32'h00010002);
        wait_end = core_cycle + 4000;
        while (core_cycle < wait_end) begin
          u_ring.read_reg(0, 8'h02, status);
          if (status[2:0] != 3'b010)
            fail($sformatf("status %h with a beat waiting in staging, expected 2", status));
        end
        if (read_credits != RD_CREDITS - 1)
          fail($sformatf("%0d read credits with one beat in staging", read_credits));

        // rst_n completes the waiting transfer without a load
        core_reset();
        wait_status(32'h2, 32'h0);
        configure();
        streaming = 1'b1;
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    // drain
    wait_time(64 * stream_blocks);
    for (int i = 0; i < 20000 && frame_index < accepted.size(); i++)
      @(posedge clk_drive);
    if (frame_index != accepted.size() || write_index != accepted.size())
      fail($sformatf("%0d of %0d blocks written and %0d sent as frames", write_index, accepted.size(),
                     frame_index));
    wait_core(100);
    if (read_credits != RD_CREDITS)
      fail($sformatf("%0d read credits back after the drain", read_credits));

    // counters
    expect_reg(8'h02, 32'h1);
    expect_reg(8'h03, 32'(16'(dropped_expected)));
    expect_reg(8'h04, 32'(skip_tags));
    expect_reg(8'h05, 32'(16'(align_expected)));
    if (test == "stream" && dropped_expected != 1)
      fail($sformatf("%0d blocks dropped, expected 1", dropped_expected));
    if (test == "drops" && dropped_expected != DROP_BLOCKS)
      fail($sformatf("%0d blocks dropped, expected %0d", dropped_expected, DROP_BLOCKS));
    if (test == "skips" && skip_tags < 3)
      fail($sformatf("only %0d skip tags", skip_tags));

    $display("blocks accepted %p, %0d dropped, %0d skip tags, %0d frames", accepted, dropped_expected, skip_tags,
             frame_sequence);
    $display("BENCH PASS");
    $finish;
  end

endmodule
