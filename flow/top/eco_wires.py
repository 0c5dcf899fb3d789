#!/usr/bin/env python3
"""Wiring of a metal-only change, done on DEF text.

trim:   cuts each changed net's wire back from the pins that left it, as far as the next
        junction, pin or held layer, and leaves every other net's text as it was.
splice: adds the wiring that the router drew for the changed nets in a scratch copy.
"""
import argparse
import re
import sys

HELD_FROM = 5  # wires on M5 and up, and the vias that reach them, are never cut


def via_layers(name):
    match = re.match(r'via(\d)_?(\d)', name, re.I)
    if not match:
        sys.exit(f'eco_wires: no layers in via name {name}')
    return int(match.group(1)), int(match.group(2))


def layer_number(name):
    match = re.match(r'M(\d+)$', name)
    if not match:
        sys.exit(f'eco_wires: unknown layer {name}')
    return int(match.group(1))


def net_blocks(text):
    """Start and end offsets of every net in the NETS section, by name."""
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    blocks = {}
    for match in re.finditer(r'\n    - (\S+) ', text[start:end]):
        blocks[match.group(1)] = start + match.start() + 1
    ordered = sorted(blocks.items(), key=lambda item: item[1])
    spans = {}
    for index, (name, offset) in enumerate(ordered):
        stop = ordered[index + 1][1] if index + 1 < len(ordered) else end + 1
        spans[name] = (offset, stop)
    return spans


def split_routing(block):
    """Head of a net's text (name, pins, USE) and its list of paths as token lists."""
    match = re.search(r'\+ (ROUTED|FIXED|COVER) ', block)
    if not match:
        return block.rstrip().rstrip(';').rstrip(), []
    head = block[:match.start()].rstrip()
    body = block[match.end():].rstrip()
    if not body.endswith(';'):
        sys.exit('eco_wires: net text does not end with ;')
    body = body[:-1]
    tokens = body.replace('(', ' ( ').replace(')', ' ) ').split()
    paths, path = [], []
    for token in tokens:
        if token == 'NEW':
            paths.append(path)
            path = []
        elif token == '+':
            sys.exit('eco_wires: net attribute after its routing is not handled')
        else:
            path.append(token)
    paths.append(path)
    return head, paths


def parse_path(tokens):
    """Elements of one path: ('seg', layer, p1, p2), ('via', name, p, lower, upper), ('rect', layer, p, box)."""
    layer = tokens[0]
    index = 1
    header = [layer]
    while index < len(tokens) and tokens[index] != '(':
        if tokens[index] in ('TAPER',):
            header.append(tokens[index])
            index += 1
        elif tokens[index] in ('STYLE', 'TAPERRULE', 'MASK'):
            header += tokens[index:index + 2]
            index += 2
        else:
            sys.exit(f'eco_wires: unexpected {tokens[index]} in path')
    elements = []
    last = None
    number = layer_number(layer)
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            ext = values[2] if len(values) > 2 else None
            point = (x, y, ext)
            if last is not None:
                elements.append(('seg', number, last, point))
            last = point
            index = close + 1
        elif token == 'RECT':
            close = tokens.index(')', index)
            box = tuple(int(value) for value in tokens[index + 2:close])
            elements.append(('rect', number, last, box))
            index = close + 1
        elif token == 'MASK':
            index += 2
        elif token == 'VIRTUAL':
            sys.exit('eco_wires: VIRTUAL points are not handled')
        else:
            lower, upper = via_layers(token)
            elements.append(('via', token, last, lower, upper))
            number = upper if number == lower else lower
            index += 1
            if index < len(tokens) and tokens[index] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                sys.exit('eco_wires: rotated vias are not handled')
    return header, elements


def point_text(point):
    x, y, ext = point
    return f'( {x} {y}{" " + ext if ext else ""} )'


def element_text(header, element):
    kind = element[0]
    rest = ' '.join(header[1:])
    rest = f' {rest}' if rest else ''
    if kind == 'seg':
        return f'M{element[1]}{rest} {point_text(element[2])} {point_text(element[3])}'
    if kind == 'via':
        layer = element[3] if element[3] < element[4] else element[4]
        return f'M{layer}{rest} {point_text(element[2])} {element[1]}'
    box = element[3]
    return f'M{element[1]}{rest} {point_text(element[2])} RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )'


def element_nodes(element):
    if element[0] == 'via':
        _, _, point, lower, upper = element
        return [(lower, point[0], point[1]), (upper, point[0], point[1])]
    if element[0] == 'rect':
        return [(element[1], element[2][0], element[2][1])]
    return [(element[1], element[2][0], element[2][1]), (element[1], element[3][0], element[3][1])]


def on_pin(boxes, node):
    return any(box[0] == node[0] and box[1] <= node[1] <= box[3] and box[2] <= node[2] <= box[4] for box in boxes)


