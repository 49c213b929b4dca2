#!/usr/bin/env python3
import argparse
import sys
import time
import tomllib

import numpy as np

RAILS = ("VDD", "VSS")
FIELDS = {"wire": 6, "via": 17, "pin": 7, "port": 6}


class GridError(Exception):
    pass


def log(message):
    print(message, flush=True)


# grid files

class Rail:
    def __init__(self):
        self.wires = []
        self.vias = []
        self.pins = []
        self.ports = []


class Grid:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.sheet = {}
        self.cut = {}
        self.blocks = []
        self.rails = {}
        rail = None
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            raise GridError(f"cannot read {path}: {error.strerror}")
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                rail = self.parse(fields, rail)
            except (ValueError, IndexError, KeyError):
                raise GridError(f"{path}:{number}: cannot read '{line}'")
        if self.design is None or self.units is None:
            raise GridError(f"{path} names no design or no units")
        for name in RAILS:
            if name not in self.rails:
                raise GridError(f"{path} has no net {name}")

    def parse(self, fields, rail):
        kind = fields[0]
        if kind == "design":
            self.design = fields[1]
        elif kind == "units":
            self.units = int(fields[1])
        elif kind == "sheet":
            self.sheet[fields[1]] = float(fields[2])
        elif kind == "cut":
            self.cut[fields[1]] = float(fields[2])
        elif kind == "block":
            name, master, orient = fields[1:4]
            x, y, width, height = map(int, fields[4:8])
            self.blocks.append((name, master, orient, x, y, width, height))
        elif kind == "net":
            rail = self.rails.setdefault(fields[1], Rail())
        elif rail is None:
            raise KeyError(kind)
        elif kind == "wire":
            rail.wires.append((fields[1], *map(int, fields[2:6])))
        elif kind == "via":
            cuts = int(fields[4])
            if cuts <= 0:
                raise ValueError(cuts)
            rail.vias.append((fields[1], fields[2], fields[3], cuts, *map(int, fields[5:17])))
        elif kind == "pin":
            rail.pins.append((fields[1], fields[2], *map(int, fields[3:7])))
        elif kind == "port":
            rail.ports.append((fields[1], *map(int, fields[2:6])))
        else:
            raise KeyError(kind)
        if len(fields) != FIELDS.get(kind, len(fields)):
            raise IndexError(kind)
        return rail


# placement of a block's own grid

def transform(orient, x, y, width, height):
    if orient == "R0":
        return lambda px, py: (x + px, y + py)
    if orient == "MY":
        return lambda px, py: (x + width - px, y + py)
    if orient == "MX":
        return lambda px, py: (x + px, y + height - py)
    if orient == "R180":
        return lambda px, py: (x + width - px, y + height - py)
    raise GridError(f"orientation {orient} is not handled")


