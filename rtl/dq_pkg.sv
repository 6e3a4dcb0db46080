// Adularia-DQ shared parameters
package dq_pkg;

  // context classes per component in each rate table (24 to 48, a multiple of 8)
  localparam int CLASSES = 24;
  localparam int REGIONS = CLASSES / 8;
  localparam int TABLE_ROWS = 2 * CLASSES;
  localparam int ROW_BITS = $clog2(TABLE_ROWS);

  // lanes and engines
  localparam int LANES = 4;

  // fixed latency, west port register load to east port register load
  localparam int LATENCY = 72;

  // scan chains
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CHAINS = 19;

  // data formats
  localparam int COEF_BITS = 16;
  localparam int LEVEL_BITS = 16;
  localparam int COST_BITS = 24;
  localparam int BRANCH_BITS = 20;
  localparam int LAMBDA_BITS = 16;
  localparam int SCALE_BITS = 16;

  // configuration map (byte addresses)
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_QSCALE = 16'h0010;
  localparam logic [15:0] ADDR_LAMBDA = 16'h0100;

  localparam logic [15:0] LAMBDA_DEFAULT = 16'h0100;

endpackage
