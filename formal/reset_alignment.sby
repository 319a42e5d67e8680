# Reset alignment proof

[options]
mode prove
multiclock on
timeout 60

[engines]
abc pdr

[script]
read_slang --top ztu_clock_gen --top ztu_reset_sync cells.sv ztu_sync.sv ztu_clock_gate.sv ztu_clock_mux.sv ztu_reset_sync.sv ztu_clock_gen.sv
# Read the properties with the built-in reader, which takes the formal global clock
read_verilog -formal -sv reset_alignment.sv
prep -top ztu_reset_alignment

[files]
# Paths are from the checkout, where make runs the proof. ZTU_ALIGNMENT_RTL may name other copies of the RTL.
formal/cells.sv
formal/reset_alignment.sv
--pycode-begin--
import os
given = os.environ.get("ZTU_ALIGNMENT_RTL", "").split()
for name in ["ztu_sync.sv", "ztu_clock_gate.sv", "ztu_clock_mux.sv", "ztu_reset_sync.sv", "ztu_clock_gen.sv"]:
    found = [path for path in given if os.path.basename(path) == name]
    if given and not found:
        raise FileNotFoundError(f"{name} is not among the files in ZTU_ALIGNMENT_RTL")
    output(found[0] if found else "rtl/" + name)
--pycode-end--
