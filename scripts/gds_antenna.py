"""Antenna check on a whole GDS, macros included.

check_antennas in OpenROAD, and so sign-off's antenna check, reads the database of one
level. Behind a macro's pin it sees only the antenna figures of the macro's LEF, never
the metal or the gates inside, so a net that crosses a partition's or an SRAM's edge is
judged on part of its metal. This check reads the GDS flat across the hierarchy instead.

For each metal layer L from li1 to met5 it extracts the nets as they stand once L is
made: diffusion, poly and every layer up to L, joined by their contacts and vias. A gate
is poly over diffusion; a driver or diode is source or drain diffusion, and it counts
only on the nets that it joins through layers up to L. A net joined to a well or
substrate tap, a supply, is tied to the body and is left out. For each other net with a gate,
the side area of its L metal (perimeter times the layer's thickness) over its gate area
must not exceed the technology LEF's ANTENNADIFFSIDEAREARATIO at the net's diffusion
area (its first point where there is none). Thickness and limits are read from the
technology LEF.

usage: gds_antenna.py --gds GDS --top CELL --tlef TLEF --report FILE [--def DEF]
       [--lef LEF ...] [--margin PERCENT]

With --def (the routed DEF of the top cell) and its LEFs, each miss is named by the
top-level nets whose wires it touches. The exit status is 1 on any miss, and 2 when the
check cannot run.
"""
import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as kdb

# sky130 GDS layers: drawing, and the pin purpose that the flow's GDS writes beside it.
LAYERS = {
    "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon1": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44),
    "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
PIN_DATATYPE = 16
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_BELOW = {"li1": "licon1", "met1": "mcon", "met2": "via", "met3": "via2",
             "met4": "via3", "met5": "via4"}


def read_tlef(path):
    """Thickness and ANTENNADIFFSIDEAREARATIO points of each metal layer."""
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^LAYER (\S+)", line)
            if match:
                name = match.group(1)
                continue
            if name not in METALS:
                continue
            match = re.match(r"^\s+THICKNESS ([0-9.]+)", line)
            if match:
                layers.setdefault(name, {})["thickness"] = float(match.group(1))
            match = re.match(r"^\s+ANTENNADIFFSIDEAREARATIO PWL \((.*)\)\s*;", line)
            if match:
                points = re.findall(r"\(\s*([0-9.]+)\s+([0-9.]+)\s*\)", match.group(1))
                layers.setdefault(name, {})["pwl"] = [(float(a), float(b)) for a, b in points]
    for metal in METALS:
        if "thickness" not in layers.get(metal, {}) or "pwl" not in layers.get(metal, {}):
            raise SystemExit(f"gds_antenna: {path} gives no thickness or side-area ratio for {metal}")
    return layers


def pwl_expression(points):
    """The limit at the diffusion area d, as a KLayout expression."""
    expression = str(points[-1][1])
    for (x0, y0), (x1, y1) in reversed(list(zip(points, points[1:]))):
        slope = (y1 - y0) / (x1 - x0) if x1 > x0 else 0.0
        expression = f"(d <= {x1} ? {y0} + (d - {x0}) * {slope} : {expression})"
    return expression


def pwl(points, d):
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if d <= x1:
            return y0 + (d - x0) * ((y1 - y0) / (x1 - x0) if x1 > x0 else 0.0)
    return points[-1][1]


def polygon_key(polygon):
    """A polygon's points, without the properties that a region may attach."""
    return str(polygon).split(" props=")[0]


def def_net_shapes(def_path, lefs, metal):
    """The top-level routing of one metal layer from the DEF: a region of its shapes, and
    the net name of each shape."""
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_special_routing = False
    config.create_other_layers = True
    options.lefdef_config = config
    options.warn_level = 0
    layout.read(def_path, options)
    shapes = kdb.Region()
    shapes.merged_semantics = False
    names = {}
    top = layout.top_cell()
    scale = kdb.ICplxTrans(layout.dbu / 0.001)
    for index in layout.layer_indexes():
        if layout.get_info(index).name != metal:
            continue
        for shape in top.shapes(index).each():
            if not shape.prop_id:
                continue
            polygon = shape.polygon.transformed(scale)
            net = layout.properties_hash(shape.prop_id).get("net")
            if net is None:
                continue
            shapes.insert(polygon)
            names[polygon_key(polygon)] = str(net)
    return shapes, names


