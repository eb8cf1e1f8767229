#!/usr/bin/env python3
# Chain lengths of a layout against the Scan section of the plan
import re
import sys

record, plan = sys.argv[1], sys.argv[2]
chains = re.findall(r"^scan_stitch: chain (\d+) on (clk_\w+), (\d+) flops$", open(record).read(), re.M)
if not chains:
    sys.exit("chains: no chain in %s" % record)
text = open(plan).read()
match = re.search(r"^Scan\n\^+\n(.*?)^Checks\n", text, re.M | re.S)
if not match:
    sys.exit("chains: no Scan section in %s" % plan)
section = match.group(1)

# Find each length, written with a thousands separator, in the section
missing = 0
for index, clock, length in chains:
    figure = "{:,}".format(int(length))
    found = re.search(r"(?<![\d,])%s(?![\d,])" % re.escape(figure), section) is not None
    print("chains: chain %s on %s, %s flops: %s" % (index, clock, figure, "in the plan" if found else "FAIL missing from the plan"))
    missing += not found
sys.exit(1 if missing else 0)
