import pya

# klayout -zz -rd design=FILE.def -rd lefs="A.lef B.lef" -rd image=FILE.png -r layout_image.py
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE"

view = pya.LayoutView()
index = view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

layout = view.cellview(index).layout()
styles = {
    "BLOCKAGE": ("#f0c0c0", 0),
    "M6": ("#d8d8f0", 0),
    "OUTLINE": ("#404040", 1),
    "M3.PIN": ("#c02020", 0),
    "M5.PIN": ("#2040c0", 0),
}
for name, (colour, outline_only) in styles.items():
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name != name:
            continue
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1 if outline_only else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = 1400
view.save_image(image, width, int(width * box.height() / box.width()) + 20)
