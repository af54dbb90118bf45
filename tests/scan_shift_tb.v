`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_SHIFTS = 4096;

  // resets released and every chain shifting from time 0
  localparam RST_N_START = 1'b1;
  localparam SCAN_START = 1'b1;
  localparam IDLE_DATA = 1'b0;

`include "mcv_dut.vh"

  // shift clocks: both at 10 ns on the same edges
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  // Bit n of a chain's pattern enters before rising edge n. Every SDFH
  // inverts, so after edge n the cell at position p shows at QN bit n - p,
  // inverted p + 1 times, and a chain of L cells shows at scan_out bit
  // n - L + 1, inverted L times.
  reg [15:0]         length [0:CHAINS-1];
  reg [MAX_SHIFTS:1] pattern [0:CHAINS-1];
  integer            shifts;
  integer            errors = 0;
  integer            cell_errors = 0;
  integer            cells = 0;

  task probe(input integer chain, input integer position, input value);
    reg expected;
    begin
      expected = pattern[chain][shifts - position] ^ ~position[0];
      cells = cells + 1;
      if (value !== expected) begin
        if (cell_errors < 20)
          $display("chain %0d position %0d holds %b after %0d shifts, expected %b", chain, position, value, shifts, expected);
        cell_errors = cell_errors + 1;
      end
    end
  endtask

  // one probe call for each row of the chain report
  task check_cells;
    begin
`include "scan_cells.vh"
    end
  endtask

  reg [8*512:1] lengths_file;
  reg expected;
  integer chain;
  integer n;
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN CHECK FAIL: no +lengths file");
      $fatal(1);
    end
    $readmemh(lengths_file, length);
    shifts = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] === 16'bx || length[chain] == 0) begin
        $display("SCAN CHECK FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (2 * length[chain] > shifts)
        shifts = 2 * length[chain];
      for (n = 1; n <= MAX_SHIFTS; n = n + 1)
        pattern[chain][n] = $random;
    end

    // shift a chain's length of unknown state out, then the pattern through
    @(negedge core_clk);
    for (n = 1; n <= shifts; n = n + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][n];
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (n >= length[chain]) begin
          expected = pattern[chain][n - length[chain] + 1] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], n, expected);
            errors = errors + 1;
          end
        end
      end
    end
    check_cells;

    if (errors || cell_errors) begin
      $display("SCAN CHECK FAIL: %0d wrong bits at scan_out, %0d of %0d cells out of place", errors, cell_errors, cells);
      $fatal(1);
    end
    $display("SCAN CHECK PASS: %0d chains, %0d cells, %0d shifts, every bit at scan_out and in every cell as the report gives",
             CHAINS, cells, shifts);
    $finish;
  end

endmodule
