include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml"]
name = "bsm-eco"
design = "$src/design.json"

# The patched sources. make mutants-unqualified points this at a copy without the qualified scan
# enable (signoff/pending).
[vars]
src = "build/eco/src"

# The clock-gating rules of the plan, checked inside the design: a fit-lane stage's gate is open in reset and
# follows the stage before it, and every lane gate is shut once the streams stop. It reaches into the design's
# hierarchy, so it is a bench of its own.
[[extra_bench]]
top = "bsm_tb"
files = ["$src/tb/bsm_tb_pkg.sv", "$src/tb/bsm_tb.sv", "$src/tests/gating/bsm_gate_probe.sv"]
plusargs = ["+test=workload +seed=1", "+test=resets +seed=8", "+test=jtag +seed=11"]

[files]
synth = "build/eco/synth/bsm.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[[crossing]]
scheme = "static"
from = ["u_tap*instruction[*"]
reason = "test_mode is decoded from the unscanned instruction register. The tracker and the scan-exit hold take it through two-flop synchronisers; at its fall it asserts the block's reset at once through the reset roots, and the hold keeps that reset for 34 synchronised cycles before it releases on a clk edge; at the clock gates and the outputs it acts only while the IR holds SCAN_MODE"

# The block's reset now also takes the scan-exit hold, whose synchroniser's second stage and done flag are
# spare flops 1560_918 and 1630_918, so they clear the BIST start synchroniser too.
[[crossing]]
scheme = "synchroniser"
from = ["u_tap*start*"]
gated_by = ["spare_1560_918_sdfrbpq_1_0", "spare_1630_918_sdfrbpq_1_0"]
reason = "the BIST start bit enters the clk domain through a two-flop synchroniser whose flops reset to 1, and the block's reset that clears it joins the scan-exit hold from release 2.1"

# METAL-ONLY ECO
# Release 2.0's final layout is the start. The used spares keep their names and places, so no cell
# may be added, removed, moved or resized, and only the wires and vias of the signal layers change.
[frozen]
start = "build/flow/L2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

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

[power]
# BIST on all 17 macros at once stays the heavier load on the ECO'd layout (the project's load script
# measures both at every make signoff). The load script fails unless it finds the same window in the
# same simulation.
workload = "test=bist,seed=10"
from_ns = 72015
to_ns = 78015
sources.VDD = [["TopMetal2", 860.08, 5.00], ["TopMetal2", 1710.08, 5.00], ["TopMetal2", 410.08, 1925.50], ["TopMetal2", 1310.08, 1925.50], ["TopMetal2", 2160.08, 1925.50]]
sources.VSS = [["TopMetal2", 410.08, 5.00], ["TopMetal2", 1310.08, 5.00], ["TopMetal2", 2160.08, 5.00], ["TopMetal2", 860.08, 1925.50], ["TopMetal2", 1710.08, 1925.50]]
