`timescale 1ns/1ps

module reset_4state_tb;

  localparam CORE_RESET_CYCLES = 8;
  localparam CHECK_CYCLES = 40;

  // data inputs stay unknown, since nothing may depend on them while their valid is low
  localparam RST_N_START = 1'b0;
  localparam SCAN_START = 1'b0;
  localparam IDLE_DATA = 1'bx;

`include "mcv_dut.vh"

`include "mcv_clocks.vh"

  reg failed = 1'b0;

  task check(input [8*12-1:0] name, input value, input integer cycle);
    if (value !== 1'b0 && value !== 1'b1) begin
      $display("cycle %0d after release: %0s is %b", cycle, name, value);
      failed = 1'b1;
    end
  endtask

  // Both resets are held from time 0 for exactly their minimum lengths, 8
  // core and 4 cfg edges, and released together on a core falling edge.
  // Outputs are sampled mid-cycle, from the release on.
  integer cycle;
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      check("crd_return", crd_return, cycle);
      check("egr_valid", egr_valid, cycle);
      check("axil_awready", axil_awready, cycle);
      check("axil_wready", axil_wready, cycle);
      check("axil_arready", axil_arready, cycle);
      check("axil_bvalid", axil_bvalid, cycle);
      check("axil_rvalid", axil_rvalid, cycle);
      check("irq", irq, cycle);
      check("bist_done", bist_done, cycle);
      check("bist_fail", bist_fail, cycle);
      @(negedge core_clk);
    end
    if (failed) begin
      $display("RESET CHECK FAIL: control outputs unknown after reset");
      $fatal(1);
    end
    $display("RESET CHECK PASS: every control output known for %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
