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
parser.add_argument("--strobe-window", default="", metavar="CORNERS",
                    help="corners, comma-separated, whose scan_out changes give the common strobe window")
args = parser.parse_args()


def strobe_window(rows, corners):
    """The strobe window that every named corner leaves, as lines and faults."""
    changes = {corner: [] for corner in corners}
    tester = {}
    for row in rows:
        change = re.match(r"^(\S+)\s+(scan_out\[\d+\])\s+(-?[\d.]+)\s+(-?[\d.]+)\s", row)
        margins = re.match(r"^(\S+) tester margins: setup ([\d.]+) ps, hold ([\d.]+) ps, "
                           r"period ([\d.]+) ps, strobe (-?[\d.]+) ps$", row)
        if change and change.group(1) in changes:
            changes[change.group(1)].append((float(change.group(3)), float(change.group(4)), change.group(2)))
        elif margins and margins.group(1) in changes:
            tester[margins.group(1)] = tuple(float(value) for value in margins.group(2, 3, 4, 5))

    faults = []
    for corner in corners:
        if len(changes[corner]) != 12:
            faults.append(f"{len(changes[corner])} scan_out bits from {corner}, 12 expected")
        if corner not in tester:
            faults.append(f"no tester margins from {corner}")
    if faults:
        return [], faults
    if len({values[2:] for values in tester.values()}) != 1:
        return [], ["the corners were timed with different periods or strobes"]

    setup = max(values[0] for values in tester.values())
    hold = max(values[1] for values in tester.values())
    period, strobe = next(iter(tester.values()))[2:]
    latest, latest_bit, latest_corner = max((last, bit, corner) for corner in corners
                                            for first, last, bit in changes[corner])
    earliest, earliest_bit, earliest_corner = min((first, bit, corner) for corner in corners
                                                  for first, last, bit in changes[corner])
    opening = latest + setup
    closing = earliest + period - hold
    lines = [
        f"window opens {opening:.1f} ps: latest change {latest:.1f} ({latest_corner} {latest_bit}) "
        f"+ setup margin {setup:.1f}",
        f"window closes {closing:.1f} ps: earliest change {earliest:.1f} ({earliest_corner} {earliest_bit}) "
        f"+ period {period:.1f} - hold margin {hold:.1f}",
    ]
    if closing <= opening:
        lines.append(f"window empty: it closes {opening - closing:.1f} ps before it opens")
        faults.append(f"no strobe window common to {' and '.join(corners)}")
    else:
        lines.append(f"window width {closing - opening:.1f} ps, centre {(opening + closing) / 2:.1f} ps")
    after_opening = strobe - opening
    before_closing = closing - strobe
    lines.append(f"strobe {strobe:.1f} ps: {abs(after_opening):.1f} ps "
                 f"{'after' if after_opening >= 0 else 'before'} the opening, {abs(before_closing):.1f} ps "
                 f"{'before' if before_closing >= 0 else 'after'} the closing")
    if not opening <= strobe <= closing:
        faults.append(f"strobe {strobe:.1f} ps outside the window {opening:.1f} to {closing:.1f} ps")
    return lines, faults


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

window = []
if args.strobe_window:
    window, window_faults = strobe_window(rows, args.strobe_window.split(","))
    faults.extend(window_faults)

result = "FAIL" if faults else "PASS"
with open(args.output, "w") as handle:
    if args.source:
        handle.write(f"# {args.source}\n")
    if header:
        handle.write(header + "\n")
    for row in rows + window:
        handle.write(row + "\n")
    for note in notes:
        handle.write(f"note: {note}\n")
    for fault in faults:
        handle.write(f"fault: {fault}\n")
    handle.write(f"{result} {args.name}\n")

with open(args.output) as handle:
    sys.stdout.write(handle.read())
sys.exit(1 if faults else 0)
