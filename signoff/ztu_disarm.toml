# Winneba-ZTU sign-off of release 1.4 at 180 MHz, the metal-only change that lets trig_en end a holdoff, on the layout
# of release 1.2

include = "signoff/ztu.limits.toml"
name = "ztu-disarm"
design = "build/disarm/src/design.json"

# The equivalence run before routing reads the patched layout with -D layout=patched
[vars]
layout = "final"

[files]
synth = "build/disarm/synth/ztu.v"
def = "build/disarm/$layout.def"
gds = "build/disarm/final.gds"

# The change keeps every cell of release 1.2 in its place, fill included, its clock tree and Metal5 with all above it
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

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
patch = "build/disarm/src/faults/queue_busy_dropped.patch"
fails = "bench:run/test=idle"

[[fault]]
patch = "build/disarm/src/faults/pass_released_at_hit.patch"
fails = "bench:run/test=readback_pass"
