include = "signoff/mcd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mcd.v"
def = "build/flow/run/6_final.def"
gds = "build/flow/run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asserted at any time and reaches the core only through the two flops of the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test mode takes the core reset past the first synchronizer flop, and the tester drives it in step with the core clock"

[power]
mode = "func"
