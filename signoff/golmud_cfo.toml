include = "signoff/golmud_cfo.limits.toml"
design = "build/$sources/design.json"
patience = 4

# Release 1.4: the copy in build/src that make sources writes, the 1.0 RTL and bench with the patches of eco/.
# sources = bench_1_3 runs the bench of 1.4 on the RTL of 1.3.
[vars]
sources = "src"

[files]
synth = "build/flow/synth.v"
def = "build/flow/eco.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/golmud_cfo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/golmud_cfo_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[allow]]
what = "constant_output"
names = ["o_mac_rpt_data[63]"]
reason = "the report's reserved bit 63 is 0 by the interface specification"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, added in the layout where a chain passes from one clock tree to the next; each is clocked from the tree that launches and feeds only a scan input"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_dsp.u_target.ack", "u_ring.u_dsp.u_target.ready", "u_ring.u_h.u_target.ack", "u_ring.u_h.u_target.ready", "u_ring.u_node.dsp_request", "u_ring.u_node.h_request"]
reason = "four-phase handshake between clk_ring and clk_dsp or clk_h; request, acknowledge and ready each pass a two-flop cfo_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_dsp.u_target.rdata", "u_ring.u_h.u_target.rdata"]
to = ["u_ring.u_node.result_data"]
reason = "read data held by the domain side while its acknowledge is up; the ring node takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.access_address", "u_ring.u_node.access_wdata", "u_ring.u_node.access_write"]
reason = "address, data and direction held by the ring node while its request is up; the domain side takes them only after the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n"]
to = ["u_resets.u_sync_dsp.stage_first", "u_resets.u_sync_dsp.stage_second"]
reason = "outside reset, asserted asynchronously and released through cfo_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_h_n"]
to = ["u_resets.u_sync_h.stage_first", "u_resets.u_sync_h.stage_second"]
reason = "outside reset, asserted asynchronously and released through cfo_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_q_n"]
to = ["u_resets.u_sync_q.stage_first", "u_resets.u_sync_q.stage_second"]
reason = "outside reset, asserted asynchronously and released through cfo_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_resets.u_sync_ring.stage_first", "u_resets.u_sync_ring.stage_second"]
reason = "outside reset, asserted asynchronously and released through cfo_reset_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the 32 chains are added in the layout; functional mode holds scan_en and test_mode at 0"

# HAND-OFF VIEWS
# The views that integration receives, committed in views/ and built again by make views-handoff.
[[rebuilt]]
committed = "views/golmud_cfo.lef"
built = "build/flow/handoff/golmud_cfo.lef"

[[rebuilt]]
committed = "views/golmud_cfo_*.lib"
built = "build/flow/handoff/golmud_cfo_*.lib"

[[rebuilt]]
committed = "views/golmud_cfo_*.sdc"
built = "build/flow/handoff/golmud_cfo_*.sdc"

[[rebuilt]]
committed = "views/pin_order.txt"
built = "build/flow/handoff/pin_order.txt"
