// PFX top: hit dispatch, register port, feature collection and scoring around eight lanes.
module pfx_top
  import pfx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // HIT INPUT
  input  logic                   hit_tvalid,
  output logic                   hit_tready,
  input  logic [BEAT_BITS-1:0]   hit_tdata,
  input  logic [USER_BITS-1:0]   hit_tuser,
  input  logic [2:0]             hit_tdest,
  input  logic                   hit_tlast,
  output logic [LANES-1:0]       hit_lane_ready,

  // FEATURE OUTPUT
  output logic                   feat_valid,
  input  logic                   feat_ready,
  output logic [127:0]           feat_data,

  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = LANES / 2;

  // RESETS
  logic               port_enable;
  logic               core_reset_n;
  logic [COLUMNS-1:0] lane_reset_n;
  logic               reg_reset_n;

  pfx_reset u_reset (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .port_enable  (port_enable),
    .core_reset_n (core_reset_n),
    .lane_reset_n (lane_reset_n),
    .reg_reset_n  (reg_reset_n)
  );

  // REGISTER PORT AND CONFIGURATION
  logic                  access_valid;
  logic                  access_write;
  logic [11:2]           access_address;
  logic [31:0]           access_write_data;
  logic [31:0]           read_data;
  logic [LANES-1:0]      count_valid;
  logic [LANES-1:0][7:0] count_drops;
  logic [LANES-1:0][7:0] count_order_errors;
  logic [7:0]            active_slot_enable;
  logic [6:0]            active_pair_enable;
  logic [15:0]           active_gap_limit;
  logic [31:0][15:0]     breakpoint;
  logic                  written;
  logic [4:0]            written_entry;
  logic [15:0]           written_old;
  logic [31:0][31:0]     slope;
  logic [31:0][15:0]     offset;

  pfx_reg_bridge u_reg_bridge (
    .reg_clk           (reg_clk),
    .reg_reset_n       (reg_reset_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .reset_n           (core_reset_n),
    .port_enable       (port_enable),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data)
  );

  pfx_config u_config (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .read_data          (read_data),
    .count_valid        (count_valid),
    .count_drops        (count_drops),
    .count_order_errors (count_order_errors),
    .active_slot_enable (active_slot_enable),
    .active_pair_enable (active_pair_enable),
    .active_gap_limit   (active_gap_limit),
    .breakpoint         (breakpoint),
    .written            (written),
    .written_entry      (written_entry),
    .written_old        (written_old),
    .slope              (slope),
    .offset             (offset)
  );

  // DISPATCH
  logic                 head_valid;
  logic [2:0]           head_lane;
  logic [BEAT_BITS-1:0] head_data;
  logic [USER_BITS-1:0] head_user;
  logic                 head_last;

  logic [COLUMNS-1:0][1:0]           column_lane_valid;
  logic [COLUMNS-1:0]                column_east_valid;
  logic [COLUMNS-1:0][2:0]           column_east_lane;
  logic [COLUMNS-1:0][BEAT_BITS-1:0] column_data;
  logic [COLUMNS-1:0][USER_BITS-1:0] column_user;
  logic [COLUMNS-1:0]                column_last;
  logic [COLUMNS-1:0][LANES-1:0]     column_credit;
  logic [COLUMNS-1:0][7:0]           column_slot_enable;
  logic [COLUMNS-1:0][6:0]           column_pair_enable;
  logic [COLUMNS-1:0][15:0]          column_gap_limit;
  logic [LANES-1:0]                  lane_credit;

  pfx_dispatch u_dispatch (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .port_enable    (port_enable),
    .scan_en        (scan_en),
    .hit_tvalid     (hit_tvalid),
    .hit_tready     (hit_tready),
    .hit_tdata      (hit_tdata),
    .hit_tuser      (hit_tuser),
    .hit_tdest      (hit_tdest),
    .hit_tlast      (hit_tlast),
    .hit_lane_ready (hit_lane_ready),
    .beat_valid     (head_valid),
    .beat_lane      (head_lane),
    .beat_data      (head_data),
    .beat_user      (head_user),
    .beat_last      (head_last),
    .credit_return  (column_credit[0])
  );

  pfx_dispatch_column #(.COLUMN(0)) u_dispatch_column0 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .west_valid         (head_valid),
    .west_lane          (head_lane),
    .west_data          (head_data),
    .west_user          (head_user),
    .west_last          (head_last),
    .lane_valid         (column_lane_valid[0]),
    .east_valid         (column_east_valid[0]),
    .east_lane          (column_east_lane[0]),
    .beat_data          (column_data[0]),
    .beat_user          (column_user[0]),
    .beat_last          (column_last[0]),
    .lane_credit        (lane_credit[1:0]),
    .east_credit        (column_credit[1]),
    .west_credit        (column_credit[0]),
    .active_slot_enable (active_slot_enable),
    .active_pair_enable (active_pair_enable),
    .active_gap_limit   (active_gap_limit),
    .lane_slot_enable   (column_slot_enable[0]),
    .lane_pair_enable   (column_pair_enable[0]),
    .lane_gap_limit     (column_gap_limit[0])
  );

  pfx_dispatch_column #(.COLUMN(1)) u_dispatch_column1 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .west_valid         (column_east_valid[0]),
    .west_lane          (column_east_lane[0]),
    .west_data          (column_data[0]),
    .west_user          (column_user[0]),
    .west_last          (column_last[0]),
    .lane_valid         (column_lane_valid[1]),
    .east_valid         (column_east_valid[1]),
    .east_lane          (column_east_lane[1]),
    .beat_data          (column_data[1]),
    .beat_user          (column_user[1]),
    .beat_last          (column_last[1]),
    .lane_credit        (lane_credit[3:2]),
    .east_credit        (column_credit[2]),
    .west_credit        (column_credit[1]),
    .active_slot_enable (active_slot_enable),
    .active_pair_enable (active_pair_enable),
    .active_gap_limit   (active_gap_limit),
    .lane_slot_enable   (column_slot_enable[1]),
    .lane_pair_enable   (column_pair_enable[1]),
    .lane_gap_limit     (column_gap_limit[1])
  );

  pfx_dispatch_column #(.COLUMN(2)) u_dispatch_column2 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .west_valid         (column_east_valid[1]),
    .west_lane          (column_east_lane[1]),
    .west_data          (column_data[1]),
    .west_user          (column_user[1]),
    .west_last          (column_last[1]),
    .lane_valid         (column_lane_valid[2]),
    .east_valid         (column_east_valid[2]),
    .east_lane          (column_east_lane[2]),
    .beat_data          (column_data[2]),
    .beat_user          (column_user[2]),
    .beat_last          (column_last[2]),
    .lane_credit        (lane_credit[5:4]),
    .east_credit        (column_credit[3]),
    .west_credit        (column_credit[2]),
    .active_slot_enable (active_slot_enable),
    .active_pair_enable (active_pair_enable),
    .active_gap_limit   (active_gap_limit),
    .lane_slot_enable   (column_slot_enable[2]),
    .lane_pair_enable   (column_pair_enable[2]),
    .lane_gap_limit     (column_gap_limit[2])
  );

  pfx_dispatch_column #(.COLUMN(3)) u_dispatch_column3 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .west_valid         (column_east_valid[2]),
    .west_lane          (column_east_lane[2]),
    .west_data          (column_data[2]),
    .west_user          (column_user[2]),
    .west_last          (column_last[2]),
    .lane_valid         (column_lane_valid[3]),
    .east_valid         (column_east_valid[3]),
    .east_lane          (column_east_lane[3]),
    .beat_data          (column_data[3]),
    .beat_user          (column_user[3]),
    .beat_last          (column_last[3]),
    .lane_credit        (lane_credit[7:6]),
    .east_credit        ('0),
    .west_credit        (column_credit[3]),
    .active_slot_enable (active_slot_enable),
    .active_pair_enable (active_pair_enable),
    .active_gap_limit   (active_gap_limit),
    .lane_slot_enable   (column_slot_enable[3]),
    .lane_pair_enable   (column_pair_enable[3]),
    .lane_gap_limit     (column_gap_limit[3])
  );

  // LANES
  // Column c holds u_lane{2c} in the south row and u_lane{2c+1} in the north row.
  logic [LANES-1:0]                 lane_record_valid;
  logic [LANES-1:0]                 lane_record_ready;
  logic [LANES-1:0][REC_BITS-1:0]   lane_record_data;

  pfx_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .in_valid        (column_lane_valid[0][0]),
    .in_data         (column_data[0]),
    .in_user         (column_user[0]),
    .in_last         (column_last[0]),
    .in_credit       (lane_credit[0]),
    .cfg_slot_enable (column_slot_enable[0]),
    .cfg_pair_enable (column_pair_enable[0]),
    .cfg_gap_limit   (column_gap_limit[0]),
    .rec_valid       (lane_record_valid[0]),
    .rec_ready       (lane_record_ready[0]),
    .rec_data        (lane_record_data[0])
  );

  pfx_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .in_valid        (column_lane_valid[0][1]),
    .in_data         (column_data[0]),
    .in_user         (column_user[0]),
    .in_last         (column_last[0]),
    .in_credit       (lane_credit[1]),
    .cfg_slot_enable (column_slot_enable[0]),
    .cfg_pair_enable (column_pair_enable[0]),
    .cfg_gap_limit   (column_gap_limit[0]),
    .rec_valid       (lane_record_valid[1]),
    .rec_ready       (lane_record_ready[1]),
    .rec_data        (lane_record_data[1])
  );

  pfx_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .in_valid        (column_lane_valid[1][0]),
    .in_data         (column_data[1]),
    .in_user         (column_user[1]),
    .in_last         (column_last[1]),
    .in_credit       (lane_credit[2]),
    .cfg_slot_enable (column_slot_enable[1]),
    .cfg_pair_enable (column_pair_enable[1]),
    .cfg_gap_limit   (column_gap_limit[1]),
    .rec_valid       (lane_record_valid[2]),
    .rec_ready       (lane_record_ready[2]),
    .rec_data        (lane_record_data[2])
  );

  pfx_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .in_valid        (column_lane_valid[1][1]),
    .in_data         (column_data[1]),
    .in_user         (column_user[1]),
    .in_last         (column_last[1]),
    .in_credit       (lane_credit[3]),
    .cfg_slot_enable (column_slot_enable[1]),
    .cfg_pair_enable (column_pair_enable[1]),
    .cfg_gap_limit   (column_gap_limit[1]),
    .rec_valid       (lane_record_valid[3]),
    .rec_ready       (lane_record_ready[3]),
    .rec_data        (lane_record_data[3])
  );

  pfx_lane u_lane4 (
    .clk             (clk),
    .rst_n           (lane_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .in_valid        (column_lane_valid[2][0]),
    .in_data         (column_data[2]),
    .in_user         (column_user[2]),
    .in_last         (column_last[2]),
    .in_credit       (lane_credit[4]),
    .cfg_slot_enable (column_slot_enable[2]),
    .cfg_pair_enable (column_pair_enable[2]),
    .cfg_gap_limit   (column_gap_limit[2]),
    .rec_valid       (lane_record_valid[4]),
    .rec_ready       (lane_record_ready[4]),
    .rec_data        (lane_record_data[4])
  );

  pfx_lane u_lane5 (
    .clk             (clk),
    .rst_n           (lane_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .in_valid        (column_lane_valid[2][1]),
    .in_data         (column_data[2]),
    .in_user         (column_user[2]),
    .in_last         (column_last[2]),
    .in_credit       (lane_credit[5]),
    .cfg_slot_enable (column_slot_enable[2]),
    .cfg_pair_enable (column_pair_enable[2]),
    .cfg_gap_limit   (column_gap_limit[2]),
    .rec_valid       (lane_record_valid[5]),
    .rec_ready       (lane_record_ready[5]),
    .rec_data        (lane_record_data[5])
  );

  pfx_lane u_lane6 (
    .clk             (clk),
    .rst_n           (lane_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .in_valid        (column_lane_valid[3][0]),
    .in_data         (column_data[3]),
    .in_user         (column_user[3]),
    .in_last         (column_last[3]),
    .in_credit       (lane_credit[6]),
    .cfg_slot_enable (column_slot_enable[3]),
    .cfg_pair_enable (column_pair_enable[3]),
    .cfg_gap_limit   (column_gap_limit[3]),
    .rec_valid       (lane_record_valid[6]),
    .rec_ready       (lane_record_ready[6]),
    .rec_data        (lane_record_data[6])
  );

  pfx_lane u_lane7 (
    .clk             (clk),
    .rst_n           (lane_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .in_valid        (column_lane_valid[3][1]),
    .in_data         (column_data[3]),
    .in_user         (column_user[3]),
    .in_last         (column_last[3]),
    .in_credit       (lane_credit[7]),
    .cfg_slot_enable (column_slot_enable[3]),
    .cfg_pair_enable (column_pair_enable[3]),
    .cfg_gap_limit   (column_gap_limit[3]),
    .rec_valid       (lane_record_valid[7]),
    .rec_ready       (lane_record_ready[7]),
    .rec_data        (lane_record_data[7])
  );

  // top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // COLLECTION
  logic [COLUMNS-1:0]                collect_valid;
  logic [COLUMNS-1:0]                collect_more;
  logic [COLUMNS-1:0][REC_BITS+2:0]  collect_data;
  logic [COLUMNS-1:0]                collect_ready;

  pfx_collector #(.COLUMN(0)) u_collect_column0 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .west_valid         (1'b0),
    .west_more          (1'b0),
    .west_data          ('0),
    .west_ready         (),
    .lane_valid         (lane_record_valid[1:0]),
    .lane_data          (lane_record_data[1:0]),
    .lane_ready         (lane_record_ready[1:0]),
    .east_valid         (collect_valid[0]),
    .east_more          (collect_more[0]),
    .east_data          (collect_data[0]),
    .east_ready         (collect_ready[0]),
    .count_valid        (count_valid[1:0]),
    .count_drops        (count_drops[1:0]),
    .count_order_errors (count_order_errors[1:0])
  );

  pfx_collector #(.COLUMN(1)) u_collect_column1 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .west_valid         (collect_valid[0]),
    .west_more          (collect_more[0]),
    .west_data          (collect_data[0]),
    .west_ready         (collect_ready[0]),
    .lane_valid         (lane_record_valid[3:2]),
    .lane_data          (lane_record_data[3:2]),
    .lane_ready         (lane_record_ready[3:2]),
    .east_valid         (collect_valid[1]),
    .east_more          (collect_more[1]),
    .east_data          (collect_data[1]),
    .east_ready         (collect_ready[1]),
    .count_valid        (count_valid[3:2]),
    .count_drops        (count_drops[3:2]),
    .count_order_errors (count_order_errors[3:2])
  );

  pfx_collector #(.COLUMN(2)) u_collect_column2 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .west_valid         (collect_valid[1]),
    .west_more          (collect_more[1]),
    .west_data          (collect_data[1]),
    .west_ready         (collect_ready[1]),
    .lane_valid         (lane_record_valid[5:4]),
    .lane_data          (lane_record_data[5:4]),
    .lane_ready         (lane_record_ready[5:4]),
    .east_valid         (collect_valid[2]),
    .east_more          (collect_more[2]),
    .east_data          (collect_data[2]),
    .east_ready         (collect_ready[2]),
    .count_valid        (count_valid[5:4]),
    .count_drops        (count_drops[5:4]),
    .count_order_errors (count_order_errors[5:4])
  );

  pfx_collector #(.COLUMN(3)) u_collect_column3 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .west_valid         (collect_valid[2]),
    .west_more          (collect_more[2]),
    .west_data          (collect_data[2]),
    .west_ready         (collect_ready[2]),
    .lane_valid         (lane_record_valid[7:6]),
    .lane_data          (lane_record_data[7:6]),
    .lane_ready         (lane_record_ready[7:6]),
    .east_valid         (collect_valid[3]),
    .east_more          (collect_more[3]),
    .east_data          (collect_data[3]),
    .east_ready         (collect_ready[3]),
    .count_valid        (count_valid[7:6]),
    .count_drops        (count_drops[7:6]),
    .count_order_errors (count_order_errors[7:6])
  );

  // SCORE AND OUTPUT
  logic            result_valid;
  feature_record_t result;

  pfx_score u_score (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .record_valid (collect_ready[COLUMNS-1] && collect_valid[COLUMNS-1]),
    .record_data  (collect_data[COLUMNS-1]),
    .breakpoint   (breakpoint),
    .written      (written),
    .written_entry(written_entry),
    .written_old  (written_old),
    .slope        (slope),
    .offset       (offset),
    .result_valid (result_valid),
    .result       (result)
  );

  pfx_out_stage u_out_stage (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .source_valid (collect_valid[COLUMNS-1]),
    .source_more  (collect_more[COLUMNS-1]),
    .source_ready (collect_ready[COLUMNS-1]),
    .result_valid (result_valid),
    .result       (result),
    .feat_valid   (feat_valid),
    .feat_ready   (feat_ready),
    .feat_data    (feat_data)
  );

endmodule
