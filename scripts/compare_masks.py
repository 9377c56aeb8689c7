# Mask comparison of two GDS files

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
# Cells drawn on these layers alone are vias and wire pieces, which the layer XOR judges. Every other cell is a
# placed cell, whose instances must keep their transformation and name.
WIRING_LAYER = re.compile(r"[MV][1-9][0-9]*")
KINDS = ["moved", "replaced", "renamed", "removed", "added"]
ORIENTATIONS = ["R0", "R90", "R180", "R270", "M0", "M45", "M90", "M135"]
LISTED = 12
SHARED = None


class Doubt(Exception):
    pass


def split_name(name):
    """Layer and purpose of a kit name such as "M2 drawing" or "M2.PIN"."""
    if "." in name:
        layer, purpose = name.split(".", 1)
        return layer, purpose
    words = name.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1]
    return name, ""


def read_layer_map(properties_path, technology_path):
    """Name of each GDS layer and datatype: the layer properties first, then the LEF/DEF map of the technology."""
    entries = collections.defaultdict(set)
    try:
        root = xml.etree.ElementTree.parse(properties_path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise Doubt(f"cannot read the layer properties {properties_path}: {error}")
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.*\S)\s*", entry.findtext("name") or "")
        if source and label:
            entries[(int(source[1]), int(source[2]))].add(" ".join(label[1].split()))
    if not entries:
        raise Doubt(f"the layer properties {properties_path} name no layer")
    names = {key: (next(iter(found)), os.path.basename(properties_path)) if len(found) == 1 else (found, None)
             for key, found in entries.items()}

    if technology_path:
        try:
            root = xml.etree.ElementTree.parse(technology_path).getroot()
        except (OSError, xml.etree.ElementTree.ParseError) as error:
            raise Doubt(f"cannot read the technology {technology_path}: {error}")
        text = root.findtext("reader-options/lefdef/layer-map") or ""
        mapped = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text)
        if not mapped:
            raise Doubt(f"the technology {technology_path} has no LEF/DEF layer map")
        for name, layer, datatype in mapped:
            names.setdefault((int(layer), int(datatype)), (name, os.path.basename(technology_path)))
    return names


def layer_name(names, key):
    entry = names.get(key)
    if entry is None:
        raise Doubt(f"layer {key[0]}/{key[1]} has no name in the layer map")
    name, source = entry
    if source is None:
        raise Doubt(f"layer {key[0]}/{key[1]} has several names in the layer map: {', '.join(sorted(name))}")
    return name


