#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  Bump feed points on the top's M9 mesh
# ============================================================================

import sys

# All lengths in nanometres, the database unit of the top.

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
BUMP_PITCH     = 50000
COLUMN_COUNT   = 8
POWER_COLUMN   = 39552
GROUND_COLUMN  = 14552
STRIP_ROWS     = [19280, 69280]
SLICE_ROWS     = [119280, 169280, 219280]

# No pad size is specified, so a 16 um pad is assumed.
PAD_SIZE       = 16000
POINT_STEP     = 1600

# ----------------------------------------------------------------------------
# Mesh as flow/txp_top/pdn_eco.tcl draws it
# ----------------------------------------------------------------------------
STRAP_WIDTH    = 2000
STRAP_PITCH    = 3000
COLUMN_REACH   = 3

# The M8 straps are laid from the slices' M7 pin middle across the extent of
# every M7 supply shape, and the slice row starts at the slices' south edge.
PIN_MIDDLE     = 156870
M7_BOTTOM      = 2529
M7_TOP         = 226809
ROW_BOTTOM     = 86400

LAYER          = "M9"
NETS           = ["VDD", "VDD_SW", "VSS"]


# ----------------------------------------------------------------------------
# M9 extents
# ----------------------------------------------------------------------------
def m9_spans():
    first = PIN_MIDDLE - (STRAP_PITCH - STRAP_WIDTH) // 2 - STRAP_WIDTH
    while first - 2 * STRAP_PITCH >= M7_BOTTOM:
        first -= 2 * STRAP_PITCH

    strip = []
    row = []
    power_top = None
    bottom = first
    index = 0
    while bottom + STRAP_WIDTH <= M7_TOP:
        top = bottom + STRAP_WIDTH
        in_strip = (bottom + top) // 2 < ROW_BOTTOM
        (strip if in_strip else row).append((bottom, top))
        if in_strip and index % 2 == 0:
            power_top = top
        bottom += STRAP_PITCH
        index += 1

    if not strip or not row or power_top is None:
        sys.exit("bump_sources: no M8 strap in the strip or the slice row")

    # VDD and VDD_SW share the bump columns and meet end to end at the row.
    return {
        "VDD":    (strip[0][0], power_top),
        "VDD_SW": (row[0][0], row[-1][1]),
        "VSS":    (strip[0][0], row[-1][1]),
    }


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
def pad_straps():
    offsets = []
    for j in range(-COLUMN_REACH, COLUMN_REACH + 1):
        if 2 * abs(j) * STRAP_PITCH + STRAP_WIDTH <= PAD_SIZE:
            offsets.append(j * STRAP_PITCH)
    return offsets


def strap_points(centre, span):
    low = max(centre - PAD_SIZE // 2, span[0])
    high = min(centre + PAD_SIZE // 2, span[1])
    half = POINT_STEP // 2
    points = list(range(low + half, high - half + 1, POINT_STEP))

    # Where a strap ends under the pad, one more point is placed half a step
    # inside its end, to feed the piece that the regular steps leave out.
    if points and points[-1] + half < high:
        points.append(high - half)
    return points


def bumps(net):
    column = GROUND_COLUMN if net == "VSS" else POWER_COLUMN
    rows = {"VDD": STRIP_ROWS, "VDD_SW": SLICE_ROWS, "VSS": STRIP_ROWS + SLICE_ROWS}[net]
    for y in rows:
        for k in range(COLUMN_COUNT):
            yield column + k * BUMP_PITCH, y


def micron(value):
    text = f"{value // 1000}.{value % 1000:03d}"
    return text[:-1] if text.endswith("0") else text


# ----------------------------------------------------------------------------
# TOML lines
# ----------------------------------------------------------------------------
def main():
    spans = m9_spans()
    offsets = pad_straps()
    for net in NETS:
        lines = []
        for x, y in bumps(net):
            points = strap_points(y, spans[net])
            if not points:
                sys.exit(f"bump_sources: the {net} bump at {micron(x)}, {micron(y)} is off its strap")
            for offset in offsets:
                lines.append(", ".join(f'["{LAYER}", {micron(x + offset)}, {micron(p)}]' for p in points))
        print(f"sources.{net:<6} = [")
        print(",\n".join("  " + line for line in lines))
        print("]")


if __name__ == "__main__":
    main()
