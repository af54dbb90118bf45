`ifndef MCV_FAULT_PKG_SV
`define MCV_FAULT_PKG_SV

// The SRAM models in sim/ include this file, so every simulation that reads them has the
// package, whether or not it lists the file. The guard keeps one copy.
package mcv_fault_pkg;

  // stuck read-data bit, macros numbered as the BIST_STATUS fail bits
  bit stuck_on = 1'b0;
  int stuck_macro = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  function automatic bit path_has(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The RTL gives paths such as mcv_tb.dut.g_desc[0].u_desc.u_macro. A flattened netlist
  // joins the names into one instance and may prefix it (u_g_desc[0].u_desc.u_macro).
  function automatic int macro_number(input string path);
    for (int bank = 0; bank < 4; bank++) begin
      if (path_has(path, $sformatf("g_desc[%0d].", bank))) return bank;
    end
    if (path_has(path, "u_mask.")) return 4;
    if (path_has(path, "u_range_a.")) return 5;
    if (path_has(path, "u_range_b.")) return 6;
    for (int stack = 0; stack < 4; stack++) begin
      if (path_has(path, $sformatf("g_stack[%0d].", stack))) return 7 + stack;
    end
    return -1;
  endfunction

endpackage

`endif
