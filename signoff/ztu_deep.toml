# Winneba-ZTU sign-off of the deep-history derivative, the 180 MHz block with 1024-segment history banks in its own
# outline under build/deep

include = "signoff/ztu_deep.limits.toml"
name = "ztu_deep"
design = "build/deep/src/design.json"

# Continuous integration reads the placed layout with -D layout=place
[vars]
layout = "final"

[files]
synth = "build/deep/synth/ztu.v"
def = "build/deep/$layout.def"
gds = "build/deep/final.gds"

# The derivative keeps the ports of the 180 MHz layout and each pin's edge and order along it, as the floorplan of
# release 1.1 gives them, while the outline and pin shapes are its own. Its one new port is the tenth readback
# address bit. The start is that floorplan with its banks named as the 1024-word master (make deep-frozen-start), so
# that it reads with this design's macros.
[frozen]
start = "build/deep/frozen_start.def"
keep = ["ports", "pin_order"]
except = ["rb_req_addr[9]", "rb_req_addr[8]"]
reason = "the derivative has the ports and pin order on each edge of the 180 MHz layout, in its own outline, and adds rb_req_addr[9] just west of rb_req_addr[8] for the 1024-segment history, which makes the new pin the only one whose neighbour changes: rb_req_addr[8] now follows it instead of ts_data[50]"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ztu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ztu_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset clears every synchronizer chain at once and is released through them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n", "rst_seg_n", "rst_q_n"]
modes = ["func"]
reason = "each domain reset enters a two-flop synchronizer on the free branch"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the synchronizers and clears every domain directly; the domain reset pins only feed synchronizer data, timed against scan_clk"

# Power
[power]
workload = "test=workload"

# Faults for the bench checks that no mutant draw reaches
[[fault]]
patch = "build/deep/src/faults/queue_busy_dropped.patch"
fails = "bench:run/test=idle"

[[fault]]
patch = "build/deep/src/faults/pass_released_at_hit.patch"
fails = "bench:run/test=readback_pass"
