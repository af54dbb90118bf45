`include "tb/mcv_fault_pkg.sv"

// simulation model of the kit register file fakeregfile_128x64, with a stuck read-data bit
// that the testbench sets in mcv_fault_pkg
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  integer macro_number;

  initial
    macro_number = mcv_fault_pkg::macro_number($sformatf("%m"));

  // a read and a write of one address at the same edge return the old word
  always @(posedge rclk)
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (mcv_fault_pkg::stuck_on && mcv_fault_pkg::stuck_macro == macro_number)
        rdata_out[mcv_fault_pkg::stuck_bit] <= mcv_fault_pkg::stuck_value;
    end

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
