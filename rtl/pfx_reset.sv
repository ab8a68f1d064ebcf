// Reset synchronizers, port stop and the lane reset stages.
module pfx_reset
  import pfx_pkg::*;
(
  input  logic               clk,
  input  logic               reg_clk,
  input  logic               rst_n,
  input  logic               reg_rst_n,
  input  logic               test_mode,
  output logic               port_enable,    // port handshakes may complete
  output logic               core_reset_n,   // top logic in clk
  output logic [LANES/2-1:0] lane_reset_n,   // one stage per column
  output logic               reg_reset_n     // reg_clk side of the bridge
);

  // CORE SYNCHRONIZER
  logic core_synced_n;
  logic core_level_n;

  pfx_sync #(.STAGES(2)) u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_synced_n)
  );

  // In test mode the pin asserts the reset around the synchronizer, while the
  // release still passes its (scanned) stages. An AND-OR form rather than a
  // mux keeps the raw reset structurally blocked when test_mode is 0.
  assign core_level_n = core_synced_n && (rst_n || !test_mode);

  // LOGIC AND LANE STAGES
  always_ff @(posedge clk)
    core_reset_n <= core_level_n;

  always_ff @(posedge clk)
    lane_reset_n <= {(LANES/2){core_reset_n}};

  // PORT RELEASE
  // The ports stop from the last synchronizer stage, one cycle ahead of the
  // logic. They open three cycles after it, once the column stage and the
  // lane's own input register have released every lane.
  logic [2:0] release_stage;

  always_ff @(posedge clk)
    if (!core_level_n)
      release_stage <= '0;
    else
      release_stage <= {release_stage[1:0], 1'b1};

  assign port_enable = core_level_n && release_stage[2];

  // REGISTER PORT SYNCHRONIZER
  logic reg_synced_n;

  pfx_sync #(.STAGES(2)) u_reg_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (reg_synced_n)
  );

  assign reg_reset_n = reg_synced_n && (reg_rst_n || !test_mode);

  // CHECKS
  // The check is judged from power-up on, once rst_n has been low for the
  // eight cycles that the interface asks. They cover the synchronizer's two
  // stages, the logic and lane stages and the release stages.
  logic [3:0] reset_cycles = '0;
  logic       reset_acted;

  always_ff @(posedge clk)
    if (!reset_acted)
      reset_cycles <= rst_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;

  assign reset_acted = reset_cycles == 4'd8;

  ports_after_logic : assert property (@(posedge clk) disable iff (!reset_acted || rst_n !== 1'b1) port_enable === 1'b1 |-> core_reset_n && lane_reset_n == '1);

endmodule
