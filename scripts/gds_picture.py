"""Render a GDS to a PNG with the platform's layer colours, drawn through the whole hierarchy.

Run with: klayout -zz -rd gds=LAYOUT.gds -rd lyp=LAYERS.lyp -rd png=PICTURE.png -r scripts/gds_picture.py
"""
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.max_hier()
view.save_image(png, 1600, 1340)
