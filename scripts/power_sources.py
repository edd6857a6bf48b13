#!/usr/bin/env python3
"""Copy the bump positions that the top's grid step wrote into signoff/hhd_top.toml."""
import re
import sys

written, config = sys.argv[1], sys.argv[2]
text = open(written).read()
lines = {}
for net in ("VDD", "VSS"):
    match = re.search(r"^sources\.%s = \[.*\]$" % net, text, re.M)
    if not match:
        sys.exit("power_sources: no %s sources in %s" % (net, written))
    lines[net] = match.group(0)

body = open(config).read()
for net, line in lines.items():
    body, count = re.subn(r"^sources\.%s = \[.*\]$" % net, lambda _: line, body, flags=re.M)
    if count != 1:
        sys.exit("power_sources: %s has %d sources.%s lines, not one" % (config, count, net))
open(config, "w").write(body)
print("power_sources: copied %s into %s" % (written, config))
