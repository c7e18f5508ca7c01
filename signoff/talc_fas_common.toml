# Top level: modes, views, crossings, port budgets and power, shared by release 1.1 and its ECO
[[mode]]
name = "func"
sdc = ["flow/talc_fas/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/talc_fas/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/talc_fas/scan_shift.sdc"]

[[macro]]
name = "talc_slice"
lef = "$slice_views/talc_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/talc_slice_ss.lib", typical = "$slice_views/talc_slice_tt.lib", fast = "$slice_views/talc_slice_ff.lib" }

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "register accesses are word aligned, so the two low address bits are ignored"

# Crossings between clk and reg_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_register_port.request", "u_spine.u_register_access.acknowledge"]
reason = "the register request level into clk and the acknowledge level back into reg_clk, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_register_port.request_write", "u_spine.u_register_port.request_addr", "u_spine.u_register_port.request_wdata"]
reason = "direction, address and write data stay frozen in reg_clk flops while the request is up, and the clk side loads them only in IDLE on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_register_access.acknowledge_rdata"]
reason = "the read data is held with the acknowledge level, and csr_rdata loads it only on the rise of the synchronised acknowledge"

# In test_mode the reset pins bypass the synchronisers, so this entry is for the modes with test_mode at 0. Scan
# shift holds both resets inactive by case analysis and has no reset crossing.
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "reg_rst_n"]
reason = "both resets assert asynchronously and are released through reset synchronisers, one for each clock that they clear, whose outputs drive only flops and output gates of that clock. rst_n has three stages on clk and two on reg_clk. On each clock one plain flop registers it (core_reset_n_q on clk, the register port's main_reset_q on reg_clk) and every other flop takes the main reset from that flop, so only the in_ready, out_valid and csr_ack gates see its asynchronous assertion. reg_rst_n has three stages and resets the register port's control flops directly, since a flop that misses the first edge of the reset is reset at the next"

# Outside scan shift test_si is ignored, and its setup check is dropped in func and mbist (plan, section Timing
# exceptions). That exception makes the pins asynchronous to the crossing search, which stops at the slice pins.
[[crossing]]
scheme = "static"
modes = ["func", "mbist"]
from = ["test_si"]
to = ["u_slice*.test_si"]
reason = "test_si is ignored outside scan shift (interface specification, section Test): test_se is held at 0 in func and mbist, so every scan flop in the slices takes its functional input and no value on test_si reaches a register; scan shift times the pins against their budget with no exception"

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after floorplan and stitched after global placement"

