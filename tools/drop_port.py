"""Turns one output port of a flat netlist into a plain wire: drop_port.py PORT IN.v OUT.v"""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_port: {port} is no port of {source}")
kept = ", ".join(name for name in ports if name != port)
text = text[: header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no single declaration of {port} in {source}")
open(target, "w").write(text)
