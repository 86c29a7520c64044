import argparse
import collections
import hashlib
import re
import sys

import klayout.db as db

# GDS layers of the kit's map: drawing, label and pin datatypes per metal.
METALS = {f"M{index}": index * 10 for index in range(2, 10)}
METALS["M1"] = 19
LABEL_DATATYPE = 2
PIN_DATATYPE = 251
BOUNDARY = (235, 0)


def read_lef(path):
    """Macro name, size in um, and pins as {name: (use, {layer: [rects]})}."""
    tokens = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            tokens.extend(line.replace(";", " ; ").split())
    macro, size, pins = None, None, {}
    index = 0
    pin, use, layer, in_obs = None, "SIGNAL", None, False
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO" and macro is None:
            macro = tokens[index + 1]
        elif token == "SIZE" and macro and size is None:
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "PIN" and not in_obs:
            pin, use, layer = tokens[index + 1], "SIGNAL", None
            pins[pin] = (use, collections.defaultdict(list))
        elif token == "USE" and pin:
            use = tokens[index + 1]
            pins[pin] = (use, pins[pin][1])
        elif token == "LAYER" and (pin or in_obs):
            layer = tokens[index + 1]
        elif token == "RECT" and pin and not in_obs:
            values = [float(value) for value in tokens[index + 1:index + 5]]
            pins[pin][1][layer].append(values)
        elif token == "END" and pin and index + 1 < len(tokens) and tokens[index + 1] == pin:
            pin = None
        elif token == "OBS":
            in_obs, pin = True, None
        index += 1
    if macro is None or size is None:
        sys.exit(f"FAIL  no MACRO with a SIZE in {path}")
    return macro, size, pins


def region_of(layout, cell, layer_number, datatype):
    index = layout.find_layer(layer_number, datatype)
    region = db.Region()
    if index is not None:
        region.insert(cell.shapes(index))
        region.merge()
    return region


def labels_of(layout, cell, layer_number):
    index = layout.find_layer(layer_number, LABEL_DATATYPE)
    found = []
    if index is None:
        return found
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        found.append((text.string, text.x, text.y))
    return found


def check_pins(layout, top, pins, failures, notes):
    dbu = layout.dbu
    lef_layers = collections.Counter()
    label_layers = collections.Counter()
    missing_shapes = 0
    missing_labels = []
    for name, (use, layers) in sorted(pins.items()):
        for layer, rects in layers.items():
            lef_layers[layer] += 1
            if layer not in METALS:
                failures.append(f"pin {name} on layer {layer}, which the map does not hold")
                continue
            want = db.Region()
            for x1, y1, x2, y2 in rects:
                want.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
            have = region_of_cache(layout, top, METALS[layer], PIN_DATATYPE)
            if not (want - have).is_empty():
                missing_shapes += 1
            labels = [(x, y) for text, x, y in labels_cache(layout, top, METALS[layer]) if text == name]
            if not any(not want.interacting(db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))).is_empty()
                       for x, y in labels):
                missing_labels.append(f"{name}/{layer}")
            else:
                label_layers[layer] += 1
    if missing_shapes:
        failures.append(f"{missing_shapes} LEF pin shapes not covered by the GDS pin shapes of their layer")
    if missing_labels:
        failures.append(f"{len(missing_labels)} LEF pins without a GDS label of their name on their layer, "
                        f"such as {', '.join(missing_labels[:5])}")

    # Shapes and labels in the GDS that the LEF does not state.
    extra_shapes = 0
    extra_labels = []
    for layer, number in METALS.items():
        lef_region = db.Region()
        names = set()
        for name, (use, layers) in pins.items():
            for x1, y1, x2, y2 in layers.get(layer, []):
                lef_region.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
                names.add(name)
        extra = region_of_cache(layout, top, number, PIN_DATATYPE) - lef_region
        extra_shapes += extra.count()
        extra_labels += [f"{text}/{layer}" for text, x, y in labels_cache(layout, top, number) if text not in names]
    if extra_shapes:
        failures.append(f"{extra_shapes} GDS pin shapes outside the LEF pins of their layer")
    if extra_labels:
        failures.append(f"{len(extra_labels)} GDS labels that name no LEF pin on their layer, "
                        f"such as {', '.join(extra_labels[:5])}")
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(lef_layers.items()))
    notes.append(f"pins {len(pins)} ({summary} by layer)")
    supplies = sorted(name for name, (use, layers) in pins.items() if use in ("POWER", "GROUND"))
    notes.append(f"supply pins {' '.join(supplies) or 'none'}")
    if not supplies:
        failures.append("the LEF has no supply pin")


_regions = {}
_labels = {}


def region_of_cache(layout, cell, number, datatype):
    key = (id(layout), cell.cell_index(), number, datatype)
    if key not in _regions:
        _regions[key] = region_of(layout, cell, number, datatype)
    return _regions[key]


def labels_cache(layout, cell, number):
    key = (id(layout), cell.cell_index(), number)
    if key not in _labels:
        _labels[key] = labels_of(layout, cell, number)
    return _labels[key]


