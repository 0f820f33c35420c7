kind = "block"
kit = "ihp-sg13g2"
cells = 68000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "tbase_clk"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# SAMPLE PORTS, SOUTH
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [1.0, 5.1]

# DESCRIPTORS, WEST
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 3.52]
output_ns = [0.0, 3.52]

# RESULTS, NORTH
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.91]
output_ns = [0.0, 3.91]

# APB, NORTH
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# TIME BASE, NORTH
[[timing.port]]
name = ["tbase_sync"]
modes = ["func"]
input_ns = [0.0, 12.5]

# DEADLINE: 120 PACKETS ENDING IN ONE SYMBOL, REPORTED WITHIN 600 US AT 128 MHZ
[[goal]]
figure = "bench_report_cycles"
max = 76800

[[goal]]
figure = "bench_reported_packets"
min = 120

# OUTLINE AT RTL FREEZE: 64% UTILIZATION OF THE TOP'S OWN AREA, DIE 4,518.24 X 2,268.00 UM (1.99:1)
[[goal]]
figure = "die_area_um2"
max = 10247400
