# Sagamore-PRX sign-off settings of both speed grades

include = ["flow/power_sources.toml"]

# The timing audit walks each of the 2,700 ports in every mode and corner. On
# the first routed layout it had reached the last source port after the
# 60 minutes that the default allows, so every time-out is doubled again.
patience = 6

# Port budgets beyond the specification's: clocks and resets carry its
# driver, the scan ports are timed like the source ports in functional mode,
# and the functional ports keep their budgets in shift mode.
[[timing.port]]
name = "gclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "grst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rrst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "src*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ras*_credit"
modes = ["shift"]
input_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ras*"
modes = ["shift"]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The register file macro, with the project's 1R1W model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["grst_n", "rrst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["grst_n", "rrst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and scan shifts through their flops, so the resets reach registers directly in shift mode"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level"]
reason = "the request level crosses into gclk through the two-flop synchronizer u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "the acknowledge level crosses into rclk through the two-flop synchronizer u_regs.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "held from the access's acceptance until its acknowledge has dropped; gclk reads them only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response"]
reason = "loaded at the gclk edge that raises the acknowledge and held until the request drops; rclk captures it only when the synchronized acknowledge arrives"

# Unread inputs and constant outputs
[[allow]]
what = "unread_input"
names = ["src*_side"]
reason = "the source sideband repeats header fields, and the raster port rebuilds it from the stored header"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the two low byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[19]", "reg_wdata[23]", "reg_wdata[27]", "reg_wdata[31]"]
reason = "bit 4e+3 of a map word reads 0 and ignores writes, and no other register has bits 19, 23, 27 or 31"

[[allow]]
what = "constant_output"
names = ["ras*_side[24]", "ras*_side[25]", "ras*_side[26]", "ras*_side[27]", "ras*_side[28]", "ras*_side[29]", "ras*_side[30]"]
reason = "bits 30:24 of the beat sideband are 0 in the beat format"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the gclk domain to the rclk domain, added by the scan stitching"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; functional mode holds scan_en and test_mode at 0"

# Power
# The grid is fed at points on the M9 straps, 40 um apart along each strap, as
# the parent's bumps would feed it. The points are in the included feed-point
# file, which the floorplan writes from its straps.
[power]
mode = "func"
