import sys

import pya

LOW_METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def die_of(path):
    with open(path) as handle:
        units = None
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [float(word) / units for word in words[1:] if word not in ("(", ")", ";")]
                if len(values) != 4:
                    raise ValueError("DIEAREA of %s is no rectangle" % path)
                return pya.DBox(*values)
    raise ValueError("no DIEAREA in %s" % path)


def shape_count(layout, cell):
    total = 0
    for index in layout.layer_indexes():
        total += cell.shapes(index).size()
    return total


# The block and the keep-out are given for the top alone
block = globals().get("block", "")
keepout = globals().get("keepout", "")
failures = []
notes = []

try:
    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    print("%s: dbu %g um, %d cells, top cells %s" % (gds, layout.dbu, layout.cells(), " ".join(names)))
    if names != [top]:
        failures.append("top cells are %s, not %s alone" % (" ".join(names), top))
    cell = layout.cell(top)
    if cell is None:
        raise ValueError("no cell %s" % top)

    # OUTLINE
    die = die_of(die_def)
    die_box = die.to_itype(layout.dbu)
    print("outline %s, DEF die %s" % (cell.dbbox(), die))
    if cell.bbox() != die_box:
        failures.append("outline %s differs from the DEF die %s" % (cell.dbbox(), die))
        for index in layout.layer_indexes():
            extent = cell.bbox_per_layer(index)
            if not extent.empty() and not (die_box.contains(extent.p1) and die_box.contains(extent.p2)):
                print("  beyond the die: layer %s %s" % (layout.get_info(index), extent.to_dtype(layout.dbu)))

    # MERGED BLOCK
    # The block's cell in the top must be the block's full layout: the same
    # outline, subcells and shapes as the block's own GDS.
    if block:
        inner = layout.cell(block)
        if inner is None:
            failures.append("no cell %s in %s" % (block, gds))
        else:
            placed = sum(1 for instance in cell.each_inst() if instance.cell.name == block)
            own = pya.Layout()
            own.read(block_gds)
            reference = own.cell(block)
            merged = (inner.dbbox(), inner.child_instances(), shape_count(layout, inner))
            alone = (reference.dbbox(), reference.child_instances(), shape_count(own, reference))
            print("%s: placed %d times; in the top %s, %d subcell instances, %d shapes; alone %s, %d, %d" % (
                block, placed, merged[0], merged[1], merged[2], alone[0], alone[1], alone[2]))
            if placed != 1:
                failures.append("%s is placed %d times" % (block, placed))
            if merged[1] == 0 or inner.is_empty():
                failures.append("%s is empty in %s" % (block, gds))
            if merged != alone:
                failures.append("%s in the top differs from %s" % (block, block_gds))
            notes.append("%s merged and equal to its own GDS" % block)

    # KEEP-OUT
    if keepout:
        size = float(keepout)
        hole = pya.DBox(die.right - size, die.top - size, die.right, die.top)
        region = pya.Region(hole.to_itype(layout.dbu))
        found = 0
        for name, number in LOW_METALS.items():
            for index in layout.layer_indexes():
                if layout.get_info(index).layer != number:
                    continue
                shapes = pya.Region(cell.begin_shapes_rec_touching(index, hole.to_itype(layout.dbu))) & region
                if not shapes.is_empty():
                    found += shapes.count()
                    failures.append("%s (%s) has %d shapes in the keep-out %s" % (
                        name, layout.get_info(index), shapes.count(), hole))
        notes.append("keep-out free of Metal1 to Metal5")
        print("keep-out %s: %d Metal1 to Metal5 shapes" % (hole, found))
except Exception as error:
    failures.append(str(error))

for failure in failures:
    print("FAIL " + failure)
if failures:
    print("summary: %s (%d fault%s)" % (failures[0], len(failures), "" if len(failures) == 1 else "s"))
    sys.exit(1)
print("summary: top cell %s, outline equal to the DEF die%s" % (top, "".join(", " + note for note in notes)))
sys.exit(0)
