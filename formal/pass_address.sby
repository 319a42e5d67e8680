# Pass start address proof

[tasks]
address
sample

[options]
mode prove
multiclock on
# Induction over 12 steps (six clk_seg cycles) spans the settings tree, the candidate and the first read, and a proof
# by induction is unbounded. Each task stops at 9 minutes, and a stop counts as not proved.
depth 12
timeout 540

[engines]
smtbmc yices

[script]
read_slang --top ztu_zone_eval_probe --top ztu_trigger_probe cells.sv ztu_clock_gate.sv ztu_zone_eval.sv ztu_trigger.sv pass_address_probes.sv
# Read the properties with the built-in reader, which takes the formal global clock
read_verilog -formal -sv pass_address.sv
address: prep -top ztu_pass_address
sample: prep -top ztu_trigger_sample

[files]
# Paths are from the checkout, where make runs the proof. ZTU_PASS_RTL may name other copies of the RTL.
formal/cells.sv
formal/pass_address_probes.sv
formal/pass_address.sv
--pycode-begin--
import os
given = os.environ.get("ZTU_PASS_RTL", "").split()
for name in ["ztu_clock_gate.sv", "ztu_zone_eval.sv", "ztu_trigger.sv"]:
    found = [path for path in given if os.path.basename(path) == name]
    if given and not found:
        raise FileNotFoundError(f"{name} is not among the files in ZTU_PASS_RTL")
    output(found[0] if found else "build/deep/src/rtl/" + name)
--pycode-end--
