module mcv_bist
  import mcv_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         bist_mode,
  input  logic [DEPTH-1:0]             pipeline_valid,
  output logic                         bist_running,
  output logic                         bist_active,
  output logic [MEMORIES-1:0]          bist_ce,
  output logic                         bist_we,
  output logic [7:0]                   bist_address,
  output logic [127:0]                 bist_wdata,
  input  logic [MEMORIES-1:0][127:0]   memory_rdata,
  output logic                         bist_done,
  output logic                         bist_fail,
  output logic                         done_event,
  output logic                         status_done,
  output logic [MEMORIES-1:0]          fail_bits
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_RUN,
    STATE_FINISH,
    STATE_DONE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] LAST_GROUP = 2'd2;

  // the only register of bist_mode
  logic mode_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
    end
  end

  assign bist_running = mode_q;

  // engine clock, stopped outside a test
  state_t state_q;
  logic   engine_enable;
  logic   engine_clock;

  assign engine_enable = mode_q | (state_q != STATE_IDLE) | ~rst_n;

  mcv_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  // march position
  logic [1:0]           group_q;
  logic                 checker_q;
  logic [2:0]           element_q;
  logic                 phase_q;
  logic [7:0]           address_q;
  logic [DEPTH-1:0]     pending_q;
  logic                 done_q;
  logic                 fail_q;
  logic                 event_q;
  logic                 status_done_q;
  logic [MEMORIES-1:0]  fail_bits_q;
  logic [MEMORIES-1:0]  compare_q;
  logic [MEMORIES-1:0]  check_q;
  logic                 expect_even_q;
  logic                 expect_odd_q;

  logic                 running_op;
  logic                 single_op;
  logic                 address_done;
  logic                 descending;
  logic                 next_descending;
  logic [7:0]           last_address;
  logic                 at_end;
  logic                 write_op;
  logic                 value;
  logic                 bit_even;
  logic                 bit_odd;
  logic [MEMORIES-1:0]  group_mask;
  logic                 last_op;
  logic [MEMORIES-1:0]  mismatch;
  logic                 finishing;

  assign running_op = (state_q == STATE_RUN);
  assign single_op = (element_q == 3'd0) || (element_q == LAST_ELEMENT);
  assign address_done = single_op | phase_q;
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);
  assign last_address = (group_q == LAST_GROUP) ? 8'd127 : 8'd255;
  assign at_end = descending ? (address_q == 8'd0) : (address_q == last_address);
  assign last_op = address_done & at_end & (element_q == LAST_ELEMENT) & checker_q & (group_q == LAST_GROUP);
  assign finishing = (state_q == STATE_FINISH) & (compare_q == '0) & (check_q == '0);

  // march c- elements: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
  assign write_op = (element_q == 3'd0) | phase_q;
  assign value = phase_q ? element_q[0] : (~element_q[0] & (|element_q));
  assign bit_even = value ^ (checker_q & ~address_q[0]);
  assign bit_odd = value ^ (checker_q & address_q[0]);

  always_comb begin
    group_mask = '0;
    case (group_q)
      2'd0: group_mask[MEM_DESC0 +: 4] = '1;
      2'd1: group_mask[MEM_RANGE_B:MEM_MASK] = '1;
      default: group_mask[MEM_ONEOF_ODD:MEM_PRESENCE_EVEN] = '1;
    endcase
  end

  assign bist_ce = running_op ? group_mask : '0;
  assign bist_we = running_op & write_op;
  assign bist_address = address_q;
  assign bist_wdata = {64{bit_odd, bit_even}};

  always_ff @(posedge engine_clock) begin
    if (!rst_n || !mode_q) begin
      state_q <= STATE_IDLE;
      bist_active <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      event_q <= 1'b0;
      compare_q <= '0;
      check_q <= '0;
    end else begin
      event_q <= 1'b0;
      compare_q <= bist_ce & {MEMORIES{~write_op}};
      check_q <= compare_q;

      case (state_q)
        STATE_IDLE: begin
          state_q <= STATE_DRAIN;
          pending_q <= pipeline_valid << 1;
          group_q <= '0;
          checker_q <= 1'b0;
          element_q <= '0;
          phase_q <= 1'b0;
          address_q <= '0;
        end

        // chunks sampled up to the rise leave before the first access
        STATE_DRAIN: begin
          pending_q <= pending_q << 1;
          if (pending_q[DEPTH-2:0] == '0) begin
            state_q <= STATE_RUN;
            bist_active <= 1'b1;
          end
        end

        STATE_RUN: begin
          if (!address_done) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (!at_end) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q != LAST_ELEMENT) begin
              element_q <= element_q + 3'd1;
              address_q <= next_descending ? last_address : 8'd0;
            end else begin
              element_q <= '0;
              address_q <= '0;
              checker_q <= ~checker_q;
              if (checker_q) begin
                group_q <= group_q + 2'd1;
              end
            end
          end
          if (last_op) begin
            state_q <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (finishing) begin
            state_q <= STATE_DONE;
            done_q <= 1'b1;
            fail_q <= |fail_bits_q;
            event_q <= 1'b1;
          end
        end

        default: begin
        end
      endcase

      if (write_op == 1'b0 && running_op) begin
        expect_even_q <= bit_even;
        expect_odd_q <= bit_odd;
      end
    end
  end

  // compare one cycle after the read
  // the sram output ends in a partial reduction register to keep its path short
  logic                     compare_clock;
  logic [MEMORIES-1:0][7:0] partial_q;

  mcv_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (|compare_q),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  for (genvar m = 0; m < MEMORIES; m++) begin : g_compare
    localparam int WIDTH = (m == MEM_RANGE_A || m == MEM_RANGE_B) ? 128 : 64;
    localparam int SLICE = WIDTH / 8;

    logic [WIDTH-1:0] difference;

    for (genvar j = 0; j < WIDTH; j++) begin : g_bit
      assign difference[j] = memory_rdata[m][j] ^ ((j % 2 == 1) ? expect_odd_q : expect_even_q);
    end

    always_ff @(posedge compare_clock) begin
      for (int i = 0; i < 8; i++) begin
        partial_q[m][i] <= |difference[i*SLICE +: SLICE];
      end
    end

    assign mismatch[m] = |partial_q[m];
  end

  // results, kept until the next start or core reset; like the engine, they
  // take nothing at the edge that stops a test (mode_q low)
  always_ff @(posedge engine_clock) begin
    if (!rst_n) begin
      status_done_q <= 1'b0;
      fail_bits_q <= '0;
    end else if (mode_q && state_q == STATE_IDLE) begin
      status_done_q <= 1'b0;
      fail_bits_q <= '0;
    end else if (mode_q) begin
      if (finishing) begin
        status_done_q <= 1'b1;
      end
      fail_bits_q <= fail_bits_q | (check_q & mismatch);
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign done_event = event_q;
  assign status_done = status_done_q;
  assign fail_bits = fail_bits_q;

endmodule
