#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/check_views.py [BUILD_DIR] [--views DIR] [--measured DIR] [--reuse]
#
# Reads the hand-off views as the chip's top level reads them and holds them
# against each other and against the block's own timing (scripts/check_views.tcl
# on the final database). Exits with 1 on any mismatch or when it cannot run.

import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ports held against the block's timing, by interface
PORTS = {
    "Gram stream": ["gram_tdata[0]", "gram_tdata[127]", "gram_tvalid", "gram_tlast", "gram_tuser[0]", "gram_tready"],
    "solution stream": ["sol_tdata[0]", "sol_tdata[127]", "sol_tvalid", "sol_tlast", "sol_tuser[9]", "sol_tready"],
    "APB": ["apb_psel", "apb_paddr[2]", "apb_pwdata[31]", "apb_prdata[0]", "apb_pready", "apb_irq"],
    "scan": ["scan_in[0]", "scan_in[7]", "scan_out[0]", "scan_out[7]"],
}

# pin edges of the interface description
EDGES = [("gram_", "west"), ("sol_", "east"), ("", "north")]

# GDS layer numbers of the kit's metals; labels are on datatype 2, pin shapes on 251
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
LABEL_TYPE = 2
PIN_TYPE = 251

POSITION_TOLERANCE = 0.002
TIMING_TOLERANCE = 2.0

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL, {message}")


def read_lef(path):
    macro = {"pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pin["use"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obstructions"].add(layer)
            elif words[0] == "RECT" and pin and not in_obs:
                pin["rects"].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
    return macro


def read_pin_order(path):
    pins = []
    with open(path) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            name, direction, edge, layer, x, y = line.split()
            pins.append({"name": name, "direction": direction, "edge": edge, "layer": layer,
                         "x": float(x), "y": float(y)})
    return pins


def lef_edge(rect, size):
    xmin, ymin, xmax, ymax = rect
    width, height = size
    if xmin <= 0.0:
        return "west"
    if xmax >= width:
        return "east"
    if ymax >= height:
        return "north"
    if ymin <= 0.0:
        return "south"
    return "inside"


def interface_edge(name):
    if name in ("VDD", "VSS"):
        return "top"
    for prefix, edge in EDGES:
        if name.startswith(prefix):
            return edge
    return "north"


def check_pins(lef, order):
    width, height = lef["size"]
    lef_pins = lef["pins"]
    order_names = [pin["name"] for pin in order]
    missing = sorted(set(lef_pins) - set(order_names))
    extra = sorted(set(order_names) - set(lef_pins))
    if missing:
        fail(f"{len(missing)} LEF pins are not in the pin order, such as {missing[0]}")
    if extra:
        fail(f"{len(extra)} pins of the pin order are not in the LEF, such as {extra[0]}")

    layers = {}
    for pin in order:
        name = pin["name"]
        if name not in lef_pins:
            continue
        view = lef_pins[name]
        layer, rect = view["rects"][0]
        if view.get("direction") != pin["direction"]:
            fail(f"{name} is {view.get('direction')} in the LEF and {pin['direction']} in the pin order")
        if layer != pin["layer"]:
            fail(f"{name} is on {layer} in the LEF and on {pin['layer']} in the pin order")
        if view.get("use") in ("power", "ground"):
            edge = "top"
            if layer != "M9":
                fail(f"supply {name} is on {layer}, not M9")
        else:
            edge = lef_edge(rect, lef["size"])
            x = (rect[0] + rect[2]) / 2
            y = (rect[1] + rect[3]) / 2
            if abs(x - pin["x"]) > POSITION_TOLERANCE or abs(y - pin["y"]) > POSITION_TOLERANCE:
                fail(f"{name} is at ({x:.3f}, {y:.3f}) in the LEF and at ({pin['x']:.3f}, {pin['y']:.3f}) in the pin order")
        if edge != pin["edge"]:
            fail(f"{name} is on the {edge} edge in the LEF and on the {pin['edge']} edge in the pin order")
        if edge != interface_edge(name):
            fail(f"{name} is on the {edge} edge, the interface puts it on the {interface_edge(name)} edge")
        layers.setdefault(edge, set()).add(layer)

    # order along each edge: west and east from north to south, north from west to east
    for edge in ("west", "east", "north", "south"):
        listed = [pin["name"] for pin in order if pin["edge"] == edge and pin["name"] in lef_pins]
        def along(name):
            layer, rect = lef_pins[name]["rects"][0]
            return -(rect[1] + rect[3]) if edge in ("west", "east") else rect[0] + rect[2]
        placed = sorted(listed, key=along)
        if placed != listed:
            first = next(index for index, (a, b) in enumerate(zip(placed, listed)) if a != b)
            fail(f"the {edge} edge's order differs from the LEF at place {first + 1}: {listed[first]} listed, {placed[first]} placed")
    counts = {edge: sum(1 for pin in order if pin["edge"] == edge) for edge in ("north", "west", "east", "south", "top")}
    summary = ", ".join(f"{edge} {counts[edge]} on {'/'.join(sorted(layers.get(edge, [])))}"
                        for edge in counts if counts[edge])
    print(f"check_views: LEF outline {width:.3f} x {height:.3f} um, {len(lef_pins)} pins: {summary}")
    print(f"check_views: LEF obstructions on {', '.join(sorted(lef['obstructions']))}")


