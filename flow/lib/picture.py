# Run as: klayout -zz -r flow/lib/picture.py -rd gds_file=... -rd png_file=... -rd layers=...
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Only the signal layers are shown. The supply rails and straps would cover the cells.
shown = ("Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing")
entry = view.begin_layers()
while not entry.at_end():
    entry.current().visible = entry.current().name in shown
    entry.next()

view.save_image(png_file, int(width), int(height))
print(f"picture: {png_file} written")
