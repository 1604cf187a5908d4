"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts.

Usage: python3 stream_gds.py DESIGN.def OUTPUT.gds [--macro BLOCK.lef BLOCK.gds]...

A hardened block named with --macro is read from its LEF and replaced by
the layout in its GDS.
"""

import os
import re
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
# The SRAM's GDS holds placeholder cells with no shapes
# (a block's copy of them gets a numbered name)
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")


def routing_vias(def_path, tech_lef):
    """Placements of each technology-LEF via in the DEF's NETS section."""
    with open(tech_lef) as lef:
        names = set(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.M | re.I))
    with open(def_path) as design:
        text = design.read()
    start = text.find("\nNETS ")
    nets = text[start:text.find("\nEND NETS", start)] if start >= 0 else ""
    counts = {}
    for token in re.findall(r"\)\s+([^\s(;]+)", nets):
        if token in names:
            counts[token] = counts.get(token, 0) + 1
    return counts


def main(def_path, gds_path, macros):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    ref = os.path.join(kit, "libs.ref")
    tech = db.Technology()
    tech.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    # Absolute paths: the technology's own are taken from the DEF's folder,
    # and a LEF that is not found costs the vias with only a warning.
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.lef_files = [
        os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(ref, "sg13g2_sram", "lef", SRAM + ".lef"),
    ] + [os.path.abspath(lef) for lef, _ in macros]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    design = top.name

    # LEF abstracts give way to the real layouts; DEF vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in (os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
                os.path.join(ref, "sg13g2_sram", "gds", SRAM + ".gds")):
        layout.read(gds)

    # A block's layout goes into its cell as a tree of its own, since its
    # vias may share names with the top's and differ
    for _, gds in macros:
        block = db.Layout()
        block.read(gds)
        source = block.top_cell()
        target = layout.cell(source.name)
        if target is None:
            sys.exit(f"error: the design places no block {source.name} from {gds}")
        target.copy_tree(source)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(layout.cell(design))
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    # Every via of the signal routing that comes from the technology LEF
    # must be in the GDS, as many times as the DEF places it
    expected = routing_vias(def_path, config.lef_files[0])
    found = dict.fromkeys(expected, 0)
    for instance in result.cell(design).each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") and name[4:] in found:
            found[name[4:]] += instance.size()
    for name in sorted(expected):
        print(f"{name}: {expected[name]} in the DEF, {found[name]} in the GDS")
        if found[name] != expected[name]:
            print(f"error: via {name} is placed {expected[name]} times but streamed {found[name]} times")
            errors += 1
    if not expected:
        print("error: the DEF has no routed via, so the vias could not be checked")
        errors += 1

    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    result.write(gds_path)
    print(f"{design} written to {gds_path}")


if __name__ == "__main__":
    arguments = sys.argv[3:]
    blocks = []
    while arguments[:1] == ["--macro"] and len(arguments) >= 3:
        blocks.append((arguments[1], arguments[2]))
        arguments = arguments[3:]
    if len(sys.argv) < 3 or arguments:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], blocks)
