#!/usr/bin/env python3
"""Picture of the spare clusters over the outline, the macros and the tiles, from a spare map and a DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

MACRO_PREFIX = "RM_IHPSG13"


def read_def(path):
    units, die, macros, rows = 1000, None, [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:2] + numbers[-2:]]
            elif line.lstrip().startswith("- ") and MACRO_PREFIX in line:
                name, master = line.split()[1:3]
                pattern = r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)"
                place = re.search(pattern, line) or re.search(pattern, next(handle))
                macros.append((name, master, int(place.group(1)) / units, int(place.group(2)) / units))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or not rows:
        raise ValueError(f"{path}: no DIEAREA or no rows")
    # rows are one site pair high, 3.78 um
    height = 3780 * units // 1000
    core = [min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, (max(row[1] for row in rows) + height) / units]
    return die, core, macros


def macro_sizes(folders):
    sizes = {}
    for folder in folders:
        for lef in Path(folder).glob("*.lef"):
            text = lef.read_text(errors="replace")
            for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
                sizes[name] = (float(width), float(height))
    return sizes


def read_spares(path):
    clusters = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].startswith("spare_"):
            clusters[int(fields[2])].append((float(fields[3]), float(fields[4])))
    if not clusters:
        raise ValueError(f"{path}: no spare cells")
    return clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="spare map of the hand-off")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("output", help="PNG")
    parser.add_argument("--macro-folder", action="append", default=[], help="folder of the SRAMs' LEF")
    parser.add_argument("--tiles", nargs=2, type=int, default=(8, 6), metavar=("COLUMNS", "ROWS"))
    arguments = parser.parse_args()

    die, core, macros = read_def(arguments.def_file)
    sizes = macro_sizes(arguments.macro_folder)
    clusters = read_spares(arguments.spares)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(("die", "macro", "tile", "spare"), 1)}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layers["die"]).insert(box(*die))
    for name, master, x, y in macros:
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        top.shapes(layers["macro"]).insert(box(x, y, x + width, y + height))
    x0, y0, x1, y1 = core
    columns, rows = arguments.tiles
    for column in range(columns):
        for row in range(rows):
            top.shapes(layers["tile"]).insert(box(
                x0 + (x1 - x0) * column / columns, y0 + (y1 - y0) * row / rows,
                x0 + (x1 - x0) * (column + 1) / columns, y0 + (y1 - y0) * (row + 1) / rows))
    for cells in clusters.values():
        for x, y in cells:
            top.shapes(layers["spare"]).insert(box(x - 2.5, y - 2.5, x + 2.5, y + 2.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {"die": ("#000000", 1, 1), "macro": ("#4060c0", 5, 1), "tile": ("#a0a0a0", 1, 0),
              "spare": ("#d01010", 0, 0)}
    for name, index in layers.items():
        color, pattern, width = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width + 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.output, 1000, int(1000 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"spare picture: {len(clusters)} clusters, {sum(len(cells) for cells in clusters.values())} cells, "
          f"{len(macros)} macros, {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
