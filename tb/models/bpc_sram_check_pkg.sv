// Bench state read by the SRAM models
package bpc_sram_check_pkg;

  // Set while the bench holds the core reset. Starts set because every run
  // begins in reset.
  bit core_reset = 1'b1;

endpackage
