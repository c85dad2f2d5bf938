include = ["signoff/iqc.limits.toml", "signoff/iqc.sources.toml"]
design = "design.json"
patience = 2

# Release 3.0: the block of release 2.1 in an outline of aspect 1.4:1, on
# the layout that the flow builds in build/flow
[files]
synth = "build/flow/synth/iqc.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

# The speed grade of release 2.0: the core clock at 150 MHz
[[goal]]
figure = "period_ns"
max = 6.667

# Release 2.1: the power of release 1.2 at 137 MHz, now at 150 MHz
[[goal]]
figure = "power_mw"
max = 48.25

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Both modes read one SDC, which takes its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/iqc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc.sdc"]

# Scan ports in functional mode, where the last register of a chain still
# drives its scan output: a quarter of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test controls
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# Shift mode: every port against the 40 ns tester period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan is stitched in the layout, so the synthesized netlist has no chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[power]
workload = "test=workload,period_ns=6.667"

# Over 10,000 cells the kit's extra rules are left out, as at a release
[decks]
extra_rules = false

# Clock-domain crossings: one four-phase handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.request"]
reason = "request and acknowledge of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_cfg", "u_cdc.held_index", "u_cdc.held_kind", "u_cdc.held_reload", "u_cdc.held_select"]
reason = "held still in pclk flops from before the request rises until the acknowledge falls, and through an APB reset; the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response"]
reason = "held still in clk flops while the acknowledge is high; the bus side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
reason = "core reset pin, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first", "u_apb_reset.second"]
reason = "APB reset pin, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second"]
reason = "the synchronized core reset enters the pclk domain through a reset synchronizer of its own, u_cdc.u_core_reset_pclk, which reaches the bus side of the handshake only through the core_alive synchronizer, as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.second"]
reason = "the synchronized APB reset enters the clk domain as data through two flops, u_cdc.u_apb_alive, which clear the core side of the handshake synchronously; no clk register takes it as an asynchronous reset"

# The slave takes an access in its first selected cycle, which the protocol
# makes the setup phase, so the enable adds nothing it needs
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "an access is taken in its first selected cycle, the setup phase; apb_enable carries no further information for this slave"

# The bench on the RTL of release 1.1, whose ADAPT_EN is set from reset and
# whose ID has revision 1, must fail
[[fault]]
name = "rtl_1_1"
patch = "tests/faults/rtl_1_1.patch"
fails = "bench"

# Mutants that survived release 1.1's bench and the one-cycle slips of the
# logger's gated configuration copies, each of which the bench must catch
[[fault]]
name = "mutant_gi_stale"
patch = "tests/faults/mutant_gi_stale.patch"
fails = "bench"

[[fault]]
name = "mutant_gi_waiting"
patch = "tests/faults/mutant_gi_waiting.patch"
fails = "bench"

[[fault]]
name = "logger_copy_early"
patch = "tests/faults/logger_copy_early.patch"
fails = "bench"

[[fault]]
name = "logger_copy_late"
patch = "tests/faults/logger_copy_late.patch"
fails = "bench"

# The sample wait of the correlator and the result wait of the derotator are
# written in place since release 2.1, and only the testbench stands behind
# them: a slip in either must fail it
[[fault]]
name = "waiting_turn"
patch = "tests/faults/waiting_turn.patch"
fails = "bench"

[[fault]]
name = "derotator_wait_branch"
patch = "tests/faults/derotator_wait_branch.patch"
fails = "bench"

# Mutants of release 3.0 that no run caught at first: the correlator's
# request scale held while the window position stays, and FREQ_EN tied to 1
# in the frequency update's commit
[[fault]]
name = "mutant_request_scale"
patch = "tests/faults/mutant_request_scale.patch"
fails = "bench"

[[fault]]
name = "mutant_update_freq_en"
patch = "tests/faults/mutant_update_freq_en.patch"
fails = "bench"

# The held vector's gate opened by the reset values of the send state during
# an APB reset, as in the first layouts of release 3.0
[[fault]]
name = "held_gate_in_reset"
patch = "tests/faults/held_gate_in_reset.patch"
fails = "bench"
