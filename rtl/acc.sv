// Scratchpad accumulator

module acc
  import sae_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 drain_command,
  input  logic [RANGE_W-1:0]   drain_command_range,
  output logic [RANGE_W-1:0]   current_range,
  output logic [RANGE_W-1:0]   current_range_next,
  output logic [2:0]           hold_valid,
  output logic [3*ENTRY_W-1:0] hold_entry,
  output logic [SCRATCH_ENTRIES-1:0] drain_hold,
  output logic [SCRATCH_ENTRIES-1:0] drain_hold_next,
  output logic                 drain_clear,
  output logic [ENTRY_W-1:0]   drain_entry,
  input  logic                 pick_valid,
  input  logic [ENTRY_W-1:0]   pick_entry,
  input  logic [VALUE_W-1:0]   pick_value,
  output logic                 credit,
  output logic                 push,
  output logic [VALUE_W-1:0]   push_data,
  input  logic                 room,
  input  logic                 out_empty,
  output logic [RANGE_W-1:0]   drained_range
);

  localparam int E = SCRATCH_ENTRIES;

  logic [E-1:0][VALUE_W-1:0] entry_q;

  // Read the picked entry into the operands (c5)
  logic               operand_valid_q;
  logic [ENTRY_W-1:0] operand_entry_q;
  logic [VALUE_W-1:0] operand_sum_q;
  logic [VALUE_W-1:0] operand_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_entry_q <= pick_entry;
    operand_sum_q <= entry_q[pick_entry];
    operand_value_q <= pick_value;
  end

  // Add (c6 to c8), carrying the entry alongside
  logic [VALUE_W-1:0] add_sum;
  logic               stage1_valid_q;
  logic [ENTRY_W-1:0] stage1_entry_q;
  logic               stage2_valid_q;
  logic [ENTRY_W-1:0] stage2_entry_q;

  fp32_add u_add (
    .clk(clk),
    .a  (operand_sum_q),
    .b  (operand_value_q),
    .sum(add_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= operand_valid_q;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_entry_q <= operand_entry_q;
    stage2_entry_q <= stage1_entry_q;
  end

  // Hold back picks of entries in flight
  assign hold_valid = {stage2_valid_q, stage1_valid_q, operand_valid_q};
  assign hold_entry = {stage2_entry_q, stage1_entry_q, operand_entry_q};

  // Return a credit per write-back
  assign credit = stage2_valid_q;

  // Track the current range
  logic [RANGE_W-1:0] current_range_q;

  always_comb begin
    current_range_next = current_range_q;
    if (!rst_n || start) begin
      current_range_next = '0;
    end else if (drain_command) begin
      current_range_next = drain_command_range + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    current_range_q <= current_range_next;
  end

  assign current_range = current_range_q;

  // Read out the drain
  logic               drain_active_q;
  logic [ENTRY_W-1:0] drain_entry_q;
  logic [RANGE_W-1:0] drain_range_q;
  logic               drain_read;
  logic               drain_last;

  assign drain_read = drain_active_q && room;
  assign drain_last = drain_entry_q == ENTRY_W'(E - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_entry_q <= '0;
    end else if (drain_command) begin
      drain_active_q <= 1'b1;
      drain_entry_q <= '0;
    end else if (drain_read) begin
      drain_active_q <= !drain_last;
      drain_entry_q <= drain_last ? '0 : drain_entry_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_command) begin
      drain_range_q <= drain_command_range;
    end
  end

  // Hold back the entries that the drain has not passed yet. The mask
  // carries drain_active_q and drain_entry_q decoded, so the pick reads one
  // bit for its entry in place of a compare.
  logic [E-1:0] drain_hold_q;

  always_comb begin
    drain_hold_next = drain_hold_q;
    if (drain_command) begin
      drain_hold_next = '1;
    end else if (drain_read) begin
      drain_hold_next[drain_entry_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_hold_q <= '0;
    end else begin
      drain_hold_q <= drain_hold_next;
    end
  end

  assign drain_hold = drain_hold_q;
  assign push = drain_read;
  assign drain_clear = drain_read;
  assign drain_entry = drain_entry_q;
  assign push_data = entry_q[drain_entry_q];

  // Report the range once its last sum has left the link
  logic               report_pending_q;
  logic [RANGE_W-1:0] drained_range_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      report_pending_q <= 1'b0;
      drained_range_q <= RANGE_W'(RANGES - 1);
    end else if (drain_read && drain_last) begin
      report_pending_q <= 1'b1;
    end else if (report_pending_q && out_empty) begin
      report_pending_q <= 1'b0;
      drained_range_q <= drain_range_q;
    end
  end

  assign drained_range = drained_range_q;

  // Gate each entry's clock; reset opens every gate so that it clears every entry
  logic [E-1:0] write_back;
  logic [E-1:0] clear;
  logic [E-1:0] entry_enable;
  logic [E-1:0] entry_clk;

  always_comb begin
    for (int i = 0; i < E; i++) begin
      write_back[i] = stage2_valid_q && (stage2_entry_q == ENTRY_W'(i));
      clear[i] = !rst_n || (drain_read && (drain_entry_q == ENTRY_W'(i)));
      entry_enable[i] = write_back[i] || clear[i];
    end
  end

  for (genvar i = 0; i < E; i++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [VALUE_W-1:0] value_q;

    always_ff @(posedge entry_clk[i]) begin
      value_q <= clear[i] ? '0 : add_sum;
    end

    assign entry_q[i] = value_q;
  end

`ifndef SYNTHESIS
  // Start the checks at the first reset. The tile's reset is registered at
  // the top, so from a random power-up state the lanes run some cycles
  // before it arrives.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check a drain starts idle on the current range
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !drain_command || (!drain_active_q && !report_pending_q && (drain_command_range == current_range_q)));

  // Check a write-back never meets its entry's clear
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (write_back & clear) == '0);
`endif

endmodule
