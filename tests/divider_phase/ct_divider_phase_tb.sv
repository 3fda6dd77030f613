`timescale 1ns/1ps

module ct_divider_phase_tb;

  localparam int CHECK_CYCLES = 64;

  logic          clk_core = 1'b0;
  logic          cfg_clk = 1'b0;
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

  ct_top dut (
    .clk_core       (clk_core),
    .cfg_clk        (cfg_clk),
    .rst_n          (1'b0),
    .cfg_rst_n      (1'b0),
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
    .axi_awready    (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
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
    .axi_arready    (1'b0),
    .axi_rid        (2'h0),
    .axi_rdata      (256'h0),
    .axi_rresp      (2'h0),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .mac_tvalid     (mac_tvalid),
    .mac_tready     (4'h0),
    .mac_tdata      (mac_tdata),
    .mac_tkeep      (mac_tkeep),
    .mac_tlast      (mac_tlast),
    .ring_in_data   (8'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // the top's divider first, then lanes 0 to 3
  logic [4:0] half;
  logic [4:0] qtr;

`ifdef NETLIST
  // the final netlists keep the divided clock nets by name, with the top's flattened
  assign half = {dut.\lane_clk_half[3] , dut.\lane_clk_half[2] , dut.\lane_clk_half[1] , dut.\lane_clk_half[0] ,
                 dut.clk_half};
  assign qtr = {dut.\lane_clk_qtr[3] , dut.\lane_clk_qtr[2] , dut.\lane_clk_qtr[1] , dut.\lane_clk_qtr[0] ,
                dut.\u_clk_div/clk_qtr };
`else
  assign half = {dut.lane_clk_half, dut.clk_half};
  assign qtr = {dut.lane_clk_qtr, dut.u_clk_div.clk_qtr};
`endif

  function automatic string phases();
    string text;
    text = "";
    for (int i = 0; i < 5; i++)
      text = {text, $sformatf(" %0d%0d", qtr[i], half[i])};
    return text;
  endfunction

  initial begin
    int errors;
    errors = 0;
    #0.1;
    $display("qtr and half at the start (top, lanes 0 to 3):%s", phases());

    // a random start can leave the lanes' resets released for the cycles the synchronizers need,
    // so the design's own assertions are held off until the pin reset has reached them
    $assertoff;
    repeat (8) @(posedge clk_core);
    $asserton;
    repeat (12) @(posedge clk_core);
    #0.25;
    $display("qtr and half before the pulse (top, lanes 0 to 3):%s", phases());

    // the edge after this one samples the pulse, and the third edge after that is the first aligned one
    if ($test$plusargs("late_pulse"))
      @(posedge clk_core);
    if (!$test$plusargs("skip_pulse"))
      clk_align = 1'b1;
    @(posedge clk_core);
    #0.25;
    clk_align = 1'b0;
    if ($test$plusargs("late_pulse"))
      repeat (1) @(posedge clk_core);
    else
      repeat (2) @(posedge clk_core);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      logic expect_half;
      logic expect_qtr;
      @(posedge clk_core);
      #0.25;
      expect_half = cycle % 2 == 0;
      expect_qtr = cycle % 4 == 0;
      if (half != {5{expect_half}} || qtr != {5{expect_qtr}}) begin
        errors += 1;
        if (errors <= 4)
          $display("cycle %0d after the first aligned edge: qtr and half%s, expected %0d%0d", cycle, phases(),
                   expect_qtr, expect_half);
      end
    end

    if (errors != 0)
      $fatal(1, "PHASE FAIL: dividers out of phase in %0d of %0d cycles", errors, CHECK_CYCLES);
    $display("PHASE PASS: all five dividers in phase for %0d cycles after the pulse", CHECK_CYCLES);
    $finish;
  end

endmodule
