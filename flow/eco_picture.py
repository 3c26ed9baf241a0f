import json
import os
import re
import tempfile

import pya

# INPUTS
patch = json.load(open(patch_file))
touched = {re.sub(r"([\[\]])", r"\\\1", net) for net in patch["touched_nets"]}
used = {spare["cell"] for spare in patch["spares"]}
changed = {re.sub(r"([\[\]])", r"\\\1", bit["flop"]) for bit in patch["bits"]}

sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# LAYERS
# Cells are drawn as outlines, grouped by role, and the rerouted nets by
# metal layer, wider than drawn so that they show at this scale.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("closeup")
roles = ["cell", "tap", "spare", "used", "changed", "Metal1", "Metal2", "Metal3", "via"]
layer = {role: layout.layer(index + 1, 0) for index, role in enumerate(roles)}
wire_width = 0.8

# DEF
units = 1000
section = None
net = None
layer_name = None
last = None
cells = []
wires = []
vias = []
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if not match or match.group(2) not in sizes:
                continue
            name, master = match.group(1), match.group(2)
            if re.match(r"sg13g2_(fill|decap)", master):
                continue
            if name in changed:
                role = "changed"
            elif name in used:
                role = "used"
            elif name.startswith("spare_"):
                role = "spare"
            elif name.startswith("u_tap."):
                role = "tap"
            else:
                role = "cell"
            cells.append((role, int(match.group(3)) / units, int(match.group(4)) / units, *sizes[master]))
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if net in touched:
                for token in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|\b(Via\d)_\w+", stripped):
                    if token.group(1):
                        layer_name = token.group(1)
                        last = None
                    elif token.group(4) and last:
                        vias.append(last)
                    elif token.group(2):
                        x = last[0] if token.group(2) == "*" else int(token.group(2)) / units
                        y = last[1] if token.group(3) == "*" else int(token.group(3)) / units
                        if last and layer_name in layer:
                            wires.append((layer_name, last, (x, y)))
                        last = (x, y)
            if stripped.endswith(";"):
                net = None

# AREA
# Without a given area the picture takes the changed flops, the used spares
# and the new wires with a margin around them.
if area.strip():
    x0, y0, x1, y1 = (float(value) for value in area.split())
else:
    points = [(x, y) for role, x, y, _, _ in cells if role in ("changed", "used")]
    points += [point for _, start, end in wires for point in (start, end)]
    if not points:
        raise SystemExit(f"eco picture: {def_file} holds none of the patch's cells or wires")
    margin = 15.0
    x0, y0 = min(p[0] for p in points) - margin, min(p[1] for p in points) - margin
    x1, y1 = max(p[0] for p in points) + margin, max(p[1] for p in points) + margin

for role, x, y, width, height in cells:
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    top.shapes(layer[role]).insert(pya.DBox(x + 0.1, y + 0.1, x + width - 0.1, y + height - 0.1))
for layer_name, start, end in wires:
    path = pya.DPath([pya.DPoint(*start), pya.DPoint(*end)], wire_width, wire_width / 2, wire_width / 2)
    top.shapes(layer[layer_name]).insert(path)
for x, y in vias:
    top.shapes(layer["via"]).insert(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

# IMAGE
colours = {"cell": 0x505050, "tap": 0x3070ff, "spare": 0xe0c020, "used": 0xff3030, "changed": 0xff40ff,
           "Metal1": 0x40e0e0, "Metal2": 0x40ff40, "Metal3": 0xffa020, "via": 0xffffff}
with tempfile.TemporaryDirectory() as folder:
    scratch = os.path.join(folder, "closeup.gds")
    layout.write(scratch)
    view = pya.LayoutView()
    view.load_layout(scratch, True)
    view.clear_layers()
    for index, role in enumerate(roles):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.frame_color = colours[role]
        properties.fill_color = colours[role]
        properties.dither_pattern = 0 if role in ("used", "changed", "via") or role.startswith("Metal") else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    scale = int(pixels) / max(x1 - x0, y1 - y0)
    view.save_image(out, round(scale * (x1 - x0)), round(scale * (y1 - y0)))
print(f"eco picture: {out}")
