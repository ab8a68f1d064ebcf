// Four-state check that no control output of the block top is unknown after reset.
`timescale 1ns/1ps
module pfx_four_state_tb;

  // CLOCKS
  // reg_clk starts a little after clk, so that no edges of the two coincide.
  localparam real CLK_PERIOD_NS = 1.176;
  localparam real REG_CLK_PERIOD_NS = 5.0;
  localparam real REG_CLK_PHASE_NS = 1.37;
  localparam int RESET_CYCLES = 8;          // rst_n, in clk cycles
  localparam int REG_RESET_CYCLES = 4;      // reg_rst_n, in reg_clk cycles

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_CLK_PHASE_NS);
    forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // PORTS
  // Inputs rest at their idle values for the whole run.
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         hit_tready;
  logic [7:0]   hit_lane_ready;
  logic         feat_valid;
  logic [127:0] feat_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [34:0]  scan_out;

  pfx_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .hit_tvalid     (1'b0),
    .hit_tready     (hit_tready),
    .hit_tdata      (256'd0),
    .hit_tuser      (32'd0),
    .hit_tdest      (3'd0),
    .hit_tlast      (1'b0),
    .hit_lane_ready (hit_lane_ready),
    .feat_valid     (feat_valid),
    .feat_ready     (1'b1),
    .feat_data      (feat_data),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (12'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (35'd0),
    .scan_out       (scan_out)
  );

  // RESETS
  // +skip_reset=NAME leaves that reset inactive, to show the check failing.
  string skipped = "";
  logic  core_released = 1'b0;
  logic  reg_released = 1'b0;

  initial begin
    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "" && skipped != "rst_n" && skipped != "reg_rst_n")
      $fatal(1, "four_state_tb: unknown reset %s", skipped);
    if (skipped == "rst_n")
      rst_n = 1'b1;
    if (skipped == "reg_rst_n")
      reg_rst_n = 1'b1;

    // The design's assertions wait for the resets, because a reset is
    // unknown at their flops until the reset pipeline has filled.
    $assertoff(0, dut);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_released = 1'b1;
      end
    join
    $asserton(0, dut);
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock, from the
  // first one after both resets are released.
  int cycles = 400;
  int clk_samples = 0;
  int reg_samples = 0;
  int unknown = 0;

  function automatic void report_unknown(string name, logic [127:0] value);
    unknown++;
    if (unknown <= 10)
      $display("four_state_tb: %s unknown at %0t: %0b", name, $realtime, value);
  endfunction

  always @(negedge clk)
    if (core_released && reg_released) begin
      clk_samples++;
      if ($isunknown(hit_tready))
        report_unknown("hit_tready", 128'(hit_tready));
      if ($isunknown(hit_lane_ready))
        report_unknown("hit_lane_ready", 128'(hit_lane_ready));
      if ($isunknown(feat_valid))
        report_unknown("feat_valid", 128'(feat_valid));
      else if (feat_valid && $isunknown(feat_data))
        report_unknown("feat_data", feat_data);
    end

  always @(negedge reg_clk)
    if (core_released && reg_released) begin
      reg_samples++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", 128'(reg_ack));
      else if (reg_ack && $isunknown(reg_rdata))
        report_unknown("reg_rdata", 128'(reg_rdata));
    end

  // END
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (core_released && reg_released);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #0;
    $display("four_state_tb: %0d unknown control samples in %0d clk and %0d reg_clk cycles after reset",
             unknown, clk_samples, reg_samples);
    if (unknown != 0 || clk_samples == 0 || reg_samples == 0)
      $fatal(1, "four_state_tb: FAIL");
    $display("four_state_tb: PASS");
    $finish;
  end

  // Stops a run whose clocks or resets never come
  initial begin
    #(100us);
    $fatal(1, "four_state_tb: time-out");
  end

endmodule
