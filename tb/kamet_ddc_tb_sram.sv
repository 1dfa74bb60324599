// Shared between the testbench and the SRAM model, which sees only its own pins
package kamet_ddc_tb_sram;
  logic core_reset = 0;
  int banks = 0;
  longint checked_edges = 0;
  string messages[$];
endpackage
