yosys -import

# filter_wake equals port_a_write in every cycle after a reset, for any inputs
# and any contents of the macros, by temporal induction
read_liberty -lib $::env(MACRO_LIB)
setattr -mod -unset blackbox =RM_IHPSG13_2P_512x32_c2_bm_bist
read_slang rtl/bpc_pkg.sv rtl/bpc_clock_gate.sv rtl/bpc_sram_history.sv $::env(HISTORY) tests/proofs/filter_wake.sv --top filter_wake_proof
hierarchy -top filter_wake_proof
yosys proc
flatten
opt_clean
setundef -undriven -expose
clk2fflogic
opt_clean
sat -tempinduct -prove ok 1 -set-at 1 rst_n 0 -maxsteps 30 -verify