# Ports that no budget of the specification names in a mode: clock and reset pins, scan
# pins outside scan shift and functional pins in scan shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Power for the drop check
# The package feeds each rail from a 16 um bump on every other M9 strap of its net, 43.2 um apart across and
# 50 um apart up the die, with the two rails staggered by 25 um. Each bump feeds its strap at three points
# under the pad.
# Each slice counts with the 17.9 mW of logic that its own run measured, and its eight memories with the
# specification's 4 mW each in place of their Liberty figure.
[power]
macro_mw.talc_slice = 49.9
sources.VDD = [
  ["M9", 16.47, 12.0], ["M9", 16.47, 18.0], ["M9", 16.47, 24.0], ["M9", 59.67, 12.0], ["M9", 59.67, 18.0], ["M9", 59.67, 24.0], ["M9", 102.87, 12.0], ["M9", 102.87, 18.0], ["M9", 102.87, 24.0], ["M9", 146.07, 12.0], ["M9", 146.07, 18.0], ["M9", 146.07, 24.0], ["M9", 189.27, 12.0], ["M9", 189.27, 18.0], ["M9", 189.27, 24.0], ["M9", 232.47, 12.0], ["M9", 232.47, 18.0], ["M9", 232.47, 24.0], ["M9", 275.67, 12.0], ["M9", 275.67, 18.0], ["M9", 275.67, 24.0], ["M9", 318.87, 12.0], ["M9", 318.87, 18.0], ["M9", 318.87, 24.0], ["M9", 362.07, 12.0], ["M9", 362.07, 18.0], ["M9", 362.07, 24.0], ["M9", 405.27, 12.0], ["M9", 405.27, 18.0], ["M9", 405.27, 24.0], ["M9", 448.47, 12.0], ["M9", 448.47, 18.0], ["M9", 448.47, 24.0],
  ["M9", 16.47, 62.0], ["M9", 16.47, 68.0], ["M9", 16.47, 74.0], ["M9", 59.67, 62.0], ["M9", 59.67, 68.0], ["M9", 59.67, 74.0], ["M9", 102.87, 62.0], ["M9", 102.87, 68.0], ["M9", 102.87, 74.0], ["M9", 146.07, 62.0], ["M9", 146.07, 68.0], ["M9", 146.07, 74.0], ["M9", 189.27, 62.0], ["M9", 189.27, 68.0], ["M9", 189.27, 74.0], ["M9", 232.47, 62.0], ["M9", 232.47, 68.0], ["M9", 232.47, 74.0], ["M9", 275.67, 62.0], ["M9", 275.67, 68.0], ["M9", 275.67, 74.0], ["M9", 318.87, 62.0], ["M9", 318.87, 68.0], ["M9", 318.87, 74.0], ["M9", 362.07, 62.0], ["M9", 362.07, 68.0], ["M9", 362.07, 74.0], ["M9", 405.27, 62.0], ["M9", 405.27, 68.0], ["M9", 405.27, 74.0], ["M9", 448.47, 62.0], ["M9", 448.47, 68.0], ["M9", 448.47, 74.0],
  ["M9", 16.47, 112.0], ["M9", 16.47, 118.0], ["M9", 16.47, 124.0], ["M9", 59.67, 112.0], ["M9", 59.67, 118.0], ["M9", 59.67, 124.0], ["M9", 102.87, 112.0], ["M9", 102.87, 118.0], ["M9", 102.87, 124.0], ["M9", 146.07, 112.0], ["M9", 146.07, 118.0], ["M9", 146.07, 124.0], ["M9", 189.27, 112.0], ["M9", 189.27, 118.0], ["M9", 189.27, 124.0], ["M9", 232.47, 112.0], ["M9", 232.47, 118.0], ["M9", 232.47, 124.0], ["M9", 275.67, 112.0], ["M9", 275.67, 118.0], ["M9", 275.67, 124.0], ["M9", 318.87, 112.0], ["M9", 318.87, 118.0], ["M9", 318.87, 124.0], ["M9", 362.07, 112.0], ["M9", 362.07, 118.0], ["M9", 362.07, 124.0], ["M9", 405.27, 112.0], ["M9", 405.27, 118.0], ["M9", 405.27, 124.0], ["M9", 448.47, 112.0], ["M9", 448.47, 118.0], ["M9", 448.47, 124.0],
  ["M9", 16.47, 162.0], ["M9", 16.47, 168.0], ["M9", 16.47, 174.0], ["M9", 59.67, 162.0], ["M9", 59.67, 168.0], ["M9", 59.67, 174.0], ["M9", 102.87, 162.0], ["M9", 102.87, 168.0], ["M9", 102.87, 174.0], ["M9", 146.07, 162.0], ["M9", 146.07, 168.0], ["M9", 146.07, 174.0], ["M9", 189.27, 162.0], ["M9", 189.27, 168.0], ["M9", 189.27, 174.0], ["M9", 232.47, 162.0], ["M9", 232.47, 168.0], ["M9", 232.47, 174.0], ["M9", 275.67, 162.0], ["M9", 275.67, 168.0], ["M9", 275.67, 174.0], ["M9", 318.87, 162.0], ["M9", 318.87, 168.0], ["M9", 318.87, 174.0], ["M9", 362.07, 162.0], ["M9", 362.07, 168.0], ["M9", 362.07, 174.0], ["M9", 405.27, 162.0], ["M9", 405.27, 168.0], ["M9", 405.27, 174.0], ["M9", 448.47, 162.0], ["M9", 448.47, 168.0], ["M9", 448.47, 174.0],
  ["M9", 16.47, 212.0], ["M9", 16.47, 218.0], ["M9", 16.47, 224.0], ["M9", 59.67, 212.0], ["M9", 59.67, 218.0], ["M9", 59.67, 224.0], ["M9", 102.87, 212.0], ["M9", 102.87, 218.0], ["M9", 102.87, 224.0], ["M9", 146.07, 212.0], ["M9", 146.07, 218.0], ["M9", 146.07, 224.0], ["M9", 189.27, 212.0], ["M9", 189.27, 218.0], ["M9", 189.27, 224.0], ["M9", 232.47, 212.0], ["M9", 232.47, 218.0], ["M9", 232.47, 224.0], ["M9", 275.67, 212.0], ["M9", 275.67, 218.0], ["M9", 275.67, 224.0], ["M9", 318.87, 212.0], ["M9", 318.87, 218.0], ["M9", 318.87, 224.0], ["M9", 362.07, 212.0], ["M9", 362.07, 218.0], ["M9", 362.07, 224.0], ["M9", 405.27, 212.0], ["M9", 405.27, 218.0], ["M9", 405.27, 224.0], ["M9", 448.47, 212.0], ["M9", 448.47, 218.0], ["M9", 448.47, 224.0],
  ["M9", 16.47, 262.0], ["M9", 16.47, 268.0], ["M9", 16.47, 274.0], ["M9", 59.67, 262.0], ["M9", 59.67, 268.0], ["M9", 59.67, 274.0], ["M9", 102.87, 262.0], ["M9", 102.87, 268.0], ["M9", 102.87, 274.0], ["M9", 146.07, 262.0], ["M9", 146.07, 268.0], ["M9", 146.07, 274.0], ["M9", 189.27, 262.0], ["M9", 189.27, 268.0], ["M9", 189.27, 274.0], ["M9", 232.47, 262.0], ["M9", 232.47, 268.0], ["M9", 232.47, 274.0], ["M9", 275.67, 262.0], ["M9", 275.67, 268.0], ["M9", 275.67, 274.0], ["M9", 318.87, 262.0], ["M9", 318.87, 268.0], ["M9", 318.87, 274.0], ["M9", 362.07, 262.0], ["M9", 362.07, 268.0], ["M9", 362.07, 274.0], ["M9", 405.27, 262.0], ["M9", 405.27, 268.0], ["M9", 405.27, 274.0], ["M9", 448.47, 262.0], ["M9", 448.47, 268.0], ["M9", 448.47, 274.0],
]
sources.VSS = [
  ["M9", 27.27, 37.0], ["M9", 27.27, 43.0], ["M9", 27.27, 49.0], ["M9", 70.47, 37.0], ["M9", 70.47, 43.0], ["M9", 70.47, 49.0], ["M9", 113.67, 37.0], ["M9", 113.67, 43.0], ["M9", 113.67, 49.0], ["M9", 156.87, 37.0], ["M9", 156.87, 43.0], ["M9", 156.87, 49.0], ["M9", 200.07, 37.0], ["M9", 200.07, 43.0], ["M9", 200.07, 49.0], ["M9", 243.27, 37.0], ["M9", 243.27, 43.0], ["M9", 243.27, 49.0], ["M9", 286.47, 37.0], ["M9", 286.47, 43.0], ["M9", 286.47, 49.0], ["M9", 329.67, 37.0], ["M9", 329.67, 43.0], ["M9", 329.67, 49.0], ["M9", 372.87, 37.0], ["M9", 372.87, 43.0], ["M9", 372.87, 49.0], ["M9", 416.07, 37.0], ["M9", 416.07, 43.0], ["M9", 416.07, 49.0], ["M9", 459.27, 37.0], ["M9", 459.27, 43.0], ["M9", 459.27, 49.0],
  ["M9", 27.27, 87.0], ["M9", 27.27, 93.0], ["M9", 27.27, 99.0], ["M9", 70.47, 87.0], ["M9", 70.47, 93.0], ["M9", 70.47, 99.0], ["M9", 113.67, 87.0], ["M9", 113.67, 93.0], ["M9", 113.67, 99.0], ["M9", 156.87, 87.0], ["M9", 156.87, 93.0], ["M9", 156.87, 99.0], ["M9", 200.07, 87.0], ["M9", 200.07, 93.0], ["M9", 200.07, 99.0], ["M9", 243.27, 87.0], ["M9", 243.27, 93.0], ["M9", 243.27, 99.0], ["M9", 286.47, 87.0], ["M9", 286.47, 93.0], ["M9", 286.47, 99.0], ["M9", 329.67, 87.0], ["M9", 329.67, 93.0], ["M9", 329.67, 99.0], ["M9", 372.87, 87.0], ["M9", 372.87, 93.0], ["M9", 372.87, 99.0], ["M9", 416.07, 87.0], ["M9", 416.07, 93.0], ["M9", 416.07, 99.0], ["M9", 459.27, 87.0], ["M9", 459.27, 93.0], ["M9", 459.27, 99.0],
  ["M9", 27.27, 137.0], ["M9", 27.27, 143.0], ["M9", 27.27, 149.0], ["M9", 70.47, 137.0], ["M9", 70.47, 143.0], ["M9", 70.47, 149.0], ["M9", 113.67, 137.0], ["M9", 113.67, 143.0], ["M9", 113.67, 149.0], ["M9", 156.87, 137.0], ["M9", 156.87, 143.0], ["M9", 156.87, 149.0], ["M9", 200.07, 137.0], ["M9", 200.07, 143.0], ["M9", 200.07, 149.0], ["M9", 243.27, 137.0], ["M9", 243.27, 143.0], ["M9", 243.27, 149.0], ["M9", 286.47, 137.0], ["M9", 286.47, 143.0], ["M9", 286.47, 149.0], ["M9", 329.67, 137.0], ["M9", 329.67, 143.0], ["M9", 329.67, 149.0], ["M9", 372.87, 137.0], ["M9", 372.87, 143.0], ["M9", 372.87, 149.0], ["M9", 416.07, 137.0], ["M9", 416.07, 143.0], ["M9", 416.07, 149.0], ["M9", 459.27, 137.0], ["M9", 459.27, 143.0], ["M9", 459.27, 149.0],
  ["M9", 27.27, 187.0], ["M9", 27.27, 193.0], ["M9", 27.27, 199.0], ["M9", 70.47, 187.0], ["M9", 70.47, 193.0], ["M9", 70.47, 199.0], ["M9", 113.67, 187.0], ["M9", 113.67, 193.0], ["M9", 113.67, 199.0], ["M9", 156.87, 187.0], ["M9", 156.87, 193.0], ["M9", 156.87, 199.0], ["M9", 200.07, 187.0], ["M9", 200.07, 193.0], ["M9", 200.07, 199.0], ["M9", 243.27, 187.0], ["M9", 243.27, 193.0], ["M9", 243.27, 199.0], ["M9", 286.47, 187.0], ["M9", 286.47, 193.0], ["M9", 286.47, 199.0], ["M9", 329.67, 187.0], ["M9", 329.67, 193.0], ["M9", 329.67, 199.0], ["M9", 372.87, 187.0], ["M9", 372.87, 193.0], ["M9", 372.87, 199.0], ["M9", 416.07, 187.0], ["M9", 416.07, 193.0], ["M9", 416.07, 199.0], ["M9", 459.27, 187.0], ["M9", 459.27, 193.0], ["M9", 459.27, 199.0],
  ["M9", 27.27, 237.0], ["M9", 27.27, 243.0], ["M9", 27.27, 249.0], ["M9", 70.47, 237.0], ["M9", 70.47, 243.0], ["M9", 70.47, 249.0], ["M9", 113.67, 237.0], ["M9", 113.67, 243.0], ["M9", 113.67, 249.0], ["M9", 156.87, 237.0], ["M9", 156.87, 243.0], ["M9", 156.87, 249.0], ["M9", 200.07, 237.0], ["M9", 200.07, 243.0], ["M9", 200.07, 249.0], ["M9", 243.27, 237.0], ["M9", 243.27, 243.0], ["M9", 243.27, 249.0], ["M9", 286.47, 237.0], ["M9", 286.47, 243.0], ["M9", 286.47, 249.0], ["M9", 329.67, 237.0], ["M9", 329.67, 243.0], ["M9", 329.67, 249.0], ["M9", 372.87, 237.0], ["M9", 372.87, 243.0], ["M9", 372.87, 249.0], ["M9", 416.07, 237.0], ["M9", 416.07, 243.0], ["M9", 416.07, 249.0], ["M9", 459.27, 237.0], ["M9", 459.27, 243.0], ["M9", 459.27, 249.0],
  ["M9", 27.27, 287.0], ["M9", 27.27, 293.0], ["M9", 27.27, 299.0], ["M9", 70.47, 287.0], ["M9", 70.47, 293.0], ["M9", 70.47, 299.0], ["M9", 113.67, 287.0], ["M9", 113.67, 293.0], ["M9", 113.67, 299.0], ["M9", 156.87, 287.0], ["M9", 156.87, 293.0], ["M9", 156.87, 299.0], ["M9", 200.07, 287.0], ["M9", 200.07, 293.0], ["M9", 200.07, 299.0], ["M9", 243.27, 287.0], ["M9", 243.27, 293.0], ["M9", 243.27, 299.0], ["M9", 286.47, 287.0], ["M9", 286.47, 293.0], ["M9", 286.47, 299.0], ["M9", 329.67, 287.0], ["M9", 329.67, 293.0], ["M9", 329.67, 299.0], ["M9", 372.87, 287.0], ["M9", 372.87, 293.0], ["M9", 372.87, 299.0], ["M9", 416.07, 287.0], ["M9", 416.07, 293.0], ["M9", 416.07, 299.0], ["M9", 459.27, 287.0], ["M9", 459.27, 293.0], ["M9", 459.27, 299.0],
]
