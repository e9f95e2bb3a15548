#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# A metal-only ECO may change the signal metals and the vias between them
ECO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}


def layer_names(path):
    names = {}
    with open(path) as text:
        for name, source in re.findall(r"<name>([^<]+)</name>.*?<source>(\d+/\d+)@?\d*</source>", text.read(), re.S):
            names[source] = name
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layers)
        layouts = []
        for path in (arguments.before, arguments.after):
            layout = db.Layout()
            layout.read(path)
            layouts.append(layout)
    except (OSError, RuntimeError) as error:
        print("FAIL masks: %s" % error)
        return 2
    before, after = layouts
    tops = [layout.top_cell() for layout in layouts]
    if tops[0] is None or tops[1] is None or tops[0].name != tops[1].name:
        print("FAIL masks: the two GDS have different top cells")
        return 2

    store = db.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    rows = []
    changed = []
    for layer, datatype in keys:
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(db.LayerInfo(layer, datatype))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).merged()
        count = difference.count()
        if count:
            source = "%d/%d" % (layer, datatype)
            name = names.get(source, source)
            changed.append(name)
            rows.append((name, source, regions[0].count(), regions[1].count(), count, difference.area() / 1e6))
    with open(arguments.out, "w") as report:
        report.write("%-20s %-8s %12s %12s %12s %14s\n" % ("layer", "GDS", "before", "after", "differing", "area um2"))
        for row in rows:
            report.write("%-20s %-8s %12d %12d %12d %14.3f\n" % row)
    outside = [name for name in changed if name.split(".")[0] not in ECO_LAYERS]
    print(open(arguments.out).read(), end="")
    print("%s masks: %d layers differ (%s), %d outside Metal1 to Metal5 and their vias%s"
          % ("FAIL" if outside else "PASS", len(changed), ", ".join(changed) or "none", len(outside),
             ": " + ", ".join(outside) if outside else ""))
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