def read_layout(path, role):
    if not os.path.isfile(path):
        raise Doubt(f"the {role} GDS {path} does not exist")
    if os.path.getsize(path) == 0:
        raise Doubt(f"the {role} GDS {path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Doubt(f"cannot read the {role} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Doubt(f"the {role} GDS {path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:LISTED])}")
    return layout


def instance_key(inst, cell_names):
    if inst.is_complex():
        transformation = str(inst.cplx_trans)
    else:
        trans = inst.trans
        transformation = (trans.disp.x, trans.disp.y, trans.rot)
    array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else None
    properties = tuple(sorted(inst.properties().items(), key=str)) if inst.prop_id else None
    return cell_names[inst.cell_index], transformation, array, properties


def describe_layout(layout):
    """Instance keys of each cell by name, and each cell's multiplicity in the flat top."""
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    instances = {}
    multiplicity = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        keys = collections.Counter()
        for inst in cell.each_inst():
            keys[instance_key(inst, cell_names)] += 1
            multiplicity[inst.cell_index] += multiplicity[index] * inst.size()
        instances[cell.name] = keys
    return instances, multiplicity


def flat_counts(layout, multiplicity, layer_index):
    """Flat count of shapes and of texts on one layer."""
    shapes = texts = 0
    for index, count in multiplicity.items():
        if not count:
            continue
        container = layout.cell(index).shapes(layer_index)
        if container.is_empty():
            continue
        shapes += container.size() * count
        texts += sum(1 for _ in container.each(db.Shapes.STexts)) * count
    return shapes, texts


def flat_texts(layout, layer_index):
    found = collections.Counter()
    if layer_index is None:
        return found
    iterator = layout.top_cell().begin_shapes_rec(layer_index)
    iterator.shape_flags = db.Shapes.STexts
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        trans = text.trans
        found[(text.string, trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror())] += 1
    return found


def flat_shape_count(layout, multiplicity, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return flat_counts(layout, multiplicity, index)[0] if index is not None else 0


def compare_layer(key):
    """Name, flat shape counts, XOR area, count of texts that differ and XOR extent of one layer."""
    base, eco, base_multiplicity, eco_multiplicity, names, started = SHARED
    store = db.DeepShapeStore()
    info = db.LayerInfo(*key)
    name = layer_name(names, key)
    base_index, eco_index = base.find_layer(info), eco.find_layer(info)
    base_region = db.Region(base.top_cell().begin_shapes_rec(base_index), store) if base_index is not None else db.Region()
    eco_region = db.Region(eco.top_cell().begin_shapes_rec(eco_index), store) if eco_index is not None else db.Region()
    difference = base_region ^ eco_region
    area = difference.area() * base.dbu * base.dbu
    extent = None if difference.is_empty() else str(difference.bbox().to_dtype(base.dbu))
    base_count, base_text_count = flat_counts(base, base_multiplicity, base_index) if base_index is not None else (0, 0)
    eco_count, eco_text_count = flat_counts(eco, eco_multiplicity, eco_index) if eco_index is not None else (0, 0)
    text_difference = 0
    if base_text_count or eco_text_count:
        base_texts, eco_texts = flat_texts(base, base_index), flat_texts(eco, eco_index)
        text_difference = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    print(f"compare_masks: {key[0]}/{key[1]} {name}: {base_count} and {eco_count} shapes, XOR {area:.6f} um2"
          + (f", {text_difference} texts differ" if text_difference else "") + f" ({time.time() - started:.0f} s)",
          flush=True)
    return key, (name, base_count, eco_count, area, text_difference, extent)


def cell_layers(layout, cell):
    return {layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def instance_name(key):
    properties = key[3]
    return dict(properties).get(1) if properties else None


def format_place(key, dbu):
    transformation, array = key[1], key[2]
    if isinstance(transformation, tuple):
        x, y, rotation = transformation
        place = f"({x * dbu:.4f}, {y * dbu:.4f}) {ORIENTATIONS[rotation]}"
    else:
        place = transformation
    return place + (f" array {array}" if array else "")


def format_key(key, dbu):
    name = instance_name(key)
    return f"{name} ({key[0]}) at {format_place(key, dbu)}" if name else f"{key[0]} at {format_place(key, dbu)}"


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def pair_changes(removed, added):
    """Instance changes as (kind, base key, eco key, count), pairing instances by name and then by placement."""
    removed_names = collections.Counter(instance_name(key) for key in removed.elements())
    added_names = collections.Counter(instance_name(key) for key in added.elements())
    added_by_name = {instance_name(key): key for key in added if instance_name(key)}
    removed, added = collections.Counter(removed), collections.Counter(added)
    changes = []

    # Pair instances that keep their name
    for key in list(removed):
        name = instance_name(key)
        if name and removed_names[name] == 1 and added_names[name] == 1:
            other = added_by_name[name]
            changes.append(("moved" if other[0] == key[0] else "replaced", key, other, 1))
            del removed[key], added[other]

    # Pair instances that keep their place
    added_by_place = {key[:3]: key for key, count in added.items() if count == 1}
    for key in list(removed):
        other = added_by_place.get(key[:3])
        if removed[key] == 1 and other and other in added:
            changes.append(("renamed", key, other, 1))
            del removed[key], added[other]

    changes += [("removed", key, None, count) for key, count in removed.items()]
    changes += [("added", None, key, count) for key, count in added.items()]
    return changes


def compare_cells(base, eco, base_instances, eco_instances, names, report, layer_changes):
    """Cell definitions and placements. Returns the placement failures."""
    base_cells = {cell.name: cell for cell in base.each_cell()}
    eco_cells = {cell.name: cell for cell in eco.each_cell()}
    top = base.top_cell().name
    report.append("")
    report.append("Cells")
    report.append(f"  base {len(base_cells)}, eco {len(eco_cells)}, in both {len(base_cells.keys() & eco_cells.keys())}")
    for role, own, other in (("base", base_cells, eco_cells), ("eco", eco_cells, base_cells)):
        only = sorted(own.keys() - other.keys())
        if only:
            report.append(f"  only in the {role} GDS: {' '.join(only)}")

    # Compare the definitions of cells in both files
    differing = []
    for name in sorted(base_cells.keys() & eco_cells.keys()):
        if name == top:
            continue
        base_cell, eco_cell = base_cells[name], eco_cells[name]
        for info in sorted(cell_layers(base, base_cell) | cell_layers(eco, eco_cell), key=lambda i: (i.layer, i.datatype)):
            base_index, eco_index = base.find_layer(info), eco.find_layer(info)
            base_shapes = db.Region(base_cell.shapes(base_index)) if base_index is not None else db.Region()
            eco_shapes = db.Region(eco_cell.shapes(eco_index)) if eco_index is not None else db.Region()
            base_labels = sorted(str(shape.text) for shape in base_cell.shapes(base_index).each(db.Shapes.STexts)) \
                if base_index is not None else []
            eco_labels = sorted(str(shape.text) for shape in eco_cell.shapes(eco_index).each(db.Shapes.STexts)) \
                if eco_index is not None else []
            if not (base_shapes ^ eco_shapes).is_empty() or base_labels != eco_labels:
                key = (info.layer, info.datatype)
                differing.append(f"{name} on {layer_name(names, key)} ({info.layer}/{info.datatype})")
                layer_changes[key].append(f"cell {name}")
    report.append("  definitions that differ: " + (", ".join(differing) if differing else "none"))

    # Compare the instances of every cell in both files
    def is_wiring(child):
        cell = base_cells.get(child) or eco_cells.get(child)
        layers = cell_layers(base if child in base_cells else eco, cell)
        return cell.child_cells() == 0 and bool(layers) and all(
            WIRING_LAYER.fullmatch(split_name(layer_name(names, (info.layer, info.datatype)))[0]) for info in layers)

    report.append("")
    report.append("Placements")
    wiring = collections.Counter()
    placed = collections.Counter()
    lines = []
    for name in sorted(base_cells.keys() & eco_cells.keys()):
        removed = base_instances[name] - eco_instances[name]
        added = eco_instances[name] - base_instances[name]
        if name == top:
            report.append(f"  {name}: {plural(sum(base_instances[name].values()), 'instance')} in the base, "
                          f"{sum(eco_instances[name].values())} in the eco, {sum(removed.values())} only in the base, "
                          f"{sum(added.values())} only in the eco")
        for kind, base_key, eco_key, count in pair_changes(removed, added):
            children = sorted({key[0] for key in (base_key, eco_key) if key})
            if all(is_wiring(child) for child in children):
                wiring[(children[0], kind)] += count
                continue
            for child in children:
                placed[(child, kind)] += count
                if kind == "renamed":
                    continue
                layout = base if child in base_cells else eco
                for info in cell_layers(layout, base_cells.get(child) or eco_cells.get(child)):
                    layer_changes[(info.layer, info.datatype)].append(f"placement of {child}")
            if len(lines) >= LISTED:
                continue
            parent = "" if name == top else f" in {name}"
            if kind == "moved":
                lines.append(f"    moved{parent}: {format_key(base_key, base.dbu)} to {format_place(eco_key, base.dbu)}")
            elif kind in ("replaced", "renamed"):
                lines.append(f"    {kind}{parent}: {format_key(base_key, base.dbu)} by {format_key(eco_key, base.dbu)}")
            else:
                lines.append(f"    {kind}{parent}: {format_key(base_key or eco_key, base.dbu)}")

    for child in sorted({child for child, _ in wiring}):
        counts = ", ".join(f"{wiring[(child, kind)]} {kind}" for kind in KINDS if wiring[(child, kind)])
        report.append(f"  wiring cell {child}: {counts}")
    cells_changed = sorted({child for child, _ in placed})
    described = {child: ", ".join(f"{placed[(child, kind)]} {kind}" for kind in KINDS if placed[(child, kind)])
                 for child in cells_changed}
    for child in cells_changed:
        moved = any(placed[(child, kind)] for kind in KINDS if kind != "renamed")
        report.append(f"  placed cell {child}: {described[child]}" + (", a change of the base layers" if moved else ""))
    report.extend(lines)
    failures = []
    if cells_changed:
        failures.append("cell placements changed: " + ", ".join(f"{child} ({described[child]})" for child in cells_changed))
    else:
        report.append("  no placed cell was added, removed, moved, replaced or renamed")
    return failures, cells_changed


def compare(arguments, names, allowed):
    # Read both files
    started = time.time()
    print(f"compare_masks: reading {arguments.base}", flush=True)
    base = read_layout(arguments.base, "base")
    print(f"compare_masks: reading {arguments.eco}", flush=True)
    eco = read_layout(arguments.eco, "eco")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Doubt(f"database units differ: {base.dbu} um in the base, {eco.dbu} um in the eco")
    base_top, eco_top = base.top_cell(), eco.top_cell()
    if base_top.name != eco_top.name:
        raise Doubt(f"top cells differ: {base_top.name} in the base, {eco_top.name} in the eco")

    # List the instances and name every layer
    print("compare_masks: listing the instances of each cell", flush=True)
    base_instances, base_multiplicity = describe_layout(base)
    eco_instances, eco_multiplicity = describe_layout(eco)

    keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
    for key in keys:
        layer_name(names, key)

    report = [
        "Mask comparison",
        "",
        f"base     {arguments.base} (top {base_top.name}, {base.cells()} cells, "
        f"{sum(base_instances[base_top.name].values())} top instances)",
        f"eco      {arguments.eco} (top {eco_top.name}, {eco.cells()} cells, "
        f"{sum(eco_instances[eco_top.name].values())} top instances)",
        f"map      {arguments.layer_properties}" + (f", {arguments.technology}" if arguments.technology else ""),
        f"allowed  {' '.join(allowed) if allowed else 'none'}",
        "",
        "Shapes are flat counts in the top cell, texts included. The XOR is taken of the merged shapes, texts apart.",
        "",
        f"{'gds':8} {'name':16} {'base shapes':>12} {'eco shapes':>12} {'xor um2':>14} {'texts differ':>12}  "
        "allowed  changed",
    ]

    # Compare each layer's flat shapes in hierarchical mode, the largest layers first
    global SHARED
    SHARED = (base, eco, base_multiplicity, eco_multiplicity, names, started)
    order = sorted(keys, key=lambda key: -max(flat_shape_count(base, base_multiplicity, key),
                                              flat_shape_count(eco, eco_multiplicity, key)))
    if arguments.jobs > 1:
        # Forked processes share both layouts, and a process that dies stops the comparison instead of hanging it
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(arguments.jobs, mp_context=context) as executor:
            results = dict(executor.map(compare_layer, order))
    else:
        results = dict(map(compare_layer, order))
    layer_changes = collections.defaultdict(list)
    rows = {}
    extents = {}
    for key in keys:
        name, base_count, eco_count, area, text_difference, extent = results[key]
        rows[key] = (name, base_count, eco_count, area, text_difference)
        if extent:
            layer_changes[key].append("shapes")
            extents[key] = extent
        if text_difference:
            layer_changes[key].append("texts")

    # Compare cell definitions and placements
    print("compare_masks: comparing cells and placements", flush=True)
    cell_report = []
    failures, cells_changed = compare_cells(base, eco, base_instances, eco_instances, names, cell_report, layer_changes)

    for key in keys:
        name, base_count, eco_count, area, text_difference = rows[key]
        may_change = "yes" if split_name(name)[0] in allowed else "no"
        changed = "yes" if layer_changes[key] else "no"
        report.append(f"{key[0]:>3}/{key[1]:<4} {name:16} {base_count:12d} {eco_count:12d} {area:14.6f} "
                      f"{text_difference:12d}  {may_change:7}  {changed}")
    changed_keys = [key for key in keys if layer_changes[key]]
    changes = []
    for key in changed_keys:
        where = f", XOR within {extents[key]} um" if key in extents else ""
        changes.append(f"  {key[0]}/{key[1]} {rows[key][0]}: {', '.join(sorted(set(layer_changes[key])))}{where}")
    if changes:
        report += ["", "Changes"] + changes
    report.extend(cell_report)

    # Judge the changed masks against the allowed list
    masks = []
    for key in changed_keys:
        mask = split_name(rows[key][0])[0]
        if mask not in masks:
            masks.append(mask)
    failures = [f"{mask} changed, which is not allowed" for mask in masks if mask not in allowed] + failures
    summary = [
        "Changed masks: " + (" ".join(masks) if masks else "none"),
        "Changed placements: " + (" ".join(cells_changed) if cells_changed else "none"),
    ]
    summary += [f"FAIL masks: {failure}" for failure in failures] or \
        [f"PASS masks: {'only ' + ' '.join(masks) if masks else 'no mask'} changed, all allowed"]
    report += [""] + summary

    # Write the report
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(changes + summary))
    peaks = [resource.getrusage(who).ru_maxrss / 1024 / 1024 for who in (resource.RUSAGE_SELF, resource.RUSAGE_CHILDREN)]
    print(f"compare_masks: report written to {arguments.report}, {time.time() - started:.0f} s, peak memory "
          f"{peaks[0]:.1f} GB" + (f", {peaks[1]:.1f} GB in the largest layer process" if arguments.jobs > 1 else ""))
    return not failures


def plant(arguments, names):
    layout = read_layout(arguments.base, "base")
    top = layout.top_cell()
    shift = db.Trans(round(arguments.shift_um / layout.dbu), 0)
    if arguments.plant_shape:
        drawn = [key for key, (name, source) in names.items()
                 if source and (name == arguments.plant_shape or split_name(name) == (arguments.plant_shape, "drawing"))]
        if len(drawn) != 1:
            raise Doubt(f"{arguments.plant_shape} names {len(drawn)} drawing layers in the layer map")
        index = layout.find_layer(db.LayerInfo(*drawn[0]))
        shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()] if index is not None else []
        if not shapes:
            raise Doubt(f"the top cell has no shape on {arguments.plant_shape}")
        shape = min(shapes, key=lambda shape: (shape.bbox().left, shape.bbox().bottom, shape.bbox().right,
                                               shape.bbox().top))
        before = shape.dbbox()
        shape.transform(shift)
        print(f"compare_masks: moved the {arguments.plant_shape} shape at {before} by {arguments.shift_um} um "
              f"to {shape.dbbox()}")
    else:
        cell = layout.cell(arguments.plant_cell)
        instances = [inst for inst in top.each_inst() if cell and inst.cell_index == cell.cell_index()]
        if not instances:
            raise Doubt(f"the top cell has no instance of {arguments.plant_cell}")
        inst = min(instances, key=lambda inst: (inst.trans.disp.x, inst.trans.disp.y))
        before = inst.dcplx_trans
        inst.transform(shift)
        print(f"compare_masks: moved the {arguments.plant_cell} instance at {before} by {arguments.shift_um} um "
              f"to {inst.dcplx_trans}")
    layout.write(arguments.output)
    print(f"compare_masks: wrote {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base release")
    parser.add_argument("--eco", help="GDS of the changed release")
    parser.add_argument("--layer-properties", required=True, help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--technology", help="KLayout technology of the kit (.lyt), for its LEF/DEF layer map")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may change")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--jobs", type=int, default=1, help="processes that compare layers side by side")
    parser.add_argument("--plant-shape", metavar="LAYER", help="write a copy of the base with one shape moved")
    parser.add_argument("--plant-cell", metavar="CELL", help="write a copy of the base with one instance moved")
    parser.add_argument("--shift-um", type=float, default=1.0)
    parser.add_argument("--output", help="GDS written by --plant-shape or --plant-cell")
    arguments = parser.parse_args()
    allowed = [name for item in arguments.allowed for name in item.replace(",", " ").split()]

    try:
        names = read_layer_map(arguments.layer_properties, arguments.technology)
        if arguments.plant_shape or arguments.plant_cell:
            if not arguments.output or (arguments.plant_shape and arguments.plant_cell):
                raise Doubt("give --output and one of --plant-shape and --plant-cell")
            plant(arguments, names)
            return
        if not arguments.eco or not arguments.report:
            raise Doubt("give --eco and --report")
        known = {split_name(name)[0] for name, source in names.values() if source}
        unknown = [name for name in allowed if name not in known]
        if unknown:
            raise Doubt(f"allowed layers {' '.join(unknown)} are not in the layer map")
        passed = compare(arguments, names, allowed)
    except Doubt as doubt:
        print(f"FAIL masks: {doubt}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
