// Four-phase bridge that carries register accesses from reg_clk into clk.
module pfx_reg_bridge (
  // REGISTER PORT SIDE
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_enable,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] read_data
);

  // REGISTER PORT SIDE
  logic        request;            // request level into clk
  logic        command_write;
  logic [11:2] command_address;
  logic [31:0] command_write_data;
  logic        acknowledge_synced;
  logic        acknowledge;        // acknowledge level into reg_clk
  logic [31:0] held_data;
  logic        start;
  logic        finish;

  pfx_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // A new access waits until the core has dropped the last acknowledge,
  // also after reg_rst_n abandoned an access.
  assign start  = reg_req && !reg_ack && !request && !acknowledge_synced;
  assign finish = request && acknowledge_synced;

  always_ff @(posedge reg_clk)
    if (!reg_reset_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (finish)
      request <= 1'b0;

  always_ff @(posedge reg_clk)
    if (start) begin
      command_write      <= reg_we;
      command_address    <= reg_addr[11:2];
      command_write_data <= reg_wdata;
    end

  always_ff @(posedge reg_clk)
    if (!reg_reset_n)
      reg_ack <= 1'b0;
    else if (finish)
      reg_ack <= 1'b1;
    else if (!reg_req)
      reg_ack <= 1'b0;

  always_ff @(posedge reg_clk)
    if (!reg_reset_n)
      reg_rdata <= '0;
    else if (finish)
      reg_rdata <= held_data;
    else if (!reg_req)
      reg_rdata <= '0;

  // CORE SIDE
  logic       request_synced;
  logic [1:0] phase;               // access, then read data
  logic       answered;            // held_data answers the request that is up
  logic       begin_access;

  pfx_sync #(.STAGES(2)) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign begin_access = port_enable && request_synced && !answered && phase == '0;

  always_ff @(posedge clk)
    if (!reset_n)
      phase <= '0;
    else
      phase <= {phase[0], begin_access};

  always_ff @(posedge clk)
    if (begin_access) begin
      access_write      <= command_write;
      access_address    <= command_address;
      access_write_data <= command_write_data;
    end

  assign access_valid = phase[0];

  // A core reset drops the acknowledge but keeps the answer. The request that
  // was acknowledged is still up if the register side missed the short
  // acknowledge, and it is acknowledged again with the same data after the
  // reset. held_data changes only once that request has fallen, after the
  // register side took it. An access that ends while the port is stopped is
  // not acknowledged and runs again after the reset.
  always_ff @(posedge clk)
    answered <= request_synced && (answered || (phase[1] && port_enable));

  always_ff @(posedge clk)
    if (phase[1])
      held_data <= read_data;

  always_ff @(posedge clk)
    acknowledge <= port_enable && request_synced && (answered || phase[1]);

  // POWER-UP OF THE CHECKS
  // A check is judged from power-up on, once its reset has been low for the
  // least length that the interface asks (eight cycles of clk, four of
  // reg_clk), which defines every register that the check reads.
  logic [3:0] reset_cycles = '0;
  logic       reset_acted;

  always_ff @(posedge clk)
    if (!reset_acted)
      reset_cycles <= reset_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;

  assign reset_acted = reset_cycles == 4'd8;

  logic [3:0] reg_reset_cycles = '0;
  logic       reg_reset_acted;

  always_ff @(posedge reg_clk)
    if (!reg_reset_acted)
      reg_reset_cycles <= reg_reset_n === 1'b0 ? reg_reset_cycles + 4'd1 : 4'd0;

  assign reg_reset_acted = reg_reset_cycles == 4'd4;

  // CHECKS
  answer_kept   : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) phase[1] |-> !answered);
  answered_data : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) acknowledge |-> answered);
  one_access    : assert property (@(posedge reg_clk) disable iff (!reg_reset_acted || reg_reset_n !== 1'b1) start |-> !acknowledge_synced && !request);

endmodule
