# The aoa_top configuration without its sources, layout files and [decks] table, which
# come from aoa_top.files.toml. Each sign-off configuration and its whole-deck variant adds
# the [decks] table.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[vars]
build = "build"               # -D build=... for another build folder
reports = "build/signoff"     # where the partition's whole run left its report

[[mode]]
name = "func"
sdc = ["constraints/aoa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoa_top_shift.sdc"]

[[macro]]
name = "aoa_part"
lef = "$build/aoa_part/aoa_part.lef"
gds = "$build/aoa_part/aoa_part.gds"
report = "$reports/aoa_part/report.json"
lib = { slow = "$build/aoa_part/aoa_part_slow.lib", typical = "$build/aoa_part/aoa_part_typ.lib", fast = "$build/aoa_part/aoa_part_fast.lib" }

[timing]
max_slew_ns = 0.75            # data nets, as the SDC's set_max_transition

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Shift: the samples keep their functional minimum of 1.0 ns, every other input starts
# at 0.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "desc_*", "res_*", "apb_*", "tbase_*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 16.0]


[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address bits are unused; an access starts at its setup phase (apb_psel) and is held by apb_pready, so the enable phase needs no decoding"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in the layout"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn", "tbase_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a reset synchronizer in its own domain and sampled by two-flop synchronizers in the others"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_base.gray*"]
reason = "free-running Gray count of the time base, one bit changes per tick"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_base.request", "u_time_base.acknowledge", "u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "four-phase request and acknowledge of the capture and register handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_time_base.hold_value*", "u_apb_regs.access_*", "u_apb_regs.core_rdata*"]
reason = "data held stable from the request toggle until the acknowledge returns"

# POWER GOAL OF RELEASE 1.3
# On the workload at the typical corner, the four partitions included (299.3 mW in 1.2).
[[goal]]
figure = "power_mw"
max = 250.0
