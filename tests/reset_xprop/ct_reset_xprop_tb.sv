`timescale 1ns/1ps

module ct_reset_xprop_tb;

  localparam int RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RESET_CHECK_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic          clk_core = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          clk_align = 1'b0;
  logic [19:0]   scan_out;
  logic [1:0]    axi_awid;
  logic [31:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_awvalid;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_bready;
  logic [1:0]    axi_arid;
  logic [31:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_arvalid;
  logic          axi_rready;
  logic [3:0]    mac_tvalid;
  logic [511:0]  mac_tdata;
  logic [63:0]   mac_tkeep;
  logic [3:0]    mac_tlast;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;

  always #0.5 clk_core = ~clk_core;
  always #5.0 cfg_clk = ~cfg_clk;

  // every input at a known level, the partners idle
  ct_top dut (
    .clk_core       (clk_core),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .clk_align      (clk_align),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out),
    .bf_valid       (4'h0),
    .bf_first       (4'h0),
    .bf_data        (128'h0),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_bid        (2'h0),
    .axi_bresp      (2'h0),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_rid        (2'h0),
    .axi_rdata      (256'h0),
    .axi_rresp      (2'h0),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .mac_tvalid     (mac_tvalid),
    .mac_tready     (4'hF),
    .mac_tdata      (mac_tdata),
    .mac_tkeep      (mac_tkeep),
    .mac_tlast      (mac_tlast),
    .ring_in_data   (8'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // The control outputs are the valids, readies and last marks. scan_out is left out,
  // because on a netlist it carries the last flop of a chain, often an unreset data register.
  logic [16:0] control;
  logic [7:0]  lane_resets;

  assign control = {axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready,
                    mac_tvalid, mac_tlast, ring_out_valid};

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

  // cfg_rst_n at its minimum length
  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #2.5 cfg_rst_n = 1'b1;
  end

  // rst_n at its minimum length, with the alignment pulse in its middle
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    repeat (RESET_CYCLES / 2 - 1) @(posedge clk_core);
    #0.25 clk_align = 1'b1;
    @(posedge clk_core);
    #0.25 clk_align = 1'b0;
    repeat (RESET_CYCLES / 2 - RESET_CHECK_CYCLES) @(posedge clk_core);
    check("in reset", RESET_CHECK_CYCLES);
    @(posedge clk_core);
    #0.25 rst_n = 1'b1;
    check("after reset", CHECK_CYCLES);

    // a core that never left reset would pass the check trivially
    lane_resets = {dut.u_lane3.rst_n, dut.u_lane2.rst_n, dut.u_lane1.rst_n, dut.u_lane0.rst_n,
                   dut.u_lane3.cfg_rst_n, dut.u_lane2.cfg_rst_n, dut.u_lane1.cfg_rst_n, dut.u_lane0.cfg_rst_n};
    if (lane_resets !== 8'hFF) begin
      $display("RESET XPROP FAIL: lane reset pins %b after %0d cycles", lane_resets, CHECK_CYCLES);
      $finish;
    end
    $display("RESET XPROP PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