def check_gds(path, lef):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.dbbox()
    width, height = lef["size"]
    print(f"check_views: GDS top cell {top.name}, {box.width():.3f} x {box.height():.3f} um")
    if top.name != "mmse_slot":
        fail(f"the GDS top cell is {top.name}, not mmse_slot")
    if abs(box.width() - width) > POSITION_TOLERANCE or abs(box.height() - height) > POSITION_TOLERANCE \
            or abs(box.left) > POSITION_TOLERANCE or abs(box.bottom) > POSITION_TOLERANCE:
        fail(f"the GDS spans {box}, the LEF outline is {width} x {height}")

    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_TYPE or info.layer not in METALS:
            continue
        pin_layer = layout.find_layer(info.layer, PIN_TYPE)
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            covered = False
            if pin_layer is not None:
                probe = kdb.DBox(text.x - 0.001, text.y - 0.001, text.x + 0.001, text.y + 0.001)
                covered = not top.begin_shapes_rec_touching(pin_layer, probe).at_end()
            labels.setdefault(text.string, []).append((METALS[info.layer], text.x, text.y, covered))

    lef_pins = lef["pins"]
    unknown = sorted(set(labels) - set(lef_pins))
    if unknown:
        fail(f"{len(unknown)} GDS pin labels name no LEF pin, such as {unknown[0]}")
    found = 0
    for name, pin in lef_pins.items():
        if name not in labels:
            fail(f"{name} has no pin label in the GDS")
            continue
        inside = False
        for layer, x, y, covered in labels[name]:
            for rect_layer, (xmin, ymin, xmax, ymax) in pin["rects"]:
                if layer == rect_layer and covered and xmin - POSITION_TOLERANCE <= x <= xmax + POSITION_TOLERANCE \
                        and ymin - POSITION_TOLERANCE <= y <= ymax + POSITION_TOLERANCE:
                    inside = True
        if inside:
            found += 1
        else:
            layer, x, y, covered = labels[name][0]
            fail(f"{name}'s GDS label on {layer} at ({x:.3f}, {y:.3f}) lies on no pin shape of its LEF pin")
    print(f"check_views: GDS labels and pin shapes agree with the LEF for {found} of {len(lef_pins)} pins")


def liberty_groups(text):
    # nested groups as (name, argument, attributes, children)
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?\d[\w.+-]*|[{}():;,]', text)
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 2
        argument = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                argument.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes = {}
        children = []
        if tokens[position] != "{":
            position += 1
            return (name, argument, attributes, children)
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                attributes[tokens[position]] = tokens[position + 2].strip('"')
                position += 3
                while tokens[position] != ";" and tokens[position + 1] not in (":", "("):
                    position += 1
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                children.append(group())
            else:
                position += 1
        position += 1
        return (name, argument, attributes, children)

    return group()


def table_values(child):
    values = []
    index = []
    for item in child[3]:
        if item[0] == "values":
            values = [float(value) for word in item[1] for value in word.split(",") if value.strip()]
        if item[0] == "index_1":
            index = [float(value) for word in item[1] for value in word.split(",") if value.strip()]
    return index, values


