# Two abutted Pastelle-SA instances, revision lp (make REVISION=lp)
include = "signoff/pastelle_pair_lp.limits.toml"
design = "designs/pastelle_pair_lp.json"

[files]
synth = "build/pastelle_pair_lp/synth.v"
def = "build/pastelle_pair_lp/final.def"
gds = "build/pastelle_pair_lp/final.gds"

# The constraints read the grade's clk period in ps (flow/grades.mk)
[[mode]]
name = "func"
sdc = ["constraints/pair_func.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/pair_shift.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

# The hardened block of revision lp, from its own run, whose sign-off
# report is named here. The LEF is the pair's abstract of the
# block's final database, closed like the views but open above the north
# pins, which the pair's layout was made with.
[[macro]]
name = "pastelle_sa"
report = "build/signoff/pastelle_sa_lp/report.json"
lef = "build/pastelle_pair_lp/block/pastelle_sa.lef"
gds = "build/pastelle_sa_lp/final.gds"
lib = { slow = "build/pastelle_sa_lp/views/pastelle_sa_lp_ss.lib", typical = "build/pastelle_sa_lp/views/pastelle_sa_lp_tt.lib", fast = "build/pastelle_sa_lp/views/pastelle_sa_lp_ff.lib" }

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
macro_mw.pastelle_sa = 32.6   # the lp block's own sign-off power in its workload (run 034)
sources.VDD = [
    ["M9", 11.400, 9.552], ["M9", 11.400, 15.552], ["M9", 11.400, 21.552], ["M9", 16.600, 9.552],
    ["M9", 16.600, 15.552], ["M9", 16.600, 21.552], ["M9", 21.800, 9.552], ["M9", 21.800, 15.552],
    ["M9", 21.800, 21.552], ["M9", 73.800, 9.552], ["M9", 73.800, 15.552], ["M9", 73.800, 21.552],
    ["M9", 79.000, 9.552], ["M9", 79.000, 15.552], ["M9", 79.000, 21.552], ["M9", 84.200, 9.552],
    ["M9", 84.200, 15.552], ["M9", 84.200, 21.552], ["M9", 136.200, 9.552], ["M9", 136.200, 15.552],
    ["M9", 136.200, 21.552], ["M9", 141.400, 9.552], ["M9", 141.400, 15.552],
    ["M9", 141.400, 21.552], ["M9", 146.600, 9.552], ["M9", 146.600, 15.552],
    ["M9", 146.600, 21.552], ["M9", 198.600, 9.552], ["M9", 198.600, 15.552],
    ["M9", 198.600, 21.552], ["M9", 203.800, 9.552], ["M9", 203.800, 15.552],
    ["M9", 203.800, 21.552], ["M9", 209.000, 9.552], ["M9", 209.000, 15.552],
    ["M9", 209.000, 21.552], ["M9", 42.600, 40.656], ["M9", 42.600, 46.656], ["M9", 42.600, 52.656],
    ["M9", 47.800, 40.656], ["M9", 47.800, 46.656], ["M9", 47.800, 52.656], ["M9", 53.000, 40.656],
    ["M9", 53.000, 46.656], ["M9", 53.000, 52.656], ["M9", 105.000, 40.656],
    ["M9", 105.000, 46.656], ["M9", 105.000, 52.656], ["M9", 110.200, 40.656],
    ["M9", 110.200, 46.656], ["M9", 110.200, 52.656], ["M9", 115.400, 40.656],
    ["M9", 115.400, 46.656], ["M9", 115.400, 52.656], ["M9", 167.400, 40.656],
    ["M9", 167.400, 46.656], ["M9", 167.400, 52.656], ["M9", 172.600, 40.656],
    ["M9", 172.600, 46.656], ["M9", 172.600, 52.656], ["M9", 177.800, 40.656],
    ["M9", 177.800, 46.656], ["M9", 177.800, 52.656], ["M9", 229.800, 40.656],
    ["M9", 229.800, 46.656], ["M9", 229.800, 52.656], ["M9", 235.000, 40.656],
    ["M9", 235.000, 46.656], ["M9", 235.000, 52.656], ["M9", 240.200, 40.656],
    ["M9", 240.200, 46.656], ["M9", 240.200, 52.656], ["M9", 11.400, 71.760],
    ["M9", 11.400, 77.760], ["M9", 11.400, 83.760], ["M9", 16.600, 71.760], ["M9", 16.600, 77.760],
    ["M9", 16.600, 83.760], ["M9", 21.800, 71.760], ["M9", 21.800, 77.760], ["M9", 21.800, 83.760],
    ["M9", 73.800, 71.760], ["M9", 73.800, 77.760], ["M9", 73.800, 83.760], ["M9", 79.000, 71.760],
    ["M9", 79.000, 77.760], ["M9", 79.000, 83.760], ["M9", 84.200, 71.760], ["M9", 84.200, 77.760],
    ["M9", 84.200, 83.760], ["M9", 136.200, 71.760], ["M9", 136.200, 77.760],
    ["M9", 136.200, 83.760], ["M9", 141.400, 71.760], ["M9", 141.400, 77.760],
    ["M9", 141.400, 83.760], ["M9", 146.600, 71.760], ["M9", 146.600, 77.760],
    ["M9", 146.600, 83.760], ["M9", 198.600, 71.760], ["M9", 198.600, 77.760],
    ["M9", 198.600, 83.760], ["M9", 203.800, 71.760], ["M9", 203.800, 77.760],
    ["M9", 203.800, 83.760], ["M9", 209.000, 71.760], ["M9", 209.000, 77.760],
    ["M9", 209.000, 83.760], ["M9", 42.600, 102.864], ["M9", 42.600, 108.864],
    ["M9", 42.600, 114.864], ["M9", 47.800, 102.864], ["M9", 47.800, 108.864],
    ["M9", 47.800, 114.864], ["M9", 53.000, 102.864], ["M9", 53.000, 108.864],
    ["M9", 53.000, 114.864], ["M9", 105.000, 102.864], ["M9", 105.000, 108.864],
    ["M9", 105.000, 114.864], ["M9", 110.200, 102.864], ["M9", 110.200, 108.864],
    ["M9", 110.200, 114.864], ["M9", 115.400, 102.864], ["M9", 115.400, 108.864],
    ["M9", 115.400, 114.864], ["M9", 167.400, 102.864], ["M9", 167.400, 108.864],
    ["M9", 167.400, 114.864], ["M9", 172.600, 102.864], ["M9", 172.600, 108.864],
    ["M9", 172.600, 114.864], ["M9", 177.800, 102.864], ["M9", 177.800, 108.864],
    ["M9", 177.800, 114.864], ["M9", 229.800, 102.864], ["M9", 229.800, 108.864],
    ["M9", 229.800, 114.864], ["M9", 235.000, 102.864], ["M9", 235.000, 108.864],
    ["M9", 235.000, 114.864], ["M9", 240.200, 102.864], ["M9", 240.200, 108.864],
    ["M9", 240.200, 114.864], ["M9", 11.400, 133.968], ["M9", 11.400, 139.968],
    ["M9", 11.400, 145.968], ["M9", 16.600, 133.968], ["M9", 16.600, 139.968],
    ["M9", 16.600, 145.968], ["M9", 21.800, 133.968], ["M9", 21.800, 139.968],
    ["M9", 21.800, 145.968], ["M9", 73.800, 133.968], ["M9", 73.800, 139.968],
    ["M9", 73.800, 145.968], ["M9", 79.000, 133.968], ["M9", 79.000, 139.968],
    ["M9", 79.000, 145.968], ["M9", 84.200, 133.968], ["M9", 84.200, 139.968],
    ["M9", 84.200, 145.968], ["M9", 136.200, 133.968], ["M9", 136.200, 139.968],
    ["M9", 136.200, 145.968], ["M9", 141.400, 133.968], ["M9", 141.400, 139.968],
    ["M9", 141.400, 145.968], ["M9", 146.600, 133.968], ["M9", 146.600, 139.968],
    ["M9", 146.600, 145.968], ["M9", 198.600, 133.968], ["M9", 198.600, 139.968],
    ["M9", 198.600, 145.968], ["M9", 203.800, 133.968], ["M9", 203.800, 139.968],
    ["M9", 203.800, 145.968], ["M9", 209.000, 133.968], ["M9", 209.000, 139.968],
    ["M9", 209.000, 145.968], ["M9", 42.600, 165.072], ["M9", 42.600, 171.072],
    ["M9", 42.600, 177.072], ["M9", 47.800, 165.072], ["M9", 47.800, 171.072],
    ["M9", 47.800, 177.072], ["M9", 53.000, 165.072], ["M9", 53.000, 171.072],
    ["M9", 53.000, 177.072], ["M9", 105.000, 165.072], ["M9", 105.000, 171.072],
    ["M9", 105.000, 177.072], ["M9", 110.200, 165.072], ["M9", 110.200, 171.072],
    ["M9", 110.200, 177.072], ["M9", 115.400, 165.072], ["M9", 115.400, 171.072],
    ["M9", 115.400, 177.072], ["M9", 167.400, 165.072], ["M9", 167.400, 171.072],
    ["M9", 167.400, 177.072], ["M9", 172.600, 165.072], ["M9", 172.600, 171.072],
    ["M9", 172.600, 177.072], ["M9", 177.800, 165.072], ["M9", 177.800, 171.072],
    ["M9", 177.800, 177.072], ["M9", 229.800, 165.072], ["M9", 229.800, 171.072],
    ["M9", 229.800, 177.072], ["M9", 235.000, 165.072], ["M9", 235.000, 171.072],
    ["M9", 235.000, 177.072], ["M9", 240.200, 165.072], ["M9", 240.200, 171.072],
    ["M9", 240.200, 177.072], ["M9", 11.400, 196.176], ["M9", 11.400, 202.176],
    ["M9", 11.400, 208.176], ["M9", 16.600, 196.176], ["M9", 16.600, 202.176],
    ["M9", 16.600, 208.176], ["M9", 21.800, 196.176], ["M9", 21.800, 202.176],
    ["M9", 21.800, 208.176], ["M9", 73.800, 196.176], ["M9", 73.800, 202.176],
    ["M9", 73.800, 208.176], ["M9", 79.000, 196.176], ["M9", 79.000, 202.176],
    ["M9", 79.000, 208.176], ["M9", 84.200, 196.176], ["M9", 84.200, 202.176],
    ["M9", 84.200, 208.176], ["M9", 136.200, 196.176], ["M9", 136.200, 202.176],
    ["M9", 136.200, 208.176], ["M9", 141.400, 196.176], ["M9", 141.400, 202.176],
    ["M9", 141.400, 208.176], ["M9", 146.600, 196.176], ["M9", 146.600, 202.176],
    ["M9", 146.600, 208.176], ["M9", 198.600, 196.176], ["M9", 198.600, 202.176],
    ["M9", 198.600, 208.176], ["M9", 203.800, 196.176], ["M9", 203.800, 202.176],
    ["M9", 203.800, 208.176], ["M9", 209.000, 196.176], ["M9", 209.000, 202.176],
    ["M9", 209.000, 208.176], ["M9", 42.600, 227.280], ["M9", 42.600, 233.280],
    ["M9", 42.600, 239.280], ["M9", 47.800, 227.280], ["M9", 47.800, 233.280],
    ["M9", 47.800, 239.280], ["M9", 53.000, 227.280], ["M9", 53.000, 233.280],
    ["M9", 53.000, 239.280], ["M9", 105.000, 227.280], ["M9", 105.000, 233.280],
    ["M9", 105.000, 239.280], ["M9", 110.200, 227.280], ["M9", 110.200, 233.280],
    ["M9", 110.200, 239.280], ["M9", 115.400, 227.280], ["M9", 115.400, 233.280],
    ["M9", 115.400, 239.280], ["M9", 167.400, 227.280], ["M9", 167.400, 233.280],
    ["M9", 167.400, 239.280], ["M9", 172.600, 227.280], ["M9", 172.600, 233.280],
    ["M9", 172.600, 239.280], ["M9", 177.800, 227.280], ["M9", 177.800, 233.280],
    ["M9", 177.800, 239.280], ["M9", 229.800, 227.280], ["M9", 229.800, 233.280],
    ["M9", 229.800, 239.280], ["M9", 235.000, 227.280], ["M9", 235.000, 233.280],
    ["M9", 235.000, 239.280], ["M9", 240.200, 227.280], ["M9", 240.200, 233.280],
    ["M9", 240.200, 239.280]
]
sources.VSS = [
    ["M9", 40.000, 9.552], ["M9", 40.000, 15.552], ["M9", 40.000, 21.552], ["M9", 45.200, 9.552],
    ["M9", 45.200, 15.552], ["M9", 45.200, 21.552], ["M9", 50.400, 9.552], ["M9", 50.400, 15.552],
    ["M9", 50.400, 21.552], ["M9", 102.400, 9.552], ["M9", 102.400, 15.552],
    ["M9", 102.400, 21.552], ["M9", 107.600, 9.552], ["M9", 107.600, 15.552],
    ["M9", 107.600, 21.552], ["M9", 112.800, 9.552], ["M9", 112.800, 15.552],
    ["M9", 112.800, 21.552], ["M9", 164.800, 9.552], ["M9", 164.800, 15.552],
    ["M9", 164.800, 21.552], ["M9", 170.000, 9.552], ["M9", 170.000, 15.552],
    ["M9", 170.000, 21.552], ["M9", 175.200, 9.552], ["M9", 175.200, 15.552],
    ["M9", 175.200, 21.552], ["M9", 227.200, 9.552], ["M9", 227.200, 15.552],
    ["M9", 227.200, 21.552], ["M9", 232.400, 9.552], ["M9", 232.400, 15.552],
    ["M9", 232.400, 21.552], ["M9", 237.600, 9.552], ["M9", 237.600, 15.552],
    ["M9", 237.600, 21.552], ["M9", 8.800, 40.656], ["M9", 8.800, 46.656], ["M9", 8.800, 52.656],
    ["M9", 14.000, 40.656], ["M9", 14.000, 46.656], ["M9", 14.000, 52.656], ["M9", 19.200, 40.656],
    ["M9", 19.200, 46.656], ["M9", 19.200, 52.656], ["M9", 71.200, 40.656], ["M9", 71.200, 46.656],
    ["M9", 71.200, 52.656], ["M9", 76.400, 40.656], ["M9", 76.400, 46.656], ["M9", 76.400, 52.656],
    ["M9", 81.600, 40.656], ["M9", 81.600, 46.656], ["M9", 81.600, 52.656], ["M9", 133.600, 40.656],
    ["M9", 133.600, 46.656], ["M9", 133.600, 52.656], ["M9", 138.800, 40.656],
    ["M9", 138.800, 46.656], ["M9", 138.800, 52.656], ["M9", 144.000, 40.656],
    ["M9", 144.000, 46.656], ["M9", 144.000, 52.656], ["M9", 196.000, 40.656],
    ["M9", 196.000, 46.656], ["M9", 196.000, 52.656], ["M9", 201.200, 40.656],
    ["M9", 201.200, 46.656], ["M9", 201.200, 52.656], ["M9", 206.400, 40.656],
    ["M9", 206.400, 46.656], ["M9", 206.400, 52.656], ["M9", 40.000, 71.760],
    ["M9", 40.000, 77.760], ["M9", 40.000, 83.760], ["M9", 45.200, 71.760], ["M9", 45.200, 77.760],
    ["M9", 45.200, 83.760], ["M9", 50.400, 71.760], ["M9", 50.400, 77.760], ["M9", 50.400, 83.760],
    ["M9", 102.400, 71.760], ["M9", 102.400, 77.760], ["M9", 102.400, 83.760],
    ["M9", 107.600, 71.760], ["M9", 107.600, 77.760], ["M9", 107.600, 83.760],
    ["M9", 112.800, 71.760], ["M9", 112.800, 77.760], ["M9", 112.800, 83.760],
    ["M9", 164.800, 71.760], ["M9", 164.800, 77.760], ["M9", 164.800, 83.760],
    ["M9", 170.000, 71.760], ["M9", 170.000, 77.760], ["M9", 170.000, 83.760],
    ["M9", 175.200, 71.760], ["M9", 175.200, 77.760], ["M9", 175.200, 83.760],
    ["M9", 227.200, 71.760], ["M9", 227.200, 77.760], ["M9", 227.200, 83.760],
    ["M9", 232.400, 71.760], ["M9", 232.400, 77.760], ["M9", 232.400, 83.760],
    ["M9", 237.600, 71.760], ["M9", 237.600, 77.760], ["M9", 237.600, 83.760],
    ["M9", 8.800, 102.864], ["M9", 8.800, 108.864], ["M9", 8.800, 114.864], ["M9", 14.000, 102.864],
    ["M9", 14.000, 108.864], ["M9", 14.000, 114.864], ["M9", 19.200, 102.864],
    ["M9", 19.200, 108.864], ["M9", 19.200, 114.864], ["M9", 71.200, 102.864],
    ["M9", 71.200, 108.864], ["M9", 71.200, 114.864], ["M9", 76.400, 102.864],
    ["M9", 76.400, 108.864], ["M9", 76.400, 114.864], ["M9", 81.600, 102.864],
    ["M9", 81.600, 108.864], ["M9", 81.600, 114.864], ["M9", 133.600, 102.864],
    ["M9", 133.600, 108.864], ["M9", 133.600, 114.864], ["M9", 138.800, 102.864],
    ["M9", 138.800, 108.864], ["M9", 138.800, 114.864], ["M9", 144.000, 102.864],
    ["M9", 144.000, 108.864], ["M9", 144.000, 114.864], ["M9", 196.000, 102.864],
    ["M9", 196.000, 108.864], ["M9", 196.000, 114.864], ["M9", 201.200, 102.864],
    ["M9", 201.200, 108.864], ["M9", 201.200, 114.864], ["M9", 206.400, 102.864],
    ["M9", 206.400, 108.864], ["M9", 206.400, 114.864], ["M9", 40.000, 133.968],
    ["M9", 40.000, 139.968], ["M9", 40.000, 145.968], ["M9", 45.200, 133.968],
    ["M9", 45.200, 139.968], ["M9", 45.200, 145.968], ["M9", 50.400, 133.968],
    ["M9", 50.400, 139.968], ["M9", 50.400, 145.968], ["M9", 102.400, 133.968],
    ["M9", 102.400, 139.968], ["M9", 102.400, 145.968], ["M9", 107.600, 133.968],
    ["M9", 107.600, 139.968], ["M9", 107.600, 145.968], ["M9", 112.800, 133.968],
    ["M9", 112.800, 139.968], ["M9", 112.800, 145.968], ["M9", 164.800, 133.968],
    ["M9", 164.800, 139.968], ["M9", 164.800, 145.968], ["M9", 170.000, 133.968],
    ["M9", 170.000, 139.968], ["M9", 170.000, 145.968], ["M9", 175.200, 133.968],
    ["M9", 175.200, 139.968], ["M9", 175.200, 145.968], ["M9", 227.200, 133.968],
    ["M9", 227.200, 139.968], ["M9", 227.200, 145.968], ["M9", 232.400, 133.968],
    ["M9", 232.400, 139.968], ["M9", 232.400, 145.968], ["M9", 237.600, 133.968],
    ["M9", 237.600, 139.968], ["M9", 237.600, 145.968], ["M9", 8.800, 165.072],
    ["M9", 8.800, 171.072], ["M9", 8.800, 177.072], ["M9", 14.000, 165.072],
    ["M9", 14.000, 171.072], ["M9", 14.000, 177.072], ["M9", 19.200, 165.072],
    ["M9", 19.200, 171.072], ["M9", 19.200, 177.072], ["M9", 71.200, 165.072],
    ["M9", 71.200, 171.072], ["M9", 71.200, 177.072], ["M9", 76.400, 165.072],
    ["M9", 76.400, 171.072], ["M9", 76.400, 177.072], ["M9", 81.600, 165.072],
    ["M9", 81.600, 171.072], ["M9", 81.600, 177.072], ["M9", 133.600, 165.072],
    ["M9", 133.600, 171.072], ["M9", 133.600, 177.072], ["M9", 138.800, 165.072],
    ["M9", 138.800, 171.072], ["M9", 138.800, 177.072], ["M9", 144.000, 165.072],
    ["M9", 144.000, 171.072], ["M9", 144.000, 177.072], ["M9", 196.000, 165.072],
    ["M9", 196.000, 171.072], ["M9", 196.000, 177.072], ["M9", 201.200, 165.072],
    ["M9", 201.200, 171.072], ["M9", 201.200, 177.072], ["M9", 206.400, 165.072],
    ["M9", 206.400, 171.072], ["M9", 206.400, 177.072], ["M9", 40.000, 196.176],
    ["M9", 40.000, 202.176], ["M9", 40.000, 208.176], ["M9", 45.200, 196.176],
    ["M9", 45.200, 202.176], ["M9", 45.200, 208.176], ["M9", 50.400, 196.176],
    ["M9", 50.400, 202.176], ["M9", 50.400, 208.176], ["M9", 102.400, 196.176],
    ["M9", 102.400, 202.176], ["M9", 102.400, 208.176], ["M9", 107.600, 196.176],
    ["M9", 107.600, 202.176], ["M9", 107.600, 208.176], ["M9", 112.800, 196.176],
    ["M9", 112.800, 202.176], ["M9", 112.800, 208.176], ["M9", 164.800, 196.176],
    ["M9", 164.800, 202.176], ["M9", 164.800, 208.176], ["M9", 170.000, 196.176],
    ["M9", 170.000, 202.176], ["M9", 170.000, 208.176], ["M9", 175.200, 196.176],
    ["M9", 175.200, 202.176], ["M9", 175.200, 208.176], ["M9", 227.200, 196.176],
    ["M9", 227.200, 202.176], ["M9", 227.200, 208.176], ["M9", 232.400, 196.176],
    ["M9", 232.400, 202.176], ["M9", 232.400, 208.176], ["M9", 237.600, 196.176],
    ["M9", 237.600, 202.176], ["M9", 237.600, 208.176], ["M9", 8.800, 227.280],
    ["M9", 8.800, 233.280], ["M9", 8.800, 239.280], ["M9", 14.000, 227.280],
    ["M9", 14.000, 233.280], ["M9", 14.000, 239.280], ["M9", 19.200, 227.280],
    ["M9", 19.200, 233.280], ["M9", 19.200, 239.280], ["M9", 71.200, 227.280],
    ["M9", 71.200, 233.280], ["M9", 71.200, 239.280], ["M9", 76.400, 227.280],
    ["M9", 76.400, 233.280], ["M9", 76.400, 239.280], ["M9", 81.600, 227.280],
    ["M9", 81.600, 233.280], ["M9", 81.600, 239.280], ["M9", 133.600, 227.280],
    ["M9", 133.600, 233.280], ["M9", 133.600, 239.280], ["M9", 138.800, 227.280],
    ["M9", 138.800, 233.280], ["M9", 138.800, 239.280], ["M9", 144.000, 227.280],
    ["M9", 144.000, 233.280], ["M9", 144.000, 239.280], ["M9", 196.000, 227.280],
    ["M9", 196.000, 233.280], ["M9", 196.000, 239.280], ["M9", 201.200, 227.280],
    ["M9", 201.200, 233.280], ["M9", 201.200, 239.280], ["M9", 206.400, 227.280],
    ["M9", 206.400, 233.280], ["M9", 206.400, 239.280]
]
