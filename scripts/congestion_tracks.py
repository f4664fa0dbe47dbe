#!/usr/bin/env python3
"""Whether each gcell edge over its adjusted capacity in global routing still had free tracks."""

import argparse
import math
import re
import sys

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion")
COMMENT = re.compile(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*$")
BOX = re.compile(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer")


def adjustment(config):
    with open(config) as text:
        for line in text:
            found = re.match(r"\s*set\s+routing_adjustment\s+([\d.]+)\s*$", line)
            if found:
                return float(found.group(1))
    raise SystemExit(f"FAIL  no routing_adjustment in {config}")


def entries(report):
    found = []
    current = None
    with open(report) as text:
        for number, line in enumerate(text, 1):
            if ENTRY.match(line):
                current = {"direction": ENTRY.match(line).group(1)}
                found.append(current)
            elif line.lstrip().startswith("srcs:"):
                continue
            elif COMMENT.match(line) and current is not None:
                capacity, usage, over = map(int, COMMENT.match(line).groups())
                current.update(capacity=capacity, usage=usage, over=over)
            elif BOX.match(line) and current is not None:
                current["box"] = tuple(float(v) for v in BOX.match(line).groups())
            elif line.strip():
                raise SystemExit(f"FAIL  {report}:{number}: line not understood: {line.strip()[:80]}")
    for entry in found:
        if "usage" not in entry or "box" not in entry:
            raise SystemExit(f"FAIL  {report}: an entry without its capacity or box")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("--config", default="flow/config.tcl")
    args = parser.parse_args()

    share = adjustment(args.config)
    try:
        found = entries(args.report)
    except OSError as error:
        print(f"FAIL  cannot read {args.report}: {error}")
        return 1

    # Taking the adjusted capacity as the tracks times (1 - adjustment)
    # rounded down, the edge has at least capacity / (1 - adjustment) tracks.
    # The report gives no track count of its own, so this rounding is assumed.
    tight = []
    for entry in found:
        tracks = math.ceil(entry["capacity"] / (1.0 - share) - 1e-9)
        entry["tracks"] = tracks
        if entry["usage"] > tracks:
            tight.append(entry)

    over = sum(entry["over"] for entry in found)
    print(f"{len(found)} gcell edges over their adjusted capacity by {over} tracks "
          f"(adjustment {share:.2f})")
    for entry in sorted(found, key=lambda e: e["usage"] - e["tracks"], reverse=True)[:5]:
        x0, y0, x1, y1 = entry["box"]
        print(f"  {entry['direction']:10s} at ({x0:.1f}, {y0:.1f}) um: usage {entry['usage']}, "
              f"adjusted capacity {entry['capacity']}, at least {entry['tracks']} tracks")
    if tight:
        print(f"FAIL  {len(tight)} of them use more wires than their tracks can be shown to hold")
        return 1
    print(f"PASS  every one of them has free tracks left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
