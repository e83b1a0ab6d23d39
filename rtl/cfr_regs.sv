module cfr_regs #(
  parameter int NUM_GEN = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         req,
  input  logic [11:0]                  req_addr,
  input  logic                         req_write,
  // no register has bits above 19
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         ack,
  output logic [31:0]                  ack_rdata,
  output logic                         ack_err,
  output logic                         cfg_enable,
  output logic                         cfg_bypass,
  output logic [11:0]                  cfg_threshold,
  output logic [10:0]                  cfg_delay,
  output logic [19:0]                  cfg_pivot_floor,
  output logic                         restart,
  output logic                         pl_we,
  output logic                         pl_re,
  output logic [5:0]                   pl_addr,
  output logic [15:0]                  pl_wdata,
  input  logic [(NUM_GEN+1)*21-1:0]    pl_rdata_all,
  input  logic [1:0]                   ev_cand,
  input  logic [1:0]                   ev_drop,
  input  logic [2*NUM_GEN-1:0]         ev_late,
  input  logic [1:0]                   ev_refuse,
  input  logic [2*NUM_GEN-1:0]         ev_discard,
  input  logic [1:0]                   ev_solve,
  input  logic [1:0]                   ev_sat,
  input  logic [1:0]                   ev_breach,
  input  logic [1:0]                   ev_overflow
);

  localparam logic [10:0] DELAY_MIN = 11'd16;
  localparam logic [10:0] DELAY_MAX = 11'd1040;
  // LATE takes an event from each generator and a refusal in one cycle
  localparam int STEP_WIDTH = $clog2(NUM_GEN + 2);

  // register words (byte address / 4)
  localparam logic [4:0] WORD_CTRL = 5'd0;
  localparam logic [4:0] WORD_THRESHOLD = 5'd1;
  localparam logic [4:0] WORD_DELAY = 5'd2;
  localparam logic [4:0] WORD_PIVOT_FLOOR = 5'd3;
  localparam logic [4:0] WORD_PULSE_ADDR = 5'd4;
  localparam logic [4:0] WORD_PULSE_DATA = 5'd5;
  localparam logic [4:0] WORD_STATUS = 5'd6;
  localparam logic [4:0] WORD_COUNT_CLEAR = 5'd7;
  localparam logic [4:0] WORD_LAST = 5'd23;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TAP_READ,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // request captured from the held pclk registers
  logic        start;
  logic [11:0] access_addr;
  logic        access_write;
  logic [19:0] access_wdata;

  assign start = (state == IDLE) & req;

  always_ff @(posedge clk) begin
    if (start) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata[19:0];
    end
  end

  // address decode
  logic [4:0]  word;
  logic        in_map;
  logic        is_counter;
  logic [10:0] delay_value;
  logic        delay_in_range;
  logic [2:0]  pulse_copy;
  logic        write_error;
  logic        read_error;
  logic        access_error;

  assign word = access_addr[6:2];
  assign in_map = (access_addr[1:0] == 2'b00) & (access_addr[11:7] == 5'd0) & (word <= WORD_LAST);
  assign is_counter = word[4] | word[3];
  assign delay_value = access_wdata[10:0];
  assign delay_in_range = (delay_value >= DELAY_MIN) & (delay_value <= DELAY_MAX);

  always_comb begin
    write_error = 1'b0;
    if (is_counter || word == WORD_STATUS) begin
      write_error = 1'b1;
    end
    if (word == WORD_DELAY && (cfg_enable || !delay_in_range)) begin
      write_error = 1'b1;
    end
    if (word == WORD_PULSE_DATA && cfg_enable) begin
      write_error = 1'b1;
    end
  end

  assign read_error = (word == WORD_PULSE_DATA) & (cfg_enable | (pulse_copy > 3'(NUM_GEN)));
  assign access_error = ~in_map | (access_write ? write_error : read_error);

  // accepted writes and reads
  logic execute;
  logic write_ok;
  logic tap_read;

  assign execute = (state == EXECUTE);
  assign write_ok = execute & access_write & ~access_error;
  assign tap_read = execute & ~access_write & ~access_error & (word == WORD_PULSE_DATA);

  // settings
  logic [5:0] pulse_addr;
  logic       delay_written;
  logic       count_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_bypass <= 1'b0;
      cfg_threshold <= 12'h400;
      cfg_delay <= 11'h410;
      cfg_pivot_floor <= 20'h00200;
      pulse_addr <= '0;
      pulse_copy <= '0;
      delay_written <= 1'b0;
      restart <= 1'b0;
      count_clear <= 1'b0;
      pl_we <= 1'b0;
      pl_re <= 1'b0;
    end else begin
      delay_written <= write_ok & (word == WORD_DELAY);
      restart <= delay_written;
      count_clear <= write_ok & (word == WORD_COUNT_CLEAR) & access_wdata[0];
      pl_we <= write_ok & (word == WORD_PULSE_DATA);
      pl_re <= tap_read;
      if (write_ok) begin
        case (word)
          WORD_CTRL: begin
            cfg_enable <= access_wdata[0];
            cfg_bypass <= access_wdata[1];
          end
          WORD_THRESHOLD: cfg_threshold <= access_wdata[11:0];
          WORD_DELAY: cfg_delay <= delay_value;
          WORD_PIVOT_FLOOR: cfg_pivot_floor <= access_wdata;
          WORD_PULSE_ADDR: begin
            pulse_addr <= access_wdata[5:0];
            pulse_copy <= access_wdata[10:8];
          end
          WORD_PULSE_DATA: pulse_addr <= pulse_addr + 6'd1;
          default: ;
        endcase
      end
    end
  end

  // pulse load port
  always_ff @(posedge clk) begin
    if (execute) begin
      pl_addr <= pulse_addr;
      pl_wdata <= access_wdata[15:0];
    end
  end

  // Output primed once D cycles have passed since the last restart. The
  // units take the restart through a register of their own, so the count
  // starts a cycle after the pulse as well.
  logic [10:0] primed_count;
  logic        primed;
  logic        held_restart;

  assign primed = (primed_count == cfg_delay);

  always_ff @(posedge clk) begin
    held_restart <= restart;
  end

  always_ff @(posedge clk) begin
    if (rst || held_restart) begin
      primed_count <= '0;
    end else if (!primed) begin
      primed_count <= primed_count + 11'd1;
    end
  end

  // The counters and their event registers take the reset through a register
  // of their own, so that its broadcast has a cycle to itself, and are cleared
  // in the first cycle after the reset releases, before any access executes.
  logic count_reset;

  always_ff @(posedge clk) begin
    count_reset <= rst;
  end

  // counter events, registered where they arrive
  logic [1:0]           hold_cand;
  logic [1:0]           hold_drop;
  logic [2*NUM_GEN-1:0] hold_late;
  logic [1:0]           hold_refuse;
  logic [2*NUM_GEN-1:0] hold_discard;
  logic [1:0]           hold_solve;
  logic [1:0]           hold_sat;
  logic [1:0]           hold_breach;
  logic [1:0]           hold_overflow;

  always_ff @(posedge clk) begin
    if (count_reset) begin
      hold_cand <= '0;
      hold_drop <= '0;
      hold_late <= '0;
      hold_refuse <= '0;
      hold_discard <= '0;
      hold_solve <= '0;
      hold_sat <= '0;
      hold_breach <= '0;
      hold_overflow <= '0;
    end else begin
      hold_cand <= ev_cand;
      hold_drop <= ev_drop;
      hold_late <= ev_late;
      hold_refuse <= ev_refuse;
      hold_discard <= ev_discard;
      hold_solve <= ev_solve;
      hold_sat <= ev_sat;
      hold_breach <= ev_breach;
      hold_overflow <= ev_overflow;
    end
  end

  // CAND, DROP, LATE, DISCARD, SAT, SOLVE, OVERFLOW and BREACH of each antenna
  logic [15:0]           counter [16];
  logic [STEP_WIDTH-1:0] step [16];

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      step[antenna*8+0] = STEP_WIDTH'(hold_cand[antenna]);
      step[antenna*8+1] = STEP_WIDTH'(hold_drop[antenna]);
      step[antenna*8+2] = STEP_WIDTH'(hold_refuse[antenna]);
      step[antenna*8+3] = '0;
      for (int g = 0; g < NUM_GEN; g++) begin
        step[antenna*8+2] = step[antenna*8+2] + STEP_WIDTH'(hold_late[g*2+antenna]);
        step[antenna*8+3] = step[antenna*8+3] + STEP_WIDTH'(hold_discard[g*2+antenna]);
      end
      step[antenna*8+4] = STEP_WIDTH'(hold_sat[antenna]);
      step[antenna*8+5] = STEP_WIDTH'(hold_solve[antenna]);
      step[antenna*8+6] = STEP_WIDTH'(hold_overflow[antenna]);
      step[antenna*8+7] = STEP_WIDTH'(hold_breach[antenna]);
    end
  end

  // The steps are registered beside the counters, because the event
  // registers sit toward the units that raise the events.
  logic [STEP_WIDTH-1:0] step_q [16];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (count_reset) begin
        step_q[k] <= '0;
      end else begin
        step_q[k] <= step[k];
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter[k]} + 17'(step_q[k]);

    always_ff @(posedge clk) begin
      if (count_reset || count_clear) begin
        counter[k] <= '0;
      end else if (sum[16]) begin
        counter[k] <= 16'hffff;
      end else begin
        counter[k] <= sum[15:0];
      end
    end
  end

  // read data
  logic [31:0] read_data;
  logic [31:0] status;

  assign status = {5'd0, DELAY_MIN, 8'd0, 4'(NUM_GEN), 2'b00, primed, cfg_enable};

  always_comb begin
    read_data = '0;
    if (is_counter) begin
      read_data = {16'd0, counter[{~word[3], word[2:0]}]};
    end else begin
      case (word)
        WORD_CTRL: read_data = {30'd0, cfg_bypass, cfg_enable};
        WORD_THRESHOLD: read_data = {20'd0, cfg_threshold};
        WORD_DELAY: read_data = {21'd0, cfg_delay};
        WORD_PIVOT_FLOOR: read_data = {12'd0, cfg_pivot_floor};
        WORD_PULSE_ADDR: read_data = {21'd0, pulse_copy, 2'b00, pulse_addr};
        WORD_STATUS: read_data = status;
        default: read_data = '0;
      endcase
    end
  end

  // tap readback, registered in every copy, arrives at the latest three cycles
  // after pl_re
  logic [1:0]  tap_wait;
  logic [20:0] tap_data;

  always_comb begin
    tap_data = '0;
    for (int copy = 0; copy <= NUM_GEN; copy++) begin
      if (pulse_copy == 3'(copy)) begin
        tap_data = pl_rdata_all[copy*21 +: 21];
      end
    end
  end

  // Request sequence. The reset does not drop an acknowledge while the
  // request is still high, because the pclk side can already be loading its
  // data. A request seen during the reset is acknowledged at once with an
  // error, and none of it is carried out, since the reset clears the write
  // strobes in the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_wait <= '0;
      if (!req) begin
        state <= IDLE;
        ack <= 1'b0;
        ack_rdata <= '0;
        ack_err <= 1'b0;
      end else begin
        state <= ACKNOWLEDGE;
        if (!ack) begin
          ack <= 1'b1;
          ack_rdata <= '0;
          ack_err <= 1'b1;
        end
      end
    end else begin
      case (state)
        IDLE: begin
          if (req) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (tap_read) begin
            tap_wait <= '0;
            state <= TAP_READ;
          end else begin
            ack <= 1'b1;
            ack_err <= access_error;
            ack_rdata <= (access_error || access_write) ? '0 : read_data;
            state <= ACKNOWLEDGE;
          end
        end

        TAP_READ: begin
          tap_wait <= tap_wait + 2'd1;
          if (tap_wait == 2'd3) begin
            ack <= 1'b1;
            ack_rdata <= {11'd0, tap_data};
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!req) begin
            ack <= 1'b0;
            ack_rdata <= '0;
            ack_err <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
