#!/usr/bin/env python3
"""Bad input for the strict antenna check."""

import argparse
import os
import re
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"
ENGINE = "t1_engine"
NAME = 1


def fail(message):
    print(f"antenna fault: {message}")
    sys.exit(1)


def instance_name(layout, instance):
    if not instance.prop_id:
        return ""
    return dict(layout.properties(instance.prop_id)).get(NAME, "")


def named_diodes(layout, cell, prefix):
    return [instance for instance in cell.each_inst()
            if instance.cell.name == DIODE and instance_name(layout, instance).startswith(prefix)]


# Read the output pins of every cell from the cell LEF
def output_pins(path):
    pins = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                pins.setdefault(macro, set()).add(pin)
    return pins


# Find the drivers of the nets that the given diodes sit on
def drivers_of(def_path, diode_names, pins):
    if not os.path.isfile(def_path):
        fail(f"no DEF {def_path}")
    with open(def_path) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.MULTILINE)}
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    drivers = set()
    found = 0
    for net in nets.split("\n    - ")[1:]:
        header = net.split("+", 1)[0]
        connections = [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\( (\S+) (\S+) \)", header)]
        if not any(name in diode_names for name, _ in connections):
            continue
        found += 1
        for name, pin in connections:
            if pin in pins.get(masters.get(name, ""), ()):
                drivers.add(name)
    if found != len(diode_names):
        fail(f"found {found} nets for {len(diode_names)} diodes in {def_path}")
    return drivers


def engine_port_diodes(path):
    if not os.path.isfile(path):
        fail(f"no engine GDS {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top.name != ENGINE:
        fail(f"{path} holds {top.name}, not {ENGINE}")
    middle = top.bbox().center().y
    return {instance.bbox() for instance in named_diodes(layout, top, "port_diode_")
            if instance.bbox().center().y > middle}


def main():
    parser = argparse.ArgumentParser(description="Strip every diode from one engine's upper inputs")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--engine-gds", required=True)
    parser.add_argument("--engine", default="u_engine0")
    parser.add_argument("--edge", type=float, default=50.0, help="um below the engine's upper edge that edge.txt spans")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    engine_cell = layout.cell(ENGINE)
    if engine_cell is None:
        fail(f"no cell {ENGINE} in {args.gds}")
    print(f"antenna fault: read {args.gds}, top cell {top.name}")
    chosen = [instance for instance in top.each_inst()
              if instance.cell_index == engine_cell.cell_index() and instance_name(layout, instance) == args.engine]
    if len(chosen) != 1:
        fail(f"found {len(chosen)} engines named {args.engine}")
    middle = chosen[0].bbox().center().y

    # Remove the top's diodes at the chosen engine's upper inputs
    # The top's flow names each of them block_diode_ENGINE_PIN.
    top_diodes = [instance for instance in named_diodes(layout, top, f"block_diode_{args.engine}_")
                  if instance.bbox().center().y > middle]
    if not top_diodes:
        fail(f"no {DIODE} named block_diode_{args.engine}_* above the middle of {args.engine}")
    diode_names = {instance_name(layout, instance) for instance in top_diodes}

    # Remove the drivers of those nets
    # The deck counts a driver's drain as a diode, which protects these short
    # nets on every layer, so the drivers go too.
    if not os.path.isfile(args.cell_lef):
        fail(f"no cell LEF {args.cell_lef}")
    drivers = drivers_of(args.def_path, diode_names, output_pins(args.cell_lef))
    driver_cells = [instance for instance in top.each_inst() if instance_name(layout, instance) in drivers]
    if not driver_cells or len(driver_cells) != len(drivers):
        fail(f"found {len(driver_cells)} of the {len(drivers)} drivers in {args.gds}")
    for instance in top_diodes + driver_cells:
        instance.delete()
    print(f"antenna fault: removed {len(top_diodes)} diodes of the top at the upper inputs of {args.engine}")
    print(f"antenna fault: removed {len(driver_cells)} cells of the top that drive those inputs")

    # Remove the engine's own diodes at its upper input pins, in that engine alone
    # The merge into the top drops the engine's instance names and renames its
    # cells, so the diodes are found by their place in the engine's own GDS.
    places = engine_port_diodes(args.engine_gds)
    stripped = engine_cell.dup()
    stripped.name = f"{ENGINE}_stripped"
    port_diodes = [instance for instance in stripped.each_inst()
                   if instance.cell.name.split("$")[0] == DIODE and instance.bbox() in places]
    if not places or len(port_diodes) != len(places):
        fail(f"found {len(port_diodes)} of the {len(places)} upper port diodes of {ENGINE}")
    for instance in port_diodes:
        instance.delete()
    chosen[0].cell_index = stripped.cell_index()
    print(f"antenna fault: removed {len(port_diodes)} diodes of {args.engine} at its own upper input pins")

    # Write the band along the engine's upper edge, where its input cells lie
    os.makedirs(args.out, exist_ok=True)
    outline = chosen[0].bbox().to_dtype(layout.dbu)
    with open(os.path.join(args.out, "edge.txt"), "w") as handle:
        handle.write(f"{outline.left:.3f},{outline.top - args.edge:.3f},{outline.right:.3f},{outline.top:.3f}\n")
    path = os.path.join(args.out, "bad.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)
    print(f"antenna fault: wrote {path}")


if __name__ == "__main__":
    main()
