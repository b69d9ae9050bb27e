// Error injection slots of the scratchpad bank model, armed by the testbench.
package ram_fault_pkg;

  bit          armed [4];
  logic [10:0] row [4];
  logic [31:0] data [4];
  logic [38:0] flip [4];

endpackage
