include = "signoff/golmud_cfo.limits.toml"
name = "golmud_cfo-eco"
design = "build/eco/$sources/design.json"
patience = 4

# The design is the copy with both patches of eco/; sources = bench_only runs the new bench on the 1.0 RTL.
[vars]
sources = "src"

[files]
synth = "build/eco/flow/synth.v"
def = "build/eco/flow/eco.def"
gds = "build/eco/flow/final.gds"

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

# ECO
# The 1.0 layout that the ECO starts from. Only the gates of the old next-state logic of the descriptor
# ready leave it; the new cone's gates are added around locked cells, and no clock tree cell changes.
[frozen]
start = "build/flow/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_163530_", "_163583_", "_163584_", "_163585_", "_172689_", "_180186_"]
reason = "gates of the 1.0 next-state logic of u_estimator.desc_ready, which drive nothing once the ECO's cone drives the register's D, and are removed"

# Goals from the synthesized patch (build/eco/flow/reports/functional_cones.txt): one register changes, its
# new cone has 22 gates and its old one 18, so at most 22 cells come in, at most 18 go, none is resized or
# moved. The patch touches 43 nets (22 new, 20 leaves of the cone and the register's D); the goal allows as
# many again for neighbours that the router moves aside.
[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_removed"
max = 18

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 86

# HAND-OFF VIEWS
# The views that integration receives, committed in views/ and built again by make eco-views.
[[rebuilt]]
committed = "views/golmud_cfo.lef"
built = "build/eco/flow/handoff/golmud_cfo.lef"

[[rebuilt]]
committed = "views/golmud_cfo_*.lib"
built = "build/eco/flow/handoff/golmud_cfo_*.lib"

[[rebuilt]]
committed = "views/golmud_cfo_*.sdc"
built = "build/eco/flow/handoff/golmud_cfo_*.sdc"

[[rebuilt]]
committed = "views/pin_order.txt"
built = "build/eco/flow/handoff/pin_order.txt"
