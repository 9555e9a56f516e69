// Update link input

module upd_in
  import sae_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_rst_n,
  input  logic               pass_start,
  input  logic               pass_open,
  input  logic [COUNT_W-1:0] count,
  input  logic               port_valid,
  input  logic               in_valid,
  input  logic [KEY_W-1:0]   in_key,
  input  logic [VALUE_W-1:0] in_value,
  output logic               ready,
  output logic               out_valid,
  output logic [KEY_W-1:0]   out_key,
  output logic [VALUE_W-1:0] out_value,
  output logic               pass_taken
);

  // Line up ready with the registered input
  logic ready_q;
  logic ready_sampled_q;
  logic take;

  assign ready = ready_q;
  assign take = in_valid && ready_sampled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled_q <= 1'b0;
    end else begin
      ready_sampled_q <= ready_q;
    end
  end

  // Pass each update on as it is taken
  assign out_valid = take;
  assign out_key = in_key;
  assign out_value = in_value;

  // Count the updates taken in the pass
  logic [COUNT_W-1:0] taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else if (pass_start) begin
      taken_q <= '0;
    end else if (take) begin
      taken_q <= taken_q + 1'b1;
    end
  end

  assign pass_taken = taken_q == count;

  // Keep ready high until the count is reached. The transfers before this
  // cycle are the updates taken so far plus the one arriving now; the port's
  // own transfer in this cycle only selects between the two prepared
  // compares, so upd_valid passes two gates on its way to the ready flop.
  logic [COUNT_W:0] transfers_seen;
  logic             below_count;
  logic             below_count_after;
  logic             port_transfer;
  logic             ready_next;

  assign transfers_seen = {1'b0, taken_q} + {{COUNT_W{1'b0}}, take};
  assign below_count = transfers_seen < {1'b0, count};
  assign below_count_after = (transfers_seen + 1'b1) < {1'b0, count};
  assign port_transfer = port_valid && ready_q;
  assign ready_next = pass_open && !pass_start && (port_transfer ? below_count_after : below_count);

  // Clear ready from the tile's reset input, a cycle ahead of the lane's
  // own reset, so that no update is taken at the edge that clears the lane.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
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

  // Check every update arrives inside its pass and within the count
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !take || (pass_open && (taken_q != count)));
`endif

endmodule
