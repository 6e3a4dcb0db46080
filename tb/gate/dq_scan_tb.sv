// Scan shift bench for the gate-level netlists of dq_engine and dq_quant
`timescale 1ns/1ps

module dq_scan_tb;
  import dq_pkg::*;

`ifdef DQ_SCAN_TOP
  localparam int CHAINS = TOP_CHAINS;
`else
  localparam int CHAINS = ENGINE_CHAINS;
`endif
  localparam int HISTORY = 8192;
  localparam int COMPARED = 256;
  localparam int REPORTED = 5;

  // shift-mode period of both clocks
  localparam real PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef DQ_SCAN_TOP
  dq_quant dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  dq_engine dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // chain table from the netlist walk
  int length [CHAINS];
  int parity [CHAINS];
  string clock_name [CHAINS];
  bit listed [CHAINS];

  bit pattern [CHAINS][HISTORY];
  logic [31:0] state [CHAINS];
  int errors = 0;
  int chain_errors [CHAINS];
  int compared [CHAINS];

  task automatic read_table(input string path);
    int file;
    int chain;
    int flops;
    int odd;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open chain table %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %s %d %d", chain, name, flops, odd) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $display("SCAN FAIL chain %0d of %0d flops in the table, the bench has %0d chains", chain, flops, CHAINS);
        $finish;
      end
      length[chain] = flops;
      parity[chain] = odd;
      clock_name[chain] = name;
      listed[chain] = 1'b1;
    end
    $fclose(file);
  endtask

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  task automatic pulse(input string name);
    if (name == "clk_core") clk_core = 1'b1;
    else clk_cfg = 1'b1;
    #(PERIOD / 2.0);
    clk_core = 1'b0;
    clk_cfg = 1'b0;
  endtask

  // Shift every chain of one clock while the other clock stays stopped, so a
  // chain holding flops of both clocks cannot carry the pattern through.
  task automatic shift(input string name);
    int cycles;
    int chains;
    int edges;
    int from;
    logic expected;
    cycles = 0;
    chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_name[chain] != name) continue;
      chains++;
      if (length[chain] + COMPARED > cycles) cycles = length[chain] + COMPARED;
    end
    if (chains == 0) return;
    if (cycles > HISTORY) begin
      $display("SCAN FAIL a chain of %0d flops is longer than the bench allows", cycles - COMPARED);
      errors++;
      return;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_name[chain] != name) continue;
        pattern[chain][cycle] = next_bit(chain);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2.0);
      pulse(name);

      // after edge cycle + 1, the last stage holds the bit applied length edges ago
      edges = cycle + 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_name[chain] != name) continue;
        from = edges - length[chain];
        if (from < 0) continue;
        compared[chain]++;
        expected = pattern[chain][from] ^ 1'(parity[chain]);
        if (scan_out[chain] !== expected) begin
          if (chain_errors[chain] < REPORTED)
            $display("SCAN FAIL chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
          chain_errors[chain]++;
          errors++;
        end
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains= table");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      listed[chain] = 1'b0;
      clock_name[chain] = "";
      chain_errors[chain] = 0;
      compared[chain] = 0;
      state[chain] = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end
    read_table(path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("SCAN FAIL chain %0d is not in the table", chain);
        errors++;
      end
    end

    // clock gates settle open while both clocks are low
    #(2.0 * PERIOD);
    shift("clk_core");
`ifdef DQ_SCAN_TOP
    shift("clk_cfg");
`endif

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) continue;
      if (clock_name[chain] != "clk_core" && clock_name[chain] != "clk_cfg") begin
        $display("SCAN FAIL chain %0d on clock %s, which the bench does not drive", chain, clock_name[chain]);
        errors++;
      end else if (compared[chain] < COMPARED) begin
        $display("SCAN FAIL chain %0d: only %0d bits compared", chain, compared[chain]);
        errors++;
      end else if (chain_errors[chain] == 0) begin
        $display("chain %0d: %0d flops on %s, all %0d bits out after exactly %0d edges", chain, length[chain],
                 clock_name[chain], compared[chain], length[chain]);
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", chain, chain_errors[chain], compared[chain]);
      end
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
