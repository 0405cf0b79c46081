#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Turn output ports of a flat gate netlist into internal wires.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# PORT LIST
header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
if not header:
    sys.exit(f"{args.netlist}: no module {args.top}")
names = [name.strip() for name in header.group(1).split(",")]
if any(not re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
    sys.exit(f"{args.netlist}: the port list of {args.top} is not a plain list of names")
missing = set(args.port) - set(names)
if missing:
    sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(sorted(missing))}")
kept = ",\n    ".join(name for name in names if name not in args.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATIONS
body_start = header.start(1) + len(kept)
body_end = text.find("endmodule", body_start)
body = text[body_start:body_end]
for port in args.port:
    declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    declared = re.search(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
    replacement = "" if declared else (lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};")
    body, count = declaration.subn(replacement, body)
    if count != 1:
        sys.exit(f"{args.netlist}: found {count} output declarations of {port}")
text = text[:body_start] + body + text[body_end:]

with open(args.output, "w") as target:
    target.write(text)
