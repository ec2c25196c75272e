# Layout picture
import os
import re
import pya

views = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
def_file = os.environ["PICTURE_DEF"]
image = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
print("picture: reading", def_file)

# Read macro sizes from the views
lefs = [views + "/lef/sg13g2_stdcell.lef"]
lefs += [views + "/lef/" + m + ".lef" for m in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
lefs += os.environ.get("PICTURE_LEF", "").split()
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed components
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section)

# Sort instances into partitions, SRAMs and standard cells
groups = [("partition", 0x4a78c2, lambda master: master == "bxa_lane"),
          ("sram", 0x5c5c5c, lambda master: master.startswith("RM_IHPSG13")),
          ("cell", 0xe8890c, lambda master: master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")))]

picture = pya.Layout()
picture.dbu = 0.01
cell = picture.create_cell("picture")
layers = [picture.layer(number + 1, 0) for number in range(len(groups))]
frame = picture.layer(100, 0)
cell.shapes(frame).insert(pya.DBox(die[0], die[1], die[2], die[3]))

# Draw each instance's box on its group's layer
counts = {}
for name, master, x, y, orientation in placed:
    if master not in sizes:
        continue
    size_x, size_y = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    for number, (group, colour, rule) in enumerate(groups):
        if rule(master):
            left = float(x) / units
            bottom = float(y) / units
            cell.shapes(layers[number]).insert(pya.DBox(left, bottom, left + size_x, bottom + size_y))
            counts[group] = counts.get(group, 0) + 1
            break
print("picture:", ", ".join("%s %d" % item for item in sorted(counts.items())))

# Render one solid colour a group
drawing = image + ".gds"
picture.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.add_missing_layers()
colours = {"%d/0" % (number + 1): colour for number, (group, colour, rule) in enumerate(groups)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours.get("%d/%d" % (properties.source_layer, properties.source_datatype))
    if colour is None:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(image, width, height)
os.remove(drawing)
print("picture: wrote", image)
