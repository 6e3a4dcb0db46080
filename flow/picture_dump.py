"""Dump the outline, macros, cells by unit and pins of a placed database as JSON.

Run inside OpenROAD: openroad -python -exit flow/picture_dump.py DB JSON
"""

import json
import sys

import odb


def microns(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def unit_of(name):
    # Flat names use dots, hierarchical ones slashes. Cells that the clock tree
    # and the ECOs add carry a unit's name inside their own (for example
    # clkbuf_leaf_16_u_rate\/rate_clk), so only a head that names a unit
    # instance (u_*) is a unit, and everything else is "other".
    path = name.replace(".", "/")
    head = path.split("/")[0]
    return head if "/" in path and head.startswith("u_") and not head.endswith("\\") else "other"


def main():
    db_path, json_path = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    picture = {
        "name": block.getName(),
        "die": microns(block.getDieArea(), dbu),
        "core": microns(block.getCoreArea(), dbu),
        "macros": [],
        "cells": {},
        "pins": [],
        "straps": [],
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        box = microns(inst.getBBox(), dbu)
        if master.getType() == "BLOCK":
            picture["macros"].append({"name": inst.getName(), "master": master.getName(),
                                      "orient": inst.getOrient(), "box": box})
        elif inst.isPlaced() and not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            picture["cells"].setdefault(unit_of(inst.getName()), []).append(box)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                picture["pins"].append(microns(pin_box, dbu))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for sbox in wire.getWires():
                if not sbox.isVia() and sbox.getTechLayer().getRoutingLevel() >= 6:
                    picture["straps"].append([sbox.getTechLayer().getName()] + microns(sbox, dbu))

    with open(json_path, "w") as handle:
        json.dump(picture, handle)


main()
