#!/usr/bin/env python3
# ============================================================================
# power_sources_check.py -- bump feed points against the sign-off setup
# ============================================================================
"""Fails unless the supply sources in the sign-off configuration equal the
feed points that the bump script wrote for the routed top.
Usage: power_sources_check.py BUILT.toml CONFIG.toml"""

import re
import sys

NETS = ("VDD", "VSS", "VDDPLL", "VSSPLL")


def sources(path):
    text = open(path).read()
    found = {}
    for net in NETS:
        match = re.search(r"^sources\.%s = \[(.*?)^\]" % net, text, re.S | re.M)
        if not match:
            sys.exit(f"FAIL {path}: no sources of {net}")
        points = re.findall(r'\["(M\d)",\s*([\d.]+),\s*([\d.]+)\]', match.group(1))
        if not points:
            sys.exit(f"FAIL {path}: sources of {net} unparsed")
        found[net] = sorted((layer, float(x), float(y)) for layer, x, y in points)
    return found


built, configured = sources(sys.argv[1]), sources(sys.argv[2])
status = 0
for net in NETS:
    extra = sorted(set(configured[net]) - set(built[net]))
    missing = sorted(set(built[net]) - set(configured[net]))
    if extra or missing:
        status = 1
        print(f"FAIL {net}: {len(missing)} feed points missing from the configuration, {len(extra)} not under a bump")
    else:
        print(f"{net}: {len(built[net])} feed points agree")
sys.exit(status)
