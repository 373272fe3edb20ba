include = "signoff/pewee_sfd.limits.toml"
design = "designs/pewee_sfd.json"
patience = 3

[files]
synth = "build/pewee_sfd/synth/synth.v"
def = "build/pewee_sfd/placed.def"

# modes, main mode first

[[mode]]
name = "func_a"
sdc = ["constraints/pewee_sfd/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/pewee_sfd/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pewee_sfd/shift.sdc"]

# the hardened lane partition, four copies; views from its placed database

[[macro]]
name = "sfd_lane"
lef = "build/sfd_lane/views/sfd_lane.lef"
lib = { slow = "build/sfd_lane/views/sfd_lane_slow.lib", fast = "build/sfd_lane/views/sfd_lane_fast.lib", typical = "build/sfd_lane/views/sfd_lane_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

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
