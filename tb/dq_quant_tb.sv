// Adularia-DQ self-checking testbench for dq_quant
`timescale 1ns/1ps

module dq_quant_tb;
  import dq_pkg::*;

  localparam int CTX_WORDS = 256;
  localparam int CONFIG_ENTRIES = 70;
  localparam int HEX_LINES = 1 << 18;
  localparam int RESET_HOLD = 24;
  localparam int READY_GRACE = 10;
  localparam int STALL_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 60000;
  localparam int CFG_TIMEOUT = 400;
  localparam int ZERO_KEY = 1000;

  localparam int ITEM_BLOCK = 0;
  localparam int ITEM_GAP = 1;
  localparam int ITEM_STRAY = 2;

  localparam int WHEN_LOADED = 0;
  localparam int WHEN_NOW = 1;
  localparam int WHEN_CTX_LAST = 2;

  localparam logic [31:0] ID_VALUE = {16'h4451, 8'(CLASSES), 8'h01};

  // clocks, resets and ports
  real period_ns = 1.176;
  real cfg_period_ns = 5.0;
  real core_skew = 0.147;
  real test_skew = 0.0735;
  real cfg_skew = 0.25;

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
    .scan_en    (1'b0),
    .scan_in    ({TOP_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // data types
  typedef struct {
    int case_id;
    int ordinal;
    int lane;
    int set;
    int size;
    int comp;
    int qp;
    int last;
    int base;
  } block_t;

  typedef struct {
    int kind;
    int block;
    int level_base;
    int key;
    int buffer;
    int gap;
    int bubble_at;
    int first_at;
    int present;
  } item_t;

  typedef struct {
    bit first;
    bit stray;
    bit probe;
    int block;
    int index;
    int total;
    int level_base;
    int key;
    int buffer;
  } word_t;

  typedef struct {
    logic [15:0] level;
    bit first;
    bit last;
    int load_edge;
    int key;
    int block;
    int index;
  } expect_t;

  typedef struct {
    int key;
    int base;
    int buffer;
    int pause_at;
  } load_t;

  // stimulus and expected values
  block_t blocks[$];
  logic [15:0] coef_mem[$];
  logic [15:0] level_mem[$];
  logic [63:0] ctx_mem[$];
  logic [15:0] config_mem[$];
  logic [63:0] hex_words[$];
  logic [64:0] hex_buffer[HEX_LINES];
  string case_name[$];
  int case_ctx_base[$];
  int case_sets[$];
  int case_first_block[$];
  int case_block_count[$];
  int zero_ctx_base = -1;

  // run state
  bit finished = 1'b0;
  int cycle = 0;
  int seed = 1;
  logic [31:0] junk_state = 32'h1234_5678;
  int last_progress = 0;

  // core reset tracking
  bit core_in_reset = 1'b0;
  bit flushed = 1'b1;
  int core_reset_edge = -1;
  int core_release_edge = -1;
  int ready_grace_until = 0;
  int core_reset_count = 0;

  // lane sources
  item_t lane_items[LANES][$];
  item_t current_item[LANES];
  bit current_active[LANES];
  int current_word[LANES];
  bit current_bubbled[LANES];
  int gap_left[LANES];
  bit drive_valid[LANES];
  bit drive_bubble[LANES];
  word_t drive_word[LANES];
  bit ready_seen[LANES];

  // lane and engine model
  bit skid_full[LANES];
  word_t skid_word[LANES];
  int skid_edge[LANES];
  bit in_block[LANES];
  int block_index[LANES];
  int block_total[LANES];
  int block_base[LANES];
  int block_key[LANES];
  int block_id[LANES];
  expect_t pending_levels[LANES][$];
  bit table_current[LANES];
  int table_buffer[LANES];
  bit proto_model[LANES];
  int block_starts[LANES];
  int last_start_edge[LANES];
  int first_start_edge[LANES];
  bit last_start_waited[LANES];
  int probe_edge[LANES];
  // a core reset loads lvl_data, so the hold is checked from the lane's first level after it
  bit level_held[LANES];
  logic [15:0] held_level[LANES];

  // context buffers and loader
  bit buffer_loading[2];
  bit buffer_loaded[2];
  int buffer_ready_key[2];
  int buffer_start_edge[2];
  int buffer_end_edge[2];
  int queued_key[2];
  load_t load_jobs[$];
  load_t load_job;
  bit load_active = 1'b0;
  int load_word = 0;
  bit load_paused = 1'b0;
  bit load_resume = 1'b0;
  bit ctx_drive_valid = 1'b0;
  bit ctx_ready_seen = 1'b0;
  int ctx_low_start = -1;
  int ctx_run_start[$];
  int ctx_run_end[$];
  int outstanding[int];
  bit key_started[int];

  // configuration host and register model
  bit cfg_checks_on = 1'b0;
  bit cfg_busy = 1'b0;
  int cfg_reset_edges = 0;
  bit host_we = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_data = '0;
  realtime req_time = 0;
  realtime ack_time = 0;
  logic [3:0] ctrl_model = 4'hF;
  bit ctrl_pending = 1'b0;
  logic [15:0] reg_lambda[64];
  logic [15:0] reg_qscale[6];

  // figures
  int min_latency = 1 << 30;
  int max_latency = -1;
  int levels_seen = 0;
  int coef_transfers = 0;
  int first_transfer_edge = -1;
  int last_level_edge = -1;
  int window_key = -1;
  int window_first[LANES];
  int window_last[LANES];
  int next_first[LANES];
  bit recording = 1'b0;
  int history_base = 0;
  logic [LANES-1:0] transfer_history[$];
  int lane_first_transfer[LANES];
  int lane_last_transfer[LANES];

  // common tasks

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (t = %0.3f ns, core cycle %0d)", message, $realtime, cycle);
      $finish;
    end
  endtask

  task automatic note(input string message);
    if (!finished) $display("%s", message);
  endtask

  function automatic logic [31:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  function automatic int next_random(inout logic [31:0] state, input int range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % 32'(range));
  endfunction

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

  function automatic int ctx_key(input int case_id, input int set);
    return case_id * 16 + set;
  endfunction

  function automatic string block_name(input int index);
    if (index < 0) return "none";
    if (blocks[index].case_id < 0) return $sformatf("generated block %0d", blocks[index].ordinal);
    if (blocks[index].ordinal < 0) return $sformatf("%s bubble block", case_name[blocks[index].case_id]);
    return $sformatf("%s block %0d", case_name[blocks[index].case_id], blocks[index].ordinal);
  endfunction

  function automatic bit loading_at_edge(input int buffer);
    return buffer_loading[buffer] || buffer_end_edge[buffer] == cycle;
  endfunction

  function automatic bit lanes_drained();
    if (load_active || load_jobs.size() != 0) return 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_items[l].size() != 0 || current_active[l] || drive_valid[l] || gap_left[l] != 0) return 1'b0;
      if (skid_full[l] || in_block[l] || pending_levels[l].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] status_model();
    logic [31:0] value;
    value = '0;
    for (int l = 0; l < LANES; l++) value[l] = proto_model[l];
    value[4] = buffer_loaded[0];
    value[5] = buffer_loaded[1];
    value[6] = buffer_loading[0];
    value[7] = buffer_loading[1];
    return value;
  endfunction

  // clk_core starts low, so edge k falls at (k - 0.5) periods
  function automatic real edge_time(input int edge_index);
    return (real'(edge_index) - 0.5) * period_ns;
  endfunction

  task automatic core_tick();
    @(posedge clk_core);
    #(test_skew);
  endtask

  task automatic cfg_tick();
    @(posedge clk_cfg);
    #(cfg_skew);
  endtask

  // case files

  // bit 64 marks lines that the file did not reach
  task automatic read_hex(input string path);
    int count;
    for (int i = 0; i < HEX_LINES; i++) hex_buffer[i] = {1'b1, 64'h0};
    $readmemh(path, hex_buffer);
    hex_words.delete();
    count = 0;
    while (count < HEX_LINES && !hex_buffer[count][64]) begin
      hex_words.push_back(hex_buffer[count][63:0]);
      count++;
    end
    if (count == 0) fail($sformatf("cannot read %s", path));
  endtask

  // appends the blocks of one blocks file to the block table
  task automatic parse_blocks(input string path, input int case_id, output int first, output int count);
    int index;
    logic [31:0] header;
    block_t block;
    read_hex(path);
    first = blocks.size();
    count = 0;
    index = 0;
    while (!finished) begin
      if (index >= hex_words.size()) begin
        fail($sformatf("%s ends without E0000000", path));
        return;
      end
      header = hex_words[index][31:0];
      if (header == 32'hE000_0000) break;
      if (header[31:28] != 4'hB) begin
        fail($sformatf("%s line %0d: %08h is not a block header", path, index + 1, header));
        return;
      end
      block.case_id = case_id;
      block.ordinal = count;
      block.set = int'(header[27:24]);
      block.size = int'(header[23:20]);
      block.comp = int'(header[19:18]);
      block.qp = int'(header[17:12]);
      block.lane = int'(header[11:10]);
      block.last = int'(header[9:0]);
      block.base = coef_mem.size();
      if (index + block.last + 2 > hex_words.size()) begin
        fail($sformatf("%s: block %0d is cut short", path, count));
        return;
      end
      for (int n = 0; n <= block.last; n++) begin
        coef_mem.push_back(hex_words[index + 1 + n][15:0]);
        level_mem.push_back(hex_words[index + 1 + n][31:16]);
      end
      blocks.push_back(block);
      index += block.last + 2;
      count++;
    end
  endtask

  task automatic load_case(input string name, output int id);
    string dir;
    int first;
    int count;
    dir = {"tests/cases/", name, "/"};
    id = case_name.size();
    case_name.push_back(name);

    read_hex({dir, "config.hex"});
    if (hex_words.size() != CONFIG_ENTRIES) begin
      fail($sformatf("%sconfig.hex has %0d entries, %0d expected", dir, hex_words.size(), CONFIG_ENTRIES));
      return;
    end
    foreach (hex_words[i]) config_mem.push_back(hex_words[i][15:0]);

    read_hex({dir, "contexts.hex"});
    if (hex_words.size() == 0 || hex_words.size() % CTX_WORDS != 0) begin
      fail($sformatf("%scontexts.hex has %0d words, not a multiple of %0d", dir, hex_words.size(), CTX_WORDS));
      return;
    end
    case_ctx_base.push_back(ctx_mem.size());
    case_sets.push_back(hex_words.size() / CTX_WORDS);
    foreach (hex_words[i]) ctx_mem.push_back(hex_words[i]);

    parse_blocks({dir, "blocks.hex"}, id, first, count);
    case_first_block.push_back(first);
    case_block_count.push_back(count);
    for (int b = first; b < first + count; b++) begin
      if (blocks[b].set >= case_sets[id])
        fail($sformatf("%s names context set %0d of %0d", block_name(b), blocks[b].set, case_sets[id]));
      if (blocks[b].size > 10 || blocks[b].last >= (1 << blocks[b].size))
        fail($sformatf("%s: coef_last %0d does not fit coef_size %0d", block_name(b), blocks[b].last, blocks[b].size));
    end
    note($sformatf("case %s: %0d blocks, %0d context sets", name, count, case_sets[id]));
  endtask

  // a context set of zero words: every 0 bin costs nothing and every 1 bin 112
  task automatic make_zero_contexts();
    if (zero_ctx_base >= 0) return;
    zero_ctx_base = ctx_mem.size();
    repeat (CTX_WORDS) ctx_mem.push_back(64'h0);
  endtask

  // Generated blocks at QP 4 for runs that change LAMBDA[4] or QSCALE[4]. With
  // LAMBDA 0 every rate costs nothing, and a coefficient of 4m steps has an exact
  // even Q0 level 2m, so the path through state 0 is the only one of zero cost and
  // the level is c/2 (c/4 at half scale). With LAMBDA 0xFFFF and the zero context
  // set a nonzero level costs at least 262,140 against at most 2,048 of distortion
  // for level 0 (|c| <= 40), so every level is 0.
  task automatic make_block(input int count, input bit wide, input int divisor, output int index);
    block_t block;
    int value;
    block.case_id = -1;
    block.ordinal = blocks.size();
    block.lane = 0;
    block.set = 0;
    block.size = $clog2(count);
    block.comp = 0;
    block.qp = 4;
    block.last = count - 1;
    block.base = coef_mem.size();
    for (int n = 0; n < count; n++) begin
      if (wide) value = (n == 5) ? -32768 : 8 * (((n * 97 + 13) % 8191) - 4095);
      else value = 4 * (((n * 7 + 3) % 21) - 10);
      coef_mem.push_back(16'(value));
      level_mem.push_back(divisor == 0 ? 16'h0 : 16'(value / divisor));
    end
    index = blocks.size();
    blocks.push_back(block);
  endtask

  // core-side bookkeeping

  task automatic flush_core_model();
    for (int l = 0; l < LANES; l++) begin
      pending_levels[l].delete();
      lane_items[l].delete();
      skid_full[l] = 1'b0;
      in_block[l] = 1'b0;
      table_current[l] = 1'b0;
      table_buffer[l] = -1;
      proto_model[l] = 1'b0;
      current_active[l] = 1'b0;
      gap_left[l] = 0;
      level_held[l] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      buffer_loading[b] = 1'b0;
      buffer_loaded[b] = 1'b0;
      buffer_ready_key[b] = -1;
      buffer_start_edge[b] = -100;
      buffer_end_edge[b] = -100;
      queued_key[b] = -1;
    end
    load_jobs.delete();
    load_active = 1'b0;
    load_paused = 1'b0;
    outstanding.delete();
    key_started.delete();
    ctrl_model = 4'hF;
    for (int q = 0; q < 64; q++) reg_lambda[q] = LAMBDA_DEFAULT;
    for (int i = 0; i < 6; i++) reg_qscale[i] = qscale_default(i);
    flushed = 1'b1;
  endtask

  task automatic push_expect(input int l);
    expect_t entry;
    entry.level = level_mem[block_base[l] + block_index[l]];
    entry.first = (block_index[l] == 0);
    entry.last = (block_index[l] == block_total[l] - 1);
    entry.load_edge = cycle;
    entry.key = block_key[l];
    entry.block = block_id[l];
    entry.index = block_index[l];
    pending_levels[l].push_back(entry);
    block_index[l]++;
    if (block_index[l] == block_total[l]) in_block[l] = 1'b0;
  endtask

  // a word reaches the port register of lane l at this edge
  task automatic engine_take(input int l, input word_t w, input bit waited);
    if (in_block[l]) begin
      if (w.first) proto_model[l] = 1'b1;
      push_expect(l);
    end else if (w.first) begin
      in_block[l] = 1'b1;
      block_index[l] = 0;
      block_total[l] = w.total;
      block_base[l] = w.level_base;
      block_key[l] = w.key;
      block_id[l] = w.block;
      key_started[w.key] = 1'b1;
      if (w.key == window_key && window_first[l] < 0) window_first[l] = cycle;
      if (w.key != window_key && window_first[l] >= 0 && next_first[l] < 0) next_first[l] = cycle;
      block_starts[l]++;
      if (first_start_edge[l] < 0) first_start_edge[l] = cycle;
      last_start_edge[l] = cycle;
      last_start_waited[l] = waited;
      push_expect(l);
    end else begin
      proto_model[l] = 1'b1;
    end
  endtask

  function automatic bit admit_unclear(input int buffer);
    int since_load;
    since_load = cycle - buffer_start_edge[buffer];
    return ctrl_pending || (since_load >= 0 && since_load <= 1);
  endfunction

  // ctx_ready low for a whole pass inside [from, now]; back-to-back passes may merge into one run
  function automatic bit ctx_low_window(input int from);
    int low_start;
    for (int r = 0; r < ctx_run_start.size(); r++) begin
      low_start = (ctx_run_start[r] > from) ? ctx_run_start[r] : from;
      if (ctx_run_end[r] - low_start + 1 >= TABLE_ROWS) return 1'b1;
    end
    if (ctx_low_start >= 0) begin
      low_start = (ctx_low_start > from) ? ctx_low_start : from;
      if (cycle - low_start >= TABLE_ROWS) return 1'b1;
    end
    return 1'b0;
  endfunction

  // first word of a block taken straight into the port register
  task automatic check_straight(input int l, input word_t w);
    if (admit_unclear(w.buffer)) return;
    if (!ctrl_model[l])
      fail($sformatf("lane %0d: %s admitted while engine %0d is disabled", l, block_name(w.block), l));
    if (loading_at_edge(w.buffer))
      fail($sformatf("lane %0d: %s admitted while buffer %0d is loading", l, block_name(w.block), w.buffer));
    if (!(table_current[l] && table_buffer[l] == w.buffer))
      fail($sformatf("lane %0d: %s admitted without a converted table for buffer %0d", l, block_name(w.block), w.buffer));
  endtask

  // first word of a block held in the skid register
  task automatic check_wait(input int l, input word_t w);
    if (admit_unclear(w.buffer)) return;
    if (ctrl_model[l] && !loading_at_edge(w.buffer) && table_current[l] && table_buffer[l] == w.buffer)
      fail($sformatf("lane %0d: %s waited although engine, table and buffer %0d were ready", l, block_name(w.block), w.buffer));
  endtask

  // a waiting first word leaves the skid register at this edge
  task automatic check_waited_load(input int l);
    word_t w;
    int from;
    w = skid_word[l];
    if (!ctrl_pending && !ctrl_model[l])
      fail($sformatf("lane %0d: %s left the skid register while engine %0d is disabled", l, block_name(w.block), l));
    if (loading_at_edge(w.buffer))
      fail($sformatf("lane %0d: %s left the skid register while buffer %0d is loading", l, block_name(w.block), w.buffer));
    if (buffer_ready_key[w.buffer] < 0 && !buffer_loaded[w.buffer])
      fail($sformatf("lane %0d: %s admitted on buffer %0d, which was never loaded", l, block_name(w.block), w.buffer));
    if (!(table_current[l] && table_buffer[l] == w.buffer)) begin
      from = (skid_edge[l] > buffer_end_edge[w.buffer]) ? skid_edge[l] : buffer_end_edge[w.buffer];
      if (cycle - from < TABLE_ROWS)
        fail($sformatf("lane %0d: %s admitted %0d cycles after it could ask for a pass of buffer %0d",
                       l, block_name(w.block), cycle - from, w.buffer));
      if (!ctx_low_window(from - 1))
        fail($sformatf("lane %0d: %s admitted without ctx_ready low for a %0d-cycle pass", l, block_name(w.block), TABLE_ROWS));
      table_current[l] = 1'b1;
      table_buffer[l] = w.buffer;
    end
  endtask

  task automatic record_transfer(input int l, input word_t w);
    coef_transfers++;
    if (first_transfer_edge < 0) first_transfer_edge = cycle;
    if (lane_first_transfer[l] < 0) lane_first_transfer[l] = cycle;
    lane_last_transfer[l] = cycle;
    if (w.key == window_key && !w.stray) window_last[l] = cycle;
    if (w.probe) probe_edge[l] = cycle;
    last_progress = cycle;
  endtask

  task automatic lane_edge(input int l, input bit took, input bit ready_now);
    word_t w;
    if (skid_full[l]) begin
      if (ready_now) begin
        check_waited_load(l);
        skid_full[l] = 1'b0;
        engine_take(l, skid_word[l], 1'b1);
      end
      return;
    end
    if (took) begin
      w = drive_word[l];
      record_transfer(l, w);
      if (ready_now) begin
        if (w.first && !in_block[l]) check_straight(l, w);
        engine_take(l, w, 1'b0);
      end else begin
        if (in_block[l])
          fail($sformatf("lane %0d: coef_ready fell inside %s", l, block_name(block_id[l])));
        if (!w.first)
          fail($sformatf("lane %0d: a word without coef_first was held in the skid register", l));
        check_wait(l, w);
        skid_full[l] = 1'b1;
        skid_word[l] = w;
        skid_edge[l] = cycle;
      end
    end else begin
      if (!ready_now && cycle > ready_grace_until)
        fail($sformatf("lane %0d: coef_ready is low with an empty skid register", l));
      if (in_block[l]) begin
        if (!drive_bubble[l])
          fail($sformatf("lane %0d: the bench left a gap inside %s", l, block_name(block_id[l])));
        proto_model[l] = 1'b1;
        push_expect(l);
      end
    end
  endtask

  task automatic check_level(input int l, input bit lenient);
    expect_t entry;
    logic [15:0] got;
    int latency;
    if (lenient) begin
      while (pending_levels[l].size() != 0 && pending_levels[l][0].load_edge + LATENCY < cycle) void'(pending_levels[l].pop_front());
      if (!lvl_valid[l] || pending_levels[l].size() == 0 || pending_levels[l][0].load_edge + LATENCY != cycle) return;
    end
    got = lvl_data[16*l +: 16];
    if (lvl_valid[l]) begin
      if (pending_levels[l].size() == 0)
        fail($sformatf("lane %0d: level %04h with no block in flight", l, got));
      entry = pending_levels[l][0];
      latency = cycle - entry.load_edge;
      if (latency != LATENCY)
        fail($sformatf("lane %0d: %s coefficient %0d: level after %0d cycles, LATENCY is %0d",
                       l, block_name(entry.block), entry.index, latency, LATENCY));
      if (got !== entry.level || lvl_first[l] !== entry.first || lvl_last[l] !== entry.last)
        fail($sformatf("lane %0d: %s coefficient %0d: level %04h first %0b last %0b, expected %04h first %0b last %0b",
                       l, block_name(entry.block), entry.index, got, lvl_first[l], lvl_last[l],
                       entry.level, entry.first, entry.last));
      void'(pending_levels[l].pop_front());
      level_held[l] = 1'b1;
      held_level[l] = got;
      if (latency < min_latency) min_latency = latency;
      if (latency > max_latency) max_latency = latency;
      levels_seen++;
      last_level_edge = cycle;
      last_progress = cycle;
      if (entry.first && outstanding.exists(entry.key)) outstanding[entry.key]--;
    end else if (pending_levels[l].size() != 0 && pending_levels[l][0].load_edge + LATENCY <= cycle) begin
      entry = pending_levels[l][0];
      fail($sformatf("lane %0d: %s coefficient %0d: no level %0d cycles after its load",
                     l, block_name(entry.block), entry.index, cycle - entry.load_edge));
    end else if (level_held[l] && got !== held_level[l]) begin
      fail($sformatf("lane %0d: lvl_data changed from %04h to %04h with lvl_valid low", l, held_level[l], got));
    end
  endtask

  task automatic ctx_accept();
    int b;
    b = load_job.buffer;
    if (load_word == 0) begin
      buffer_loading[b] = 1'b1;
      buffer_ready_key[b] = -1;
      buffer_start_edge[b] = cycle;
      for (int l = 0; l < LANES; l++)
        if (table_buffer[l] == b) table_current[l] = 1'b0;
    end
    if (load_word == CTX_WORDS - 1) begin
      buffer_loading[b] = 1'b0;
      buffer_loaded[b] = 1'b1;
      buffer_ready_key[b] = load_job.key;
      buffer_end_edge[b] = cycle;
      load_active = 1'b0;
    end
    load_word++;
    last_progress = cycle;
  endtask

  task automatic track_ctx_ready(input bit ready_now);
    if (!ready_now) begin
      if (ctx_low_start < 0) ctx_low_start = cycle;
    end else if (ctx_low_start >= 0) begin
      if (cycle - ctx_low_start >= TABLE_ROWS) begin
        ctx_run_start.push_back(ctx_low_start);
        ctx_run_end.push_back(cycle - 1);
      end
      ctx_low_start = -1;
    end
  endtask

  // sources

  task automatic idle_lane(input int l);
    logic [31:0] noise;
    noise = junk();
    coef_valid[l] = 1'b0;
    coef_data[16*l +: 16] = noise[15:0];
    coef_first[l] = noise[16];
    coef_size[4*l +: 4] = noise[20:17];
    coef_comp[2*l +: 2] = noise[22:21];
    coef_qp[6*l +: 6] = noise[28:23];
    coef_last[10*l +: 10] = {noise[31:29], noise[6:0]};
    coef_ctx[l] = noise[7];
    drive_valid[l] = 1'b0;
  endtask

  task automatic present_word(input int l);
    item_t item;
    block_t block;
    word_t w;
    logic [31:0] noise;
    item = current_item[l];
    noise = junk();
    w = '{default: 0};
    w.probe = (item.present == WHEN_CTX_LAST) && current_word[l] == 0;
    if (item.kind == ITEM_STRAY) begin
      w.stray = 1'b1;
      w.block = -1;
      coef_data[16*l +: 16] = noise[15:0];
      coef_first[l] = 1'b0;
      coef_size[4*l +: 4] = 4'd0;
      coef_comp[2*l +: 2] = 2'd0;
      coef_qp[6*l +: 6] = 6'd0;
      coef_last[10*l +: 10] = 10'd0;
      coef_ctx[l] = 1'b0;
    end else begin
      block = blocks[item.block];
      w.first = (current_word[l] == 0) || (current_word[l] == item.first_at);
      w.block = item.block;
      w.index = current_word[l];
      w.total = block.last + 1;
      w.level_base = item.level_base;
      w.key = item.key;
      w.buffer = item.buffer;
      coef_data[16*l +: 16] = coef_mem[block.base + current_word[l]];
      coef_first[l] = w.first;
      if (current_word[l] == 0) begin
        coef_size[4*l +: 4] = 4'(block.size);
        coef_comp[2*l +: 2] = 2'(block.comp);
        coef_qp[6*l +: 6] = 6'(block.qp);
        coef_last[10*l +: 10] = 10'(block.last);
        coef_ctx[l] = 1'(item.buffer);
      end else begin
        // the descriptor is sampled only with the block's first word
        coef_size[4*l +: 4] = ~4'(block.size);
        coef_comp[2*l +: 2] = ~2'(block.comp);
        coef_qp[6*l +: 6] = ~6'(block.qp);
        coef_last[10*l +: 10] = ~10'(block.last);
        coef_ctx[l] = ~1'(item.buffer);
      end
    end
    coef_valid[l] = 1'b1;
    drive_valid[l] = 1'b1;
    drive_word[l] = w;
  endtask

  function automatic bit may_present(input item_t item, input bit ctx_last_next);
    case (item.present)
      WHEN_NOW: return 1'b1;
      WHEN_CTX_LAST: return ctx_last_next && load_job.buffer == item.buffer;
      default: return buffer_ready_key[item.buffer] == item.key;
    endcase
  endfunction

  function automatic int item_words(input item_t item);
    if (item.kind == ITEM_STRAY) return 1;
    return blocks[item.block].last + 1;
  endfunction

  task automatic drive_lane(input int l, input bit took, input bit ctx_last_next);
    item_t item;
    drive_bubble[l] = 1'b0;
    if (core_in_reset && !flushed) begin
      idle_lane(l);
      return;
    end
    if (drive_valid[l] && !took) return;
    if (drive_valid[l] && current_active[l]) current_word[l]++;
    drive_valid[l] = 1'b0;
    forever begin
      if (!current_active[l]) begin
        if (gap_left[l] > 0) begin
          gap_left[l]--;
          idle_lane(l);
          return;
        end
        if (lane_items[l].size() == 0) begin
          idle_lane(l);
          return;
        end
        item = lane_items[l][0];
        if (item.kind == ITEM_GAP) begin
          void'(lane_items[l].pop_front());
          gap_left[l] = item.gap;
          continue;
        end
        if (item.kind == ITEM_BLOCK && !may_present(item, ctx_last_next)) begin
          idle_lane(l);
          return;
        end
        void'(lane_items[l].pop_front());
        current_item[l] = item;
        current_active[l] = 1'b1;
        current_word[l] = 0;
        current_bubbled[l] = 1'b0;
      end
      if (current_word[l] >= item_words(current_item[l])) begin
        current_active[l] = 1'b0;
        continue;
      end
      if (current_item[l].bubble_at == current_word[l] && !current_bubbled[l]) begin
        current_bubbled[l] = 1'b1;
        drive_bubble[l] = 1'b1;
        idle_lane(l);
        return;
      end
      present_word(l);
      return;
    end
  endtask

  task automatic idle_ctx();
    logic [31:0] noise;
    noise = junk();
    ctx_valid = 1'b0;
    ctx_data = {noise, ~noise};
    ctx_buf = noise[3];
    ctx_last = noise[9];
    ctx_drive_valid = 1'b0;
  endtask

  task automatic drive_ctx(input bit took);
    if (core_in_reset && !flushed) begin
      idle_ctx();
      return;
    end
    if (ctx_drive_valid && !took) return;
    ctx_drive_valid = 1'b0;
    if (!load_active) begin
      if (load_jobs.size() == 0) begin
        idle_ctx();
        return;
      end
      load_job = load_jobs.pop_front();
      load_active = 1'b1;
      load_word = 0;
      load_resume = 1'b0;
    end
    if (load_word == load_job.pause_at && !load_resume) begin
      load_paused = 1'b1;
      idle_ctx();
      return;
    end
    load_paused = 1'b0;
    ctx_valid = 1'b1;
    ctx_data = ctx_mem[load_job.base + load_word];
    // ctx_buf is sampled with the first word only
    ctx_buf = (load_word == 0) ? 1'(load_job.buffer) : ~1'(load_job.buffer);
    ctx_last = (load_word == CTX_WORDS - 1);
    ctx_drive_valid = 1'b1;
  endtask

  task automatic dump_state();
    for (int l = 0; l < LANES; l++)
      note($sformatf("  lane %0d: items %0d active %0b word %0d skid %0b in_block %0b expected %0d ready %0b table %0d/%0b",
                     l, lane_items[l].size(), current_active[l], current_word[l], skid_full[l], in_block[l],
                     pending_levels[l].size(), coef_ready[l], table_buffer[l], table_current[l]));
    note($sformatf("  loader: active %0b word %0d jobs %0d paused %0b ctx_ready %0b ctrl %h",
                   load_active, load_word, load_jobs.size(), load_paused, ctx_ready, ctrl_model));
  endtask

  // core step

  // Runs once per clk_core edge, after the edge. Values sampled here are the ones
  // registered at this edge; a transfer happened at this edge when the word was
  // presented and coef_ready was high in the cycle before it.
  task automatic core_step();
    logic [LANES-1:0] took;
    logic [LANES-1:0] ready_now;
    logic ctx_took;
    logic ctx_ready_now;
    bit ctx_last_next;
    bit normal;
    int since;

    cycle++;
    for (int l = 0; l < LANES; l++) took[l] = drive_valid[l] && ready_seen[l];
    ctx_took = ctx_drive_valid && ctx_ready_seen;
    ready_now = coef_ready;
    ctx_ready_now = ctx_ready;
    normal = 1'b1;

    if (!core_in_reset && !rst_core_n) begin
      // assertion seen: this edge still counts, the sources stop from here
      core_in_reset = 1'b1;
      core_reset_edge = cycle;
      core_release_edge = -1;
      flushed = 1'b0;
    end else if (core_in_reset) begin
      // The reset acts through two asynchronous and two plain synchronizer
      // flops, so levels may still leave at the first two edges after the
      // assertion. From the third edge on nothing may leave or be accepted.
      normal = 1'b0;
      since = cycle - core_reset_edge;
      if (since <= 2) begin
        for (int l = 0; l < LANES; l++) check_level(l, 1'b1);
      end else begin
        if (!flushed) flush_core_model();
        if (rst_core_n && core_release_edge < 0) core_release_edge = cycle;
        if (core_release_edge < 0 || cycle <= core_release_edge + 2) begin
          if (ready_now != '0 || ctx_ready_now || lvl_valid != '0)
            fail($sformatf("core reset: coef_ready %b ctx_ready %b lvl_valid %b, all must be low",
                           ready_now, ctx_ready_now, lvl_valid));
        end else begin
          core_in_reset = 1'b0;
          ready_grace_until = core_release_edge + READY_GRACE;
          normal = 1'b1;
        end
      end
    end

    if (normal) begin
      if (ctx_took) ctx_accept();
      for (int l = 0; l < LANES; l++) lane_edge(l, took[l], ready_now[l]);
      for (int l = 0; l < LANES; l++) check_level(l, 1'b0);
      track_ctx_ready(ctx_ready_now);
      if (cycle == ready_grace_until && !ctx_ready_now)
        fail("ctx_ready did not rise after the core reset");
      if (recording) transfer_history.push_back(took);
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      note("no transfer and no level for too long:");
      dump_state();
      fail("watchdog: no progress");
    end
    if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit");

    drive_ctx(ctx_took);
    ctx_last_next = ctx_drive_valid && load_word == CTX_WORDS - 1 && ctx_ready_now;
    for (int l = 0; l < LANES; l++) drive_lane(l, took[l], ctx_last_next);
    for (int l = 0; l < LANES; l++) ready_seen[l] = ready_now[l];
    ctx_ready_seen = ctx_ready_now;
  endtask

  // configuration host

  task automatic cfg_monitor();
    if (!rst_cfg_n) cfg_reset_edges++;
    else cfg_reset_edges = 0;
    // the first count is the edge before the assertion; the reset acts from the third edge after it
    if (cfg_reset_edges >= 4 && cfg_ack) fail("cfg_ack high during the configuration reset");
    if (cfg_checks_on && rst_cfg_n && !cfg_busy && cfg_ack) fail("cfg_ack high without a request");
  endtask

  task automatic cfg_raise(input bit we, input logic [15:0] addr, input logic [31:0] data);
    cfg_tick();
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_busy = 1'b1;
    host_we = we;
    host_addr = addr;
    host_data = data;
    req_time = $realtime;
    if (we && addr == ADDR_CTRL) ctrl_pending = 1'b1;
  endtask

  // the register model follows a write once it is acknowledged, except when the
  // acknowledge arrives inside a core reset, which returns the register to its default
  task automatic commit_write();
    int index;
    if (host_we && host_addr == ADDR_CTRL) ctrl_pending = 1'b0;
    if (!host_we || !rst_core_n) return;
    if (host_addr == ADDR_CTRL) ctrl_model = host_data[3:0];
    else if (host_addr == ADDR_STATUS) begin
      for (int l = 0; l < LANES; l++) if (host_data[l]) proto_model[l] = 1'b0;
    end else if (host_addr >= ADDR_QSCALE && host_addr < ADDR_QSCALE + 16'd24 && host_addr[1:0] == 2'b00) begin
      index = int'(16'(host_addr - ADDR_QSCALE)) / 4;
      reg_qscale[index] = host_data[15:0];
    end else if (host_addr >= ADDR_LAMBDA && host_addr < ADDR_LAMBDA + 16'd256 && host_addr[1:0] == 2'b00) begin
      index = int'(16'(host_addr - ADDR_LAMBDA)) / 4;
      reg_lambda[index] = host_data[15:0];
    end
  endtask

  task automatic cfg_wait_ack(output logic [31:0] rdata);
    int count;
    count = 0;
    forever begin
      cfg_tick();
      if (cfg_ack) break;
      count++;
      if (count > CFG_TIMEOUT) fail($sformatf("no cfg_ack for the access to %04h", host_addr));
    end
    ack_time = $realtime;
    rdata = cfg_rdata;
    last_progress = cycle;
    commit_write();
  endtask

  task automatic cfg_drop();
    logic [31:0] noise;
    noise = junk();
    cfg_req = 1'b0;
    cfg_we = noise[0];
    cfg_addr = noise[31:16];
    cfg_wdata = ~noise;
  endtask

  task automatic cfg_wait_ack_low();
    int count;
    count = 0;
    forever begin
      cfg_tick();
      if (!cfg_ack) break;
      count++;
      if (count > CFG_TIMEOUT) fail($sformatf("cfg_ack stayed high after the access to %04h", host_addr));
    end
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    cfg_raise(we, addr, wdata);
    cfg_wait_ack(rdata);
    // hold the request one more cycle so the acknowledge and read data can be seen to stay
    cfg_tick();
    if (!cfg_ack) fail($sformatf("cfg_ack fell while cfg_req was high (address %04h)", addr));
    if (!we && cfg_rdata !== rdata) fail($sformatf("cfg_rdata changed while cfg_ack was high (address %04h)", addr));
    cfg_drop();
    cfg_wait_ack_low();
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic cfg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== expected) fail($sformatf("%s: read %08h from %04h, expected %08h", what, value, addr, expected));
  endtask

  function automatic logic [15:0] spot_value(input int index);
    return 16'(index * 1031 + 7) ^ 16'h5A00;
  endfunction

  function automatic logic [15:0] lambda_addr(input int q);
    return ADDR_LAMBDA + 16'(4 * q);
  endfunction

  function automatic logic [15:0] qscale_addr(input int i);
    return ADDR_QSCALE + 16'(4 * i);
  endfunction

  // write the entries of a case's config.hex that differ from the registers
  task automatic apply_config(input int c);
    logic [15:0] value;
    for (int q = 0; q < 64; q++) begin
      value = config_mem[c * CONFIG_ENTRIES + q];
      if (value != reg_lambda[q]) cfg_write(lambda_addr(q), {16'h0, value});
    end
    for (int i = 0; i < 6; i++) begin
      value = config_mem[c * CONFIG_ENTRIES + 64 + i];
      if (value != reg_qscale[i]) cfg_write(qscale_addr(i), {16'h0, value});
    end
  endtask

  task automatic check_defaults(input string what);
    cfg_expect(ADDR_ID, ID_VALUE, {what, ", ID"});
    cfg_expect(ADDR_CTRL, 32'h0000_000F, {what, ", CTRL"});
    for (int i = 0; i < 6; i++) cfg_expect(qscale_addr(i), {16'h0, qscale_default(i)}, {what, ", QSCALE"});
    for (int q = 0; q < 64; q++) cfg_expect(lambda_addr(q), {16'h0, LAMBDA_DEFAULT}, {what, ", LAMBDA"});
  endtask

  task automatic expect_status(input string what);
    cfg_expect(ADDR_STATUS, status_model(), what);
  endtask

  // run control

  task automatic start_run();
    for (int l = 0; l < LANES; l++) begin
      lane_first_transfer[l] = -1;
      lane_last_transfer[l] = -1;
      window_first[l] = -1;
      window_last[l] = -1;
      next_first[l] = -1;
      probe_edge[l] = -1;
      block_starts[l] = 0;
      last_start_edge[l] = -1;
      first_start_edge[l] = -1;
      last_start_waited[l] = 1'b0;
      ready_seen[l] = 1'b0;
      drive_valid[l] = 1'b0;
      drive_bubble[l] = 1'b0;
      current_bubbled[l] = 1'b0;
      current_word[l] = 0;
      skid_edge[l] = -1;
      block_index[l] = 0;
      block_total[l] = 0;
      block_base[l] = 0;
      block_key[l] = -1;
      block_id[l] = -1;
    end
    flush_core_model();
    junk_state = 32'h9E37_79B9 ^ 32'(seed);

    // both resets from the start; the core step takes the first edges as reset edges
    #(0.1);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = 0;
    core_release_edge = -1;
    flushed = 1'b0;
    repeat (RESET_HOLD) core_tick();
    cfg_tick();
    rst_cfg_n = 1'b1;
    core_tick();
    rst_core_n = 1'b1;
    while (core_in_reset || cycle <= ready_grace_until) core_tick();
    repeat (4) cfg_tick();
    cfg_checks_on = 1'b1;
  endtask

  task automatic core_reset_pulse_start();
    core_tick();
    rst_core_n = 1'b0;
    flushed = 1'b0;
    core_reset_count++;
  endtask

  task automatic core_reset_release();
    core_tick();
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core_recovered();
    while (core_in_reset || cycle <= ready_grace_until) core_tick();
  endtask

  task automatic wait_drained();
    core_tick();
    while (!lanes_drained()) core_tick();
    repeat (8) core_tick();
  endtask

  task automatic enqueue_load(input int key, input int buffer, input int pause_at);
    load_t job;
    job.key = key;
    job.buffer = buffer;
    job.pause_at = pause_at;
    if (key == ZERO_KEY) job.base = zero_ctx_base;
    else job.base = case_ctx_base[key / 16] + CTX_WORDS * (key % 16);
    load_jobs.push_back(job);
    queued_key[buffer] = key;
  endtask

  task automatic wait_loaded(input int buffer, input int key);
    while (buffer_ready_key[buffer] != key) core_tick();
  endtask

  task automatic wait_paused();
    while (!load_paused) core_tick();
  endtask

  task automatic push_item(input int l, input item_t item);
    lane_items[l].push_back(item);
  endtask

  function automatic item_t block_item(input int b, input int buffer, input int present);
    item_t item;
    item.kind = ITEM_BLOCK;
    item.block = b;
    item.level_base = blocks[b].base;
    item.key = (blocks[b].case_id < 0) ? -1 : ctx_key(blocks[b].case_id, blocks[b].set);
    item.buffer = buffer;
    item.gap = 0;
    item.bubble_at = -1;
    item.first_at = -1;
    item.present = present;
    return item;
  endfunction

  function automatic item_t case_item(input int b);
    return block_item(b, blocks[b].set % 2, WHEN_LOADED);
  endfunction

  function automatic item_t gap_item(input int cycles);
    item_t item;
    item = '{default: -1};
    item.kind = ITEM_GAP;
    item.gap = cycles;
    return item;
  endfunction

  function automatic item_t stray_item();
    item_t item;
    item = '{default: -1};
    item.kind = ITEM_STRAY;
    item.present = WHEN_NOW;
    return item;
  endfunction

  function automatic bit lane_needs(input int key);
    for (int l = 0; l < LANES; l++) begin
      if (lane_items[l].size() != 0 && lane_items[l][0].kind == ITEM_BLOCK && lane_items[l][0].key == key) return 1'b1;
      if (skid_full[l] && skid_word[l].key == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Loads every context set that the queued case blocks name, in order, each
  // into buffer set mod 2. A set is loaded while the blocks of the set before
  // it run, as the encoder does, and only once every block on the buffer's old
  // contents has shown its first level.
  task automatic auto_load(input int c, input bit [15:0] used);
    int key;
    int b;
    int previous;
    previous = -1;
    for (int s = 0; s < 16; s++) begin
      if (!used[s]) continue;
      key = ctx_key(c, s);
      b = s % 2;
      if (previous >= 0)
        while (!key_started.exists(previous) && lane_needs(previous)) core_tick();
      previous = key;
      if (queued_key[b] == key) continue;
      while (queued_key[b] >= 0 && outstanding.exists(queued_key[b]) && outstanding[queued_key[b]] > 0) core_tick();
      enqueue_load(key, b, -1);
    end
  endtask

  // queue lists of case blocks on the lanes, load their context sets and wait for every level
  int lane_list[LANES][$];
  bit play_busy = 1'b0;

  task automatic play(input int c, input int gap_max);
    bit [15:0] used;
    logic [31:0] state;
    int key;
    int high_set;
    used = '0;
    for (int l = 0; l < LANES; l++) begin
      high_set = 0;
      state = 32'h2545_F491 ^ 32'(seed * 7919 + l * 104729);
      foreach (lane_list[l][i]) begin
        int b;
        b = lane_list[l][i];
        if (blocks[b].set + 2 <= high_set)
          fail($sformatf("lane %0d: %s comes after context set %0d was reloaded", l, block_name(b), high_set));
        if (blocks[b].set > high_set) high_set = blocks[b].set;
        used[blocks[b].set] = 1'b1;
        key = ctx_key(c, blocks[b].set);
        if (outstanding.exists(key)) outstanding[key]++;
        else outstanding[key] = 1;
        if (gap_max > 0 && i > 0) push_item(l, gap_item(next_random(state, gap_max + 1)));
        push_item(l, case_item(b));
      end
    end
    fork
      auto_load(c, used);
    join_none
    wait_drained();
  endtask

  task automatic lists_from_file(input int c);
    for (int l = 0; l < LANES; l++) lane_list[l].delete();
    for (int b = case_first_block[c]; b < case_first_block[c] + case_block_count[c]; b++)
      lane_list[blocks[b].lane].push_back(b);
  endtask

  task automatic lists_on_all_lanes(input int c);
    for (int l = 0; l < LANES; l++) begin
      lane_list[l].delete();
      for (int b = case_first_block[c]; b < case_first_block[c] + case_block_count[c]; b++)
        lane_list[l].push_back(b);
    end
  endtask

  task automatic finish_pass();
    if (levels_seen == 0) fail("no level was checked");
    if (!lanes_drained()) fail("blocks still in flight at the end of the run");
    if (finished) return;
    note($sformatf("%0d levels checked in %0d core cycles", levels_seen, cycle));
    $display("FIGURE latency_min %0d", min_latency);
    $display("FIGURE latency_max %0d", max_latency);
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // runs

  task automatic test_workload();
    int c;
    int total;
    int start_edge;
    int end_edge;
    int moved;
    int idle_cycles[LANES];
    real throughput;
    real sustained;
    load_case("workload", c);
    start_run();
    apply_config(c);
    lists_from_file(c);
    window_key = ctx_key(c, 0);
    first_transfer_edge = -1;
    recording = 1'b1;
    history_base = cycle + 1;
    play(c, 0);
    recording = 1'b0;

    // steady window: from the last lane's first CTU 0 block start to the first lane's last CTU 0 word
    start_edge = -1;
    end_edge = 1 << 30;
    for (int l = 0; l < LANES; l++) begin
      if (window_first[l] < 0) fail($sformatf("lane %0d carried no block of CTU 0", l));
      if (window_first[l] > start_edge) start_edge = window_first[l];
      if (window_last[l] < end_edge) end_edge = window_last[l];
    end
    if (end_edge - start_edge < 256) fail($sformatf("CTU 0 window of only %0d cycles", end_edge - start_edge));
    moved = 0;
    for (int l = 0; l < LANES; l++) idle_cycles[l] = 0;
    for (int e = start_edge + 1; e <= end_edge; e++)
      for (int l = 0; l < LANES; l++) begin
        if (transfer_history[e - history_base][l]) moved++;
        else idle_cycles[l]++;
      end
    throughput = real'(moved) / (real'(end_edge - start_edge) * period_ns);

    total = 0;
    for (int b = case_first_block[c]; b < case_first_block[c] + case_block_count[c]; b++) total += blocks[b].last + 1;
    if (coef_transfers != total) fail($sformatf("%0d coefficients transferred, the case has %0d", coef_transfers, total));
    sustained = real'(total) / (real'(last_level_edge - first_transfer_edge) * period_ns);
    note($sformatf("workload: %0d coefficients, steady window %0d cycles with %0d transfers, %0d cycles first transfer to last level",
                   total, end_edge - start_edge, moved, last_level_edge - first_transfer_edge));
    note($sformatf("workload: idle cycles in the window per lane %0d %0d %0d %0d",
                   idle_cycles[0], idle_cycles[1], idle_cycles[2], idle_cycles[3]));
    for (int l = 0; l < LANES; l++)
      note($sformatf("workload: lane %0d CTU 0 from cycle %0d to %0d, CTU 1 from %0d to %0d",
                     l, window_first[l], window_last[l], next_first[l], lane_last_transfer[l]));
    note($sformatf("FIGURE throughput_gcps %0.4f", throughput));
    note($sformatf("FIGURE sustained_gcps %0.4f", sustained));
  endtask

  task automatic test_idle();
    int c;
    realtime idle_start;
    realtime idle_end;
    int levels_before;
    load_case("workload", c);
    start_run();
    apply_config(c);
    lists_from_file(c);

    // a few CTU 0 blocks on every lane, then nothing
    for (int l = 0; l < LANES; l++) begin
      while (lane_list[l].size() > 3) void'(lane_list[l].pop_back());
    end
    play(c, 0);

    core_tick();
    idle_start = $realtime;
    levels_before = levels_seen;
    repeat (2100) core_tick();
    idle_end = $realtime;
    if (levels_seen != levels_before) fail("a level appeared during the idle window");

    // the first block after the idle window on every lane
    lists_from_file(c);
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 3; i++) void'(lane_list[l].pop_front());
      while (lane_list[l].size() > 1) void'(lane_list[l].pop_back());
    end
    play(c, 0);
    note($sformatf("FIGURE idle_start_ns %0.3f", idle_start));
    note($sformatf("FIGURE idle_end_ns %0.3f", idle_end));
  endtask

  task automatic test_one_engine();
    int c;
    int words;
    int start_edge;
    load_case("workload", c);
    start_run();
    apply_config(c);
    for (int l = 0; l < LANES; l++) lane_list[l].delete();
    words = 0;
    while (words < 2200 && !finished) begin
      for (int b = case_first_block[c]; b < case_first_block[c] + case_block_count[c] && words < 2200; b++) begin
        if (blocks[b].set != 0) continue;
        lane_list[0].push_back(b);
        words += blocks[b].last + 1;
      end
      if (words == 0) fail("the workload case has no block on context set 0");
    end
    play(c, 0);
    for (int l = 1; l < LANES; l++)
      if (lane_first_transfer[l] >= 0) fail($sformatf("lane %0d transferred during the one-engine run", l));
    start_edge = first_start_edge[0];
    if (lane_last_transfer[0] - start_edge < 2000)
      fail($sformatf("lane 0 was busy for only %0d cycles", lane_last_transfer[0] - start_edge));
    note($sformatf("FIGURE busy_start_ns %0.3f", edge_time(start_edge)));
    note($sformatf("FIGURE busy_end_ns %0.3f", edge_time(lane_last_transfer[0])));
  endtask

  task automatic test_reset_core();
    int c;
    int waiting_block;
    int in_flight;
    int before_count;
    int during_count;
    int after_count;
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] rdata;
    int base;
    int offset;
    realtime t_req;
    realtime t_ack;
    realtime t_assert;
    realtime t_release;
    string outcome;

    load_case("workload", c);
    start_run();
    apply_config(c);
    cfg_write(lambda_addr(63), 32'h0000_4321);
    enqueue_load(ctx_key(c, 0), 0, -1);
    wait_loaded(0, ctx_key(c, 0));
    push_item(3, stray_item());
    wait_drained();
    expect_status("STATUS before the core reset");

    // lanes 0 and 1 busy, lane 2 waiting for buffer 1 (never loaded), lane 3 idle
    lists_from_file(c);
    foreach (lane_list[0][i]) if (blocks[lane_list[0][i]].set == 0) push_item(0, case_item(lane_list[0][i]));
    foreach (lane_list[1][i]) if (blocks[lane_list[1][i]].set == 0) push_item(1, case_item(lane_list[1][i]));
    waiting_block = lane_list[2][0];
    push_item(2, block_item(waiting_block, 1, WHEN_NOW));
    while (!(levels_seen >= 100 && in_block[0] && in_block[1] && skid_full[2])) core_tick();
    in_flight = pending_levels[0].size() + pending_levels[1].size();
    core_reset_pulse_start();
    note($sformatf("reset_core: reset with lanes 0 and 1 inside blocks (%0d levels in flight), lane 2 waiting, lane 3 idle",
                   in_flight));

    // From the third edge after the assertion the core step requires every ready
    // and lvl_valid low and empties its expected levels, so any level of a block
    // that was in flight, during the reset or after it, fails as a level with no
    // block in flight.
    while (!flushed) core_tick();
    push_item(1, block_item(lane_list[1][0], 0, WHEN_NOW));
    push_item(2, block_item(lane_list[2][0], 0, WHEN_NOW));
    enqueue_load(ctx_key(c, 0), 0, 1);
    repeat (RESET_HOLD) core_tick();
    core_reset_release();

    // first clk_cfg cycle after the release: registers back at their defaults
    check_defaults("after the core reset");
    wait_core_recovered();
    if (!skid_full[1] || !skid_full[2] || skid_edge[1] <= core_release_edge || skid_edge[2] <= core_release_edge)
      fail("the first words after the reset were not taken");
    if (!load_paused || load_word != 1) fail("the first context word after the reset was not taken");
    note($sformatf("reset_core: released at cycle %0d, first coefficient and context transfers at cycle %0d and %0d",
                   core_release_edge, skid_edge[1], buffer_start_edge[0]));
    expect_status("STATUS after the core reset");
    apply_config(c);
    load_resume = 1'b1;
    wait_drained();

    // all four engines after the reset
    lists_from_file(c);
    for (int l = 0; l < LANES; l++) begin
      void'(lane_list[l].pop_front());
      while (lane_list[l].size() > 4) void'(lane_list[l].pop_back());
    end
    play(c, 0);

    // Core reset at each offset across a configuration write. A write whose
    // acknowledge the host saw before the assertion, or during the reset, was
    // performed before the reset acted: the core keeps its acknowledge high
    // through the reset, and the reset pulse outlasts the acknowledge
    // synchronizer, so a core-side acknowledge raised before the reset always
    // reaches the host before the release. Such a write must read back as the
    // default. An acknowledge first seen after the release means the core had
    // not acknowledged before the reset, so the write must be served after the
    // release and read back as written. A request raised while the reset is
    // already asserted must not be acknowledged before the release.
    before_count = 0;
    during_count = 0;
    after_count = 0;
    for (int trial = 0; trial < 38; trial++) begin
      offset = trial - 6;
      case (trial % 3)
        0: begin addr = qscale_addr(trial % 6); value = 32'h0000_1000 + 32'(trial); expected = {16'h0, qscale_default(trial % 6)}; end
        1: begin addr = lambda_addr((7 * trial) % 64); value = 32'h0000_0200 + 32'(trial); expected = {16'h0, LAMBDA_DEFAULT}; end
        default: begin addr = ADDR_CTRL; value = (trial % 2 == 0) ? 32'h5 : 32'hA; expected = 32'hF; end
      endcase
      core_tick();
      base = cycle;
      fork
        begin
          while (cycle < base + 12 + offset) core_tick();
          core_reset_pulse_start();
          t_assert = $realtime;
          repeat (40) core_tick();
          core_reset_release();
          t_release = $realtime;
        end
        begin
          while (cycle < base + 12) core_tick();
          cfg_raise(1'b1, addr, value);
          t_req = req_time;
          cfg_wait_ack(rdata);
          t_ack = ack_time;
          cfg_tick();
          if (!cfg_ack) fail($sformatf("offset %0d: cfg_ack fell while cfg_req was high", offset));
          cfg_drop();
          cfg_wait_ack_low();
        end
      join
      wait_core_recovered();
      if (t_ack < t_assert) begin
        outcome = "acknowledged before the reset, lost";
        before_count++;
      end else if (t_ack <= t_release) begin
        if (t_req >= t_assert) fail($sformatf("offset %0d: a request raised during the core reset was acknowledged before the release", offset));
        outcome = "acknowledged during the reset, lost";
        during_count++;
      end else begin
        outcome = "served after the release";
        expected = value;
        after_count++;
      end
      cfg_expect(addr, expected, $sformatf("core reset at offset %0d, write %s", offset, outcome));
      note($sformatf("reset_core: offset %3d cycles, request %0.3f ns, reset %0.3f ns, acknowledge %0.3f ns: %s",
                     offset, t_req, t_assert, t_ack, outcome));
    end
    if (before_count == 0 || after_count == 0)
      fail($sformatf("reset offsets reached %0d lost and %0d served writes, both are needed", before_count, after_count));
    if (ctrl_model != 4'hF) cfg_write(ADDR_CTRL, 32'hF);

    // traffic once more after the sweep
    apply_config(c);
    lists_from_file(c);
    for (int l = 0; l < LANES; l++) while (lane_list[l].size() > 2) void'(lane_list[l].pop_back());
    play(c, 0);
  endtask

  task automatic test_reset_cfg();
    int c;
    logic [31:0] rdata;
    load_case("workload", c);
    start_run();
    apply_config(c);
    cfg_write(lambda_addr(63), 32'h0000_1357);

    lists_from_file(c);
    play_busy = 1'b1;
    fork
      begin
        play(c, 0);
        play_busy = 1'b0;
      end
    join_none
    while (levels_seen < 50) core_tick();

    // idle handshake, reset, then a request in the first clk_cfg cycle after release
    cfg_tick();
    rst_cfg_n = 1'b0;
    repeat (6) cfg_tick();
    rst_cfg_n = 1'b1;
    cfg_expect(lambda_addr(63), 32'h0000_1357, "first request after a configuration reset");

    // write in flight, reset before its acknowledge, request held
    cfg_raise(1'b1, lambda_addr(62), 32'h0000_2468);
    cfg_tick();
    rst_cfg_n = 1'b0;
    repeat (6) cfg_tick();
    rst_cfg_n = 1'b1;
    cfg_wait_ack(rdata);
    cfg_tick();
    if (!cfg_ack) fail("cfg_ack fell while cfg_req was high after the configuration reset");
    cfg_drop();
    cfg_wait_ack_low();
    cfg_expect(lambda_addr(62), 32'h0000_2468, "write held across a configuration reset");

    // read acknowledged, reset while the request is still high
    cfg_raise(1'b0, lambda_addr(63), 32'h0);
    cfg_wait_ack(rdata);
    if (rdata !== 32'h0000_1357) fail($sformatf("read %08h before the configuration reset", rdata));
    rst_cfg_n = 1'b0;
    repeat (6) cfg_tick();
    rst_cfg_n = 1'b1;
    cfg_wait_ack(rdata);
    if (rdata !== 32'h0000_1357) fail($sformatf("read %08h after the configuration reset", rdata));
    cfg_drop();
    cfg_wait_ack_low();

    // request dropped, reset while the acknowledge is still high
    cfg_raise(1'b1, lambda_addr(61), 32'h0000_0ACE);
    cfg_wait_ack(rdata);
    cfg_drop();
    rst_cfg_n = 1'b0;
    repeat (6) cfg_tick();
    rst_cfg_n = 1'b1;
    cfg_busy = 1'b0;
    cfg_expect(lambda_addr(61), 32'h0000_0ACE, "request in the first cycle after a reset that cleared cfg_ack");

    // request dropped by a reset before any acknowledge: the core finishes the write once
    cfg_raise(1'b1, lambda_addr(60), 32'h0000_0BAD);
    cfg_tick();
    cfg_tick();
    cfg_drop();
    rst_cfg_n = 1'b0;
    repeat (8) cfg_tick();
    rst_cfg_n = 1'b1;
    cfg_busy = 1'b0;
    reg_lambda[60] = 16'h0BAD;
    cfg_expect(lambda_addr(60), 32'h0000_0BAD, "write whose request a configuration reset cut");

    // registers on the core side are untouched by the configuration resets
    cfg_expect(lambda_addr(63), 32'h0000_1357, "LAMBDA after the configuration resets");
    for (int q = 0; q < 60; q++) cfg_expect(lambda_addr(q), {16'h0, reg_lambda[q]}, "LAMBDA after the configuration resets");
    if (!play_busy) fail("the traffic ended before the configuration resets were done");
    while (play_busy) core_tick();
  endtask

  task automatic test_config();
    int c;
    int a1;
    int a2;
    int filler;
    int wide_half;
    int wide_quarter;
    int small_half;
    int small_zero;
    logic [15:0] unmapped[6];
    int enable_edge;

    load_case("short", c);
    start_run();

    // defaults, read-only and unmapped addresses
    check_defaults("register defaults");
    expect_status("STATUS default");
    cfg_write(ADDR_ID, 32'h0);
    cfg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    unmapped = '{16'h000C, 16'h0028, 16'h00FC, 16'h0200, 16'h0F00, 16'hFFFC};
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    cfg_expect(ADDR_CTRL, 32'hF, "CTRL after unmapped writes");
    expect_status("STATUS after unmapped writes");
    cfg_expect(qscale_addr(0), {16'h0, qscale_default(0)}, "QSCALE after unmapped writes");
    cfg_expect(lambda_addr(0), {16'h0, LAMBDA_DEFAULT}, "LAMBDA after unmapped writes");
    cfg_expect(lambda_addr(63), {16'h0, LAMBDA_DEFAULT}, "LAMBDA after unmapped writes");

    // every scale and lambda entry holds its own value, in bits 15:0 only
    for (int i = 0; i < 6; i++) cfg_write(qscale_addr(i), {16'hA5A5, spot_value(i + 100)});
    for (int q = 0; q < 64; q++) cfg_write(lambda_addr(q), {16'hDEAD, spot_value(q)});
    for (int i = 0; i < 6; i++) cfg_expect(qscale_addr(i), {16'h0, spot_value(i + 100)}, "QSCALE read back");
    for (int q = 0; q < 64; q++) cfg_expect(lambda_addr(q), {16'h0, spot_value(q)}, "LAMBDA read back");
    cfg_write(ADDR_CTRL, 32'hFFFF_FFF5);
    cfg_expect(ADDR_CTRL, 32'h5, "CTRL read back");
    cfg_write(ADDR_CTRL, 32'hF);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFF0);
    expect_status("STATUS after a write to its read-only bits");

    // case traffic
    apply_config(c);
    lists_from_file(c);
    play(c, 0);
    expect_status("STATUS after traffic");

    // PROTO_ERR is write-1-to-clear. The last access before the stray words is a
    // read of CTRL with cfg_wdata 0, and neither may touch CTRL or the engines.
    cfg_expect(ADDR_CTRL, 32'hF, "CTRL before the stray words");
    push_item(1, stray_item());
    push_item(3, stray_item());
    wait_drained();
    if (!proto_model[1] || !proto_model[3] || proto_model[0] || proto_model[2]) fail("bench: stray words not modelled");
    expect_status("STATUS after stray words on lanes 1 and 3");
    cfg_expect(ADDR_CTRL, 32'hF, "CTRL after a read of CTRL and protocol errors");
    cfg_write(ADDR_STATUS, 32'h2);
    expect_status("STATUS after clearing PROTO_ERR 1");
    cfg_write(ADDR_STATUS, 32'h0);
    expect_status("STATUS after writing 0");
    cfg_write(ADDR_STATUS, 32'h8);
    expect_status("STATUS after clearing PROTO_ERR 3");

    // generated blocks at QP 4 with LAMBDA 0
    cfg_write(lambda_addr(4), 32'h0);
    make_block(128, 1'b0, 2, a1);
    make_block(128, 1'b0, 2, a2);
    make_block(64, 1'b0, 2, filler);
    make_block(128, 1'b1, 2, wide_half);
    make_block(128, 1'b1, 4, wide_quarter);
    make_block(128, 1'b0, 2, small_half);
    make_block(128, 1'b0, 0, small_zero);

    // engine 2 disabled inside a block: the block finishes, the next first word waits
    for (int l = 0; l < LANES; l++) if (l != 2) repeat (6) push_item(l, block_item(filler, 0, WHEN_NOW));
    push_item(2, block_item(a1, 0, WHEN_NOW));
    push_item(2, block_item(a2, 0, WHEN_NOW));
    while (!(in_block[2] && block_id[2] == a1)) core_tick();
    cfg_write(ADDR_CTRL, 32'hB);
    if (!(in_block[2] && block_id[2] == a1)) fail("bench: the CTRL write was not acknowledged inside the block");
    while (!skid_full[2]) core_tick();
    repeat (300) core_tick();
    if (!skid_full[2] || coef_ready[2]) fail("lane 2: the first word did not wait while engine 2 was disabled");
    cfg_write(ADDR_CTRL, 32'hF);
    enable_edge = cycle;
    repeat (12) core_tick();
    if (skid_full[2]) fail("lane 2: the first word still waits after engine 2 was enabled");
    wait_drained();
    note($sformatf("config: engine 2 re-enabled by cycle %0d, its waiting block started at cycle %0d", enable_edge, last_start_edge[2]));

    // a scale change applies from the next block, never to the block in flight
    push_item(0, block_item(wide_half, 0, WHEN_NOW));
    while (!(in_block[0] && block_id[0] == wide_half)) core_tick();
    cfg_write(qscale_addr(4), 32'd8192);
    if (!(in_block[0] && block_id[0] == wide_half)) fail("bench: the QSCALE write was not acknowledged inside the block");
    push_item(0, block_item(wide_quarter, 0, WHEN_NOW));
    wait_drained();
    cfg_write(qscale_addr(4), 32'd16384);
    push_item(0, block_item(wide_half, 0, WHEN_NOW));
    wait_drained();

    // a lambda change applies from the next block, on the zero context set
    make_zero_contexts();
    enqueue_load(ZERO_KEY, 1, -1);
    wait_loaded(1, ZERO_KEY);
    push_item(1, block_item(small_half, 1, WHEN_NOW));
    while (!(in_block[1] && block_id[1] == small_half)) core_tick();
    cfg_write(lambda_addr(4), 32'hFFFF);
    if (!(in_block[1] && block_id[1] == small_half)) fail("bench: the LAMBDA write was not acknowledged inside the block");
    push_item(1, block_item(small_zero, 1, WHEN_NOW));
    wait_drained();
    cfg_write(lambda_addr(4), 32'h0);
    push_item(1, block_item(small_half, 1, WHEN_NOW));
    push_item(3, block_item(small_half, 1, WHEN_NOW));
    wait_drained();
    expect_status("STATUS at the end");
  endtask

  task automatic first_of_set(input int c, input int lane, input int set, input int skip, output int index);
    int found;
    found = 0;
    index = -1;
    for (int b = case_first_block[c]; b < case_first_block[c] + case_block_count[c]; b++) begin
      if (blocks[b].set != set || (lane >= 0 && blocks[b].lane != lane)) continue;
      if (found == skip) begin
        index = b;
        return;
      end
      found++;
    end
    fail($sformatf("case %s has no block %0d on set %0d for lane %0d", case_name[c], skip, set, lane));
  endtask

  task automatic one_coefficient_block(input int c, input int set, input int skip, output int index);
    int found;
    found = 0;
    index = -1;
    for (int b = case_first_block[c]; b < case_first_block[c] + case_block_count[c]; b++) begin
      if (blocks[b].set != set || blocks[b].last != 0) continue;
      if (found == skip) begin
        index = b;
        return;
      end
      found++;
    end
    fail($sformatf("case %s has too few one-coefficient blocks on set %0d", case_name[c], set));
  endtask

  task automatic test_context();
    int sw;
    int sh;
    int early;
    int x;
    int y;
    int during;
    int at_last;
    int new_set;
    int index;
    load_case("switch", sw);
    load_case("short", sh);
    if (case_sets[sw] < 2) fail("the switch case needs two context sets");
    new_set = (case_sets[sw] >= 3) ? 2 : 1;
    start_run();
    apply_config(sw);

    // a block on buffer 1 before buffer 1 was ever loaded
    first_of_set(sw, 3, 1, 0, early);
    push_item(3, block_item(early, 1, WHEN_NOW));
    enqueue_load(ctx_key(sw, 0), 0, 128);
    wait_paused();
    if (!skid_full[3]) fail("lane 3: a block on a never-loaded buffer did not wait");
    expect_status("STATUS while buffer 0 loads");
    load_resume = 1'b1;
    wait_loaded(0, ctx_key(sw, 0));
    expect_status("STATUS after buffer 0 loaded");
    if (!skid_full[3]) fail("lane 3: a block on buffer 1 left the skid register before buffer 1 was loaded");

    // CTU 0 on lanes 0 to 2 while buffer 1 loads
    lists_from_file(sw);
    for (int l = 0; l < 3; l++)
      foreach (lane_list[l][i]) if (blocks[lane_list[l][i]].set == 0) push_item(l, case_item(lane_list[l][i]));
    enqueue_load(ctx_key(sw, 1), 1, -1);
    wait_drained();
    if (!last_start_waited[3] || last_start_edge[3] < buffer_end_edge[1] + TABLE_ROWS)
      fail("lane 3: the block on the never-loaded buffer did not wait for the load and a pass");

    // all four lanes switch from buffer 0 to buffer 1 together
    first_of_set(sw, 3, 0, 0, x);
    first_of_set(sw, 0, 1, 0, y);
    push_item(3, case_item(x));
    wait_drained();
    for (int l = 0; l < LANES; l++) begin
      push_item(l, case_item(x));
      push_item(l, case_item(y));
    end
    wait_drained();
    for (int l = 0; l < LANES; l++) begin
      if (!last_start_waited[l]) fail($sformatf("lane %0d: the first block on buffer 1 did not wait for a pass", l));
      if (last_start_edge[l] != last_start_edge[0])
        fail($sformatf("lanes 0 and %0d started their first buffer 1 blocks at cycles %0d and %0d, one pass serves both",
                       l, last_start_edge[0], last_start_edge[l]));
    end

    // buffer 0 reloaded with a new set while lanes 0 and 3 stay on buffer 1
    foreach (lane_list[0][i]) if (blocks[lane_list[0][i]].set == 1) push_item(0, case_item(lane_list[0][i]));
    foreach (lane_list[3][i]) if (blocks[lane_list[3][i]].set == 1) push_item(3, case_item(lane_list[3][i]));
    first_of_set(sw, 1, new_set, 0, during);
    first_of_set(sw, 2, new_set, 0, at_last);
    enqueue_load(ctx_key(sw, new_set), 0, 100);
    wait_paused();
    expect_status("STATUS while buffer 0 reloads");
    push_item(1, block_item(during, 0, WHEN_NOW));
    while (!skid_full[1]) core_tick();
    load_resume = 1'b1;
    push_item(2, block_item(at_last, 0, WHEN_CTX_LAST));
    wait_drained();
    if (probe_edge[2] != buffer_end_edge[0])
      fail($sformatf("bench: lane 2 first word at cycle %0d, ctx_last at cycle %0d", probe_edge[2], buffer_end_edge[0]));
    note($sformatf("context: block on a loading buffer started at cycle %0d, block sent with ctx_last at cycle %0d, load ended at %0d",
                   skid_edge[1], probe_edge[2], buffer_end_edge[0]));

    // the rest of the switch case
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < lane_list[l].size(); i++) begin
        index = lane_list[l][i];
        if (blocks[index].set != new_set) continue;
        if (index == during || index == at_last) continue;
        push_item(l, case_item(index));
      end
    end
    wait_drained();

    // Engine 1 keeps its table of buffer 0 while buffer 0 is loaded again in
    // whole with other contents. Its next block there must wait for a pass, or
    // it would run on bin costs of the contents before the load.
    if (blocks[during].set == 0) fail("the switch case needs the reload to bring other contents");
    enqueue_load(ctx_key(sw, 0), 0, -1);
    wait_loaded(0, ctx_key(sw, 0));
    repeat (16) core_tick();
    push_item(1, case_item(x));
    wait_drained();
    if (!last_start_waited[1]) fail("lane 1: a block on a buffer reloaded while its engine was idle did not wait for a pass");

    // one-coefficient blocks on all four lanes across CTU switches (short case)
    apply_config(sh);
    enqueue_load(ctx_key(sh, 0), 0, -1);
    enqueue_load(ctx_key(sh, 1), 1, -1);
    wait_loaded(1, ctx_key(sh, 1));
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 3; i++) begin
        one_coefficient_block(sh, 0, i + l, index);
        push_item(l, case_item(index));
      end
      for (int i = 0; i < 3; i++) begin
        one_coefficient_block(sh, 1, i + l, index);
        push_item(l, case_item(index));
      end
      one_coefficient_block(sh, 0, 3 + l, index);
      push_item(l, case_item(index));
    end
    wait_drained();

    // Lane 1 waits for buffer 0 and so asks for a pass. Lane 0 ends a block on
    // buffer 1 in the same cycle and waits for buffer 0 from the next one, so
    // both wait when the pass starts, and that one pass serves both.
    one_coefficient_block(sh, 1, 0, x);
    one_coefficient_block(sh, 0, 0, y);
    push_item(0, case_item(x));
    push_item(1, case_item(x));
    wait_drained();
    push_item(1, case_item(y));
    push_item(0, case_item(x));
    push_item(0, case_item(y));
    wait_drained();
    if (!last_start_waited[0] || !last_start_waited[1])
      fail("lanes 0 and 1: a block on buffer 0 after a table of buffer 1 did not wait for a pass");
    if (last_start_edge[0] > last_start_edge[1] + 2)
      fail($sformatf("lane 0 waited for buffer 0 when the pass for lane 1 started, but started at cycle %0d, after lane 1 at %0d; one pass serves both",
                     last_start_edge[0], last_start_edge[1]));

    // the short case as the encoder sends it
    lists_from_file(sh);
    play(sh, 0);
  endtask

  task automatic test_corners();
    int c;
    load_case("corners", c);
    start_run();
    apply_config(c);
    lists_on_all_lanes(c);
    play(c, 0);
  endtask

  task automatic test_ties();
    int c;
    int high;
    load_case("ties", c);
    load_case("high_ties", high);
    start_run();
    apply_config(c);
    lists_on_all_lanes(c);
    play(c, 0);

    apply_config(high);
    lists_on_all_lanes(high);
    play(high, 0);
  endtask

  task automatic test_groups();
    int c;
    int first_pass;
    load_case("groups", c);
    start_run();
    apply_config(c);
    lists_from_file(c);
    play(c, 0);
    first_pass = levels_seen;
    lists_from_file(c);
    play(c, 40);
    if (levels_seen != 2 * first_pass) fail("the two passes of the groups case checked different level counts");
  endtask

  task automatic test_protocol();
    int c;
    int bubble;
    int first;
    int count;
    int second;
    int inside_at;
    item_t item;
    load_case("protocol", c);
    parse_blocks("tests/cases/protocol/blocks_bubble.hex", c, first, count);
    if (count != 1) fail("blocks_bubble.hex must hold exactly one block");
    bubble = first;
    blocks[bubble].ordinal = -1;
    start_run();
    apply_config(c);
    lists_from_file(c);
    for (int l = 0; l < LANES; l++) if (lane_list[l].size() < 2) fail($sformatf("protocol case: lane %0d needs two blocks", l));

    // the bubble file holds the coefficients as the engine counts them
    second = lane_list[0][1];
    if (blocks[second].last < 6) fail("protocol case: lane 0's second block is too short for a bubble at n = 5");
    if (blocks[bubble].last != blocks[second].last || blocks[bubble].qp != blocks[second].qp ||
        blocks[bubble].size != blocks[second].size || blocks[bubble].comp != blocks[second].comp ||
        blocks[bubble].set != blocks[second].set)
      fail("blocks_bubble.hex does not describe lane 0's second block");
    for (int n = 0; n <= blocks[second].last; n++) begin
      logic [15:0] expected;
      expected = (n < 5) ? coef_mem[blocks[second].base + n] : (n == 5) ? 16'h0 : coef_mem[blocks[second].base + n - 1];
      if (coef_mem[blocks[bubble].base + n] !== expected)
        fail($sformatf("blocks_bubble.hex coefficient %0d is %04h, the engine counts %04h", n,
                       coef_mem[blocks[bubble].base + n], expected));
    end

    enqueue_load(ctx_key(c, 0), 0, -1);
    wait_loaded(0, ctx_key(c, 0));
    if (case_sets[c] > 1) begin
      enqueue_load(ctx_key(c, 1), 1, -1);
      wait_loaded(1, ctx_key(c, 1));
    end

    // lane 0: a bubble at n = 5 of its second block
    push_item(0, case_item(lane_list[0][0]));
    item = case_item(second);
    item.bubble_at = 5;
    item.level_base = blocks[bubble].base;
    push_item(0, item);
    wait_drained();
    expect_status("STATUS after a bubble on lane 0");

    // lane 1: a word without coef_first between blocks
    push_item(1, case_item(lane_list[1][0]));
    push_item(1, stray_item());
    wait_drained();
    expect_status("STATUS after a stray word on lane 1");

    // lane 2: coef_first inside a block
    inside_at = -1;
    foreach (lane_list[2][i]) if (inside_at < 0 && blocks[lane_list[2][i]].last >= 3) inside_at = i;
    if (inside_at < 0) fail("protocol case: lane 2 has no block of four coefficients");
    for (int i = 0; i < inside_at; i++) push_item(2, case_item(lane_list[2][i]));
    item = case_item(lane_list[2][inside_at]);
    item.first_at = 2;
    push_item(2, item);
    wait_drained();
    expect_status("STATUS after coef_first inside_at a block on lane 2");

    // lane 3: clean
    push_item(3, case_item(lane_list[3][0]));
    wait_drained();
    expect_status("STATUS with lane 3 clean");
    if (proto_model[3] || !proto_model[0] || !proto_model[1] || !proto_model[2]) fail("bench: protocol errors not modelled");

    cfg_write(ADDR_STATUS, 32'h1);
    expect_status("STATUS after clearing lane 0");
    cfg_write(ADDR_STATUS, 32'h6);
    expect_status("STATUS after clearing lanes 1 and 2");

    // the next blocks on every lane
    for (int i = 2; i < lane_list[0].size(); i++) push_item(0, case_item(lane_list[0][i]));
    for (int i = 1; i < lane_list[1].size(); i++) push_item(1, case_item(lane_list[1][i]));
    for (int i = inside_at + 1; i < lane_list[2].size(); i++) push_item(2, case_item(lane_list[2][i]));
    if (inside_at + 1 >= lane_list[2].size()) push_item(2, case_item(lane_list[2][0]));
    for (int i = 1; i < lane_list[3].size(); i++) push_item(3, case_item(lane_list[3][i]));
    wait_drained();
    expect_status("STATUS at the end");
  endtask

  // main

  initial begin
    string test_name;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    core_skew = period_ns / 8.0;
    test_skew = period_ns / 16.0;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(0.37);
        forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
      end
      forever begin
        @(posedge clk_core);
        #(core_skew);
        core_step();
      end
      forever begin
        @(posedge clk_cfg);
        #(2.0 * cfg_skew);
        cfg_monitor();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "one_engine": test_one_engine();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "config": test_config();
      "context": test_context();
      "corners": test_corners();
      "groups": test_groups();
      "protocol": test_protocol();
      "ties": test_ties();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_pass();
  end

endmodule
