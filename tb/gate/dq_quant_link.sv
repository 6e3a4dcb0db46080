// dq_quant under the project bench, standing in for the gate-level netlist
`timescale 1ps/1ps

module dq_quant
  import dq_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  input  logic                    rst_core_n,
  input  logic                    rst_cfg_n,
  input  logic [LANES-1:0]        coef_valid,
  output logic [LANES-1:0]        coef_ready,
  input  logic [16*LANES-1:0]     coef_data,
  input  logic [LANES-1:0]        coef_first,
  input  logic [4*LANES-1:0]      coef_size,
  input  logic [2*LANES-1:0]      coef_comp,
  input  logic [6*LANES-1:0]      coef_qp,
  input  logic [10*LANES-1:0]     coef_last,
  input  logic [LANES-1:0]        coef_ctx,
  output logic [LANES-1:0]        lvl_valid,
  output logic [16*LANES-1:0]     lvl_data,
  output logic [LANES-1:0]        lvl_first,
  output logic [LANES-1:0]        lvl_last,
  input  logic                    ctx_valid,
  output logic                    ctx_ready,
  input  logic [63:0]             ctx_data,
  input  logic                    ctx_buf,
  input  logic                    ctx_last,
  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [15:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // The bench stops the simulator with an internal error when it is compiled
  // with tracing, so the netlist is compiled on its own with tracing and stepped
  // from here whenever an input changes. Outputs change in the time step of the
  // clock edge, as they do with the RTL.
  import "DPI-C" context function void dq_gate_open(input string file, input longint start_ps, input longint end_ps);
  import "DPI-C" context function void dq_gate_close();
  import "DPI-C" context function void dq_gate_step(
    input  longint          time_ps,
    input  longint unsigned control,
    input  longint unsigned in_coef_valid,
    input  longint unsigned in_coef_data,
    input  longint unsigned in_coef_first,
    input  longint unsigned in_coef_size,
    input  longint unsigned in_coef_comp,
    input  longint unsigned in_coef_qp,
    input  longint unsigned in_coef_last,
    input  longint unsigned in_coef_ctx,
    input  longint unsigned in_ctx,
    input  longint unsigned in_ctx_data,
    input  longint unsigned in_cfg,
    input  longint unsigned in_cfg_wdata,
    input  longint unsigned in_scan_in,
    output longint unsigned out_coef_ready,
    output longint unsigned out_lvl,
    output longint unsigned out_lvl_data,
    output longint unsigned out_cfg,
    output longint unsigned out_scan_out
  );

  longint unsigned out_coef_ready;
  longint unsigned out_lvl;
  longint unsigned out_lvl_data;
  longint unsigned out_cfg;
  longint unsigned out_scan_out;

  // activity window
  initial begin
    string file;
    real start_ns;
    real end_ns;
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)) begin
        $display("BENCH FAIL +dump_file without +dump_start_ns and +dump_end_ns");
        $finish;
      end
      dq_gate_open(file, longint'(start_ns * 1000.0), longint'(end_ns * 1000.0));
    end
  end

  final dq_gate_close();

  // The sensitivity is spelled out, since @* would include the outputs of the call.
  always @(clk_core or clk_cfg or rst_core_n or rst_cfg_n or coef_valid or coef_data or coef_first
           or coef_size or coef_comp or coef_qp or coef_last or coef_ctx or ctx_valid or ctx_data or ctx_buf
           or ctx_last or cfg_req or cfg_we or cfg_addr or cfg_wdata or scan_en or scan_in) begin
    dq_gate_step(longint'($time),
                 64'({scan_en, rst_cfg_n, rst_core_n, clk_cfg, clk_core}),
                 64'(coef_valid), 64'(coef_data), 64'(coef_first), 64'(coef_size),
                 64'(coef_comp), 64'(coef_qp), 64'(coef_last), 64'(coef_ctx),
                 64'({ctx_last, ctx_buf, ctx_valid}), 64'(ctx_data),
                 64'({cfg_addr, cfg_we, cfg_req}), 64'(cfg_wdata), 64'(scan_in),
                 out_coef_ready, out_lvl, out_lvl_data, out_cfg, out_scan_out);
    coef_ready = out_coef_ready[LANES-1:0];
    {lvl_last, lvl_first, lvl_valid} = out_lvl[3*LANES-1:0];
    lvl_data = out_lvl_data[16*LANES-1:0];
    {cfg_rdata, cfg_ack, ctx_ready} = out_cfg[33:0];
    scan_out = out_scan_out[TOP_CHAINS-1:0];
  end

endmodule
