// Scatter-add lane

module sae_lane
  import sae_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                link_rst_n,
  input  logic                scan_en,
  input  logic [1:0]          command,
  input  logic [RANGE_W-1:0]  command_range,
  input  logic [COUNT_W-1:0]  batch_count,
  input  logic                port_valid,
  input  logic                upd_valid,
  input  logic [KEY_W-1:0]    upd_key,
  input  logic [VALUE_W-1:0]  upd_value,
  output logic                upd_ready,
  output logic                drn_valid,
  output logic [VALUE_W-1:0]  drn_data,
  input  logic                drn_ready,
  output logic                bank_wr_valid,
  output logic [ADDR_W-1:0]   bank_wr_addr,
  output logic [RECORD_W-1:0] bank_wr_data,
  output logic [LIMIT_W-1:0]  bank_limit,
  output logic [RANGE_W-1:0]  bank_limit_range,
  input  logic                xbar_valid,
  input  logic [RANGE_W-1:0]  xbar_range,
  input  logic [ENTRY_W-1:0]  xbar_entry,
  input  logic [SCRATCH_ENTRIES-1:0] xbar_entry_hot,
  input  logic [VALUE_W-1:0]  xbar_value,
  output logic                xbar_credit,
  output logic                scattered,
  output logic [RANGE_W-1:0]  drained_range
);

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    PREFIX,
    SCATTER,
    SCATTERED,
    ACCUMULATE
  } lane_state_t;

  // Decode the sequencer command
  logic start;
  logic read_command;
  logic drain_command;

  assign start = command == CMD_START;
  assign read_command = command == CMD_READ;
  assign drain_command = command == CMD_DRAIN;

  // Step the lane state
  lane_state_t        state_q;
  logic [COUNT_W-1:0] count_q;
  logic [RANGE_W-1:0] prefix_step_q;
  logic               pass_taken;
  logic               key_busy;
  logic               pass_done;
  logic               prefix_last;

  assign pass_done = pass_taken && !key_busy;
  assign prefix_last = prefix_step_q == RANGE_W'(RANGES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      prefix_step_q <= '0;
    end else if (start) begin
      state_q <= COUNT;
      prefix_step_q <= '0;
    end else begin
      case (state_q)
        COUNT: begin
          if (pass_done) begin
            state_q <= PREFIX;
          end
        end
        PREFIX: begin
          prefix_step_q <= prefix_step_q + 1'b1;
          if (prefix_last) begin
            state_q <= SCATTER;
          end
        end
        SCATTER: begin
          if (pass_done) begin
            state_q <= SCATTERED;
          end
        end
        SCATTERED: begin
          if (read_command) begin
            state_q <= ACCUMULATE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Copy the count at START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (start) begin
      count_q <= batch_count;
    end
  end

  assign scattered = (state_q == SCATTERED) || (state_q == ACCUMULATE);

  // Take the updates
  logic               pass_start;
  logic               pass_open;
  logic               key_valid;
  logic [KEY_W-1:0]   key;
  logic [VALUE_W-1:0] key_value;

  assign pass_start = start || ((state_q == PREFIX) && prefix_last);
  assign pass_open = (state_q == COUNT) || (state_q == SCATTER);

  upd_in u_upd_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .link_rst_n(link_rst_n),
    .pass_start(pass_start),
    .pass_open (pass_open),
    .count     (count_q),
    .port_valid(port_valid),
    .in_valid  (upd_valid),
    .in_key    (upd_key),
    .in_value  (upd_value),
    .ready     (upd_ready),
    .out_valid (key_valid),
    .out_key   (key),
    .out_value (key_value),
    .pass_taken(pass_taken)
  );

  // Count and scatter
  bucket_ptr u_bucket_ptr (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start),
    .prefix_step  (state_q == PREFIX),
    .scatter      (state_q == SCATTER),
    .in_valid     (key_valid),
    .in_key       (key),
    .in_value     (key_value),
    .read_command (read_command),
    .read_range   (command_range),
    .busy         (key_busy),
    .write_valid  (bank_wr_valid),
    .write_address(bank_wr_addr),
    .write_record (bank_wr_data),
    .limit        (bank_limit),
    .limit_range  (bank_limit_range)
  );

  // Queue the crossbar records
  logic [RANGE_W-1:0]   current_range;
  logic [RANGE_W-1:0]   current_range_next;
  logic [2:0]           hold_valid;
  logic [3*ENTRY_W-1:0] hold_entry;
  logic [SCRATCH_ENTRIES-1:0] drain_hold;
  logic [SCRATCH_ENTRIES-1:0] drain_hold_next;
  logic                 drain_clear;
  logic [ENTRY_W-1:0]   drain_entry;
  logic                 pick_valid;
  logic [ENTRY_W-1:0]   pick_entry;
  logic [VALUE_W-1:0]   pick_value;

  xbar_in u_xbar_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (xbar_valid),
    .in_range     (xbar_range),
    .in_entry     (xbar_entry),
    .in_entry_hot (xbar_entry_hot),
    .in_value     (xbar_value),
    .current_range(current_range),
    .current_range_next(current_range_next),
    .hold_valid   (hold_valid),
    .hold_entry   (hold_entry),
    .drain_hold   (drain_hold),
    .drain_hold_next(drain_hold_next),
    .drain_start  (drain_command),
    .drain_clear  (drain_clear),
    .drain_entry  (drain_entry),
    .pick_valid   (pick_valid),
    .pick_entry   (pick_entry),
    .pick_value   (pick_value)
  );

  // Accumulate and drain
  logic               push;
  logic [VALUE_W-1:0] push_data;
  logic               room;
  logic               out_empty;

  acc u_acc (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (start),
    .drain_command      (drain_command),
    .drain_command_range(command_range),
    .current_range      (current_range),
    .current_range_next (current_range_next),
    .hold_valid         (hold_valid),
    .hold_entry         (hold_entry),
    .drain_hold         (drain_hold),
    .drain_hold_next    (drain_hold_next),
    .drain_clear        (drain_clear),
    .drain_entry        (drain_entry),
    .pick_valid         (pick_valid),
    .pick_entry         (pick_entry),
    .pick_value         (pick_value),
    .credit             (xbar_credit),
    .push               (push),
    .push_data          (push_data),
    .room               (room),
    .out_empty          (out_empty),
    .drained_range      (drained_range)
  );

  // Drive the drain link
  drn_out u_drn_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .link_rst_n(link_rst_n),
    .push      (push),
    .push_data (push_data),
    .room      (room),
    .empty     (out_empty),
    .drn_ready (drn_ready),
    .drn_valid (drn_valid),
    .drn_data  (drn_data)
  );

endmodule
