include = "signoff/pastelle_pair.limits.toml"
design = "design.json"

[files]
synth = "build/pastelle_pair/synth.v"
def = "build/pastelle_pair/final.def"
gds = "build/pastelle_pair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pair_shift.sdc"]

# The hardened block, from its own run
[[macro]]
name = "pastelle_sa"
lef = "build/pastelle_sa/views/pastelle_sa.lef"
gds = "build/pastelle_sa/final.gds"
lib = { slow = "build/pastelle_sa/views/pastelle_sa_ss.lib", typical = "build/pastelle_sa/views/pastelle_sa_tt.lib", fast = "build/pastelle_sa/views/pastelle_sa_ff.lib" }

# Memories inside the block
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement in each instance"
