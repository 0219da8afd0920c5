// Bench state read by the SRAM models and the root gate check
package bpc_sram_check_pkg;

  // Set while the bench holds the core reset. Starts set because every run
  // begins in reset.
  bit core_reset = 1'b1;

  // Set while every root clock gate must be shut
  bit root_gates_shut = 1'b0;

  // gate checks bound in, and how many of them sit on root gates
  int gate_checks = 0;
  int root_gate_checks = 0;

endpackage