def held(element):
    if element[0] == 'via':
        return element[4] >= HELD_FROM
    return element[1] >= HELD_FROM


def trim_net(paths, lost_boxes, kept_boxes):
    """Removes what hangs from the lost pins; returns the new path texts and the removed count."""
    parsed = [parse_path(path) for path in paths]
    elements = []
    for path_index, (header, items) in enumerate(parsed):
        for item in items:
            elements.append((path_index, header, item))
    touching = {}
    for number, (_, _, element) in enumerate(elements):
        for node in element_nodes(element):
            touching.setdefault(node, set()).add(number)
    # Junctions on a segment's length
    for number, (_, _, element) in enumerate(elements):
        if element[0] != 'seg':
            continue
        layer, (x1, y1, _), (x2, y2, _) = element[1], element[2], element[3]
        for node in list(touching):
            if node[0] != layer:
                continue
            if (x1 == x2 == node[1] and min(y1, y2) < node[2] < max(y1, y2)) or \
               (y1 == y2 == node[2] and min(x1, x2) < node[1] < max(x1, x2)):
                touching[node].add(number)

    def terminal(node):
        return on_pin(kept_boxes, node)

    removed = set()
    for number, (_, _, element) in enumerate(elements):
        nodes = element_nodes(element)
        on_lost = any(on_pin(lost_boxes, node) for node in nodes)
        if on_lost and not any(terminal(node) for node in nodes) and not held(element):
            removed.add(number)
    if not removed:
        return None, 0, []
    changed = True
    while changed:
        changed = False
        for number, (_, _, element) in enumerate(elements):
            if number in removed or held(element):
                continue
            for node in element_nodes(element):
                others = touching[node] - {number}
                # a router's patch holds nothing up
                wires = {n for n in others if elements[n][2][0] != 'rect'}
                if others and wires <= removed and not terminal(node):
                    removed.add(number)
                    changed = True
                    break
    layers = set()
    for n in removed:
        element = elements[n][2]
        layers.add(f'V{min(element[3], element[4])}' if element[0] == 'via' else f'M{element[1]}')
    texts = []
    for path_index, (header, items) in enumerate(parsed):
        numbers = [n for n, entry in enumerate(elements) if entry[0] == path_index]
        if not any(n in removed for n in numbers):
            texts.append(' '.join(paths[path_index]).replace('( ', '( ').replace(' )', ' )'))
            continue
        for n in numbers:
            if n not in removed:
                texts.append(element_text(header, elements[n][2]))
    return texts, len(removed), sorted(layers)


def net_text(head, texts):
    if not texts:
        return head + ' ;\n'
    lines = [head, '      + ROUTED ' + texts[0]]
    lines += ['      NEW ' + text for text in texts[1:]]
    return '\n'.join(lines) + ' ;\n'


def read_changes(path):
    """Pin boxes of the changed nets: lost, kept and gained, from the connection step."""
    changes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            kind, net = fields[0], fields[1]
            boxes = [(layer_number(fields[i]),) + tuple(int(v) for v in fields[i + 1:i + 5])
                     for i in range(4, len(fields), 5) if fields[i].startswith('M')]
            entry = changes.setdefault(net, {'lost': [], 'kept': [], 'gained': []})
            entry[kind] += boxes
    return changes


def def_net_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def trim(args):
    text = open(args.def_in).read()
    changes = read_changes(args.changes)
    spans = net_blocks(text)
    pieces, last, report = [], 0, []
    for net, entry in sorted(changes.items(), key=lambda item: spans[def_net_name(item[0])][0]
                             if def_net_name(item[0]) in spans else -1):
        if not entry['lost']:
            continue
        name = def_net_name(net)
        if name not in spans:
            sys.exit(f'eco_wires: net {net} is not in {args.def_in}')
        start, stop = spans[name]
        head, paths = split_routing(text[start:stop])
        if not paths:
            continue
        texts, count, layers = trim_net(paths, entry['lost'], entry['kept'])
        report.append(f'{net} {count} {" ".join(layers)}')
        if texts is None:
            continue
        pieces.append(text[last:start])
        pieces.append(net_text(head, texts))
        last = stop
    pieces.append(text[last:])
    open(args.def_out, 'w').write(''.join(pieces))
    with open(args.report, 'w') as handle:
        handle.write('# net, wire pieces removed where pins left it, their layers and vias\n')
        handle.write('\n'.join(report) + '\n')


def via_definitions(text):
    match = re.search(r'\nVIAS \d+ ;\n(.*?)\nEND VIAS', text, re.S)
    if not match:
        return {}
    definitions = {}
    for entry in re.split(r'\n(?=    - )', match.group(1)):
        name = entry.split()[1]
        definitions[name] = entry
    return definitions


