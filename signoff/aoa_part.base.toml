# The aoa_part configuration without its [decks] table, which the sign-off configuration
# (aoa_part.toml) and the whole-deck variant (aoa_part_drc.toml) each add.
design = "designs/aoa_part.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[vars]
build = "build"               # -D build=... for another build folder

[files]
synth = "$build/aoa_part/synth.v"
def = "$build/aoa_part/final.def"
gds = "$build/aoa_part/aoa_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/aoa_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoa_part_shift.sdc"]

[timing]
max_slew_ns = 0.75            # data nets, as the SDC's set_max_transition

# PORT BUDGETS
# Derived from the top's: links and the reset fan-out start and end on registers at
# both levels, and the samples carry the top's 5.1 ns plus its port buffer.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [1.0, 5.3]

[[timing.port]]
name = ["open_valid", "open_data*", "snap_ready", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["open_ready", "snap_valid", "snap_data*", "chunk_tick"]
modes = ["func"]
output_ns = [0.0, 4.0]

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
name = ["scan_in*", "open_*", "snap_ready", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[allow]]
what = "unread_input"
names = ["open_data[63]", "scan_mode"]
reason = "open_data[63] is zero in the slot-open format; the partition's reset comes registered from the top, which holds it off in shift, so scan_mode is read only there"


[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in the layout"

# POWER GOAL OF RELEASE 1.3
# On the workload at the typical corner (59.8 mW in 1.2).
[[goal]]
figure = "power_mw"
max = 50.0
