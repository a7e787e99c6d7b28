include = "signoff/abomey_iqp.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ transfers are treated alike, and no register has a field in bit 31"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_toggle_reg", "u_cdc.busy_level_reg", "u_cdc.command_toggle[*]_reg", "u_cdc.core_link_up_reg", "u_cdc.event_toggle[*]_reg", "u_cdc.request_toggle_reg"]
reason = "request, acknowledge, command and event toggles and the busy and link levels each enter a two-flop iqp_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage_reg"]
reason = "the asynchronous core reset enters a two-flop synchronizer with the raw reset on D"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_cdc.fabric_clear_reg", "u_reset_sync.u_sync.q_reg"]
reason = "each domain's reset reaches the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_addr[*]_reg", "u_cdc.hold_write_reg", "u_cdc.hold_wdata[*]_reg"]
reason = "the request holding register changes only while no request is outstanding and is read after the synchronized request toggle; an assertion holds it from request to acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_data[*]_reg", "u_cdc.response_error_reg"]
reason = "the response holding register is written before the acknowledge toggle and read after it is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.run_offset[*]_reg", "u_ahb_regs.run_step[*]_reg", "u_ahb_regs.run_iterations[*]_reg"]
reason = "the run settings are copied, with no reset, at the hclk edge that sends the trigger toggle and change only at a later trigger, which waits for BUSY to fall; the core samples them on the synchronized trigger toggle, and an assertion holds them stable there"
