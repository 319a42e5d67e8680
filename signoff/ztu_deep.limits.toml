# Winneba-ZTU deep-history derivative sign-off limits
# The 180 MHz block with 1024-segment history banks: clocks, uncertainties, port budgets and goals as in the
# 180 MHz grade, within the 180 MHz grade's die area

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 33,000
cells = 66000

[limits]
ir_drop_pct = 2.5

# Metal1 to Metal5 for signals, TopMetal1 the block's grid top, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 5.555
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = ["clk_seg"]
modes = ["func"]
period_ns = 11.11
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_q"]
modes = ["func"]
period_ns = 22.22
uncertainty_ns = [0.05, 0.60]

# Scan shift clock from the test pad
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.50]

# Divider phase outputs, launched on clk_smp
[[timing.port]]
name = ["seg_phase*", "reg_phase*"]
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 20

# Sample bus from the adjacent capture block
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

# Segment stream and trigger qualifier on clk_seg
[[timing.port]]
name = ["seg_*", "trig_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Timestamp and readback ports on clk_q
[[timing.port]]
name = ["ts_*", "rb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Register port on clk_q
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock, reset and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port against scan_clk in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput at the finest decimation, segments per channel per clk_seg cycle
[[goal]]
figure = "bench_segment_rate"
min = 1.0

# Trigger latency in clk_smp periods, at most 12 to the launching edge
[[goal]]
figure = "bench_trigger_latency"
max = 12

# Outline of the derivative: at most the die area of the 180 MHz grade (1352.16 x 2018.52 um, 2,729,362 um2); its
# aspect may differ from that grade's where the six macros can't stand in that outline with routable channels
[[goal]]
figure = "die_area_um2"
max = 2730000
