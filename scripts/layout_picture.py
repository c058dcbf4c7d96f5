# Layout picture

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs="A.lef B.lef" -rd out=PNG [-rd width=900]
import pya

view = pya.LayoutView()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Show cell outlines and the routing layers up to met4
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Frame the die
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
pixels = int(width) if "width" in globals() else 900
height = max(1, int(pixels * box.height() / box.width()))
print(f"picture: {pixels} x {height} pixels from {globals()['def']}")
view.save_image(out, pixels, height)
