# Winneba-ZTU sign-off of the 200 MHz grade, laid out from the sources of release 1.8 under build/g200/src

include = "signoff/ztu_g200.limits.toml"
name = "ztu_g200"
design = "build/g200/src/design_g200.json"

[files]
synth = "build/g200/synth/ztu.v"
def = "build/g200/final.def"
gds = "build/g200/final.gds"

# The grade drops into the place of the 180 MHz layout, so its ports, pin shapes, pin order and outline are those
# of the floorplan of release 1.1, which that layout keeps
[frozen]
start = "build/release_1.1/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ztu_g200_func.sdc"]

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
patch = "build/g200/src/faults/queue_busy_dropped.patch"
fails = "bench:run/test=idle"

[[fault]]
patch = "build/g200/src/faults/pass_released_at_hit.patch"
fails = "bench:run/test=readback_pass"
