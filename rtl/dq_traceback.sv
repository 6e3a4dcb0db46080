// Traceback of one trellis engine: survivor ring, trail, merge and decode
//
// Every column's levels are written into both ring macros alike, and its parity bits, flags
// and best state move down a flop trail one place per cycle, so a column's place in the trail is
// its age. When groups fall due, a trace enters a six-stage merge that walks the trail back eight
// columns a cycle and writes the state it finds into the entry of each column that it decides.
// At age 63 the column's levels are read from one of the two copies, and its state selects the
// level that the east port register loads at age 64.
module dq_traceback
  import dq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        col_valid,
  input  logic        col_first,
  input  logic        col_last,
  input  logic [63:0] col_levels,
  input  logic [1:0]  col_best,
  output logic        lvl_valid,
  output logic [15:0] lvl_data,
  output logic        lvl_first,
  output logic        lvl_last,
  output logic        busy
);

  // column ages and trace geometry
  // The oldest column of a trace is decided at age 53, which leaves ten cycles of margin at
  // LATENCY = 72. The ring holds 64 columns, and a column is read one edge before it is overwritten.
  localparam int OUTPUT_AGE = LATENCY - 8;
  localparam int READ_AGE = OUTPUT_AGE - 1;
  localparam int GROUP = 16;
  localparam int STEP = 8;
  localparam int STAGES = 6;
  localparam int WINDOW = STEP * STAGES;
  localparam int PARITY_DEPTH = (STEP + 1) * STAGES - 1;
  localparam int SEGMENTS = OUTPUT_AGE / STEP;

  logic                  merge_clk;
  logic                  level_clk;
  logic [SEGMENTS-1:0]   segment_clk;
  logic                  ring_a_clk;
  logic                  ring_b_clk;

  logic                  head_valid;
  logic                  head_first;
  logic                  head_last;
  logic [1:0]            head_best;
  logic [3:0]            head_parity;
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic                  ring_read;
  logic [63:0]           ring_a_data;
  logic [63:0]           ring_b_data;
  logic [63:0]           ring_data;

  logic [OUTPUT_AGE-1:0] valid_at;
  logic [OUTPUT_AGE-1:0] first_at;
  logic [OUTPUT_AGE-1:0] last_at;
  logic [3:0]            parity_at [PARITY_DEPTH];
  logic [1:0]            state_at [OUTPUT_AGE];

  logic [5:0]            pending;
  logic [5:0]            head_backlog;
  logic                  head_group_due;

  logic                  trace_valid [1:STAGES-1];
  logic                  trace_tail [1:STAGES-1];
  logic [5:0]            trace_reach [1:STAGES-1];
  logic [1:0]            trace_state [1:STAGES-1];

  logic                  stage_valid [STAGES];
  logic                  stage_tail [STAGES];
  logic [5:0]            stage_reach [STAGES];
  logic [1:0]            stage_state [STAGES];
  logic [1:0]            walk_state [STAGES][STEP+1];
  logic                  decide [STAGES][STEP];

  // clock gates
  dq_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment_gate
    dq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|valid_at[STEP*segment +: STEP]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[segment])
    );
  end

  dq_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (valid_at[OUTPUT_AGE-1] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  // trail head and ring pointer
  // The head and the pointer stay on the engine clock, because a column can arrive while
  // every gate of this unit is closed. The pointer must advance on every edge between a
  // column's write and its read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      busy <= 1'b0;
    end else begin
      head_valid <= col_valid;
      write_pointer <= write_pointer + 6'd1;
      busy <= col_valid | (|valid_at);
    end
  end

  always_ff @(posedge clk) begin
    head_first <= col_first;
    head_last <= col_last;
    head_best <= col_best;
    head_parity <= {col_levels[48], col_levels[32], col_levels[16], col_levels[0]};
  end

  assign valid_at[0] = head_valid;
  assign first_at[0] = head_first;
  assign last_at[0] = head_last;
  assign parity_at[0] = head_parity;

  // no trace decides age 0, so the best state stands in
  assign state_at[0] = head_best;

  // survivor ring
  // Both copies take every column at the same address. Columns at even addresses are read from
  // ring A and odd ones from ring B, so each read port works every other column. The read
  // address is always one ahead of the write address.
  assign read_pointer = write_pointer - 6'(READ_AGE);
  assign ring_read = valid_at[READ_AGE-1];

  dq_clock_gate u_ring_a_gate (
    .clk         (clk),
    .enable      (col_valid | (ring_read & !read_pointer[0]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_a_clk)
  );

  dq_clock_gate u_ring_b_gate (
    .clk         (clk),
    .enable      (col_valid | (ring_read & read_pointer[0]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_b_clk)
  );

  dq_ring_ram u_ring_a (
    .clk           (ring_a_clk),
    .write_enable  (col_valid),
    .write_address (write_pointer),
    .write_data    (col_levels),
    .read_enable   (ring_read & !read_pointer[0]),
    .read_address  (read_pointer),
    .read_data     (ring_a_data)
  );

  dq_ring_ram u_ring_b (
    .clk           (ring_b_clk),
    .write_enable  (col_valid),
    .write_address (write_pointer),
    .write_data    (col_levels),
    .read_enable   (ring_read & read_pointer[0]),
    .read_address  (read_pointer),
    .read_data     (ring_b_data)
  );

  // one edge after a read, the write pointer equals the address read
  assign ring_data = write_pointer[0] ? ring_b_data : ring_a_data;

  // trace start
  // A block counts its columns that no trace has claimed yet. A group trace starts when 47
  // of them sit behind the head column, and claims the oldest 16. The block's last column
  // starts a tail trace that claims every unclaimed column, itself included.
  assign head_backlog = head_first ? 6'd0 : pending;
  assign head_group_due = head_backlog == 6'(WINDOW - 1);

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (head_valid) begin
      if (head_last) begin
        pending <= '0;
      end else if (head_group_due) begin
        pending <= 6'(WINDOW - GROUP);
      end else begin
        pending <= head_backlog + 6'd1;
      end
    end
  end

  // merge stages
  // Stage k walks columns 8k to 8k + 7 behind its start, which sit at ages 9k to 9k + 7
  // because the trail moves on while the trace passes from stage to stage.
  always_comb begin
    stage_valid[0] = head_valid & (head_last | head_group_due);
    stage_tail[0] = head_last;
    stage_reach[0] = head_backlog;
    stage_state[0] = head_best;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_valid[stage] = trace_valid[stage];
      stage_tail[stage] = trace_tail[stage];
      stage_reach[stage] = trace_reach[stage];
      stage_state[stage] = trace_state[stage];
    end
  end

  // The predecessor of state s takes bit 0 of s as its bit 1, and the level's parity xor
  // bit 1 of s as its bit 0, which is the transition table read backwards.
  always_comb begin
    int         column;
    logic [1:0] state;
    logic       odd;
    for (int stage = 0; stage < STAGES; stage++) begin
      walk_state[stage][0] = stage_state[stage];
      for (int step = 0; step < STEP; step++) begin
        column = STEP * stage + step;
        state = walk_state[stage][step];
        odd = parity_at[(STEP + 1) * stage + step][state];
        walk_state[stage][step+1] = {state[0], odd ^ state[1]};
        decide[stage][step] = stage_valid[stage]
                              && column <= int'(stage_reach[stage])
                              && (stage_tail[stage] || column >= WINDOW - GROUP);
      end
    end
  end

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < STAGES; stage++) begin
        trace_valid[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 1; stage < STAGES; stage++) begin
        trace_valid[stage] <= stage_valid[stage-1] && int'(stage_reach[stage-1]) >= STEP*stage;
      end
    end
  end

  always_ff @(posedge merge_clk) begin
    for (int stage = 1; stage < STAGES; stage++) begin
      trace_tail[stage] <= stage_tail[stage-1];
      trace_reach[stage] <= stage_reach[stage-1];
      trace_state[stage] <= walk_state[stage-1][STEP];
    end
  end

  // trail
  for (genvar age = 1; age < OUTPUT_AGE; age++) begin : g_trail
    localparam int SEGMENT = (age - 1) / STEP;
    localparam int STAGE = (age - 1) / (STEP + 1);
    localparam int OFFSET = (age - 1) % (STEP + 1);

    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] state;
    logic [1:0] state_next;

    if (STAGE < STAGES && OFFSET < STEP) begin : g_decided
      assign state_next = decide[STAGE][OFFSET] ? walk_state[STAGE][OFFSET] : state_at[age-1];
    end else begin : g_shifted
      assign state_next = state_at[age-1];
    end

    always_ff @(posedge merge_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_at[age-1];
      end
    end

    always_ff @(posedge segment_clk[SEGMENT]) begin
      first <= first_at[age-1];
      last <= last_at[age-1];
      state <= state_next;
    end

    if (age < PARITY_DEPTH) begin : g_parity
      logic [3:0] parity;

      always_ff @(posedge segment_clk[SEGMENT]) begin
        parity <= parity_at[age-1];
      end

      assign parity_at[age] = parity;
    end

    assign valid_at[age] = valid;
    assign first_at[age] = first;
    assign last_at[age] = last;
    assign state_at[age] = state;
  end

  // east port register
  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      lvl_valid <= 1'b0;
      lvl_first <= 1'b0;
      lvl_last <= 1'b0;
    end else begin
      lvl_valid <= valid_at[OUTPUT_AGE-1];
      lvl_first <= valid_at[OUTPUT_AGE-1] & first_at[OUTPUT_AGE-1];
      lvl_last <= valid_at[OUTPUT_AGE-1] & last_at[OUTPUT_AGE-1];
    end
  end

  always_ff @(posedge level_clk) begin
    lvl_data <= ring_data[16*state_at[OUTPUT_AGE-1] +: 16];
  end

endmodule
