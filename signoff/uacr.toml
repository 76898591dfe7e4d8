include = ["signoff/uacr.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/uacr/synth/uacr.v"
def = "build/uacr/pnr/5_3_eco.def"
gds = "build/uacr/final/uacr.gds"

# activity of the bench's workload run; the feed points come from the included file
[power]
workload = "test=workload"

# scan flops, chains and gated scan outputs are added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches nine chains from scan_in to scan_out after global placement, so the synthesized netlist has neither"

[[mode]]
name = "func"
sdc = ["constraints/uacr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uacr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# every port, in both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan chains in operation, where scan_en holds them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# scan shift at 25 MHz, a quarter of the period on each side for the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# resets, driven by the tester while the synchronizers are bypassed
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

# functional ports keep their operating budgets in shift
[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# In the shift mode test_mode bypasses every reset synchronizer and unit reset stage, so each reset pin reaches
# its own domain's clears, and the clock gates that open in reset, directly. The tester drives it on that domain's
# clock, and the shift constraints time it (recovery and removal, setup and hold at the gates).
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each reset pin drives its domain's clears and the clock gates that open in reset as a timed input of the tester on that domain's clock"

# clock-domain crossings of the register mailbox and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.mb_req", "u_regfile.mb_ack", "u_regfile.core_busy"]
reason = "mailbox request, acknowledge and core status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.mb_write", "u_ring_node.mb_addr", "u_ring_node.mb_wdata"]
to = ["u_regfile.command_write_q", "u_regfile.command_addr_q", "u_regfile.command_wdata_q"]
reason = "request bundle, held while the request is up and copied behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.mb_rdata"]
to = ["u_ring_node.response_data_q"]
reason = "response word, held while the acknowledge is up and copied behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_q", "u_core_reset.second_q"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_q", "u_ring_reset.second_q"]
reason = "ring reset pin, asserted asynchronously and released through its synchronizer"

# Over 10,000 cells the kit's extra rules run on one core for over an hour; they are left out as at a release.
[decks]
extra_rules = false

# faults of the project's own checks
# The final DEF is taken as built (make -o), so that a patched flow script or RTL file does not start the layout
# again in the copy. The layout's stamps, which hold the thread count, are then not read, and THREADS=4 is safe.
[[fault]]
patch = "tests/faults/scan_ring_chain_input.patch"
build = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 netlist-placed && python3 tests/faults/damage.py pin build/scan/netlist/uacr.v --chains build/scan/netlist/scan_chains.tsv --instance chain:8:0 --pin SCD --like chain:0:0"
command = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 scan-sim"
says = "SCAN FAIL"
needs = ["build/uacr/pnr/5_3_eco.odb", "build/scan/netlist/uacr.v"]
release = true

[[fault]]
patch = "tests/faults/sky130_gain_read_late.patch"
build = "make THREADS=4 synth-sky130"
command = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 match"
says = "failed: build/match/sky130/workload.log.run"
needs = ["build/uacr/pnr/5_3_eco.odb", "build/scan/netlist/uacr.v", "build/sky130/uacr.v"]
release = true

[[fault]]
patch = "tests/faults/ihp_cell_in_combiner.patch"
command = "make -o build/uacr/synth/uacr.v -o build/scan/netlist/uacr.v -o build/sky130/uacr.v check-kits"
says = "outside the technology layers"
needs = ["build/uacr/synth/uacr.v", "build/scan/netlist/uacr.v", "build/sky130/uacr.v"]

[[fault]]
patch = "tests/faults/tx_ready_without_reset.patch"
build = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 netlist-placed && python3 tests/faults/damage.py pin build/scan/netlist/uacr.v --instance u_writer.tx_ready --pin RESET_B --tie 1"
command = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 xcheck"
says = "XCHECK FAIL"
needs = ["build/uacr/pnr/5_3_eco.odb", "build/scan/netlist/uacr.v"]
release = true

[[fault]]
patch = "tests/faults/upper_bank_mirrored.patch"
build = "python3 tests/faults/damage.py orient build/uacr/pnr/5_3_eco.def --component 'u_delay_line.gen_bank[2].u_bank.u_macro' --to FS"
command = "make -o build/uacr/pnr/5_3_eco.def check-floorplan"
says = "FAIL  lower bank pair MX, upper bank pair R0"
needs = ["build/uacr/pnr/5_3_eco.def", "build/uacr/synth/uacr.v"]

[[fault]]
patch = "tests/faults/request_sync_chain_end.patch"
build = "python3 tests/faults/damage.py chain-end build/uacr/pnr/5_3_eco.def --chains build/uacr/pnr/scan_chains.tsv --instance u_regfile.u_request_sync.first_q"
command = "make -o build/uacr/pnr/5_3_eco.def check-floorplan"
says = "ends on the synchronizer stage u_regfile.u_request_sync.first_q"
needs = ["build/uacr/pnr/5_3_eco.def", "build/uacr/pnr/scan_chains.tsv", "build/uacr/synth/uacr.v"]

[[fault]]
patch = "tests/faults/spare_group_lost.patch"
build = "python3 tests/faults/damage.py spare-group build/uacr/pnr/5_3_eco.def --added-after build/uacr/pnr/3_2_stitched.log"
command = "make -o build/uacr/pnr/5_3_eco.def spare-report"
says = "FAIL  spare reach 150.0 um exceeded"
needs = ["build/uacr/pnr/5_3_eco.def", "build/uacr/pnr/regions.tsv", "build/uacr/pnr/3_2_stitched.log"]

[[fault]]
patch = "tests/faults/eco_without_hold_repair.patch"
build = "python3 tests/faults/damage.py summary build/uacr/pnr/5_3_eco.log --stage 5_3_eco --set hold -0.043"
command = "make -o build/uacr/pnr/5_3_eco.def flow-gate"
says = "fail: worst hold -0.043 ns at the fast corner"

[[fault]]
patch = "tests/faults/macro_clock_late.patch"
build = "python3 tests/faults/damage.py summary build/uacr/pnr/5_3_eco.log --stage 5_3_eco --set lead_low -0.412 --set lead_high -0.318"
command = "make -o build/uacr/pnr/5_3_eco.def clock-report"
says = "fail: macro clock lead outside 0.3 to 0.5 ns"

[[fault]]
patch = "tests/faults/dac_strobe_left_to_placer.patch"
build = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 build/uacr/dac/slow.tsv build/uacr/dac/fast.tsv && python3 tests/faults/damage.py dac-register build/uacr/dac/slow.tsv build/uacr/dac/fast.tsv --port dac_strobe --offset 265 -9"
command = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 dac-registers"
says = "dac registers: FAIL, 1 beyond 50.0 um"
needs = ["build/uacr/pnr/5_3_eco.odb", "build/uacr/pnr/5_3_eco_slow.spef", "build/uacr/pnr/5_3_eco_fast.spef"]

[[fault]]
patch = "tests/faults/regfile_w1c_wins.patch"
command = "make regfile-bench"
says = "REGFILE FAIL"

[[fault]]
patch = "tests/faults/ring_idle_buffered.patch"
command = "make ring-bench"
says = "RING FAIL"

[[fault]]
patch = "tests/faults/ring_pending_early.patch"
command = "make ring-bench"
says = "RING FAIL"

# the block's abstract in a chip of its own, routed to every pin
[[fault]]
patch = "tests/faults/abstract_pins_blocked.patch"
command = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 abstract-route"
says = "nets within spacing of the block's obstruction"
needs = ["build/uacr/pnr/5_3_eco.def", "build/uacr/pnr/5_3_eco.odb"]

[[fault]]
patch = "tests/faults/abstract_notch_blocked.patch"
command = "make -o build/uacr/pnr/5_3_eco.def THREADS=4 abstract-route"
says = "the router's session ended with status 1"
needs = ["build/uacr/pnr/5_3_eco.def", "build/uacr/pnr/5_3_eco.odb"]

# the LVS netlist against the routed DEF
[[fault]]
patch = "tests/faults/lvs_decap_left_out.patch"
build = "python3 tests/faults/damage.py lvs-netlist build/uacr/views/uacr.cdl --drop sg13g2_decap_8"
command = "make -o build/uacr/pnr/5_3_eco.def -o build/uacr/views/uacr.cdl lvs-netlist"
says = "(sg13g2_decap_8) is missing from the netlist"
needs = ["build/uacr/pnr/5_3_eco.def", "build/uacr/views/uacr.cdl"]

[[fault]]
patch = "tests/faults/sram_array_supply_open.patch"
build = "python3 tests/faults/damage.py lvs-netlist build/uacr/views/uacr.cdl --pin 'RM_IHPSG13_*' 'VDDARRAY!' --every --def build/uacr/pnr/5_3_eco.def"
command = "make -o build/uacr/pnr/5_3_eco.def -o build/uacr/views/uacr.cdl lvs-netlist"
says = "power pin VDDARRAY! is on no net in the DEF"
needs = ["build/uacr/pnr/5_3_eco.def", "build/uacr/views/uacr.cdl"]
