#!/usr/bin/env python3
"""Strict antenna reading of a GDS: the kit's antenna deck without credit for diffusion joined above.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc under $PDK_ROOT) flags a gate as
protected when any diffusion of more than 0.16 um2 is on its net, whatever metal joins it: a diode or a driver that
only a higher metal joins to the gate counts, although it is not yet joined while the lower metals are etched. This
script builds a copy of that deck at run time, in the output folder, with three substitutions:

1. the net-wide diode flag is set to 0, so that every gate is held to the ratio without a diode (Ant.b, 200);
2. each layer's ratio is computed with the diffusion in the same evaluation, so that it sees only diffusion joined
   through the layers connected so far, that is at or below the layer judged;
3. a layer's ratio is taken as 0 where such diffusion of more than 0.16 um2 is joined, so that a diode or a
   driver joined at or below the layer protects the gate there, and one joined higher does not.

The deck's own script folder is pointed at the kit's folder, so that it finds its rule values there. No kit file
is copied into the repository; the copy lives in the build folder. Each substitution must match exactly the
number of places expected, or the script stops: a changed kit deck is never read with a partial substitution.

The reading runs KLayout in batch mode with a pinned thread count (--threads) and a time limit. The script fails
on any marker, on a KLayout error or time-out, and on a report that is missing or that it cannot read.

    scripts/strict_antenna.py GDS --top lipari_demod --out build/strict_antenna [--threads 8] [--limit 10800]
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (pattern, replacement, expected count); the patterns are literal text of the kit's deck
SUBSTITUTIONS = [
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\"", 1),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }", 1),
    ("area(#{var}) / area)", "(area(d) > 0.16 ? 0 : area(#{var})) / area)", 1),
]
SCRIPT_DIR = re.compile(r"^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)\s*$", re.M)


def fail(message):
    print(f"STRICT_ANTENNA FAIL: {message}")
    sys.exit(1)


def build_deck(kit_deck, out_deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, expected in SUBSTITUTIONS:
        found = text.count(old)
        if found != expected:
            fail(f"the kit's deck has {found} places of {old!r}, {expected} expected")
        text = text.replace(old, new)
    kit_dir = os.path.dirname(kit_deck)
    text, count = SCRIPT_DIR.subn(lambda m: f"{m.group(1)}script_dir = '{kit_dir}'", text)
    if count != 1:
        fail(f"the kit's deck sets script_dir in {count} places, 1 expected")
    with open(out_deck, "w") as handle:
        handle.write("# Built by scripts/strict_antenna.py from the kit's antenna deck; see that script.\n")
        handle.write(text)


def read_report(report):
    """Markers by category, with the first location of each"""
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {report} cannot be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    markers = {}
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            fail(f"report {report} has an item without a category")
        category = category.strip("'")
        values = [value.text or "" for value in item.findall("values/value")]
        markers.setdefault(category, []).append(values[0] if values else "")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--limit", type=int, default=10800, help="time limit in seconds")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk_root, DECK)
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.join(args.out, "strict_antenna.lyrdb")
    log = os.path.join(args.out, "strict_antenna.log")
    for old in (deck, report):
        if os.path.exists(old):
            os.remove(old)
    build_deck(kit_deck, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    print("Strict antenna: " + " ".join(command))
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.limit)
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not finish within {args.limit} s (log {log})")
        except FileNotFoundError:
            fail("klayout is not installed")
    elapsed = time.time() - started
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode} (log {log})")
    with open(log) as handle:
        text = handle.read()
    if re.search(r"^ERROR", text, re.M):
        fail(f"KLayout reported an error (log {log})")

    markers = read_report(report)
    total = sum(len(found) for found in markers.values())
    polygons = {value for found in markers.values() for value in found}
    print(f"Strict antenna: {args.gds}, top {args.top}, {args.threads} threads, {elapsed / 60:.1f} min")
    for category in sorted(markers):
        print(f"  {category}: {len(markers[category])} markers, first at {markers[category][0][:80]}")
    if total:
        fail(f"{total} markers in {len(markers)} categories on {len(polygons)} gate polygons (report {report})")
    print("STRICT_ANTENNA PASS: 0 markers")


if __name__ == "__main__":
    main()
