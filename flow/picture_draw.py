"""Draw placement pictures from the JSON of picture_dump.py.

Run inside KLayout: klayout -zz -r flow/picture_draw.py -rd engine_json=JSON
  -rd top_json=JSON -rd engine_png=PNG -rd top_png=PNG -rd small_png=PNG
"""

import json

import pya

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
MACRO = 0x505050
PIN_SIDE = 0xffd700
PORT = 0xff00ff
OUTLINE = 0xffffff


class Picture:
    def __init__(self, text_size):
        self.text_size = text_size
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = {}

    def layer(self, name, color, fill=True):
        if name not in self.styles:
            index = self.layout.layer(len(self.styles) + 1, 0, name)
            self.styles[name] = (index, color, fill)
        return self.styles[name][0]

    def box(self, name, color, box, dx=0.0, dy=0.0, fill=True):
        x0, y0, x1, y1 = box
        self.top.shapes(self.layer(name, color, fill)).insert(
            pya.DBox(x0 + dx, y0 + dy, x1 + dx, y1 + dy))

    def text(self, name, color, label, x, y):
        self.top.shapes(self.layer(name, color)).insert(pya.DText(label, x, y))

    def save(self, path, width):
        view = pya.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("default-text-size", str(self.text_size))
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell_name = "picture"
        for name, (layer_index, color, fill) in self.styles.items():
            info = self.layout.get_info(layer_index)
            props = pya.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.name = name
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = 0 if fill else 1
            props.width = 1
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        # room on the right for the legend's labels
        box = self.top.dbbox().enlarged(2.0, 2.0)
        box = pya.DBox(box.left, box.bottom, box.right + 8 * self.text_size, box.top)
        view.zoom_box(box)
        height = max(1, int(width * box.height() / box.width()))
        view.save_image(path, width, height)


def pin_side_bar(picture, macro):
    # ring macros and context buffers carry their pins on the west edge in R0
    if not macro["master"].startswith("fake"):
        return
    x0, y0, x1, y1 = macro["box"]
    east = macro["orient"] == "MY"
    bar = (x1 - 0.6, y0, x1, y1) if east else (x0, y0, x0 + 0.6, y1)
    picture.box("macro pins", PIN_SIDE, bar)


def draw_level(picture, level, colors, dx=0.0, dy=0.0, draw_pins=True):
    for unit, boxes in sorted(level["cells"].items()):
        color = colors.setdefault(unit, PALETTE[len(colors) % len(PALETTE)])
        for box in boxes:
            picture.box(f"cells {unit}", color, box, dx, dy)
    for macro in level["macros"]:
        if macro["master"] != "dq_engine":
            picture.box("macros", MACRO, macro["box"], dx, dy)
            pin_side_bar(picture, {**macro, "box": [macro["box"][0] + dx, macro["box"][1] + dy,
                                                     macro["box"][2] + dx, macro["box"][3] + dy]})
    if draw_pins:
        for box in level["pins"]:
            x0, y0, x1, y1 = box
            picture.box("ports", PORT, (x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3))
    picture.box("core", OUTLINE, [v for v in level["core"]], dx, dy, fill=False)


def legend(picture, colors, x, y, step):
    for unit, color in colors.items():
        picture.box(f"cells {unit}", color, (x, y, x + step * 0.8, y + step * 0.8))
        picture.text(f"cells {unit}", color, unit, x + step, y)
        y -= step


def main():
    engine = json.load(open(engine_json))
    top = json.load(open(top_json))

    colors = {}
    picture = Picture(2.5)
    draw_level(picture, engine, colors)
    picture.box("die", OUTLINE, engine["die"], fill=False)
    legend(picture, colors, engine["die"][2] + 4, engine["die"][3] - 4, 4)
    picture.save(engine_png, 2400)

    # the top with each engine's own placement drawn in its stripe
    picture = Picture(5.0)
    colors["shared"] = MACRO + 0x303030
    for macro in top["macros"]:
        if macro["master"] == "dq_engine":
            x0, y0 = macro["box"][:2]
            draw_level(picture, engine, colors, x0, y0, draw_pins=False)
            picture.box("engine outline", OUTLINE, macro["box"], fill=False)
    shared = {**top, "cells": {"shared": [b for boxes in top["cells"].values() for b in boxes]}}
    draw_level(picture, shared, colors)
    picture.box("die", OUTLINE, top["die"], fill=False)
    legend(picture, colors, top["die"][2] + 6, top["die"][3] - 6, 10)
    picture.save(top_png, 2400)
    picture.save(small_png, 640)


main()
