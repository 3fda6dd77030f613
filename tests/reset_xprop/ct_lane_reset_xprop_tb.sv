`timescale 1ns/1ps

module ct_lane_reset_xprop_tb;

  localparam int RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RESET_CHECK_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic          clk_core = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          div_align = 1'b0;
  wire           clk_half;
  wire           clk_qtr;
  logic [3:0]    scan_out;
  logic          wr_link_valid;
  logic          wr_link_skip;
  logic [5:0]    wr_link_beamlet;
  logic [2:0]    wr_link_burst;
  logic [255:0]  wr_link_data;
  logic          rd_link_credit;
  logic          mac_tvalid;
  logic [127:0]  mac_tdata;
  logic [15:0]   mac_tkeep;
  logic          mac_tlast;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;

  always #0.5 clk_core = ~clk_core;
  always #5.0 cfg_clk = ~cfg_clk;

  // every input at a known level, the top idle, the divided clocks looped back
  ct_lane dut (
    .clk_core        (clk_core),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .div_align       (div_align),
    .clk_half_o      (clk_half),
    .clk_half_i      (clk_half),
    .clk_qtr_o       (clk_qtr),
    .clk_qtr_i       (clk_qtr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out),
    .bf_valid        (1'b0),
    .bf_first        (1'b0),
    .bf_data         (32'h0),
    .wr_link_valid   (wr_link_valid),
    .wr_link_skip    (wr_link_skip),
    .wr_link_beamlet (wr_link_beamlet),
    .wr_link_burst   (wr_link_burst),
    .wr_link_data    (wr_link_data),
    .wr_link_credit  (1'b0),
    .rd_link_valid   (1'b0),
    .rd_link_first   (1'b0),
    .rd_link_last    (1'b0),
    .rd_link_data    (256'h0),
    .rd_link_credit  (rd_link_credit),
    .mac_tvalid      (mac_tvalid),
    .mac_tready      (1'b1),
    .mac_tdata       (mac_tdata),
    .mac_tkeep       (mac_tkeep),
    .mac_tlast       (mac_tlast),
    .ring_in_data    (8'h0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid)
  );

  // control outputs, as at the top
  logic [5:0] control;

  assign control = {wr_link_valid, wr_link_skip, rd_link_credit, mac_tvalid, mac_tlast,
                    ring_out_valid};

  task automatic check(input string phase, input int cycles);
    int unknown;
    unknown = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(control)) begin
        unknown += 1;
        if (unknown <= 4)
          $display("%s, cycle %0d: control outputs %b", phase, cycle, control);
      end
    end
    if (unknown != 0) begin
      $display("RESET XPROP FAIL: a control output is unknown in %0d of %0d cycles %s", unknown, cycles, phase);
      $finish;
    end
  endtask

  // cfg_rst_n at its minimum length, synchronous to cfg_clk as the top drives it
  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #2.5 cfg_rst_n = 1'b1;
  end

  // The pulse is sampled on edge 32, which makes edge 64 a rising edge of clk_qtr. rst_n
  // rises just after it, as the top releases every lane.
  initial begin
    repeat (RESET_CYCLES / 2 - 1) @(posedge clk_core);
    #0.25 div_align = 1'b1;
    @(posedge clk_core);
    #0.25 div_align = 1'b0;
    repeat (RESET_CYCLES / 2 - RESET_CHECK_CYCLES) @(posedge clk_core);
    check("in reset", RESET_CHECK_CYCLES);
    @(posedge clk_core);
    #0.25 rst_n = 1'b1;
    check("after reset", CHECK_CYCLES);
    $display("RESET XPROP PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
