module cfr_multiply (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [15:0] b,
  output logic [33:0] product
);

  // Baugh-Wooley partial products of the signed 18 x 16 product. The rows
  // that hold a sign bit carry it inverted, and the constant row makes up for
  // the inversions modulo 2^34.
  localparam logic [33:0] OFFSET = (34'd1 << 33) | (34'd1 << 17) | (34'd1 << 15);

  logic [33:0] row [17];
  logic [33:0] level1 [12];
  logic [33:0] level2 [8];
  logic [33:0] level3 [6];
  logic [33:0] level4 [4];
  logic [33:0] level5 [3];
  logic [33:0] level6 [2];

  always_comb begin
    for (int j = 0; j < 15; j++)
      row[j] = 34'({!(a[17] && b[j]), a[16:0] & {17{b[j]}}}) << j;
    row[15] = 34'({a[17] && b[15], ~(a[16:0] & {17{b[15]}})}) << 15;
    row[16] = OFFSET;

    // carry-save tree, 17 rows to 2 in six levels
    for (int k = 0; k < 5; k++) begin
      level1[2*k] = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
      level1[2*k+1] = ((row[3*k] & row[3*k+1]) | (row[3*k] & row[3*k+2]) | (row[3*k+1] & row[3*k+2])) << 1;
    end
    level1[10] = row[15];
    level1[11] = row[16];

    for (int k = 0; k < 4; k++) begin
      level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
      level2[2*k+1] = ((level1[3*k] & level1[3*k+1]) | (level1[3*k] & level1[3*k+2]) | (level1[3*k+1] & level1[3*k+2])) << 1;
    end

    for (int k = 0; k < 2; k++) begin
      level3[2*k] = level2[3*k] ^ level2[3*k+1] ^ level2[3*k+2];
      level3[2*k+1] = ((level2[3*k] & level2[3*k+1]) | (level2[3*k] & level2[3*k+2]) | (level2[3*k+1] & level2[3*k+2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int k = 0; k < 2; k++) begin
      level4[2*k] = level3[3*k] ^ level3[3*k+1] ^ level3[3*k+2];
      level4[2*k+1] = ((level3[3*k] & level3[3*k+1]) | (level3[3*k] & level3[3*k+2]) | (level3[3*k+1] & level3[3*k+2])) << 1;
    end

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];

    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

  // first stage: the low 12 product bits, which settle early in the tree,
  // and the upper part of both rows
  logic [12:0] low;
  logic [11:0] low_product;
  logic        low_carry;
  logic [21:0] upper_save;
  logic [21:0] upper_carry;

  assign low = {1'b0, level6[0][11:0]} + {1'b0, level6[1][11:0]};

  always_ff @(posedge clk) begin
    low_product <= low[11:0];
    low_carry <= low[12];
    upper_save <= level6[0][33:12];
    upper_carry <= level6[1][33:12];
  end

  // second stage: upper bits; an extra bit below the operands turns the low
  // carry into a carry-in
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] upper;
  /* verilator lint_on UNUSEDSIGNAL */

  assign upper = {upper_save, 1'b1} + {upper_carry, low_carry};

  always_ff @(posedge clk)
    product <= {upper[22:1], low_product};

endmodule
