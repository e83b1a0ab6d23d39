module cfr_solver #(
  parameter int NUM_GEN = 4,
  parameter int NUM_OUT = NUM_GEN - 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    clear,
  input  logic                    scan_en,
  input  logic [19:0]             cfg_pivot_floor,
  input  logic                    cl_valid,
  input  logic                    cl_ant,
  input  logic [NUM_GEN-1:0]      cl_active,
  input  logic [NUM_GEN*10-1:0]   cl_idx,
  input  logic [NUM_GEN*20-1:0]   cl_c_re,
  input  logic [NUM_GEN*20-1:0]   cl_c_im,
  // the outside pulses, the hold and the weight read are not used yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_OUT-1:0]      cl_out_valid,
  input  logic [NUM_OUT*$clog2(NUM_GEN)-1:0] cl_out_gen,
  input  logic [NUM_OUT*10-1:0]   cl_out_idx,
  input  logic [1:0]              cl_hold,
  input  logic [NUM_GEN*18-1:0]   rd_re,
  input  logic [NUM_GEN*18-1:0]   rd_im,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              slot_held,
  output logic [NUM_GEN-1:0]      rd_valid,
  output logic                    rd_ant,
  output logic [9:0]              rd_idx,
  output logic [NUM_GEN-1:0]      wt_valid,
  output logic                    wt_ant,
  output logic [9:0]              wt_idx,
  output logic [17:0]             wt_re,
  output logic [17:0]             wt_im,
  input  logic                    pl_we,
  input  logic                    pl_re,
  input  logic [5:0]              pl_addr,
  input  logic [15:0]             pl_wdata,
  output logic [20:0]             pl_rdata,
  output logic [1:0]              ev_solve
);

  // Local copies of the reset, the clear and the pivot floor, so that their
  // broadcast has a cycle of its own. The unit is held cleared for many
  // cycles after a reset, so its reset may act a cycle late.
  logic        reset;
  logic        idle;
  logic [19:0] pivot_floor;

  always_ff @(posedge clk) begin
    reset <= rst;
    idle <= clear;
    pivot_floor <= cfg_pivot_floor;
  end

  localparam int N = NUM_GEN;
  localparam int SH = (N > 4) ? N - 4 : 0;
  localparam int PAIRS = N * (N - 1) / 2;
  localparam int OPS = PAIRS + 1;
  localparam int ROW_W = $clog2(N);

  // pipeline distances in cycles
  localparam int LOAD_SPAN = 5;         // tap read to the tap readable in the working set
  localparam int ROTATION_SPAN = 18;    // row pair read to its new rows readable
  localparam int UPDATE_SPAN = 5;       // op to its updated right-hand side readable
  localparam int ROW_SPAN = 20;         // final op to its weight on the port
  localparam int RHS_LEAD = 2;          // op to its right-hand side read

  // static schedule, kept in flat vectors so that every simulator can evaluate
  // it at elaboration
  localparam int ROTATION_AT = 0;
  localparam int OP_AT = ROTATION_AT + PAIRS * 10;
  localparam int OP_ROW = OP_AT + OPS * 10;
  localparam int OP_COLUMN = OP_ROW + OPS * 3;
  localparam int OP_FINAL = OP_COLUMN + OPS * 3;
  localparam int OP_PRODUCT = OP_FINAL + OPS;
  localparam int OP_TAP = OP_PRODUCT + OPS;
  localparam int PLAN_LATENCY = OP_TAP + OPS * 4;
  localparam int PLAN_TAPS = PLAN_LATENCY + 10;
  localparam int PLAN_FITS = PLAN_TAPS + 4;
  localparam int PLAN_W = PLAN_FITS + 1;

  function automatic int pair_first(input int pair);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int a = 0; a < N; a++) begin
      for (int b = a + 1; b < N; b++) begin
        if (count == pair) begin
          result = a;
        end
        count++;
      end
    end
    return result;
  endfunction

  function automatic int pair_second(input int pair);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int a = 0; a < N; a++) begin
      for (int b = a + 1; b < N; b++) begin
        if (count == pair) begin
          result = b;
        end
        count++;
      end
    end
    return result;
  endfunction

  // rotations keep the sequential column order and issue once both rows are
  // written back. Each lane takes a cycle modulo 32 at most once, so clusters
  // started in different frames never meet in a lane.
  function automatic logic [PLAN_W-1:0] make_plan();
    logic [PLAN_W-1:0] plan;
    logic [N*10-1:0]   ready;
    logic [N*10-1:0]   weight_at;
    logic [N*10-1:0]   final_at;
    logic [31:0]       rotation_busy;
    logic [31:0]       op_busy;
    int at;
    int entry;
    int op;
    int taps;
    int row;

    plan = '0;
    plan[PLAN_FITS] = 1'b1;
    rotation_busy = '0;
    op_busy = '0;
    taps = 1;
    weight_at = '0;
    final_at = '0;

    for (int r = 0; r < N; r++) begin
      ready[r*10 +: 10] = 10'(LOAD_SPAN);
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      ready[pair_first(pair)*10 +: 10] = 10'(pair + 1 + LOAD_SPAN);
      ready[pair_second(pair)*10 +: 10] = 10'(pair + 1 + LOAD_SPAN);
    end

    entry = 0;
    for (int k = 0; k < N - 1; k++) begin
      for (int i = k + 1; i < N; i++) begin
        at = (ready[k*10 +: 10] > ready[i*10 +: 10]) ? int'(ready[k*10 +: 10]) : int'(ready[i*10 +: 10]);
        while (rotation_busy[at % 32]) begin
          at++;
        end
        rotation_busy[at % 32] = 1'b1;
        plan[ROTATION_AT + entry*10 +: 10] = 10'(at);
        ready[k*10 +: 10] = 10'(at + ROTATION_SPAN);
        ready[i*10 +: 10] = 10'(at + ROTATION_SPAN);
        entry++;
      end
    end

    // back-substitution, one final op per row while the others update a right-hand side
    op = 0;
    at = int'(ready[(N-1)*10 +: 10]) - RHS_LEAD;
    while (op_busy[at % 32]) begin
      at++;
    end
    op_busy[at % 32] = 1'b1;
    plan[OP_AT + op*10 +: 10] = 10'(at);
    plan[OP_ROW + op*3 +: 3] = 3'(N - 1);
    plan[OP_FINAL + op] = 1'b1;
    final_at[(N-1)*10 +: 10] = 10'(at);
    weight_at[(N-1)*10 +: 10] = 10'(at + ROW_SPAN);
    op++;

    for (int j = N - 1; j > 0; j--) begin
      at = int'(weight_at[j*10 +: 10]);
      while (op_busy[at % 32]) begin
        at++;
      end
      op_busy[at % 32] = 1'b1;
      plan[OP_AT + op*10 +: 10] = 10'(at);
      plan[OP_ROW + op*3 +: 3] = 3'(j - 1);
      plan[OP_COLUMN + op*3 +: 3] = 3'(j);
      plan[OP_FINAL + op] = 1'b1;
      plan[OP_PRODUCT + op] = 1'b1;
      plan[OP_TAP + op*4 +: 4] = 4'(at - int'(weight_at[j*10 +: 10]));
      if (at - int'(weight_at[j*10 +: 10]) + 1 > taps) begin
        taps = at - int'(weight_at[j*10 +: 10]) + 1;
      end
      final_at[(j-1)*10 +: 10] = 10'(at);
      weight_at[(j-1)*10 +: 10] = 10'(at + ROW_SPAN);
      op++;

      for (int i = j - 2; i >= 0; i--) begin
        at = int'(weight_at[j*10 +: 10]) + 1;
        while (op_busy[at % 32]) begin
          at++;
        end
        op_busy[at % 32] = 1'b1;
        plan[OP_AT + op*10 +: 10] = 10'(at);
        plan[OP_ROW + op*3 +: 3] = 3'(i);
        plan[OP_COLUMN + op*3 +: 3] = 3'(j);
        plan[OP_PRODUCT + op] = 1'b1;
        plan[OP_TAP + op*4 +: 4] = 4'(at - int'(weight_at[j*10 +: 10]));
        if (at - int'(weight_at[j*10 +: 10]) + 1 > taps) begin
          taps = at - int'(weight_at[j*10 +: 10]) + 1;
        end
        op++;
      end
    end

    // every update must land before its row is read again
    for (int first = 0; first < OPS; first++) begin
      if (!plan[OP_FINAL + first]) begin
        row = int'(plan[OP_ROW + first*3 +: 3]);
        if (int'(plan[OP_AT + first*10 +: 10]) + UPDATE_SPAN > int'(final_at[row*10 +: 10]) + RHS_LEAD) begin
          plan[PLAN_FITS] = 1'b0;
        end
        for (int second = 0; second < OPS; second++) begin
          if (second != first && int'(plan[OP_ROW + second*3 +: 3]) == row
              && plan[OP_AT + second*10 +: 10] > plan[OP_AT + first*10 +: 10]
              && int'(plan[OP_AT + second*10 +: 10]) + RHS_LEAD < int'(plan[OP_AT + first*10 +: 10]) + UPDATE_SPAN) begin
            plan[PLAN_FITS] = 1'b0;
          end
        end
      end
    end
    if (taps > 15) begin
      plan[PLAN_FITS] = 1'b0;
    end

    plan[PLAN_LATENCY +: 10] = weight_at[9:0];
    plan[PLAN_TAPS +: 4] = 4'((taps < 2) ? 2 : taps);
    return plan;
  endfunction

  localparam logic [PLAN_W-1:0] PLAN = make_plan();
  localparam int L_SOLVE = int'(PLAN[PLAN_LATENCY +: 10]);
  localparam int SETS = (L_SOLVE + 31) / 32;
  localparam int SET_W = (SETS > 1) ? $clog2(SETS) : 1;
  localparam int TAPS = int'(PLAN[PLAN_TAPS +: 4]);
  localparam int TAP_W = $clog2(TAPS);
  localparam int TAG_W = SET_W + ROW_W;

  // issue tables by cycle of the frame
  function automatic logic [31:0] rotation_hits();
    logic [31:0] result;
    result = '0;
    for (int entry = 0; entry < PAIRS; entry++) begin
      result[PLAN[ROTATION_AT + entry*10 +: 10] % 32] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [32*4-1:0] rotation_lags();
    logic [32*4-1:0] result;
    result = '0;
    for (int entry = 0; entry < PAIRS; entry++) begin
      result[(PLAN[ROTATION_AT + entry*10 +: 10] % 32)*4 +: 4] = 4'(PLAN[ROTATION_AT + entry*10 +: 10] / 32);
    end
    return result;
  endfunction

  function automatic logic [32*3-1:0] rotation_rows(input logic second);
    logic [32*3-1:0] result;
    int entry;
    result = '0;
    entry = 0;
    for (int k = 0; k < N - 1; k++) begin
      for (int i = k + 1; i < N; i++) begin
        result[(PLAN[ROTATION_AT + entry*10 +: 10] % 32)*3 +: 3] = second ? 3'(i) : 3'(k);
        entry++;
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] op_hits();
    logic [31:0] result;
    result = '0;
    for (int op = 0; op < OPS; op++) begin
      result[PLAN[OP_AT + op*10 +: 5]] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [31:0] op_flags(input int field);
    logic [31:0] result;
    result = '0;
    for (int op = 0; op < OPS; op++) begin
      result[PLAN[OP_AT + op*10 +: 5]] = PLAN[field + op];
    end
    return result;
  endfunction

  function automatic logic [32*4-1:0] op_lags();
    logic [32*4-1:0] result;
    result = '0;
    for (int op = 0; op < OPS; op++) begin
      result[PLAN[OP_AT + op*10 +: 5]*4 +: 4] = PLAN[OP_AT + op*10 + 5 +: 4];
    end
    return result;
  endfunction

  function automatic logic [32*4-1:0] op_fields(input int field, input int width);
    logic [32*4-1:0] result;
    result = '0;
    for (int op = 0; op < OPS; op++) begin
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        result[PLAN[OP_AT + op*10 +: 5]*4 + bit_index] = PLAN[field + op*width + bit_index];
      end
    end
    return result;
  endfunction

  function automatic logic [32*3-1:0] load_rows(input logic second);
    logic [32*3-1:0] result;
    result = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      result[(pair+1)*3 +: 3] = second ? 3'(pair_second(pair)) : 3'(pair_first(pair));
    end
    return result;
  endfunction

  localparam logic [31:0]     ROTATION_HIT = rotation_hits();
  localparam logic [32*4-1:0] ROTATION_LAG = rotation_lags();
  localparam logic [32*3-1:0] ROTATION_K = rotation_rows(1'b0);
  localparam logic [32*3-1:0] ROTATION_I = rotation_rows(1'b1);
  localparam logic [31:0]     OP_HIT = op_hits();
  localparam logic [31:0]     OP_IS_FINAL = op_flags(OP_FINAL);
  localparam logic [31:0]     OP_HAS_PRODUCT = op_flags(OP_PRODUCT);
  localparam logic [32*4-1:0] OP_LAG = op_lags();
  localparam logic [32*4-1:0] OP_ROW_TABLE = op_fields(OP_ROW, 3);
  localparam logic [32*4-1:0] OP_COLUMN_TABLE = op_fields(OP_COLUMN, 3);
  localparam logic [32*4-1:0] OP_TAP_TABLE = op_fields(OP_TAP, 4);
  localparam logic [32*3-1:0] LOAD_FIRST = load_rows(1'b0);
  localparam logic [32*3-1:0] LOAD_SECOND = load_rows(1'b1);

  function automatic logic [SET_W-1:0] set_after(input logic [SET_W-1:0] set);
    return (32'(set) == SETS - 1) ? '0 : set + 1'b1;
  endfunction

  function automatic logic [SET_W-1:0] set_before(input logic [SET_W-1:0] set, input logic [3:0] lag);
    int value;
    value = int'(set) - int'(lag);
    if (value < 0) begin
      value += SETS;
    end
    return SET_W'(value);
  endfunction

  // frame counter from reset
  logic [4:0]       phase;
  logic [SET_W-1:0] frame_set;
  logic             frame_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      frame_set <= '0;
    end else begin
      phase <= phase + 1'b1;
      if (phase == 5'd31) begin
        frame_set <= set_after(frame_set);
      end
    end
  end

  assign frame_start = (phase == '0);

  // waiting slots, one per antenna
  // After a timeout close, a second cluster of the antenna can arrive while the first still waits. It
  // replaces the first, whose new peaks it holds again as earlier peaks.
  logic [1:0]             slot_valid;
  logic [N-1:0]           slot_active [2];
  logic [N*10-1:0]        slot_index [2];
  logic [N*20-1:0]        slot_re [2];
  logic [N*20-1:0]        slot_im [2];
  logic                   older;
  logic                   start;
  logic                   chosen;
  logic [1:0]             slot_valid_next;
  logic                   older_next;
  logic                   chosen_next;

  assign start = frame_start && (slot_valid != '0) && !idle;
  assign chosen = (slot_valid == 2'b11) ? older : slot_valid[1];

  always_comb begin
    slot_valid_next = slot_valid;
    older_next = older;
    if (reset || idle) begin
      slot_valid_next = '0;
      older_next = 1'b0;
    end else begin
      if (start) begin
        slot_valid_next[chosen] = 1'b0;
      end
      if (cl_valid) begin
        slot_valid_next[cl_ant] = 1'b1;
        if (slot_valid[!cl_ant] && !(start && chosen == !cl_ant)) begin
          older_next = !cl_ant;
        end else begin
          older_next = cl_ant;
        end
      end
    end
  end

  assign chosen_next = (slot_valid_next == 2'b11) ? older_next : slot_valid_next[1];

  always_ff @(posedge clk) begin
    slot_valid <= slot_valid_next;
    older <= older_next;
  end

  assign slot_held = slot_valid;
  assign rd_valid = '0;
  assign rd_ant = 1'b0;
  assign rd_idx = '0;

  always_ff @(posedge clk) begin
    if (cl_valid) begin
      slot_active[cl_ant] <= cl_active;
      slot_index[cl_ant] <= cl_idx;
      slot_re[cl_ant] <= cl_c_re;
      slot_im[cl_ant] <= cl_c_im;
    end
  end

  // The chosen slot's words, which a starting cluster writes into its working
  // set. Each word of each row has its own copy of the choice, so that no
  // register selects more than one word. A copy is loaded with the next choice
  // and so always equals chosen. The copies are kept, or synthesis would merge
  // them.
  logic [N-1:0][2:0]      row_chosen;
  logic [1:0][N*20-1:0]   chosen_target;
  logic [1:0][N-1:0]      chosen_target_active;
  logic [N*10-1:0]        chosen_index;
  logic [N-1:0]           chosen_active;

  // word 0 and 1 are the real and imaginary targets, word 2 the index
  for (genvar row = 0; row < N; row++) begin : g_choice
    for (genvar word = 0; word < 3; word++) begin : g_word
      (* keep *)
      always_ff @(posedge clk) begin
        row_chosen[row][word] <= chosen_next;
      end
    end

    assign chosen_target[0][row*20 +: 20] = row_chosen[row][0] ? slot_re[1][row*20 +: 20] : slot_re[0][row*20 +: 20];
    assign chosen_target[1][row*20 +: 20] = row_chosen[row][1] ? slot_im[1][row*20 +: 20] : slot_im[0][row*20 +: 20];
    assign chosen_target_active[0][row] = row_chosen[row][0] ? slot_active[1][row] : slot_active[0][row];
    assign chosen_target_active[1][row] = row_chosen[row][1] ? slot_active[1][row] : slot_active[0][row];
    assign chosen_index[row*10 +: 10] = row_chosen[row][2] ? slot_index[1][row*10 +: 10] : slot_index[0][row*10 +: 10];
    assign chosen_active[row] = row_chosen[row][2] ? slot_active[1][row] : slot_active[0][row];

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (!reset) begin
        assert (row_chosen[row] == {3{chosen}})
          else $error("copy of the slot choice differs from chosen");
      end
    end
`endif
  end

  // a working set belongs to the cluster started in the last frame with its number
  logic [SETS-1:0] started;
  logic [SETS-1:0] frame_set_hot;

  always_ff @(posedge clk) begin
    if (reset || idle) begin
      started <= '0;
    end else if (frame_start) begin
      started <= (started & ~frame_set_hot) | (frame_set_hot & {SETS{start}});
    end
  end

  always_comb begin
    frame_set_hot = '0;
    frame_set_hot[frame_set] = 1'b1;
  end

  // tap reads, p(0) in the start cycle and then one pair per cycle
  logic [N-1:0]    loader_active;
  logic [N*10-1:0] loader_index;

  always_ff @(posedge clk) begin
    if (start) begin
      loader_active <= chosen_active;
      loader_index <= chosen_index;
    end
  end

  logic       load_run;
  logic       load_diagonal;
  logic [2:0] load_first;
  logic [2:0] load_second;

  assign load_diagonal = frame_start;
  assign load_run = frame_start ? start : (32'(phase) <= PAIRS && started[frame_set]);
  assign load_first = LOAD_FIRST[phase*3 +: 3];
  assign load_second = LOAD_SECOND[phase*3 +: 3];

  // The pair and its indices are registered before the distance is taken, so
  // that the table look-up and the subtraction fall in different cycles.
  logic [3:1]   load_valid_stage;
  logic         load_diagonal_stage [1:3];
  logic [N-1:0] load_first_stage [1:3];
  logic [N-1:0] load_second_stage [1:3];
  logic [9:0]   first_index;
  logic [9:0]   second_index;
  logic         pair_active;

  always_ff @(posedge clk) begin
    if (reset || idle) begin
      load_valid_stage <= '0;
    end else begin
      load_valid_stage <= {load_valid_stage[2:1], load_run};
    end
  end

  always_ff @(posedge clk) begin
    load_diagonal_stage[1] <= load_diagonal;
    load_first_stage[1] <= '0;
    load_second_stage[1] <= '0;
    load_first_stage[1][ROW_W'(load_first)] <= 1'b1;
    load_second_stage[1][ROW_W'(load_second)] <= 1'b1;
    for (int stage = 2; stage <= 3; stage++) begin
      load_diagonal_stage[stage] <= load_diagonal_stage[stage-1];
      load_first_stage[stage] <= load_first_stage[stage-1];
      load_second_stage[stage] <= load_second_stage[stage-1];
    end
    first_index <= loader_index[32'(load_first)*10 +: 10];
    second_index <= loader_index[32'(load_second)*10 +: 10];
    pair_active <= loader_active[ROW_W'(load_first)] && loader_active[ROW_W'(load_second)];
  end

  // tap address, p(|n_i - n_j|) or p(0) for the diagonal
  logic [9:0] forward;
  logic [9:0] backward;
  logic [9:0] distance;
  logic       load_request;
  logic [5:0] load_address;
  logic       load_request_stage [2:3];

  assign forward = first_index - second_index;
  assign backward = second_index - first_index;
  assign distance = forward[9] ? backward : forward;
  assign load_request = load_valid_stage[1] && (load_diagonal_stage[1] || (distance[9:6] == '0 && pair_active));
  assign load_address = load_diagonal_stage[1] ? '0 : distance[5:0];

  always_ff @(posedge clk) begin
    load_request_stage[2] <= load_request;
    load_request_stage[3] <= load_request_stage[2];
  end

  // pulse copy, shared with the pulse load port while ENABLE is low
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [20:0] ram_wdata;
  logic [20:0] ram_rdata;
  logic [19:0] load_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= pl_we || pl_re || load_request;
      ram_we <= pl_we;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= (pl_we || pl_re) ? pl_addr : load_address;
    ram_wdata <= {5'd0, pl_wdata};
  end

  cfr_sram_pulse pulse_copy (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // tap readback, registered like the generators' so that the path to the
  // registers has a cycle of its own
  logic [1:0] readback;

  always_ff @(posedge clk) begin
    if (reset) begin
      readback <= '0;
      pl_rdata <= '0;
    end else begin
      readback <= {readback[0], pl_re};
      if (readback[1]) begin
        pl_rdata <= ram_rdata;
      end
    end
  end

  // The tap is registered once beside the macro and then written to every
  // working set, because the macro output cannot drive them all in one cycle.
  always_ff @(posedge clk) begin
    load_value <= load_request_stage[3] ? 20'($signed(ram_rdata[15:0]) >>> SH) : '0;
  end

  // rotation issue control, decided two cycles ahead
  logic [4:0]       issue_phase;
  logic [SET_W-1:0] issue_base;
  logic [SET_W-1:0] issue_set_next;
  logic             issue_run_next;
  logic             issue_run;
  logic [SET_W-1:0] issue_set;
  logic [ROW_W-1:0] issue_k;
  logic [ROW_W-1:0] issue_i;

  assign issue_phase = phase + 5'd2;
  assign issue_base = (phase >= 5'd30) ? set_after(frame_set) : frame_set;
  assign issue_set_next = set_before(issue_base, ROTATION_LAG[issue_phase*4 +: 4]);
  assign issue_run_next = ROTATION_HIT[issue_phase] && started[issue_set_next] && !idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_run <= 1'b0;
    end else begin
      issue_run <= issue_run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_run_next) begin
      issue_set <= issue_set_next;
      issue_k <= ROW_W'(ROTATION_K[issue_phase*3 +: 3]);
      issue_i <= ROW_W'(ROTATION_I[issue_phase*3 +: 3]);
    end
  end

  // Row selects of the issue hold between issues so that the lanes see no new
  // data. Row k and row i each have a copy of their select for every word of
  // the rotation unit's inputs (x, the N - 1 matrix columns and the two
  // right-hand sides), so that no select register drives more than the 20 bits
  // of one word. The copies are kept, or synthesis would merge them, and only
  // those that the read multiplexers use are built.
  localparam int WORDS = N + 2;

  logic                         rotation_run;
  logic [WORDS*SETS*N-1:0]      pick_k;
  logic [WORDS*SETS*N-1:SETS*N] pick_i;
  logic [SETS*PAIRS-1:0]        pick_y;
  logic [SET_W-1:0]             rotation_set;
  logic [ROW_W-1:0]             rotation_k;
  logic [ROW_W-1:0]             rotation_i;

  always_ff @(posedge clk) begin
    if (reset || idle) begin
      rotation_run <= 1'b0;
    end else begin
      rotation_run <= issue_run;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_run) begin
      rotation_set <= issue_set;
      rotation_k <= issue_k;
      rotation_i <= issue_i;
      for (int set = 0; set < SETS; set++) begin
        for (int row = 0; row < N; row++) begin
          for (int column = 0; column < N; column++) begin
            if (column < row) begin
              pick_y[set*PAIRS + row*(row-1)/2 + column] <= (issue_set == SET_W'(set)) && (issue_i == ROW_W'(row))
                                                            && (issue_k == ROW_W'(column));
            end
          end
        end
      end
    end
  end

  // word 0 is x or y, words 1 to N - 1 are the matrix columns, N and N + 1 the
  // right-hand sides
  for (genvar set = 0; set < SETS; set++) begin : g_pick_set
    for (genvar row = 0; row < N; row++) begin : g_pick_row
      logic hit_k;
      logic hit_i;

      assign hit_k = (issue_set == SET_W'(set)) && (issue_k == ROW_W'(row));
      assign hit_i = (issue_set == SET_W'(set)) && (issue_i == ROW_W'(row));

      for (genvar word = 0; word < WORDS; word++) begin : g_word
        if (row < N - 1 && (word == 0 || word > row)) begin : g_k
          (* keep *)
          always_ff @(posedge clk) begin
            if (issue_run) begin
              pick_k[(word*SETS+set)*N+row] <= hit_k;
            end
          end
        end
        if (row > 0 && word > 0) begin : g_i
          (* keep *)
          always_ff @(posedge clk) begin
            if (issue_run) begin
              pick_i[(word*SETS+set)*N+row] <= hit_i;
            end
          end
        end
      end
    end
  end

  // write-back control, 17 cycles after the read; the pair travels as numbers
  // and each row decodes it in the cycle before its write
  localparam int WRITE_BACK = ROTATION_SPAN - 1;

  logic [WRITE_BACK-1:1] back_run;
  logic [SET_W-1:0]      back_set [1:WRITE_BACK-1];
  logic [ROW_W-1:0]      back_k [1:WRITE_BACK-1];
  logic [ROW_W-1:0]      back_i [1:WRITE_BACK-1];

  always_ff @(posedge clk) begin
    if (reset || idle) begin
      back_run <= '0;
    end else begin
      back_run <= {back_run[WRITE_BACK-2:1], rotation_run};
    end
  end

  always_ff @(posedge clk) begin
    back_set[1] <= rotation_set;
    back_k[1] <= rotation_k;
    back_i[1] <= rotation_i;
    for (int stage = 2; stage < WRITE_BACK; stage++) begin
      back_set[stage] <= back_set[stage-1];
      back_k[stage] <= back_k[stage-1];
      back_i[stage] <= back_i[stage-1];
    end
  end

  // back-substitution op control, decided two cycles ahead
  logic [4:0]       later_phase;
  logic [SET_W-1:0] later_base;
  logic [SET_W-1:0] op_set_next;
  logic             op_run_next;

  assign later_phase = phase + 5'd2;
  assign later_base = (phase >= 5'd30) ? set_after(frame_set) : frame_set;
  assign op_set_next = set_before(later_base, OP_LAG[later_phase*4 +: 4]);
  assign op_run_next = OP_HIT[later_phase] && started[op_set_next] && !idle;

  logic             early_run;
  logic [SET_W-1:0] early_set;
  logic [ROW_W-1:0] early_row;
  logic [ROW_W-1:0] early_column;
  logic             early_final;
  logic             early_product;
  logic [TAP_W-1:0] early_tap;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_run <= 1'b0;
    end else begin
      early_run <= op_run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (op_run_next) begin
      early_set <= op_set_next;
      early_row <= ROW_W'(OP_ROW_TABLE[later_phase*4 +: 3]);
      early_column <= ROW_W'(OP_COLUMN_TABLE[later_phase*4 +: 3]);
      early_final <= OP_IS_FINAL[later_phase];
      early_product <= OP_HAS_PRODUCT[later_phase];
      early_tap <= TAP_W'(OP_TAP_TABLE[later_phase*4 +: 4]);
    end
  end

  // The op reads its coefficient in its own cycle and its right-hand side and
  // diagonal two cycles later, in step with the multiplier.
  logic              op_run;
  logic              op_final;
  logic              op_product;
  logic [TAP_W-1:0]  op_tap;
  logic [TAG_W-1:0]  op_tag;
  logic [SETS*N-1:0] op_pick;
  logic [N-1:0]      op_column_hot;
  logic [TAG_W-1:0]  middle_tag;
  logic [SETS*N-1:0] rhs_pick;

  always_ff @(posedge clk) begin
    if (reset || idle) begin
      op_run <= 1'b0;
    end else begin
      op_run <= early_run;
    end
  end

  always_ff @(posedge clk) begin
    if (early_run) begin
      op_final <= early_final;
      op_product <= early_product;
      op_tap <= early_tap;
      op_tag <= {early_set, early_row};
      for (int set = 0; set < SETS; set++) begin
        for (int row = 0; row < N; row++) begin
          op_pick[set*N+row] <= (early_set == SET_W'(set)) && (early_row == ROW_W'(row));
        end
      end
      for (int column = 0; column < N; column++) begin
        op_column_hot[column] <= (early_column == ROW_W'(column));
      end
    end
    middle_tag <= op_tag;
    for (int set = 0; set < SETS; set++) begin
      for (int row = 0; row < N; row++) begin
        rhs_pick[set*N+row] <= (middle_tag == TAG_W'({SET_W'(set), ROW_W'(row)}));
      end
    end
  end

  // working sets of Gram and R entries, right-hand sides widened to the 24-bit
  // accumulator, row indices, activity and antenna
  logic [SETS*N*N*20-1:0] gram_view;
  logic [SETS*N*2*24-1:0] rhs_view;
  logic [SETS*N*10-1:0]   index_view;
  logic [SETS*N-1:0]      active_view;
  logic [SETS-1:0]        antenna_view;

  logic [19:0]             rotation_x;
  logic [(N+1)*20-1:0]     rotation_u;
  logic [(N+1)*20-1:0]     rotation_v;
  logic                    update_next_valid;
  logic [TAG_W-1:0]        update_next_tag;
  logic [23:0]             update_re;
  logic [23:0]             update_im;

  // Every write select of a row is registered in the cycle before the write,
  // from the next values of the write-back, load, start and update decodes,
  // because one decode shared by all rows cannot reach every bit of them in
  // the write cycle itself. The frame set is taken here without its reset,
  // since reset also clears every term that is combined with it.
  logic             rotation_write_next;
  logic             load_write_next;
  logic             start_next;
  logic [SET_W-1:0] frame_set_next;

  assign rotation_write_next = back_run[WRITE_BACK-1] && !(reset || idle);
  assign load_write_next = load_valid_stage[3] && !(reset || idle);
  assign start_next = (phase == 5'd31) && (slot_valid_next != '0) && !clear;
  assign frame_set_next = (phase == 5'd31) ? set_after(frame_set) : frame_set;

  // A row is written by a rotation as row k (its diagonal and the columns to
  // the right) or as row i (the columns right of the pivot). The entry that a
  // rotation zeroes is never read again, so it is left as it is.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar row = 0; row < N; row++) begin : g_row
      logic                   rotate_k_next;
      logic                   rotate_i_next;
      logic                   load_here_next;
      logic                   start_here_next;
      logic                   update_here_next;
      logic                   row_open;
      logic                   row_start;
      logic                   row_clock;
      logic [N-1:0]           gram_write;
      logic [N-1:0][19:0]     gram_data;
      logic [N-1:0][19:0]     gram_q;
      logic [1:0][23:0]       rhs_data;
      logic [1:0][23:0]       rhs_q;
      logic [9:0]             index_q;
      logic                   active_q;

      assign rotate_k_next = rotation_write_next && (back_set[WRITE_BACK-1] == SET_W'(set))
                             && (back_k[WRITE_BACK-1] == ROW_W'(row));
      assign rotate_i_next = rotation_write_next && (back_set[WRITE_BACK-1] == SET_W'(set))
                             && (back_i[WRITE_BACK-1] == ROW_W'(row));
      assign load_here_next = load_write_next && (frame_set_next == SET_W'(set))
                              && (load_diagonal_stage[3] || load_first_stage[3][row] || load_second_stage[3][row]);
      assign start_here_next = start_next && (frame_set_next == SET_W'(set));
      assign update_here_next = update_next_valid && (update_next_tag == TAG_W'({SET_W'(set), ROW_W'(row)}));

`ifndef SYNTHESIS
      // the selects as decoded in the write cycle from the last stages of their
      // pipelines, which every registered copy must equal
      logic             back_last_run;
      logic [SETS-1:0]  back_set_hot;
      logic [N-1:0]     back_k_hot;
      logic [N-1:0]     back_i_hot;
      logic             load_last_valid;
      logic             load_last_diagonal;
      logic [N-1:0]     load_last_first;
      logic [N-1:0]     load_last_second;
      logic             update_valid;
      logic [TAG_W-1:0] update_tag;
      logic             rotate_k;
      logic             rotate_i;
      logic             load_here;
      logic             start_here;
      logic             update_here;

      always_ff @(posedge clk) begin
        if (reset || idle) begin
          back_last_run <= 1'b0;
          load_last_valid <= 1'b0;
        end else begin
          back_last_run <= back_run[WRITE_BACK-1];
          load_last_valid <= load_valid_stage[3];
        end
        back_set_hot <= '0;
        back_k_hot <= '0;
        back_i_hot <= '0;
        back_set_hot[back_set[WRITE_BACK-1]] <= 1'b1;
        back_k_hot[back_k[WRITE_BACK-1]] <= 1'b1;
        back_i_hot[back_i[WRITE_BACK-1]] <= 1'b1;
        load_last_diagonal <= load_diagonal_stage[3];
        load_last_first <= load_first_stage[3];
        load_last_second <= load_second_stage[3];
        update_valid <= update_next_valid;
        update_tag <= update_next_tag;
      end

      assign rotate_k = back_last_run && back_set_hot[set] && back_k_hot[row];
      assign rotate_i = back_last_run && back_set_hot[set] && back_i_hot[row];
      assign load_here = load_last_valid && frame_set_hot[set]
                         && (load_last_diagonal || load_last_first[row] || load_last_second[row]);
      assign start_here = start && frame_set_hot[set];
      assign update_here = update_valid && (update_tag == TAG_W'({SET_W'(set), ROW_W'(row)}));

      always @(posedge clk) begin
        if (!reset) begin
          assert (row_open == (rotate_k || rotate_i || load_here || start_here || update_here))
            else $error("registered row clock enable differs from its decode");
          assert (row_start == start_here)
            else $error("registered row start differs from its decode");
        end
      end
`endif

      // the row is clocked only in cycles that write it
      always_ff @(posedge clk) begin
        row_open <= rotate_k_next || rotate_i_next || load_here_next || start_here_next || update_here_next;
      end

      cfr_clock_gate row_gate (
        .clk (clk),
        .en  (row_open),
        .se  (scan_en),
        .gclk(row_clock)
      );

      // Each word of the row has its own copy of every select that it takes.
      // The copies are kept, or synthesis would merge them.
      for (genvar column = 0; column < N; column++) begin : g_column
        logic        loaded;
        logic        from_x;
        logic        from_u;
        logic        from_v;
        logic [19:0] rotated_u;
        logic [19:0] rotated_v;

        (* keep *)
        always_ff @(posedge clk) begin
          loaded <= load_here_next && (load_diagonal_stage[3] ? (row == column)
                    : ((load_first_stage[3][row] && load_second_stage[3][column])
                       || (load_second_stage[3][row] && load_first_stage[3][column])));
        end

        // sources that the rotation order can reach
        if (column == row) begin : g_diagonal
          (* keep *)
          always_ff @(posedge clk) begin
            from_x <= rotate_k_next;
          end
        end else begin : g_off_diagonal
          assign from_x = 1'b0;
        end
        if (column > row) begin : g_upper
          (* keep *)
          always_ff @(posedge clk) begin
            from_u <= rotate_k_next;
          end
        end else begin : g_lower
          assign from_u = 1'b0;
        end
        if (column > 0 && row > 0) begin : g_inner
          (* keep *)
          always_ff @(posedge clk) begin
            from_v <= rotate_i_next && (back_k[WRITE_BACK-1] < ROW_W'(column));
          end
        end else begin : g_edge
          assign from_v = 1'b0;
        end
        if (column > 0) begin : g_lane
          assign rotated_u = rotation_u[(column-1)*20 +: 20];
          assign rotated_v = rotation_v[(column-1)*20 +: 20];
        end else begin : g_first
          assign rotated_u = '0;
          assign rotated_v = '0;
        end

        always_comb begin
          gram_write[column] = from_x || from_u || from_v || loaded;
          gram_data[column] = load_value;
          if (from_x) begin
            gram_data[column] = rotation_x;
          end else if (from_u) begin
            gram_data[column] = rotated_u;
          end else if (from_v) begin
            gram_data[column] = rotated_v;
          end
        end

        always_ff @(posedge row_clock) begin
          if (gram_write[column]) begin
            gram_q[column] <= gram_data[column];
          end
        end

`ifndef SYNTHESIS
        always @(posedge clk) begin
          if (!reset) begin
            assert (loaded == (load_here && (load_last_diagonal ? (row == column)
                               : ((load_last_first[row] && load_last_second[column])
                                  || (load_last_second[row] && load_last_first[column])))))
              else $error("registered load select differs from its decode");
            assert (from_x == ((column == row) && rotate_k) && from_u == ((column > row) && rotate_k))
              else $error("registered row k select differs from its decode");
            assert (from_v == ((column > 0) && (row > 0) && rotate_i && ((back_k_hot & N'((1 << column) - 1)) != '0)))
              else $error("registered row i select differs from its decode");
          end
        end
`endif
      end

      for (genvar part = 0; part < 2; part++) begin : g_rhs
        logic [19:0] target;
        logic        from_start;
        logic        from_u;
        logic        from_v;
        logic        from_update;

        assign target = chosen_target[part][row*20 +: 20];

        (* keep *)
        always_ff @(posedge clk) begin
          from_start <= start_here_next;
        end

        (* keep *)
        always_ff @(posedge clk) begin
          from_update <= update_here_next;
        end

        if (row < N - 1) begin : g_upper
          (* keep *)
          always_ff @(posedge clk) begin
            from_u <= rotate_k_next;
          end
        end else begin : g_last
          assign from_u = 1'b0;
        end
        if (row > 0) begin : g_lower
          (* keep *)
          always_ff @(posedge clk) begin
            from_v <= rotate_i_next;
          end
        end else begin : g_first
          assign from_v = 1'b0;
        end

        always_comb begin
          if (from_start) begin
            rhs_data[part] = chosen_target_active[part][row] ? 24'($signed(target)) : '0;
          end else if (from_u) begin
            rhs_data[part] = 24'($signed(rotation_u[(N-1+part)*20 +: 20]));
          end else if (from_v) begin
            rhs_data[part] = 24'($signed(rotation_v[(N-1+part)*20 +: 20]));
          end else if (part == 0) begin
            rhs_data[part] = update_re;
          end else begin
            rhs_data[part] = update_im;
          end
        end

        always_ff @(posedge row_clock) begin
          if (from_start || from_u || from_v || from_update) begin
            rhs_q[part] <= rhs_data[part];
          end
        end

`ifndef SYNTHESIS
        always @(posedge clk) begin
          if (!reset) begin
            assert (from_start == start_here && from_update == update_here)
              else $error("registered start or update select differs from its decode");
            assert (from_u == ((row < N - 1) && rotate_k) && from_v == ((row > 0) && rotate_i))
              else $error("registered rotation select of a right-hand side differs from its decode");
          end
        end
`endif
      end

      // index, activity and antenna of the row
      (* keep *)
      always_ff @(posedge clk) begin
        row_start <= start_here_next;
      end

      always_ff @(posedge row_clock) begin
        if (row_start) begin
          index_q <= chosen_index[row*10 +: 10];
          active_q <= chosen_active[row];
        end
      end

      assign gram_view[(set*N+row)*N*20 +: N*20] = gram_q;
      assign rhs_view[(set*N+row)*48 +: 48] = rhs_q;
      assign index_view[(set*N+row)*10 +: 10] = index_q;
      assign active_view[set*N+row] = active_q;

      if (row == 0) begin : g_antenna
        logic antenna_q;

        always_ff @(posedge row_clock) begin
          if (row_start) begin
            antenna_q <= row_chosen[0][2];
          end
        end

        assign antenna_view[set] = antenna_q;
      end
    end
  end

  // Rotation unit reads. Row k gives the pivot and the u lanes right of it,
  // row i the entry below the pivot and the v lanes. Entries that the order
  // of rotations never reads are left out of the multiplexers.
  logic [19:0]         read_x;
  logic [19:0]         read_y;
  logic [(N+1)*20-1:0] read_u;
  logic [(N+1)*20-1:0] read_v;

  always_comb begin
    read_x = '0;
    read_y = '0;
    read_u = '0;
    read_v = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int row = 0; row < N; row++) begin
        if (row < N - 1) begin
          read_x |= gram_view[((set*N+row)*N+row)*20 +: 20] & {20{pick_k[set*N+row]}};
          for (int column = 1; column < N; column++) begin
            if (column > row) begin
              read_u[(column-1)*20 +: 20] |= gram_view[((set*N+row)*N+column)*20 +: 20] & {20{pick_k[(column*SETS+set)*N+row]}};
            end
          end
          for (int part = 0; part < 2; part++) begin
            read_u[(N-1+part)*20 +: 20] |= rhs_view[((set*N+row)*2+part)*24 +: 20] & {20{pick_k[((N+part)*SETS+set)*N+row]}};
          end
        end
        if (row > 0) begin
          for (int column = 0; column < N; column++) begin
            if (column < row) begin
              read_y |= gram_view[((set*N+row)*N+column)*20 +: 20] & {20{pick_y[set*PAIRS + row*(row-1)/2 + column]}};
            end
          end
          for (int column = 1; column < N; column++) begin
            read_v[(column-1)*20 +: 20] |= gram_view[((set*N+row)*N+column)*20 +: 20] & {20{pick_i[(column*SETS+set)*N+row]}};
          end
          for (int part = 0; part < 2; part++) begin
            read_v[(N-1+part)*20 +: 20] |= rhs_view[((set*N+row)*2+part)*24 +: 20] & {20{pick_i[((N+part)*SETS+set)*N+row]}};
          end
        end
      end
    end
  end

  cfr_givens #(.NUM_GEN(N)) rotation_unit (
    .clk  (clk),
    .in_x (read_x),
    .in_y (read_y),
    .in_u (read_u),
    .in_v (read_v),
    .out_x(rotation_x),
    .out_u(rotation_u),
    .out_v(rotation_v)
  );

  // back-substitution reads: R[i][j] in the op cycle, the right-hand side and
  // R[i][i] two cycles later
  logic [19:0] coefficient;
  logic [23:0] rhs_re;
  logic [23:0] rhs_im;
  logic [19:0] diagonal;

  always_comb begin
    coefficient = '0;
    rhs_re = '0;
    rhs_im = '0;
    diagonal = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int row = 0; row < N; row++) begin
        for (int column = 0; column < N; column++) begin
          if (column > row) begin
            coefficient |= gram_view[((set*N+row)*N+column)*20 +: 20] & {20{op_pick[set*N+row] && op_column_hot[column]}};
          end
        end
        rhs_re |= rhs_view[(set*N+row)*48 +: 24] & {24{rhs_pick[set*N+row]}};
        rhs_im |= rhs_view[(set*N+row)*48+24 +: 24] & {24{rhs_pick[set*N+row]}};
        diagonal |= gram_view[((set*N+row)*N+row)*20 +: 20] & {20{rhs_pick[set*N+row]}};
      end
    end
  end

  logic             weight_next_valid;
  logic [TAG_W-1:0] weight_next_tag;
  logic             weight_event;

  cfr_backsub #(.TAG_W(TAG_W), .TAPS(TAPS)) back_substitution (
    .clk              (clk),
    .rst              (reset),
    .clear            (idle),
    .pivot_floor      (pivot_floor),
    .coefficient      (coefficient),
    .op_valid         (op_run),
    .op_final         (op_final),
    .op_product       (op_product),
    .op_tap           (op_tap),
    .op_tag           (op_tag),
    .rhs_re           (rhs_re),
    .rhs_im           (rhs_im),
    .diagonal         (diagonal),
    .update_next_valid(update_next_valid),
    .update_next_tag  (update_next_tag),
    .update_re        (update_re),
    .update_im        (update_im),
    .weight_next_valid(weight_next_valid),
    .weight_next_tag  (weight_next_tag),
    .weight_re        (wt_re),
    .weight_im        (wt_im),
    .weight_event     (weight_event)
  );

  // weight output, with the row's index and antenna from its working set
  logic [SET_W-1:0] weight_set;
  logic [ROW_W-1:0] weight_row;
  logic             weight_active;

  assign weight_set = weight_next_tag[TAG_W-1:ROW_W];
  assign weight_row = weight_next_tag[ROW_W-1:0];
  assign weight_active = active_view[32'(weight_set)*N + 32'(weight_row)];

  always_ff @(posedge clk) begin
    if (reset || idle) begin
      wt_valid <= '0;
    end else if (weight_next_valid && weight_active) begin
      wt_valid <= N'(1) << weight_row;
    end else begin
      wt_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_next_valid) begin
      wt_ant <= antenna_view[weight_set];
      wt_idx <= index_view[(32'(weight_set)*N + 32'(weight_row))*10 +: 10];
    end
  end

  assign ev_solve[0] = (wt_valid != '0) && weight_event && !wt_ant;
  assign ev_solve[1] = (wt_valid != '0) && weight_event && wt_ant;

`ifndef SYNTHESIS
  // independent check of the issue tables, where the age of every working set is
  // compared with the schedule
  logic [9:0] age [SETS];
  logic [SETS-1:0] alive;

  function automatic int rotations_at(input int offset);
    int count;
    count = 0;
    for (int entry = 0; entry < PAIRS; entry++) begin
      if (int'(PLAN[ROTATION_AT + entry*10 +: 10]) == offset) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int ops_at(input int offset);
    int count;
    count = 0;
    for (int op = 0; op < OPS; op++) begin
      if (int'(PLAN[OP_AT + op*10 +: 10]) == offset) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int weights_at(input int offset);
    int count;
    count = 0;
    for (int op = 0; op < OPS; op++) begin
      if (PLAN[OP_FINAL + op] && int'(PLAN[OP_AT + op*10 +: 10]) + ROW_SPAN == offset) begin
        count++;
      end
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (reset || idle) begin
        alive[set] <= 1'b0;
        age[set] <= '0;
      end else if (start && frame_set == SET_W'(set)) begin
        alive[set] <= 1'b1;
        age[set] <= 10'd1;
      end else if (alive[set]) begin
        age[set] <= age[set] + 1'b1;
        alive[set] <= int'(age[set]) < L_SOLVE;
      end
    end
  end

  int rotations_due;
  int ops_due;
  int weights_due;
  int in_flight;

  always_comb begin
    rotations_due = 0;
    ops_due = 0;
    weights_due = 0;
    in_flight = 0;
    for (int set = 0; set < SETS; set++) begin
      if (alive[set]) begin
        in_flight++;
        rotations_due += rotations_at(int'(age[set]));
        ops_due += ops_at(int'(age[set]));
        weights_due += weights_at(int'(age[set]));
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (PLAN[PLAN_FITS])
        else $error("solver schedule does not fit its pipelines");
      assert (rotations_due <= 1 && ops_due <= 1 && weights_due <= 1)
        else $error("two clusters issue to one lane in the same cycle");
      assert (rotation_run == (rotations_due == 1) && op_run == (ops_due == 1))
        else $error("issue tables disagree with the schedule");
      assert (in_flight <= SETS)
        else $error("more clusters in flight than working sets");
      assert (!(start && alive[frame_set] && int'(age[frame_set]) < L_SOLVE))
        else $error("cluster started in a working set that is still in use");
    end
  end
`endif

endmodule
