# Kenitra-BPC block sign-off
include = "signoff/kenitra_bpc.limits.toml"
design = "design.json"

# flat level of about 100,000 placed cells (75,000 after synthesis) and 12 macros
patience = 4

# The released database is the ECO's; -D stage=6_final judges the routed one
[vars]
stage = "7_eco"

[files]
synth = "build/kenitra_bpc/1_synth.v"
odb = "build/kenitra_bpc/$stage.odb"
gds = "build/kenitra_bpc/$stage.gds"

# Corners on the kit's current Liberty (the views the flow, the ECO and the
# hand-off models use), in place of the default corners' older copies
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Root clock gates judged shut in idle, by a check bound into the kit's gate cell
[[extra_bench]]
top = "kenitra_bpc_tb"
files = ["tb/bpc_link_host.sv", "tb/bpc_tap_host.sv", "tb/bpc_adc_source.sv", "tb/bpc_dac_monitor.sv", "tb/kenitra_bpc_tb.sv", "tb/bpc_root_gate_check.sv"]
inc = ["tb"]
plusargs = ["+test=idle", "+test=write_idle"]

# Faults in copies of the RTL that the mbist run must catch: table accesses
# that go ahead under the BIST hold, a run bit seen as risen when a core reset
# ends, and a write refused when BIST starts while it waits
[[fault]]
patch = "tests/faults/sine_link_hold.patch"
fails = "bench:run/test=mbist,bist_start_writes"

[[fault]]
patch = "tests/faults/history_read_hold.patch"
fails = "bench:run/test=mbist,bist_start_writes"

[[fault]]
patch = "tests/faults/mbist_run_reset.patch"
fails = "bench:run/test=mbist,bist_start_writes"

[[fault]]
patch = "tests/faults/table_write_bist_busy.patch"
fails = "bench:run/test=mbist,bist_start_writes"

# A returned table acknowledge that is never cleared, caught by the link run
[[fault]]
patch = "tests/faults/table_ack_held.patch"
fails = "bench:run/test=link"

# Faults in the history's registered write, port A's stage and the filter's
# next read that the detector run must catch: each clock request that must
# cover the registered write or the stage left without it, the write strobe
# and the stage's write kept through a core reset, a write compared with the
# filter's read of the wrong cycle, and a read answered as the BIST hold rises
[[fault]]
patch = "tests/faults/history_clock_strobe.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/history_clock_stage.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/history_macro_write.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/history_macro_read.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/filter_wake_request.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/history_strobe_reset.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/history_stage_reset.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/history_stale_collision.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/filter_next_slot.patch"
fails = "bench:run/test=detector"

[[fault]]
patch = "tests/faults/history_read_bist.patch"
fails = "bench:run/test=detector"

# The history macros' gate without its registered BIST hold, caught by the
# March's own compare
[[fault]]
patch = "tests/faults/history_macro_bist.patch"
fails = "bench:run/test=mbist,bist_start_writes"

# The phase gain's registered active mask held at its reset value, caught by
# the write_idle run
[[fault]]
patch = "tests/faults/gain_mask_hold.patch"
fails = "bench:run/test=write_idle"

# The settle's first cycle, a flop since the comparisons ended in the count
[[fault]]
patch = "tests/faults/gain_settle_start.patch"
fails = "bench:run/test=write_idle"

# The radial loop's registered active mask loading only with a radial update,
# caught by the radial run's timed BUNCH_ENABLE writes
[[fault]]
patch = "tests/faults/radial_mask_hold.patch"
fails = "bench:run/test=radial"

# The integrator's holding bank overwritten by a window of under four
# samples, a window entering the empty waiting bank with a stale tag, a
# waiting window that cuts the one being issued, and a dropped window whose
# waiting neighbour stays valid, caught by the radial run's short windows
# and stalled writes
[[fault]]
patch = "tests/faults/integrator_overwrite.patch"
fails = "bench:run/test=radial"

[[fault]]
patch = "tests/faults/integrator_wait_tag.patch"
fails = "bench:run/test=radial"

[[fault]]
patch = "tests/faults/integrator_cut.patch"
fails = "bench:run/test=radial"

[[fault]]
patch = "tests/faults/integrator_drop_mark.patch"
fails = "bench:run/test=radial"

# Ramp tables, phase history and quarter-wave sine
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/bpc_sram_check_pkg.sv", "tb/models/bpc_sram_model.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/bpc_sram_check_pkg.sv", "tb/models/bpc_sram_model.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/bpc_sram_check_pkg.sv", "tb/models/bpc_sram_model.sv", "tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv"]

# Functional port budgets in scan shift
# The scan flops behind these ports still have their functional data pins timed
# while shifting, so the ports keep the functional budgets rather than go untimed.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dac*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["link_rx_*", "link_tx_*"]
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains by location after global placement"

# Clock-domain crossings
# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
modes = ["func"]
reason = "core and link resets, asserted at any time and released through a reset synchronizer in each clock domain that they clear"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the synchronized core reset reaches the link side only through a capture flop and two stages on link_clk, so the link side enters reset on a link_clk edge"

[[crossing]]
scheme = "reset"
from = ["u_link.core_running_link"]
modes = ["func"]
reason = "the link side's reset reaches the decoder's side only through a capture flop and two stages on clk, so the decoder enters reset on a clk edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "link_rst_n"]
modes = ["shift", "mbist"]
reason = "test_mode bypasses the reset synchronizers, so the tester's reset reaches the flops directly; the tester moves it only while the clocks are stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP directly; the host holds TMS high while trst_n rises, so the state machine stays in Test-Logic-Reset on the first edges after release"

# Link FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_*_fifo.write_gray", "u_link.u_*_fifo.read_gray", "u_link.u_*_fifo.write_count", "u_link.u_*_fifo.read_count"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit into a two-flop synchronizer; synthesis merges the top Gray bit with the top count bit"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_rx_fifo.words", "u_link.u_tx_fifo.words"]
reason = "FIFO words are read only after the synchronized write pointer has passed them, and are held until the read pointer moves on"

# Link handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_link.core_live", "u_link.discard_toggle"]
reason = "core-up level and discard toggle, each into a two-flop synchronizer"

# Test access port and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["tap_run", "tap_invert", "tap_alive"]
reason = "BIST run and invert bits and the TAP-out-of-reset level, held for many core cycles, into the BIST controller's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.fail_flags", "u_mbist.done", "bist_active"]
reason = "sticky BIST status, settled long before the TAP captures it, each bit into a two-flop synchronizer on tck"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode changes only between test sessions, with the clocks stopped, and is held by case analysis in every mode"

# Power
# Each rail is fed at its five pad taps on TopMetal2: the north and south edges
# at a quarter and three quarters of the width, and the west edge at half the
# height. The centres are those that flow/supply_taps.py places on the frozen
# outline (2790.24 x 1867.32 um).
[power]
mode = "func"
workload = "test=virus"
sources.VDD = [["TopMetal2", 676.38, 1864.32], ["TopMetal2", 2112.78, 1864.32], ["TopMetal2", 676.38, 3.00], ["TopMetal2", 2112.78, 3.00], ["TopMetal2", 3.00, 903.42]]
sources.VSS = [["TopMetal2", 714.18, 1864.32], ["TopMetal2", 2074.98, 1864.32], ["TopMetal2", 714.18, 3.00], ["TopMetal2", 2074.98, 3.00], ["TopMetal2", 3.00, 941.22]]
