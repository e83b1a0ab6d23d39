module cfr_pulse_gen #(
  // GEN numbers the copy and does not change the logic
  /* verilator lint_off UNUSEDPARAM */
  parameter int GEN = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        lv_valid,
  input  logic        lv_ant,
  input  logic [9:0]  lv_idx,
  input  logic        bk_valid,
  input  logic        bk_ant,
  input  logic [9:0]  bk_idx,
  input  logic        wt_valid,
  input  logic        wt_ant,
  input  logic [9:0]  wt_idx,
  input  logic [17:0] wt_re,
  input  logic [17:0] wt_im,
  input  logic        pl_we,
  input  logic        pl_re,
  input  logic [5:0]  pl_addr,
  input  logic [15:0] pl_wdata,
  output logic [20:0] pl_rdata,
  input  logic        rd_valid,
  input  logic        rd_ant,
  input  logic [9:0]  rd_idx,
  output logic [17:0] rd_re,
  output logic [17:0] rd_im,
  output logic [1:0]  room,
  output logic [1:0]  last_open,
  output logic [9:0]  entry_valid,
  output logic [99:0] entry_idx,
  output logic [33:0] ct_re,
  output logic [33:0] ct_im,
  output logic [1:0]  ev_late,
  output logic [1:0]  ev_discard
);

  // Local copies of the reset and the clear, so that their broadcast has a
  // cycle of its own. The unit is held cleared for many cycles after a
  // reset, so its reset may act a cycle late.
  logic reset;
  logic idle;

  always_ff @(posedge clk) begin
    reset <= rst;
    idle <= clear;
  end

  localparam int DEPTH = 5;
  localparam logic [9:0] REACH = 10'd63;

  logic flush;

  assign flush = reset || idle;

  // weight broadcast from the solver, registered where it arrives
  logic        weight_valid;
  logic        weight_ant;
  logic [9:0]  weight_idx;
  logic [17:0] weight_in_re;
  logic [17:0] weight_in_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= wt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wt_valid) begin
      weight_ant <= wt_ant;
      weight_idx <= wt_idx;
      weight_in_re <= wt_re;
      weight_in_im <= wt_im;
    end
  end

  // weight read from the solver, registered where it arrives
  logic       read_valid;
  logic       read_ant;
  logic [9:0] read_idx;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_ant <= rd_ant;
      read_idx <= rd_idx;
    end
  end

  logic [17:0] found_re [2];
  logic [17:0] found_im [2];

  // per antenna: what the leaving sample plays and the head weight
  logic [1:0]  play;
  logic [5:0]  play_tap [2];
  logic [17:0] head_re [2];
  logic [17:0] head_im [2];

  for (genvar a = 0; a < 2; a++) begin : g_context
    // queue in booking order, entry 0 is the head, with the start index
    // n_p - 63 of the head kept apart
    logic [9:0]       peak [DEPTH];
    logic [9:0]       head_start;
    logic [17:0]      weight_re [DEPTH];
    logic [17:0]      weight_im [DEPTH];
    logic [DEPTH-1:0] weight_ok;
    logic [2:0]       count;

    // running pulse: tap of the next sample and its direction
    logic       running;
    logic [5:0] tap;
    logic       rising;

    logic       sample;
    logic       head;
    logic [9:0] offset;
    logic       at_start;
    logic       past_start;
    logic       begin_pulse;
    logic       late;
    logic       finish;
    logic       drop;
    logic [2:0] live;
    logic       book;

    // an entry that ends or is skipped leaves the queue one cycle later; the
    // next sample of its antenna is at least two cycles behind
    assign sample = lv_valid && (lv_ant == a[0]) && !idle;
    assign live = count - 3'(drop);
    assign head = (count != 3'd0) && !drop;
    assign offset = lv_idx - head_start;
    assign at_start = (lv_idx == head_start);
    assign past_start = (offset != 10'd0) && !offset[9];

    // start, skip and end of the head pulse
    assign begin_pulse = sample && head && !running && at_start && weight_ok[0];
    assign late = sample && head && !running && (at_start ? !weight_ok[0] : past_start);
    assign finish = sample && running && rising && (tap == 6'd63);

    assign play[a] = sample && (running || begin_pulse);
    assign play_tap[a] = running ? tap : 6'd63;
    assign head_re[a] = weight_re[0];
    assign head_im[a] = weight_im[0];

    // weight update; an entry that starts, is skipped or runs takes none
    logic             update;
    logic [DEPTH-1:0] match;
    logic             head_closed;
    logic             take_weight;
    logic [17:0]      fresh_re [DEPTH];
    logic [17:0]      fresh_im [DEPTH];
    logic [DEPTH-1:0] fresh_ok;

    assign update = weight_valid && (weight_ant == a[0]) && !idle;
    assign head_closed = running || begin_pulse || late || drop;

    always_comb begin
      for (int i = 0; i < DEPTH; i++)
        match[i] = (i < int'(count)) && (peak[i] == weight_idx);
    end

    assign take_weight = update && (match != '0) && !(match[0] && head_closed);

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        if (take_weight && match[i]) begin
          fresh_re[i] = weight_in_re;
          fresh_im[i] = weight_in_im;
          fresh_ok[i] = 1'b1;
        end else begin
          fresh_re[i] = weight_re[i];
          fresh_im[i] = weight_im[i];
          fresh_ok[i] = weight_ok[i];
        end
      end
    end

    // booking goes behind the last entry that stays
    assign book = bk_valid && (bk_ant == a[0]) && !idle && (live < 3'(DEPTH));

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (book && (live == 3'(i))) begin
          peak[i] <= bk_idx;
          weight_ok[i] <= 1'b0;
        end else if (drop && (i < DEPTH - 1)) begin
          peak[i] <= peak[i+1];
          weight_re[i] <= fresh_re[i+1];
          weight_im[i] <= fresh_im[i+1];
          weight_ok[i] <= fresh_ok[i+1];
        end else if (!drop) begin
          weight_re[i] <= fresh_re[i];
          weight_im[i] <= fresh_im[i];
          weight_ok[i] <= fresh_ok[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (book && (live == 3'd0))
        head_start <= bk_idx - REACH;
      else if (drop)
        head_start <= peak[1] - REACH;
    end

    always_ff @(posedge clk) begin
      if (flush) begin
        count <= '0;
        drop <= 1'b0;
      end else begin
        count <= live + 3'(book);
        drop <= late || finish;
      end
    end

    // pulse playback, taps 63 down to 0 and back up to 63
    always_ff @(posedge clk) begin
      if (flush) begin
        running <= 1'b0;
        tap <= '0;
        rising <= 1'b0;
      end else if (begin_pulse) begin
        running <= 1'b1;
        tap <= 6'd62;
        rising <= 1'b0;
      end else if (sample && running) begin
        if (finish)
          running <= 1'b0;
        if (!rising && (tap == 6'd0)) begin
          tap <= 6'd1;
          rising <= 1'b1;
        end else if (rising) begin
          tap <= tap + 6'd1;
        end else begin
          tap <= tap - 6'd1;
        end
      end
    end

    // status to the scheduler and counter events
    assign room[a] = (live < 3'(DEPTH));
    assign last_open[a] = (live != 3'd0) && !((live == 3'd1) && running);

    for (genvar i = 0; i < DEPTH; i++) begin : g_view
      assign entry_valid[a*DEPTH+i] = (count > 3'(i));
      assign entry_idx[(a*DEPTH+i)*10 +: 10] = peak[i];
    end

    // weight read: the entry with the index, if its weight is valid
    logic [DEPTH-1:0] found;

    always_comb begin
      found_re[a] = '0;
      found_im[a] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        found[i] = read_valid && (read_ant == a[0]) && (count > 3'(i)) && weight_ok[i] && (peak[i] == read_idx);
        found_re[a] = found_re[a] | (weight_re[i] & {18{found[i]}});
        found_im[a] = found_im[a] | (weight_im[i] & {18{found[i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ev_late[a] <= 1'b0;
        ev_discard[a] <= 1'b0;
      end else begin
        ev_late[a] <= late;
        ev_discard[a] <= update && !take_weight;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_re <= '0;
      rd_im <= '0;
    end else begin
      rd_re <= found_re[0] | found_re[1];
      rd_im <= found_im[0] | found_im[1];
    end
  end

  // pulse macro; pulse load only runs while the generator is cleared
  logic        tap_read;
  logic        load;
  logic        ram_ce;
  logic [5:0]  ram_addr;
  logic [20:0] ram_rdata;

  assign tap_read = play[0] || play[1];
  assign load = pl_we || pl_re;
  assign ram_ce = tap_read || load;
  assign ram_addr = load ? pl_addr : play_tap[lv_ant];

  cfr_sram_pulse ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (pl_we),
    .addr (ram_addr),
    .wdata({5'd0, pl_wdata}),
    .rdata(ram_rdata)
  );

  // tap readback
  logic readback;

  always_ff @(posedge clk) begin
    if (reset) begin
      readback <= 1'b0;
      pl_rdata <= '0;
    end else begin
      readback <= pl_re;
      if (readback)
        pl_rdata <= ram_rdata;
    end
  end

  // weight and tap stages; an idle stage carries a zero weight and tap so
  // that its product is zero
  logic        tap_valid;
  logic [17:0] weight_re1;
  logic [17:0] weight_im1;
  logic [17:0] weight_re2;
  logic [17:0] weight_im2;
  logic [15:0] tap;

  always_ff @(posedge clk) begin
    if (flush) begin
      tap_valid <= 1'b0;
      weight_re1 <= '0;
      weight_im1 <= '0;
      weight_re2 <= '0;
      weight_im2 <= '0;
    end else begin
      tap_valid <= tap_read;
      weight_re1 <= tap_read ? head_re[lv_ant] : 18'd0;
      weight_im1 <= tap_read ? head_im[lv_ant] : 18'd0;
      weight_re2 <= weight_re1;
      weight_im2 <= weight_im1;
    end
  end

  assign tap = tap_valid ? ram_rdata[15:0] : 16'd0;

  // products, two stages after the tap is registered in each multiplier
  cfr_multiply multiply_re (
    .clk    (clk),
    .clear  (flush),
    .a      (weight_re2),
    .b      (tap),
    .product(ct_re)
  );

  cfr_multiply multiply_im (
    .clk    (clk),
    .clear  (flush),
    .a      (weight_im2),
    .b      (tap),
    .product(ct_im)
  );

endmodule
