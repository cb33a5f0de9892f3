[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[mode]]
name = "func"
sdc = ["constraints/bsm_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bsm_bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/bsm_jtag.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bsm_capture.sdc"]

[timing]
max_delay_ns = 50.0

# The block's reset also takes the scan-exit hold, whose synchroniser's second stage and done flag
# therefore clear the BIST start synchroniser too.
[[crossing]]
scheme = "synchroniser"
from = ["u_tap*start*"]
gated_by = ["u_scan_exit.done", "u_scan_exit.u_test_sync.q"]
reason = "the BIST start bit, loaded only under the BIST instruction, enters the clk domain through a two-flop synchroniser whose flops reset to 1, and the block's reset that clears it joins the scan-exit hold"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist*done*"]
reason = "BIST done enters the tck domain through the TAP's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bist*fail_out*"]
reason = "the fail bits are stable once done is set, and the TAP captures them as all ones until its synchronised done is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "jtag"]
reason = "rst_n passes the two flops of the reset synchroniser, whose second stage gives both the block's reset and the port gates' reset, and every clk flop takes the synchronised reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in shift and capture the tester drives rst_n in step with clk, and the reset synchroniser's flops lie on the chains"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP controller, the instruction register and the start bit asynchronously as IEEE 1149.1 allows, and is released while tck is stopped or TMS is high"

[[crossing]]
scheme = "other"
from = ["u_tap*"]
to = ["scan_out*"]
reason = "the chain that ends in the TAP's flops drives its scan_out pin from tck; scan outputs carry data only in shift, where the tester runs clk and tck in phase"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between branches of the clk tree that part at its first split and where it passes from clk to the TAP's tck flops; each sits beside the last flop before the crossing and takes its clock from a leaf of that flop's branch"
