// Bank read to adder operand latency probe

module latency_probe;

  localparam int LANES = 16;
  localparam int LIMIT_CYCLES = 5;

  sae_tb bench ();

  logic [LANES-1:0] bank_read;
  logic [LANES-1:0] bank_write;
  logic [LANES-1:0] operand_valid;

  // bank macro ports
  for (genvar l = 0; l < LANES; l++) begin : g_bank
    assign bank_read[l] = bench.dut.g_lane[l].u_bank.u_sram.ce_in && !bench.dut.g_lane[l].u_bank.u_sram.we_in;
    assign bank_write[l] = bench.dut.g_lane[l].u_bank.u_sram.ce_in && bench.dut.g_lane[l].u_bank.u_sram.we_in;
  end

  // adder operand registers, lanes 2k and 2k+1 in tile k
  for (genvar j = 0; j < 2; j++) begin : g_operand
    assign operand_valid[0 + j] = bench.dut.u_tile_0.g_lane[j].u_lane.u_acc.operand_valid_q;
    assign operand_valid[2 + j] = bench.dut.u_tile_1.g_lane[j].u_lane.u_acc.operand_valid_q;
    assign operand_valid[4 + j] = bench.dut.u_tile_2.g_lane[j].u_lane.u_acc.operand_valid_q;
    assign operand_valid[6 + j] = bench.dut.u_tile_3.g_lane[j].u_lane.u_acc.operand_valid_q;
    assign operand_valid[8 + j] = bench.dut.u_tile_4.g_lane[j].u_lane.u_acc.operand_valid_q;
    assign operand_valid[10 + j] = bench.dut.u_tile_5.g_lane[j].u_lane.u_acc.operand_valid_q;
    assign operand_valid[12 + j] = bench.dut.u_tile_6.g_lane[j].u_lane.u_acc.operand_valid_q;
    assign operand_valid[14 + j] = bench.dut.u_tile_7.g_lane[j].u_lane.u_acc.operand_valid_q;
  end

  longint edges = 0;
  longint read_edge = -1;
  longint load_edge = -1;
  realtime read_time;
  realtime load_time;
  realtime last_edge_time;
  bit written = 1'b0;
  bit decided = 1'b0;

  function automatic int lowest(logic [LANES-1:0] bits);
    for (int i = 0; i < LANES; i++) begin
      if (bits[i] === 1'b1) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void stop(string message);
    decided = 1'b1;
    $display("LATENCY FAIL: %s", message);
    $fatal(1, "%s", message);
  endfunction

  // Sample ahead of each edge, so an operand register seen valid was loaded
  // at the edge before. The first bank read after the scatter writes is the
  // accumulate pass's first read.
  always @(posedge bench.clk) begin
    edges++;
    if (!decided && read_edge < 0 && written && bank_read != '0) begin
      read_edge = edges;
      read_time = $realtime;
      $display("%0.3f ns: latency_probe: first bank read of the accumulate pass, bank %0d", read_time, lowest(bank_read));
    end else if (!decided && read_edge >= 0 && load_edge < 0 && operand_valid != '0 && edges - 1 > read_edge) begin
      load_edge = edges - 1;
      load_time = last_edge_time;
      $display("%0.3f ns: latency_probe: first adder operand register load, lane %0d", load_time, lowest(operand_valid));
      $display("latency: bank read to adder operand register %0d cycles", load_edge - read_edge);
      if (load_edge - read_edge > LIMIT_CYCLES) begin
        stop($sformatf("%0d cycles from the bank read at %0.3f ns to the operand register load at %0.3f ns, over the limit of %0d",
                       load_edge - read_edge, read_time, load_time, LIMIT_CYCLES));
      end
      decided = 1'b1;
      $display("LATENCY PASS");
    end

    // every record of range 0 is added before the first sum leaves, so the measurement is over by then
    if (!decided && (bench.drn_valid & bench.drn_ready) != '0) begin
      stop(read_edge < 0 ? "no bank read after the scatter writes before the first drain transfer"
                         : "no operand register load after the first bank read before the first drain transfer");
    end

    if (bank_write != '0) begin
      written = 1'b1;
    end
    last_edge_time = $realtime;
  end

  final begin
    if (!decided) begin
      $display("LATENCY FAIL: the run ended before a measurement");
    end
  end

endmodule
