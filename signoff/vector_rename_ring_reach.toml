include = "signoff/vector_rename.limits.toml"
name = "vector_rename_ring_reach"
design = "eco/ring_reach/design.json"
patience = 4

# Release 1.1: the ring reach ECO on release 1.0's routed database
[files]
synth = "build/ring_reach/flow/1_synth.v"
odb = "build/ring_reach/flow/10_ring_reach.odb"
gds = "build/ring_reach/flow/10_ring_reach.gds"

[[rebuilt]]
committed = "views/ring_reach/vector_rename.lef"
built = "build/ring_reach/views_build/views/vector_rename.lef"

[[rebuilt]]
committed = "views/ring_reach/vector_rename_*.lib"
built = "build/ring_reach/views_build/views/vector_rename_*.lib"

# What the ECO keeps of release 1.0's layout
[frozen]
start = "build/flow/9_eco_vt.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
  "_156316_",
  "_156317_",
  "_156328_",
  "_156558_",
  "_156559_",
  "_156560_",
  "_156561_",
  "_156562_",
  "_156563_",
  "_156565_",
  "_156566_",
  "_156567_",
  "_156568_",
  "_156569_",
  "_156570_",
  "_156571_",
  "_156572_",
  "_156573_",
  "_156574_",
  "_156575_",
  "_156576_",
  "_156577_",
  "_156578_",
  "_156579_",
  "_156580_",
  "_156582_",
  "_156583_",
  "_156584_",
  "_156585_",
  "_156586_",
  "_156587_",
  "_156588_",
  "_156589_",
  "_156590_",
  "_156591_",
  "_156592_",
  "_156594_",
  "_156596_",
  "_156597_",
  "_156598_",
  "_156599_",
  "_156600_",
  "_156602_",
  "_156603_",
  "_156604_",
  "_156606_",
  "_156607_",
  "_156608_",
  "_156609_",
  "_156610_",
  "_156611_",
  "_156612_",
  "_156613_",
  "_156614_",
  "_156616_",
  "_156617_",
  "_156618_",
  "_156619_",
  "_156620_",
  "_156621_",
  "_156622_",
  "_156623_",
  "_156624_",
  "_156626_",
  "_156627_",
  "_156628_",
  "_156629_",
  "_156630_",
  "_156631_",
  "_156632_",
  "_156633_",
  "_156634_",
  "_156636_",
  "_156637_",
  "_156638_",
  "_156639_",
  "_156640_",
  "_156641_",
  "_156642_",
  "_156644_",
  "_156645_",
  "_156646_",
  "_156647_",
  "_156648_",
  "_156649_",
  "_156650_",
  "_156651_",
  "_156653_",
  "_156654_",
  "_156655_",
  "_156656_",
  "_156657_",
  "_156658_",
  "_156660_",
  "_156661_",
  "_156662_",
  "_156663_",
  "_156665_",
  "_156666_",
  "_156667_",
  "_156668_",
  "_156670_",
  "_156671_",
  "_156672_",
  "_156673_",
  "_156674_",
  "_156675_",
  "_156676_",
  "_156677_",
  "_156678_",
  "_156680_",
  "_156681_",
  "_156682_",
  "_156683_",
  "_156684_",
  "_156686_",
  "_156687_",
  "_156688_",
  "_156689_",
  "_156690_",
  "_156691_",
  "_156692_",
  "_156693_",
  "_156694_",
  "_156695_",
  "_156696_",
  "_156697_",
]
reason = "gates of release 1.0's output packet D logic that drive nothing once the D pins take the patched cone"

# Goals of the ECO, derived from the patch before it ran (runs/r09_ring_reach.rst).
# The patched synthesis gives the output packet register a cone of 188 cells
# on 63 register outputs, and no repair is planned. The route takes the 188
# new nets and 82 start nets whose pins change, 270 in all, and the bound
# allows as many again for neighbours that the route releases.
[[goal]]
figure = "cells_added"
min = 188
max = 188

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 540

# Faults of the ring node, each caught by the ring checks of the patched bench
[[fault]]
patch = "tests/cases/ring_reach_faults/low_hops_only.patch"
fails = "bench:run/test=reset_ring,ring_hops,ring_replay,ring_reset_hops"

[[fault]]
patch = "tests/cases/ring_reach_faults/no_borrow.patch"
fails = "bench:run/test=reset_ring,ring_hops,ring_replay,ring_reset_hops"

[[fault]]
patch = "tests/cases/ring_reach_faults/answer_high_hops.patch"
fails = "bench:run/test=reset_ring,ring_hops,ring_replay,ring_reset_hops"

[[fault]]
patch = "tests/cases/ring_reach_faults/address_four_bits.patch"
fails = "bench:run/test=reset_ring,ring_hops,ring_replay,ring_reset_hops"

[[fault]]
patch = "tests/cases/ring_reach_faults/write_echo_lost.patch"
fails = "bench:run/test=reset_ring,ring_hops,ring_replay,ring_reset_hops"

[[fault]]
patch = "tests/cases/ring_reach_faults/reset_keeps_output.patch"
fails = "bench:run/test=reset_ring,ring_hops,ring_replay,ring_reset_hops"


# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with our own simulation models
[[macro]]
name = "fakeregfile_32x46"
model = ["build/ring_reach/src/rtl/macro_models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/ring_reach/src/rtl/macro_models/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by placement"

# allowed structures
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the scan lockup latch between the ring flops and the core flops of chain 7, which holds the ring's bit through ring_clk high"

[[allow]]
what = "constant_output"
names = ["uop_data[77]", "uop_data[87]"]
reason = "bit 7 of the tags of source slots 2 and 3: at PHYS_REGS = 96 a tag has 7 bits in its 8-bit field, and these two slots carry nothing else"

[[allow]]
what = "unread_input"
names = ["dispatch_instr[135]", "dispatch_instr[273]", "dispatch_instr[411]", "dispatch_instr[549]"]
reason = "bit 135 of each lane's instruction is reserved, must be zero and is ignored (Interface of vector_rename, instruction format)"

# clock-domain crossings between core_clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_reg"]
reason = "the raw core reset, asynchronous, into its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage_reg"]
reason = "the raw ring reset, asynchronous, into its two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_running_reg", "u_ring.count_acknowledge_reg", "u_ring.count_request_reg", "u_ring.mode_toggle_reg", "u_ring.ring_running_reg", "u_ring.u_core_running_sync.second_stage[0]_reg", "u_ring.u_ring_running_sync.second_stage[0]_reg"]
reason = "single-bit levels and toggles of the ring handshakes, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_queue_count[*]_reg", "u_ring.held_log_count[*]_reg", "u_ring.held_free_count[*]_reg"]
to = ["u_ring.queue_copy[*]_reg", "u_ring.log_copy[*]_reg", "u_ring.free_copy[*]_reg"]
reason = "counts held in the core domain until the ring acknowledges, sampled by the ring once the synchronised acknowledge shows them stable"

[[crossing]]
scheme = "qualified"
from = ["u_ring.mode_held[*]_reg"]
to = ["u_ring.dispatch_hold_reg", "u_ring.rename_width[*]_reg"]
reason = "the MODE word held in the ring domain, taken by the core when the synchronised toggle shows that it changed"
