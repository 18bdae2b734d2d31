# Two abutted Pastelle-SA instances, revision compact (make REVISION=compact)
include = "signoff/pastelle_pair_compact.limits.toml"
design = "designs/pastelle_pair_compact.json"

[files]
synth = "build/pastelle_pair_compact/synth.v"
def = "build/pastelle_pair_compact/final.def"
gds = "build/pastelle_pair_compact/final.gds"

# The constraints read the grade's clk period in ps (flow/grades.mk)
[[mode]]
name = "func"
sdc = ["constraints/pair_func.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/pair_shift.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

# The hardened block of revision compact, from its own run, whose sign-off
# report is named here. The LEF is the pair's abstract of the
# block's final database, closed like the views but open above the north
# pins, which the pair's layout was made with.
[[macro]]
name = "pastelle_sa"
report = "build/signoff/pastelle_sa_compact/report.json"
lef = "build/pastelle_pair_compact/block/pastelle_sa.lef"
gds = "build/pastelle_sa_compact/final.gds"
lib = { slow = "build/pastelle_sa_compact/views/pastelle_sa_compact_ss.lib", typical = "build/pastelle_sa_compact/views/pastelle_sa_compact_tt.lib", fast = "build/pastelle_sa_compact/views/pastelle_sa_compact_ff.lib" }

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
macro_mw.pastelle_sa = 32.5   # the compact block's own sign-off power in its workload (32.49 mW)
sources.VDD = [
    ["M9", 11.400, 7.824], ["M9", 11.400, 13.824], ["M9", 11.400, 19.824], ["M9", 16.600, 7.824],
    ["M9", 16.600, 13.824], ["M9", 16.600, 19.824], ["M9", 63.400, 7.824], ["M9", 63.400, 13.824],
    ["M9", 63.400, 19.824], ["M9", 68.600, 7.824], ["M9", 68.600, 13.824], ["M9", 68.600, 19.824],
    ["M9", 73.800, 7.824], ["M9", 73.800, 13.824], ["M9", 73.800, 19.824], ["M9", 120.600, 7.824],
    ["M9", 120.600, 13.824], ["M9", 120.600, 19.824], ["M9", 125.800, 7.824], ["M9", 125.800, 13.824],
    ["M9", 125.800, 19.824], ["M9", 131.000, 7.824], ["M9", 131.000, 13.824], ["M9", 131.000, 19.824],
    ["M9", 172.600, 7.824], ["M9", 172.600, 13.824], ["M9", 172.600, 19.824], ["M9", 177.800, 7.824],
    ["M9", 177.800, 13.824], ["M9", 177.800, 19.824], ["M9", 183.000, 7.824], ["M9", 183.000, 13.824],
    ["M9", 183.000, 19.824], ["M9", 37.400, 35.472], ["M9", 37.400, 41.472], ["M9", 37.400, 47.472],
    ["M9", 42.600, 35.472], ["M9", 42.600, 41.472], ["M9", 42.600, 47.472], ["M9", 47.800, 35.472],
    ["M9", 47.800, 41.472], ["M9", 47.800, 47.472], ["M9", 94.600, 35.472], ["M9", 94.600, 41.472],
    ["M9", 94.600, 47.472], ["M9", 99.800, 35.472], ["M9", 99.800, 41.472], ["M9", 99.800, 47.472],
    ["M9", 146.600, 35.472], ["M9", 146.600, 41.472], ["M9", 146.600, 47.472], ["M9", 151.800, 35.472],
    ["M9", 151.800, 41.472], ["M9", 151.800, 47.472], ["M9", 157.000, 35.472], ["M9", 157.000, 41.472],
    ["M9", 157.000, 47.472], ["M9", 203.800, 35.472], ["M9", 203.800, 41.472], ["M9", 203.800, 47.472],
    ["M9", 209.000, 35.472], ["M9", 209.000, 41.472], ["M9", 209.000, 47.472], ["M9", 214.200, 35.472],
    ["M9", 214.200, 41.472], ["M9", 214.200, 47.472], ["M9", 11.400, 63.120], ["M9", 11.400, 69.120],
    ["M9", 11.400, 75.120], ["M9", 16.600, 63.120], ["M9", 16.600, 69.120], ["M9", 16.600, 75.120],
    ["M9", 63.400, 63.120], ["M9", 63.400, 69.120], ["M9", 63.400, 75.120], ["M9", 68.600, 63.120],
    ["M9", 68.600, 69.120], ["M9", 68.600, 75.120], ["M9", 73.800, 63.120], ["M9", 73.800, 69.120],
    ["M9", 73.800, 75.120], ["M9", 120.600, 63.120], ["M9", 120.600, 69.120], ["M9", 120.600, 75.120],
    ["M9", 125.800, 63.120], ["M9", 125.800, 69.120], ["M9", 125.800, 75.120], ["M9", 131.000, 63.120],
    ["M9", 131.000, 69.120], ["M9", 131.000, 75.120], ["M9", 172.600, 63.120], ["M9", 172.600, 69.120],
    ["M9", 172.600, 75.120], ["M9", 177.800, 63.120], ["M9", 177.800, 69.120], ["M9", 177.800, 75.120],
    ["M9", 183.000, 63.120], ["M9", 183.000, 69.120], ["M9", 183.000, 75.120], ["M9", 37.400, 90.768],
    ["M9", 37.400, 96.768], ["M9", 37.400, 102.768], ["M9", 42.600, 90.768], ["M9", 42.600, 96.768],
    ["M9", 42.600, 102.768], ["M9", 47.800, 90.768], ["M9", 47.800, 96.768], ["M9", 47.800, 102.768],
    ["M9", 94.600, 90.768], ["M9", 94.600, 96.768], ["M9", 94.600, 102.768], ["M9", 99.800, 90.768],
    ["M9", 99.800, 96.768], ["M9", 99.800, 102.768], ["M9", 146.600, 90.768], ["M9", 146.600, 96.768],
    ["M9", 146.600, 102.768], ["M9", 151.800, 90.768], ["M9", 151.800, 96.768], ["M9", 151.800, 102.768],
    ["M9", 157.000, 90.768], ["M9", 157.000, 96.768], ["M9", 157.000, 102.768], ["M9", 203.800, 90.768],
    ["M9", 203.800, 96.768], ["M9", 203.800, 102.768], ["M9", 209.000, 90.768], ["M9", 209.000, 96.768],
    ["M9", 209.000, 102.768], ["M9", 214.200, 90.768], ["M9", 214.200, 96.768], ["M9", 214.200, 102.768],
    ["M9", 11.400, 118.416], ["M9", 11.400, 124.416], ["M9", 11.400, 130.416], ["M9", 16.600, 118.416],
    ["M9", 16.600, 124.416], ["M9", 16.600, 130.416], ["M9", 63.400, 118.416], ["M9", 63.400, 124.416],
    ["M9", 63.400, 130.416], ["M9", 68.600, 118.416], ["M9", 68.600, 124.416], ["M9", 68.600, 130.416],
    ["M9", 73.800, 118.416], ["M9", 73.800, 124.416], ["M9", 73.800, 130.416], ["M9", 120.600, 118.416],
    ["M9", 120.600, 124.416], ["M9", 120.600, 130.416], ["M9", 125.800, 118.416], ["M9", 125.800, 124.416],
    ["M9", 125.800, 130.416], ["M9", 131.000, 118.416], ["M9", 131.000, 124.416], ["M9", 131.000, 130.416],
    ["M9", 172.600, 118.416], ["M9", 172.600, 124.416], ["M9", 172.600, 130.416], ["M9", 177.800, 118.416],
    ["M9", 177.800, 124.416], ["M9", 177.800, 130.416], ["M9", 183.000, 118.416], ["M9", 183.000, 124.416],
    ["M9", 183.000, 130.416], ["M9", 37.400, 146.064], ["M9", 37.400, 152.064], ["M9", 37.400, 158.064],
    ["M9", 42.600, 146.064], ["M9", 42.600, 152.064], ["M9", 42.600, 158.064], ["M9", 47.800, 146.064],
    ["M9", 47.800, 152.064], ["M9", 47.800, 158.064], ["M9", 94.600, 146.064], ["M9", 94.600, 152.064],
    ["M9", 94.600, 158.064], ["M9", 99.800, 146.064], ["M9", 99.800, 152.064], ["M9", 99.800, 158.064],
    ["M9", 146.600, 146.064], ["M9", 146.600, 152.064], ["M9", 146.600, 158.064], ["M9", 151.800, 146.064],
    ["M9", 151.800, 152.064], ["M9", 151.800, 158.064], ["M9", 157.000, 146.064], ["M9", 157.000, 152.064],
    ["M9", 157.000, 158.064], ["M9", 203.800, 146.064], ["M9", 203.800, 152.064], ["M9", 203.800, 158.064],
    ["M9", 209.000, 146.064], ["M9", 209.000, 152.064], ["M9", 209.000, 158.064], ["M9", 214.200, 146.064],
    ["M9", 214.200, 152.064], ["M9", 214.200, 158.064], ["M9", 11.400, 173.712], ["M9", 11.400, 179.712],
    ["M9", 11.400, 185.712], ["M9", 16.600, 173.712], ["M9", 16.600, 179.712], ["M9", 16.600, 185.712],
    ["M9", 63.400, 173.712], ["M9", 63.400, 179.712], ["M9", 63.400, 185.712], ["M9", 68.600, 173.712],
    ["M9", 68.600, 179.712], ["M9", 68.600, 185.712], ["M9", 73.800, 173.712], ["M9", 73.800, 179.712],
    ["M9", 73.800, 185.712], ["M9", 120.600, 173.712], ["M9", 120.600, 179.712], ["M9", 120.600, 185.712],
    ["M9", 125.800, 173.712], ["M9", 125.800, 179.712], ["M9", 125.800, 185.712], ["M9", 131.000, 173.712],
    ["M9", 131.000, 179.712], ["M9", 131.000, 185.712], ["M9", 172.600, 173.712], ["M9", 172.600, 179.712],
    ["M9", 172.600, 185.712], ["M9", 177.800, 173.712], ["M9", 177.800, 179.712], ["M9", 177.800, 185.712],
    ["M9", 183.000, 173.712], ["M9", 183.000, 179.712], ["M9", 183.000, 185.712], ["M9", 37.400, 201.360],
    ["M9", 37.400, 207.360], ["M9", 37.400, 213.360], ["M9", 42.600, 201.360], ["M9", 42.600, 207.360],
    ["M9", 42.600, 213.360], ["M9", 47.800, 201.360], ["M9", 47.800, 207.360], ["M9", 47.800, 213.360],
    ["M9", 94.600, 201.360], ["M9", 94.600, 207.360], ["M9", 94.600, 213.360], ["M9", 99.800, 201.360],
    ["M9", 99.800, 207.360], ["M9", 99.800, 213.360], ["M9", 146.600, 201.360], ["M9", 146.600, 207.360],
    ["M9", 146.600, 213.360], ["M9", 151.800, 201.360], ["M9", 151.800, 207.360], ["M9", 151.800, 213.360],
    ["M9", 157.000, 201.360], ["M9", 157.000, 207.360], ["M9", 157.000, 213.360], ["M9", 203.800, 201.360],
    ["M9", 203.800, 207.360], ["M9", 203.800, 213.360], ["M9", 209.000, 201.360], ["M9", 209.000, 207.360],
    ["M9", 209.000, 213.360], ["M9", 214.200, 201.360], ["M9", 214.200, 207.360], ["M9", 214.200, 213.360]
]
sources.VSS = [
    ["M9", 34.800, 7.824], ["M9", 34.800, 13.824], ["M9", 34.800, 19.824], ["M9", 40.000, 7.824],
    ["M9", 40.000, 13.824], ["M9", 40.000, 19.824], ["M9", 45.200, 7.824], ["M9", 45.200, 13.824],
    ["M9", 45.200, 19.824], ["M9", 92.000, 7.824], ["M9", 92.000, 13.824], ["M9", 92.000, 19.824],
    ["M9", 97.200, 7.824], ["M9", 97.200, 13.824], ["M9", 97.200, 19.824], ["M9", 102.400, 7.824],
    ["M9", 102.400, 13.824], ["M9", 102.400, 19.824], ["M9", 149.200, 7.824], ["M9", 149.200, 13.824],
    ["M9", 149.200, 19.824], ["M9", 154.400, 7.824], ["M9", 154.400, 13.824], ["M9", 154.400, 19.824],
    ["M9", 201.200, 7.824], ["M9", 201.200, 13.824], ["M9", 201.200, 19.824], ["M9", 206.400, 7.824],
    ["M9", 206.400, 13.824], ["M9", 206.400, 19.824], ["M9", 211.600, 7.824], ["M9", 211.600, 13.824],
    ["M9", 211.600, 19.824], ["M9", 8.800, 35.472], ["M9", 8.800, 41.472], ["M9", 8.800, 47.472],
    ["M9", 14.000, 35.472], ["M9", 14.000, 41.472], ["M9", 14.000, 47.472], ["M9", 19.200, 35.472],
    ["M9", 19.200, 41.472], ["M9", 19.200, 47.472], ["M9", 66.000, 35.472], ["M9", 66.000, 41.472],
    ["M9", 66.000, 47.472], ["M9", 71.200, 35.472], ["M9", 71.200, 41.472], ["M9", 71.200, 47.472],
    ["M9", 118.000, 35.472], ["M9", 118.000, 41.472], ["M9", 118.000, 47.472], ["M9", 123.200, 35.472],
    ["M9", 123.200, 41.472], ["M9", 123.200, 47.472], ["M9", 128.400, 35.472], ["M9", 128.400, 41.472],
    ["M9", 128.400, 47.472], ["M9", 175.200, 35.472], ["M9", 175.200, 41.472], ["M9", 175.200, 47.472],
    ["M9", 180.400, 35.472], ["M9", 180.400, 41.472], ["M9", 180.400, 47.472], ["M9", 185.600, 35.472],
    ["M9", 185.600, 41.472], ["M9", 185.600, 47.472], ["M9", 34.800, 63.120], ["M9", 34.800, 69.120],
    ["M9", 34.800, 75.120], ["M9", 40.000, 63.120], ["M9", 40.000, 69.120], ["M9", 40.000, 75.120],
    ["M9", 45.200, 63.120], ["M9", 45.200, 69.120], ["M9", 45.200, 75.120], ["M9", 92.000, 63.120],
    ["M9", 92.000, 69.120], ["M9", 92.000, 75.120], ["M9", 97.200, 63.120], ["M9", 97.200, 69.120],
    ["M9", 97.200, 75.120], ["M9", 102.400, 63.120], ["M9", 102.400, 69.120], ["M9", 102.400, 75.120],
    ["M9", 149.200, 63.120], ["M9", 149.200, 69.120], ["M9", 149.200, 75.120], ["M9", 154.400, 63.120],
    ["M9", 154.400, 69.120], ["M9", 154.400, 75.120], ["M9", 201.200, 63.120], ["M9", 201.200, 69.120],
    ["M9", 201.200, 75.120], ["M9", 206.400, 63.120], ["M9", 206.400, 69.120], ["M9", 206.400, 75.120],
    ["M9", 211.600, 63.120], ["M9", 211.600, 69.120], ["M9", 211.600, 75.120], ["M9", 8.800, 90.768],
    ["M9", 8.800, 96.768], ["M9", 8.800, 102.768], ["M9", 14.000, 90.768], ["M9", 14.000, 96.768],
    ["M9", 14.000, 102.768], ["M9", 19.200, 90.768], ["M9", 19.200, 96.768], ["M9", 19.200, 102.768],
    ["M9", 66.000, 90.768], ["M9", 66.000, 96.768], ["M9", 66.000, 102.768], ["M9", 71.200, 90.768],
    ["M9", 71.200, 96.768], ["M9", 71.200, 102.768], ["M9", 118.000, 90.768], ["M9", 118.000, 96.768],
    ["M9", 118.000, 102.768], ["M9", 123.200, 90.768], ["M9", 123.200, 96.768], ["M9", 123.200, 102.768],
    ["M9", 128.400, 90.768], ["M9", 128.400, 96.768], ["M9", 128.400, 102.768], ["M9", 175.200, 90.768],
    ["M9", 175.200, 96.768], ["M9", 175.200, 102.768], ["M9", 180.400, 90.768], ["M9", 180.400, 96.768],
    ["M9", 180.400, 102.768], ["M9", 185.600, 90.768], ["M9", 185.600, 96.768], ["M9", 185.600, 102.768],
    ["M9", 34.800, 118.416], ["M9", 34.800, 124.416], ["M9", 34.800, 130.416], ["M9", 40.000, 118.416],
    ["M9", 40.000, 124.416], ["M9", 40.000, 130.416], ["M9", 45.200, 118.416], ["M9", 45.200, 124.416],
    ["M9", 45.200, 130.416], ["M9", 92.000, 118.416], ["M9", 92.000, 124.416], ["M9", 92.000, 130.416],
    ["M9", 97.200, 118.416], ["M9", 97.200, 124.416], ["M9", 97.200, 130.416], ["M9", 102.400, 118.416],
    ["M9", 102.400, 124.416], ["M9", 102.400, 130.416], ["M9", 149.200, 118.416], ["M9", 149.200, 124.416],
    ["M9", 149.200, 130.416], ["M9", 154.400, 118.416], ["M9", 154.400, 124.416], ["M9", 154.400, 130.416],
    ["M9", 201.200, 118.416], ["M9", 201.200, 124.416], ["M9", 201.200, 130.416], ["M9", 206.400, 118.416],
    ["M9", 206.400, 124.416], ["M9", 206.400, 130.416], ["M9", 211.600, 118.416], ["M9", 211.600, 124.416],
    ["M9", 211.600, 130.416], ["M9", 8.800, 146.064], ["M9", 8.800, 152.064], ["M9", 8.800, 158.064],
    ["M9", 14.000, 146.064], ["M9", 14.000, 152.064], ["M9", 14.000, 158.064], ["M9", 19.200, 146.064],
    ["M9", 19.200, 152.064], ["M9", 19.200, 158.064], ["M9", 66.000, 146.064], ["M9", 66.000, 152.064],
    ["M9", 66.000, 158.064], ["M9", 71.200, 146.064], ["M9", 71.200, 152.064], ["M9", 71.200, 158.064],
    ["M9", 118.000, 146.064], ["M9", 118.000, 152.064], ["M9", 118.000, 158.064], ["M9", 123.200, 146.064],
    ["M9", 123.200, 152.064], ["M9", 123.200, 158.064], ["M9", 128.400, 146.064], ["M9", 128.400, 152.064],
    ["M9", 128.400, 158.064], ["M9", 175.200, 146.064], ["M9", 175.200, 152.064], ["M9", 175.200, 158.064],
    ["M9", 180.400, 146.064], ["M9", 180.400, 152.064], ["M9", 180.400, 158.064], ["M9", 185.600, 146.064],
    ["M9", 185.600, 152.064], ["M9", 185.600, 158.064], ["M9", 34.800, 173.712], ["M9", 34.800, 179.712],
    ["M9", 34.800, 185.712], ["M9", 40.000, 173.712], ["M9", 40.000, 179.712], ["M9", 40.000, 185.712],
    ["M9", 45.200, 173.712], ["M9", 45.200, 179.712], ["M9", 45.200, 185.712], ["M9", 92.000, 173.712],
    ["M9", 92.000, 179.712], ["M9", 92.000, 185.712], ["M9", 97.200, 173.712], ["M9", 97.200, 179.712],
    ["M9", 97.200, 185.712], ["M9", 102.400, 173.712], ["M9", 102.400, 179.712], ["M9", 102.400, 185.712],
    ["M9", 149.200, 173.712], ["M9", 149.200, 179.712], ["M9", 149.200, 185.712], ["M9", 154.400, 173.712],
    ["M9", 154.400, 179.712], ["M9", 154.400, 185.712], ["M9", 201.200, 173.712], ["M9", 201.200, 179.712],
    ["M9", 201.200, 185.712], ["M9", 206.400, 173.712], ["M9", 206.400, 179.712], ["M9", 206.400, 185.712],
    ["M9", 211.600, 173.712], ["M9", 211.600, 179.712], ["M9", 211.600, 185.712], ["M9", 8.800, 201.360],
    ["M9", 8.800, 207.360], ["M9", 8.800, 213.360], ["M9", 14.000, 201.360], ["M9", 14.000, 207.360],
    ["M9", 14.000, 213.360], ["M9", 19.200, 201.360], ["M9", 19.200, 207.360], ["M9", 19.200, 213.360],
    ["M9", 66.000, 201.360], ["M9", 66.000, 207.360], ["M9", 66.000, 213.360], ["M9", 71.200, 201.360],
    ["M9", 71.200, 207.360], ["M9", 71.200, 213.360], ["M9", 118.000, 201.360], ["M9", 118.000, 207.360],
    ["M9", 118.000, 213.360], ["M9", 123.200, 201.360], ["M9", 123.200, 207.360], ["M9", 123.200, 213.360],
    ["M9", 128.400, 201.360], ["M9", 128.400, 207.360], ["M9", 128.400, 213.360], ["M9", 175.200, 201.360],
    ["M9", 175.200, 207.360], ["M9", 175.200, 213.360], ["M9", 180.400, 201.360], ["M9", 180.400, 207.360],
    ["M9", 180.400, 213.360], ["M9", 185.600, 201.360], ["M9", 185.600, 207.360], ["M9", 185.600, 213.360]
]
