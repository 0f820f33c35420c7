rtl/aoa_pkg.sv
rtl/top_lowest_free.sv
rtl/top_descriptor.sv
tests/unit/topctl/descriptor_tb.sv
