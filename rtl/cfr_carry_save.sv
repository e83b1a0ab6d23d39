module cfr_carry_save #(
  parameter int W = 20,
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0][W-1:0] operands,
  output logic [W-1:0]            sum_row,
  output logic [W-1:0]            carry_row
);

  function automatic int rows_after(input int levels);
    int rows;
    rows = COUNT;
    for (int level = 0; level < levels; level++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  // full-adder levels, three rows in and two out
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(level);
    localparam int GROUPS = IN / 3;
    localparam int OUT = rows_after(level + 1);

    logic [IN-1:0][W-1:0] current;
    logic [OUT-1:0][W-1:0] next;

    if (level == 0) begin : g_first
      assign current = operands;
    end else begin : g_later
      assign current = g_level[level-1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [W-1:0] first;
      logic [W-1:0] second;
      logic [W-1:0] third;

      assign first = current[3*group];
      assign second = current[3*group+1];
      assign third = current[3*group+2];
      assign next[2*group] = first ^ second ^ third;
      assign next[2*group+1] = {(first[W-2:0] & second[W-2:0]) | (first[W-2:0] & third[W-2:0]) | (second[W-2:0] & third[W-2:0]), 1'b0};
    end

    for (genvar rest = 0; rest < IN % 3; rest++) begin : g_pass
      assign next[2*GROUPS+rest] = current[3*GROUPS+rest];
    end
  end

  if (COUNT == 1) begin : g_single
    assign sum_row = operands[0];
    assign carry_row = '0;
  end else if (COUNT == 2) begin : g_pair
    assign sum_row = operands[0];
    assign carry_row = operands[1];
  end else begin : g_tree
    assign sum_row = g_level[LEVELS-1].next[0];
    assign carry_row = g_level[LEVELS-1].next[1];
  end

endmodule
