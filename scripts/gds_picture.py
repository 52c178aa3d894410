# Layout picture of a GDS, written with KLayout
# Run: klayout -zz -r scripts/gds_picture.py -rd gds=IN.gds -rd png=OUT.png [-rd width=1200]
#      [-rd box=X0,Y0,X1,Y1 (um, a part of the top cell)] [-rd layers=31,10,189 (GDS layer numbers)]
import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "1200"))
part = globals().get("box")
shown = tuple(globals().get("layers", "8,10,30,50,67,126,189").split(","))
if not gds or not png:
    raise SystemExit("gds_picture: give -rd gds=... and -rd png=...")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the macros' outlines and the routing layers (or the layers given), and leave out the device layers
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(name.startswith(f"{number}/") for number in shown)
    layer.dither_pattern = 1

box = view.cellview(0).layout().top_cell().dbbox()
if part:
    box = pya.DBox(*[float(value) for value in part.split(",")])
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"gds_picture: written {png}")
