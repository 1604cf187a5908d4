#!/usr/bin/env python3
"""Targets of both levels that sign-off does not measure."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
LEVELS = ("eaves_recon", "eaves_dhr")
MACROS = {"eaves_recon": 4, "eaves_dhr": 2}

HOLD_AREA_PCT = 10.0
SCAN_WIRE_PCT = 5.0
IR_TOTAL_PCT = 2.0
IR_LOAD_FACTOR = 1.25
CORE_MHZ = 100.0


def read_figures(report):
    data = json.loads(report.read_text())
    figures = data.get("figures") or {}
    wanted = ("power_mw", "macro_power_mw", "ir_drop_pct")
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise ValueError(f"{report} has no {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def sram_access_mw(library):
    """Largest clock-pin energy of one access, on either port, every core cycle."""
    text = library.read_text()
    energies = []
    for pin in ("A_CLK", "A_BIST_CLK"):
        match = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n\s*pin\s*\(" % pin, text, re.S)
        if not match:
            raise ValueError(f"{library}: no pin {pin}")
        energies += [float(value) for value in re.findall(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([\d.eE+-]+)", match.group(1))]
    if not energies:
        raise ValueError(f"{library}: no access energy on the clock pins")
    # pJ per access times accesses per microsecond gives microwatts
    return max(energies) * CORE_MHZ / 1000.0


def clock_figures(text, label):
    """Rise-to-rise insertion (min, max) and skew of each clock in a report_clock_latency listing."""
    figures = {}
    for block in re.split(r"\nClock ", "\n" + text)[1:]:
        clock = block.split()[0]
        rise = block.split("fall -> fall")[0]
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", rise, re.M)
        skew = re.search(r"^\s*(-?[\d.]+)\s+skew\s*$", rise, re.M)
        if latency and skew:
            figures[clock] = (float(latency.group(1)), float(latency.group(2)), float(skew.group(1)))
    if not figures:
        raise ValueError(f"{label}: no clock latency report")
    return figures
def ir_budget(recon, top, sram_mw, splits, planted_mw=0.0):
    """Both levels' static drops, rescaled to 1.25 times the larger of the
    workload and a BIST run with every macro accessed in every cycle.
    Logic power stays at the workload's in the BIST estimate. The copies'
    power is part of the top's macro power, which is checked before use."""
    problems = []
    recon_logic = recon["power_mw"] - recon["macro_power_mw"]
    recon_bist = recon_logic + MACROS["eaves_recon"] * sram_mw + planted_mw
    if top["macro_power_mw"] < 0.8 * 4 * recon["power_mw"]:
        problems.append("the top's macro power is below four copies' power, so the copies' share is unknown")
    top_logic = top["power_mw"] - top["macro_power_mw"]
    top_bist = top_logic + MACROS["eaves_dhr"] * sram_mw + 4 * recon_bist + planted_mw
    total = 0.0
    print(f"check_targets: SRAM access power {sram_mw:.2f} mW at {CORE_MHZ:.0f} MHz")
    for level, figures, bist in (("eaves_recon", recon, recon_bist), ("eaves_dhr", top, top_bist)):
        scale = IR_LOAD_FACTOR * max(figures["power_mw"], bist) / figures["power_mw"]
        drop = figures["ir_drop_pct"] * scale
        total += drop
        print(f"check_targets: {level}: workload {figures['power_mw']:.1f} mW, BIST {bist:.1f} mW, "
              f"drop {figures['ir_drop_pct']:.3f}% x {scale:.2f} = {drop:.3f}% (split {splits[level]}%)")
    print(f"check_targets: IR drop of both levels {total:.3f}% against {IR_TOTAL_PCT}%")
    if total > IR_TOTAL_PCT:
        problems.append(f"IR drop of both levels is {total:.3f}%, against {IR_TOTAL_PCT}%")
    return problems


# Layout figures, run under openroad -python with the database's odb module

def repeater_output(iterm):
    """The output net of a buffer, delay cell or inverter, seen from its input."""
    instance = iterm.getInst()
    if not re.match(r"sg13g2_(buf|dlygate|inv)", instance.getMaster().getName()) or iterm.getMTerm().getName() != "A":
        return None
    for pin in ("X", "Y"):
        output = instance.findITerm(pin)
        if output is not None and output.getNet() is not None:
            return output.getNet()
    return None


