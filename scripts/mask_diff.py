#!/usr/bin/env python3
"""Layers on which two layouts of a block differ: the masks that a change needs.

Every cell but the top must be the same in both. Where the top cells' own shapes and instances
differ, each drawing layer is flattened, merged and XORed within that area and a margin, so a
new shape that lies inside an old one (a via's enclosure inside a pin) changes nothing on its
layer.
"""
import argparse
import re
import sys

import klayout.db as db


def layer_names(properties):
    names = {}
    for match in re.finditer(r'<name>\s*(\d+)\s*/\s*0\s+(\S+) drawing</name>', open(properties).read()):
        names[(int(match.group(1)), 0)] = match.group(2)
    return names


def draw(options, layout, top, area, differences):
    """The changed shapes of each layer over the outlines of the logic cells in the area."""
    import klayout.lay as lay
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    outline = picture.layer(100, 0)
    box = area.bbox()
    for inst in top.each_overlapping_inst(box):
        name = layout.cell(inst.cell_index).name
        if not name.startswith(('VIA', 'via', 'FILLER', 'TAPCELL', 'DECAP')):
            cell.shapes(outline).insert(db.Region(inst.bbox()) - db.Region(inst.bbox()).sized(-20))
    colours = {20: 0x1f5fd0, 30: 0x2a9d3a, 40: 0xd03020, 21: 0x000000, 25: 0x000000, 35: 0x000000}
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.show_layout(picture, False)
    properties = lay.LayerPropertiesNode()
    properties.source = '100/0'
    properties.frame_color = 0xb0b0b0
    properties.fill_color = 0xb0b0b0
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    for key, difference in sorted(differences.items()):
        if difference.is_empty() or key[0] not in colours:
            continue
        cell.shapes(picture.layer(key[0], key[1])).insert(difference)
        properties = lay.LayerPropertiesNode()
        properties.source = f'{key[0]}/{key[1]}'
        properties.frame_color = colours[key[0]]
        properties.fill_color = colours[key[0]]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    view.save_image(options.picture, 1600, int(1600 * box.height() / box.width()))

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('--layers', required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument('--out', required=True)
    parser.add_argument('--allowed', default='', help='layers that the change may alter; any other fails')
    parser.add_argument('--picture', help='a PNG of the changed shapes over the cells of the area')
    options = parser.parse_args()

    names = layer_names(options.layers)
    layouts = []
    for path in (options.base, options.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f'mask_diff: top cells differ, {tops[0].name} and {tops[1].name}')
    # Cells below the top, compared by their shapes and instances
    def content(layout, cell):
        shapes = []
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                shapes.append((layout.get_info(index).to_s(), str(shape)))
        children = sorted(f'{layout.cell(inst.cell_index).name} {inst.trans}' for inst in cell.each_inst())
        return sorted(shapes), children
    names_0 = {cell.name for cell in layouts[0].each_cell()}
    names_1 = {cell.name for cell in layouts[1].each_cell()}
    if names_0 != names_1:
        sys.exit(f'mask_diff: cells differ: {sorted(names_0 ^ names_1)[:5]}')
    for cell in layouts[0].each_cell():
        if cell.name == tops[0].name:
            continue
        if content(layouts[0], cell) != content(layouts[1], layouts[1].cell(cell.name)):
            sys.exit(f'mask_diff: cell {cell.name} differs below the top')

    # Area of the change: where the top cells' own shapes or instances differ
    changed_boxes = db.Region()
    for layout_a, layout_b, top_a, top_b in ((layouts[0], layouts[1], tops[0], tops[1]),
                                             (layouts[1], layouts[0], tops[1], tops[0])):
        others = {(layout_b.cell(inst.cell_index).name, str(inst.trans)) for inst in top_b.each_inst()}
        for inst in top_a.each_inst():
            if (layout_a.cell(inst.cell_index).name, str(inst.trans)) not in others:
                changed_boxes.insert(inst.bbox())
        for index in layout_a.layer_indexes():
            info = layout_a.get_info(index)
            other = layout_b.find_layer(info.layer, info.datatype)
            own = db.Region(top_a.shapes(index))
            theirs = db.Region(top_b.shapes(other)) if other is not None else db.Region()
            changed_boxes += (own - theirs)
    margin = int(round(1.0 / layouts[0].dbu))
    area = changed_boxes.sized(margin).merged()
    rows = []
    differences = {}
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    for key in keys:
        if key not in names:
            continue
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(key[0], key[1])
            region = db.Region()
            if index is not None:
                for box in area.each():
                    region += db.Region(top.begin_shapes_rec_touching(index, box.bbox())) & db.Region(box)
            regions.append(region.merged())
        difference = regions[0] ^ regions[1]
        dbu = layouts[0].dbu
        rows.append((names[key], key, difference.count(), difference.area() * dbu * dbu))
        differences[key] = difference
    changed = [row for row in rows if row[2]]
    with open(options.out, 'w') as stream:
        stream.write(f'Layers on which {options.changed} differs from {options.base}\n')
        box = area.bbox()
        stream.write(f'(cells below the top the same; each drawing layer flattened, merged and XORed where the top\n'
                     f' cells differ, with 1 um around, inside {box.left * layouts[0].dbu:.3f} {box.bottom * layouts[0].dbu:.3f}'
                     f' {box.right * layouts[0].dbu:.3f} {box.top * layouts[0].dbu:.3f} um)\n\n')
        stream.write(f'{"layer":8} {"gds":>8} {"polygons":>9} {"area (um2)":>12}\n')
        for name, key, count, extent in rows:
            stream.write(f'{name:8} {key[0]:>5}/{key[1]:<2} {count:>9} {extent:>12.4f}\n')
        stream.write(f'\nchanged: {" ".join(row[0] for row in changed) or "none"}\n')
        stream.write(f'unchanged: {" ".join(row[0] for row in rows if not row[2])}\n')
    if options.picture:
        draw(options, layouts[1], tops[1], area, differences)
    allowed = options.allowed.split()
    outside = [row[0] for row in changed if allowed and row[0] not in allowed]
    print(f'mask_diff: changed {" ".join(row[0] for row in changed) or "none"}')
    if outside:
        sys.exit(f'mask_diff: FAIL, changed outside {" ".join(allowed)}: {" ".join(outside)}')


if __name__ == '__main__':
    main()
