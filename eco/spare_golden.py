import argparse
import re
import sys

# A copy of a synthesized netlist with the layout's spare flops added as they were
# inserted, before stitching: data and scan data low, reset high, on the core clock and
# the scan enable. Register by register, a layout with spare flops then has a partner for
# each of them.
parser = argparse.ArgumentParser()
parser.add_argument("golden")
parser.add_argument("layout")
parser.add_argument("out")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--enable", default="scan_en")
arguments = parser.parse_args()

layout = open(arguments.layout).read()
flops = re.findall(r"^\s*(\w+)\s+(spare_\d+_\d+_\w+)\s*\(\s*(?=[^;]*\.CLK\()", layout, re.M)
if not flops:
    sys.exit("no spare flops in " + arguments.layout)

golden = open(arguments.golden).read()
end = golden.rfind("endmodule")
if end < 0:
    sys.exit("no endmodule in " + arguments.golden)
cells = "".join(
    f"  {master} {name} (.CLK({arguments.clock}), .D(1'b0), .RESET_B(1'b1), .SCD(1'b0), .SCE({arguments.enable}));\n"
    for master, name in flops)
open(arguments.out, "w").write(golden[:end] + cells + golden[end:])
print(f"{len(flops)} spare flops added")
