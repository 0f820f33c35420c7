# DESIGN
set design aoa_part
set func_sdc constraints/aoa_part_func.sdc
set shift_sdc constraints/aoa_part_shift.sdc
set blocks {}

# FLOORPLAN
set target_utilization 0.62
set placement_growth 1.035     ;# port buffers and repair after synthesis, as measured
set core_margin 3.78           ;# one row between the core and the die edge
set pin_column 150.0           ;# west: sample pins and port registers; east: north pins
set macro_halo_x 10.0
set macro_halo_y 20.0          ;# pin edges face along y
set pin_field_gap 60.0         ;# state RAM pins to snapshot RAM

# SCAN
set scan_enable_port scan_en

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2        ;# TopMetal1, the partition's supply pins
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0       ;# Metal5 over the SRAMs' Metal4 supply pins
set sram_strap_pitch 20.0

# ROUTING
set pin_layers {Metal2 Metal4}
set min_signal_layer Metal2    ;# Metal1 only within cells
set max_signal_layer Metal5

# PLACEMENT
set density_margin 0.10
set max_wire_length 800.0      ;# repair buffers longer wires
