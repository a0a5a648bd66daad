#!/usr/bin/env python3
# =============================================================================
# drop_port.py    A port of a flat netlist made an inner wire
# =============================================================================

import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in ports if name != port)
text = text[: header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")

open(target, "w").write(text)
