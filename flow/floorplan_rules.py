# Floorplan regions of the one-turn feedback image

import re

CHANNELS = 8

# multiplier column pairs per channel strip, left to right
STRIP_PAIRS = (3, 3, 3, 4, 4, 3, 3, 3)

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "MULT18X18D", "ALU54B", "DP16KD")
HARD = ("MULT18X18D", "DP16KD")

# preferred multiplier rows (0 at the top) and block RAM rows of each unit,
# so a channel runs from its demodulator at the bottom to its DAC output at the top
ROW_PREFERENCE = {
    "demodulator": ((2, 1, 0), (2, 3, 1, 0)),
    "grid": ((2, 1, 0), (1, 2, 0, 3)),
    "remodulator": ((0, 1, 2), (0, 1, 2, 3)),
    "comb": ((1, 2, 0), (1, 0, 2, 3)),
    "direct": ((1, 0, 2), (1, 0, 2, 3)),
    "return": ((1, 0, 2), (0, 1, 2, 3)),
    "postmortem": ((1, 0, 2), (3, 2, 1, 0)),
    "snapshot": ((1, 0, 2), (3, 2, 1, 0)),
    "bridge": ((0, 1, 2), (0, 1, 2, 3)),
}
DEFAULT_PREFERENCE = ((1, 0, 2), (1, 2, 0, 3))
UNIT_NAME = re.compile(r"^channel_slice\[\d\]\.channel_unit\.(\w+?)_unit\.")

CHANNEL_NAME = re.compile(r"^(?:channel_slice\[(\d)\]\.|(?:capture|snapshot_store)\.channel\[(\d)\]\.)")


def device_grid(ctx):
    """Return the logic extent and the x of each multiplier column pair."""
    max_x = max_y = 0
    multiplier_columns = set()
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        kind = ctx.getBelType(bel)
        if kind == "TRELLIS_COMB":
            max_x = max(max_x, loc.x)
            max_y = max(max_y, loc.y)
        elif kind == "MULT18X18D":
            multiplier_columns.add(loc.x)
    columns = sorted(multiplier_columns)
    pairs = [x for x in columns if x + 1 in multiplier_columns and x - 1 not in multiplier_columns]
    return max_x, max_y, pairs


def regions(max_x, max_y, pairs):
    """Return {name: (x0, y0, x1, y1)}, corners included."""
    if sum(STRIP_PAIRS) != len(pairs):
        raise RuntimeError("floorplan: %d multiplier pairs, strips expect %d" % (len(pairs), sum(STRIP_PAIRS)))
    boxes = {}

    # one full-height strip per channel, split midway between multiplier pairs
    first = 0
    left = 2
    for channel, count in enumerate(STRIP_PAIRS):
        last = first + count - 1
        if channel == CHANNELS - 1:
            right = max_x
        else:
            right = (pairs[last] + 1 + pairs[last + 1]) // 2
        boxes["channel%d" % channel] = (left, 2, right, max_y)
        left = right + 1
        first = last + 1

    # bridge below the RGMII bank
    boxes["bridge"] = (16, 2, 72, 30)

    # response unit's core in the middle, below the bridge, so that its
    # multipliers and table hold it between the eight strips
    boxes["response"] = (48, 36, 80, 64)
    return boxes


def unit_of(name):
    """Return the unit whose row preference a hard block follows."""
    match = UNIT_NAME.match(name)
    if match:
        return match.group(1)
    if name.startswith("capture.channel["):
        return "postmortem"
    if name.startswith("snapshot_store.channel["):
        return "snapshot"
    return name.split(".")[0]


def anchors(ctx, boxes, cells):
    """Return {cell: bel} for the hard blocks of every region.

    cells is a list of (name, type) in netlist order. Each unit takes the free
    bels of its preferred rows inside its region, nearest the region's centre.
    """
    rows = {}
    free = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in HARD and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            rows.setdefault(kind, set()).add(loc.y)
            free[bel] = (kind, loc.x, loc.y)
    rows = {kind: sorted(ys) for kind, ys in rows.items()}

    # channels first, so the shared units take what the strips leave
    ordered = sorted(cells, key=lambda cell: (region_of(cell[0]) in ("bridge", "response"), cell[0]))
    placed = {}
    for name, kind in ordered:
        region = region_of(name)
        if kind not in HARD or region is None:
            continue
        x0, y0, x1, y1 = boxes[region]
        centre = (x0 + x1) / 2
        multiplier_rows, memory_rows = ROW_PREFERENCE.get(unit_of(name), DEFAULT_PREFERENCE)
        order = multiplier_rows if kind == "MULT18X18D" else memory_rows
        wanted = [rows[kind][index] for index in order if index < len(rows[kind])]
        candidates = [(wanted.index(y), abs(x - centre), bel) for bel, (k, x, y) in free.items()
                      if k == kind and x0 <= x <= x1 and y0 <= y <= y1 and y in wanted]
        if not candidates:
            raise RuntimeError("floorplan: no free %s left in %s for %s" % (kind, region, name))
        bel = min(candidates)[2]
        placed[name] = bel
        del free[bel]
    return placed


def region_of(name):
    """Return the region name of a cell, or None if it is free."""
    match = CHANNEL_NAME.match(name)
    if match:
        return "channel%s" % (match.group(1) or match.group(2))
    if name.startswith("bridge."):
        return "bridge"
    if name.startswith("response.") and not name.startswith("response.leaf["):
        return "response"
    return None
