# Picture of a routed block from its GDS (KLayout batch):
#   klayout -zz -rd gds=FILE -rd out=PNG [-rd width=PIXELS] -r scripts/gds_picture.py
# Cells are drawn to their full depth with the kit's layer colours where a layer properties file is given (-rd lyp=FILE).
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(globals().get("width", 1400))
view.save_image(out, width, width * 2 // 3)
print(f"wrote {out}")
