#!/usr/bin/env python3
# ============================================================================
# stage_report.py
# Worst arrival per pipeline register from a timing report
# ============================================================================

"""Reads the endpoint table of report_checks -format end and the netlist,
and prints the worst data arrival per register, named by its Q net.

Usage: stage_report.py REPORT NETLIST"""

import re
import sys

netlist = open(sys.argv[2]).read()
register = {}
for cell, body in re.findall(r"sg13g2_df\w+\s+(\S+)\s*\((.*?)\);", netlist, re.S):
    output = re.search(r"\.Q\((.*?)\)\s*(,|$)", body, re.S)
    if output:
        register[cell] = output.group(1).strip()

worst = {}
group = None
for line in open(sys.argv[1]):
    if line.startswith("max_delay/setup group"):
        group = line.split()[-1]
    match = re.match(r"(\S+)/D \(\S+\)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)", line)
    if group == "clk" and match:
        name = register.get(match.group(1), match.group(1))
        name = re.sub(r"\\|\s*\[.*$", "", name)
        arrival = float(match.group(3))
        slack = float(match.group(4))
        if name not in worst or arrival > worst[name][0]:
            worst[name] = (arrival, slack)
for name, (arrival, slack) in sorted(worst.items(), key=lambda item: -item[1][0]):
    print(f"{name:40s} {arrival:6.2f} ns  slack {slack:6.2f}")
