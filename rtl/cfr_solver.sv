module cfr_solver #(
  parameter int NUM_GEN = 4,
  parameter int NUM_OUT = NUM_GEN - 1,
  // the scheduler's horizon is built on this latency
  parameter int L_SOLVE_USED = 191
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
  input  logic [NUM_OUT-1:0]      cl_out_valid,
  // the generator that holds an outside pulse answers its read by itself
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_OUT*$clog2(NUM_GEN)-1:0] cl_out_gen,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_OUT*10-1:0]   cl_out_idx,
  input  logic [1:0]              cl_hold,
  output logic [1:0]              slot_held,
  output logic [NUM_GEN-1:0]      wt_valid,
  output logic                    wt_ant,
  output logic [9:0]              wt_idx,
  output logic [17:0]             wt_re,
  output logic [17:0]             wt_im,
  output logic [NUM_GEN-1:0]      rd_valid,
  output logic                    rd_ant,
  output logic [9:0]              rd_idx,
  input  logic [NUM_GEN*18-1:0]   rd_re,
  input  logic [NUM_GEN*18-1:0]   rd_im,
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
  localparam int K = NUM_OUT;
  localparam int SH = (N > 4) ? N - 4 : 0;
  localparam int PAIRS = N * (N - 1) / 2;
  localparam int OPS = PAIRS + 1;
  localparam int ROW_W = $clog2(N);
  localparam int LOADS = PAIRS + 1 + N * K;
  localparam int COLUMN_W = (K > 1) ? $clog2(K) : 1;

  // A back-substitution op runs once for the target (kind 0) and once for
  // each pair of outside columns (kind q takes columns 2q - 2 and 2q - 1).
  localparam int OUT_KINDS = (K + 1) / 2;
  localparam int KINDS = 1 + OUT_KINDS;
  localparam int KIND_W = $clog2(KINDS);
  localparam int ISSUES = OPS * KINDS;

  // pipeline distances in cycles
  localparam int LOAD_SPAN = 5;         // tap read to the tap readable in the working set
  localparam int ROTATION_SPAN = 18;    // row pair read to its new rows readable
  localparam int UPDATE_SPAN = 5;       // op to its updated right-hand side readable
  localparam int ROW_SPAN = 20;         // final op to its value in the divider register
  localparam int RHS_LEAD = 2;          // op to its right-hand side read
  localparam int BUS_UPDATE = 4;        // op to its update on the write bus
  localparam int BUS_BACK = 21;         // final op to its value on the write bus
  localparam int STORED = 22;           // final op to its value readable in the working set
  localparam int PRODUCT_SPAN = 3;      // correction operand to its product
  localparam int READ_SPAN = 3;         // weight read to the outside weight registered
  localparam int WINDOW_SPAN = 29;      // the correction of a cluster runs in its last 29 cycles

  // static schedule, kept in flat vectors so that every simulator can evaluate
  // it at elaboration
  localparam int ROTATION_AT = 0;
  localparam int PLAN_SECOND = ROTATION_AT + PAIRS * 10;
  localparam int PLAN_RHS = PLAN_SECOND + 5;
  localparam int OP_AT = PLAN_RHS + 5;
  localparam int OP_ROW = OP_AT + ISSUES * 10;
  localparam int OP_COLUMN = OP_ROW + ISSUES * 3;
  localparam int OP_FINAL = OP_COLUMN + ISSUES * 3;
  localparam int OP_PRODUCT = OP_FINAL + ISSUES;
  localparam int OP_TAP = OP_PRODUCT + ISSUES;
  localparam int OP_KIND = OP_TAP + ISSUES * 4;
  localparam int ZERO_AT = OP_KIND + ISSUES * 2;
  localparam int ZERO_DIRECT = ZERO_AT + K * 10;
  localparam int ZERO_READY = ZERO_DIRECT + K;
  localparam int PLAN_CAPTURE = ZERO_READY + K * 10;
  localparam int PLAN_LATENCY = PLAN_CAPTURE + 10;
  localparam int PLAN_TAPS = PLAN_LATENCY + 10;
  localparam int PLAN_FITS = PLAN_TAPS + 4;
  localparam int PLAN_VALUES = PLAN_FITS + 1;
  localparam int PLAN_Y = PLAN_VALUES + 32;
  localparam int PLAN_W = PLAN_Y + N * 6;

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

  // Tap reads by cycle of the frame: p(0) in the start cycle, then the
  // matrix taps and the outside taps of rows 0 and 1, which the first
  // rotation takes, then the rest. An entry is {valid, outside, diagonal,
  // first row, second row or outside column}.
  function automatic logic [8:0] load_entry(input int phase);
    logic [8:0] result;
    int count;
    result = '0;
    count = 1;
    if (phase == 0) begin
      result = {1'b1, 1'b0, 1'b1, 6'd0};
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_first(pair) <= 1) begin
        if (count == phase) begin
          result = {1'b1, 1'b0, 1'b0, 3'(pair_first(pair)), 3'(pair_second(pair))};
        end
        count++;
      end
    end
    for (int row = 0; row < N && row < 2; row++) begin
      for (int column = 0; column < K; column++) begin
        if (count == phase) begin
          result = {1'b1, 1'b1, 1'b0, 3'(row), 3'(column)};
        end
        count++;
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_first(pair) > 1) begin
        if (count == phase) begin
          result = {1'b1, 1'b0, 1'b0, 3'(pair_first(pair)), 3'(pair_second(pair))};
        end
        count++;
      end
    end
    for (int row = 2; row < N; row++) begin
      for (int column = 0; column < K; column++) begin
        if (count == phase) begin
          result = {1'b1, 1'b1, 1'b0, 3'(row), 3'(column)};
        end
        count++;
      end
    end
    return result;
  endfunction

  // first free cycle from at on a lane, also checking a second resource
  // (the write bus) a fixed distance later
  function automatic int free_at(input int from, input logic [31:0] busy, input logic [31:0] other, input int distance);
    int at;
    at = from;
    for (int step = 0; step < 32; step++) begin
      if (busy[at % 32] || other[(at + distance) % 32]) begin
        at++;
      end
    end
    return at;
  endfunction

  // The rotations keep the sequential column order and issue once both rows
  // are written back, the second issue of each a fixed SECOND cycles after
  // its first. Each resource takes a cycle modulo 32 at most once, so that
  // clusters started in different frames never meet.
  function automatic logic [PLAN_W-1:0] make_plan();
    logic [PLAN_W-1:0]      plan;
    logic [N*10-1:0]        ready;
    logic [N*10-1:0]        outside_ready;
    logic [N*10-1:0]        outside_trial;
    logic [KINDS*N*10-1:0]  value_at;
    logic [KINDS*N*10-1:0]  final_at;
    logic [31:0]            rotation_busy;
    logic [31:0]            rotation_first;
    logic [31:0]            rotation_trial;
    logic [N*10-1:0]        outside_loaded;
    logic [N*10-1:0]        rhs_ready;
    logic [N*10-1:0]        rhs_trial;
    logic [31:0]            op_busy;
    logic [31:0]            bus_busy;
    logic [K-1:0]           done;
    logic [8:0]             entry_bits;
    logic [31:0]            value_hit;
    logic [31:0]            load_busy;
    int at;
    int entry;
    int op;
    int taps;
    int row;
    int kind;
    int second;
    int rhs_lag;
    int fits;
    int latest;
    int read_at;
    int first_slot;
    int rows_end;
    int window;
    int found;
    int cycle;

    plan = '0;
    fits = 1;
    rotation_busy = '0;
    op_busy = '0;
    bus_busy = '0;
    taps = 1;
    value_at = '0;
    final_at = '0;
    ready = '0;
    outside_ready = '0;

    for (int phase = 0; phase < LOADS; phase++) begin
      entry_bits = load_entry(phase);
      for (int r = 0; r < N; r++) begin
        if (!entry_bits[8]) begin
          continue;
        end
        if ((entry_bits[6] && !entry_bits[7])
            || (!entry_bits[7] && (int'(entry_bits[5:3]) == r || int'(entry_bits[2:0]) == r))) begin
          ready[r*10 +: 10] = 10'(phase + LOAD_SPAN);
        end
        if (entry_bits[7] && int'(entry_bits[5:3]) == r) begin
          outside_ready[r*10 +: 10] = 10'(phase + LOAD_SPAN);
        end
      end
    end

    entry = 0;
    for (int k = 0; k < N - 1; k++) begin
      for (int i = k + 1; i < N; i++) begin
        at = (ready[k*10 +: 10] > ready[i*10 +: 10]) ? int'(ready[k*10 +: 10]) : int'(ready[i*10 +: 10]);
        at = free_at(at, rotation_busy, '0, 0);
        rotation_busy[at % 32] = 1'b1;
        plan[ROTATION_AT + entry*10 +: 10] = 10'(at);
        ready[k*10 +: 10] = 10'(at + ROTATION_SPAN);
        ready[i*10 +: 10] = 10'(at + ROTATION_SPAN);
        entry++;
      end
    end

    // the smallest distance at which every second issue finds its outside
    // taps loaded and a free cycle
    second = 0;
    rotation_first = rotation_busy;
    outside_loaded = outside_ready;
    for (int lag = 31; lag >= 1; lag--) begin
      rotation_trial = rotation_first;
      outside_trial = outside_loaded;
      found = 1;
      entry = 0;
      for (int k = 0; k < N - 1; k++) begin
        for (int i = k + 1; i < N; i++) begin
          at = int'(plan[ROTATION_AT + entry*10 +: 10]) + lag;
          if (rotation_trial[at % 32] || at < int'(outside_trial[k*10 +: 10]) || at < int'(outside_trial[i*10 +: 10])) begin
            found = 0;
          end
          rotation_trial[at % 32] = 1'b1;
          outside_trial[k*10 +: 10] = 10'(at + ROTATION_SPAN);
          outside_trial[i*10 +: 10] = 10'(at + ROTATION_SPAN);
          entry++;
        end
      end
      if (found == 1) begin
        second = lag;
        rotation_busy = rotation_trial;
        for (int r = 0; r < N; r++) begin
          outside_ready[r*10 +: 10] = outside_trial[r*10 +: 10];
        end
      end
    end
    if (second == 0) begin
      fits = 0;
    end
    plan[PLAN_SECOND +: 5] = 5'(second);

    // the right-hand sides in a third issue, the smallest distance at which
    // every one finds a free cycle
    rhs_lag = 0;
    rhs_ready = '0;
    rotation_first = rotation_busy;
    for (int lag = 31; lag >= 1; lag--) begin
      rotation_trial = rotation_first;
      rhs_trial = '0;
      found = 1;
      entry = 0;
      for (int k = 0; k < N - 1; k++) begin
        for (int i = k + 1; i < N; i++) begin
          at = int'(plan[ROTATION_AT + entry*10 +: 10]) + lag;
          if (rotation_trial[at % 32]) begin
            found = 0;
          end
          rotation_trial[at % 32] = 1'b1;
          rhs_trial[k*10 +: 10] = 10'(at + ROTATION_SPAN);
          rhs_trial[i*10 +: 10] = 10'(at + ROTATION_SPAN);
          entry++;
        end
      end
      if (found == 1) begin
        rhs_lag = lag;
        rotation_busy = rotation_trial;
        rhs_ready = rhs_trial;
      end
    end
    if (rhs_lag == 0) begin
      fits = 0;
    end
    plan[PLAN_RHS +: 5] = 5'(rhs_lag);

    // The words M[i][0] below the diagonal are not stored. Rotation (0, i)
    // takes its y from a register that holds the tap of pair (0, i), caught
    // as the tap passes to row 0, or read again from the pulse copy where
    // the rotation comes more than 36 cycles after that read. An entry is
    // {read again, phase}.
    load_busy = '0;
    for (int phase = 0; phase < LOADS; phase++) begin
      load_busy[phase] = 1'b1;
    end
    for (int i = 1; i < N; i++) begin
      at = int'(plan[ROTATION_AT + (i-1)*10 +: 10]);
      found = -1;
      for (int phase = 0; phase < LOADS; phase++) begin
        entry_bits = load_entry(phase);
        if (!entry_bits[7] && !entry_bits[6] && int'(entry_bits[5:3]) == 0 && int'(entry_bits[2:0]) == i) begin
          found = phase;
        end
      end
      if (found >= 0 && at <= found + 36) begin
        plan[PLAN_Y + i*6 +: 6] = {1'b0, 5'(found)};
      end else begin
        found = -1;
        for (int phase = 31; phase >= 0; phase--) begin
          if (!load_busy[phase] && phase + 5 <= at && at <= phase + 36) begin
            found = phase;
          end
        end
        if (found < 0) begin
          fits = 0;
        end else begin
          load_busy[found] = 1'b1;
          plan[PLAN_Y + i*6 +: 6] = {1'b1, 5'(found)};
        end
      end
    end

    // back-substitution: the final ops of every kind first, row by row, then
    // the updates in the cycles left
    op = 0;
    for (int q = 0; q < KINDS; q++) begin
      at = ((q == 0) ? int'(rhs_ready[(N-1)*10 +: 10]) : int'(outside_ready[(N-1)*10 +: 10])) - RHS_LEAD;
      at = free_at(at, op_busy, bus_busy, BUS_BACK);
      op_busy[at % 32] = 1'b1;
      bus_busy[(at + BUS_BACK) % 32] = 1'b1;
      plan[OP_AT + op*10 +: 10] = 10'(at);
      plan[OP_ROW + op*3 +: 3] = 3'(N - 1);
      plan[OP_FINAL + op] = 1'b1;
      plan[OP_KIND + op*2 +: 2] = 2'(q);
      final_at[(q*N+N-1)*10 +: 10] = 10'(at);
      value_at[(q*N+N-1)*10 +: 10] = 10'(at + ROW_SPAN);
      op++;
    end

    for (int j = N - 1; j > 0; j--) begin
      for (int q = 0; q < KINDS; q++) begin
        at = free_at(int'(value_at[(q*N+j)*10 +: 10]), op_busy, bus_busy, BUS_BACK);
        op_busy[at % 32] = 1'b1;
        bus_busy[(at + BUS_BACK) % 32] = 1'b1;
        plan[OP_AT + op*10 +: 10] = 10'(at);
        plan[OP_ROW + op*3 +: 3] = 3'(j - 1);
        plan[OP_COLUMN + op*3 +: 3] = 3'(j);
        plan[OP_FINAL + op] = 1'b1;
        plan[OP_PRODUCT + op] = 1'b1;
        plan[OP_KIND + op*2 +: 2] = 2'(q);
        final_at[(q*N+j-1)*10 +: 10] = 10'(at);
        value_at[(q*N+j-1)*10 +: 10] = 10'(at + ROW_SPAN);
        op++;
      end
    end

    for (int j = N - 1; j > 0; j--) begin
      for (int q = 0; q < KINDS; q++) begin
        for (int i = j - 2; i >= 0; i--) begin
          at = free_at(int'(value_at[(q*N+j)*10 +: 10]) + 1, op_busy, bus_busy, BUS_UPDATE);
          op_busy[at % 32] = 1'b1;
          bus_busy[(at + BUS_UPDATE) % 32] = 1'b1;
          plan[OP_AT + op*10 +: 10] = 10'(at);
          plan[OP_ROW + op*3 +: 3] = 3'(i);
          plan[OP_COLUMN + op*3 +: 3] = 3'(j);
          plan[OP_PRODUCT + op] = 1'b1;
          plan[OP_KIND + op*2 +: 2] = 2'(q);
          op++;
        end
      end
    end
    if (ISSUES > 32 || 3 * PAIRS > 32 || LOADS > 32) begin
      fits = 0;
    end

    // every op reads its row once the rotations have written it, and every
    // update lands before its row is read again
    for (int first = 0; first < ISSUES; first++) begin
      row = int'(plan[OP_ROW + first*3 +: 3]);
      kind = int'(plan[OP_KIND + first*2 +: 2]);
      at = int'(plan[OP_AT + first*10 +: 10]);
      if (at < int'(ready[row*10 +: 10]) - RHS_LEAD
          || (kind == 0 && at + RHS_LEAD < int'(rhs_ready[row*10 +: 10]))
          || (kind != 0 && at + RHS_LEAD < int'(outside_ready[row*10 +: 10]))) begin
        fits = 0;
      end
      if (!plan[OP_FINAL + first]) begin
        if (at + UPDATE_SPAN > int'(final_at[(kind*N+row)*10 +: 10]) + RHS_LEAD) begin
          fits = 0;
        end
        for (int other = 0; other < ISSUES; other++) begin
          if (other != first && int'(plan[OP_ROW + other*3 +: 3]) == row
              && int'(plan[OP_KIND + other*2 +: 2]) == kind
              && int'(plan[OP_AT + other*10 +: 10]) > at
              && int'(plan[OP_AT + other*10 +: 10]) + RHS_LEAD < at + UPDATE_SPAN) begin
            fits = 0;
          end
        end
      end
    end
    // An op takes w_j from the divider register or from the history behind
    // it, which shifts in the cycles in which a value can arrive. Its tap is
    // the number of values that can arrive after w_j up to the op.
    value_hit = '0;
    for (int q = 0; q < KINDS; q++) begin
      for (int r = 0; r < N; r++) begin
        value_hit[int'(value_at[(q*N+r)*10 +: 10]) % 32] = 1'b1;
      end
    end
    taps = 1;
    for (int first = 0; first < ISSUES; first++) begin
      if (plan[OP_PRODUCT + first]) begin
        row = int'(plan[OP_COLUMN + first*3 +: 3]);
        kind = int'(plan[OP_KIND + first*2 +: 2]);
        found = 0;
        for (int c = int'(value_at[(kind*N+row)*10 +: 10]) + 1; c <= int'(plan[OP_AT + first*10 +: 10]); c++) begin
          if (value_hit[c % 32]) begin
            found++;
          end
        end
        plan[OP_TAP + first*4 +: 4] = 4'(found);
        if (found + 1 > taps) begin
          taps = found + 1;
        end
      end
    end
    if (taps > 15) begin
      fits = 0;
    end
    plan[PLAN_VALUES +: 32] = value_hit;

    // correction of row 0, one outside column per cycle, straight from the
    // divider register in the cycle that shows it where that cycle is free
    done = '0;
    latest = 0;
    cycle = 1023;
    for (int column = 0; column < K; column++) begin
      if (int'(value_at[((1 + column/2)*N)*10 +: 10]) < cycle) begin
        cycle = int'(value_at[((1 + column/2)*N)*10 +: 10]);
      end
      plan[ZERO_READY + column*10 +: 10] = value_at[((1 + column/2)*N)*10 +: 10];
    end
    for (int step = 0; step < 64; step++) begin
      found = -1;
      for (int column = K - 1; column >= 0; column--) begin
        if (!done[column] && int'(value_at[((1 + column/2)*N)*10 +: 10]) <= cycle) begin
          if (found < 0 || int'(value_at[((1 + column/2)*N)*10 +: 10]) == cycle) begin
            found = column;
          end
        end
      end
      if (found >= 0) begin
        done[found] = 1'b1;
        plan[ZERO_AT + found*10 +: 10] = 10'(cycle);
        plan[ZERO_DIRECT + found] = (int'(value_at[((1 + found/2)*N)*10 +: 10]) == cycle);
        latest = cycle;
      end
      cycle++;
    end
    plan[PLAN_CAPTURE +: 10] = value_at[9:0];
    plan[PLAN_LATENCY +: 10] = 10'(latest + PRODUCT_SPAN + 1);

    // the other rows from the working set, N - 1 down to 1, as soon as the
    // outside weights are in
    window = latest + PRODUCT_SPAN + 1 - WINDOW_SPAN;
    read_at = window + 1;
    first_slot = read_at + READ_SPAN;
    for (int r = N - 1; r > 0; r--) begin
      at = first_slot + (N - 1 - r) * K;
      for (int q = 0; q < KINDS; q++) begin
        if (at - 1 < int'(final_at[(q*N+r)*10 +: 10]) + STORED) begin
          fits = 0;
        end
      end
      if (at + K - 1 + PRODUCT_SPAN + 1 > latest + PRODUCT_SPAN + 1 - r - 1) begin
        fits = 0;
      end
    end
    rows_end = first_slot + (N - 1) * K;
    if (N > 1 && int'(value_at[9:0]) <= first_slot + (N - 2) * K) begin
      fits = 0;
    end
    for (int column = 0; column < K; column++) begin
      if (int'(value_at[((1 + column/2)*N)*10 +: 10]) < rows_end) begin
        fits = 0;
      end
    end

    plan[PLAN_TAPS +: 4] = 4'((taps < 2) ? 2 : taps);
    plan[PLAN_FITS] = (fits == 1);
    return plan;
  endfunction

  localparam logic [PLAN_W-1:0] PLAN = make_plan();
  localparam int L_SECOND = int'(PLAN[PLAN_SECOND +: 5]);
  localparam int L_RHS = int'(PLAN[PLAN_RHS +: 5]);
  localparam int L_SOLVE = int'(PLAN[PLAN_LATENCY +: 10]);
  localparam int L_WINDOW = L_SOLVE - WINDOW_SPAN;
  localparam int L_READ = L_WINDOW + 1;
  localparam int L_CORRECT = L_READ + READ_SPAN;
  localparam int L_CAPTURE = int'(PLAN[PLAN_CAPTURE +: 10]);
  localparam int SETS = (L_SOLVE + 31) / 32;
  localparam int SET_W = (SETS > 1) ? $clog2(SETS) : 1;
  localparam int TAPS = int'(PLAN[PLAN_TAPS +: 4]);
  localparam int TAP_W = $clog2(TAPS);
  localparam int TAG_W = KIND_W + SET_W + ROW_W;

  // A NUM_GEN whose issues do not fit a frame is refused here.
  if (!PLAN[PLAN_FITS]) begin : g_plan_check
    $error("solver schedule does not fit its pipelines for NUM_GEN %0d", NUM_GEN);
  end

  if (L_SOLVE != L_SOLVE_USED) begin : g_latency_check
    $error("solver latency %0d differs from the %0d that the scheduler's horizon assumes", L_SOLVE, L_SOLVE_USED);
  end

  // Issue tables by cycle of the frame. A rotation is issued three times:
  // the matrix columns, then the outside columns L_SECOND and the right-hand
  // sides L_RHS cycles later, all in the same lanes.
  localparam logic [1:0] ISSUE_MATRIX = 2'd0;
  localparam logic [1:0] ISSUE_OUTSIDE = 2'd1;
  localparam logic [1:0] ISSUE_RHS = 2'd2;
  localparam int ROTATIONS = 3 * PAIRS;

  function automatic int rotation_time(input int issue);
    int pair;
    pair = issue % PAIRS;
    return int'(PLAN[ROTATION_AT + pair*10 +: 10]) + ((issue < PAIRS) ? 0 : (issue < 2 * PAIRS) ? L_SECOND : L_RHS);
  endfunction

  function automatic logic [31:0] rotation_hits();
    logic [31:0] result;
    result = '0;
    for (int issue = 0; issue < ROTATIONS; issue++) begin
      result[rotation_time(issue) % 32] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [32*2-1:0] rotation_kinds();
    logic [32*2-1:0] result;
    result = '0;
    for (int issue = PAIRS; issue < ROTATIONS; issue++) begin
      result[(rotation_time(issue) % 32)*2 +: 2] = (issue < 2 * PAIRS) ? ISSUE_OUTSIDE : ISSUE_RHS;
    end
    return result;
  endfunction

  function automatic logic [32*4-1:0] rotation_lags();
    logic [32*4-1:0] result;
    result = '0;
    for (int issue = 0; issue < ROTATIONS; issue++) begin
      result[(rotation_time(issue) % 32)*4 +: 4] = 4'(rotation_time(issue) / 32);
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
        for (int copy = 0; copy < 3; copy++) begin
          result[(rotation_time(entry + copy * PAIRS) % 32)*3 +: 3] = second ? 3'(i) : 3'(k);
        end
        entry++;
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] op_hits();
    logic [31:0] result;
    result = '0;
    for (int op = 0; op < ISSUES; op++) begin
      result[PLAN[OP_AT + op*10 +: 5]] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [31:0] op_flags(input int field);
    logic [31:0] result;
    result = '0;
    for (int op = 0; op < ISSUES; op++) begin
      result[PLAN[OP_AT + op*10 +: 5]] = PLAN[field + op];
    end
    return result;
  endfunction

  function automatic logic [32*4-1:0] op_lags();
    logic [32*4-1:0] result;
    result = '0;
    for (int op = 0; op < ISSUES; op++) begin
      result[PLAN[OP_AT + op*10 +: 5]*4 +: 4] = PLAN[OP_AT + op*10 + 5 +: 4];
    end
    return result;
  endfunction

  function automatic logic [32*4-1:0] op_fields(input int field, input int width);
    logic [32*4-1:0] result;
    result = '0;
    for (int op = 0; op < ISSUES; op++) begin
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        result[PLAN[OP_AT + op*10 +: 5]*4 + bit_index] = PLAN[field + op*width + bit_index];
      end
    end
    return result;
  endfunction

  // the loads with two more bits: catch the tap for the y of rotation
  // (0, second row), and a read for that alone, which no working set takes
  function automatic logic [32*11-1:0] load_table();
    logic [32*11-1:0] result;
    result = '0;
    for (int phase = 0; phase < 32; phase++) begin
      result[phase*11 +: 9] = load_entry(phase);
    end
    for (int i = 1; i < N; i++) begin
      if (PLAN[PLAN_Y + i*6 + 5]) begin
        result[int'(PLAN[PLAN_Y + i*6 +: 5])*11 +: 11] = {1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 3'd0, 3'(i)};
      end else begin
        result[int'(PLAN[PLAN_Y + i*6 +: 5])*11 + 9] = 1'b1;
      end
    end
    return result;
  endfunction

  // Correction and weight port by cycle of the frame. The correction of a
  // cluster runs in the 31 cycles up to L_SOLVE, so a cycle of the frame
  // belongs to one cluster at most. An entry is {lag, read, weight load, row
  // read, w capture, z captures, operand, send}, with their fields.
  localparam int CT_READ = 0;           // rd_* on the port: go, column
  localparam int CT_ROW = 4;            // working-set row read: go, row
  localparam int CT_CAPTURE = 8;        // row 0's weight from the divider register
  localparam int CT_Z = 9;              // row 0's outside values from the divider register, one bit per column
  localparam int CT_OPERAND = CT_Z + 8; // go, column, direct, first, last, row
  localparam int CT_SEND = CT_OPERAND + 10;  // go, row
  localparam int CT_LAG = CT_SEND + 4;
  localparam int CT_W = CT_LAG + 4;

  function automatic logic [CT_W-1:0] correction_entry(input int cycle);
    logic [CT_W-1:0] result;
    int first_slot;
    int slot;
    int zero_first;
    int zero_last;
    result = '0;
    first_slot = L_CORRECT;
    zero_first = 1023;
    zero_last = 0;
    for (int column = 0; column < K; column++) begin
      if (int'(PLAN[ZERO_AT + column*10 +: 10]) < zero_first) begin
        zero_first = int'(PLAN[ZERO_AT + column*10 +: 10]);
      end
      if (int'(PLAN[ZERO_AT + column*10 +: 10]) > zero_last) begin
        zero_last = int'(PLAN[ZERO_AT + column*10 +: 10]);
      end
    end
    for (int column = 0; column < K; column++) begin
      if (cycle == L_READ + column) begin
        result[CT_READ +: 4] = {1'b1, 3'(column)};
      end
      if (cycle == int'(PLAN[ZERO_READY + column*10 +: 10])) begin
        result[CT_Z + column] = 1'b1;
      end
      if (cycle == int'(PLAN[ZERO_AT + column*10 +: 10])) begin
        result[CT_OPERAND +: 10] = {1'b1, 3'(column), PLAN[ZERO_DIRECT + column],
                                    cycle == zero_first, cycle == zero_last, 3'd0};
      end
    end
    for (int row = N - 1; row > 0; row--) begin
      slot = first_slot + (N - 1 - row) * K;
      if (cycle == slot - 1) begin
        result[CT_ROW +: 4] = {1'b1, 3'(row)};
      end
      for (int column = 0; column < K; column++) begin
        if (cycle == slot + column) begin
          result[CT_OPERAND +: 10] = {1'b1, 3'(column), 1'b0, column == 0, column == K - 1, 3'(row)};
        end
      end
    end
    if (cycle == L_CAPTURE) begin
      result[CT_CAPTURE] = 1'b1;
    end
    for (int row = 0; row < N; row++) begin
      if (cycle == L_SOLVE - row - 1) begin
        result[CT_SEND +: 4] = {1'b1, 3'(row)};
      end
    end
    result[CT_LAG +: 4] = 4'(cycle / 32);
    return result;
  endfunction

  function automatic logic [32*CT_W-1:0] correction_table();
    logic [32*CT_W-1:0] result;
    result = '0;
    for (int cycle = L_WINDOW + 1; cycle <= L_SOLVE; cycle++) begin
      result[(cycle % 32)*CT_W +: CT_W] = correction_entry(cycle);
    end
    return result;
  endfunction

  function automatic logic [31:0] correction_hits();
    logic [31:0] result;
    result = '0;
    for (int cycle = L_WINDOW + 1; cycle <= L_SOLVE; cycle++) begin
      result[cycle % 32] = 1'b1;
    end
    return result;
  endfunction

  localparam logic [31:0]       ROTATION_HIT = rotation_hits();
  localparam logic [32*2-1:0]   ROTATION_KIND = rotation_kinds();
  localparam logic [32*4-1:0]   ROTATION_LAG = rotation_lags();
  localparam logic [32*3-1:0]   ROTATION_K = rotation_rows(1'b0);
  localparam logic [32*3-1:0]   ROTATION_I = rotation_rows(1'b1);
  localparam logic [31:0]       OP_HIT = op_hits();
  localparam logic [31:0]       OP_IS_FINAL = op_flags(OP_FINAL);
  localparam logic [31:0]       OP_HAS_PRODUCT = op_flags(OP_PRODUCT);
  localparam logic [32*4-1:0]   OP_LAG = op_lags();
  localparam logic [32*4-1:0]   OP_ROW_TABLE = op_fields(OP_ROW, 3);
  localparam logic [32*4-1:0]   OP_COLUMN_TABLE = op_fields(OP_COLUMN, 3);
  localparam logic [32*4-1:0]   OP_TAP_TABLE = op_fields(OP_TAP, 4);
  localparam logic [32*4-1:0]   OP_KIND_TABLE = op_fields(OP_KIND, 2);
  localparam logic [32*11-1:0]  LOAD_TABLE = load_table();
  localparam logic [31:0]       VALUE_HIT = PLAN[PLAN_VALUES +: 32];
  localparam logic [32*CT_W-1:0] CORRECTION_TABLE = correction_table();
  localparam logic [31:0]       CORRECTION_HIT = correction_hits();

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

  // Two cycles ahead of a frame cycle: its phase and the set of the frame
  // that contains it.
  logic [4:0]       ahead_phase;
  logic [SET_W-1:0] ahead_base;

  assign ahead_phase = phase + 5'd2;
  assign ahead_base = (phase >= 5'd30) ? set_after(frame_set) : frame_set;

  // waiting slots, one per antenna
  // After a timeout close, a second cluster of the antenna can arrive while
  // the first still waits. It replaces the first, whose rows it carries.
  localparam int REF_W = 1 + 10;

  logic [1:0]             slot_valid;
  logic [N-1:0]           slot_active [2];
  logic [N*10-1:0]        slot_index [2];
  logic [N*20-1:0]        slot_re [2];
  logic [N*20-1:0]        slot_im [2];
  logic [K*REF_W-1:0]     slot_refs [2];
  logic                   older;
  logic [1:0]             held;
  logic [1:0]             startable;
  logic                   start;
  logic                   start_planned;
  logic                   chosen;
  logic [1:0]             slot_valid_next;
  logic                   older_next;
  logic [1:0]             held_next;
  logic                   chosen_next;

  // A slot that the scheduler holds for replacement is passed over. The
  // choice is taken from the hold of the cycle before, so that its copies can
  // be registered, and a hold that rises in a frame start cancels that start.
  assign startable = slot_valid & ~held;
  assign chosen = (startable == 2'b11) ? older : startable[1];
  assign start_planned = frame_start && (startable != '0) && !idle;
  assign start = start_planned && !cl_hold[chosen];
  assign slot_held = slot_valid;

  always_comb begin
    slot_valid_next = slot_valid;
    older_next = older;
    held_next = cl_hold;
    if (reset || idle) begin
      slot_valid_next = '0;
      older_next = 1'b0;
      held_next = '0;
    end else begin
      if (start) begin
        slot_valid_next[chosen] = 1'b0;
      end
      if (cl_valid) begin
        slot_valid_next[cl_ant] = 1'b1;
        held_next[cl_ant] = 1'b0;
        if (slot_valid[!cl_ant] && !(start && chosen == !cl_ant)) begin
          older_next = !cl_ant;
        end else begin
          older_next = cl_ant;
        end
      end
    end
  end

  assign chosen_next = ((slot_valid_next & ~held_next) == 2'b11) ? older_next : slot_valid_next[1] && !held_next[1];

  always_ff @(posedge clk) begin
    slot_valid <= slot_valid_next;
    older <= older_next;
    held <= held_next;
  end

  always_ff @(posedge clk) begin
    if (cl_valid) begin
      slot_active[cl_ant] <= cl_active;
      slot_index[cl_ant] <= cl_idx;
      slot_re[cl_ant] <= cl_c_re;
      slot_im[cl_ant] <= cl_c_im;
      for (int column = 0; column < K; column++) begin
        slot_refs[cl_ant][column*REF_W +: REF_W] <= {cl_out_valid[column], cl_out_idx[column*10 +: 10]};
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset && cl_valid) begin
      for (int first = 0; first < K; first++) begin
        for (int second = first + 1; second < K; second++) begin
          assert (!(cl_out_valid[first] && cl_out_valid[second] && cl_out_idx[first*10 +: 10] == cl_out_idx[second*10 +: 10]))
            else $error("one outside pulse in two columns");
        end
      end
    end
  end
`endif

  // The chosen slot's words, which a starting cluster writes into its working
  // set. Each word of each row has its own copy of the choice, so that no
  // register selects more than one word. A copy is loaded with the next choice
  // and so always equals chosen. The copies are kept, or synthesis would merge
  // them.
  logic [N-1:0][2:0]      row_chosen;
  logic [K-1:0]           ref_chosen;
  logic [1:0][N*20-1:0]   chosen_target;
  logic [1:0][N-1:0]      chosen_target_active;
  logic [N*10-1:0]        chosen_index;
  logic [N-1:0]           chosen_active;
  logic [K*REF_W-1:0]     chosen_refs;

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

  // each outside pulse reference has its own copy too
  for (genvar column = 0; column < K; column++) begin : g_ref_choice
    (* keep *)
    always_ff @(posedge clk) begin
      ref_chosen[column] <= chosen_next;
    end

    assign chosen_refs[column*REF_W +: REF_W] = ref_chosen[column] ? slot_refs[1][column*REF_W +: REF_W]
                                                                  : slot_refs[0][column*REF_W +: REF_W];

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (!reset) begin
        assert (ref_chosen[column] == chosen)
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

  // tap reads, p(0) in the start cycle and then one tap per cycle
  logic [N-1:0]       loader_active;
  logic [N*10-1:0]    loader_index;
  logic [K-1:0]       loader_out_valid;
  logic [K*10-1:0]    loader_out_index;

  always_ff @(posedge clk) begin
    if (start) begin
      loader_active <= chosen_active;
      loader_index <= chosen_index;
      for (int column = 0; column < K; column++) begin
        loader_out_valid[column] <= chosen_refs[column*REF_W + REF_W - 1];
        loader_out_index[column*10 +: 10] <= chosen_refs[column*REF_W +: 10];
      end
    end
  end

  logic       load_run;
  logic       load_diagonal;
  logic       load_outside;
  logic [2:0] load_first;
  logic [2:0] load_second;
  logic       load_catch;
  logic       load_alone;

  assign load_diagonal = LOAD_TABLE[phase*11 + 6];
  assign load_outside = LOAD_TABLE[phase*11 + 7];
  assign load_run = frame_start ? start : (LOAD_TABLE[phase*11 + 8] && started[frame_set]);
  assign load_first = LOAD_TABLE[phase*11 + 3 +: 3];
  assign load_second = LOAD_TABLE[phase*11 +: 3];
  assign load_catch = LOAD_TABLE[phase*11 + 9];
  assign load_alone = LOAD_TABLE[phase*11 + 10];

  // The pair and its indices are registered before the distance is taken, so
  // that the table look-up and the subtraction fall in different cycles. An
  // outside tap pairs a row with an outside pulse.
  logic [3:1]   load_valid_stage;
  logic         load_diagonal_stage [1:3];
  logic         load_outside_stage [1:3];
  logic [N-1:0] load_first_stage [1:3];
  logic [N-1:0] load_second_stage [1:3];
  logic [K-1:0] load_column_stage [1:3];
  logic         load_catch_stage [1:3];
  logic         load_alone_stage [1:3];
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
    load_outside_stage[1] <= load_outside;
    load_catch_stage[1] <= load_catch;
    load_alone_stage[1] <= load_alone;
    load_first_stage[1] <= '0;
    load_second_stage[1] <= '0;
    load_column_stage[1] <= '0;
    load_first_stage[1][ROW_W'(load_first)] <= 1'b1;
    if (load_outside) begin
      load_column_stage[1][32'(load_second) % K] <= 1'b1;
    end else begin
      load_second_stage[1][ROW_W'(load_second)] <= 1'b1;
    end
    for (int stage = 2; stage <= 3; stage++) begin
      load_diagonal_stage[stage] <= load_diagonal_stage[stage-1];
      load_outside_stage[stage] <= load_outside_stage[stage-1];
      load_first_stage[stage] <= load_first_stage[stage-1];
      load_second_stage[stage] <= load_second_stage[stage-1];
      load_column_stage[stage] <= load_column_stage[stage-1];
      load_catch_stage[stage] <= load_catch_stage[stage-1];
      load_alone_stage[stage] <= load_alone_stage[stage-1];
    end
    first_index <= loader_index[32'(load_first)*10 +: 10];
    if (load_outside) begin
      second_index <= loader_out_index[(32'(load_second) % K)*10 +: 10];
      pair_active <= loader_active[ROW_W'(load_first)] && loader_out_valid[32'(load_second) % K];
    end else begin
      second_index <= loader_index[32'(load_second)*10 +: 10];
      pair_active <= loader_active[ROW_W'(load_first)] && loader_active[ROW_W'(load_second)];
    end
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

  // y of rotation (0, i), caught from the tap register with a select of its
  // own; it is held until the next cluster's catch, at least 32 cycles
  logic [N-1:1]       y_catch;
  logic [N-1:1][19:0] y_tap;

  for (genvar row = 1; row < N; row++) begin : g_y_tap
    always_ff @(posedge clk) begin
      y_catch[row] <= load_valid_stage[3] && !(reset || idle) && load_catch_stage[3] && load_second_stage[3][row];
      if (y_catch[row]) begin
        y_tap[row] <= load_value;
      end
    end
  end

  // rotation issue control, decided two cycles ahead
  logic [SET_W-1:0] issue_set_next;
  logic             issue_run_next;
  logic             issue_run;
  logic [1:0]       issue_kind;
  logic [SET_W-1:0] issue_set;
  logic [ROW_W-1:0] issue_k;
  logic [ROW_W-1:0] issue_i;

  assign issue_set_next = set_before(ahead_base, ROTATION_LAG[ahead_phase*4 +: 4]);
  assign issue_run_next = ROTATION_HIT[ahead_phase] && started[issue_set_next] && !idle;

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
      issue_kind <= ROTATION_KIND[ahead_phase*2 +: 2];
      issue_k <= ROW_W'(ROTATION_K[ahead_phase*3 +: 3]);
      issue_i <= ROW_W'(ROTATION_I[ahead_phase*3 +: 3]);
    end
  end

  // Row k and row i each have a copy of their select for every word of the
  // rotation unit's inputs (x, the N - 1 matrix columns, the two right-hand
  // sides and the outside columns), so that no select register drives more
  // than the 20 bits of one word. The copies are kept, or synthesis would
  // merge them, and only those that the read multiplexers use are built.
  // The lanes take the words of one issue kind at a time, so every issue
  // loads the selects of its own words and clears the others. The selects of
  // x and y hold between matrix issues.
  localparam int WORDS = N + 2;
  localparam int LANES = (N - 1 > 2) ? ((N - 1 > K) ? N - 1 : K) : ((K > 2) ? K : 2);

  logic                         rotation_run;
  logic [1:0]                   rotation_kind;
  logic [WORDS*SETS*N-1:0]      pick_k;
  logic [WORDS*SETS*N-1:SETS*N] pick_i;
  logic [K*SETS*N-1:0]          pick_ko;
  logic [K*SETS*N-1:0]          pick_io;
  localparam int LOWER = (N - 1) * (N - 2) / 2;

  logic [SETS*LOWER-1:0]        pick_y;
  logic [N-1:1]                 pick_tap;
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
      rotation_kind <= issue_kind;
      rotation_k <= issue_k;
      rotation_i <= issue_i;
    end
    if (issue_run && issue_kind == ISSUE_MATRIX) begin
      for (int set = 0; set < SETS; set++) begin
        for (int row = 2; row < N; row++) begin
          for (int column = 1; column < row; column++) begin
            pick_y[set*LOWER + (row-1)*(row-2)/2 + column - 1] <= (issue_set == SET_W'(set)) && (issue_i == ROW_W'(row))
                                                                  && (issue_k == ROW_W'(column));
          end
        end
      end
      for (int row = 1; row < N; row++) begin
        pick_tap[row] <= (issue_i == ROW_W'(row)) && (issue_k == '0);
      end
    end
  end

  // word 0 is x, words 1 to N - 1 are the matrix columns in lanes 0 to N - 2,
  // N and N + 1 the right-hand sides in lanes 0 and 1; outside column c takes
  // lane c
  for (genvar set = 0; set < SETS; set++) begin : g_pick_set
    for (genvar row = 0; row < N; row++) begin : g_pick_row
      logic hit_k;
      logic hit_i;

      assign hit_k = (issue_set == SET_W'(set)) && (issue_k == ROW_W'(row));
      assign hit_i = (issue_set == SET_W'(set)) && (issue_i == ROW_W'(row));

      for (genvar word = 0; word < WORDS; word++) begin : g_word
        localparam logic [1:0] KIND = (word < N) ? ISSUE_MATRIX : ISSUE_RHS;

        if (row < N - 1 && word == 0) begin : g_x
          (* keep *)
          always_ff @(posedge clk) begin
            if (issue_run && issue_kind == ISSUE_MATRIX) begin
              pick_k[(word*SETS+set)*N+row] <= hit_k;
            end
          end
        end
        if (row < N - 1 && word > row) begin : g_k
          (* keep *)
          always_ff @(posedge clk) begin
            if (issue_run) begin
              pick_k[(word*SETS+set)*N+row] <= hit_k && issue_kind == KIND;
            end
          end
        end
        if (row > 0 && word > 0) begin : g_i
          (* keep *)
          always_ff @(posedge clk) begin
            if (issue_run) begin
              pick_i[(word*SETS+set)*N+row] <= hit_i && issue_kind == KIND;
            end
          end
        end
      end

      for (genvar column = 0; column < K; column++) begin : g_outside
        if (row < N - 1) begin : g_k
          (* keep *)
          always_ff @(posedge clk) begin
            if (issue_run) begin
              pick_ko[(column*SETS+set)*N+row] <= hit_k && issue_kind == ISSUE_OUTSIDE;
            end
          end
        end
        if (row > 0) begin : g_i
          (* keep *)
          always_ff @(posedge clk) begin
            if (issue_run) begin
              pick_io[(column*SETS+set)*N+row] <= hit_i && issue_kind == ISSUE_OUTSIDE;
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
  logic [1:0]            back_kind [1:WRITE_BACK-1];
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
    back_kind[1] <= rotation_kind;
    back_set[1] <= rotation_set;
    back_k[1] <= rotation_k;
    back_i[1] <= rotation_i;
    for (int stage = 2; stage < WRITE_BACK; stage++) begin
      back_kind[stage] <= back_kind[stage-1];
      back_set[stage] <= back_set[stage-1];
      back_k[stage] <= back_k[stage-1];
      back_i[stage] <= back_i[stage-1];
    end
  end

  // back-substitution op control, decided two cycles ahead
  logic [SET_W-1:0] op_set_next;
  logic             op_run_next;

  assign op_set_next = set_before(ahead_base, OP_LAG[ahead_phase*4 +: 4]);
  assign op_run_next = OP_HIT[ahead_phase] && started[op_set_next] && !idle;

  logic              early_run;
  logic [SET_W-1:0]  early_set;
  logic [ROW_W-1:0]  early_row;
  logic [ROW_W-1:0]  early_column;
  logic [KIND_W-1:0] early_kind;
  logic              early_final;
  logic              early_product;
  logic [TAP_W-1:0]  early_tap;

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
      early_row <= ROW_W'(OP_ROW_TABLE[ahead_phase*4 +: 3]);
      early_column <= ROW_W'(OP_COLUMN_TABLE[ahead_phase*4 +: 3]);
      early_kind <= KIND_W'(OP_KIND_TABLE[ahead_phase*4 +: 2]);
      early_final <= OP_IS_FINAL[ahead_phase];
      early_product <= OP_HAS_PRODUCT[ahead_phase];
      early_tap <= TAP_W'(OP_TAP_TABLE[ahead_phase*4 +: 4]);
    end
  end

  // The op reads its coefficient in its own cycle and its right-hand side or
  // outside columns and diagonal two cycles later, in step with the
  // multiplier.
  logic                 op_run;
  logic                 op_final;
  logic                 op_product;
  logic                 op_outside;
  logic [TAP_W-1:0]     op_tap;
  logic [TAG_W-1:0]     op_tag;
  logic [SETS*N-1:0]    op_pick;
  logic [N-1:0]         op_column_hot;
  logic [TAG_W-1:0]     middle_tag;
  logic [SETS*N-1:0]    rhs_pick;
  logic [OUT_KINDS*SETS*N-1:0] out_pick;
  logic [SETS*N-1:0]    diagonal_pick;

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
      op_outside <= (early_kind != '0);
      op_tap <= early_tap;
      op_tag <= {early_kind, early_set, early_row};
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
        rhs_pick[set*N+row] <= (middle_tag == TAG_W'({KIND_W'(0), SET_W'(set), ROW_W'(row)}));
        diagonal_pick[set*N+row] <= (middle_tag[SET_W+ROW_W-1:0] == (SET_W+ROW_W)'({SET_W'(set), ROW_W'(row)}));
        for (int kind = 1; kind < KINDS; kind++) begin
          out_pick[((kind-1)*SETS+set)*N+row] <= (middle_tag == TAG_W'({KIND_W'(kind), SET_W'(set), ROW_W'(row)}));
        end
      end
    end
  end

  // correction control, decided two cycles ahead and registered once more
  // for the datapath
  logic [SET_W-1:0] correction_set_next;
  logic             correction_run_next;
  logic [CT_W-1:0]  control;
  logic [SET_W-1:0] control_set;
  logic [CT_W-1:0]  action;
  logic [SETS*K-1:0] read_pick;
  logic [SETS*N-1:0] send_pick;
  logic [CT_W-1:0]  control_next;

  assign control_next = CORRECTION_TABLE[ahead_phase*CT_W +: CT_W];

  assign correction_set_next = set_before(ahead_base, CORRECTION_TABLE[ahead_phase*CT_W + CT_LAG +: 4]);
  assign correction_run_next = CORRECTION_HIT[ahead_phase] && started[correction_set_next] && !idle;

  always_ff @(posedge clk) begin
    if (reset || idle || !correction_run_next) begin
      control <= '0;
    end else begin
      control <= CORRECTION_TABLE[ahead_phase*CT_W +: CT_W];
    end
    if (reset || idle) begin
      action <= '0;
    end else begin
      action <= control;
    end
    control_set <= correction_set_next;
  end

  // The reference of the weight read and the row of the weight port are
  // taken through one-hot selects registered with the control word.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      for (int column = 0; column < K; column++) begin
        read_pick[set*K+column] <= correction_run_next && control_next[CT_READ + 3]
                                   && (correction_set_next == SET_W'(set)) && (control_next[CT_READ +: 3] == 3'(column));
      end
    end
    for (int set = 0; set < SETS; set++) begin
      for (int row = 0; row < N; row++) begin
        send_pick[set*N+row] <= (control_set == SET_W'(set)) && (control[CT_SEND +: 3] == 3'(row));
      end
    end
  end

  // working sets of Gram and R entries, right-hand sides widened to the 24-bit
  // accumulator, outside columns, row indices, activity and antenna, and the
  // cluster's outside pulse references
  logic [SETS*N*N*20-1:0] gram_view;
  logic [SETS*N*2*24-1:0] rhs_view;
  logic [SETS*N*K*24-1:0] outside_view;
  logic [SETS*N*10-1:0]   index_view;
  logic [SETS*N-1:0]      active_view;
  logic [SETS-1:0]        antenna_view;
  logic [SETS*K*REF_W-1:0] refs_view;

  logic [19:0]             rotation_x;
  logic [LANES*20-1:0]     rotation_u;
  logic [LANES*20-1:0]     rotation_v;
  logic                    bus_next_valid;
  logic [TAG_W-1:0]        bus_next_tag;
  logic [23:0]             bus_re;
  logic [23:0]             bus_im;

  // Every write select of a row is registered in the cycle before the write,
  // from the next values of the write-back, load, start and bus decodes,
  // because one decode shared by all rows cannot reach every bit of them in
  // the write cycle itself. The frame set is taken here without its reset,
  // since reset also clears every term that is combined with it.
  logic             rotation_write_next;
  logic             load_write_next;
  logic             start_next;
  logic [SET_W-1:0] frame_set_next;

  assign rotation_write_next = back_run[WRITE_BACK-1] && !(reset || idle);
  assign load_write_next = load_valid_stage[3] && !load_alone_stage[3] && !(reset || idle);
  assign start_next = (phase == 5'd31) && ((slot_valid_next & ~held_next) != '0) && !clear;
  assign frame_set_next = (phase == 5'd31) ? set_after(frame_set) : frame_set;

  // A row is written by a first issue as row k (its diagonal and the columns
  // to the right) or as row i (the columns right of the pivot), and by a
  // second issue in its outside columns. The entry that a rotation zeroes is
  // never read again, so it is left as it is.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar row = 0; row < N; row++) begin : g_row
      logic                   rotate_k_next;
      logic                   rotate_i_next;
      logic                   second_k_next;
      logic                   second_i_next;
      logic                   rhs_k_next;
      logic                   rhs_i_next;
      logic                   load_here_next;
      logic                   start_here_next;
      logic                   bus_here_next;
      logic                   row_open;
      logic                   row_start;
      logic                   row_clock;
      logic [N-1:0][19:0]     gram_q;
      logic [1:0][23:0]       rhs_data;
      logic [1:0][23:0]       rhs_q;
      logic [K-1:0]           outside_write;
      logic [K-1:0][23:0]     outside_data;
      logic [K-1:0][23:0]     outside_q;
      logic [9:0]             index_q;
      logic                   active_q;

      assign rotate_k_next = rotation_write_next && (back_set[WRITE_BACK-1] == SET_W'(set))
                             && (back_k[WRITE_BACK-1] == ROW_W'(row)) && back_kind[WRITE_BACK-1] == ISSUE_MATRIX;
      assign rotate_i_next = rotation_write_next && (back_set[WRITE_BACK-1] == SET_W'(set))
                             && (back_i[WRITE_BACK-1] == ROW_W'(row)) && back_kind[WRITE_BACK-1] == ISSUE_MATRIX;
      assign second_k_next = rotation_write_next && (back_set[WRITE_BACK-1] == SET_W'(set))
                             && (back_k[WRITE_BACK-1] == ROW_W'(row)) && back_kind[WRITE_BACK-1] == ISSUE_OUTSIDE;
      assign second_i_next = rotation_write_next && (back_set[WRITE_BACK-1] == SET_W'(set))
                             && (back_i[WRITE_BACK-1] == ROW_W'(row)) && back_kind[WRITE_BACK-1] == ISSUE_OUTSIDE;
      assign rhs_k_next = rotation_write_next && (back_set[WRITE_BACK-1] == SET_W'(set))
                          && (back_k[WRITE_BACK-1] == ROW_W'(row)) && back_kind[WRITE_BACK-1] == ISSUE_RHS;
      assign rhs_i_next = rotation_write_next && (back_set[WRITE_BACK-1] == SET_W'(set))
                          && (back_i[WRITE_BACK-1] == ROW_W'(row)) && back_kind[WRITE_BACK-1] == ISSUE_RHS;
      assign load_here_next = load_write_next && (frame_set_next == SET_W'(set))
                              && (load_diagonal_stage[3] || load_first_stage[3][row]
                                  || (load_second_stage[3][row] && !load_first_stage[3][0]));
      assign start_here_next = start_next && (frame_set_next == SET_W'(set));
      assign bus_here_next = bus_next_valid
                             && (bus_next_tag[SET_W+ROW_W-1:0] == (SET_W+ROW_W)'({SET_W'(set), ROW_W'(row)}));

`ifndef SYNTHESIS
      // the selects as decoded in the write cycle from the last stages of their
      // pipelines, which every registered copy must equal
      logic              back_last_run;
      logic [1:0]        back_last_kind;
      logic [SETS-1:0]   back_set_hot;
      logic [N-1:0]      back_k_hot;
      logic [N-1:0]      back_i_hot;
      logic              load_last_valid;
      logic              load_last_diagonal;
      logic              load_last_outside;
      logic [N-1:0]      load_last_first;
      logic [N-1:0]      load_last_second;
      logic [K-1:0]      load_last_column;
      logic              bus_valid;
      logic [TAG_W-1:0]  bus_tag;
      logic              rotate_k;
      logic              rotate_i;
      logic              second_k;
      logic              second_i;
      logic              rhs_k;
      logic              rhs_i;
      logic              load_here;
      logic              start_here;
      logic              bus_here;
      logic [KIND_W-1:0] bus_kind;

      always_ff @(posedge clk) begin
        if (reset || idle) begin
          back_last_run <= 1'b0;
          load_last_valid <= 1'b0;
        end else begin
          back_last_run <= back_run[WRITE_BACK-1];
          load_last_valid <= load_valid_stage[3] && !load_alone_stage[3];
        end
        back_last_kind <= back_kind[WRITE_BACK-1];
        back_set_hot <= '0;
        back_k_hot <= '0;
        back_i_hot <= '0;
        back_set_hot[back_set[WRITE_BACK-1]] <= 1'b1;
        back_k_hot[back_k[WRITE_BACK-1]] <= 1'b1;
        back_i_hot[back_i[WRITE_BACK-1]] <= 1'b1;
        load_last_diagonal <= load_diagonal_stage[3];
        load_last_outside <= load_outside_stage[3];
        load_last_first <= load_first_stage[3];
        load_last_second <= load_second_stage[3];
        load_last_column <= load_column_stage[3];
        bus_valid <= bus_next_valid;
        bus_tag <= bus_next_tag;
      end

      assign rotate_k = back_last_run && back_set_hot[set] && back_k_hot[row] && back_last_kind == ISSUE_MATRIX;
      assign rotate_i = back_last_run && back_set_hot[set] && back_i_hot[row] && back_last_kind == ISSUE_MATRIX;
      assign second_k = back_last_run && back_set_hot[set] && back_k_hot[row] && back_last_kind == ISSUE_OUTSIDE;
      assign second_i = back_last_run && back_set_hot[set] && back_i_hot[row] && back_last_kind == ISSUE_OUTSIDE;
      assign rhs_k = back_last_run && back_set_hot[set] && back_k_hot[row] && back_last_kind == ISSUE_RHS;
      assign rhs_i = back_last_run && back_set_hot[set] && back_i_hot[row] && back_last_kind == ISSUE_RHS;
      assign load_here = load_last_valid && frame_set_hot[set]
                         && (load_last_diagonal || load_last_first[row] || (load_last_second[row] && !load_last_first[0]));
      assign start_here = start_planned && frame_set_hot[set];
      assign bus_here = bus_valid && (bus_tag[SET_W+ROW_W-1:0] == (SET_W+ROW_W)'({SET_W'(set), ROW_W'(row)}));
      assign bus_kind = bus_tag[TAG_W-1 -: KIND_W];

      always @(posedge clk) begin
        if (!reset) begin
          assert (row_open == (rotate_k || rotate_i || second_k || second_i || rhs_k || rhs_i || load_here || start_here
                               || bus_here))
            else $error("registered row clock enable differs from its decode");
          assert (row_start == start_here)
            else $error("registered row start differs from its decode");
        end
      end
`endif

      // the row is clocked only in cycles that write it
      always_ff @(posedge clk) begin
        row_open <= rotate_k_next || rotate_i_next || second_k_next || second_i_next || rhs_k_next || rhs_i_next
                    || load_here_next || start_here_next || bus_here_next;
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
        if (column == 0 && row > 0) begin : g_absent
          assign gram_q[column] = '0;
        end else begin : g_word
          logic        loaded;
          logic        from_x;
          logic        from_u;
          logic        from_v;
          logic [19:0] rotated_u;
          logic [19:0] rotated_v;
          logic        word_write;
          logic [19:0] word_data;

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
            word_write = from_x || from_u || from_v || loaded;
            word_data = load_value;
            if (from_x) begin
              word_data = rotation_x;
            end else if (from_u) begin
              word_data = rotated_u;
            end else if (from_v) begin
              word_data = rotated_v;
            end
          end

          always_ff @(posedge row_clock) begin
            if (word_write) begin
              gram_q[column] <= word_data;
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
      end

      for (genvar part = 0; part < 2; part++) begin : g_rhs
        logic [19:0] target;
        logic        from_start;
        logic        from_u;
        logic        from_v;
        logic        from_bus;

        assign target = chosen_target[part][row*20 +: 20];

        (* keep *)
        always_ff @(posedge clk) begin
          from_start <= start_here_next;
        end

        (* keep *)
        always_ff @(posedge clk) begin
          from_bus <= bus_here_next && (bus_next_tag[TAG_W-1 -: KIND_W] == '0);
        end

        if (row < N - 1) begin : g_upper
          (* keep *)
          always_ff @(posedge clk) begin
            from_u <= rhs_k_next;
          end
        end else begin : g_last
          assign from_u = 1'b0;
        end
        if (row > 0) begin : g_lower
          (* keep *)
          always_ff @(posedge clk) begin
            from_v <= rhs_i_next;
          end
        end else begin : g_first
          assign from_v = 1'b0;
        end

        always_comb begin
          if (from_start) begin
            rhs_data[part] = chosen_target_active[part][row] ? 24'($signed(target)) : '0;
          end else if (from_u) begin
            rhs_data[part] = 24'($signed(rotation_u[part*20 +: 20]));
          end else if (from_v) begin
            rhs_data[part] = 24'($signed(rotation_v[part*20 +: 20]));
          end else if (part == 0) begin
            rhs_data[part] = bus_re;
          end else begin
            rhs_data[part] = bus_im;
          end
        end

        always_ff @(posedge row_clock) begin
          if (from_start || from_u || from_v || from_bus) begin
            rhs_q[part] <= rhs_data[part];
          end
        end

`ifndef SYNTHESIS
        always @(posedge clk) begin
          if (!reset) begin
            assert (from_start == start_here && from_bus == (bus_here && bus_kind == '0))
              else $error("registered start or bus select differs from its decode");
            assert (from_u == ((row < N - 1) && rhs_k) && from_v == ((row > 0) && rhs_i))
              else $error("registered rotation select of a right-hand side differs from its decode");
          end
        end
`endif
      end

      // Outside column k takes its tap, the second issues and the bus, where
      // it is the real part of kind k / 2 + 1 for an even k and the
      // imaginary part for an odd one.
      for (genvar column = 0; column < K; column++) begin : g_outside
        localparam int KIND = column / 2 + 1;

        logic loaded;
        logic from_u;
        logic from_v;
        logic from_bus;

        (* keep *)
        always_ff @(posedge clk) begin
          loaded <= load_here_next && load_outside_stage[3] && load_first_stage[3][row] && load_column_stage[3][column];
        end

        (* keep *)
        always_ff @(posedge clk) begin
          from_bus <= bus_here_next && (bus_next_tag[TAG_W-1 -: KIND_W] == KIND_W'(KIND));
        end

        if (row < N - 1) begin : g_upper
          (* keep *)
          always_ff @(posedge clk) begin
            from_u <= second_k_next;
          end
        end else begin : g_last
          assign from_u = 1'b0;
        end
        if (row > 0) begin : g_lower
          (* keep *)
          always_ff @(posedge clk) begin
            from_v <= second_i_next;
          end
        end else begin : g_first
          assign from_v = 1'b0;
        end

        always_comb begin
          outside_write[column] = loaded || from_u || from_v || from_bus;
          if (loaded) begin
            outside_data[column] = 24'($signed(load_value));
          end else if (from_u) begin
            outside_data[column] = 24'($signed(rotation_u[column*20 +: 20]));
          end else if (from_v) begin
            outside_data[column] = 24'($signed(rotation_v[column*20 +: 20]));
          end else if (column % 2 == 0) begin
            outside_data[column] = bus_re;
          end else begin
            outside_data[column] = bus_im;
          end
        end

        always_ff @(posedge row_clock) begin
          if (outside_write[column]) begin
            outside_q[column] <= outside_data[column];
          end
        end

`ifndef SYNTHESIS
        always @(posedge clk) begin
          if (!reset) begin
            assert (loaded == (load_here && load_last_outside && load_last_first[row] && load_last_column[column]))
              else $error("registered outside load select differs from its decode");
            assert (from_bus == (bus_here && bus_kind == KIND_W'(KIND)))
              else $error("registered outside bus select differs from its decode");
            assert (from_u == ((row < N - 1) && second_k) && from_v == ((row > 0) && second_i))
              else $error("registered second-issue select differs from its decode");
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
      assign outside_view[(set*N+row)*K*24 +: K*24] = outside_q;
      assign index_view[(set*N+row)*10 +: 10] = index_q;
      assign active_view[set*N+row] = active_q;

      // row 0 also keeps the antenna and the outside pulse references
      if (row == 0) begin : g_antenna
        logic               antenna_q;
        logic [K*REF_W-1:0] refs_q;
        logic               refs_start;

        (* keep *)
        always_ff @(posedge clk) begin
          refs_start <= start_here_next;
        end

        always_ff @(posedge row_clock) begin
          if (row_start) begin
            antenna_q <= row_chosen[0][2];
          end
          if (refs_start) begin
            refs_q <= chosen_refs;
          end
        end

        assign antenna_view[set] = antenna_q;
        assign refs_view[set*K*REF_W +: K*REF_W] = refs_q;
      end
    end
  end

  // Rotation unit reads. Row k gives the pivot and the u lanes right of it,
  // row i the entry below the pivot and the v lanes, an outside issue their
  // outside columns and a right-hand side issue their right-hand sides in the
  // same lanes. Entries that the order of rotations never reads are left out
  // of the multiplexers.
  logic [19:0]         read_x;
  logic [19:0]         read_y;
  logic [LANES*20-1:0] read_u;
  logic [LANES*20-1:0] read_v;

  always_comb begin
    read_x = '0;
    read_y = '0;
    for (int row = 1; row < N; row++) begin
      read_y |= y_tap[row] & {20{pick_tap[row]}};
    end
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
            read_u[part*20 +: 20] |= rhs_view[((set*N+row)*2+part)*24 +: 20] & {20{pick_k[((N+part)*SETS+set)*N+row]}};
          end
          for (int column = 0; column < K; column++) begin
            read_u[column*20 +: 20] |= outside_view[((set*N+row)*K+column)*24 +: 20] & {20{pick_ko[(column*SETS+set)*N+row]}};
          end
        end
        if (row > 0) begin
          for (int column = 1; column < row; column++) begin
            read_y |= gram_view[((set*N+row)*N+column)*20 +: 20] & {20{pick_y[set*LOWER + (row-1)*(row-2)/2 + column - 1]}};
          end
          for (int column = 1; column < N; column++) begin
            read_v[(column-1)*20 +: 20] |= gram_view[((set*N+row)*N+column)*20 +: 20] & {20{pick_i[(column*SETS+set)*N+row]}};
          end
          for (int part = 0; part < 2; part++) begin
            read_v[part*20 +: 20] |= rhs_view[((set*N+row)*2+part)*24 +: 20] & {20{pick_i[((N+part)*SETS+set)*N+row]}};
          end
          for (int column = 0; column < K; column++) begin
            read_v[column*20 +: 20] |= outside_view[((set*N+row)*K+column)*24 +: 20] & {20{pick_io[(column*SETS+set)*N+row]}};
          end
        end
      end
    end
  end

  cfr_givens #(.NUM_GEN(N), .NUM_OUT(K), .LANES(LANES), .SECOND(L_SECOND), .RHS(L_RHS)) rotation_unit (
    .clk      (clk),
    .in_kind  (rotation_kind),
    .in_x     (read_x),
    .in_y     (read_y),
    .in_u     (read_u),
    .in_v     (read_v),
    .out_x    (rotation_x),
    .out_u    (rotation_u),
    .out_v    (rotation_v)
  );

  // back-substitution reads: R[i][j] in the op cycle, the right-hand side or
  // a pair of outside columns and R[i][i] two cycles later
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
        for (int column = 0; column < K; column++) begin
          if (column % 2 == 0) begin
            rhs_re |= outside_view[((set*N+row)*K+column)*24 +: 24] & {24{out_pick[((column/2)*SETS+set)*N+row]}};
          end else begin
            rhs_im |= outside_view[((set*N+row)*K+column)*24 +: 24] & {24{out_pick[((column/2)*SETS+set)*N+row]}};
          end
        end
        diagonal |= gram_view[((set*N+row)*N+row)*20 +: 20] & {20{diagonal_pick[set*N+row]}};
      end
    end
  end

  logic [17:0] divider_re;
  logic [17:0] divider_im;
  logic        divider_event;
  logic [1:0]  divider_lane_event;
  logic        history_shift;

  // the history of divider values shifts before every cycle in which the
  // table can bring a value, whether or not a cluster brings one
  always_ff @(posedge clk) begin
    history_shift <= VALUE_HIT[5'(phase + 5'd2)];
  end

  cfr_backsub #(.TAG_W(TAG_W), .TAPS(TAPS)) back_substitution (
    .clk           (clk),
    .rst           (reset),
    .clear         (idle),
    .pivot_floor   (pivot_floor),
    .coefficient   (coefficient),
    .op_valid      (op_run),
    .op_final      (op_final),
    .op_product    (op_product),
    .op_tap        (op_tap),
    .op_outside    (op_outside),
    .op_tag        (op_tag),
    .history_shift (history_shift),
    .rhs_re        (rhs_re),
    .rhs_im        (rhs_im),
    .diagonal      (diagonal),
    .bus_next_valid(bus_next_valid),
    .bus_next_tag  (bus_next_tag),
    .bus_re        (bus_re),
    .bus_im        (bus_im),
    .weight_re     (divider_re),
    .weight_im     (divider_im),
    .weight_event  (divider_event),
    .weight_lane_event(divider_lane_event)
  );

  // Weight read. The reference of the outside column is taken from the
  // working set a cycle before rd_valid and goes to every generator. The one
  // that holds the entry answers two cycles later, the others answer 0, and
  // the answer goes to the correction with the column, so that an unused
  // column reads 0.
  logic                control_read;
  logic [COLUMN_W-1:0] control_read_column;
  logic [REF_W-1:0]    read_ref;
  logic                read_antenna;
  logic [COLUMN_W:0]   read_stage [0:2];
  logic [2:0]          read_used;
  logic [17:0]         answer_re;
  logic [17:0]         answer_im;

  assign control_read = control[CT_READ + 3];
  assign control_read_column = control[CT_READ +: COLUMN_W];
  always_comb begin
    read_ref = '0;
    read_antenna = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      for (int column = 0; column < K; column++) begin
        read_ref |= refs_view[(set*K+column)*REF_W +: REF_W] & {REF_W{read_pick[set*K+column]}};
        read_antenna |= antenna_view[set] && read_pick[set*K+column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || idle) begin
      rd_valid <= '0;
      read_stage[0] <= '0;
      read_used[0] <= 1'b0;
    end else begin
      rd_valid <= {N{control_read && read_ref[REF_W-1]}};
      read_stage[0] <= {control_read, control_read_column};
      read_used[0] <= control_read && read_ref[REF_W-1];
    end
    if (control_read) begin
      rd_ant <= read_antenna;
      rd_idx <= read_ref[9:0];
    end
    for (int stage = 1; stage <= 2; stage++) begin
      read_stage[stage] <= read_stage[stage-1];
      read_used[stage] <= read_used[stage-1];
    end
  end

  always_comb begin
    answer_re = '0;
    answer_im = '0;
    for (int gen = 0; gen < N; gen++) begin
      answer_re |= rd_re[gen*18 +: 18];
      answer_im |= rd_im[gen*18 +: 18];
    end
    if (!read_used[2]) begin
      answer_re = '0;
      answer_im = '0;
    end
  end

  // Correction reads of rows 1 to N - 1: their weight with its event and
  // their outside values z, through multiplexers whose selects are
  // registered a cycle ahead, one copy per word.
  localparam int CORRECT_WORDS = 2 + K;

  logic [CORRECT_WORDS*SETS*N-1:0] correct_pick;
  logic [18:0]                     correct_w_re;
  logic [17:0]                     correct_w_im;
  logic [K*19-1:0]                 correct_z;

  for (genvar set = 0; set < SETS; set++) begin : g_correct_pick
    for (genvar row = 1; row < N; row++) begin : g_row
      for (genvar word = 0; word < CORRECT_WORDS; word++) begin : g_word
        (* keep *)
        always_ff @(posedge clk) begin
          correct_pick[(word*SETS+set)*N+row] <= control[CT_ROW + 3] && (control_set == SET_W'(set))
                                                 && (control[CT_ROW +: 3] == 3'(row));
        end
      end
    end
  end

  always_comb begin
    correct_w_re = '0;
    correct_w_im = '0;
    correct_z = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int row = 1; row < N; row++) begin
        correct_w_re |= rhs_view[(set*N+row)*48 +: 19] & {19{correct_pick[set*N+row]}};
        correct_w_im |= rhs_view[(set*N+row)*48+24 +: 18] & {18{correct_pick[(SETS+set)*N+row]}};
        for (int column = 0; column < K; column++) begin
          correct_z[column*19 +: 19] |= outside_view[((set*N+row)*K+column)*24 +: 19]
                                        & {19{correct_pick[((2+column)*SETS+set)*N+row]}};
        end
      end
    end
  end

  logic        correction_event;
  logic [17:0] correction_re;
  logic [17:0] correction_im;

  cfr_correct #(.NUM_GEN(N), .NUM_OUT(K)) correction (
    .clk            (clk),
    .rst            (reset),
    .clear          (idle),
    .load_valid     (read_stage[2][COLUMN_W]),
    .load_column    (read_stage[2][COLUMN_W-1:0]),
    .load_used      (read_used[2]),
    .load_re        (answer_re),
    .load_im        (answer_im),
    .row_load       (action[CT_ROW + 3]),
    .row_w_re       (correct_w_re[17:0]),
    .row_w_im       (correct_w_im),
    .row_event      (correct_w_re[18]),
    .row_z          (correct_z),
    .capture        (action[CT_CAPTURE]),
    .capture_z      (action[CT_Z +: K]),
    .divider_re     (divider_re),
    .divider_im     (divider_im),
    .divider_event  (divider_event),
    .divider_lane_event(divider_lane_event),
    .operand_valid  (action[CT_OPERAND + 9]),
    .operand_column (COLUMN_W'(action[CT_OPERAND + 6 +: 3])),
    .operand_direct (action[CT_OPERAND + 5]),
    .operand_first  (action[CT_OPERAND + 4]),
    .operand_last   (action[CT_OPERAND + 3]),
    .operand_row    (action[CT_OPERAND +: 3]),
    .send_valid     (action[CT_SEND + 3]),
    .send_row       (action[CT_SEND +: 3]),
    .weight_re      (correction_re),
    .weight_im      (correction_im),
    .weight_event   (correction_event)
  );

  assign wt_re = correction_re;
  assign wt_im = correction_im;

  // weight port, with the row's index and antenna from its working set
  logic             send;
  logic [ROW_W-1:0] send_row;
  logic             send_active;
  logic             send_antenna;
  logic [9:0]       send_index;

  assign send = action[CT_SEND + 3];
  assign send_row = ROW_W'(action[CT_SEND +: 3]);

  always_comb begin
    send_active = 1'b0;
    send_antenna = 1'b0;
    send_index = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int row = 0; row < N; row++) begin
        send_active |= active_view[set*N+row] && send_pick[set*N+row];
        send_antenna |= antenna_view[set] && send_pick[set*N+row];
        send_index |= index_view[(set*N+row)*10 +: 10] & {10{send_pick[set*N+row]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || idle) begin
      wt_valid <= '0;
    end else if (send && send_active) begin
      wt_valid <= N'(1) << send_row;
    end else begin
      wt_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      wt_ant <= send_antenna;
      wt_idx <= send_index;
    end
  end

  assign ev_solve[0] = (wt_valid != '0) && correction_event && !wt_ant;
  assign ev_solve[1] = (wt_valid != '0) && correction_event && wt_ant;

`ifndef SYNTHESIS
  // independent check of the issue tables, where the age of every working set is
  // compared with the schedule
  logic [9:0] age [SETS];
  logic [SETS-1:0] alive;

  function automatic int rotations_at(input int offset);
    int count;
    count = 0;
    for (int issue = 0; issue < ROTATIONS; issue++) begin
      if (rotation_time(issue) == offset) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int ops_at(input int offset);
    int count;
    count = 0;
    for (int op = 0; op < ISSUES; op++) begin
      if (int'(PLAN[OP_AT + op*10 +: 10]) == offset) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int weights_at(input int offset);
    int count;
    count = 0;
    for (int row = 0; row < N; row++) begin
      if (L_SOLVE - row - 1 == offset) begin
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
      assert (idle || send == (weights_due == 1))
        else $error("weight port disagrees with the schedule");
      assert (in_flight <= SETS)
        else $error("more clusters in flight than working sets");
      assert (!(start && alive[frame_set] && int'(age[frame_set]) < L_SOLVE))
        else $error("cluster started in a working set that is still in use");
      assert ((rd_valid == '0 || rd_valid == '1) && $onehot0(wt_valid))
        else $error("weight read not sent to every generator, or two generators written in one cycle");
    end
  end
`endif

endmodule
