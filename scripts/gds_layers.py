"""Layers of a top cell that differ between two GDS files, for a metal-only ECO.

Run with klayout -b -r scripts/gds_layers.py -rd base=A.gds -rd changed=B.gds
-rd top=NAME -rd layer_map=MAP -rd held="Metal4 Via4 ..." [-rd report=FILE].
The top cell's own shapes are compared layer by layer, and its cell
instances by cell, place and orientation; the cells' own layouts come from
the same libraries and are compared by name and bounding box. The run
fails (exit 1) if a held layer or any instance differs, and exit 2 when it
can't compare.
"""

import collections
import sys

import pya


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"gds layers: {name} is not given")
        sys.exit(2)
    return value


def layer_names(path):
    """GDS layer and datatype of every drawn layer in the kit's layer map."""
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes, layer, datatype = fields
            if "NET" in purposes.split(",") or purposes == "VIA":
                names[(int(layer), int(datatype))] = name
    return names


def read(path, top_name):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        print(f"gds layers: {path} has no cell {top_name}")
        sys.exit(2)
    return layout, top


def instances(layout, top):
    placed = collections.Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        placed[(cell.name, str(instance.cplx_trans), instance.is_regular_array(), instance.size())] += 1
    return placed


def cell_layers(layout, name, names):
    """Drawn layers of a cell, by name, or None if it has layers outside the map."""
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if cell.bbox_per_layer(index).empty():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in names:
            return None
        layers.add(names[key])
    return layers


def main():
    base_path = setting("base")
    changed_path = setting("changed")
    top_name = setting("top")
    held = setting("held").split()
    names = layer_names(setting("layer_map"))
    report_path = globals().get("report")

    base, base_top = read(base_path, top_name)
    changed, changed_top = read(changed_path, top_name)
    lines = []
    failed = False

    # Instances of via cells are wiring: their changes count on the via's
    # layers. Any other instance that differs changes the base layers.
    base_placed = instances(base, base_top)
    changed_placed = instances(changed, changed_top)
    moved = collections.Counter()
    for key, count in list((base_placed - changed_placed).items()) + list((changed_placed - base_placed).items()):
        layout = base if key in base_placed else changed
        layers = cell_layers(layout, key[0], names)
        if layers is None or not key[0].upper().startswith("VIA"):
            lines.append(f"instance of {key[0]} at {key[1]}: differs")
            failed = True
            continue
        for layer in layers:
            moved[layer] += count
    lines.append(f"instances: {sum(base_placed.values())} in the base, {sum(changed_placed.values())} in the change")
    for layer, count in sorted(moved.items()):
        line = f"{layer}: {count} via instances differ"
        if layer in held:
            line += ", held"
            failed = True
        lines.append(line)
    for cell in base.each_cell():
        other = changed.cell(cell.name)
        if cell.cell_index() == base_top.cell_index():
            continue
        if other is None or other.bbox() != cell.bbox():
            lines.append(f"cell {cell.name}: differs or is missing")
            failed = True

    # the top cell's own shapes, layer by layer
    keys = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        regions = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(key[0], key[1])
            region = pya.Region()
            if index is not None:
                region.insert(top.shapes(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        if difference.is_empty():
            continue
        area = difference.area() * base.dbu * base.dbu
        line = f"{name} ({key[0]}/{key[1]}): {difference.count()} shapes differ, {area:.2f} um2"
        if name in held:
            line += ", held"
            failed = True
        lines.append(line)
    for name in held:
        if name not in names.values():
            lines.append(f"held layer {name} is not in the layer map")
            failed = True
    lines.append("verdict: " + ("fail" if failed else "pass"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


main()
