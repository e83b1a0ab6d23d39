module cfr_delay #(
  parameter int L_HORIZON = 275
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [10:0] cfg_delay,
  input  logic        restart,
  input  logic        acc_valid,
  input  logic        acc_ant,
  // the word address drops bit 9: indices 512 apart share a word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  acc_idx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] acc_i,
  input  logic [15:0] acc_q,
  output logic        lv_valid,
  output logic        lv_ant,
  output logic [9:0]  lv_idx,
  output logic [15:0] lv_i,
  output logic [15:0] lv_q,
  output logic        hz_valid,
  output logic        hz_ant,
  output logic        hz_inside
);

  // fixed stages outside the ring: port register, slot register, ring output,
  // spare, index, macro input, macro output and leaving register, then the
  // eight stages to the output port
  localparam logic [10:0] FIXED = 11'd16;

  // A slot at the horizon read point is registered in the ring and again
  // here, and then reaches L0 after L_HORIZON cycles, so the point trails
  // the write pointer by D - 12 - L_HORIZON slots, L_HORIZON - 4 fewer than
  // the ring's output.
  localparam int AHEAD = L_HORIZON - 4;

  logic        held_restart;
  logic [10:0] ring_delay;
  logic        clear;

  // local copies of the restart and the delay, so that their broadcast from
  // the registers has a cycle of its own; DELAY is written two cycles before
  // its restart
  always_ff @(posedge clk) begin
    held_restart <= restart;
    ring_delay <= cfg_delay - FIXED;
  end

  assign clear = rst || held_restart;

  // slot ring
  logic ring_valid;
  logic ring_ant;
  logic ring_hz_valid;
  logic ring_hz_ant;
  logic ring_hz_inside;

  cfr_slot_ring #(.AHEAD(AHEAD)) ring (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .restart   (held_restart),
    .ring_delay(ring_delay),
    .in_valid  (acc_valid),
    .in_ant    (acc_ant),
    .out_valid (ring_valid),
    .out_ant   (ring_ant),
    .hz_valid  (ring_hz_valid),
    .hz_ant    (ring_hz_ant),
    .hz_inside (ring_hz_inside)
  );

  // horizon toward the scheduler
  always_ff @(posedge clk) begin
    if (clear) begin
      hz_valid <= 1'b0;
      hz_ant <= 1'b0;
    end else begin
      hz_valid <= ring_hz_valid;
      hz_ant <= ring_hz_ant;
    end
    hz_inside <= ring_hz_inside;
  end

  // spare stage, which brings the fixed stages to 16 so that the ring is
  // exactly 32 rows of 32
  logic spare_valid;
  logic spare_ant;

  always_ff @(posedge clk) begin
    if (clear) begin
      spare_valid <= 1'b0;
      spare_ant <= 1'b0;
    end else begin
      spare_valid <= ring_valid;
      spare_ant <= ring_ant;
    end
  end

  // index of the leaving sample
  logic [9:0] read_idx [2];
  logic       pick_valid;
  logic       pick_ant;
  logic [9:0] pick_idx;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_idx[0] <= '0;
      read_idx[1] <= '0;
      pick_valid <= 1'b0;
      pick_ant <= 1'b0;
      pick_idx <= '0;
    end else begin
      pick_valid <= spare_valid;
      pick_ant <= spare_ant;
      pick_idx <= read_idx[spare_ant];
      if (spare_valid)
        read_idx[spare_ant] <= read_idx[spare_ant] + 10'd1;
    end
  end

  // pairing register: the even sample of each antenna until its word is
  // loaded into the macro input register
  logic [31:0] pair [2];
  logic [7:0]  pair_word [2];
  logic        pair_held [2];

  // macro per antenna
  logic        ram_ce [2];
  logic        ram_we [2];
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_wdata [2];
  logic [63:0] ram_rdata [2];
  logic        held_read [2];

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic arrive_even;
    logic arrive_odd;
    logic read;
    logic write;
    logic pending;
    logic [7:0] pending_word;

    assign arrive_even = acc_valid && (acc_ant == a[0]) && !acc_idx[0];
    assign arrive_odd = acc_valid && (acc_ant == a[0]) && acc_idx[0];

    // an even sample whose word is not in the macro is read from the pair
    assign held_read[a] = pair_held[a] && !pick_idx[0] && (pick_idx[8:1] == pair_word[a]);
    assign read = pick_valid && (pick_ant == a[0]) && !held_read[a];

    // the read goes first; a write that meets it waits one cycle with its
    // data already in the macro input register
    assign write = !read && (arrive_odd || pending);

    always_ff @(posedge clk) begin
      if (arrive_even) begin
        pair[a] <= {acc_i, acc_q};
        pair_word[a] <= acc_idx[8:1];
      end
      if (arrive_odd)
        ram_wdata[a] <= {acc_i, acc_q, pair[a]};
      if (arrive_odd)
        pending_word <= acc_idx[8:1];
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        pair_held[a] <= 1'b0;
        pending <= 1'b0;
        ram_ce[a] <= 1'b0;
        ram_we[a] <= 1'b0;
        ram_addr[a] <= '0;
      end else begin
        if (arrive_even)
          pair_held[a] <= 1'b1;
        else if (write)
          pair_held[a] <= 1'b0;
        pending <= read && arrive_odd;
        ram_ce[a] <= read || write;
        ram_we[a] <= write;
        if (read)
          ram_addr[a] <= pick_idx[8:1];
        else if (pending)
          ram_addr[a] <= pending_word;
        else if (arrive_odd)
          ram_addr[a] <= acc_idx[8:1];
      end
    end

    cfr_sram_delay ram (
      .clk  (clk),
      .ce   (ram_ce[a]),
      .we   (ram_we[a]),
      .addr (ram_addr[a]),
      .wdata(ram_wdata[a]),
      .rdata(ram_rdata[a])
    );
  end

  // macro access and macro output stages
  logic       access_valid;
  logic       access_ant;
  logic [9:0] access_idx;
  logic       access_held;
  logic       output_valid;
  logic       output_ant;
  logic [9:0] output_idx;
  logic       output_held;

  always_ff @(posedge clk) begin
    if (clear) begin
      access_valid <= 1'b0;
      access_ant <= 1'b0;
      access_idx <= '0;
      access_held <= 1'b0;
      output_valid <= 1'b0;
      output_ant <= 1'b0;
      output_idx <= '0;
      output_held <= 1'b0;
    end else begin
      access_valid <= pick_valid;
      access_ant <= pick_ant;
      access_idx <= pick_idx;
      access_held <= held_read[pick_ant];
      output_valid <= access_valid;
      output_ant <= access_ant;
      output_idx <= access_idx;
      output_held <= access_held;
    end
  end

  // leaving register; the pair register still holds a held sample here
  // because the next even sample of its antenna is at least two cycles behind
  // the odd one that completes the word
  logic [31:0] word_half;
  logic [31:0] leaving;

  assign word_half = output_idx[0] ? ram_rdata[output_ant][63:32] : ram_rdata[output_ant][31:0];
  assign leaving = output_held ? pair[output_ant] : word_half;

  always_ff @(posedge clk) begin
    if (clear) begin
      lv_valid <= 1'b0;
      lv_ant <= 1'b0;
      lv_idx <= '0;
      lv_i <= '0;
      lv_q <= '0;
    end else begin
      lv_valid <= output_valid;
      lv_ant <= output_ant & output_valid;
      lv_idx <= output_idx;
      if (output_valid) begin
        lv_i <= leaving[31:16];
        lv_q <= leaving[15:0];
      end else begin
        lv_i <= '0;
        lv_q <= '0;
      end
    end
  end

endmodule
