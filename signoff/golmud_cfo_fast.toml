include = "signoff/golmud_cfo_fast.limits.toml"
design = "build/fast/src/design.json"
patience = 4

# The 12.5 GBd grade: the sources of release 1.1 (the 1.0 RTL with the patches of eco/) built by
# make GRADE=fast at clk_dsp 1.5625 GHz, with its own design description (the bench at 0.640 ns),
# constraints and build folder.
# flow = another build folder judges a trial layout of the grade.
[vars]
flow = "build/fast/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/eco.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/golmud_cfo_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/golmud_cfo_fast_shift.sdc"]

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

# FOOTPRINT
# The grade drops into the slot of releases 1.0 to 1.4, which share ports, pins, pin order and outline. The
# layout of 1.4 that make builds in build/flow stands for them. Everything inside the outline is the grade's.
[frozen]
start = "build/flow/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the spine slot of releases 1.0 to 1.4: same ports, pin positions, pin order and outline as their layouts; cells, tree and routing are the grade's own"
