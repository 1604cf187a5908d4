#!/usr/bin/env python3
"""Reset checks of eaves_dhr: the clock domain of every asynchronous reset in
the RTL, and a four-state reset simulation in Icarus, on RTL or netlists."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "reset_x_tb.sv"
SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"


PROGRAM = Path(sys.argv[0]).stem

# Each domain's clock and reset ports. Other inputs may reach a reset only
# if they are static in functional use.
DOMAIN_PORTS = {
    "clk_core": "core", "rst_core_n": "core",
    "ahb_hclk": "fabric", "ahb_hresetn": "fabric",
    "jtag_tck": "test", "jtag_trst_n": "test",
}
STATIC_PORTS = {"scan_mode"}
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}

# Yosys cells with an asynchronous reset, set or load, and the pins that
# carry it
ASYNC_PINS = {
    "$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD", "AD"], "$aldffe": ["ALOAD", "AD"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"], "$adlatch": ["ARST"], "$dlatchsr": ["SET", "CLR"],
}
CLOCKED = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
           "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}


def fail(message):
    print(f"{PROGRAM}: FAIL {message}")
    sys.exit(1)


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    ref = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "cells": ref / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": ref / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": ref / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        "sram_core": ref / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "cell_lib": ref / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        "sram_lib": ref / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib",
    }
    for name, path in paths.items():
        if not path.is_file():
            fail(f"kit file missing: {path}")
    return paths


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def elaborate_rtl(work, kit, timeout):
    # Icarus takes neither the named properties nor the unpacked array ports
    # of the RTL, so Yosys elaborates it first. proc keeps if and case as
    # muxes and flops as always blocks, and init values are dropped so that
    # nothing starts known that silicon would not.
    sources = sorted(str(path) for path in (ROOT / "rtl").glob("*/*.sv"))
    if not sources:
        fail("no RTL found under rtl/")
    elaborated = work / "eaves_dhr_rtl.v"
    script = "; ".join([
        f"read_liberty -lib {kit['cell_lib']} {kit['sram_lib']}",
        "read_slang --ignore-assertions --keep-hierarchy --top eaves_dhr " + " ".join(sources),
        "hierarchy -check -top eaves_dhr",
        "proc",
        "bwmuxmap",
        "opt_clean",
        "setattr -unset init",
        f"write_verilog -noattr {elaborated}",
    ])
    run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-p", script], work / "elaborate.yosys.log", timeout)
    return [elaborated]


def check_reset_domains(work, kit, timeout):
    # Every flop's asynchronous reset must come from its own clock domain's
    # reset. A reset from another domain clears the flop at a time that its
    # clock does not know, which no zero-delay simulation and no timing
    # check sees, so this is judged on the structure: the reset pins' cone,
    # through logic, ends only at flops of the same clock and at the
    # domain's reset port or static inputs.
    sources = sorted(str(path) for path in (ROOT / "rtl").glob("*/*.sv"))
    netlist = work / "eaves_dhr_domains.json"
    script = "; ".join([
        f"read_liberty -lib {kit['cell_lib']} {kit['sram_lib']}",
        "read_slang --ignore-assertions --top eaves_dhr " + " ".join(sources),
        "hierarchy -check -top eaves_dhr",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    run(["yosys", "-q", "-l", str(work / "domains.log"), "-p", script], work / "domains.yosys.log", timeout)
    module = json.loads(netlist.read_text())["modules"]["eaves_dhr"]

    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name
    drivers = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        outputs = {"Q", "Y"} if cell["type"].startswith("$") else \
            {pin for pin, way in directions.items() if way == "output"}
        for pin, bits in cell["connections"].items():
            if pin in outputs:
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell

    def clock_domain(bit, seen=()):
        # A clock reaches a flop from its port through buffers, muxes and
        # clock gates.
        if bit in ports:
            return {DOMAIN_PORTS.get(ports[bit], "unknown")} - {"static"}
        cell = drivers.get(bit)
        if cell is None or bit in seen:
            return {"unknown"}
        if cell["type"] in CLOCK_GATES:
            return clock_domain(cell["connections"][CLOCK_GATES[cell["type"]][0]][0], seen + (bit,))
        if cell["type"] in CLOCKED or cell["type"] in LATCHES or not cell["type"].startswith("$"):
            return {"unknown"}
        found = set()
        for pin, bits in cell["connections"].items():
            if pin not in ("Y", "Q"):
                for source in bits:
                    if isinstance(source, int):
                        found |= clock_domain(source, seen + (bit,))
        return found

    def flop_domain(cell):
        pin = "EN" if cell["type"] in LATCHES else "CLK"
        found = clock_domain(cell["connections"][pin][0])
        return found.pop() if len(found) == 1 else "unknown"

    def reset_sources(bit, found, seen):
        if not isinstance(bit, int) or bit in seen:
            return
        seen.add(bit)
        if bit in ports:
            port = ports[bit]
            found.add(("static" if port in STATIC_PORTS else DOMAIN_PORTS.get(port, "unknown"), port))
            return
        cell = drivers.get(bit)
        if cell is None:
            found.add(("unknown", names.get(bit, str(bit))))
        elif cell["type"] in CLOCKED or cell["type"] in LATCHES:
            found.add((flop_domain(cell), names.get(bit, str(bit))))
        elif not cell["type"].startswith("$"):
            found.add(("unknown", names.get(bit, str(bit))))
        else:
            for pin, bits in cell["connections"].items():
                if pin not in ("Y", "Q"):
                    for source in bits:
                        reset_sources(source, found, seen)

    checked = 0
    wrong = []
    for cell in module["cells"].values():
        pins = ASYNC_PINS.get(cell["type"])
        if pins is None:
            continue
        domain = flop_domain(cell)
        for index, bit in enumerate(cell["connections"]["Q"]):
            found = set()
            for pin in pins:
                wires = cell["connections"][pin]
                reset_sources(wires[index] if len(wires) > 1 else wires[0], found, set())
            checked += 1
            foreign = sorted(source for source in found if source[0] not in (domain, "static"))
            if domain == "unknown" or foreign:
                wrong.append((names.get(bit, str(bit)), domain, foreign))
    if checked == 0:
        fail("no flop with an asynchronous reset found in the RTL")
    for name, domain, foreign in wrong[:40]:
        origin = ", ".join(f"{source} ({where})" for where, source in foreign) or "its clock"
        print(f"RESETX DOMAIN FAIL {name}, a {domain} flop, is reset asynchronously from {origin}")
    if wrong:
        fail(f"{len(wrong)} of {checked} flop bits are reset asynchronously from another clock domain")
    print(f"RESETX domains: {checked} flop bits with an asynchronous reset, each from its own domain")


def delayed_cells(work, kit, q_delay_ns):
    # Zero-delay flops behind a clock gate or a clock buffer take their
    # data after the ungated flops have already changed it. A copy of the
    # kit's models in the work folder gives every flop and latch output a
    # small delay, which removes that race.
    text = kit["cells"].read_text()
    modules = re.split(r"(?m)^(?=module )", text)
    patched = []
    count = 0
    for module in modules:
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", module) and not re.match(r"module sg13g2_(s?lgcp)", module):
            module, hits = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({q_delay_ns}) (\1,", module)
            if hits == 0:
                fail("no Q output found in a sequential cell model: " + module.splitlines()[0])
            count += 1
        patched.append(module)
    if count == 0:
        fail("no sequential cell found in the kit's models")
    path = work / "sg13g2_stdcell_q_delay.v"
    path.write_text("".join(patched))
    print(f"{PROGRAM}: {count} sequential cell models with a {q_delay_ns} ns output delay")
    return path


def flop_count(netlist):
    text = netlist.read_text()
    return len(re.findall(r"^\s*sg13g2_(?:s?df\w+|dl\w+)\s", text, re.M))


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of eaves_dhr")
    parser.add_argument("--netlist", action="store_true", help="simulate netlists in place of the RTL")
    parser.add_argument("--top-netlist", default="build/eaves_dhr/synth.v")
    parser.add_argument("--partition-netlist", default="build/eaves_recon/synth.v")
    parser.add_argument("--skip-reset", choices=["core", "fabric", "test"],
                        help="leave one reset unasserted, to see the check fail")
    parser.add_argument("--flush-cycles", type=int,
                        help="shift cycles before scan_out is watched (default: 64 on RTL, every flop on netlists)")
    parser.add_argument("--q-delay-ns", type=float, default=0.1)
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    kit = kit_paths()
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)

    if args.netlist:
        top = ROOT / args.top_netlist
        partition = ROOT / args.partition_netlist
        for path in (top, partition):
            if not path.is_file():
                fail(f"netlist missing: {path}")
        design = [top, partition, delayed_cells(work, kit, args.q_delay_ns), kit["primitives"]]
        flush = args.flush_cycles or flop_count(top) + flop_count(partition) + 16
        label = f"netlists {args.top_netlist} and {args.partition_netlist}"
    else:
        check_reset_domains(work, kit, args.timeout)
        design = elaborate_rtl(work, kit, args.timeout) + [kit["cells"], kit["primitives"]]
        flush = args.flush_cycles or 64
        label = "RTL"

    # Icarus parses no concurrent assertion, so they are skipped here and
    # left to the bench in Verilator.
    image = work / "reset_x.vvp"
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "eaves_reset_x_tb",
                       "-o", str(image), str(BENCH)] + [str(path) for path in design] + \
                      [str(kit["sram"]), str(kit["sram_core"])]
    run(compile_command, work / "compile.log", args.timeout)

    plusargs = [f"+flush_cycles={flush}"]
    if args.skip_reset:
        plusargs.append(f"+skip_reset={args.skip_reset}")
    log = work / "simulate.log"
    run(["vvp", "-n", str(image)] + plusargs, log, args.timeout)

    lines = log.read_text().splitlines()
    results = [line for line in lines if line.startswith("RESETX")]
    for line in results:
        print(line)
    errors = [line for line in lines if re.search(r"\bRESETX FAIL\b|^ERROR|^VVP error|^internal error", line)]
    if errors:
        fail(f"{label}: an output was unknown after reset, see {log}")
    if "RESETX PASS" not in results:
        fail(f"{label}: the bench did not finish, see {log}")
    print(f"reset_x_check: PASS on {label}")


if __name__ == "__main__":
    main()
