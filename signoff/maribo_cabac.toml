include = ["signoff/maribo_cabac.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/maribo_cabac/1_synth.v"
def = "build/maribo_cabac/6_final.def"
gds = "build/maribo_cabac/6_final.gds"

# Die area derived at the RTL freeze of commit 73a4ef6, eight engines
# (plan, Die area at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 57709.63

# Modes
[[mode]]
name = "func"
sdc = ["constraints/maribo_cabac.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maribo_cabac.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/maribo_cabac.bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/maribo_cabac.tap.sdc"]

# Scan capture, at the shift rate, so that paths used only in capture get
# their hold checked
[[mode]]
name = "capture"
sdc = ["constraints/maribo_cabac.capture.sdc"]

# Macro models with the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Rate on typical residual content, in strict turn and interleaved by work,
# and on content that stays above 16 only while every engine pairs bins on
# its held words. make rate-bench runs every rate case, and the three below
# 16 are listed pending
[[extra_bench]]
top = "maribo_cabac_rate_tb"
files = ["tb/models/fakeregfile_64x64.v", "tb/models/fakeram_256x64.v", "tb/bench_pkg.sv",
         "tb/maribo_cabac_rate_tb.sv"]
plusargs = ["+case=context_heavy", "+case=context_heavy_1", "+case=context_mixed", "+case=context_mixed_1",
            "+case=context_mixed_2", "+case=context_mixed_3", "+case=held_words"]
timescale = "1ns/1ps"

# First-bin latency of an idle engine after runs of groups that code no
# level, also when the distributor first serves an older waiting beat,
# checked by the block's own assertion; the rate is not judged
[[extra_bench]]
top = "maribo_cabac_rate_tb"
files = ["tb/models/fakeregfile_64x64.v", "tb/models/fakeram_256x64.v", "tb/bench_pkg.sv",
         "tb/maribo_cabac_rate_tb.sv"]
plusargs = ["+cases=tests/cases/latency +case=empty_runs +floor=0",
            "+cases=tests/cases/latency +case=delayed_runs +floor=0"]
timescale = "1ns/1ps"

# Minimum core reset swept across the end of the BIST, RESULT after the rerun
[[extra_bench]]
top = "maribo_cabac_bist_reset_tb"
files = ["tb/models/fakeregfile_64x64.v", "tb/models/fakeram_256x64.v", "tb/bench_pkg.sv",
         "tb/bench_tap_monitor.sv", "tb/maribo_cabac_bist_reset_tb.sv"]
plusargs = ["+first=0 +last=2800 +step=280", "+first=2550 +last=2574", "+first=2575 +last=2599",
            "+first=2600 +last=2624", "+first=2625 +last=2649"]
timescale = "1ns/1ps"

# Input kept closed after a minimum core reset while the BIST request is high
[[extra_bench]]
top = "maribo_cabac_bist_hold_tb"
files = ["tb/models/fakeregfile_64x64.v", "tb/models/fakeram_256x64.v", "tb/bench_pkg.sv",
         "tb/bench_tap_monitor.sv", "tb/maribo_cabac_bist_hold_tb.sv"]
plusargs = ["+engine=3", "+engine=7"]
timescale = "1ns/1ps"

# Scan ports exist in the RTL with scan_out tied low; layout swaps in the
# scan flops and stitches the chains, so function is compared with scan off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and pclk flops, transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte lane bits of the address are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "every transfer starts from psel and is answered once, so the access phase needs no decode of penable"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[17]", "s_axis_tuser[18]", "s_axis_tuser[19]", "s_axis_tuser[20]", "s_axis_tuser[21]", "s_axis_tuser[22]", "s_axis_tuser[23]"]
reason = "reserved bits of the group metadata, sent as 0"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the beat kinds in s_axis_tuser[2:0] frame groups, context sets and substreams, so tlast carries nothing that the block needs"

# Port drivers and loads, and the budgets of ports that the locked limits
# leave out of shift mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist", "tap"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist", "tap"]
output_ns = [0.0, 0.4]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist", "tap"]
reason = "asserted at the pin and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP without tck; the test controller keeps tap_tms high while it releases trst_n, so the TAP stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_req*", "u_csr.snapshot_req*"]
reason = "four-phase request levels into the core"

