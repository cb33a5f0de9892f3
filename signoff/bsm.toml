include = ["signoff/bsm.limits.toml", "signoff/bsm_common.toml"]
design = "$src/design.json"

# The sources' folder. make mutants-unqualified points it at a copy without the qualified scan enable.
[vars]
src = "."

# The clock-gating rules of the plan, checked inside the design: a fit-lane stage's gate is open in reset and
# follows the stage before it, and every lane gate is shut once the streams stop. At the SRAM macros' pins it
# also checks that every macro takes March C- over its own depth in each finished BIST run, that a frame buffer
# never writes in two consecutive cycles and that a calibration table is written from word 0 up. It reaches
# into the design's hierarchy, so it is a bench of its own.
[[extra_bench]]
top = "bsm_tb"
files = ["$src/tb/bsm_tb_pkg.sv", "$src/tb/bsm_tb.sv", "$src/tests/gating/bsm_gate_probe.sv"]
plusargs = ["+test=workload +seed=1", "+test=resets +seed=8", "+test=jtag +seed=11"]

[files]
synth = "build/synth/L2/bsm.v"
def = "build/flow/L2/final.def"
gds = "build/flow/L2/final.gds"

[[crossing]]
scheme = "static"
from = ["u_tap*instruction[*"]
reason = "test_mode is decoded from the unscanned instruction register. The tracker and the scan-exit hold take it through two-flop synchronisers; at its fall it asserts the block's reset at once through the reset roots, and the hold keeps that reset for 34 synchronised cycles before it releases on a clk edge; at the clock gates and the outputs it acts only while the IR holds SCAN_MODE"

[power]
# BIST on all 17 macros at once is the heavier load (125.7 mW against the workload's 100.1 mW by the
# project's load script in release 1.1). The window is the run's longest stretch in which every macro
# is accessed in every cycle. The load script finds it again in the same simulation at every make
# signoff and fails unless it equals these numbers within a clock period, so a bench change cannot
# move it unseen.
workload = "test=bist,seed=10"
from_ns = 72015
to_ns = 78015
sources.VDD = [["TopMetal2", 860.08, 5.00], ["TopMetal2", 1710.08, 5.00], ["TopMetal2", 410.08, 1925.50], ["TopMetal2", 1310.08, 1925.50], ["TopMetal2", 2160.08, 1925.50]]
sources.VSS = [["TopMetal2", 410.08, 5.00], ["TopMetal2", 1310.08, 5.00], ["TopMetal2", 2160.08, 5.00], ["TopMetal2", 860.08, 1925.50], ["TopMetal2", 1710.08, 1925.50]]
