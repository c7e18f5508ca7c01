# Top level: implementation settings beside the locked limits
include = "signoff/talc_fas.limits.toml"
design = "designs/talc_fas.json"
patience = 4

[files]
synth = "build/talc_fas/1_synth.v"
odb = "build/talc_fas/6_final.odb"
gds = "build/talc_fas/6_final.gds"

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
name = "fakeram_256x128"
model = ["model/talc_model_pkg.sv", "tb/talc_tb_pkg.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name = "talc_slice"
lef = "build/talc_slice/views/talc_slice.lef"
gds = "build/talc_slice/6_final.gds"
lib = { slow = "build/talc_slice/views/talc_slice_ss.lib", typical = "build/talc_slice/views/talc_slice_tt.lib", fast = "build/talc_slice/views/talc_slice_ff.lib" }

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
