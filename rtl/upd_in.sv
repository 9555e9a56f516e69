// Update link input

module upd_in
  import sae_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pass_start,
  input  logic               pass_open,
  input  logic [COUNT_W-1:0] count,
  input  logic               in_valid,
  input  logic [KEY_W-1:0]   in_key,
  input  logic [VALUE_W-1:0] in_value,
  output logic               ready,
  output logic               out_valid,
  output logic [KEY_W-1:0]   out_key,
  output logic [VALUE_W-1:0] out_value,
  output logic               pass_taken
);

  // Track ready through the port register and the input register
  logic ready_q;
  logic ready_port_q;
  logic ready_sampled_q;
  logic take;

  assign ready = ready_q;
  assign take = in_valid && ready_sampled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_port_q <= 1'b0;
      ready_sampled_q <= 1'b0;
    end else begin
      ready_port_q <= ready_q;
      ready_sampled_q <= ready_port_q;
    end
  end

  // Buffer updates, bypassed while empty
  logic [1:0][RECORD_W-1:0] slot_q;
  logic [1:0]               fill_q;
  logic                     write_index_q;
  logic                     read_index_q;
  logic                     push;
  logic                     pop;
  logic [1:0]               fill_next;

  assign push = take && ((fill_q != 2'd0) || !pass_open);
  assign pop = pass_open && (fill_q != 2'd0);
  assign fill_next = fill_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_index_q] <= {in_key, in_value};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 2'd0;
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
    end else begin
      fill_q <= fill_next;
      if (push) begin
        write_index_q <= !write_index_q;
      end
      if (pop) begin
        read_index_q <= !read_index_q;
      end
    end
  end

  // Pass the oldest update on
  assign out_valid = pass_open && ((fill_q != 2'd0) || take);

  always_comb begin
    if (fill_q != 2'd0) begin
      {out_key, out_value} = slot_q[read_index_q];
    end else begin
      {out_key, out_value} = {in_key, in_value};
    end
  end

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

  assign pass_taken = (taken_q == count) && (fill_q == 2'd0);

  // Raise ready only while the updates taken plus the two ready cycles still
  // in flight stay below the count, so that no update beyond it is taken
  logic [COUNT_W:0] committed;
  logic             ready_next;

  assign committed = {1'b0, taken_q} + {{COUNT_W{1'b0}}, take} + {{COUNT_W{1'b0}}, ready_q} + {{COUNT_W{1'b0}}, ready_port_q};
  assign ready_next = pass_open && !pass_start && (committed < {1'b0, count}) && (fill_next == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  // Check the buffer never overflows
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || (fill_q != 2'd2));
`endif

endmodule
