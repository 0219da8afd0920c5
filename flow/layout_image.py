"""Picture of the kenitra_bpc layout."""
import pya

WIDTH, HEIGHT = 640, 440
SHOWN = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 - given by klayout -rd
view.load_layer_props(colours)  # noqa: F821
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Metal1 to Metal5 and their vias only, so that the cells read as the rows
# they fill and the macros as blocks, without the top supply grid over them
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if not node.has_children():
        shown = node.name.startswith(SHOWN) and ".drawing" in node.name
        properties = node.dup()
        properties.visible = shown
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, WIDTH, HEIGHT)  # noqa: F821
print(f"layout picture: {out}")  # noqa: F821
