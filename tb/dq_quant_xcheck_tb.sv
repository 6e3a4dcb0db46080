// Four-state check of dq_quant for Icarus Verilog
`timescale 1ns/1ps

module dq_quant_xcheck_tb;
  import dq_pkg::*;

  localparam real CORE_PERIOD = 1.176;
  localparam real CFG_PERIOD = 5.0;
  localparam int MAX_WORDS = 80;
  localparam int LOAD_WORDS = 64 + CLASSES;
  localparam int HEX_LINES = 1 << 16;
  localparam int TAIL_EDGES = 40;
  localparam int CYCLE_LIMIT = 2000;
  localparam int CFG_TIMEOUT = 100;
  // Core edges of the scan flush, +flush_cycles=N to change. The longest chain
  // of R24 has 1180 flops (each engine chain); the top's chains hold 775, 776
  // and, on clk_cfg, 4. About 300 cfg edges fall in the default flush.
  localparam int FLUSH_CYCLES = 1300;
  localparam logic [31:0] ID_VALUE = {16'h4451, 8'(CLASSES), 8'h01};

  // The readies, lvl_valid and cfg_ack are low from the third edge of their
  // clock after the reset falls, so the edge after it is the first one checked.
  localparam int RESET_EDGES = 3;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [LANES-1:0] coef_valid = '0;
  logic [LANES-1:0] coef_ready;
  logic [16*LANES-1:0] coef_data = '0;
  logic [LANES-1:0] coef_first = '0;
  logic [4*LANES-1:0] coef_size = '0;
  logic [2*LANES-1:0] coef_comp = '0;
  logic [6*LANES-1:0] coef_qp = '0;
  logic [10*LANES-1:0] coef_last = '0;
  logic [LANES-1:0] coef_ctx = '0;
  logic [LANES-1:0] lvl_valid;
  logic [16*LANES-1:0] lvl_data;
  logic [LANES-1:0] lvl_first;
  logic [LANES-1:0] lvl_last;
  logic ctx_valid = 1'b0;
  logic ctx_ready;
  logic [63:0] ctx_data = '0;
  logic ctx_buf = 1'b0;
  logic ctx_last = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  dq_quant dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_first (coef_first),
    .coef_size  (coef_size),
    .coef_comp  (coef_comp),
    .coef_qp    (coef_qp),
    .coef_last  (coef_last),
    .coef_ctx   (coef_ctx),
    .lvl_valid  (lvl_valid),
    .lvl_data   (lvl_data),
    .lvl_first  (lvl_first),
    .lvl_last   (lvl_last),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (ctx_ready),
    .ctx_data   (ctx_data),
    .ctx_buf    (ctx_buf),
    .ctx_last   (ctx_last),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case data
  string case_dir;
  logic [31:0] block_words[HEX_LINES];
  logic [63:0] context_words[LOAD_WORDS];
  logic [15:0] config_words[70];
  int block_line[LANES];
  int block_count[LANES];
  int block_qp[LANES];

  // run state
  bit skip_reset = 1'b0;
  bit level_data = 1'b1;
  int report_limit = 8;
  int flush_cycles = FLUSH_CYCLES;
  int problems[5];
  int core_edges = 0;
  int cfg_edges = 0;
  int levels_checked = 0;
  int level_index[LANES];
  bit level_seen[LANES];
  bit lane_done[LANES];
  bit read_done = 1'b0;
  bit all_done = 1'b0;
  int done_edge = -1;
  bit functional = 1'b1;
  bit flushed = 1'b0;
  int flush_edges = 0;
  int flush_cfg_edges = 0;
  int flush_unknown_edge = 0;

  // kinds: 0 control output unknown, 1 data output unknown, 2 wrong value, 3 stuck run,
  // 4 scan output unknown after the flush
  task automatic report(input int kind, input string message);
    if (problems[kind] < report_limit) $display("xcheck: %s", message);
    problems[kind]++;
  endtask

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic finish_run();
    if (!flushed) $display("xcheck: the run stopped before the flush, so scan_out was not judged");
    if (problems[0] + problems[1] + problems[2] + problems[3] + problems[4] != 0 || !flushed) begin
      $display("XCHECK FAIL %0d unknown control outputs, %0d unknown data outputs, %0d wrong values, %0d stuck, %0d unknown scan outputs after the flush (%0d levels checked, %0d core edges, %0d of them in the flush)",
               problems[0], problems[1], problems[2], problems[3], problems[4], levels_checked, core_edges, flush_edges);
      $fatal(1);
    end
    $display("xcheck: first blocks of %0d, %0d, %0d and %0d coefficients done at core edge %0d",
             block_count[0], block_count[1], block_count[2], block_count[3], done_edge);
    if (!level_data) $display("xcheck: lvl_data was not judged");
    $display("XCHECK PASS %0d levels checked, %0d core edges, %0d of them in the flush", levels_checked, core_edges, flush_edges);
    $finish;
  endtask

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(0.37);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // Checks run on the rising edge itself, so they see the values that the edge samples.
  always @(posedge clk_core) begin
    core_edges++;
    if (!functional) begin
      if (scan_en === 1'b1) begin
        flush_edges++;
        if (unknown(scan_out)) flush_unknown_edge = flush_edges;
      end
    end else if (core_edges > RESET_EDGES) begin
      if (unknown(coef_ready)) report(0, $sformatf("core edge %0d: coef_ready is %b", core_edges, coef_ready));
      if (unknown(lvl_valid)) report(0, $sformatf("core edge %0d: lvl_valid is %b", core_edges, lvl_valid));
      if (unknown(ctx_ready)) report(0, $sformatf("core edge %0d: ctx_ready is %b", core_edges, ctx_ready));
    end

    // levels against the case file
    for (int l = 0; l < LANES; l++) begin
      if (functional && lvl_valid[l] === 1'b1 && !lane_done[l]) begin
        logic [15:0] expected;
        bit first;
        bit last;
        expected = block_words[block_line[l] + 1 + level_index[l]][31:16];
        first = level_index[l] == 0;
        last = level_index[l] == block_count[l] - 1;
        if ((level_data && lvl_data[16*l +: 16] !== expected) || lvl_first[l] !== first || lvl_last[l] !== last)
          report(2, $sformatf("lane %0d level %0d: %h first %b last %b, expected %h first %b last %b", l, level_index[l],
                              lvl_data[16*l +: 16], lvl_first[l], lvl_last[l], expected, first, last));
        level_seen[l] = 1'b1;
        level_index[l]++;
        levels_checked++;
        if (last) lane_done[l] = 1'b1;
      end
    end

    // level outputs from each lane's first level on
    for (int l = 0; l < LANES; l++) begin
      if (functional && level_seen[l] && unknown({level_data ? lvl_data[16*l +: 16] : 16'h0, lvl_first[l], lvl_last[l]}))
        report(1, $sformatf("core edge %0d: lane %0d lvl_data %h lvl_first %b lvl_last %b", core_edges, l,
                            lvl_data[16*l +: 16], lvl_first[l], lvl_last[l]));
    end

    // every output but scan_out once the first block of every lane is done
    if (functional && all_done && unknown({cfg_ack, cfg_rdata}))
      report(1, $sformatf("core edge %0d: cfg_ack %b cfg_rdata %h", core_edges, cfg_ack, cfg_rdata));
    if (!all_done && lane_done[0] && lane_done[1] && lane_done[2] && lane_done[3]) begin
      all_done = 1'b1;
      done_edge = core_edges;
    end

    if (functional && core_edges == CYCLE_LIMIT) begin
      report(3, $sformatf("the first blocks did not complete in %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  always @(posedge clk_cfg) begin
    cfg_edges++;
    if (!functional) begin
      if (scan_en === 1'b1) flush_cfg_edges++;
    end else begin
      if (cfg_edges > RESET_EDGES && unknown(cfg_ack)) report(0, $sformatf("cfg edge %0d: cfg_ack is %b", cfg_edges, cfg_ack));
      if (read_done && unknown(cfg_rdata)) report(1, $sformatf("cfg edge %0d: cfg_rdata is %h", cfg_edges, cfg_rdata));
    end
  end

  task automatic core_tick();
    @(posedge clk_core);
    #(CORE_PERIOD / 8.0);
  endtask

  task automatic cfg_tick();
    @(posedge clk_cfg);
    #(CFG_PERIOD / 10.0);
  endtask

  // case files

  // kinds: 0 blocks, 1 contexts, 2 configuration
  task automatic read_hex(input string name, input int kind, output int count);
    int file;
    logic [63:0] word;
    file = $fopen({case_dir, "/", name}, "r");
    count = 0;
    if (file == 0) return;
    while (count < HEX_LINES && $fscanf(file, "%h", word) == 1) begin
      if (kind == 0) block_words[count] = word[31:0];
      else if (kind == 1 && count < LOAD_WORDS) context_words[count] = word;
      else if (kind == 2 && count < 70) config_words[count] = word[15:0];
      count++;
    end
    $fclose(file);
  endtask

  // the first block of each lane on context set 0 that fits the run
  task automatic read_case();
    int lines;
    int contexts;
    int configs;
    int line;
    int found;
    logic [31:0] header;
    read_hex("blocks.hex", 0, lines);
    read_hex("contexts.hex", 1, contexts);
    read_hex("config.hex", 2, configs);
    if (lines == 0 || contexts < LOAD_WORDS || configs != 70) begin
      $display("XCHECK FAIL cannot read the case in %s", case_dir);
      $fatal(1);
    end

    for (int l = 0; l < LANES; l++) block_line[l] = -1;
    line = 0;
    found = 0;
    while (found < LANES && line < lines) begin
      header = block_words[line];
      if (header[31:28] != 4'hB) break;
      if (header[27:24] == 4'd0 && block_line[header[11:10]] < 0 && header[9:0] < MAX_WORDS) begin
        block_line[header[11:10]] = line;
        block_count[header[11:10]] = int'(header[9:0]) + 1;
        block_qp[header[11:10]] = int'(header[17:12]);
        found++;
      end
      line += int'(header[9:0]) + 2;
    end
    if (found != LANES) begin
      $display("XCHECK FAIL %s has no block of at most %0d coefficients on context set 0 for every lane", case_dir, MAX_WORDS);
      $fatal(1);
    end
  endtask

  // configuration host

  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int count;
    cfg_tick();
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_tick();
    cfg_req = 1'b1;
    count = 0;
    while (cfg_ack !== 1'b1 && count < CFG_TIMEOUT) begin
      cfg_tick();
      count++;
    end
    if (count == CFG_TIMEOUT) report(3, $sformatf("no cfg_ack for the access to %h", addr));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    count = 0;
    while (cfg_ack !== 1'b0 && count < CFG_TIMEOUT) begin
      cfg_tick();
      count++;
    end
  endtask

  function automatic logic [15:0] qscale_default(input int index);
    case (index)
      0: return 16'd26214;
      1: return 16'd23302;
      2: return 16'd20560;
      3: return 16'd18396;
      4: return 16'd16384;
      default: return 16'd14564;
    endcase
  endfunction

  // the lambda and scale entries of the chosen blocks that differ from their defaults, then a read of ID
  task automatic configure();
    logic [31:0] rdata;
    logic [15:0] value;
    logic [63:0] lambda_done;
    logic [5:0] qscale_done;
    int qp;
    lambda_done = '0;
    qscale_done = '0;
    for (int l = 0; l < LANES; l++) begin
      qp = block_qp[l];
      value = config_words[qp];
      if (!lambda_done[qp] && value != LAMBDA_DEFAULT) cfg_access(1'b1, ADDR_LAMBDA + 16'(4 * qp), {16'h0, value}, rdata);
      lambda_done[qp] = 1'b1;
      value = config_words[64 + qp % 6];
      if (!qscale_done[qp % 6] && value != qscale_default(qp % 6))
        cfg_access(1'b1, ADDR_QSCALE + 16'(4 * (qp % 6)), {16'h0, value}, rdata);
      qscale_done[qp % 6] = 1'b1;
    end
    cfg_access(1'b0, ADDR_ID, 32'h0, rdata);
    read_done = 1'b1;
    if (rdata !== ID_VALUE) report(2, $sformatf("ID reads %h, expected %h", rdata, ID_VALUE));
  endtask

  // Only the class words are loaded, so the load ends early with ctx_last.
  task automatic load_contexts();
    int word;
    word = 0;
    while (word < LOAD_WORDS) begin
      ctx_valid = 1'b1;
      ctx_data = context_words[word];
      ctx_buf = 1'b0;
      ctx_last = word == LOAD_WORDS - 1;
      @(posedge clk_core);
      if (ctx_ready === 1'b1) word++;
      #(CORE_PERIOD / 8.0);
    end
    ctx_valid = 1'b0;
    ctx_last = 1'b0;
  endtask

  task automatic send_block(input int l);
    logic [31:0] header;
    int word;
    header = block_words[block_line[l]];
    word = 0;
    while (word < block_count[l]) begin
      coef_valid[l] = 1'b1;
      coef_data[16*l +: 16] = block_words[block_line[l] + 1 + word][15:0];
      coef_first[l] = word == 0;
      coef_size[4*l +: 4] = header[23:20];
      coef_comp[2*l +: 2] = header[19:18];
      coef_qp[6*l +: 6] = header[17:12];
      coef_last[10*l +: 10] = header[9:0];
      coef_ctx[l] = 1'b0;
      @(posedge clk_core);
      if (coef_ready[l] === 1'b1) word++;
      #(CORE_PERIOD / 8.0);
    end
    coef_valid[l] = 1'b0;
    coef_first[l] = 1'b0;
  endtask

  // Functional-mode scan_out is the last flop of a chain, which the specification
  // leaves undefined. In shift mode, with scan_en high (which also opens every
  // clock gate) and scan_in low, each chain fills from scan_in, so once the flush
  // is longer than the longest chain every scan_out bit must be known.
  task automatic flush_chains();
    functional = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (flush_cycles) core_tick();
    flushed = 1'b1;
    for (int c = 0; c < TOP_CHAINS; c++) begin
      if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
        $display("xcheck: scan_out[%0d] is %b after the flush", c, scan_out[c]);
        problems[4]++;
      end
    end
    $display("xcheck: flushed the chains for %0d core and %0d cfg edges with scan_en high and scan_in low, scan_out %b",
             flush_edges, flush_cfg_edges, scan_out);
    // The check at an edge sees the values before it, so an unknown seen at flush
    // edge K held after K - 1 shifts.
    if (problems[4] == 0)
      $display("xcheck: scan_out has been known since shift edge %0d of clk_core", flush_unknown_edge);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/groups";
    if (!$value$plusargs("report_limit=%d", report_limit)) report_limit = 8;
    if (!$value$plusargs("flush_cycles=%d", flush_cycles)) flush_cycles = FLUSH_CYCLES;
    if (!(flush_cycles > 0)) begin
      $display("XCHECK FAIL +flush_cycles must be a positive number of core cycles");
      $fatal(1);
    end
    $display("xcheck: scan_out is judged after the flush, not in functional mode");
    skip_reset = $test$plusargs("no_reset");
    level_data = !$test$plusargs("skip_level_data");
    for (int k = 0; k < 5; k++) problems[k] = 0;
    for (int l = 0; l < LANES; l++) begin
      level_index[l] = 0;
      level_seen[l] = 1'b0;
      lane_done[l] = 1'b0;
    end
    read_case();

    // both resets from time 0, except in the broken run, which never asserts them
    if (!skip_reset) begin
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
    end
    repeat (2) cfg_tick();
    rst_cfg_n = 1'b1;
    core_tick();
    rst_core_n = 1'b1;
    repeat (8) core_tick();

    // Configuration and load first, so every block waits for the pass of a loaded buffer.
    fork
      configure();
      load_contexts();
    join
    fork
      send_block(0);
      send_block(1);
      send_block(2);
      send_block(3);
    join

    while (!all_done) core_tick();
    repeat (TAIL_EDGES) core_tick();
    flush_chains();
    finish_run();
  end

endmodule
