// West lane input of one engine: skid and port registers, block admission and counting,
// protocol errors, the engine's copy of the scale table and its rate-table state.
// A block's first word enters the port register only when the engine is enabled and its
// table is current for the block's buffer, which is not loading. Otherwise it parks in the
// skid register, coef_ready falls, and the engine asks for a pass if its table is not
// current for that buffer, whatever it still holds of its previous block. That is safe:
// a request comes two or more edges after the previous block's last coefficient enters
// the port register, a pass writes its first row seven or more edges after the request
// that it takes, and that coefficient's last rate-table read is in its cycle 4.
// Everything here is clocked from the engine clock, not the root gate, either ungated or
// on leaf gates, because a word or an update can arrive while the engine is idle.
module dq_lane_input
  import dq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // west lane
  input  logic                   coef_valid,
  output logic                   coef_ready,
  input  logic [COEF_BITS-1:0]   coef_data,
  input  logic                   coef_first,
  input  logic [3:0]             coef_size,
  input  logic [1:0]             coef_comp,
  input  logic [5:0]             coef_qp,
  input  logic [9:0]             coef_last,
  input  logic                   coef_ctx,

  // configuration and rate-table passes
  input  logic                   cfg_enable,
  input  logic                   cfg_scale_we,
  input  logic [2:0]             cfg_scale_index,
  input  logic [SCALE_BITS-1:0]  cfg_scale_data,
  output logic                   lam_req,
  output logic [5:0]             lam_qp,
  output logic                   pass_req,
  output logic                   pass_req_buf,
  input  logic                   pass_done,
  input  logic                   pass_buf,
  input  logic [1:0]             ctx_loading,
  input  logic [1:0]             ctx_load_start,
  output logic                   proto_error,

  // pipeline
  output logic                   port_valid,
  output logic                   port_first,
  output logic                   port_last,
  output logic [COEF_BITS-1:0]   port_coef,
  output logic [9:0]             port_pos,
  output logic [3:0]             port_size,
  output logic                   port_chroma,
  output logic [SCALE_BITS-1:0]  block_scale,
  output logic [SCALE_BITS+1:0]  block_scale3,
  output logic [3:0]             block_shift
);

  localparam logic [5:0][SCALE_BITS-1:0] SCALE_DEFAULT = {
    16'd14564, 16'd16384, 16'd18396, 16'd20560, 16'd23302, 16'd26214
  };

  // boundary flops
  logic                  enabled;
  logic [1:0]            loading;
  logic [1:0]            load_started;
  logic                  pass_finished;
  logic                  pass_buffer;
  logic                  scale_write;
  logic [2:0]            scale_index;
  logic [SCALE_BITS-1:0] scale_data;
  logic                  scale_input_clk;

  always_ff @(posedge clk) begin
    enabled <= cfg_enable;
    pass_buffer <= pass_buf;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 2'b00;
      load_started <= 2'b00;
      pass_finished <= 1'b0;
      scale_write <= 1'b0;
    end else begin
      loading <= ctx_loading;
      load_started <= ctx_load_start;
      pass_finished <= pass_done;
      scale_write <= cfg_scale_we;
    end
  end

  dq_clock_gate u_scale_input_gate (
    .clk         (clk),
    .enable      (cfg_scale_we | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_input_clk)
  );

  always_ff @(posedge scale_input_clk) begin
    scale_index <= cfg_scale_index;
    scale_data <= cfg_scale_data;
  end

  // scale table copy
  logic [5:0][SCALE_BITS-1:0] scale;

  for (genvar entry = 0; entry < 6; entry++) begin : g_scale
    logic                  entry_clk;
    logic [SCALE_BITS-1:0] stored;

    dq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((scale_write & (scale_index == 3'(entry))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= SCALE_DEFAULT[entry];
      end else begin
        stored <= scale_data;
      end
    end

    assign scale[entry] = stored;
  end

  // rate-table state
  // A load that starts in the cycle its buffer's pass ends wins, so the table is not
  // marked current for contents that are being replaced.
  logic table_buffer;
  logic table_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_current <= 1'b0;
    end else if (pass_finished) begin
      table_current <= !load_started[pass_buffer];
    end else if (load_started[table_buffer]) begin
      table_current <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_finished) begin
      table_buffer <= pass_buffer;
    end
  end

  // skid register
  logic                 skid_full;
  logic [COEF_BITS-1:0] skid_data;
  logic [3:0]           skid_size;
  logic                 skid_chroma;
  logic [5:0]           skid_qp;
  logic [9:0]           skid_last;
  logic                 skid_ctx;
  logic                 skid_clk;

  dq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((coef_valid & coef_ready & coef_first) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= coef_data;
    skid_size <= coef_size;
    skid_chroma <= coef_comp != 2'd0;
    skid_qp <= coef_qp;
    skid_last <= coef_last;
    skid_ctx <= coef_ctx;
  end

  assign pass_req_buf = skid_ctx;

  // admission
  logic transfer;
  logic in_block;
  logic admit_lane;
  logic admit_skid;
  logic take_skid;
  logic take_lane;
  logic park;
  logic block_start;
  logic port_load;
  logic lane_error;
  logic skid_full_next;

  assign transfer = coef_valid & coef_ready;
  assign in_block = port_valid & !port_last;
  assign admit_lane = enabled & table_current & (table_buffer == coef_ctx) & !loading[coef_ctx];
  assign admit_skid = enabled & table_current & (table_buffer == skid_ctx) & !loading[skid_ctx];

  assign take_skid = !in_block & skid_full & admit_skid;
  assign take_lane = !in_block & transfer & coef_first & admit_lane;
  assign park = !in_block & transfer & coef_first & !admit_lane;
  assign block_start = take_skid | take_lane;
  assign port_load = in_block | block_start;
  assign skid_full_next = park | (skid_full & !take_skid);

  // a bubble, a first word inside a block and a stray word outside one
  assign lane_error = in_block ? (!transfer | coef_first) : (transfer & !coef_first);

  // lane control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
      coef_ready <= 1'b0;
      port_valid <= 1'b0;
      proto_error <= 1'b0;
      lam_req <= 1'b0;
      pass_req <= 1'b0;
    end else begin
      skid_full <= skid_full_next;
      coef_ready <= !skid_full_next;
      port_valid <= port_load;
      proto_error <= lane_error;
      lam_req <= block_start;
      pass_req <= skid_full & !(table_current & (table_buffer == skid_ctx)) & !pass_finished;
    end
  end

  // port register
  logic       port_clk;
  logic       descriptor_clk;
  logic [9:0] start_last;

  assign start_last = take_skid ? skid_last : coef_last;

  dq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_first <= block_start;
    if (block_start) begin
      port_pos <= start_last;
      port_last <= start_last == 10'd0;
    end else begin
      port_pos <= port_pos - 10'd1;
      port_last <= port_pos == 10'd1;
    end
    if (take_skid) begin
      port_coef <= skid_data;
    end else if (transfer) begin
      port_coef <= coef_data;
    end else begin
      port_coef <= '0;
    end
  end

  dq_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (block_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (take_skid) begin
      port_size <= skid_size;
      port_chroma <= skid_chroma;
      lam_qp <= skid_qp;
    end else begin
      port_size <= coef_size;
      port_chroma <= coef_comp != 2'd0;
      lam_qp <= coef_qp;
    end
  end

  // per-block scale and shift, captured one edge after the first word
  logic                  block_clk;
  logic [3:0]            qp_div;
  logic [2:0]            qp_mod;
  logic [SCALE_BITS-1:0] selected_scale;

  always_comb begin
    qp_div = '0;
    qp_mod = '0;
    for (int value = 0; value < 64; value++) begin
      if (lam_qp == 6'(value)) begin
        qp_div = 4'(value / 6);
        qp_mod = 3'(value % 6);
      end
    end
  end

  assign selected_scale = scale[qp_mod];

  dq_clock_gate u_block_gate (
    .clk         (clk),
    .enable      ((port_valid & port_first) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_scale <= selected_scale;
    block_scale3 <= {1'b0, selected_scale, 1'b0} + {2'b00, selected_scale};
    block_shift <= qp_div;
  end

endmodule
