# Layout picture from the GDS
import os
import pya

gds = os.environ["PICTURE_GDS"]
image = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
properties = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
print("picture: reading", gds)

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()

# Keep the die's aspect ratio
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(image, width, height)
print("picture: wrote %s, %d x %d pixels, die %.1f x %.1f um" % (image, width, height, box.width(), box.height()))
