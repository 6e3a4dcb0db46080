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

  // local copy of the core reset's last stage
  // The top hands over its first plain stage, so the reset's fan-out to every
  // register and gate override starts from a flop in this stripe.
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // root clock gate
  // The gate stays open while any stage holds a coefficient or the traceback is busy.
  // The lane input, the rate table and the configuration copies sit on their own gates
  // off clk_core, so an idle engine still takes a first word or an update.
  logic root_clk;
  logic port_valid;
  logic front_busy;
  logic rate_valid;
  logic branch_valid;
  logic col_valid;
  logic traceback_busy;

  dq_clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (port_valid | front_busy | rate_valid | branch_valid | col_valid | traceback_busy | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // west lane
  logic                          port_first;
  logic                          port_last;
  logic [COEF_BITS-1:0]          port_coef;
  logic [9:0]                    port_pos;
  logic [3:0]                    port_size;
  logic                          port_chroma;
  logic [SCALE_BITS-1:0]         block_scale;
  logic [SCALE_BITS+1:0]         block_scale3;
  logic [3:0]                    block_shift;

  dq_lane_input u_lane_input (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_first      (coef_first),
    .coef_size       (coef_size),
    .coef_comp       (coef_comp),
    .coef_qp         (coef_qp),
    .coef_last       (coef_last),
    .coef_ctx        (coef_ctx),
    .cfg_enable      (cfg_enable),
    .cfg_scale_we    (cfg_scale_we),
    .cfg_scale_index (cfg_scale_index),
    .cfg_scale_data  (cfg_scale_data),
    .lam_req         (lam_req),
    .lam_qp          (lam_qp),
    .pass_req        (pass_req),
    .pass_req_buf    (pass_req_buf),
    .pass_done       (pass_done),
    .pass_buf        (pass_buf),
    .ctx_loading     (ctx_loading),
    .ctx_load_start  (ctx_load_start),
    .proto_error     (proto_error),
    .port_valid      (port_valid),
    .port_first      (port_first),
    .port_last       (port_last),
    .port_coef       (port_coef),
    .port_pos        (port_pos),
    .port_size       (port_size),
    .port_chroma     (port_chroma),
    .block_scale     (block_scale),
    .block_scale3    (block_scale3),
    .block_shift     (block_shift)
  );

  // scaling and candidates
  logic                          lambda_load;
  logic                          lambda_advance;
  logic                          cand_valid;
  logic                          cand_first;
  logic                          cand_last;
  logic                          cand_sign;
  logic [1:0][14:0]              cand_low;
  logic [14:0]                   cand_zero_error;
  logic                          cand_zero_saturated;
  logic [3:0][9:0]               cand_error;
  logic [3:0][2:0]               cand_class;
  logic [3:0][3:0]               cand_golomb;
  logic [3:0]                    cand_shift;
  logic [2*REGIONS-1:0]          cand_group;

  dq_candidate u_candidate (
    .clk                 (root_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .port_valid          (port_valid),
    .port_first          (port_first),
    .port_last           (port_last),
    .port_coef           (port_coef),
    .port_pos            (port_pos),
    .port_size           (port_size),
    .port_chroma         (port_chroma),
    .block_scale         (block_scale),
    .block_scale3        (block_scale3),
    .block_shift         (block_shift),
    .front_busy          (front_busy),
    .lambda_load         (lambda_load),
    .lambda_advance      (lambda_advance),
    .cand_valid          (cand_valid),
    .cand_first          (cand_first),
    .cand_last           (cand_last),
    .cand_sign           (cand_sign),
    .cand_low            (cand_low),
    .cand_zero_error     (cand_zero_error),
    .cand_zero_saturated (cand_zero_saturated),
    .cand_error          (cand_error),
    .cand_class          (cand_class),
    .cand_golomb         (cand_golomb),
    .cand_shift          (cand_shift),
    .cand_group          (cand_group)
  );

  // rate table
  logic [7:0][6:0]               rate_zero;
  logic [7:0][7:0]               rate_one;
  logic [7:0][8:0]               rate_two;
  logic [7:0][8:0]               rate_three;
  logic [7:0][8:0]               rate_even_big;
  logic [7:0][8:0]               rate_odd_big;

  dq_rate_table u_rate_table (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .tbl_we        (tbl_we),
    .tbl_row       (tbl_row),
    .tbl_data      (tbl_data),
    .read_group    (cand_group),
    .rate_zero     (rate_zero),
    .rate_one      (rate_one),
    .rate_two      (rate_two),
    .rate_three    (rate_three),
    .rate_even_big (rate_even_big),
    .rate_odd_big  (rate_odd_big)
  );

  // distortion, rate and branch costs
  logic [3:0][7:0]               activity;
  logic                          branch_first;
  logic                          branch_last;
  logic                          branch_penultimate;
  logic                          branch_sign;
  logic [1:0][14:0]              branch_low;
  logic [3:0][2:0][BRANCH_BITS:0] branch_cost;

  dq_rate u_rate (
    .clk                 (root_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .lambda_load         (lambda_load),
    .lambda_advance      (lambda_advance),
    .lam_data            (lam_data),
    .cand_valid          (cand_valid),
    .cand_first          (cand_first),
    .cand_last           (cand_last),
    .cand_sign           (cand_sign),
    .cand_low            (cand_low),
    .cand_zero_error     (cand_zero_error),
    .cand_zero_saturated (cand_zero_saturated),
    .cand_error          (cand_error),
    .cand_class          (cand_class),
    .cand_golomb         (cand_golomb),
    .cand_shift          (cand_shift),
    .rate_zero           (rate_zero),
    .rate_one            (rate_one),
    .rate_two            (rate_two),
    .rate_three          (rate_three),
    .rate_even_big       (rate_even_big),
    .rate_odd_big        (rate_odd_big),
    .activity            (activity),
    .rate_valid          (rate_valid),
    .branch_valid        (branch_valid),
    .branch_first        (branch_first),
    .branch_last         (branch_last),
    .branch_penultimate  (branch_penultimate),
    .branch_sign         (branch_sign),
    .branch_low          (branch_low),
    .branch_cost         (branch_cost)
  );

  // add-compare-select
  logic                          col_first;
  logic                          col_last;
  logic [63:0]                   col_levels;
  logic [1:0]                    col_best;

  dq_acs u_acs (
    .clk                (root_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .branch_valid       (branch_valid),
    .branch_first       (branch_first),
    .branch_last        (branch_last),
    .branch_penultimate (branch_penultimate),
    .branch_sign        (branch_sign),
    .branch_low         (branch_low),
    .branch_cost        (branch_cost),
    .activity           (activity),
    .col_valid          (col_valid),
    .col_first          (col_first),
    .col_last           (col_last),
    .col_levels         (col_levels),
    .col_best           (col_best)
  );

  // traceback and east port register
  dq_traceback u_traceback (
    .clk        (root_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .col_valid  (col_valid),
    .col_first  (col_first),
    .col_last   (col_last),
    .col_levels (col_levels),
    .col_best   (col_best),
    .lvl_valid  (lvl_valid),
    .lvl_data   (lvl_data),
    .lvl_first  (lvl_first),
    .lvl_last   (lvl_last),
    .busy       (traceback_busy)
  );

endmodule
