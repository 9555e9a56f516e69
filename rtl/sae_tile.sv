// Two-lane tile

module sae_tile
  import sae_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [TILE_LANES-1:0]           upd_valid,
  input  logic [TILE_LANES*KEY_W-1:0]     upd_key,
  input  logic [TILE_LANES*VALUE_W-1:0]   upd_value,
  output logic [TILE_LANES-1:0]           upd_ready,
  output logic [TILE_LANES-1:0]           drn_valid,
  output logic [TILE_LANES*VALUE_W-1:0]   drn_data,
  input  logic [TILE_LANES-1:0]           drn_ready,
  output logic [TILE_LANES-1:0]           bank_wr_valid,
  output logic [TILE_LANES*ADDR_W-1:0]    bank_wr_addr,
  output logic [TILE_LANES*RECORD_W-1:0]  bank_wr_data,
  output logic [TILE_LANES*LIMIT_W-1:0]   bank_limit,
  output logic [TILE_LANES*RANGE_W-1:0]   bank_limit_range,
  input  logic [TILE_LANES-1:0]           xbar_valid,
  input  logic [TILE_LANES*KEY_HI_W-1:0]  xbar_key,
  input  logic [TILE_LANES*VALUE_W-1:0]   xbar_value,
  output logic [TILE_LANES-1:0]           xbar_credit,
  input  logic [1:0]                      seq_cmd,
  input  logic [RANGE_W-1:0]              seq_range,
  output logic [TILE_LANES-1:0]           seq_scattered,
  output logic [TILE_LANES*RANGE_W-1:0]   seq_drained_range,
  input  logic [TILE_LANES*COUNT_W-1:0]   cfg_count,
  input  logic                            scan_en,
  input  logic [3:0]                      scan_in,
  output logic [3:0]                      scan_out
);

  // Register the reset once more
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Register the inputs
  logic [TILE_LANES-1:0]          upd_valid_q;
  logic [TILE_LANES*KEY_W-1:0]    upd_key_q;
  logic [TILE_LANES*VALUE_W-1:0]  upd_value_q;
  logic [TILE_LANES-1:0]          xbar_valid_q;
  logic [TILE_LANES*RANGE_W-1:0]  xbar_range_q;
  logic [TILE_LANES*ENTRY_W-1:0]  xbar_entry_q;
  logic [TILE_LANES*SCRATCH_ENTRIES-1:0] xbar_entry_hot_q;
  logic [TILE_LANES*VALUE_W-1:0]  xbar_value_q;
  logic [1:0]                     seq_cmd_q;
  logic [RANGE_W-1:0]             seq_range_q;
  logic [TILE_LANES*COUNT_W-1:0]  cfg_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      upd_valid_q <= '0;
      xbar_valid_q <= '0;
      seq_cmd_q <= CMD_NONE;
    end else begin
      upd_valid_q <= upd_valid;
      xbar_valid_q <= xbar_valid;
      seq_cmd_q <= seq_cmd;
    end
  end

  always_ff @(posedge clk) begin
    upd_key_q <= upd_key;
    upd_value_q <= upd_value;
    xbar_value_q <= xbar_value;
    seq_range_q <= seq_range;
    cfg_count_q <= cfg_count;
  end

  // Split the crossbar keys into range and entry, the entry also one-hot,
  // ahead of the input register, so the pick in the next cycle starts from
  // flops. The entry count is a multiple of 8, so the low three key bits
  // pass straight through, and the upper six are split by a table, since
  // a divider by a constant synthesizes too deep for the port's budget.
  localparam int GROUPS = SCRATCH_ENTRIES / 8;
  localparam int UPPER_W = KEY_HI_W - 3;
  localparam int GROUP_W = ENTRY_W - 3;

  typedef logic [2**UPPER_W-1:0][RANGE_W+GROUP_W-1:0] split_table_t;

  function automatic split_table_t split_table();
    for (int v = 0; v < 2**UPPER_W; v++) begin
      split_table[v] = {RANGE_W'(v / GROUPS), GROUP_W'(v % GROUPS)};
    end
  endfunction

  localparam split_table_t SPLIT = split_table();

  logic [TILE_LANES*RANGE_W-1:0] xbar_range;
  logic [TILE_LANES*ENTRY_W-1:0] xbar_entry;
  logic [UPPER_W-1:0]            key_upper;
  logic [2:0]                    key_low;
  logic [GROUP_W-1:0]            key_group;

  always_comb begin
    for (int j = 0; j < TILE_LANES; j++) begin
      {key_upper, key_low} = xbar_key[j*KEY_HI_W +: KEY_HI_W];
      {xbar_range[j*RANGE_W +: RANGE_W], key_group} = SPLIT[key_upper];
      xbar_entry[j*ENTRY_W +: ENTRY_W] = {key_group, key_low};
    end
  end

  always_ff @(posedge clk) begin
    xbar_range_q <= xbar_range;
    xbar_entry_q <= xbar_entry;
    for (int j = 0; j < TILE_LANES; j++) begin
      xbar_entry_hot_q[j*SCRATCH_ENTRIES +: SCRATCH_ENTRIES] <= SCRATCH_ENTRIES'(1) << xbar_entry[j*ENTRY_W +: ENTRY_W];
    end
  end

  // Instantiate the lanes. scan_en reaches the clock gates without a
  // register, since a register of its own would shift scan data and close
  // the gates, and upd_valid reaches the ready flop through two gates.
  logic [TILE_LANES-1:0]          lane_wr_valid;
  logic [TILE_LANES*ADDR_W-1:0]   lane_wr_addr;
  logic [TILE_LANES*RECORD_W-1:0] lane_wr_data;
  logic [TILE_LANES*LIMIT_W-1:0]  lane_limit;
  logic [TILE_LANES*RANGE_W-1:0]  lane_limit_range;
  logic [TILE_LANES-1:0]          lane_credit;
  logic [TILE_LANES-1:0]          lane_scattered;
  logic [TILE_LANES*RANGE_W-1:0]  lane_drained_range;

  for (genvar j = 0; j < TILE_LANES; j++) begin : g_lane
    sae_lane u_lane (
      .clk             (clk),
      .rst_n           (reset_n_q),
      .link_rst_n      (rst_n),
      .scan_en         (scan_en),
      .command         (seq_cmd_q),
      .command_range   (seq_range_q),
      .batch_count     (cfg_count_q[j*COUNT_W +: COUNT_W]),
      .port_valid      (upd_valid[j]),
      .upd_valid       (upd_valid_q[j]),
      .upd_key         (upd_key_q[j*KEY_W +: KEY_W]),
      .upd_value       (upd_value_q[j*VALUE_W +: VALUE_W]),
      .upd_ready       (upd_ready[j]),
      .drn_valid       (drn_valid[j]),
      .drn_data        (drn_data[j*VALUE_W +: VALUE_W]),
      .drn_ready       (drn_ready[j]),
      .bank_wr_valid   (lane_wr_valid[j]),
      .bank_wr_addr    (lane_wr_addr[j*ADDR_W +: ADDR_W]),
      .bank_wr_data    (lane_wr_data[j*RECORD_W +: RECORD_W]),
      .bank_limit      (lane_limit[j*LIMIT_W +: LIMIT_W]),
      .bank_limit_range(lane_limit_range[j*RANGE_W +: RANGE_W]),
      .xbar_valid      (xbar_valid_q[j]),
      .xbar_range      (xbar_range_q[j*RANGE_W +: RANGE_W]),
      .xbar_entry      (xbar_entry_q[j*ENTRY_W +: ENTRY_W]),
      .xbar_entry_hot  (xbar_entry_hot_q[j*SCRATCH_ENTRIES +: SCRATCH_ENTRIES]),
      .xbar_value      (xbar_value_q[j*VALUE_W +: VALUE_W]),
      .xbar_credit     (lane_credit[j]),
      .scattered       (lane_scattered[j]),
      .drained_range   (lane_drained_range[j*RANGE_W +: RANGE_W])
    );
  end

  // Register the outputs. The update link's ready and the drain link's
  // registers sit in the lanes, since each takes its port's input in the
  // same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      bank_wr_valid <= '0;
      bank_limit <= '0;
      bank_limit_range <= {TILE_LANES{RANGE_W'(RANGES - 1)}};
      xbar_credit <= '0;
      seq_scattered <= '0;
      seq_drained_range <= {TILE_LANES{RANGE_W'(RANGES - 1)}};
    end else begin
      bank_wr_valid <= lane_wr_valid;
      bank_limit <= lane_limit;
      bank_limit_range <= lane_limit_range;
      xbar_credit <= lane_credit;
      seq_scattered <= lane_scattered;
      seq_drained_range <= lane_drained_range;
    end
  end

  always_ff @(posedge clk) begin
    bank_wr_addr <= lane_wr_addr;
    bank_wr_data <= lane_wr_data;
  end

  // Tie off scan until the flow stitches the chains
  assign scan_out = '0;

endmodule
