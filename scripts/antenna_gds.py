#!/usr/bin/env python3
"""Antenna ratios on a level's GDS, with the metal and gates inside its macros."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's antenna deck credits a net with a diode, and so with the higher
# diode limit, when a diffusion joins it on any layer, and it takes a driver
# for such a diffusion. Here a layer's share of the ratio counts unless a
# diffusion (a driver or a diode) already joins the gate through that layer
# or a lower one, and every net is held to the limit without a diode.
EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)

# Every layer that a gate's ratio exceeds is an item of its own, so the
# report is read back as one line a gate, with the lowest such layer.
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def strict_deck(kit_deck, work):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if old not in text:
            raise RuntimeError(f"the kit's antenna deck has no '{old}'; the edits need to be written again")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"the kit's antenna deck sets script_dir {count} times, not once")
    deck = work / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def read_items(report):
    root = ElementTree.parse(report).getroot()
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return items


def ratio_of(values):
    for value in values:
        match = re.search(r"sum_m1_\w+\D+([0-9.]+)", value)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios on a GDS, macros included")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    # KLayout takes a relative report path from the layout's folder
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    kit_deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    for path in (gds, kit_deck):
        if not path.is_file():
            print(f"ANTENNA FAIL {args.top}: {path} is missing")
            return 1
    try:
        deck = strict_deck(kit_deck, work)
    except RuntimeError as error:
        print(f"ANTENNA FAIL {args.top}: {error}")
        return 1

    # Deck run
    report = work / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    log = work / "klayout.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    start = time.time()
    try:
        with log.open("w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"ANTENNA FAIL {args.top}: the deck ran past {args.timeout} s, see {log}")
        return 1
    seconds = time.time() - start
    if result.returncode != 0:
        print(f"ANTENNA FAIL {args.top}: klayout exited with {result.returncode}, see {log}")
        return 1
    if not report.is_file():
        print(f"ANTENNA FAIL {args.top}: klayout wrote no report, see {log}")
        return 1
    if "Executing rules Ant.b and Ant.e" not in log.read_text(errors="replace"):
        print(f"ANTENNA FAIL {args.top}: the deck's log does not show the metal rules, see {log}")
        return 1

    # Violations, one line a gate
    items = read_items(report)
    gates = {}
    others = []
    for category, values in items:
        location = next((value for value in values if value.startswith(("polygon", "box"))), "")
        layer = category.removeprefix("Ant.b_")
        if layer not in LAYERS:
            others.append(f"{category} at {location[:120]}")
            continue
        ratio = ratio_of(values)
        first = gates.setdefault(location, (layer, ratio))
        if LAYERS.index(layer) < LAYERS.index(first[0]):
            gates[location] = (layer, ratio)
    for location, (layer, ratio) in sorted(gates.items(), key=lambda entry: str(entry[1][1])):
        shown = f"{ratio:.1f}" if ratio is not None else "not given"
        print(f"  gate at {location[:120]}: ratio {shown} from {layer} on")
    for line in others:
        print(f"  {line}")
    print(f"antenna_gds: {args.top}, {len(items)} items in {seconds:.0f} s, {len(gates)} gates over the metal "
          f"ratio, {len(others)} other violations")
    if items:
        print(f"ANTENNA FAIL {args.top}: {len(gates) + len(others)} violations, report {report}")
        return 1
    print(f"ANTENNA PASS {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
