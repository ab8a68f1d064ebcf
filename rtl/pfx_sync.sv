// Level synchronizer into the destination clock.
module pfx_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // No reset: the stages flush from the input level within STAGES cycles,
  // and a reset here would itself be a crossing.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk)
    stage <= {stage[STAGES-2:0], data_in};

  assign data_out = stage[STAGES-1];

endmodule