def splice(args):
    text = open(args.def_in).read()
    routed = open(args.routed).read()
    nets = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith('#')]
    spans = net_blocks(routed)
    additions = {}
    layers = {}
    for net in nets:
        name = def_net_name(net)
        if name not in spans:
            sys.exit(f'eco_wires: routed copy has no net {net}')
        _, paths = split_routing(routed[spans[name][0]:spans[name][1]])
        if not paths:
            sys.exit(f'eco_wires: the router left {net} without wires')
        additions[name] = [' '.join(path) for path in paths]
        used = set()
        for path in paths:
            for element in parse_path(path)[1]:
                if element[0] == 'via':
                    used.add(f'V{min(element[3], element[4])}')
                else:
                    used.add(f'M{element[1]}')
        layers[net] = sorted(used)
    # vias that the router defined in the copy
    known = via_definitions(text)
    extra = {name: entry for name, entry in via_definitions(routed).items() if name not in known}
    spans = net_blocks(text)
    pieces, last = [], 0
    for name in sorted(additions, key=lambda n: spans[n][0]):
        start, stop = spans[name]
        head, paths = split_routing(text[start:stop])
        texts = [' '.join(path) for path in paths] + additions[name]
        pieces.append(text[last:start])
        pieces.append(net_text(head, texts))
        last = stop
    pieces.append(text[last:])
    result = ''.join(pieces)
    if extra:
        match = re.search(r'\nVIAS (\d+) ;\n', result)
        count = int(match.group(1)) + len(extra)
        end = result.index('\nEND VIAS')
        result = result[:match.start()] + f'\nVIAS {count} ;\n' + result[match.end():end] + \
            '\n' + '\n'.join(extra.values()) + result[end:]
    total, found = new_wire_markers(args.drc, routed, nets)
    open(args.def_out, 'w').write(result)
    with open(args.report, 'w') as handle:
        handle.write(f'# router markers: {total} in the scratch copy, {len(found)} on the new wires\n')
        for line in found:
            handle.write(f'# {line}\n')
        handle.write('# net, layers of its new wires and vias\n')
        for net in nets:
            handle.write(f'{net} {" ".join(layers[net])}\n')
        if extra:
            handle.write(f'# vias defined by the router: {" ".join(sorted(extra))}\n')
    if found:
        sys.exit(f'eco_wires: {len(found)} router markers on the new wires, see {args.report}')


def element_boxes(element, half_width=12, via_half=30):
    """Rough extent of a wiring element, in DBU, for matching router markers."""
    if element[0] == 'via':
        x, y = element[2][0], element[2][1]
        return [(min(element[3], element[4]), x - via_half, y - via_half, x + via_half, y + via_half),
                (max(element[3], element[4]), x - via_half, y - via_half, x + via_half, y + via_half)]
    if element[0] == 'rect':
        x, y = element[2][0], element[2][1]
        box = element[3]
        return [(element[1], x + box[0], y + box[1], x + box[2], y + box[3])]
    (x1, y1, _), (x2, y2, _) = element[2], element[3]
    return [(element[1], min(x1, x2) - half_width, min(y1, y2) - half_width,
             max(x1, x2) + half_width, max(y1, y2) + half_width)]


def new_wire_markers(drc_file, routed, nets, dbu=1000):
    """Router markers that touch a wire of the change; markers between a net's kept wire and
    its own old pins (held apart only in the scratch copy) touch none."""
    spans = net_blocks(routed)
    boxes = []
    for net in nets:
        name = def_net_name(net)
        _, paths = split_routing(routed[spans[name][0]:spans[name][1]])
        for path in paths:
            for element in parse_path(path)[1]:
                boxes += element_boxes(element)
    text = open(drc_file).read()
    markers = re.findall(r'violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer M(\d+)', text)
    found = []
    for kind, sources, x0, y0, x1, y1, layer in markers:
        box = (int(layer), round(float(x0) * dbu), round(float(y0) * dbu), round(float(x1) * dbu), round(float(y1) * dbu))
        nets_of = set(re.findall(r'net:(\S+)', sources))
        if len({name.replace('__held', '') for name in nets_of}) == 1 and len(nets_of) == 2:
            continue
        if any(b[0] == box[0] and b[1] <= box[3] and box[1] <= b[3] and b[2] <= box[4] and box[2] <= b[4] for b in boxes):
            found.append(f'{kind} on M{layer} at ({x0}, {y0}) - ({x1}, {y1}): {sources}')
    return len(markers), found


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    one = sub.add_parser('trim')
    one.add_argument('def_in')
    one.add_argument('changes')
    one.add_argument('def_out')
    one.add_argument('--report', required=True)
    two = sub.add_parser('splice')
    two.add_argument('def_in')
    two.add_argument('routed')
    two.add_argument('nets')
    two.add_argument('def_out')
    two.add_argument('--report', required=True)
    two.add_argument('--drc', required=True)
    args = parser.parse_args()
    trim(args) if args.step == 'trim' else splice(args)


if __name__ == '__main__':
    main()