def scan_pin(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return pin.startswith("scan_in")
    if master.getName().startswith("sg13g2_sdf"):
        return pin in ("SCD", "SCE")
    return re.match(r"sg13g2_dl[hl]", master.getName()) is not None and pin == "D"


def layout_figures(path, hold_pattern):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDefUnits()

    # Cell area leaves out macros, partitions, fill, decap and antenna cells
    cell_area = hold_area = 0.0
    hold_count = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or re.match(r"sg13g2_(fill|decap|antenna)", master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if re.fullmatch(hold_pattern, instance.getName()):
            hold_area += area
            hold_count += 1

    # Scan-only nets: every load is a scan data or enable pin, a lockup
    # latch's data pin, a scan output port, a partition's scan input, or a
    # repeater that drives only such nets. A partition's scan output net is
    # scan-only whatever it drives.
    signals = [net for net in block.getNets() if net.getSigType() == "SIGNAL"]
    scan_only = set()
    changed = True
    while changed:
        changed = False
        for net in signals:
            name = net.getName()
            if name in scan_only:
                continue
            loads = scan_loads = 0
            from_chain_end = False
            for iterm in net.getITerms():
                if iterm.isOutputSignal() and iterm.getInst().getMaster().isBlock() \
                        and iterm.getMTerm().getName().startswith("scan_out"):
                    from_chain_end = True
                if not iterm.isInputSignal():
                    continue
                loads += 1
                following = repeater_output(iterm)
                if scan_pin(iterm) or (following is not None and following.getName() in scan_only):
                    scan_loads += 1
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    loads += 1
                    scan_loads += bterm.getName().startswith("scan_out")
            if loads and (scan_loads == loads or from_chain_end):
                scan_only.add(name)
                changed = True

    # The scan enable tree, apart from the chains
    enable = set()
    changed = True
    while changed:
        changed = False
        for net in signals:
            if net.getName() not in scan_only or net.getName() in enable:
                continue
            for iterm in net.getITerms():
                following = repeater_output(iterm) if iterm.isInputSignal() else None
                if (iterm.isInputSignal() and iterm.getMTerm().getName() == "SCE") or \
                        (following is not None and following.getName() in enable):
                    enable.add(net.getName())
                    changed = True
                    break

    # Routed length of signal nets
    signal_length = scan_length = enable_length = 0.0
    unrouted = []
    for net in signals:
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        length = wire.getLength() / dbu
        signal_length += length
        if net.getName() in scan_only:
            scan_length += length
        if net.getName() in enable:
            enable_length += length
    if unrouted:
        print(f"TARGET FAIL {len(unrouted)} signal nets without wires, such as {' '.join(unrouted[:5])}")
        sys.exit(1)
    for name, value in (("cell_area_um2", cell_area), ("hold_area_um2", hold_area), ("hold_buffers", hold_count),
                        ("signal_wire_um", signal_length), ("scan_wire_um", scan_length),
                        ("scan_enable_wire_um", enable_length),
                        ("scan_nets", len(scan_only))):
        print(f"TARGET {name} {value}")


def level_run(level, odb, spef, views, work, hold_pattern):
    environment = dict(os.environ, FLOW=str(ROOT / "flow"), TARGET_LEVEL=level, TARGET_ODB=str(odb),
                       TARGET_SPEF=str(spef), TARGET_SDC=str(ROOT / "constraints" / level / "func.sdc"),
                       TARGET_VIEWS=str(views) if views else "")
    text = ""
    commands = (["openroad", "-python", "-no_splash", str(Path(__file__).resolve()), "--layout", str(odb),
                 "--hold-pattern", hold_pattern],
                ["openroad", "-no_splash", "-exit", str(ROOT / "scripts" / "check_targets.tcl")])
    for part, command in zip(("layout", "clock"), commands):
        log = work / f"{level}_{part}.log"
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                    timeout=3600)
        text += log.read_text()
        failure = re.search(r"^TARGET FAIL (.*)$", text, re.M)
        if result.returncode != 0 or failure:
            reason = failure.group(1) if failure else f"openroad exited with {result.returncode}"
            raise ValueError(f"{level} {part}: {reason}, see {log}")
    figures = {name: float(value) for name, value in re.findall(r"^TARGET (\w+) ([-\d.eE+]+)\s*$", text, re.M)}
    for name in ("cell_area_um2", "hold_area_um2", "hold_buffers", "signal_wire_um", "scan_wire_um"):
        if name not in figures:
            raise ValueError(f"{level}: no {name} in the layout figures")
    clock = re.search(r"TARGET clock report begin\n(.*)TARGET clock report end", text, re.S)
    if not clock:
        raise ValueError(f"{level}: no clock report, see {log}")
    figures["clocks"] = clock_figures(clock.group(1), level)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not measure")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--flat", default="build/checks/flat", help="logs of scripts/flat_timing.tcl")
    parser.add_argument("--work", default="build/checks/targets")
    parser.add_argument("--top-build", default="build/eaves_dhr", help="folder of the top's final database")
    parser.add_argument("--top-signoff", default="eaves_dhr", help="name of the top's sign-off run")
    parser.add_argument("--plant-power-mw", type=float, default=0.0,
                        help="add this much to each level's BIST power, to see the IR check fail")
    parser.add_argument("--hold-pattern", default=r"hold\d+",
                        help="instance names of the hold buffers that repair inserted")
    parser.add_argument("--layout", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.layout:
        layout_figures(args.layout, args.hold_pattern)
        return

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"

    # Every input first, so that a missing one is named with the rest
    inputs = {}
    missing = []
    for level in LEVELS:
        build = ROOT / args.top_build if level == "eaves_dhr" else ROOT / args.build / level
        run = ROOT / args.signoff / (args.top_signoff if level == "eaves_dhr" else level)
        inputs[level, "odb"] = build / "final.odb"
        inputs[level, "report"] = run / "report.json"
        spefs = glob.glob(str(run / "parasitics" / "*slow*.spef"))
        inputs[level, "spef"] = Path(spefs[0]) if len(spefs) == 1 else run / "parasitics" / "slow.spef"
        inputs[level, "limits"] = ROOT / "signoff" / f"{level}.limits.toml"
    for corner in ("slow", "fast"):
        inputs["flat", corner] = ROOT / args.flat / f"func_{corner}.log"
    inputs["sram", "lib"] = kit / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib"
    for key, path in inputs.items():
        if not path.is_file():
            missing.append(f"{' '.join(key)}: {path}")
    if missing:
        for item in missing:
            print(f"check_targets: missing {item}")
        print(f"check_targets: FAIL {len(missing)} inputs missing; the targets need both levels routed, "
              f"a full sign-off run of each, and make check-flat")
        sys.exit(1)

    problems = []
    results = {}
    try:
        for level in LEVELS:
            views = ROOT / args.build / "eaves_recon" / "abstract" if level == "eaves_dhr" else None
            results[level] = level_run(level, inputs[level, "odb"], inputs[level, "spef"], views, work,
                                       args.hold_pattern)
            results[level].update(read_figures(inputs[level, "report"]))
        flat = {corner: clock_figures(inputs["flat", corner].read_text().split("FLAT clock latency begin")[-1],
                                      f"flat {corner}") for corner in ("slow", "fast")}
        sram_mw = sram_access_mw(inputs["sram", "lib"])
        splits = {level: tomllib.loads(inputs[level, "limits"].read_text())["limits"]["ir_drop_pct"]
                  for level in LEVELS}
    except (ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"check_targets: FAIL {error}")
        sys.exit(1)

    # Hold buffers and scan wiring, each level
    print("check_targets: level        hold area      scan-only wiring")
    for level in LEVELS:
        figures = results[level]
        hold_pct = 100.0 * figures["hold_area_um2"] / figures["cell_area_um2"]
        scan_pct = 100.0 * figures["scan_wire_um"] / figures["signal_wire_um"]
        print(f"check_targets: {level:12s} {hold_pct:6.2f}% of {figures['cell_area_um2']:.0f} um2 "
              f"({figures['hold_buffers']:.0f} buffers)   {scan_pct:5.2f}% of {figures['signal_wire_um']:.0f} um "
              f"(scan enable {figures['scan_enable_wire_um']:.0f} um, chains "
              f"{figures['scan_wire_um'] - figures['scan_enable_wire_um']:.0f} um)")
        if hold_pct >= HOLD_AREA_PCT:
            problems.append(f"{level}: hold buffers are {hold_pct:.2f}% of the cell area, against {HOLD_AREA_PCT}%")
        if scan_pct >= SCAN_WIRE_PCT:
            problems.append(f"{level}: scan-only wiring is {scan_pct:.2f}% of the signal wiring, against {SCAN_WIRE_PCT}%")

    # Clock insertion and skew: the partition alone, and the top flat with its copies
    for label, clocks in (("eaves_recon alone, slow", results["eaves_recon"]["clocks"]),
                          ("eaves_dhr flat, slow", flat["slow"]), ("eaves_dhr flat, fast", flat["fast"])):
        for clock, (minimum, maximum, skew) in sorted(clocks.items()):
            print(f"check_targets: {label}: {clock} insertion {minimum:.3f} to {maximum:.3f} ns, skew {skew:.3f} ns")

    problems += ir_budget(results["eaves_recon"], results["eaves_dhr"], sram_mw, splits, args.plant_power_mw)

    for problem in problems:
        print(f"check_targets: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("check_targets: PASS")


if __name__ == "__main__":
    main()