def check_layer(job):
    """Extracts the GDS as it stands once one metal layer is made, and measures every net
    with a gate on that layer. Runs in a process of its own and returns plain data: the
    count of gated nets, the worst ratio and each miss with its polygons."""
    gds, top_name, metal, tech, margin = job
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))

    def drawn(name):
        layer, datatype = LAYERS[name]
        region = l2n.make_layer(layout.layer(layer, datatype), name)
        if name in METALS:
            pins = l2n.make_layer(layout.layer(layer, PIN_DATATYPE), name + "_pin")
            region = region | pins
            l2n.register(region, name + "_all")
        return region

    diff = drawn("diff")
    poly = drawn("poly")
    gate = poly & diff
    source_drain = diff - poly
    l2n.register(gate, "gate")
    l2n.register(source_drain, "sd")
    tap = drawn("tap")
    licon = drawn("licon1")
    l2n.connect(tap)
    l2n.connect(tap, licon)
    l2n.connect(gate, poly)
    l2n.connect(poly)
    l2n.connect(source_drain)
    l2n.connect(poly, licon)
    l2n.connect(source_drain, licon)
    previous = None
    metal_region = None
    for name in METALS[:METALS.index(metal) + 1]:
        region = drawn(name)
        cut = licon if name == "li1" else drawn(CUT_BELOW[name])
        if previous is not None:
            l2n.connect(previous, cut)
        l2n.connect(cut, region)
        l2n.connect(region)
        previous = region
        metal_region = region
    l2n.extract_netlist()

    thickness = tech[metal]["thickness"]
    limit = pwl_expression(tech[metal]["pwl"])
    keep = 1.0 - margin / 100.0
    expression = (
        f"var g = area(gate); var d = area(sd); var t = area(tap); var side = perimeter * {thickness}; "
        f"var limit = {limit} * {keep}; "
        "var ratio = g > 0 ? side / g : 0; "
        "skip(g <= 0 || t > 0 || ratio <= limit); "
        "put('net', net.cluster_id); put('ratio', ratio); put('limit', limit); put('gate', g); "
        "put('diff', d); put('side', side)"
    )
    # Every net with a gate, as one box each, for the count and the worst ratio
    measure = expression.replace("skip(g <= 0 || t > 0 || ratio <= limit); ", "g > 0 && t == 0 ? copy(limit=1) : skip(true); ")
    worst = (0.0, 0.0, pwl(tech[metal]["pwl"], 0.0))
    gated = 0
    for polygon in l2n.evaluate_nets(metal_region, {"gate": gate, "sd": source_drain, "tap": tap}, measure).each():
        properties = polygon.properties()
        gated += 1
        if properties["ratio"] / properties["limit"] > worst[0]:
            worst = (properties["ratio"] / properties["limit"], properties["ratio"], properties["limit"])
    nets = {}
    scale = kdb.ICplxTrans(layout.dbu / 0.001)
    for polygon in l2n.evaluate_nets(metal_region, {"gate": gate, "sd": source_drain, "tap": tap}, expression).each():
        properties = polygon.properties()
        entry = nets.setdefault(properties.get("net"), {"properties": dict(properties), "box": kdb.DBox(),
                                                        "polygons": []})
        entry["box"] += polygon.bbox().to_dtype(layout.dbu)
        entry["polygons"].append(str(kdb.Polygon(polygon).transformed(scale)))
    misses = [(entry["properties"], (entry["box"].left, entry["box"].bottom, entry["box"].right,
                                     entry["box"].top), entry["polygons"]) for entry in nets.values()]
    return metal, gated, worst, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--margin", type=float, default=0.0,
                        help="percent of each limit to keep free (0: the limit itself)")
    parser.add_argument("--jobs", type=int, default=6, help="layers extracted side by side")
    args = parser.parse_args()

    tech = read_tlef(args.tlef)
    layout = kdb.Layout()
    layout.read(args.gds)
    if layout.cell(args.top) is None:
        raise SystemExit(f"gds_antenna: no cell {args.top} in {args.gds}")
    del layout

    report = open(args.report, "w")
    misses = []
    checked = {}
    miss_regions = {}
    started = time.time()
    jobs = [(args.gds, args.top, metal, tech, args.margin) for metal in METALS]
    with multiprocessing.get_context("fork").Pool(processes=args.jobs) as pool:
        results = {}
        for metal, gated, worst, layer_misses in pool.imap_unordered(check_layer, jobs):
            results[metal] = (gated, worst, layer_misses)
            print(f"gds_antenna: {metal} done ({time.time() - started:.0f} s)", flush=True)
    for metal in METALS:
        gated, worst, layer_misses = results[metal]
        if gated == 0 and metal == "li1":
            raise RuntimeError("no net joins a gate on li1: the layers were not read")
        for properties, box, polygons in layer_misses:
            region = kdb.Region()
            for text in polygons:
                region.insert(kdb.Polygon.from_s(text))
            miss_regions[len(misses)] = region
            misses.append((metal, properties, kdb.DBox(*box)))
        checked[metal] = len(layer_misses)
        line = (f"gds_antenna: {metal}: {gated} nets with a gate, worst ratio {worst[1]:.0f} against "
                f"{worst[2]:.0f} ({100 * worst[0]:.0f}% of its limit), {len(layer_misses)} over the limit")
        print(line, flush=True)
        report.write(line + "\n")

    names = {}
    if args.def_path and misses:
        for metal in METALS:
            boxes = [(i, box) for i, (layer, _, box) in enumerate(misses) if layer == metal]
            if not boxes:
                continue
            shapes, shape_names = def_net_shapes(args.def_path, args.lef, metal)
            for index, _ in boxes:
                found = set()
                for polygon in shapes.interacting(miss_regions[index]).each():
                    if polygon_key(polygon) in shape_names:
                        found.add(shape_names[polygon_key(polygon)])
                names[index] = sorted(found)

    misses_sorted = sorted(enumerate(misses), key=lambda item: -item[1][1]["ratio"] / item[1][1]["limit"])
    for index, (metal, properties, box) in misses_sorted:
        line = (f"MISS {metal} ratio {properties['ratio']:.0f} against {properties['limit']:.0f}: "
                f"side area {properties['side']:.2f} um2, gate {properties['gate']:.4f} um2, "
                f"diffusion {properties['diff']:.4f} um2, metal within "
                f"({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f})")
        if index in names:
            line += " nets " + (" ".join(names[index]) if names[index] else "(none at the top)")
        print(line)
        report.write(line + "\n")
    verdict = (f"GDS ANTENNA {'FAIL' if misses else 'PASS'}: {len(misses)} nets over the limit "
               f"on {args.gds} ({', '.join(f'{m} {checked[m]}' for m in METALS)})")
    print(verdict)
    report.write(verdict + "\n")
    report.close()
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:  # a crash is a failed check, never a pass
        print(f"GDS ANTENNA ERROR: {error}")
        sys.exit(2)