def check_outline(layout, top, size, failures, notes):
    dbu = layout.dbu
    want = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    index = layout.find_layer(*BOUNDARY)
    boxes = [shape.bbox() for shape in top.shapes(index).each()] if index is not None else []
    if len(boxes) != 1:
        failures.append(f"{len(boxes)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]}, expected one")
    elif boxes[0] != want:
        failures.append(f"GDS boundary {boxes[0].to_dtype(dbu)} against LEF size {size[0]} x {size[1]}")
    if not top.bbox().inside(want):
        failures.append(f"GDS shapes reach {top.bbox().to_dtype(dbu)}, beyond the LEF outline")
    notes.append(f"outline {size[0]} x {size[1]} um")


def base_name(name):
    return re.sub(r"\$\d+$", "", name)


def cell_contents(layout, cell):
    """Shapes per layer, and child cells by name without a merge suffix."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    children = collections.Counter(base_name(layout.cell(instance.cell_index).name) for instance in cell.each_inst())
    return counts, children


def renamed_copies(layout, failures):
    """The merge keeps a second copy of a cell that both levels hold, under
    a suffix such as $1. Each copy must match the cell of its base name."""
    renamed = [cell for cell in layout.each_cell() if base_name(cell.name) != cell.name]
    for cell in renamed:
        original = layout.cell(base_name(cell.name))
        if original is None or cell_contents(layout, cell) != cell_contents(layout, original) \
                or cell.bbox() != original.bbox():
            failures.append(f"cell {cell.name} differs from {base_name(cell.name)}")
    return len(renamed)


def check_partition(layout, top, partition_lef, partition_gds, failures, notes):
    name, size, _ = read_lef(partition_lef)
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name} in the GDS")
        return
    copies = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    mirrored = sum(1 for instance in copies if instance.trans.is_mirror())
    if len(copies) != 4 or mirrored != 2:
        failures.append(f"{len(copies)} copies of {name}, {mirrored} mirrored; expected 4 and 2")
    dbu = layout.dbu
    want = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    if cell.bbox() != want:
        failures.append(f"cell {name} spans {cell.bbox().to_dtype(dbu)} against its LEF size {size[0]} x {size[1]}")

    partition = db.Layout()
    partition.read(partition_gds)
    own = partition.cell(name)
    if own is None:
        failures.append(f"no cell {name} in {partition_gds}")
        return
    if cell_contents(layout, cell) != cell_contents(partition, own):
        failures.append(f"cell {name} in the GDS differs from {partition_gds} in shapes or child cells")
    shapes = sum(cell_contents(layout, cell)[0].values())
    renamed = renamed_copies(layout, failures)
    notes.append(f"{len(copies)} copies of {name} ({mirrored} mirrored), {shapes} shapes in its own cell "
                 f"as in the partition's GDS, {renamed} cells held twice under a suffix, each equal to its original")


def check_srams(layout, top, failures, notes):
    """The kit has no SRAM layout, so each SRAM is an empty cell of its name, placed at least once, for the
    chip's assembly to fill by name. An SRAM cell with shapes would be the flow drawing metal that is not there."""
    srams = [cell for cell in layout.each_cell() if cell.name.startswith("fakeram")]
    if not srams:
        failures.append("no SRAM cell in the GDS")
    drawn = [cell.name for cell in srams if not cell.is_empty()]
    if drawn:
        failures.append(f"SRAM cells with shapes, where the kit has no SRAM layout: {' '.join(sorted(drawn))}")
    unplaced = [cell.name for cell in srams if cell.parent_cells() == 0]
    if unplaced:
        failures.append(f"SRAM cells placed nowhere: {' '.join(sorted(unplaced))}")
    placed = sum(1 for found in top.begin_instances_rec().each() if found.inst_cell().name.startswith("fakeram"))
    notes.append(f"{len(srams)} SRAM cells, each empty, {placed} placed in all")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def check_stamps(stamps, partition_lef, partition_gds, failures, notes):
    """The top's layout stages must have read exactly the partition's views."""
    recorded = collections.defaultdict(set)
    for path in stamps:
        with open(path) as handle:
            for line in handle:
                digest, name = line.split(None, 1)
                recorded[name.strip().rsplit("/", 1)[-1]].add(digest)
    for path, name in ((partition_lef, "pf_channel.lef"), (partition_gds, "final.gds")):
        if file_hash(path) not in recorded[name]:
            failures.append(f"the top's stages did not read {path}")
    notes.append("the top's stages read these partition views")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-lef")
    parser.add_argument("--partition-gds")
    parser.add_argument("--stamps", nargs="*", default=[])
    arguments = parser.parse_args()

    failures, notes = [], []
    macro, size, pins = read_lef(arguments.lef)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        failures.append(f"GDS top cells {[cell.name for cell in tops]}, expected {macro}")
    else:
        top = tops[0]
        check_outline(layout, top, size, failures, notes)
        check_pins(layout, top, pins, failures, notes)
        check_srams(layout, top, failures, notes)
        if arguments.partition_lef:
            check_partition(layout, top, arguments.partition_lef, arguments.partition_gds, failures, notes)
        if arguments.stamps:
            check_stamps(arguments.stamps, arguments.partition_lef, arguments.partition_gds, failures, notes)

    if failures:
        verdict = f"FAIL  handoff_layout {macro}: " + "; ".join(failures)
    else:
        verdict = f"PASS  handoff_layout {macro}: " + "; ".join(notes)
    with open(arguments.report, "w") as handle:
        handle.write(verdict + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
