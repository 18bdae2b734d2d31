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

# The hardened block, from its own run. The LEF is the pair's abstract of the
# block's final database, closed like the views but open above the north
# pins, which the pair's layout was made with.
[[macro]]
name = "pastelle_sa"
lef = "build/pastelle_pair/block/pastelle_sa.lef"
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
reason = "scan flip-flops are swapped in after the floorplan and stitched once the clock tree stands, in each instance"

# Asynchronous inputs
[[crossing]]
scheme = "other"
from = ["west_rst_n", "east_rst_n", "west_ring_rst_n", "east_ring_rst_n"]
modes = ["func"]
reason = "each reset goes straight to its instance's reset pin, behind which the block's own two-stage synchronizer takes it into the domain; the block's sign-off verifies that synchronizer"

# Chip grid: each bump feeds the M9 straps of its net under its 16 um pad, at
# three points 6 um apart along each strap (flow/pair/bumps.tcl prints these
# lists)
[power]
macro_mw.pastelle_sa = 53.0   # the block's own sign-off power, 52.9 mW in its workload
sources.VDD = [
    ["M9", 11.400, 9.525], ["M9", 11.400, 15.525], ["M9", 11.400, 21.525], ["M9", 16.600, 9.525],
    ["M9", 16.600, 15.525], ["M9", 16.600, 21.525], ["M9", 21.800, 9.525], ["M9", 21.800, 15.525],
    ["M9", 21.800, 21.525], ["M9", 73.800, 9.525], ["M9", 73.800, 15.525], ["M9", 73.800, 21.525],
    ["M9", 79.000, 9.525], ["M9", 79.000, 15.525], ["M9", 79.000, 21.525], ["M9", 84.200, 9.525],
    ["M9", 84.200, 15.525], ["M9", 84.200, 21.525], ["M9", 136.200, 9.525],
    ["M9", 136.200, 15.525], ["M9", 136.200, 21.525], ["M9", 141.400, 9.525],
    ["M9", 141.400, 15.525], ["M9", 141.400, 21.525], ["M9", 146.600, 9.525],
    ["M9", 146.600, 15.525], ["M9", 146.600, 21.525], ["M9", 198.600, 9.525],
    ["M9", 198.600, 15.525], ["M9", 198.600, 21.525], ["M9", 203.800, 9.525],
    ["M9", 203.800, 15.525], ["M9", 203.800, 21.525], ["M9", 209.000, 9.525],
    ["M9", 209.000, 15.525], ["M9", 209.000, 21.525], ["M9", 42.600, 40.575],
    ["M9", 42.600, 46.575], ["M9", 42.600, 52.575], ["M9", 47.800, 40.575], ["M9", 47.800, 46.575],
    ["M9", 47.800, 52.575], ["M9", 53.000, 40.575], ["M9", 53.000, 46.575], ["M9", 53.000, 52.575],
    ["M9", 105.000, 40.575], ["M9", 105.000, 46.575], ["M9", 105.000, 52.575],
    ["M9", 110.200, 40.575], ["M9", 110.200, 46.575], ["M9", 110.200, 52.575],
    ["M9", 115.400, 40.575], ["M9", 115.400, 46.575], ["M9", 115.400, 52.575],
    ["M9", 167.400, 40.575], ["M9", 167.400, 46.575], ["M9", 167.400, 52.575],
    ["M9", 172.600, 40.575], ["M9", 172.600, 46.575], ["M9", 172.600, 52.575],
    ["M9", 177.800, 40.575], ["M9", 177.800, 46.575], ["M9", 177.800, 52.575],
    ["M9", 229.800, 40.575], ["M9", 229.800, 46.575], ["M9", 229.800, 52.575],
    ["M9", 235.000, 40.575], ["M9", 235.000, 46.575], ["M9", 235.000, 52.575],
    ["M9", 240.200, 40.575], ["M9", 240.200, 46.575], ["M9", 240.200, 52.575],
    ["M9", 11.400, 71.625], ["M9", 11.400, 77.625], ["M9", 11.400, 83.625], ["M9", 16.600, 71.625],
    ["M9", 16.600, 77.625], ["M9", 16.600, 83.625], ["M9", 21.800, 71.625], ["M9", 21.800, 77.625],
    ["M9", 21.800, 83.625], ["M9", 73.800, 71.625], ["M9", 73.800, 77.625], ["M9", 73.800, 83.625],
    ["M9", 79.000, 71.625], ["M9", 79.000, 77.625], ["M9", 79.000, 83.625], ["M9", 84.200, 71.625],
    ["M9", 84.200, 77.625], ["M9", 84.200, 83.625], ["M9", 136.200, 71.625],
    ["M9", 136.200, 77.625], ["M9", 136.200, 83.625], ["M9", 141.400, 71.625],
    ["M9", 141.400, 77.625], ["M9", 141.400, 83.625], ["M9", 146.600, 71.625],
    ["M9", 146.600, 77.625], ["M9", 146.600, 83.625], ["M9", 198.600, 71.625],
    ["M9", 198.600, 77.625], ["M9", 198.600, 83.625], ["M9", 203.800, 71.625],
    ["M9", 203.800, 77.625], ["M9", 203.800, 83.625], ["M9", 209.000, 71.625],
    ["M9", 209.000, 77.625], ["M9", 209.000, 83.625], ["M9", 42.600, 102.675],
    ["M9", 42.600, 108.675], ["M9", 42.600, 114.675], ["M9", 47.800, 102.675],
    ["M9", 47.800, 108.675], ["M9", 47.800, 114.675], ["M9", 53.000, 102.675],
    ["M9", 53.000, 108.675], ["M9", 53.000, 114.675], ["M9", 105.000, 102.675],
    ["M9", 105.000, 108.675], ["M9", 105.000, 114.675], ["M9", 110.200, 102.675],
    ["M9", 110.200, 108.675], ["M9", 110.200, 114.675], ["M9", 115.400, 102.675],
    ["M9", 115.400, 108.675], ["M9", 115.400, 114.675], ["M9", 167.400, 102.675],
    ["M9", 167.400, 108.675], ["M9", 167.400, 114.675], ["M9", 172.600, 102.675],
    ["M9", 172.600, 108.675], ["M9", 172.600, 114.675], ["M9", 177.800, 102.675],
    ["M9", 177.800, 108.675], ["M9", 177.800, 114.675], ["M9", 229.800, 102.675],
    ["M9", 229.800, 108.675], ["M9", 229.800, 114.675], ["M9", 235.000, 102.675],
    ["M9", 235.000, 108.675], ["M9", 235.000, 114.675], ["M9", 240.200, 102.675],
    ["M9", 240.200, 108.675], ["M9", 240.200, 114.675], ["M9", 11.400, 133.725],
    ["M9", 11.400, 139.725], ["M9", 11.400, 145.725], ["M9", 16.600, 133.725],
    ["M9", 16.600, 139.725], ["M9", 16.600, 145.725], ["M9", 21.800, 133.725],
    ["M9", 21.800, 139.725], ["M9", 21.800, 145.725], ["M9", 73.800, 133.725],
    ["M9", 73.800, 139.725], ["M9", 73.800, 145.725], ["M9", 79.000, 133.725],
    ["M9", 79.000, 139.725], ["M9", 79.000, 145.725], ["M9", 84.200, 133.725],
    ["M9", 84.200, 139.725], ["M9", 84.200, 145.725], ["M9", 136.200, 133.725],
    ["M9", 136.200, 139.725], ["M9", 136.200, 145.725], ["M9", 141.400, 133.725],
    ["M9", 141.400, 139.725], ["M9", 141.400, 145.725], ["M9", 146.600, 133.725],
    ["M9", 146.600, 139.725], ["M9", 146.600, 145.725], ["M9", 198.600, 133.725],
    ["M9", 198.600, 139.725], ["M9", 198.600, 145.725], ["M9", 203.800, 133.725],
    ["M9", 203.800, 139.725], ["M9", 203.800, 145.725], ["M9", 209.000, 133.725],
    ["M9", 209.000, 139.725], ["M9", 209.000, 145.725], ["M9", 42.600, 164.775],
    ["M9", 42.600, 170.775], ["M9", 42.600, 176.775], ["M9", 47.800, 164.775],
    ["M9", 47.800, 170.775], ["M9", 47.800, 176.775], ["M9", 53.000, 164.775],
    ["M9", 53.000, 170.775], ["M9", 53.000, 176.775], ["M9", 105.000, 164.775],
    ["M9", 105.000, 170.775], ["M9", 105.000, 176.775], ["M9", 110.200, 164.775],
    ["M9", 110.200, 170.775], ["M9", 110.200, 176.775], ["M9", 115.400, 164.775],
    ["M9", 115.400, 170.775], ["M9", 115.400, 176.775], ["M9", 167.400, 164.775],
    ["M9", 167.400, 170.775], ["M9", 167.400, 176.775], ["M9", 172.600, 164.775],
    ["M9", 172.600, 170.775], ["M9", 172.600, 176.775], ["M9", 177.800, 164.775],
    ["M9", 177.800, 170.775], ["M9", 177.800, 176.775], ["M9", 229.800, 164.775],
    ["M9", 229.800, 170.775], ["M9", 229.800, 176.775], ["M9", 235.000, 164.775],
    ["M9", 235.000, 170.775], ["M9", 235.000, 176.775], ["M9", 240.200, 164.775],
    ["M9", 240.200, 170.775], ["M9", 240.200, 176.775], ["M9", 11.400, 195.825],
    ["M9", 11.400, 201.825], ["M9", 11.400, 207.825], ["M9", 16.600, 195.825],
    ["M9", 16.600, 201.825], ["M9", 16.600, 207.825], ["M9", 21.800, 195.825],
    ["M9", 21.800, 201.825], ["M9", 21.800, 207.825], ["M9", 73.800, 195.825],
    ["M9", 73.800, 201.825], ["M9", 73.800, 207.825], ["M9", 79.000, 195.825],
    ["M9", 79.000, 201.825], ["M9", 79.000, 207.825], ["M9", 84.200, 195.825],
    ["M9", 84.200, 201.825], ["M9", 84.200, 207.825], ["M9", 136.200, 195.825],
    ["M9", 136.200, 201.825], ["M9", 136.200, 207.825], ["M9", 141.400, 195.825],
    ["M9", 141.400, 201.825], ["M9", 141.400, 207.825], ["M9", 146.600, 195.825],
    ["M9", 146.600, 201.825], ["M9", 146.600, 207.825], ["M9", 198.600, 195.825],
    ["M9", 198.600, 201.825], ["M9", 198.600, 207.825], ["M9", 203.800, 195.825],
    ["M9", 203.800, 201.825], ["M9", 203.800, 207.825], ["M9", 209.000, 195.825],
    ["M9", 209.000, 201.825], ["M9", 209.000, 207.825], ["M9", 42.600, 226.875],
    ["M9", 42.600, 232.875], ["M9", 42.600, 238.875], ["M9", 47.800, 226.875],
    ["M9", 47.800, 232.875], ["M9", 47.800, 238.875], ["M9", 53.000, 226.875],
    ["M9", 53.000, 232.875], ["M9", 53.000, 238.875], ["M9", 105.000, 226.875],
    ["M9", 105.000, 232.875], ["M9", 105.000, 238.875], ["M9", 110.200, 226.875],
    ["M9", 110.200, 232.875], ["M9", 110.200, 238.875], ["M9", 115.400, 226.875],
    ["M9", 115.400, 232.875], ["M9", 115.400, 238.875], ["M9", 167.400, 226.875],
    ["M9", 167.400, 232.875], ["M9", 167.400, 238.875], ["M9", 172.600, 226.875],
    ["M9", 172.600, 232.875], ["M9", 172.600, 238.875], ["M9", 177.800, 226.875],
    ["M9", 177.800, 232.875], ["M9", 177.800, 238.875], ["M9", 229.800, 226.875],
    ["M9", 229.800, 232.875], ["M9", 229.800, 238.875], ["M9", 235.000, 226.875],
    ["M9", 235.000, 232.875], ["M9", 235.000, 238.875], ["M9", 240.200, 226.875],
    ["M9", 240.200, 232.875], ["M9", 240.200, 238.875]
]
sources.VSS = [
    ["M9", 40.000, 9.525], ["M9", 40.000, 15.525], ["M9", 40.000, 21.525], ["M9", 45.200, 9.525],
    ["M9", 45.200, 15.525], ["M9", 45.200, 21.525], ["M9", 50.400, 9.525], ["M9", 50.400, 15.525],
    ["M9", 50.400, 21.525], ["M9", 107.600, 9.525], ["M9", 107.600, 15.525],
    ["M9", 107.600, 21.525], ["M9", 112.800, 9.525], ["M9", 112.800, 15.525],
    ["M9", 112.800, 21.525], ["M9", 170.000, 9.525], ["M9", 170.000, 15.525],
    ["M9", 170.000, 21.525], ["M9", 175.200, 9.525], ["M9", 175.200, 15.525],
    ["M9", 175.200, 21.525], ["M9", 232.400, 9.525], ["M9", 232.400, 15.525],
    ["M9", 232.400, 21.525], ["M9", 237.600, 9.525], ["M9", 237.600, 15.525],
    ["M9", 237.600, 21.525], ["M9", 8.800, 40.575], ["M9", 8.800, 46.575], ["M9", 8.800, 52.575],
    ["M9", 14.000, 40.575], ["M9", 14.000, 46.575], ["M9", 14.000, 52.575], ["M9", 19.200, 40.575],
    ["M9", 19.200, 46.575], ["M9", 19.200, 52.575], ["M9", 71.200, 40.575], ["M9", 71.200, 46.575],
    ["M9", 71.200, 52.575], ["M9", 76.400, 40.575], ["M9", 76.400, 46.575], ["M9", 76.400, 52.575],
    ["M9", 81.600, 40.575], ["M9", 81.600, 46.575], ["M9", 81.600, 52.575],
    ["M9", 138.800, 40.575], ["M9", 138.800, 46.575], ["M9", 138.800, 52.575],
    ["M9", 144.000, 40.575], ["M9", 144.000, 46.575], ["M9", 144.000, 52.575],
    ["M9", 201.200, 40.575], ["M9", 201.200, 46.575], ["M9", 201.200, 52.575],
    ["M9", 206.400, 40.575], ["M9", 206.400, 46.575], ["M9", 206.400, 52.575],
    ["M9", 40.000, 71.625], ["M9", 40.000, 77.625], ["M9", 40.000, 83.625], ["M9", 45.200, 71.625],
    ["M9", 45.200, 77.625], ["M9", 45.200, 83.625], ["M9", 50.400, 71.625], ["M9", 50.400, 77.625],
    ["M9", 50.400, 83.625], ["M9", 107.600, 71.625], ["M9", 107.600, 77.625],
    ["M9", 107.600, 83.625], ["M9", 112.800, 71.625], ["M9", 112.800, 77.625],
    ["M9", 112.800, 83.625], ["M9", 170.000, 71.625], ["M9", 170.000, 77.625],
    ["M9", 170.000, 83.625], ["M9", 175.200, 71.625], ["M9", 175.200, 77.625],
    ["M9", 175.200, 83.625], ["M9", 232.400, 71.625], ["M9", 232.400, 77.625],
    ["M9", 232.400, 83.625], ["M9", 237.600, 71.625], ["M9", 237.600, 77.625],
    ["M9", 237.600, 83.625], ["M9", 8.800, 102.675], ["M9", 8.800, 108.675],
    ["M9", 8.800, 114.675], ["M9", 14.000, 102.675], ["M9", 14.000, 108.675],
    ["M9", 14.000, 114.675], ["M9", 19.200, 102.675], ["M9", 19.200, 108.675],
    ["M9", 19.200, 114.675], ["M9", 71.200, 102.675], ["M9", 71.200, 108.675],
    ["M9", 71.200, 114.675], ["M9", 76.400, 102.675], ["M9", 76.400, 108.675],
    ["M9", 76.400, 114.675], ["M9", 81.600, 102.675], ["M9", 81.600, 108.675],
    ["M9", 81.600, 114.675], ["M9", 138.800, 102.675], ["M9", 138.800, 108.675],
    ["M9", 138.800, 114.675], ["M9", 144.000, 102.675], ["M9", 144.000, 108.675],
    ["M9", 144.000, 114.675], ["M9", 201.200, 102.675], ["M9", 201.200, 108.675],
    ["M9", 201.200, 114.675], ["M9", 206.400, 102.675], ["M9", 206.400, 108.675],
    ["M9", 206.400, 114.675], ["M9", 40.000, 133.725], ["M9", 40.000, 139.725],
    ["M9", 40.000, 145.725], ["M9", 45.200, 133.725], ["M9", 45.200, 139.725],
    ["M9", 45.200, 145.725], ["M9", 50.400, 133.725], ["M9", 50.400, 139.725],
    ["M9", 50.400, 145.725], ["M9", 107.600, 133.725], ["M9", 107.600, 139.725],
    ["M9", 107.600, 145.725], ["M9", 112.800, 133.725], ["M9", 112.800, 139.725],
    ["M9", 112.800, 145.725], ["M9", 170.000, 133.725], ["M9", 170.000, 139.725],
    ["M9", 170.000, 145.725], ["M9", 175.200, 133.725], ["M9", 175.200, 139.725],
    ["M9", 175.200, 145.725], ["M9", 232.400, 133.725], ["M9", 232.400, 139.725],
    ["M9", 232.400, 145.725], ["M9", 237.600, 133.725], ["M9", 237.600, 139.725],
    ["M9", 237.600, 145.725], ["M9", 8.800, 164.775], ["M9", 8.800, 170.775],
    ["M9", 8.800, 176.775], ["M9", 14.000, 164.775], ["M9", 14.000, 170.775],
    ["M9", 14.000, 176.775], ["M9", 19.200, 164.775], ["M9", 19.200, 170.775],
    ["M9", 19.200, 176.775], ["M9", 71.200, 164.775], ["M9", 71.200, 170.775],
    ["M9", 71.200, 176.775], ["M9", 76.400, 164.775], ["M9", 76.400, 170.775],
    ["M9", 76.400, 176.775], ["M9", 81.600, 164.775], ["M9", 81.600, 170.775],
    ["M9", 81.600, 176.775], ["M9", 138.800, 164.775], ["M9", 138.800, 170.775],
    ["M9", 138.800, 176.775], ["M9", 144.000, 164.775], ["M9", 144.000, 170.775],
    ["M9", 144.000, 176.775], ["M9", 201.200, 164.775], ["M9", 201.200, 170.775],
    ["M9", 201.200, 176.775], ["M9", 206.400, 164.775], ["M9", 206.400, 170.775],
    ["M9", 206.400, 176.775], ["M9", 40.000, 195.825], ["M9", 40.000, 201.825],
    ["M9", 40.000, 207.825], ["M9", 45.200, 195.825], ["M9", 45.200, 201.825],
    ["M9", 45.200, 207.825], ["M9", 50.400, 195.825], ["M9", 50.400, 201.825],
    ["M9", 50.400, 207.825], ["M9", 107.600, 195.825], ["M9", 107.600, 201.825],
    ["M9", 107.600, 207.825], ["M9", 112.800, 195.825], ["M9", 112.800, 201.825],
    ["M9", 112.800, 207.825], ["M9", 170.000, 195.825], ["M9", 170.000, 201.825],
    ["M9", 170.000, 207.825], ["M9", 175.200, 195.825], ["M9", 175.200, 201.825],
    ["M9", 175.200, 207.825], ["M9", 232.400, 195.825], ["M9", 232.400, 201.825],
    ["M9", 232.400, 207.825], ["M9", 237.600, 195.825], ["M9", 237.600, 201.825],
    ["M9", 237.600, 207.825], ["M9", 8.800, 226.875], ["M9", 8.800, 232.875],
    ["M9", 8.800, 238.875], ["M9", 14.000, 226.875], ["M9", 14.000, 232.875],
    ["M9", 14.000, 238.875], ["M9", 19.200, 226.875], ["M9", 19.200, 232.875],
    ["M9", 19.200, 238.875], ["M9", 71.200, 226.875], ["M9", 71.200, 232.875],
    ["M9", 71.200, 238.875], ["M9", 76.400, 226.875], ["M9", 76.400, 232.875],
    ["M9", 76.400, 238.875], ["M9", 81.600, 226.875], ["M9", 81.600, 232.875],
    ["M9", 81.600, 238.875], ["M9", 138.800, 226.875], ["M9", 138.800, 232.875],
    ["M9", 138.800, 238.875], ["M9", 144.000, 226.875], ["M9", 144.000, 232.875],
    ["M9", 144.000, 238.875], ["M9", 201.200, 226.875], ["M9", 201.200, 232.875],
    ["M9", 201.200, 238.875], ["M9", 206.400, 226.875], ["M9", 206.400, 232.875],
    ["M9", 206.400, 238.875]
]
