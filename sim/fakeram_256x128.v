`include "tb/mcv_fault_pkg.sv"

// simulation model of the kit SRAM fakeram_256x128, with plain writes instead of the shipped model's OR
// and a stuck read-data bit that the testbench sets in mcv_fault_pkg
module fakeram_256x128 (
  input                 clk,
  input                 ce_in,
  input                 we_in,
  input      [7:0]      addr_in,
  input      [127:0]    wd_in,
  output reg [127:0]    rd_out
);

  reg [127:0] mem [0:255];
  integer macro_number;

  initial
    macro_number = mcv_fault_pkg::macro_number($sformatf("%m"));

  // read data is defined only in the cycle after an enabled access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (mcv_fault_pkg::stuck_on && mcv_fault_pkg::stuck_macro == macro_number)
        rd_out[mcv_fault_pkg::stuck_bit] <= mcv_fault_pkg::stuck_value;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
