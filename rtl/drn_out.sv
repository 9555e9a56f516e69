// Drain link output

module drn_out
  import sae_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_rst_n,
  input  logic               push,
  input  logic [VALUE_W-1:0] push_data,
  output logic               room,
  output logic               empty,
  input  logic               drn_ready,
  output logic               drn_valid,
  output logic [VALUE_W-1:0] drn_data
);

  // Buffer two sums
  logic [1:0][VALUE_W-1:0] slot_q;
  logic [1:0]              fill_q;
  logic                    write_index_q;
  logic                    read_index_q;
  logic                    room_q;

  // Advance the output register with ready in its own cycle
  logic               out_valid_q;
  logic [VALUE_W-1:0] out_data_q;
  logic               advance;
  logic               pop;
  logic [1:0]         fill_next;

  assign advance = drn_ready || !out_valid_q;
  assign pop = advance && (fill_q != 2'd0);
  assign fill_next = fill_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_index_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 2'd0;
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      fill_q <= fill_next;
      room_q <= fill_next != 2'd2;
      if (push) begin
        write_index_q <= !write_index_q;
      end
      if (pop) begin
        read_index_q <= !read_index_q;
      end
    end
  end

  // Clear valid from the tile's reset input, a cycle ahead of the lane's
  // own reset, so that no sum leaves at the edge that clears the lane.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      out_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= fill_q != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data_q <= slot_q[read_index_q];
    end
  end

  assign room = room_q;
  assign empty = (fill_q == 2'd0) && !out_valid_q;
  assign drn_valid = out_valid_q;
  assign drn_data = out_data_q;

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

  // Check pushes find room
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || room_q);
`endif

endmodule
