// Adularia-DQ quantizer top: four trellis engines and the shared part
module dq_quant
  import dq_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  input  logic                    rst_core_n,
  input  logic                    rst_cfg_n,

  // west lanes
  input  logic [LANES-1:0]        coef_valid,
  output logic [LANES-1:0]        coef_ready,
  input  logic [16*LANES-1:0]     coef_data,
  input  logic [LANES-1:0]        coef_first,
  input  logic [4*LANES-1:0]      coef_size,
  input  logic [2*LANES-1:0]      coef_comp,
  input  logic [6*LANES-1:0]      coef_qp,
  input  logic [10*LANES-1:0]     coef_last,
  input  logic [LANES-1:0]        coef_ctx,

  // east lanes
  output logic [LANES-1:0]        lvl_valid,
  output logic [16*LANES-1:0]     lvl_data,
  output logic [LANES-1:0]        lvl_first,
  output logic [LANES-1:0]        lvl_last,

  // context-state load
  input  logic                    ctx_valid,
  output logic                    ctx_ready,
  input  logic [63:0]             ctx_data,
  input  logic                    ctx_buf,
  input  logic                    ctx_last,

  // configuration
  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [15:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  // scan
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // reset synchronizers
  // Each engine takes the core reset one flop early and registers it itself, so
  // its copy of the last stage sits in its own stripe and every register in the
  // block still sees the reset on the same edge.
  logic core_reset_n;
  logic core_reset_early_n;
  logic cfg_reset_n;

  dq_reset_sync u_core_reset (
    .clk           (clk_core),
    .reset_in_n    (rst_core_n),
    .reset_early_n (core_reset_early_n),
    .reset_out_n   (core_reset_n)
  );

  dq_reset_sync u_cfg_reset (
    .clk           (clk_cfg),
    .reset_in_n    (rst_cfg_n),
    .reset_early_n (),
    .reset_out_n   (cfg_reset_n)
  );

  // engine boundary
  logic [LANES-1:0]                  cfg_enable;
  logic [LANES-1:0]                  cfg_scale_we;
  logic [LANES-1:0][2:0]             cfg_scale_index;
  logic [LANES-1:0][SCALE_BITS-1:0]  cfg_scale_data;
  logic [LANES-1:0]                  lam_req;
  logic [LANES-1:0][5:0]             lam_qp;
  logic [LANES-1:0][LAMBDA_BITS-1:0] lam_data;
  logic [LANES-1:0]                  proto_error;
  logic [LANES-1:0]                  tbl_we;
  logic [6:0]                        tbl_row;
  logic [63:0]                       tbl_data;
  logic [LANES-1:0]                  pass_req;
  logic [LANES-1:0]                  pass_req_buf;
  logic [LANES-1:0]                  pass_done;
  logic                              pass_buf;
  logic [1:0]                        ctx_loading;
  logic [1:0]                        ctx_load_start;
  logic [1:0]                        buffer_loaded;

  dq_config u_config (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (cfg_reset_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_scale_we    (cfg_scale_we),
    .cfg_scale_index (cfg_scale_index),
    .cfg_scale_data  (cfg_scale_data),
    .lam_req         (lam_req),
    .lam_qp          (lam_qp),
    .lam_data        (lam_data),
    .proto_error     (proto_error),
    .buffer_loaded   (buffer_loaded),
    .buffer_loading  (ctx_loading)
  );

  dq_context u_context (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
    .ctx_valid      (ctx_valid),
    .ctx_ready      (ctx_ready),
    .ctx_data       (ctx_data),
    .ctx_buf        (ctx_buf),
    .ctx_last       (ctx_last),
    .tbl_we         (tbl_we),
    .tbl_row        (tbl_row),
    .tbl_data       (tbl_data),
    .pass_req       (pass_req),
    .pass_req_buf   (pass_req_buf),
    .pass_done      (pass_done),
    .pass_buf       (pass_buf),
    .ctx_loading    (ctx_loading),
    .ctx_load_start (ctx_load_start),
    .buffer_loaded  (buffer_loaded)
  );

  // engines, lane k on engine k with scan chains 4k to 4k + 3
  dq_engine u_engine0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_early_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .coef_valid      (coef_valid[0]),
    .coef_ready      (coef_ready[0]),
    .coef_data       (coef_data[15:0]),
    .coef_first      (coef_first[0]),
    .coef_size       (coef_size[3:0]),
    .coef_comp       (coef_comp[1:0]),
    .coef_qp         (coef_qp[5:0]),
    .coef_last       (coef_last[9:0]),
    .coef_ctx        (coef_ctx[0]),
    .lvl_valid       (lvl_valid[0]),
    .lvl_data        (lvl_data[15:0]),
    .lvl_first       (lvl_first[0]),
    .lvl_last        (lvl_last[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_scale_we    (cfg_scale_we[0]),
    .cfg_scale_index (cfg_scale_index[0]),
    .cfg_scale_data  (cfg_scale_data[0]),
    .lam_req         (lam_req[0]),
    .lam_qp          (lam_qp[0]),
    .lam_data        (lam_data[0]),
    .tbl_we          (tbl_we[0]),
    .tbl_row         (tbl_row),
    .tbl_data        (tbl_data),
    .pass_req        (pass_req[0]),
    .pass_req_buf    (pass_req_buf[0]),
    .pass_done       (pass_done[0]),
    .pass_buf        (pass_buf),
    .ctx_loading     (ctx_loading),
    .ctx_load_start  (ctx_load_start),
    .proto_error     (proto_error[0])
  );

  dq_engine u_engine1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_early_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .coef_valid      (coef_valid[1]),
    .coef_ready      (coef_ready[1]),
    .coef_data       (coef_data[31:16]),
    .coef_first      (coef_first[1]),
    .coef_size       (coef_size[7:4]),
    .coef_comp       (coef_comp[3:2]),
    .coef_qp         (coef_qp[11:6]),
    .coef_last       (coef_last[19:10]),
    .coef_ctx        (coef_ctx[1]),
    .lvl_valid       (lvl_valid[1]),
    .lvl_data        (lvl_data[31:16]),
    .lvl_first       (lvl_first[1]),
    .lvl_last        (lvl_last[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_scale_we    (cfg_scale_we[1]),
    .cfg_scale_index (cfg_scale_index[1]),
    .cfg_scale_data  (cfg_scale_data[1]),
    .lam_req         (lam_req[1]),
    .lam_qp          (lam_qp[1]),
    .lam_data        (lam_data[1]),
    .tbl_we          (tbl_we[1]),
    .tbl_row         (tbl_row),
    .tbl_data        (tbl_data),
    .pass_req        (pass_req[1]),
    .pass_req_buf    (pass_req_buf[1]),
    .pass_done       (pass_done[1]),
    .pass_buf        (pass_buf),
    .ctx_loading     (ctx_loading),
    .ctx_load_start  (ctx_load_start),
    .proto_error     (proto_error[1])
  );

  dq_engine u_engine2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_early_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .coef_valid      (coef_valid[2]),
    .coef_ready      (coef_ready[2]),
    .coef_data       (coef_data[47:32]),
    .coef_first      (coef_first[2]),
    .coef_size       (coef_size[11:8]),
    .coef_comp       (coef_comp[5:4]),
    .coef_qp         (coef_qp[17:12]),
    .coef_last       (coef_last[29:20]),
    .coef_ctx        (coef_ctx[2]),
    .lvl_valid       (lvl_valid[2]),
    .lvl_data        (lvl_data[47:32]),
    .lvl_first       (lvl_first[2]),
    .lvl_last        (lvl_last[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_scale_we    (cfg_scale_we[2]),
    .cfg_scale_index (cfg_scale_index[2]),
    .cfg_scale_data  (cfg_scale_data[2]),
    .lam_req         (lam_req[2]),
    .lam_qp          (lam_qp[2]),
    .lam_data        (lam_data[2]),
    .tbl_we          (tbl_we[2]),
    .tbl_row         (tbl_row),
    .tbl_data        (tbl_data),
    .pass_req        (pass_req[2]),
    .pass_req_buf    (pass_req_buf[2]),
    .pass_done       (pass_done[2]),
    .pass_buf        (pass_buf),
    .ctx_loading     (ctx_loading),
    .ctx_load_start  (ctx_load_start),
    .proto_error     (proto_error[2])
  );

  dq_engine u_engine3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_early_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .coef_valid      (coef_valid[3]),
    .coef_ready      (coef_ready[3]),
    .coef_data       (coef_data[63:48]),
    .coef_first      (coef_first[3]),
    .coef_size       (coef_size[15:12]),
    .coef_comp       (coef_comp[7:6]),
    .coef_qp         (coef_qp[23:18]),
    .coef_last       (coef_last[39:30]),
    .coef_ctx        (coef_ctx[3]),
    .lvl_valid       (lvl_valid[3]),
    .lvl_data        (lvl_data[63:48]),
    .lvl_first       (lvl_first[3]),
    .lvl_last        (lvl_last[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_scale_we    (cfg_scale_we[3]),
    .cfg_scale_index (cfg_scale_index[3]),
    .cfg_scale_data  (cfg_scale_data[3]),
    .lam_req         (lam_req[3]),
    .lam_qp          (lam_qp[3]),
    .lam_data        (lam_data[3]),
    .tbl_we          (tbl_we[3]),
    .tbl_row         (tbl_row),
    .tbl_data        (tbl_data),
    .pass_req        (pass_req[3]),
    .pass_req_buf    (pass_req_buf[3]),
    .pass_done       (pass_done[3]),
    .pass_buf        (pass_buf),
    .ctx_loading     (ctx_loading),
    .ctx_load_start  (ctx_load_start),
    .proto_error     (proto_error[3])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:LANES*ENGINE_CHAINS] = '0;

endmodule