def moved(place, x0, y0, x1, y1):
    ax, ay = place(x0, y0)
    bx, by = place(x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def flatten(top, block_grid, rail_name, macro):
    rail = top.rails[rail_name]
    wires = list(rail.wires)
    vias = list(rail.vias)
    pins = []
    macros = []
    for name, master, orient, x, y, width, height in top.blocks:
        if master == macro:
            macros.append(name)
            continue
        if block_grid is None or master != block_grid.design:
            raise GridError(f"block {name} ({master}) has no grid of its own")
        if block_grid.units != top.units:
            raise GridError(f"{block_grid.path} and {top.path} differ in units")
        place = transform(orient, x, y, width, height)
        inner = block_grid.rails[rail_name]
        for layer, *box in inner.wires:
            wires.append((layer, *moved(place, *box)))
        for cut, bottom, upper, cuts, *boxes in inner.vias:
            shapes = [moved(place, *boxes[i:i + 4]) for i in (0, 4, 8)]
            vias.append((cut, bottom, upper, cuts, *shapes[0], *shapes[1], *shapes[2]))
        for inner_name, inner_master, *_ in block_grid.blocks:
            if inner_master == macro:
                macros.append(f"{name}/{inner_name}")
        for owner, layer, *box in inner.pins:
            pins.append((f"{name}/{owner}", layer, *moved(place, *box)))
    for owner, layer, *box in rail.pins:
        if owner in macros:
            pins.append((owner, layer, *box))
    return wires, vias, pins, macros


# network extraction

def ranges_to_pairs(starts, counts):
    total = int(counts.sum())
    owner = np.repeat(np.arange(len(counts)), counts)
    offsets = np.arange(total) - np.repeat(np.cumsum(counts) - counts, counts)
    return owner, np.repeat(starts, counts) + offsets


# (box, point) pairs with the point in the box or on its edge, searched along
# whichever side of the box holds fewer points
def inside(points_x, points_y, boxes):
    if len(points_x) == 0 or len(boxes) == 0:
        return np.zeros(0, np.int64), np.zeros(0, np.int64)
    by_x = np.argsort(points_x, kind="stable")
    by_y = np.argsort(points_y, kind="stable")
    sorted_x = points_x[by_x]
    sorted_y = points_y[by_y]
    x0, y0, x1, y1 = boxes.T
    start_x = np.searchsorted(sorted_x, x0, "left")
    count_x = np.searchsorted(sorted_x, x1, "right") - start_x
    start_y = np.searchsorted(sorted_y, y0, "left")
    count_y = np.searchsorted(sorted_y, y1, "right") - start_y
    use_x = count_x <= count_y
    owners = []
    points = []
    for mask, start, count, order in ((use_x, start_x, count_x, by_x), (~use_x, start_y, count_y, by_y)):
        index = np.nonzero(mask)[0]
        owner, position = ranges_to_pairs(start[index], count[index])
        owner = index[owner]
        point = order[position]
        keep = ((points_x[point] >= x0[owner]) & (points_x[point] <= x1[owner])
                & (points_y[point] >= y0[owner]) & (points_y[point] <= y1[owner]))
        owners.append(owner[keep])
        points.append(point[keep])
    return np.concatenate(owners), np.concatenate(points)


# pairs of boxes that overlap or touch, each pair once
def overlaps(boxes):
    if len(boxes) < 2:
        return np.zeros(0, np.int64), np.zeros(0, np.int64)
    x0, y0, x1, y1 = boxes.T
    order = np.argsort(x0, kind="stable")
    sorted_x0 = x0[order]
    start = np.searchsorted(sorted_x0, x0, "left")
    count = np.searchsorted(sorted_x0, x1, "right") - start
    first, position = ranges_to_pairs(start, count)
    second = order[position]
    keep = ((first != second) & (np.maximum(y0[first], y0[second]) <= np.minimum(y1[first], y1[second]))
            & (np.maximum(x0[first], x0[second]) <= np.minimum(x1[first], x1[second])))
    first, second = first[keep], second[keep]
    pair = np.unique(np.stack([np.minimum(first, second), np.maximum(first, second)], 1), axis=0)
    return pair[:, 0], pair[:, 1]


def union_roots(count, first, second):
    parent = np.arange(count)
    while True:
        a = parent[first]
        b = parent[second]
        low = np.minimum(a, b)
        high = np.maximum(a, b)
        moving = low != high
        if not moving.any():
            return parent
        np.minimum.at(parent, high[moving], low[moving])
        while True:
            jumped = parent[parent]
            if np.array_equal(jumped, parent):
                break
            parent = jumped


def extract(units, sheet, cut_ohms, wires, vias, pins, macros, sources, source_boxes, split_um):
    layers = {}

    def layer_id(name):
        return layers.setdefault(name, len(layers))

    def need(table, name, what):
        if name not in table or table[name] <= 0:
            raise GridError(f"no {what} resistance for layer {name}")
        return table[name]

    # A macro's pin shapes are metal of the grid. Its current enters at the
    # middle of each pin shape, as in the drop analysis.
    pins = [p for p in pins if p[0] in macros]
    wires = list(wires) + [(p[1], *p[2:6]) for p in pins]
    wire_layer = np.array([layer_id(w[0]) for w in wires], np.int64)
    wire_box = np.array([w[1:5] for w in wires], np.int64).reshape(-1, 4) * 2

    # vias
    via_cut = np.array([v[4:8] for v in vias], np.int64).reshape(-1, 4) * 2
    via_bottom = np.array([layer_id(v[1]) for v in vias], np.int64)
    via_top = np.array([layer_id(v[2]) for v in vias], np.int64)
    via_ohms = np.array([need(cut_ohms, v[0], "via") / v[3] for v in vias])
    via_enclosures = np.array([v[8:16] for v in vias], np.int64).reshape(-1, 8) * 2
    length = np.maximum(via_cut[:, 2] - via_cut[:, 0], via_cut[:, 3] - via_cut[:, 1])
    width = np.minimum(via_cut[:, 2] - via_cut[:, 0], via_cut[:, 3] - via_cut[:, 1])
    long_via = (length > 2 * units) & (length > 4 * width)

    # A wide array (the 2 um square V8 arrays) would meet its wires at one
    # point. It is split into parts of at most split_um on a side, each with
    # its share of the cuts, so that the wires reach the nearest part.
    span_x = via_cut[:, 2] - via_cut[:, 0]
    span_y = via_cut[:, 3] - via_cut[:, 1]
    parts_x = np.where(long_via, 1, np.ceil(span_x / (2 * units * split_um)).astype(np.int64).clip(1))
    parts_y = np.where(long_via, 1, np.ceil(span_y / (2 * units * split_um)).astype(np.int64).clip(1))
    parts = parts_x * parts_y
    owner = np.repeat(np.arange(len(vias)), parts)
    index = np.arange(len(owner)) - np.repeat(np.cumsum(parts) - parts, parts)
    column = index % parts_x[owner]
    row = index // parts_x[owner]
    x0 = via_cut[owner, 0] + span_x[owner] * column // parts_x[owner]
    x1 = via_cut[owner, 0] + span_x[owner] * (column + 1) // parts_x[owner]
    y0 = via_cut[owner, 1] + span_y[owner] * row // parts_y[owner]
    y1 = via_cut[owner, 1] + span_y[owner] * (row + 1) // parts_y[owner]
    via_cut = np.stack([x0, y0, x1, y1], 1)
    via_bottom, via_top = via_bottom[owner], via_top[owner]
    via_ohms = via_ohms[owner] * parts[owner]
    via_enclosures = via_enclosures[owner]
    length, long_via = length[owner], long_via[owner]
    centre_x = (via_cut[:, 0] + via_cut[:, 2]) // 2
    centre_y = (via_cut[:, 1] + via_cut[:, 3]) // 2

    node_layer = [via_bottom[~long_via], via_top[~long_via]]
    node_x = [centre_x[~long_via]] * 2
    node_y = [centre_y[~long_via]] * 2

    source_layer = np.array([layer_id(s[0]) for s in sources], np.int64)
    source_x = np.array([round(s[1] * units) * 2 for s in sources], np.int64)
    source_y = np.array([round(s[2] * units) * 2 for s in sources], np.int64)
    node_layer.append(source_layer)
    node_x.append(source_x)
    node_y.append(source_y)

    # wires of one layer that touch get a node in common
    for layer in np.unique(wire_layer):
        index = np.nonzero(wire_layer == layer)[0]
        first, second = overlaps(wire_box[index])
        a, b = wire_box[index[first]], wire_box[index[second]]
        node_layer.append(np.full(len(first), layer))
        node_x.append((np.maximum(a[:, 0], b[:, 0]) + np.minimum(a[:, 2], b[:, 2])) // 2)
        node_y.append((np.maximum(a[:, 1], b[:, 1]) + np.minimum(a[:, 3], b[:, 3])) // 2)

    pin_owner = np.array([macros.index(p[0]) for p in pins], np.int64)
    pin_layer = np.array([layer_id(p[1]) for p in pins], np.int64)
    pin_box = np.array([p[2:6] for p in pins], np.int64).reshape(-1, 4) * 2
    node_layer.append(pin_layer)
    node_x.append((pin_box[:, 0] + pin_box[:, 2]) // 2)
    node_y.append((pin_box[:, 1] + pin_box[:, 3]) // 2)

    point_layer = np.concatenate(node_layer)
    point_x = np.concatenate(node_x)
    point_y = np.concatenate(node_y)

    # A long via (the V1 arrays under the rails) gets a node pair wherever
    # another node lies over it, and at both ends. Each pair takes the cuts of
    # its share of the length.
    long_index = np.nonzero(long_via)[0]
    long_horizontal = via_cut[long_index, 2] - via_cut[long_index, 0] >= via_cut[long_index, 3] - via_cut[long_index, 1]
    owners = [np.arange(len(long_index))] * 2
    places = [np.where(long_horizontal, via_cut[long_index, 0], via_cut[long_index, 1]),
              np.where(long_horizontal, via_cut[long_index, 2], via_cut[long_index, 3])]
    for layer in np.unique(np.concatenate([via_bottom[long_index], via_top[long_index]])):
        chosen = np.nonzero((via_bottom[long_index] == layer) | (via_top[long_index] == layer))[0]
        on_layer = np.nonzero(point_layer == layer)[0]
        owner, point = inside(point_x[on_layer], point_y[on_layer], via_cut[long_index[chosen]])
        owner = chosen[owner]
        owners.append(owner)
        places.append(np.where(long_horizontal[owner], point_x[on_layer[point]], point_y[on_layer[point]]))
    split = np.unique(np.stack([np.concatenate(owners), np.concatenate(places)], 1), axis=0)
    owner, place = split[:, 0], split[:, 1].astype(float)
    before = np.concatenate([[False], owner[1:] == owner[:-1]])
    after = np.concatenate([owner[1:] == owner[:-1], [False]])
    left = np.where(before, (place + np.roll(place, 1)) / 2, place)
    right = np.where(after, (place + np.roll(place, -1)) / 2, place)
    share = (right - left) / length[long_index[owner]]
    via = long_index[owner]
    split_x = np.where(long_horizontal[owner], split[:, 1], centre_x[via])
    split_y = np.where(long_horizontal[owner], centre_y[via], split[:, 1])
    used = share > 0
    long_ohms = via_ohms[via] / np.where(used, share, 1)
    long_resistors = np.stack([via_bottom[via], via_top[via], split_x, split_y, long_ohms], 1)[used]
    point_layer = np.concatenate([point_layer, long_resistors[:, 0], long_resistors[:, 1]]).astype(np.int64)
    point_x = np.concatenate([point_x, long_resistors[:, 2], long_resistors[:, 2]]).astype(np.int64)
    point_y = np.concatenate([point_y, long_resistors[:, 3], long_resistors[:, 3]]).astype(np.int64)

    if min(point_x.min(), point_y.min()) < 0 or max(point_x.max(), point_y.max()) >= 1 << 22:
        raise GridError("a node lies outside the 2 mm square that node keys can hold")
    keys = np.unique((point_layer << 44) | (point_x << 22) | point_y)
    layer_of = keys >> 44
    x_of = (keys >> 22) & ((1 << 22) - 1)
    y_of = keys & ((1 << 22) - 1)
    nodes = len(keys)

    def node(layer, x, y):
        layer, x, y = (np.asarray(value, np.int64) for value in (layer, x, y))
        return np.searchsorted(keys, (layer << 44) | (x << 22) | y)

    first = [node(via_bottom[~long_via], centre_x[~long_via], centre_y[~long_via])]
    second = [node(via_top[~long_via], centre_x[~long_via], centre_y[~long_via])]
    ohms = [via_ohms[~long_via]]
    table = long_resistors.astype(np.int64)
    first.append(node(table[:, 0], table[:, 2], table[:, 3]))
    second.append(node(table[:, 1], table[:, 2], table[:, 3]))
    ohms.append(long_resistors[:, 4])

    # Metal joins neighbouring nodes along a wire, or along a via enclosure
    # that no wire covers (the pads of a via stack). A covered enclosure is
    # left out, as it would count its metal twice.
    boxes = [wire_box]
    box_layer = [wire_layer]
    for side, layers_of in ((0, via_bottom), (4, via_top)):
        enclosure = via_enclosures[~long_via, side:side + 4]
        enclosure_layer = layers_of[~long_via]
        covered = np.zeros(len(enclosure), bool)
        for layer in np.unique(enclosure_layer):
            rows = np.nonzero(enclosure_layer == layer)[0]
            wire_rows = np.nonzero(wire_layer == layer)[0]
            owner, corner = inside(enclosure[rows, 0], enclosure[rows, 1], wire_box[wire_rows])
            wire = wire_box[wire_rows[owner]]
            corner = rows[corner]
            within = (enclosure[corner, 2] <= wire[:, 2]) & (enclosure[corner, 3] <= wire[:, 3])
            covered[corner[within]] = True
        boxes.append(enclosure[~covered])
        box_layer.append(enclosure_layer[~covered])
    # the parts of a split via share their enclosures
    unique_boxes = np.unique(np.concatenate([np.concatenate(box_layer)[:, None], np.concatenate(boxes)], 1), axis=0)
    box_layer, boxes = unique_boxes[:, 0], unique_boxes[:, 1:]
    merge_first = []
    merge_second = []
    names = {index: name for name, index in layers.items()}
    for layer in np.unique(box_layer):
        rows = np.nonzero(box_layer == layer)[0]
        on_layer = np.nonzero(layer_of == layer)[0]
        owner, point = inside(x_of[on_layer], y_of[on_layer], boxes[rows])
        if len(owner) == 0:
            continue
        box = boxes[rows[owner]]
        horizontal = box[:, 2] - box[:, 0] >= box[:, 3] - box[:, 1]
        along = np.where(horizontal, x_of[on_layer[point]], y_of[on_layer[point]])
        across = np.where(horizontal, box[:, 3] - box[:, 1], box[:, 2] - box[:, 0])
        order = np.lexsort((along, owner))
        owner, point, along, across = owner[order], on_layer[point[order]], along[order], across[order]
        same = owner[1:] == owner[:-1]
        step = (along[1:] - along[:-1])[same]
        a, b = point[:-1][same], point[1:][same]
        merge_first.append(a[step == 0])
        merge_second.append(b[step == 0])
        resistive = step > 0
        if resistive.any():
            squares = step[resistive] / np.maximum(across[:-1][same][resistive], 1)
            first.append(a[resistive])
            second.append(b[resistive])
            ohms.append(need(sheet, names[layer], "sheet") * squares)

    # probes
    probe = nodes + np.arange(len(macros))
    merge_first.append(probe[pin_owner])
    merge_second.append(node(pin_layer, (pin_box[:, 0] + pin_box[:, 2]) // 2, (pin_box[:, 1] + pin_box[:, 3]) // 2))
    via_ends = np.unique(np.concatenate([keys[first[0]], keys[second[0]]]))
    landed = np.zeros(len(macros), bool)
    for layer in np.unique(pin_layer):
        rows = np.nonzero(pin_layer == layer)[0]
        on_layer = np.nonzero((layer_of == layer) & np.isin(keys, via_ends))[0]
        owner, _ = inside(x_of[on_layer], y_of[on_layer], pin_box[rows])
        landed[pin_owner[rows[owner]]] = True
    if not landed.all():
        missing = [macros[i] for i in np.nonzero(~landed)[0]]
        raise GridError(f"no via lands on the supply pins of {', '.join(missing)}")

    ground = nodes + len(macros)
    feed = node(source_layer, source_x, source_y) if len(sources) else np.zeros(0, np.int64)
    if source_boxes:
        port_layer = np.array([layers.get(p[0], -1) for p in source_boxes], np.int64)
        port_box = np.array([p[1:5] for p in source_boxes], np.int64) * 2
        for layer in np.unique(port_layer):
            on_layer = np.nonzero(layer_of == layer)[0]
            _, point = inside(x_of[on_layer], y_of[on_layer], port_box[port_layer == layer])
            feed = np.concatenate([feed, on_layer[point]])
    if len(feed) == 0:
        raise GridError("the rail has no feed point on its wires")
    merge_first.append(np.full(len(feed), ground))
    merge_second.append(feed)

    total = nodes + len(macros) + 1
    root = union_roots(total, np.concatenate(merge_first), np.concatenate(merge_second))
    if len(np.unique(root[probe])) != len(macros) or np.any(root[probe] == root[ground]):
        raise GridError("two macros, or a macro and the bumps, are shorted together")
    first = root[np.concatenate(first)]
    second = root[np.concatenate(second)]
    ohms = np.concatenate(ohms)
    x_position = np.concatenate([x_of, np.zeros(len(macros) + 1, np.int64)]) / (2 * units)
    return first, second, ohms, root[probe], root[ground], x_position, nodes


# reduction and solve

# parallel resistors summed, loops dropped and nodes numbered afresh
def compact(first, second, conductance, keep):
    loop = first == second
    first, second, conductance = first[~loop], second[~loop], conductance[~loop]
    low = np.minimum(first, second)
    high = np.maximum(first, second)
    pair, inverse = np.unique(np.stack([low, high], 1), axis=0, return_inverse=True)
    conductance = np.bincount(inverse.ravel(), conductance)
    used, index = np.unique(np.concatenate([pair.ravel(), keep]), return_inverse=True)
    return index[:2 * len(pair)].reshape(-1, 2), conductance, used, index[2 * len(pair):]


# dangling nodes and nodes in series taken out exactly
def reduce(pairs, conductance, protected, count, generator):
    while True:
        degree = np.bincount(pairs.ravel(), minlength=count)
        free = (degree <= 2) & ~protected
        dangling = free & (degree == 1)
        if dangling.any():
            keep = ~(dangling[pairs[:, 0]] | dangling[pairs[:, 1]])
            pairs, conductance = pairs[keep], conductance[keep]
            continue
        series = free & (degree == 2)
        if series.sum() < 0.01 * count:
            return pairs, conductance
        priority = generator.permutation(count)
        # a node goes when it ranks below every series neighbour
        edge_node = np.concatenate([pairs[:, 0], pairs[:, 1]])
        other = np.concatenate([pairs[:, 1], pairs[:, 0]])
        blocked = series[other] & (priority[other] < priority[edge_node])
        chosen = series.copy()
        chosen[edge_node[blocked]] = False
        edge_of = np.concatenate([np.arange(len(pairs))] * 2)
        mine = chosen[edge_node]
        order = np.argsort(edge_node[mine], kind="stable")
        ends = other[mine][order].reshape(-1, 2)
        lines = edge_of[mine][order].reshape(-1, 2)
        g1 = conductance[lines[:, 0]]
        g2 = conductance[lines[:, 1]]
        gone = np.zeros(len(pairs), bool)
        gone[lines.ravel()] = True
        pairs = np.concatenate([pairs[~gone], ends])
        conductance = np.concatenate([conductance[~gone], g1 * g2 / (g1 + g2)])
        low = np.minimum(pairs[:, 0], pairs[:, 1])
        high = np.maximum(pairs[:, 0], pairs[:, 1])
        pairs, inverse = np.unique(np.stack([low, high], 1), axis=0, return_inverse=True)
        conductance = np.bincount(inverse.ravel(), conductance)


# Every node but the kept ones is eliminated in batches, west to east, on a
# dense front. What is left is the conductance matrix of the kept nodes.
def frontal_solve(pairs, conductance, count, ground, kept, x_position, batch):
    neighbour_x = np.full(count, -np.inf)
    np.maximum.at(neighbour_x, pairs[:, 0], x_position[pairs[:, 1]])
    np.maximum.at(neighbour_x, pairs[:, 1], x_position[pairs[:, 0]])
    done = np.maximum(x_position, neighbour_x)
    is_kept = np.zeros(count, bool)
    is_kept[kept] = True
    order = np.nonzero(~is_kept & (np.arange(count) != ground))[0]
    order = order[np.argsort(done[order], kind="stable")]
    batches = (len(order) + batch - 1) // batch
    step = np.full(count, batches)
    step[order] = np.arange(len(order)) // batch
    step[ground] = batches + 1
    edge_step = np.minimum(step[pairs[:, 0]], step[pairs[:, 1]])
    edge_order = np.argsort(edge_step, kind="stable")
    edge_bounds = np.searchsorted(edge_step[edge_order], np.arange(batches + 2))

    position = np.full(count, -1)
    front = np.zeros(0, np.int64)
    matrix = np.zeros((0, 0))
    widest = 0
    for k in range(batches + 1):
        edges = edge_order[edge_bounds[k]:edge_bounds[k + 1]]
        a, b, g = pairs[edges, 0], pairs[edges, 1], conductance[edges]
        ends = np.concatenate([a, b])
        new = np.unique(ends[(position[ends] < 0) & (ends != ground)])
        if k == batches:
            new = np.union1d(new, kept[position[kept] < 0])
        position[new] = len(front) + np.arange(len(new))
        front = np.concatenate([front, new])
        grown = np.zeros((len(front), len(front)))
        grown[:matrix.shape[0], :matrix.shape[0]] = matrix
        matrix = grown
        widest = max(widest, len(front))
        to_ground_a = b == ground
        to_ground_b = a == ground
        both = ~(to_ground_a | to_ground_b)
        pa, pb = position[a[both]], position[b[both]]
        np.add.at(matrix, (pa, pa), g[both])
        np.add.at(matrix, (pb, pb), g[both])
        np.add.at(matrix, (pa, pb), -g[both])
        np.add.at(matrix, (pb, pa), -g[both])
        np.add.at(matrix, (position[a[to_ground_a]],) * 2, g[to_ground_a])
        np.add.at(matrix, (position[b[to_ground_b]],) * 2, g[to_ground_b])
        if k == batches:
            break
        eliminated = order[k * batch:(k + 1) * batch]
        e = position[eliminated]
        rest = np.ones(len(front), bool)
        rest[e] = False
        r = np.nonzero(rest)[0]
        try:
            lower = np.linalg.cholesky(matrix[np.ix_(e, e)])
        except np.linalg.LinAlgError:
            raise GridError(f"the network is singular near x = {x_position[eliminated].min():.1f} um")
        w = np.linalg.solve(lower, matrix[np.ix_(e, r)])
        matrix = matrix[np.ix_(r, r)] - w.T @ w
        position[eliminated] = -1
        front = front[r]
        position[front] = np.arange(len(front))
    return matrix[np.ix_(position[kept], position[kept])], widest


def resistances(name, extracted, macros, batch):
    first, second, ohms, probes, ground, x_position, nodes = extracted
    start = time.time()
    pairs, conductance, used, keep = compact(first, second, 1.0 / ohms, np.concatenate([probes, [ground]]))
    count = len(used)
    probes, ground = keep[:-1], keep[-1]
    x_position = x_position[used]

    # metal that reaches no feed point is left out, and a macro in it is an error
    root = union_roots(count, pairs[:, 0], pairs[:, 1])
    fed = root == root[ground]
    if not fed[probes].all():
        cut_off = [macros[i] for i in np.nonzero(~fed[probes])[0]]
        raise GridError(f"{name}: no feed point reaches {', '.join(cut_off)}")
    if not fed.all():
        log(f"{name}: {np.count_nonzero(~fed)} nodes reach no feed point and are left out")
    keep_edge = fed[pairs[:, 0]]
    pairs, conductance = pairs[keep_edge], conductance[keep_edge]

    protected = np.zeros(count, bool)
    protected[probes] = True
    protected[ground] = True
    pairs, conductance = reduce(pairs, conductance, protected, count, np.random.default_rng(1))
    live = np.unique(np.concatenate([pairs.ravel(), probes, [ground]]))
    index = np.full(count, -1)
    index[live] = np.arange(len(live))
    pairs = index[pairs]
    probes, ground = index[probes], index[ground]
    matrix, widest = frontal_solve(pairs, conductance, len(live), ground, probes, x_position[live], batch)
    transfer = np.linalg.inv(matrix)
    log(f"{name}: {nodes} nodes, {len(ohms)} resistors, {len(live)} nodes after series reduction, "
        f"front of {widest}, {time.time() - start:.0f} s")
    return transfer


# main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True, help="grid file of the level that is analysed")
    parser.add_argument("--block", help="grid file of the hardened block placed in it")
    parser.add_argument("--bumps", help="feed points (power.sources of the sign-off configuration)")
    parser.add_argument("--macro", required=True, help="master of the macros to probe")
    parser.add_argument("--count", type=int, help="number of macros expected")
    parser.add_argument("--macro-power", help="limits file whose power.macro_mw gives the macros' own drop")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--feed-um", type=float, default=2.0, help="side of the square that a feed point takes")
    parser.add_argument("--split-um", type=float, default=0.25, help="largest side of a part of a wide via array")
    parser.add_argument("--batch", type=int, default=768)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        top = Grid(args.grid)
        block_grid = Grid(args.block) if args.block else None
        sheet = dict(top.sheet)
        cut = dict(top.cut)
        if block_grid is not None and (block_grid.sheet, block_grid.cut) != (sheet, cut):
            raise GridError(f"{args.block} and {args.grid} give different layer resistances")
        sources = {}
        if args.bumps:
            try:
                with open(args.bumps, "rb") as file:
                    power = tomllib.load(file)["power"]["sources"]
                sources = {rail: [(s[0], float(s[1]), float(s[2])) for s in power[rail]] for rail in RAILS}
            except (OSError, KeyError, ValueError, TypeError, IndexError, tomllib.TOMLDecodeError) as error:
                raise GridError(f"cannot read feed points from {args.bumps}: {error}")
        macro_mw = None
        if args.macro_power:
            try:
                with open(args.macro_power, "rb") as file:
                    macro_mw = float(tomllib.load(file)["power"]["macro_mw"][args.macro])
            except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
                raise GridError(f"no power.macro_mw of {args.macro} in {args.macro_power}: {error}")

        results = {}
        inside = {}
        for rail in RAILS:
            wires, vias, pins, macros = flatten(top, block_grid, rail, args.macro)
            if args.count is not None and len(macros) != args.count:
                raise GridError(f"{len(macros)} macros {args.macro} found, {args.count} expected")
            if args.bumps:
                # a feed point takes a square of its stripe, as in the sign-off's drop analysis
                half = args.feed_um / 2
                feeds = [(layer, *(round(value * top.units) for value in (x - half, y - half, x + half, y + half)))
                         for layer, x, y in sources[rail]]
            else:
                feeds = top.rails[rail].ports
            extracted = extract(top.units, sheet, cut, wires, vias, pins, macros, sources.get(rail, []), feeds,
                                args.split_um)
            results[rail] = (macros, resistances(f"{top.design} {rail}", extracted, macros, args.batch))

            # the block alone, fed at its own pins as in its own drop analysis
            if block_grid is not None:
                inner = block_grid.rails[rail]
                inner_macros = [b[0] for b in block_grid.blocks if b[1] == args.macro]
                extracted = extract(block_grid.units, sheet, cut, inner.wires, inner.vias, inner.pins, inner_macros,
                                    [], inner.ports, args.split_um)
                inside[rail] = (inner_macros, resistances(f"{block_grid.design} {rail}", extracted, inner_macros,
                                                          args.batch))
    except GridError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    write_report(args, top, block_grid, results, inside, macro_mw)
    return 0


def write_report(args, top, block_grid, results, inside, macro_mw):
    amps = macro_mw / 1000 / args.volts if macro_mw else None
    rows = []
    for rail in RAILS:
        macros, transfer = results[rail]
        drops = transfer.sum(1) * amps * 1000 if amps else [None] * len(macros)
        inner = {}
        if rail in inside:
            names, inner_transfer = inside[rail]
            inner = dict(zip(names, np.diag(inner_transfer)))
        for macro, ohms, drop in zip(macros, np.diag(transfer), drops):
            owner, _, name = macro.rpartition("/")
            rows.append((owner or top.design, name, rail, ohms, inner.get(name), drop))
    rows.sort(key=lambda r: (r[0], r[1], r[2]))

    def number(value, digits):
        return f"{value:8.{digits}f}" if value is not None else f"{'':>8}"

    with open(args.report, "w") as report:
        fed = f"the feed points in {args.bumps}" if args.bumps else "its own pins"
        report.write(f"point-to-point resistance in {top.design} from {fed} to each {args.macro}, "
                     f"whose current enters at the middle of each of its pin shapes\n")
        if block_grid is not None:
            report.write(f"inside: the same path in {block_grid.design} alone, fed at its own pins\n")
        if amps:
            report.write(f"drop: static drop at the macro with every {args.macro} at {macro_mw} mW "
                         f"and nothing else drawing current\n")
        report.write("\n")
        report.write(f"{'instance':<10} {'macro':<32} {'rail':<4} {'ohm':>8} {'inside':>8} {'drop mV':>8}\n")
        for owner, name, rail, ohms, inner, drop in rows:
            report.write(f"{owner:<10} {name:<32} {rail:<4} {ohms:8.4f} {number(inner, 4)} {number(drop, 3)}\n")

        report.write("\nper instance and rail\n")
        report.write(f"{'instance':<10} {'rail':<4} {'worst':>8} {'mean':>8} {'drop mV':>8}  worst macro\n")
        for owner in dict.fromkeys(r[0] for r in rows):
            for rail in RAILS:
                mine = [r for r in rows if r[0] == owner and r[2] == rail]
                worst = max(mine, key=lambda r: r[3])
                mean = sum(r[3] for r in mine) / len(mine)
                drop = max(r[5] for r in mine) if amps else None
                report.write(f"{owner:<10} {rail:<4} {worst[3]:8.4f} {mean:8.4f} {number(drop, 3)}  {worst[1]}\n")

        report.write("\nhighest resistances\n")
        for owner, name, rail, ohms, inner, drop in sorted(rows, key=lambda r: -r[3])[:10]:
            inner_text = f", {inner:.4f} of it inside" if inner is not None else ""
            report.write(f"{owner} {name} {rail}: {ohms:.4f} ohm{inner_text}\n")
    log(f"report written to {args.report}")


if __name__ == "__main__":
    sys.exit(main())
