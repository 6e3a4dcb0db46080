// One trellis engine: lane input, candidate, rate, ACS and traceback.
module dq_engine
  import dq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  // scan
  input  logic                  scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,

  // west lane
  input  logic                  coef_valid,
  output logic                  coef_ready,
  input  logic [15:0]           coef_data,
  input  logic                  coef_first,
  input  logic [3:0]            coef_size,
  input  logic [1:0]            coef_comp,
  input  logic [5:0]            coef_qp,
  input  logic [9:0]            coef_last,
  input  logic                  coef_ctx,

  // east lane
  output logic                  lvl_valid,
  output logic [15:0]           lvl_data,
  output logic                  lvl_first,
  output logic                  lvl_last,

  // configuration
  input  logic                  cfg_enable,
  input  logic                  cfg_scale_we,
  input  logic [2:0]            cfg_scale_index,
  input  logic [15:0]           cfg_scale_data,
  output logic                  lam_req,
  output logic [5:0]            lam_qp,
  input  logic [15:0]           lam_data,

  // rate-table passes
  input  logic                  tbl_we,
  input  logic [6:0]            tbl_row,
  input  logic [63:0]           tbl_data,
  output logic                  pass_req,
  output logic                  pass_req_buf,
  input  logic                  pass_done,
  input  logic                  pass_buf,
  input  logic [1:0]            ctx_loading,
  input  logic [1:0]            ctx_load_start,

  // status
  output logic                  proto_error
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
