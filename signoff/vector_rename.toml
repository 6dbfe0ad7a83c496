include = "signoff/vector_rename.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_eco_vt.odb"
gds = "build/flow/9_eco_vt.gds"

# hand-off views, committed and built again by every whole run
[[rebuilt]]
committed = "views/vector_rename.lef"
built = "build/flow/views/vector_rename.lef"

[[rebuilt]]
committed = "views/vector_rename_*.lib"
built = "build/flow/views/vector_rename_*.lib"

# Faults of the ring node, each caught by the ring checks of the bench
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
model = ["rtl/macro_models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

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
