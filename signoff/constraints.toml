# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORT BUDGETS
# samp_ready mirrors the sample input budget, so the sender keeps 550 ps for its own logic.
[[timing.port]]
name = ["samp_ready"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 0.55]

# In shift and capture the functional ports keep their functional budgets, counted from the
# clock that runs their registers in that mode.
[[timing.port]]
name = ["samp_valid", "samp_data"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["dac_valid", "dac_data"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["cap_valid", "cap_data"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rx_in"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["rx_out"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.50]

# The tester gets 2 ns of each 10 ns scan_clk period at either side.
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 2.0]

# ASYNCHRONOUS AND STATIC INPUTS
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "mon_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each taken by a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "strap tied on the die, constant from power-up"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for the whole test session and under case analysis in every mode"

# scan_en is a case-analysis constant in every mode, so the OCC synchronizers that take it on the
# raw fast clocks show no crossing and need no entry.

# OCC PULSE COUNTS
[[crossing]]
scheme = "static"
from = ["u_occ_program.program_bits*"]
reason = "pulse counts change only in shift, while the OCC counters are held clear by the synchronized scan_en, and hold through capture"

# EVENTS
[[crossing]]
scheme = "synchroniser"
from = ["*.source_toggle*", "*.source_flag*", "*.u_flag_synchronizer.synchronizer_later_stages*"]
reason = "event synchronizer toggle and source reset flag, and the flag echoed back to the source"

# RESET STATUS AND READINESS LEVELS
[[crossing]]
scheme = "synchroniser"
from = ["u_*_reset.reset_later_stages*", "u_ring_port.ready*"]
reason = "synchronized reset levels of one domain taken into another, and dsp readiness into ring_clk"

# HELD FIELDS
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.bridge_request_*"]
reason = "request word held from before its event until the next request, taken when the request event arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.bridge_response_*"]
reason = "response fields held from before their event, taken when the response event arrives"

[[crossing]]
scheme = "qualified"
from = ["u_update_engine.capture_sequence*", "u_update_engine.capture_delay_held*", "u_update_engine.capture_wait_marker_held*"]
reason = "capture request fields held while the engine waits, taken when the capture request event arrives"

[[crossing]]
scheme = "qualified"
from = ["u_capture_control.done_sequence*"]
reason = "sequence bit held from before the done event, taken when the done event arrives"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "chains 0 to 9 are stitched after placement and scan flops replace plain flops after the floorplan"

# Each chain's last flop drives its scan_out, which the tester samples on scan_clk in shift mode
# only, when every chain flop runs on scan_clk.
[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out*"]
reason = "scan_out is read only in shift mode, where the last flop of each chain is clocked by scan_clk"