def at_load(index, values, load):
    if not index:
        return values[0]
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def read_liberty(path):
    with open(path) as liberty:
        library = liberty_groups(liberty.read())
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    cell = cells[0]
    model = {"library": library[1][0], "cell": cell[1][0], "area": float(cell[2].get("area", 0)),
             "voltage": library[2].get("nom_voltage"), "temperature": library[2].get("nom_temperature"),
             "pins": {}}
    pins = []
    for child in cell[3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(item for item in child[3] if item[0] == "pin")
    for pin in pins:
        arcs = []
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            arc = {"type": timing[2].get("timing_type"), "related": timing[2].get("related_pin")}
            for table in timing[3]:
                arc[table[0]] = table_values(table)
            arcs.append(arc)
        model["pins"][pin[1][0]] = {"direction": pin[2].get("direction"), "clock": pin[2].get("clock") == "true",
                                    "capacitance": float(pin[2].get("capacitance", 0)), "arcs": arcs}
    return model


def read_measured(path):
    measured = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if words[0] == "die":
                measured["die"] = (float(words[1]), float(words[2]))
            elif words[0] == "port":
                name, side, clock, derate, value, bank = words[1:7]
                measured[(name, side, derate)] = (float(value), clock, bank == "1")
            elif words[0] == "insertion":
                clock, side, derate, value, bank = words[1:6]
                measured[(clock, side, derate)] = (float(value), clock, bank == "1")
    return measured


def output_load():
    with open(os.path.join(ROOT, "constraints", "environment.sdc")) as sdc:
        match = re.search(r"^set_load\s+([\d.]+)", sdc.read(), re.M)
    if not match:
        raise ValueError("no set_load in constraints/environment.sdc")
    return float(match.group(1))


def liberty_figure(model, name, side, load):
    pin = model["pins"][name]
    if side in ("setup", "hold"):
        kind = f"{side}_rising"
        tables = ("rise_constraint", "fall_constraint")
    elif side == "late":
        kind = "rising_edge"
        tables = ("cell_rise", "cell_fall")
    else:
        kind = f"{side}_clock_tree_path"
        tables = ("cell_rise",)
    for arc in pin["arcs"]:
        if arc["type"] == kind:
            values = [at_load(*arc[table], load + pin["capacitance"]) for table in tables if table in arc]
            return max(values), arc.get("related")
    return None, None


def measure(corner, build_dir, measured_dir, reuse):
    path = os.path.join(measured_dir, f"timing_{corner}.txt")
    if reuse and os.path.exists(path):
        return path
    final = os.path.join(build_dir, "final")
    environment = dict(os.environ, ODB=os.path.join(final, "6_final.odb"), SPEF=os.path.join(final, "6_final.spef"),
                       CORNER=corner, MODE="func", OUT=path,
                       PORTS=" ".join(name for names in PORTS.values() for name in names))
    log = os.path.join(measured_dir, f"timing_{corner}.log")
    with open(log, "w") as output:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit",
                                  os.path.join(ROOT, "scripts", "check_views.tcl")],
                                 cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(path):
        raise RuntimeError(f"the timing session at {corner} failed, see {log}")
    return path


