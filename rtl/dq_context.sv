// Context-state buffers and the converter that fills the engines' rate tables.
// A load is registered and written one word a cycle into the buffer named by
// its first word. A pass reads the 2*CLASSES class words of one loaded buffer,
// turns each 16-bit state into a pair of bin costs and writes one row a cycle
// into every engine that was waiting for that buffer when the pass started.
module dq_context
  import dq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // context-state port
  input  logic                  ctx_valid,
  output logic                  ctx_ready,
  input  logic [63:0]           ctx_data,
  input  logic                  ctx_buf,
  input  logic                  ctx_last,

  // engines
  output logic [LANES-1:0]      tbl_we,
  output logic [6:0]            tbl_row,
  output logic [63:0]           tbl_data,
  input  logic [LANES-1:0]      pass_req,
  input  logic [LANES-1:0]      pass_req_buf,
  output logic [LANES-1:0]      pass_done,
  output logic                  pass_buf,
  output logic [1:0]            ctx_loading,
  output logic [1:0]            ctx_load_start,

  // status
  output logic [1:0]            buffer_loaded
);

  localparam int LUMA_ROWS = CLASSES;
  localparam int CHROMA_BASE = 64;
  localparam logic [6:0] LAST_ROW = 7'(TABLE_ROWS - 1);

  // bin cost in sixteenths of a bit, indexed by probability >> 9
  localparam logic [63:0][6:0] COST = {
    7'd0,   7'd1,  7'd1,  7'd1,  7'd2,  7'd2,  7'd2,  7'd3,
    7'd3,   7'd4,  7'd4,  7'd5,  7'd5,  7'd5,  7'd6,  7'd6,
    7'd7,   7'd7,  7'd8,  7'd8,  7'd9,  7'd9,  7'd10, 7'd11,
    7'd11,  7'd12, 7'd12, 7'd13, 7'd14, 7'd14, 7'd15, 7'd16,
    7'd16,  7'd17, 7'd18, 7'd19, 7'd19, 7'd20, 7'd21, 7'd22,
    7'd23,  7'd24, 7'd25, 7'd26, 7'd27, 7'd29, 7'd30, 7'd31,
    7'd33,  7'd34, 7'd36, 7'd38, 7'd40, 7'd42, 7'd44, 7'd47,
    7'd49,  7'd53, 7'd57, 7'd61, 7'd67, 7'd75, 7'd87, 7'd112
  };

  logic accept;
  logic load_busy;
  logic cancel;

  assign accept = ctx_valid & ctx_ready;
  assign load_busy = |ctx_loading;

  // load side
  logic        write_pending;
  logic        load_buffer;
  logic [7:0]  write_address;
  logic [63:0] write_word;
  logic        load_clk;

  dq_clock_gate u_load_gate (
    .clk         (clk_core),
    .enable      (accept | write_pending | (|ctx_load_start) | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_core_n) begin
      write_pending <= 1'b0;
      ctx_loading <= 2'b00;
      ctx_load_start <= 2'b00;
      buffer_loaded <= 2'b00;
    end else begin
      write_pending <= accept;
      ctx_load_start <= '0;
      if (accept && !load_busy) begin
        ctx_load_start[ctx_buf] <= 1'b1;
        ctx_loading[ctx_buf] <= ~ctx_last;
        buffer_loaded[ctx_buf] <= buffer_loaded[ctx_buf] | ctx_last;
      end
      if (accept && load_busy && ctx_last) begin
        ctx_loading[load_buffer] <= 1'b0;
        buffer_loaded[load_buffer] <= 1'b1;
      end
    end
  end

  // The word register also loads while the gate is open for other reasons.
  // That is harmless, because write_pending is low for such a word.
  always_ff @(posedge load_clk) begin
    write_word <= ctx_data;
  end

  // ctx_buf is sampled with the first word, and the address restarts at 0
  always_ff @(posedge load_clk) begin
    if (accept) begin
      if (load_busy) begin
        write_address <= write_address + 8'd1;
      end else begin
        write_address <= 8'd0;
        load_buffer <= ctx_buf;
      end
    end
  end

  // arbitration
  logic [LANES-1:0] request_seen;
  logic [LANES-1:0] request_buffer;
  logic [LANES-1:0] request_live;
  logic [LANES-1:0] take;
  logic [1:0]       want;
  logic             armed;
  logic             passing;
  logic             last_buffer;
  logic [2:0]       settle;
  logic             arm;
  logic             arm_buffer;
  logic             start;
  logic             finish;

  always_ff @(posedge clk_core) begin
    request_seen <= pass_req;
    request_buffer <= pass_req_buf;
  end

  // An engine that took the last pass still shows its old request here for
  // up to three cycles after pass_done, so it is ignored while settle counts down.
  assign request_live = request_seen & ~(take & {LANES{settle != 3'd0}});

  // A pass may start while the other buffer is loading. That load then stalls
  // behind ctx_ready, so the switch to a new CTU never waits for a whole load.
  assign want[0] = buffer_loaded[0] & ~ctx_loading[0] & (|(request_live & ~request_buffer));
  assign want[1] = buffer_loaded[1] & ~ctx_loading[1] & (|(request_live & request_buffer));
  assign arm = rst_core_n & ~armed & ~passing & (|want);
  assign arm_buffer = (want[0] & want[1]) ? ~last_buffer : want[1];

  // A first word into the armed buffer accepted on the arming edge means its
  // load has begun, so the pass is dropped and arbitration runs again later.
  assign cancel = write_pending & (load_buffer == pass_buf);
  assign start = armed & ~cancel;

  // converter pipeline
  logic             reading;
  logic             converting;
  logic             table_valid;
  logic [6:0]       read_row;
  logic [6:0]       convert_row;
  logic [7:0]       read_address;
  logic [63:0]      read_word;
  logic [63:0]      converted;
  logic             convert_clk;

  assign finish = table_valid & (tbl_row == LAST_ROW);

  dq_clock_gate u_convert_gate (
    .clk         (clk_core),
    .enable      (arm | armed | passing | (settle != 3'd0) | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
      passing <= 1'b0;
      reading <= 1'b0;
      converting <= 1'b0;
      table_valid <= 1'b0;
      tbl_we <= '0;
      pass_done <= '0;
      take <= '0;
      settle <= 3'd0;
      last_buffer <= 1'b1;
    end else begin
      armed <= arm;
      converting <= reading;
      table_valid <= converting;
      tbl_we <= take & {LANES{converting}};
      pass_done <= take & {LANES{finish}};
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (start) begin
        passing <= 1'b1;
        reading <= 1'b1;
        take <= request_live & (pass_buf ? request_buffer : ~request_buffer);
        last_buffer <= pass_buf;
      end
      if (reading && read_row == LAST_ROW) begin
        reading <= 1'b0;
      end
      if (finish) begin
        passing <= 1'b0;
        settle <= 3'd4;
      end
    end
  end

  always_ff @(posedge convert_clk) begin
    if (arm) begin
      pass_buf <= arm_buffer;
    end
    if (start) begin
      read_row <= 7'd0;
    end else begin
      read_row <= read_row + 7'd1;
    end
    convert_row <= read_row;
    tbl_row <= convert_row;
    tbl_data <= converted;
  end

  // ready falls on the arming edge and rises when the pass ends
  always_ff @(posedge clk_core) begin
    ctx_ready <= rst_core_n & ~arm & ~(armed & ~cancel) & ~(passing & ~finish);
  end

  // luma class c is word c, chroma class c is word 64 + c
  assign read_address = (read_row < 7'(LUMA_ROWS)) ? 8'(read_row) : 8'(read_row) + 8'(CHROMA_BASE - LUMA_ROWS);

  // buffers
  logic [1:0]  write_here;
  logic [1:0]  read_here;
  logic [7:0]  address0;
  logic [7:0]  address1;
  logic [63:0] buffer0_word;
  logic [63:0] buffer1_word;

  assign write_here = {write_pending & load_buffer, write_pending & ~load_buffer};
  assign read_here = {reading & pass_buf, reading & ~pass_buf};
  assign address0 = write_here[0] ? write_address : read_address;
  assign address1 = write_here[1] ? write_address : read_address;

  dq_context_ram u_buffer0 (
    .clk          (clk_core),
    .chip_enable  (write_here[0] | read_here[0]),
    .write_enable (write_here[0]),
    .address      (address0),
    .write_data   (write_word),
    .read_data    (buffer0_word)
  );

  dq_context_ram u_buffer1 (
    .clk          (clk_core),
    .chip_enable  (write_here[1] | read_here[1]),
    .write_enable (write_here[1]),
    .address      (address1),
    .write_data   (write_word),
    .read_data    (buffer1_word)
  );

  // row bytes b0..b7: cost of 0 and of 1 for each of the four states
  assign read_word = pass_buf ? buffer1_word : buffer0_word;

  for (genvar state = 0; state < 4; state++) begin : g_convert
    logic [5:0] index;

    assign index = read_word[16*state+14 -: 6];
    assign converted[16*state +: 8] = {1'b0, COST[~index]};
    assign converted[16*state+8 +: 8] = {1'b0, COST[index]};
  end

endmodule
