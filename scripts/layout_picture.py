# Layout picture of a placed or routed DEF, for the README and the run records.
# klayout -zz -r scripts/layout_picture.py -rd layout=FILE.def -rd png=FILE.png [-rd lefs="A.lef B.lef"] [-rd width=800]
#   [-rd hide="TopMetal2"] [-rd mark="spare_"]
import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"),
]
lef_files += [os.path.abspath(path) for path in globals().get("lefs", "").split()]
image_width = int(globals().get("width", "800"))
hidden = globals().get("hide", "").split()
marked = globals().get("mark", "")

# LEF views of the cells and macros
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Cells and macro outlines only, each layer in a muted colour
palette = [0x4060a0, 0xa04040, 0x40a060, 0xa08030, 0x8050a0, 0x30a0a0, 0x606060]
for index, layer in enumerate(view.each_layer()):
    layer.fill_color = palette[index % len(palette)]
    layer.frame_color = palette[index % len(palette)]
    layer.dither_pattern = 5
    if any(layer.source_name.startswith(name) or layer.name.startswith(name) for name in hidden):
        layer.visible = False

# Instances whose names start with the mark, such as the spare cells, as
# solid boxes 10 um larger all round, so that a 4 um row stays visible
if marked:
    cellview = view.active_cellview()
    layout_db = cellview.layout()
    marker = layout_db.layer(pya.LayerInfo(1000, 0, "marked"))
    margin = int(10.0 / layout_db.dbu)
    for instance in cellview.cell.each_inst():
        name = instance.property(1)
        if name is not None and str(name).startswith(marked):
            cellview.cell.shapes(marker).insert(instance.bbox().enlarged(margin, margin))
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.source_name.startswith("marked") or layer.name.startswith("marked"):
            layer.fill_color = 0xff2020
            layer.frame_color = 0xff2020
            layer.dither_pattern = 0

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
image_height = int(image_width * box.height() / box.width())
view.save_image(png, image_width, image_height)
