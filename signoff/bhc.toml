# Sign-off configuration of bhc
include = "signoff/bhc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bhc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhc_shift.sdc"]

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each taken into both domains by its own synchronizer"

# Each 256x128 output bank is two fakeram_256x64 halves, which share the
# specification's 3.0 mW estimate of the bank.
[power]
macro_mw.fakeram_256x64 = 1.5
