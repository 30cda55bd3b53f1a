# GDS layers that differ

import argparse
import re
import sys

import klayout.db as kdb


def layer_names(properties):
    """Names of the kit's GDS layers from its KLayout layer properties."""
    names = {}
    text = open(properties).read()
    for name in re.findall(r"<name>([^<]*)</name>", text):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*)", name)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    return names


def shapes(layout, cell, index):
    """Polygons and texts of one layer, flattened below the cell."""
    region = kdb.Region(cell.begin_shapes_rec(index))
    texts = kdb.Texts(cell.begin_shapes_rec(index))
    return region, texts


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files layer by layer")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--cell", help="cell to compare (default the top cell of each file)")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties")
    args = parser.parse_args()

    names = layer_names(args.properties)
    layouts = []
    cells = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        cell = layout.cell(args.cell) if args.cell else layout.top_cell()
        if cell is None:
            sys.exit(f"error: no cell {args.cell} in {path}")
        layouts.append(layout)
        cells.append(cell)
    print(f"before {args.before} cell {cells[0].name}")
    print(f"after  {args.after} cell {cells[1].name}")

    # Compare each layer that either file holds
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    changed = []
    print(f"{'layer':>8}  {'name':<20} {'polygons':>9} {'after':>9} {'xor um2':>12} {'texts':>7}  verdict")
    for pair in sorted(pairs):
        regions = []
        texts = []
        for layout, cell in zip(layouts, cells):
            index = layout.find_layer(kdb.LayerInfo(*pair))
            if index is None:
                regions.append(kdb.Region())
                texts.append(kdb.Texts())
            else:
                region, text = shapes(layout, cell, index)
                regions.append(region)
                texts.append(text)
        regions[0].merged_semantics = True
        regions[1].merged_semantics = True
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        text_before = sorted((t.string, t.x, t.y) for t in texts[0].each())
        text_after = sorted((t.string, t.x, t.y) for t in texts[1].each())
        text_changes = len(set(text_before) ^ set(text_after))
        verdict = "changed" if (not difference.is_empty() or text_changes) else "same"
        if verdict == "changed":
            changed.append(names.get(pair, f"{pair[0]}/{pair[1]}"))
        print(f"{pair[0]:>4}/{pair[1]:<3}  {names.get(pair, '?'):<20} {regions[0].count():>9} {regions[1].count():>9} "
              f"{area:>12.4f} {text_changes:>7}  {verdict}")
    print(f"layers changed: {len(changed)} of {len(pairs)}: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
