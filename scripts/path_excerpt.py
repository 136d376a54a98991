#!/usr/bin/env python3
"""Excerpt of the worst path in a sign-off timing report.

    path_excerpt.py REPORT [CLOCK_LINES]

Splits an OpenSTA report (setup.rpt or hold.rpt as the sign-off command
writes them) into its paths, picks the one with the least slack, and prints
its start, end, group and slack, then its lines with the clock tree's buffer
lines cut to the first and last CLOCK_LINES (default 2) of each clock path.
Fails when the report holds no path or a path without a slack line.
"""
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
CLOCK_CELL = re.compile(r"\b(clkbuf|clock_|clkload|cts_)\S*/Y \(")


def paths(text):
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    for block in blocks:
        slack = None
        for line in block.splitlines():
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            sys.exit("path_excerpt: FAIL: a path without a slack line in the report")
        yield slack, block


def shorten(block, keep):
    out, run = [], []

    def flush():
        if len(run) > 2 * keep:
            out.extend(run[:keep])
            out.append("      ... %d clock buffer lines left out ..." % (len(run) - 2 * keep))
            out.extend(run[-keep:])
        else:
            out.extend(run)
        run.clear()

    for line in block.rstrip().splitlines():
        if CLOCK_CELL.search(line):
            run.append(line)
        else:
            flush()
            out.append(line)
    flush()
    return "\n".join(out)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: path_excerpt.py REPORT [CLOCK_LINES]")
    keep = int(sys.argv[2]) if len(sys.argv) > 2 else 2
    with open(sys.argv[1]) as handle:
        found = list(paths(handle.read()))
    if not found:
        sys.exit("path_excerpt: FAIL: no path in " + sys.argv[1])
    slack, block = min(found, key=lambda item: item[0])
    print("Worst of %d paths in %s: slack %.4f ns" % (len(found), sys.argv[1], slack))
    print(shorten(block, keep))


if __name__ == "__main__":
    main()
