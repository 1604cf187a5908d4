#!/usr/bin/env python3
"""Scan chain tables of both levels, traced from the final netlists."""

import argparse
import hashlib
import sys
import re
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import CheckFailed, kit_drivers, read_module, source_of, trace_chains  # noqa: E402
from reset_x_check import ROOT  # noqa: E402

LEVELS = (("eaves_recon", 0), ("eaves_dhr", 2))


def fingerprint(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def clock_of(pins, drivers):
    """Root port of a flop's or latch's clock, and the edge or phase."""
    pin = "CLK" if pins.get("CLK") else "GATE_N" if pins.get("GATE_N") else "GATE"
    driver, root, inverted = source_of(pins[pin][0], drivers, through_gates=True)
    if driver is not None:
        raise CheckFailed(f"clock pin {pin} is driven by {driver[1]} ({driver[0]}), not from a port")
    if pin == "CLK":
        return root, "falling" if inverted else "rising"
    # a GATE_N latch is transparent while its gate is low
    low = (pin == "GATE_N") != inverted
    return root, "open while low" if low else "open while high"


def domains_in_order(order, drivers):
    runs = []
    for kind, name, pins in order:
        if kind != "flop":
            continue
        clock, edge = clock_of(pins, drivers)
        label = clock if edge == "rising" else f"{clock} ({edge})"
        if runs and runs[-1][0] == label:
            runs[-1][1] += 1
        else:
            runs.append([label, 1])
    return runs


OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def sequential(cell):
    return re.match(r"sg13g2_(s?df|dl[hl]|s?lgcp)", cell) is not None


def capture_mask(module, drivers, chains):
    """Scan flops whose capture depends on the order of two clocks' edges.
    A source is such a flop of another domain than the capturing one, or a
    flop off the chains (a synchronizer stage) whose own input comes from
    one. TCK is left out: while the scan clock runs, the test port sends
    the core nothing new unless it passes Update-DR or is reset. The capture pin is D, since SCD is used only in shift."""
    sources_of = {}

    def sources(net):
        if net in sources_of:
            return sources_of[net]
        found, frontier, seen = set(), [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = drivers.get(current)
            if driver is None:
                continue
            cell, name, pin, pins = driver
            if cell != "assign" and sequential(cell):
                found.add(name)
                continue
            for input_pin, bits in pins.items():
                if input_pin not in OUTPUTS:
                    frontier.extend(bit for bit in bits if not bit.startswith("1'b"))
        sources_of[net] = found
        return found

    instances = {name: (cell, pins) for cell, name, pins in module.instances}
    domains = {}

    def domain(name):
        if name not in domains:
            cell, pins = instances[name]
            domains[name] = clock_of(pins, drivers)[0] if not re.match(r"sg13g2_s?lgcp", cell) else "gate"
        return domains[name]

    unsettled = {}

    def unpredictable(name, depth=0):
        if name in unsettled:
            return unsettled[name]
        unsettled[name] = False
        cell, pins = instances[name]
        result = False
        if re.match(r"sg13g2_df", cell) and pins.get("D") and domain(name) != "jtag_tck" and depth < 8:
            for source in sources(pins["D"][0]):
                other = domain(source)
                if other not in (domain(name), "jtag_tck", "gate") or \
                        (re.match(r"sg13g2_df", instances[source][0]) and unpredictable(source, depth + 1)):
                    result = True
                    break
        unsettled[name] = result
        return result

    masked = []
    for chain in chains:
        position = 0
        for kind, name, pins in chain["order"]:
            if kind != "flop":
                continue
            own = domain(name)
            causes = sorted(source for source in sources(pins["D"][0])
                            if domain(source) not in (own, "jtag_tck", "gate")
                            or (re.match(r"sg13g2_df", instances[source][0]) and unpredictable(source)))
            if causes:
                masked.append((chain["chain"], position, name, causes))
            position += 1
    return masked


def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Scan chain tables from the final netlists")
    parser.add_argument("--partition-netlist", default="build/eaves_recon/final.v")
    parser.add_argument("--top-netlist", default="build/eaves_dhr/final.v")
    parser.add_argument("--out", default="doc")
    args = parser.parse_args()

    netlists = {"eaves_recon": ROOT / args.partition_netlist, "eaves_dhr": ROOT / args.top_netlist}
    out = ROOT / args.out
    try:
        for level, path in netlists.items():
            if not path.is_file():
                raise CheckFailed(f"netlist missing: {path}")
        summary, latch_rows, order_lines, mask_lines = [], [], [], []
        mask_counts = []
        for level, first in LEVELS:
            module = read_module(netlists[level], level)
            chains, off_chain = trace_chains(module, first, 2)
            if off_chain:
                raise CheckFailed(f"{len(off_chain)} scan flops of {level} are on no chain, such as {off_chain[0]}")
            drivers = kit_drivers(module)
            cells = {instance: cell for cell, instance, pins in module.instances}
            masked = capture_mask(module, drivers, chains)
            for chain, position, name, causes in masked:
                mask_lines.append(f"{level} {chain} {position} {name} from {' '.join(causes[:3])}"
                                  f"{' and more' if len(causes) > 3 else ''}")
            mask_counts.append([f"``{level}``"] + [str(sum(1 for item in masked if item[0] == chain["chain"]))
                                                   for chain in chains])
            for chain in chains:
                index = chain["chain"]
                runs = domains_in_order(chain["order"], drivers)
                summary.append([f"``{level}``", index, f"``scan_in[{index}]``", f"``{chain['end']}``",
                                f"{len(chain['flops']):,}", len(chain["latches"]),
                                ", then ".join(f"{label} ({count})" for label, count in runs),
                                "yes" if chain["inverted"] else "no"])
                position = 0
                previous = f"scan_in[{index}]"
                for step, (kind, name, pins) in enumerate(chain["order"]):
                    clock, edge = clock_of(pins, drivers)
                    if kind == "flop":
                        order_lines.append(f"{level} {index} {position} {name} {clock} {edge}")
                        position += 1
                        previous = name
                        continue
                    following = next((item[1] for item in chain["order"][step + 1:] if item[0] == "flop"),
                                     chain["end"])
                    order_lines.append(f"{level} {index} - {name} {clock} {edge}")
                    latch_rows.append([f"``{level}``", index, f"``{name}``", f"``{cells[name]}``",
                                       f"{clock}, {edge}", f"``{previous}``", f"``{following}``"])
    except CheckFailed as error:
        print(f"test_tables: FAIL {error}")
        sys.exit(1)

    sources = ", ".join(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path} "
                        f"(sha256 {fingerprint(path)})" for path in netlists.values())
    note = f"Generated by scripts/test_tables.py (make test-tables) from {sources}. Do not edit."
    text = [f".. {note}", "",
            "Scan chains", "~~~~~~~~~~~", ""]
    text += grid(["level", "chain", "scan-in", "scan-out", "flops", "lockup latches",
                  "clock domains, scan-in first (flops)", "inverted"], summary)
    text += ["", "Lockup latches", "~~~~~~~~~~~~~~", ""]
    text += grid(["level", "chain", "latch", "cell", "clock", "after", "before"], latch_rows)
    text += ["", "Capture masks", "~~~~~~~~~~~~~", "",
             "Flops whose capture depends on the order of two clocks' edges, listed in ``scan_mask.txt``:", ""]
    text += grid(["level", "first chain", "second chain"], mask_counts)
    text += [""]
    (out / "test_chains.rst").write_text("\n".join(text))
    (out / "scan_mask.txt").write_text(
        f"# {note}\n# level chain position instance, and the flops of another clock or the synchronizer stages"
        f" that its capture depends on\n" + "\n".join(mask_lines) + "\n")
    (out / "scan_order.txt").write_text(
        f"# {note}\n# level chain position instance clock edge; position counts shift cycles from scan-in,"
        f" and a lockup latch has none\n" + "\n".join(order_lines) + "\n")
    print(f"test_tables: {len(summary)} chains, {len(latch_rows)} lockup latches, "
          f"{sum(1 for line in order_lines if ' - ' not in line)} flops written to {args.out}")


if __name__ == "__main__":
    main()
