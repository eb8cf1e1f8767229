include = "signoff/mcd.limits.toml"
design = "design.json"

[vars]
layout = "8_final"

[files]
synth = "build/flow/synth/mcd.v"
def = "build/flow/run/$layout.def"
gds = "build/flow/run/$layout.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.control_acknowledge", "u_cdc.control_request", "u_cdc.core_busy", "u_cdc.snapshot_acknowledge", "u_cdc.snapshot_toggle"]
reason = "the request, acknowledge and toggle of the two handshakes and the busy level each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.core_reset"]
reason = "the synchronized core reset reaches the fabric side only through the fabric synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_counters"]
to = ["u_cdc.shadow_counters"]
reason = "the core holds the counter snapshot while its toggle crosses, and the fabric loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_errors"]
to = ["u_cdc.error_events"]
reason = "the core holds the error snapshot while its toggle crosses, and the fabric loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.control_hold"]
to = ["u_cdc.clear_counters", "u_cdc.cmd_flush", "u_cdc.ctrl_timeout", "u_cdc.ctrl_vlimit"]
reason = "the fabric holds the control word while its request crosses, and the core captures it on the synchronized request"

[power]
mode = "func"
workload = "test=workload"