[[crossing]]
scheme = "qualified"
from = ["u_csr.send_*"]
reason = "configuration held from the request's rise until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_ack*", "u_csr.snapshot_ack*", "u_core_reset.domain_stage[1]*"]
reason = "acknowledge levels and the core's reset state into APB"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_*"]
reason = "snapshot held from the request's rise until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request*"]
gated_by = ["test_mode"]
reason = "BIST request level, held at 0 in scan test mode"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.held_*"]
to = ["u_tap.result_*"]
reason = "pass and fail map are held in the core from the rise of done until the next March ends, at least 2,560 clk cycles after done falls, and the TAP copies them once for each rise of its synchronized done, which falls within three tck cycles of done, so no core reset, rerun or new request changes them while the TAP can take them"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.state[1]*", "u_mbist.state[3]*"]
gated_by = ["trst_n"]
reason = "BIST grant and done levels into the TAP's synchronizer, which trst_n clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.domain_stage[1]*"]
reason = "the APB reset's state into the core, where it clears the core's register copies"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "in scan test mode the reset synchronizers are bypassed, so the tester's reset pins reach the flops directly and are held static during capture"

# Scan capture: the specification gives no limits for this mode, so it takes
# the shift clocks and the interfaces' own budgets
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "s_axis_*"
modes = ["capture"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "m_axis_*"
modes = ["capture"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "tap_*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 3.0]

# Faults of the project's own checks, each planted in a copy of the build

# Scan capture on a final netlist whose buffer SRAM has lost its scan bypass
[[fault]]
name = "scan_capture_cut_bypass"
build = "python3 scripts/cut_bypass.py --netlist build/maribo_cabac/6_final.v --wrapper u_merger.u_buffer --output build/maribo_cabac/6_final_cut.v && mv build/maribo_cabac/6_final_cut.v build/maribo_cabac/6_final.v"
command = "make scan-capture NUM_CORES=4"
says = "SCAN CAPTURE FAIL"
needs = ["build/maribo_cabac/2_1_floorplan.odb", "build/maribo_cabac/2_2_scan.odb", "build/maribo_cabac/2_3_pdn.odb",
         "build/maribo_cabac/3_1_global_place.odb", "build/maribo_cabac/3_2_scan_stitch.odb", "build/maribo_cabac/3_place.def",
         "build/maribo_cabac/3_place.odb", "build/maribo_cabac/4_cts.odb", "build/maribo_cabac/5_1_global_route.odb",
         "build/maribo_cabac/5_2_detail_route.odb", "build/maribo_cabac/5_3_eco.odb", "build/maribo_cabac/6_final.v"]

# Floorplan check on a block placed again with 5 um pin channels
[[fault]]
name = "narrow_pin_channels"
patch = "tests/faults/narrow_pin_channels.patch"
build = "make build/maribo_cabac/3_place.def NUM_CORES=4"
command = "make check-floorplan NUM_CORES=4"
says = "FAIL  engine 0: context banks face each other across"
needs = ["build/maribo_cabac/2_1_floorplan.odb", "build/maribo_cabac/2_2_scan.odb", "build/maribo_cabac/2_3_pdn.odb",
         "build/maribo_cabac/3_1_global_place.odb", "build/maribo_cabac/3_2_scan_stitch.odb", "build/maribo_cabac/3_place.def"]

# Chain check on a final DEF in which chain 0 ends on a pclk flop
[[fault]]
name = "chain_ends_on_pclk"
build = "openroad -exit -no_splash -threads 2 tests/faults/chain_end_pclk.tcl"
command = "make scan-chains NUM_CORES=4"
says = "FAIL  every chain ends on a clk flop"
needs = ["build/maribo_cabac/2_1_floorplan.odb", "build/maribo_cabac/2_2_scan.odb", "build/maribo_cabac/2_3_pdn.odb",
         "build/maribo_cabac/3_1_global_place.odb", "build/maribo_cabac/3_2_scan_stitch.odb", "build/maribo_cabac/3_place.def",
         "build/maribo_cabac/3_place.odb", "build/maribo_cabac/4_cts.odb", "build/maribo_cabac/5_1_global_route.odb",
         "build/maribo_cabac/5_2_detail_route.odb", "build/maribo_cabac/5_3_eco.odb"]

# Hand-off check on an abstract that has lost the m_axis_tvalid pin
[[fault]]
name = "handoff_lef_pin_missing"
build = "grep -q '^  PIN m_axis_tvalid$' build/maribo_cabac/handoff/maribo_cabac.lef && sed -i '/^  PIN m_axis_tvalid$/,/^  END m_axis_tvalid$/d' build/maribo_cabac/handoff/maribo_cabac.lef"
command = "make check-handoff NUM_CORES=4"
says = "FAIL  maribo_cabac.lef: pins:"
needs = ["build/maribo_cabac/handoff/*"]