def check_liberty(corner, model, measured, lef, load):
    print(f"check_views: Liberty {corner}: library {model['library']}, cell {model['cell']}, "
          f"{model['voltage']} V, {model['temperature']} C, area {model['area']:.1f} um2")
    if model["cell"] != "mmse_slot":
        fail(f"the {corner} Liberty cell is {model['cell']}")
    supplies = {name for name, pin in lef["pins"].items() if pin.get("use") in ("power", "ground")}
    signal_pins = set(lef["pins"]) - supplies
    if set(model["pins"]) - supplies != signal_pins:
        difference = sorted((set(model["pins"]) - supplies) ^ signal_pins)
        fail(f"the {corner} Liberty and the LEF differ in {len(difference)} signal pins, such as {difference[0]}")
    # A supply must be a pg_pin in the Liberty, or absent. As a plain pin it
    # reaches the top as a signal input with no timing.
    for name in sorted(supplies & set(model["pins"])):
        fail(f"supply {name} is a signal pin ({model['pins'][name]['direction']}) in the {corner} Liberty, "
             f"{lef['pins'][name]['use']} in the LEF")
    for name in set(model["pins"]) & signal_pins:
        if model["pins"][name]["direction"] != lef["pins"][name].get("direction"):
            fail(f"{name} is {model['pins'][name]['direction']} in the {corner} Liberty")

    width, height = lef["size"]
    if abs(measured["die"][0] - width) > POSITION_TOLERANCE or abs(measured["die"][1] - height) > POSITION_TOLERANCE:
        fail(f"the database's die is {measured['die']}, the LEF outline {lef['size']}")

    print(f"check_views: {'port':16} {'interface':16} {'figure':8} {'clock':8} {'Liberty':>8} {'block':>8} "
          f"{'with OCV':>8} {'early':>8}  ({corner}, ps)")
    rows = []
    for interface, names in PORTS.items():
        for name in names:
            direction = model["pins"].get(name, {}).get("direction")
            sides = ("setup", "hold") if direction == "input" else ("late",)
            for side in sides:
                rows.append((name, interface, side))
    rows += [(clock, "clock", side) for clock in ("core_clk", "apb_clk") for side in ("min", "max")]
    estimates = []
    for name, interface, side in rows:
        if name not in model["pins"]:
            fail(f"{name} is not in the {corner} Liberty")
            continue
        figure, related = liberty_figure(model, name, side, load)
        block = measured.get((name, side, "none"))
        ocv = measured.get((name, side, "ocv"))
        early = measured.get((name, "early", "none")) if side == "late" else None
        if figure is None or block is None:
            fail(f"{name} {side} at {corner}: {'no Liberty arc' if figure is None else 'no path in the block'}")
            continue
        clock = related or block[1]
        if interface != "clock" and related != block[1]:
            fail(f"{name} {side} at {corner} is related to {related} in the Liberty and to {block[1]} in the block")
        if block[2]:
            estimates.append(name)
        print(f"check_views: {name:16} {interface:16} {side:8} {clock:8} {figure:8.1f} {block[0]:8.1f} "
              f"{ocv[0] if ocv else float('nan'):8.1f} {early[0] if early else float('nan'):8.1f}"
              f"{'  estimate' if block[2] else ''}")
        if abs(figure - block[0]) > TIMING_TOLERANCE:
            fail(f"{name} {side} at {corner} is {figure:.1f} ps in the Liberty and {block[0]:.1f} ps in the block")
    for clock in ("core_clk", "apb_clk"):
        mean = measured.get((clock, "mean", "none"))
        mean_ocv = measured.get((clock, "mean", "ocv"))
        if mean is None or mean_ocv is None:
            fail(f"no mean insertion of {clock} at {corner}")
        else:
            print(f"check_views: {clock} mean insertion at the flops, {corner}: {mean[0]:.1f} ps, "
                  f"{mean_ocv[0]:.1f} ps with OCV (not in the Liberty)")
    if estimates:
        print(f"check_views: {corner} figures through a bank, from its typical model only: {', '.join(estimates)}")
    else:
        print(f"check_views: no {corner} figure above passes a bank, and none is an extreme bank clock pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", nargs="?", default=os.path.join(ROOT, "build", "mmse_slot"))
    parser.add_argument("--views", help="views folder, by default BUILD_DIR/final/views")
    parser.add_argument("--measured", help="folder for the block's timing, by default BUILD_DIR/checks/views")
    parser.add_argument("--name", default="mmse_slot", help="the views' file name, the level's name")
    parser.add_argument("--reuse", action="store_true", help="reuse the block's timing already measured there")
    arguments = parser.parse_args()
    build_dir = os.path.abspath(arguments.build_dir)
    views = arguments.views or os.path.join(build_dir, "final", "views")
    measured_dir = arguments.measured or os.path.join(build_dir, "checks", "views")
    os.makedirs(measured_dir, exist_ok=True)
    print(f"check_views: views {views}, block {build_dir}/final")

    files = {kind: os.path.join(views, arguments.name + suffix) for kind, suffix in
             (("lef", ".lef"), ("order", "_pins.txt"), ("gds", ".gds"), ("SS", "_SS.lib"), ("TT", "_TT.lib"),
              ("FF", "_FF.lib"), ("netlist", ".v"), ("spef", ".spef"), ("func", "_func.sdc"), ("shift", "_shift.sdc"))}
    absent = [path for path in files.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if absent:
        fail(f"{len(absent)} views are missing or empty, such as {absent[0]}")
        return 1

    lef = read_lef(files["lef"])
    check_pins(lef, read_pin_order(files["order"]))
    check_gds(files["gds"], lef)

    load = output_load()
    models = {}
    for corner in ("SS", "TT", "FF"):
        models[corner] = read_liberty(files[corner])
        measured = read_measured(measure(corner, build_dir, measured_dir, arguments.reuse))
        check_liberty(corner, models[corner], measured, lef, load)
    if not models["SS"]["voltage"] < models["TT"]["voltage"] < models["FF"]["voltage"]:
        fail(f"the Liberty views' voltages are not in order: SS {models['SS']['voltage']} V, "
             f"TT {models['TT']['voltage']} V, FF {models['FF']['voltage']} V")
    width, height = lef["size"]
    print(f"check_views: the Liberty area is {models['SS']['area']:.1f} um2 of cells, "
          f"the LEF outline {width * height:.1f} um2")

    if failures:
        print(f"check_views: FAIL, {len(failures)} mismatches")
        return 1
    print("check_views: PASS, the LEF, pin order, GDS and the three Liberty views agree with each other and with the block")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_views: FAIL, cannot run: {error}")
        sys.exit(1)
