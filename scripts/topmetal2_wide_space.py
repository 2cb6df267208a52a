#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (TM2.bR) on a GDS, with the project's deck scripts/topmetal2_wide_space.drc.

The rule (the kit's design rules, section 5.25, TM2.bR): 5.0 um of space between TopMetal2 lines where at least one
is wider than 5.0 um and their parallel run is more than 50.0 um. The deck's header says how it is checked.

The script runs the deck in KLayout batch mode with a pinned thread count and a time limit, and reads the report. It
fails on any marker, on a KLayout error or time-out, on a report that is missing, that it cannot read or that has no
TM2.bR category, and when KLayout's output lacks the deck's closing line. Each marker is printed with its centre.

    scripts/topmetal2_wide_space.py GDS --top lipari_demod --out build/flow/topmetal2 [--threads 4] [--limit 3600]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "topmetal2_wide_space.drc")
RULE = "TM2.bR"
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    print(f"TOPMETAL2 FAIL: {message}")
    sys.exit(1)


def centre(value):
    """Centre of an edge pair 'edge-pair: (x,y;x,y)/(x,y;x,y)' or of any list of points, in um."""
    points = [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", value)]
    if not points:
        fail(f"a marker has no coordinates: {value!r}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    names = [category.findtext("name") for category in root.iterfind("categories/category")]
    if RULE not in names:
        fail(f"the report {path} has no {RULE} category")
    items = root.find("items")
    if items is None:
        fail(f"the report {path} has no items section")
    markers = []
    for item in items.iterfind("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category != RULE:
            fail(f"the report {path} has a marker of an unknown rule {category!r}")
        markers.append(centre(item.findtext("values/value") or ""))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=3600, help="time limit of the run in seconds")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"the layout {args.gds} is missing")
    if not os.path.isfile(DECK):
        fail(f"the deck {DECK} is missing")
    if shutil.which("klayout") is None:
        fail("klayout is not on PATH")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    # KLayout takes a relative report path from the layout's folder, so both paths are made absolute
    report = os.path.abspath(os.path.join(args.out, "topmetal2.lyrdb"))
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    start = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.limit)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not end within {args.limit} s")
    output = run.stdout + run.stderr
    with open(os.path.join(args.out, "klayout.log"), "w") as handle:
        handle.write(output)
    if run.returncode != 0 or re.search(r"^ERROR:", output, re.M):
        fail(f"KLayout stopped with exit code {run.returncode}: see {args.out}/klayout.log")
    summary = re.search(r"^topmetal2_wide_space: (\d+) TopMetal2 polygons, (\d+) wide$", output, re.M)
    if not summary:
        fail(f"KLayout's output lacks the deck's closing line; see {args.out}/klayout.log")
    if int(summary[1]) == 0:
        fail(f"the layout {args.gds} has no TopMetal2 in {args.top}")
    if not os.path.isfile(report):
        fail(f"the run wrote no report {report}")
    markers = read_report(report)
    elapsed = (time.time() - start) / 60
    for x, y in markers:
        print(f"  {RULE} at ({x:.2f}, {y:.2f})")
    if markers:
        fail(f"{len(markers)} {RULE} markers in {args.top}, {summary[1]} TopMetal2 polygons, {elapsed:.1f} min")
    print(f"TOPMETAL2 PASS: 0 {RULE} markers in {args.top}, {summary[1]} TopMetal2 polygons, {summary[2]} wide, "
          f"{elapsed:.1f} min")


if __name__ == "__main__":
    main()
