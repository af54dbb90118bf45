`timescale 1ns/1ps

module bist_gate_tb;

  localparam CORE_RESET_CYCLES = 16;
  localparam BIST_LIMIT = 16384;
  localparam AXI_TIMEOUT = 1000;
  localparam MEMORIES = 11;
  localparam FAULT_MEMORY = 5;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h00C;
  localparam [11:0] ADDR_BIST_STATUS = 12'h018;
  localparam [31:0] ID_VALUE = 32'h4D435601;

  localparam RST_N_START = 1'b0;
  localparam SCAN_START = 1'b0;
  localparam IDLE_DATA = 1'b0;

`include "mcv_dut.vh"

`include "mcv_clocks.vh"

  integer cycle = 0;
  always @(posedge core_clk) cycle = cycle + 1;

  reg failed = 1'b0;

  task fail(input [8*80-1:0] text);
    begin
      $display("error: %0s", text);
      failed = 1'b1;
    end
  endtask

  // macro accesses while bist_mode is high, sampled at the falling edge before the macro's edge
  reg     counting = 1'b0;
  integer reads [0:MEMORIES-1];
  integer writes [0:MEMORIES-1];
  integer first_access [0:MEMORIES-1];
  integer last_access [0:MEMORIES-1];
  integer unknown_enables [0:MEMORIES-1];
  integer rise_cycle;

  task note_access(input integer memory, input read_enable, input write_enable);
    begin
      if (read_enable !== 1'b0 && read_enable !== 1'b1 || write_enable !== 1'b0 && write_enable !== 1'b1) begin
        unknown_enables[memory] = unknown_enables[memory] + 1;
      end else if (read_enable || write_enable) begin
        if (read_enable) reads[memory] = reads[memory] + 1;
        if (write_enable) writes[memory] = writes[memory] + 1;
        if (first_access[memory] < 0) first_access[memory] = cycle + 1 - rise_cycle;
        last_access[memory] = cycle + 1 - rise_cycle;
      end
    end
  endtask

  // the kit RAMs have one port (ce_in, with we_in for a write), the register files a read and a write enable
  always @(negedge core_clk) begin
    if (counting) begin
      note_access(0, dut.\g_desc[0].u_desc.u_macro .ce_in & ~dut.\g_desc[0].u_desc.u_macro .we_in,
                  dut.\g_desc[0].u_desc.u_macro .ce_in & dut.\g_desc[0].u_desc.u_macro .we_in);
      note_access(1, dut.\g_desc[1].u_desc.u_macro .ce_in & ~dut.\g_desc[1].u_desc.u_macro .we_in,
                  dut.\g_desc[1].u_desc.u_macro .ce_in & dut.\g_desc[1].u_desc.u_macro .we_in);
      note_access(2, dut.\g_desc[2].u_desc.u_macro .ce_in & ~dut.\g_desc[2].u_desc.u_macro .we_in,
                  dut.\g_desc[2].u_desc.u_macro .ce_in & dut.\g_desc[2].u_desc.u_macro .we_in);
      note_access(3, dut.\g_desc[3].u_desc.u_macro .ce_in & ~dut.\g_desc[3].u_desc.u_macro .we_in,
                  dut.\g_desc[3].u_desc.u_macro .ce_in & dut.\g_desc[3].u_desc.u_macro .we_in);
      note_access(4, dut.\u_mask.u_macro .ce_in & ~dut.\u_mask.u_macro .we_in,
                  dut.\u_mask.u_macro .ce_in & dut.\u_mask.u_macro .we_in);
      note_access(5, dut.\u_range_a.u_macro .ce_in & ~dut.\u_range_a.u_macro .we_in,
                  dut.\u_range_a.u_macro .ce_in & dut.\u_range_a.u_macro .we_in);
      note_access(6, dut.\u_range_b.u_macro .ce_in & ~dut.\u_range_b.u_macro .we_in,
                  dut.\u_range_b.u_macro .ce_in & dut.\u_range_b.u_macro .we_in);
      note_access(7, dut.\g_stack[0].u_stack.u_macro .ren_in, dut.\g_stack[0].u_stack.u_macro .wen_in);
      note_access(8, dut.\g_stack[1].u_stack.u_macro .ren_in, dut.\g_stack[1].u_stack.u_macro .wen_in);
      note_access(9, dut.\g_stack[2].u_stack.u_macro .ren_in, dut.\g_stack[2].u_stack.u_macro .wen_in);
      note_access(10, dut.\g_stack[3].u_stack.u_macro .ren_in, dut.\g_stack[3].u_stack.u_macro .wen_in);
    end
  end

  // AXI4-Lite read, looking at ready and valid between cfg edges since both are registers
  task axi_read(input [11:0] address, output [31:0] data);
    integer waited;
    begin
      data = 32'hxxxxxxxx;
      @(negedge cfg_clk);
      axil_araddr = address;
      axil_arvalid = 1'b1;
      waited = 0;
      while (axil_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
      @(negedge cfg_clk);
      axil_arvalid = 1'b0;
      while (axil_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
      if (waited >= AXI_TIMEOUT) begin
        fail("AXI4-Lite read timed out");
      end else begin
        data = axil_rdata;
        if (axil_rresp !== 2'd0) fail("AXI4-Lite read answered with SLVERR");
      end
      @(negedge cfg_clk);
    end
  endtask

  function [8*32-1:0] memory_name(input integer memory);
    case (memory)
      0: memory_name = "g_desc[0]";
      1: memory_name = "g_desc[1]";
      2: memory_name = "g_desc[2]";
      3: memory_name = "g_desc[3]";
      4: memory_name = "u_mask";
      5: memory_name = "u_range_a";
      6: memory_name = "u_range_b";
      7: memory_name = "g_stack[0]";
      8: memory_name = "g_stack[1]";
      9: memory_name = "g_stack[2]";
      10: memory_name = "g_stack[3]";
      default: memory_name = "none";
    endcase
  endfunction

  // groups in test order: descriptor banks, mask and range tables, presence macros
  function integer group_first(input integer group);
    group_first = group == 1 ? 0 : group == 2 ? 4 : 7;
  endfunction

  function integer group_last(input integer group);
    group_last = group == 1 ? 3 : group == 2 ? 6 : 10;
  endfunction

  function integer group_words(input integer group);
    group_words = group == 3 ? 128 : 256;
  endfunction

  reg [8*40-1:0] run_name;
  reg            faulted;
  reg [31:0]     value;
  reg [31:0]     bist_status;
  reg [31:0]     status;
  reg [10:0]     expected_fails;
  reg            fail_seen;
  integer        done_cycle;
  integer        operations;
  integer        window_start;
  integer        window_end;
  integer        previous_end;
  integer        group_fails;
  integer        memory;
  integer        group;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) run_name = "pass";
    faulted = run_name == "fault";
    expected_fails = faulted ? 11'b1 << FAULT_MEMORY : 11'b0;
    for (memory = 0; memory < MEMORIES; memory = memory + 1) begin
      reads[memory] = 0;
      writes[memory] = 0;
      first_access[memory] = -1;
      last_access[memory] = -1;
      unknown_enables[memory] = 0;
    end

    // both resets held from time 0, released together on a core falling edge
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    axi_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail("ID does not read 4d435601 after reset");

    // one stuck bit on range_a's read data, in the half that only the 128-bit macros have
    if (faulted) begin
      force dut.\u_range_a.u_macro .rd_out[100] = 1'b1;
      $display("run fault: u_range_a.u_macro rd_out[100] stuck at 1");
    end else begin
      $display("run pass: no fault forced");
    end

    @(negedge core_clk);
    bist_mode = 1'b1;
    rise_cycle = cycle + 1;
    counting = 1'b1;
    while (bist_done !== 1'b1 && cycle - rise_cycle < BIST_LIMIT + 16) @(negedge core_clk);
    counting = 1'b0;
    done_cycle = cycle - rise_cycle;
    if (bist_done !== 1'b1) begin
      fail("bist_done never rose");
    end else if (done_cycle > BIST_LIMIT) begin
      fail("bist_done rose later than 16384 cycles after bist_mode");
    end
    fail_seen = bist_fail;
    $display("BIST done after %0d core cycles, bist_fail %b", done_cycle, bist_fail);

    axi_read(ADDR_BIST_STATUS, bist_status);
    axi_read(ADDR_STATUS, status);
    $display("BIST_STATUS %h, STATUS %h", bist_status, status);

    // each group in turn, every macro of it with 10 operations a word on each of two backgrounds
    previous_end = 0;
    for (group = 1; group <= 3; group = group + 1) begin
      window_start = BIST_LIMIT;
      window_end = -1;
      group_fails = 0;
      for (memory = group_first(group); memory <= group_last(group); memory = memory + 1) begin
        operations = reads[memory] + writes[memory];
        if (first_access[memory] >= 0 && first_access[memory] < window_start) window_start = first_access[memory];
        if (last_access[memory] > window_end) window_end = last_access[memory];
        if (unknown_enables[memory] != 0) begin
          $display("group %0d %0s: enable unknown in %0d cycles", group, memory_name(memory), unknown_enables[memory]);
          failed = 1'b1;
        end
        if (operations != 20 * group_words(group) || reads[memory] != writes[memory]) begin
          $display("group %0d %0s: %0d reads and %0d writes, expected %0d of each", group, memory_name(memory),
                   reads[memory], writes[memory], 10 * group_words(group));
          failed = 1'b1;
        end
        if (bist_status[memory]) begin
          group_fails = group_fails + 1;
          $display("group %0d %0s: fail bit set", group, memory_name(memory));
        end
        if (bist_status[memory] !== expected_fails[memory]) failed = 1'b1;
      end
      if (window_start <= previous_end) begin
        $display("group %0d starts at cycle %0d, before the group ahead of it ends", group, window_start);
        failed = 1'b1;
      end
      previous_end = window_end;
      $display("group %0d done: %0d macros, cycles %0d to %0d after bist_mode rose, %0d operations each, %0s",
               group, group_last(group) - group_first(group) + 1, window_start, window_end,
               20 * group_words(group), group_fails == 0 ? "pass" : "FAIL");
    end

    if (fail_seen !== faulted) fail("bist_fail differs from the expected outcome");
    if (bist_status[16] !== 1'b1 || bist_status[31:17] !== 0 || bist_status[15:11] !== 0) fail("BIST_STATUS done bit clear or unused bits set");
    if (bist_status[10:0] !== expected_fails) fail("BIST_STATUS fail bits differ from the forced fault");
    if (status[3] !== 1'b1 || status[4] !== faulted) fail("STATUS done and failed bits differ from the expected outcome");

    // bist_done and bist_fail fall with bist_mode, and the results stay in BIST_STATUS
    @(negedge core_clk);
    bist_mode = 1'b0;
    if (faulted) release dut.\u_range_a.u_macro .rd_out[100];
    repeat (8) @(negedge core_clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail still high after bist_mode fell");
    axi_read(ADDR_BIST_STATUS, value);
    if (value !== bist_status) fail("BIST_STATUS changed when bist_mode fell");

    if (failed) begin
      $display("BIST GATE FAIL: run %0s", run_name);
      $fatal(1);
    end
    if (faulted) begin
      $display("BIST GATE PASS: run fault, bist_fail 1, group 2 fails on u_range_a alone, after %0d cycles", done_cycle);
    end else begin
      $display("BIST GATE PASS: run pass, bist_fail 0, all 3 groups pass, after %0d cycles", done_cycle);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BIST GATE FAIL: watchdog at %0d cycles", cycle);
    $fatal(1);
  end

endmodule
