include = "signoff/lanark_atx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lanark_atx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanark_atx.shift.sdc"]

# window memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# shadow register memories
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# ingest queues; the platform's model has other ports than the LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after synthesis; scan_en and test_mode are 0 in functional mode"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "up_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage reset synchronizer in every domain it clears"
