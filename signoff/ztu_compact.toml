# Winneba-ZTU sign-off of the compact derivative, the 180 MHz block with the function of release 1.4 in its own
# smaller outline under build/compact

include = "signoff/ztu_compact.limits.toml"
name = "ztu_compact"
design = "build/compact/src/design.json"

# Continuous integration reads the placed layout with -D layout=place
[vars]
layout = "final"

[files]
synth = "build/compact/synth/ztu.v"
def = "build/compact/$layout.def"
gds = "build/compact/final.gds"

# The derivative drops into a smaller slot, so it keeps the ports of the 180 MHz layout and each pin's edge and
# order along it, as the floorplan of release 1.1 gives them, while the outline and pin shapes are its own
[frozen]
start = "build/release_1.1/floorplan.def"
keep = ["ports", "pin_order"]
reason = "the derivative has the same ports and pin order on each edge as the 180 MHz layout, in a smaller outline"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ztu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ztu_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
patch = "build/compact/src/faults/queue_busy_dropped.patch"
fails = "bench:run/test=idle"

[[fault]]
patch = "build/compact/src/faults/pass_released_at_hit.patch"
fails = "bench:run/test=readback_pass"
