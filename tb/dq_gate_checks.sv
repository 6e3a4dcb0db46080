// Clock-gating rules of the quantizer specification, checked at every clock-gate cell
`timescale 1ns/1ps

package dq_gate_rules;
  import dq_pkg::*;

  localparam int NONE = -1;
  localparam int NEVER = 1 << 20;

  // what a gate's name says about it
  typedef struct {
    string name;
    int lane;
    int stage;
    bit first_only;
    bit rate_row;
    bit config_row;
    logic [15:0] row_addr;
  } gate_t;

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return NONE;
  endfunction

  function automatic bit ends_with(input string text, input string part);
    return text.len() >= part.len() && text.substr(text.len() - part.len(), text.len() - 1) == part;
  endfunction

  // the number in brackets right after part, or NONE without part
  function automatic int index_after(input string text, input string part);
    int at;
    int close;
    at = find(text, part);
    if (at == NONE) return NONE;
    at += part.len();
    close = at;
    while (close < text.len() && text[close] != "]") close++;
    return text.substr(at, close - 1).atoi();
  endfunction

  // Takes the cell's %m and keeps the dq_clock_gate instance below dut. A flat
  // netlist spells the same path as one escaped name, which %m prints alike.
  function automatic gate_t classify(input string path);
    gate_t gate;
    int at;
    int entry;

    gate.name = path;
    at = find(gate.name, "dut.");
    if (at != NONE) gate.name = gate.name.substr(at + 4, gate.name.len() - 1);
    at = find(gate.name, ".u_icg.");
    if (at != NONE) gate.name = gate.name.substr(0, at - 1);

    gate.lane = NONE;
    gate.stage = NONE;
    gate.first_only = 1'b0;
    gate.rate_row = 1'b0;
    gate.config_row = 1'b0;
    gate.row_addr = '0;

    at = find(gate.name, "u_engine");
    if (at != NONE) gate.lane = gate.name.substr(at + 8, at + 8).atoi();

    // The pipeline cycle whose registers each stage gate loads (Pipeline). Gates
    // that first_only marks open only for the first coefficient of a block.
    if (gate.lane != NONE) begin
      if (ends_with(gate.name, "u_lane_input.u_block_gate")) begin gate.stage = 1; gate.first_only = 1'b1; end
      if (ends_with(gate.name, "u_candidate.u_stage1_gate")) gate.stage = 1;
      if (ends_with(gate.name, "u_candidate.u_stage2_gate")) gate.stage = 2;
      if (ends_with(gate.name, "u_candidate.u_stage3_gate")) gate.stage = 3;
      if (ends_with(gate.name, "u_candidate.u_stage4_gate")) gate.stage = 4;
      if (ends_with(gate.name, "u_rate.u_lambda_in_gate")) begin gate.stage = 3; gate.first_only = 1'b1; end
      if (ends_with(gate.name, "u_rate.u_lambda_stage_gate")) begin gate.stage = 4; gate.first_only = 1'b1; end
      if (ends_with(gate.name, "u_rate.u_lambda_block_gate")) begin gate.stage = 5; gate.first_only = 1'b1; end
      if (ends_with(gate.name, "u_rate.u_rate_gate")) gate.stage = 5;
      if (ends_with(gate.name, "u_rate.u_branch_gate")) gate.stage = 6;
      if (ends_with(gate.name, "u_acs.u_state_gate")) gate.stage = 7;
      if (ends_with(gate.name, "u_traceback.u_level_gate")) gate.stage = LATENCY;
    end

    // row gates
    gate.rate_row = find(gate.name, "u_rate_table.g_row[") != NONE;
    entry = index_after(gate.name, "u_lane_input.g_scale[");
    if (entry == NONE) entry = index_after(gate.name, "u_config.g_qscale[");
    if (entry != NONE) begin
      gate.config_row = 1'b1;
      gate.row_addr = ADDR_QSCALE + 16'(4 * entry);
    end
    entry = index_after(gate.name, "u_config.g_lambda[");
    if (entry != NONE) begin
      gate.config_row = 1'b1;
      gate.row_addr = ADDR_LAMBDA + 16'(4 * entry);
    end
    return gate;
  endfunction

  // Shared by every gate. Class methods are compiled once, where a package
  // function would be copied into each of the 420 cells' processes.
  class gate_rules;
    // bench state, set once per core cycle by dq_gate_status
    static bit reset_held = 1'b0;
    static bit reset_recent = 1'b1;
    static bit idle = 1'b0;
    static bit host_we = 1'b0;
    static logic [15:0] host_addr = '0;
    static int since_write = NEVER;
    static string failure = "";

    // a write to the register at addr is in flight or has just been acknowledged
    static function bit writing(input logic [15:0] addr);
      return host_we && host_addr == addr && since_write <= 24;
    endfunction

    // the first failure stands, and the bench reports it on the next core edge
    static function void report(input string gate, input string rule);
      if (failure == "") failure = $sformatf("clock gate %s: %s", gate, rule);
    endfunction

    static gate_t gates[$];
    static logic [LATENCY+1:0] opened[$];
    static int since_open[$];

    static function int enroll(input string path);
      gates.push_back(classify(path));
      opened.push_back('0);
      since_open.push_back(NEVER);
      return gates.size() - 1;
    endfunction

    // The rules must find every gate that they name: twelve stage gates per
    // engine, every rate-table row, and the 6 QSCALE and 64 LAMBDA rows with the
    // engines' copies of the scale table.
    static function string census();
      int stages = 0;
      int rate_rows = 0;
      int config_rows = 0;
      foreach (gates[id]) begin
        if (gates[id].stage != NONE) stages++;
        if (gates[id].rate_row) rate_rows++;
        if (gates[id].config_row) config_rows++;
      end
      if (stages != LANES * 12 || rate_rows != LANES * TABLE_ROWS || config_rows != 6 + 64 + LANES * 6)
        return $sformatf("clock-gate rules found %0d stage gates, %0d rate-table rows and %0d configuration rows of %0d, %0d and %0d among %0d gates",
                         stages, rate_rows, config_rows, LANES * 12, LANES * TABLE_ROWS, 6 + 64 + LANES * 6, gates.size());
      return "";
    endfunction

    // one core cycle of one gate, in the middle of the cycle
    static function void judge(input int id, input logic enable, input logic [LANES-1:0] levels,
                               input logic [LANES-1:0] firsts, input logic presented);
      // reset opens every gate
      if (reset_held && enable !== 1'b1) report(gates[id].name, "closed during core reset");

      if (reset_recent) begin
        opened[id] = '0;
        since_open[id] = NEVER;
        return;
      end

      // Nothing opens in idle. A word presented at the pins ends it in its own
      // cycle, because the skid and port gates open on the pins.
      if (idle && !presented && enable) report(gates[id].name, "open in idle");

      // A stage gate opens for the edge that loads its cycle, so the level of
      // that coefficient leaves LATENCY + 1 - stage core cycles after the sample.
      opened[id] = {opened[id][LATENCY:0], enable === 1'b1};
      if (gates[id].stage != NONE && opened[id][LATENCY + 1 - gates[id].stage]) begin
        if (!levels[gates[id].lane])
          report(gates[id].name, $sformatf("opened for cycle %0d with no coefficient there", gates[id].stage));
        else if (gates[id].first_only && !firsts[gates[id].lane])
          report(gates[id].name, $sformatf("opened for cycle %0d with no first coefficient there", gates[id].stage));
      end

      // a pass writes each rate-table row once in 2C cycles
      if (since_open[id] < NEVER) since_open[id]++;
      if (gates[id].rate_row && enable) begin
        if (since_open[id] < TABLE_ROWS)
          report(gates[id].name, $sformatf("opened again %0d cycles after the last write", since_open[id]));
        since_open[id] = 0;
      end

      // configuration rows open only on a write to their register
      if (gates[id].config_row && enable && !writing(gates[id].row_addr))
        report(gates[id].name, $sformatf("opened with no write to %04h", gates[id].row_addr));
    endfunction
  endclass
endpackage

// Bench state for the rules, bound once into the bench. It is taken at each core
// edge from what the bench set in the cycle before, and the gates are judged in
// the middle of the next cycle.
module dq_gate_status;
  import dq_gate_rules::*;

  int reset_low_edges = 0;
  int since_reset = 0;
  int quiet_edges = 0;
  bit reported = 1'b0;

  // a failure in the last half cycle would otherwise follow BENCH PASS unseen
  final if (gate_rules::failure != "" && !reported) $display("BENCH FAIL %s", gate_rules::failure);

  initial begin
    string missing;
    @(posedge dq_quant_tb.clk_core);
    missing = gate_rules::census();
    if (missing != "") dq_quant_tb.fail(missing);
  end

  always @(posedge dq_quant_tb.clk_core) begin
    if (gate_rules::failure != "" && !reported) begin
      reported = 1'b1;
      dq_quant_tb.fail(gate_rules::failure);
    end

    // The core reset acts through two synchronizer flops after the pin falls,
    // so the enables are judged only from the third edge with the pin low.
    if (!dq_quant_tb.rst_core_n) begin
      reset_low_edges++;
      since_reset = 0;
    end else begin
      reset_low_edges = 0;
      if (since_reset < 8) since_reset++;
    end
    gate_rules::reset_held = reset_low_edges >= 3;
    gate_rules::reset_recent = since_reset < 8;

    gate_rules::host_we = dq_quant_tb.host_we;
    gate_rules::host_addr = dq_quant_tb.host_addr;
    if (dq_quant_tb.cfg_busy) gate_rules::since_write = 0;
    else if (gate_rules::since_write < NEVER) gate_rules::since_write++;

    // Idle starts once nothing has moved for longer than a coefficient's latency
    // and a pass with its settling.
    if (gate_rules::reset_recent || !dq_quant_tb.rst_cfg_n || !dq_quant_tb.lanes_drained()
        || dq_quant_tb.coef_valid != '0 || dq_quant_tb.lvl_valid != '0 || dq_quant_tb.ctx_valid
        || dq_quant_tb.cfg_req || dq_quant_tb.cfg_ack || dq_quant_tb.cfg_busy)
      quiet_edges = 0;
    else if (quiet_edges < 96) quiet_edges++;
    gate_rules::idle = quiet_edges >= 96;
  end
endmodule

module dq_gate_check
  import dq_pkg::*;
(
  input wire             core_clock,
  input wire             enable,
  input wire [LANES-1:0] levels,
  input wire [LANES-1:0] firsts,
  input wire             presented
);
  /* verilator no_inline_module */

  // Every cell has its own copy of these processes, so they only call the shared rules.
  int id;
  initial id = dq_gate_rules::gate_rules::enroll($sformatf("%m"));
  always @(negedge core_clock) dq_gate_rules::gate_rules::judge(id, enable, levels, firsts, presented);
endmodule

bind dq_quant_tb dq_gate_status u_gate_status ();
bind ICGx2_ASAP7_75t_L dq_gate_check u_gate_check (
  .core_clock (dq_quant_tb.clk_core),
  .enable     (ENA),
  .levels     (dq_quant_tb.lvl_valid),
  .firsts     (dq_quant_tb.lvl_first),
  .presented  (dq_quant_tb.coef_valid != '0 || dq_quant_tb.ctx_valid || dq_quant_tb.cfg_req)
);
