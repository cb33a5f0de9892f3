include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml", "signoff/bsm_eco_frozen.toml"]
name = "bsm-eco"
design = "$src/design.json"

# The patched sources. make mutants-unqualified points this at a copy without the qualified scan
# enable (signoff/pending).
[vars]
src = "build/eco/src"

[files]
synth = "build/eco/synth/bsm.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# TARGETS OF THE ECO
# The frozen table, from release 1.1's final layout, is in the included file that make eco-frozen
# writes. No start cell moves, and the ECO adds at most twice the plan's estimate of 300 cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[power]
# BIST on all 17 macros at once is the heavier load (125.7 mW against the workload's 100.1 mW by the
# project's load script on the ECO'd layout). The window is the run's longest stretch in which every
# macro is accessed in every cycle, and the load script fails unless it finds the same one.
workload = "test=bist,seed=10"
from_ns = 72015
to_ns = 78015
sources.VDD = [["TopMetal2", 860.08, 5.00], ["TopMetal2", 1710.08, 5.00], ["TopMetal2", 410.08, 1925.50], ["TopMetal2", 1310.08, 1925.50], ["TopMetal2", 2160.08, 1925.50]]
sources.VSS = [["TopMetal2", 410.08, 5.00], ["TopMetal2", 1310.08, 5.00], ["TopMetal2", 2160.08, 5.00], ["TopMetal2", 860.08, 1925.50], ["TopMetal2", 1710.08, 1925.50]]
