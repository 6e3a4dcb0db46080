// Configuration registers, the clk_cfg handshake and the engines' copies.
// The request is synchronized into clk_core, where the core captures address
// and data, performs the access and then waits four cycles before raising its
// acknowledge, so every engine has taken a scale or enable update first. The
// acknowledge falls only once the request is seen low, also during a core reset.
module dq_config
  import dq_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 clk_cfg,
  input  logic                                 rst_cfg_n,
  input  logic                                 scan_en,

  // configuration port
  input  logic                                 cfg_req,
  input  logic                                 cfg_we,
  input  logic [15:0]                          cfg_addr,
  input  logic [31:0]                          cfg_wdata,
  output logic                                 cfg_ack,
  output logic [31:0]                          cfg_rdata,

  // engines
  output logic [LANES-1:0]                     cfg_enable,
  output logic [LANES-1:0]                     cfg_scale_we,
  output logic [LANES-1:0][2:0]                cfg_scale_index,
  output logic [LANES-1:0][SCALE_BITS-1:0]     cfg_scale_data,
  input  logic [LANES-1:0]                     lam_req,
  input  logic [LANES-1:0][5:0]                lam_qp,
  output logic [LANES-1:0][LAMBDA_BITS-1:0]    lam_data,
  input  logic [LANES-1:0]                     proto_error,

  // context buffers
  input  logic [1:0]                           buffer_loaded,
  input  logic [1:0]                           buffer_loading
);

  localparam int SCALE_ENTRIES = 6;
  localparam int LAMBDA_ENTRIES = 64;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [SCALE_ENTRIES-1:0][SCALE_BITS-1:0] SCALE_DEFAULT = {
    16'd14564, 16'd16384, 16'd18396, 16'd20560, 16'd23302, 16'd26214
  };

  // request into clk_core
  logic request_seen;

  dq_sync #(
    .RESET (1'b0)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (cfg_req),
    .data_out (request_seen)
  );

  // handshake state
  logic       core_ack;
  logic       access_busy;
  logic [2:0] access_wait;
  logic       access_start;
  logic       access_perform;
  logic       access_done;
  logic       handshake_clk;

  assign access_start = rst_core_n & request_seen & ~core_ack & ~access_busy;
  assign access_perform = access_busy & (access_wait == 3'd0);
  assign access_done = access_busy & (access_wait == 3'd4);

  dq_clock_gate u_handshake_gate (
    .clk         (clk_core),
    .enable      (request_seen | core_ack | access_busy | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (!rst_core_n) begin
      access_busy <= 1'b0;
      access_wait <= 3'd0;
    end else if (access_start) begin
      access_busy <= 1'b1;
      access_wait <= 3'd0;
    end else if (access_busy) begin
      access_busy <= ~access_done;
      access_wait <= access_wait + 3'd1;
    end
  end

  // The acknowledge has no reset. A core reset only stops it from rising, so
  // an acknowledge already high is kept until the request is seen low.
  always_ff @(posedge handshake_clk) begin
    if (!request_seen) begin
      core_ack <= 1'b0;
    end else if (access_done && rst_core_n) begin
      core_ack <= 1'b1;
    end
  end

  // acknowledge back into clk_cfg
  dq_sync #(
    .RESET (1'b1)
  ) u_ack_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .data_in  (core_ack),
    .data_out (cfg_ack)
  );

  // captured access
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        capture_clk;

  dq_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (access_start | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= cfg_we;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // address decode
  logic       aligned;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_qscale;
  logic       hit_lambda;
  logic [2:0] qscale_index;
  logic [5:0] lambda_index;
  logic       write_perform;
  logic       write_ctrl;
  logic       write_status;
  logic       write_qscale;

  assign aligned = access_address[1:0] == 2'b00;
  assign hit_ctrl = access_address == ADDR_CTRL;
  assign hit_status = access_address == ADDR_STATUS;
  assign hit_qscale = aligned && access_address >= ADDR_QSCALE && access_address < ADDR_QSCALE + 16'(4 * SCALE_ENTRIES);
  assign hit_lambda = aligned && access_address >= ADDR_LAMBDA && access_address < ADDR_LAMBDA + 16'(4 * LAMBDA_ENTRIES);
  assign qscale_index = 3'(access_address[5:2] - 4'd4);
  assign lambda_index = access_address[7:2];

  assign write_perform = access_perform & access_write;
  assign write_ctrl = write_perform & hit_ctrl;
  assign write_status = write_perform & hit_status;
  assign write_qscale = write_perform & hit_qscale;

  // CTRL and PROTO_ERR
  logic [LANES-1:0] error_pulse;
  logic [LANES-1:0] error_sticky;
  logic [LANES-1:0] error_clear;
  logic [LANES-1:0] engine_enable;
  logic             control_clk;

  always_ff @(posedge clk_core) begin
    error_pulse <= proto_error;
  end

  assign error_clear = write_status ? access_data[LANES-1:0] : '0;

  dq_clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (write_perform | (|error_pulse) | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // a lane's set wins over a clear in the same cycle
  always_ff @(posedge control_clk) begin
    if (!rst_core_n) begin
      engine_enable <= '1;
      error_sticky <= '0;
    end else begin
      if (write_ctrl) begin
        engine_enable <= access_data[LANES-1:0];
      end
      error_sticky <= (error_sticky & ~error_clear) | error_pulse;
    end
  end

  assign cfg_enable = engine_enable;

  // QSCALE rows
  logic [SCALE_ENTRIES-1:0][SCALE_BITS-1:0] qscale;

  for (genvar entry = 0; entry < SCALE_ENTRIES; entry++) begin : g_qscale
    logic                  row_clk;
    logic [SCALE_BITS-1:0] value;

    dq_clock_gate u_row_gate (
      .clk         (clk_core),
      .enable      ((write_qscale & (qscale_index == 3'(entry))) | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_core_n) begin
        value <= SCALE_DEFAULT[entry];
      end else begin
        value <= access_data[SCALE_BITS-1:0];
      end
    end

    assign qscale[entry] = value;
  end

  // LAMBDA rows
  logic [LAMBDA_ENTRIES-1:0][LAMBDA_BITS-1:0] lambda;

  for (genvar entry = 0; entry < LAMBDA_ENTRIES; entry++) begin : g_lambda
    logic                   row_clk;
    logic [LAMBDA_BITS-1:0] value;

    dq_clock_gate u_row_gate (
      .clk         (clk_core),
      .enable      ((write_perform & hit_lambda & (lambda_index == 6'(entry))) | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_core_n) begin
        value <= LAMBDA_DEFAULT;
      end else begin
        value <= access_data[LAMBDA_BITS-1:0];
      end
    end

    assign lambda[entry] = value;
  end

  // register read
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_capture;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    if (access_address == ADDR_ID) begin
      read_value = {16'h4451, 8'(CLASSES), REVISION};
    end
    if (hit_ctrl) begin
      read_value[LANES-1:0] = engine_enable;
    end
    if (hit_status) begin
      read_value[7:0] = {buffer_loading, buffer_loaded, error_sticky};
    end
    if (hit_qscale) begin
      read_value[SCALE_BITS-1:0] = qscale[qscale_index];
    end
    if (hit_lambda) begin
      read_value[LAMBDA_BITS-1:0] = lambda[lambda_index];
    end
  end

  assign read_capture = access_perform & ~access_write;

  dq_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_capture | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The read data has no reset and must hold through a core reset, because
  // the host may still be reading it while cfg_ack is high.
  always_ff @(posedge read_clk) begin
    if (read_capture) begin
      read_data <= read_value;
    end
  end

  assign cfg_rdata = read_data;

  // per-engine scale broadcast and lambda read port
  logic [LANES-1:0] lambda_request;

  always_ff @(posedge clk_core) begin
    lambda_request <= lam_req;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_engine
    logic                   broadcast_clk;
    logic                   qp_clk;
    logic                   lambda_clk;
    logic                   scale_write;
    logic [2:0]             scale_index;
    logic [SCALE_BITS-1:0]  scale_data;
    logic [5:0]             qp;
    logic [LAMBDA_BITS-1:0] lambda_value;

    dq_clock_gate u_broadcast_gate (
      .clk         (clk_core),
      .enable      (write_qscale | scale_write | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      if (!rst_core_n) begin
        scale_write <= 1'b0;
      end else begin
        scale_write <= write_qscale;
      end
    end

    always_ff @(posedge broadcast_clk) begin
      scale_index <= qscale_index;
      scale_data <= access_data[SCALE_BITS-1:0];
    end

    // The QP is captured on a gate opened by lam_req straight from the
    // engine pin, which is itself a flop output, to keep these flops gated.
    dq_clock_gate u_qp_gate (
      .clk         (clk_core),
      .enable      (lam_req[lane] | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (qp_clk)
    );

    always_ff @(posedge qp_clk) begin
      qp <= lam_qp[lane];
    end

    dq_clock_gate u_lambda_gate (
      .clk         (clk_core),
      .enable      (lambda_request[lane] | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (lambda_clk)
    );

    always_ff @(posedge lambda_clk) begin
      lambda_value <= lambda[qp];
    end

    assign cfg_scale_we[lane] = scale_write;
    assign cfg_scale_index[lane] = scale_index;
    assign cfg_scale_data[lane] = scale_data;
    assign lam_data[lane] = lambda_value;
  end

endmodule
