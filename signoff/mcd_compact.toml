include = "signoff/mcd_compact.limits.toml"
design = "design_1g.json"

# The compact derivative: the 1 GHz grade's netlist, built once in build/flow and shared, on its
# own floorplan and layout in build/flow-compact (make signoff-compact)

# Allow each tool three times its time-out, because the gate-level runs of the idle test take
# up to 34 minutes on the final netlist while other jobs share the machine, and a default
# time-out of 20 minutes cut two of them off at 1 GHz
patience = 3

[vars]
flow = "build/flow-compact"
layout = "8_final"

[files]
synth = "build/flow/synth/mcd.v"
def = "$flow/run/$layout.def"
gds = "$flow/run/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g.sdc"]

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
from = ["u_cdc.snapshot_idle"]
to = ["u_cdc.idle_event"]
reason = "the core holds the idle flag with the counter snapshot while its toggle crosses, and the fabric loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.control_hold"]
to = ["u_cdc.clear_counters", "u_cdc.cmd_flush", "u_cdc.ctrl_timeout", "u_cdc.ctrl_vlimit"]
reason = "the fabric holds the control word while its request crosses, and the core captures it on the synchronized request"

[power]
mode = "func"
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["trap_data[217]", "trap_data[218]", "trap_data[219]", "trap_data[220]", "trap_data[221]", "trap_data[222]", "trap_data[223]", "trap_data[224]", "trap_data[225]", "trap_data[226]", "trap_data[227]", "trap_data[228]", "trap_data[229]", "trap_data[230]", "trap_data[231]", "trap_data[232]", "trap_data[233]", "trap_data[234]", "trap_data[235]", "trap_data[236]", "trap_data[237]", "trap_data[238]", "trap_data[239]", "trap_data[240]", "trap_data[241]", "trap_data[242]", "trap_data[243]", "trap_data[244]", "trap_data[245]", "trap_data[246]", "trap_data[247]", "trap_data[248]", "trap_data[249]", "trap_data[250]", "trap_data[251]", "trap_data[252]", "trap_data[253]", "trap_data[254]", "trap_data[255]"]
reason = "bits 255:217 of the trapezoid beat are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["vtx_data[93]", "vtx_data[94]", "vtx_data[95]", "vtx_data[96]", "vtx_data[97]", "vtx_data[98]", "vtx_data[99]", "vtx_data[100]", "vtx_data[101]", "vtx_data[102]", "vtx_data[103]", "vtx_data[104]", "vtx_data[105]", "vtx_data[106]", "vtx_data[107]", "vtx_data[108]", "vtx_data[109]", "vtx_data[110]", "vtx_data[111]", "vtx_data[112]", "vtx_data[113]", "vtx_data[114]", "vtx_data[115]", "vtx_data[116]", "vtx_data[117]", "vtx_data[118]", "vtx_data[119]", "vtx_data[120]", "vtx_data[121]", "vtx_data[122]", "vtx_data[123]", "vtx_data[124]", "vtx_data[125]", "vtx_data[126]", "vtx_data[127]"]
reason = "bits 127:93 of the vertex beat are reserved and ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]"]
reason = "the register bank takes word accesses only and ignores haddr[1:0], tells a transfer from IDLE and BUSY by htrans[1] alone, and has no register field in hwdata bits 15:11"
