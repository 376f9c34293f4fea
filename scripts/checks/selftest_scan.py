#!/usr/bin/env python3
"""Copies a netlist with the scan enable of one scan flop tied low."""
import re
import sys

source, target, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as handle:
    text = handle.read()
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\(([^)]*)\)", text))
if len(flops) <= index:
    sys.exit(f"selftest: {len(flops)} scan flops, no flop {index}")
start, end = flops[index].span(1)
with open(target, "w") as handle:
    handle.write(text[:start] + "1'b0" + text[end:])
print(f"selftest: scan enable of scan flop {index} of {len(flops)} tied low, was {text[start:end].strip()}")
