# Pastelle-SA, revision compact: the lp RTL laid out in the chip's denser
# outline (make REVISION=compact)
include = "signoff/pastelle_sa_compact.limits.toml"
design = "designs/pastelle_sa_compact.json"

[files]
synth = "build/pastelle_sa_compact/synth.v"
def = "build/pastelle_sa_compact/final.def"
gds = "build/pastelle_sa_compact/final.gds"

# The constraints read the grade's clk period in ps (flow/grades.mk)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

# Memories: the kit's views with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched once the clock tree stands"

# Crossings between clk and ring_clk, and the asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters its own domain through a two-stage synchronizer, for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_request*", "u_ring.clear_request*", "u_cdc.core_commit_acknowledge*", "u_cdc.core_clear_acknowledge*", "u_cdc.sticky_status*"]
reason = "request, acknowledge and status levels, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_config*", "u_ring.clear_mask*"]
reason = "held by the ring while its request stands, and sampled by clk only after the request has crossed"

[[crossing]]
scheme = "static"
from = ["inst_id", "scan_en", "test_mode"]
reason = "inst_id is tied at the top level, scan_en and test_mode are held for the whole of each mode"

# Directed runs of the eco1 preload against the model, at the ports alone,
# so that mutants of the preload logic meet loads that it decides
[[extra_bench]]
top = "pastelle_preload_tb"
files = ["tb/pastelle_model.sv", "eco/pastelle_preload_tb.sv"]
defines = ["PORTS_ONLY"]
plusargs = ["+test=split", "+test=reset", "+test=full", "+test=gaps", "+test=other_scale", "+test=busy"]
