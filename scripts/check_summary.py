#!/usr/bin/env python3
"""Join the per-session reports of one check into its table and verdict."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("output")
parser.add_argument("parts", nargs="+")
parser.add_argument("--source", default="", help="databases and parasitics that the figures come from")
args = parser.parse_args()

header = None
rows = []
notes = []
faults = []
for part in args.parts:
    try:
        with open(part) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        faults.append(f"{part}: {error.strerror}")
        continue
    if not lines:
        faults.append(f"{part}: empty")
        continue
    verdict = re.match(rf"^(PASS|FAIL) {args.name}\b(.*)$", lines[-1])
    if not verdict:
        faults.append(f"{part}: no verdict line")
        continue
    body = lines[:-1]
    if body and body[0].startswith("#"):
        header = header or body[0]
        body = body[1:]
    if not body:
        faults.append(f"{part}: no figures")
        continue
    rows.extend(body)
    if "," in verdict.group(2):
        notes.append(verdict.group(2).split(",", 1)[1].strip())
    if verdict.group(1) == "FAIL":
        faults.append(f"{part}: {verdict.group(0)}")

result = "FAIL" if faults else "PASS"
with open(args.output, "w") as handle:
    if args.source:
        handle.write(f"# {args.source}\n")
    if header:
        handle.write(header + "\n")
    for row in rows:
        handle.write(row + "\n")
    for note in notes:
        handle.write(f"note: {note}\n")
    for fault in faults:
        handle.write(f"fault: {fault}\n")
    handle.write(f"{result} {args.name}\n")

with open(args.output) as handle:
    sys.stdout.write(handle.read())
sys.exit(1 if faults else 0)
