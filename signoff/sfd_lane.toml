include = "signoff/sfd_lane.limits.toml"
design = "designs/sfd_lane.json"

[files]
synth = "build/sfd_lane/synth/synth.v"
def = "build/sfd_lane/placed.def"

# modes, main mode first

[[mode]]
name = "func_a"
sdc = ["constraints/sfd_lane/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/sfd_lane/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfd_lane/shift.sdc"]

# partition port budgets, derived in the specification (Port budgets, Partition)

[[timing.port]]
name = ["exp_valid", "exp_data", "rec_ready"]
input_ns = [0.0, 0.200]
modes = ["func_a", "func_b"]

[[timing.port]]
name = ["exp_credit", "rec_valid", "rec_data"]
output_ns = [0.0, 0.250]
modes = ["func_a", "func_b"]

[[timing.port]]
name = ["rx_data", "rx_valid"]
input_ns = [0.0, 0.470]
against = "pin"
modes = ["func_a"]

[[timing.port]]
name = ["rx_data", "rx_valid"]
input_ns = [0.0, 0.740]
against = "pin"
modes = ["func_b"]

# macros: the kit's register files and the 64x28 RAM ship no usable model

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.v"]

# scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by location after global placement"
