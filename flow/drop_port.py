#!/usr/bin/env python3
"""Takes an output port off a netlist's top module and keeps it as a wire, for an equivalence check."""

import re
import sys

source, target, module, port = sys.argv[1:5]
text = open(source).read()
head = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);", text, re.M | re.S)
if not head:
    sys.exit(f"drop_port: module {module} not found")
ports = [name.strip() for name in head[1].split(",")]
if port not in ports:
    sys.exit(f"drop_port: {module} has no port {port}")
ports.remove(port)
text = text[:head.start()] + f"module {module} (" + ",\n    ".join(ports) + ");" + text[head.end():]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
open(target, "w").write(text)
