// Configuration registers, lane counters and the score table in clk.
module pfx_config
  import pfx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // ACCESS
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [11:2]           access_address,
  input  logic [31:0]           access_write_data,
  output logic [31:0]           read_data,        // one cycle after the access

  // LAST RECORDS TAKEN FROM THE LANES
  input  logic [LANES-1:0]      count_valid,
  input  logic [LANES-1:0][7:0] count_drops,
  input  logic [LANES-1:0][7:0] count_order_errors,

  // ACTIVE SET
  output logic [7:0]            active_slot_enable,
  output logic [6:0]            active_pair_enable,
  output logic [15:0]           active_gap_limit,

  // SCORE TABLE
  output logic [31:0][15:0]     breakpoint,
  output logic                  written,          // a breakpoint written at the last edge
  output logic [4:0]            written_entry,
  output logic [15:0]           written_old,
  output logic [31:0][31:0]     slope,
  output logic [31:0][15:0]     offset
);

  localparam logic [31:0] IDENTIFIER = 32'h5046_5801;
  localparam logic [31:0] PARAMETERS = {16'b0, 8'(TERM_SLOTS), 8'(LANES)};
  localparam int          ENTRIES    = 32;

  // word addresses
  localparam logic [11:2] ID_WORD                 = 10'h000;
  localparam logic [11:2] PARAMS_WORD             = 10'h001;
  localparam logic [11:2] SLOT_ENABLE_WORD        = 10'h004;
  localparam logic [11:2] PAIR_ENABLE_WORD        = 10'h005;
  localparam logic [11:2] GAP_LIMIT_WORD          = 10'h006;
  localparam logic [11:2] COMMIT_WORD             = 10'h007;
  localparam logic [11:2] EPOCH_WORD              = 10'h008;
  localparam logic [11:2] ACTIVE_SLOT_ENABLE_WORD = 10'h009;
  localparam logic [11:2] ACTIVE_PAIR_ENABLE_WORD = 10'h00A;
  localparam logic [11:2] ACTIVE_GAP_LIMIT_WORD   = 10'h00B;

  localparam logic [TERM_SLOTS-1:0] SLOT_ENABLE_RESET = '1;
  localparam logic [6:0]            PAIR_ENABLE_RESET = 7'h7F;
  localparam logic [15:0]           GAP_LIMIT_RESET   = 16'd16;

  // DECODE
  logic        write;
  logic        counter_hit;        // 0x100 to 0x13C
  logic        table_hit;          // 0x400 to 0x5FC
  logic [2:0]  counter_lane;
  logic        counter_errors;
  logic [4:0]  table_entry;
  logic [1:0]  table_part;
  logic [31:0] write_value;        // zero in reset, to clear through the gates

  assign write          = access_valid && access_write;
  assign counter_hit    = access_address[11:6] == 6'b000100;
  assign table_hit      = access_address[11:9] == 3'b010;
  assign counter_lane   = access_address[5:3];
  assign counter_errors = access_address[2];
  assign table_entry    = access_address[8:4];
  assign table_part     = access_address[3:2];
  assign write_value    = reset_n ? access_write_data : '0;

  // SHADOW SET
  logic [TERM_SLOTS-1:0] slot_enable;
  logic [6:0]            pair_enable;
  logic [15:0]           gap_limit;

  always_ff @(posedge clk)
    if (!reset_n)
      slot_enable <= SLOT_ENABLE_RESET;
    else if (write && access_address == SLOT_ENABLE_WORD)
      slot_enable <= access_write_data[TERM_SLOTS-1:0];

  always_ff @(posedge clk)
    if (!reset_n)
      pair_enable <= PAIR_ENABLE_RESET;
    else if (write && access_address == PAIR_ENABLE_WORD)
      pair_enable <= access_write_data[6:0];

  always_ff @(posedge clk)
    if (!reset_n)
      gap_limit <= GAP_LIMIT_RESET;
    else if (write && access_address == GAP_LIMIT_WORD)
      gap_limit <= access_write_data[15:0];

  // ACTIVE SET
  logic [TERM_SLOTS-1:0] active_slots;
  logic [7:0]            epoch;
  logic                  commit;

  assign commit = write && access_address == COMMIT_WORD;

  always_ff @(posedge clk)
    if (!reset_n) begin
      active_slots       <= SLOT_ENABLE_RESET;
      active_pair_enable <= PAIR_ENABLE_RESET;
      active_gap_limit   <= GAP_LIMIT_RESET;
      epoch              <= '0;
    end else if (commit) begin
      active_slots       <= slot_enable;
      active_pair_enable <= pair_enable;
      active_gap_limit   <= gap_limit;
      epoch              <= access_write_data[7:0];
    end

  assign active_slot_enable = 8'(active_slots);

  // LANE COUNTERS
  // A write and an addition in one cycle leave the written value plus the
  // addition.
  logic [LANES-1:0][31:0] drops;
  logic [LANES-1:0][31:0] order_errors;

  for (genvar lane = 0; lane < LANES; lane++) begin : counter
    logic [31:0] drops_base;
    logic [31:0] errors_base;
    logic [32:0] drops_sum;
    logic [32:0] errors_sum;

    assign drops_base  = write && counter_hit && counter_lane == 3'(lane) && !counter_errors ? access_write_data : drops[lane];
    assign errors_base = write && counter_hit && counter_lane == 3'(lane) && counter_errors ? access_write_data : order_errors[lane];
    assign drops_sum   = {1'b0, drops_base} + 33'(count_valid[lane] ? count_drops[lane] : 8'd0);
    assign errors_sum  = {1'b0, errors_base} + 33'(count_valid[lane] ? count_order_errors[lane] : 8'd0);

    always_ff @(posedge clk)
      if (!reset_n) begin
        drops[lane]        <= '0;
        order_errors[lane] <= '0;
      end else begin
        drops[lane]        <= drops_sum[32] ? '1 : drops_sum[31:0];
        order_errors[lane] <= errors_sum[32] ? '1 : errors_sum[31:0];
      end
  end

  // SCORE TABLE
  // Each word has its own clock gate, which reset opens to load zero.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : score_table
    logic       entry_write;
    logic [2:0] part_clk;

    assign entry_write = write && table_hit && table_entry == 5'(entry);

    for (genvar part = 0; part < 3; part++) begin : part_gate
      pfx_clock_gate u_gate (
        .clk         (clk),
        .enable      (!reset_n || (entry_write && table_part == 2'(part))),
        .test_enable (scan_en),
        .gated_clk   (part_clk[part])
      );
    end

    logic [15:0] breakpoint_word;
    logic [31:0] slope_word;
    logic [15:0] offset_word;

    always_ff @(posedge part_clk[0])
      breakpoint_word <= write_value[15:0];

    always_ff @(posedge part_clk[1])
      slope_word <= write_value;

    always_ff @(posedge part_clk[2])
      offset_word <= write_value[15:0];

    assign breakpoint[entry] = breakpoint_word;
    assign slope[entry]      = slope_word;
    assign offset[entry]     = offset_word;
  end

  // LAST BREAKPOINT WRITE
  always_ff @(posedge clk) begin
    written       <= reset_n && write && table_hit && table_part == 2'd0;
    written_entry <= table_entry;
    written_old   <= breakpoint[table_entry];
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ID_WORD:                 read_value = IDENTIFIER;
      PARAMS_WORD:             read_value = PARAMETERS;
      SLOT_ENABLE_WORD:        read_value = 32'(slot_enable);
      PAIR_ENABLE_WORD:        read_value = 32'(pair_enable);
      GAP_LIMIT_WORD:          read_value = 32'(gap_limit);
      EPOCH_WORD:              read_value = 32'(epoch);
      ACTIVE_SLOT_ENABLE_WORD: read_value = 32'(active_slots);
      ACTIVE_PAIR_ENABLE_WORD: read_value = 32'(active_pair_enable);
      ACTIVE_GAP_LIMIT_WORD:   read_value = 32'(active_gap_limit);
      default:                 read_value = '0;
    endcase
    if (counter_hit)
      read_value = counter_errors ? order_errors[counter_lane] : drops[counter_lane];
    if (table_hit) begin
      case (table_part)
        2'd0:    read_value = 32'(breakpoint[table_entry]);
        2'd1:    read_value = slope[table_entry];
        2'd2:    read_value = 32'(offset[table_entry]);
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk)
    read_data <= access_write ? '0 : read_value;

endmodule
