"""Die, aspect and own-logic utilization of the top's arrangements, from the macros' LEF sizes."""

import argparse
import math
import os

HALO = 10.0
MARGIN_X = 10.08
MARGIN_Y = 3 * 3.78
ROW = 3.78
SITE = 0.48
STRAPS = (6.0, 6.0 + 2.2 + 16.7)
STRAP_WIDTH = 2.2
STRAP_PITCH = 37.8

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
RAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SLICE = "vfe_slice"


def lef_size(path, macro):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                inside = words[1] == macro
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise SystemExit("outline_study: no SIZE of %s in %s" % (macro, path))


def up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def strip_to_straps(start):
    # Same rule as the floorplan scripts: an end strip runs past the second TopMetal1 strap its rows reach.
    reach = 0.0
    for centre in STRAPS:
        period = math.ceil((start - centre + STRAP_WIDTH / 2) / STRAP_PITCH)
        reach = max(reach, centre + STRAP_WIDTH / 2 + period * STRAP_PITCH)
    return up(reach - start, SITE)


def free_rows(width, height, macros, blockages):
    # Row length left outside macros with their halos and outside hard blockages, as check_floorplan counts it.
    free = 0.0
    for row in range(int(round(height / ROW))):
        low, high = row * ROW, (row + 1) * ROW
        spans = []
        for x, y, w, h in macros:
            if y - HALO < high and y + h + HALO > low:
                spans.append((max(0.0, x - HALO), min(width, x + w + HALO)))
        for x, y, w, h in blockages:
            if y < high and y + h > low:
                spans.append((x, x + w))
        covered, reach = 0.0, 0.0
        for start, end in sorted(spans):
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        free += (width - covered) * ROW
    return free


def stacked(size):
    # Run 24: four bank rows over one row of four slices, order RAMs in the south strip
    bank_w, bank_h = size[BANK]
    ram_w, ram_h = size[RAM]
    slice_w, slice_h = size[SLICE]
    fill, channel_1, rows_1_2, channel_2, crossbar, south = 22.68, 52.92, 22.68, 52.92, 34.02, 166.32
    slice_channel = 39.84
    slice_row = 4 * slice_w + 3 * slice_channel
    gap = max(61.44, (slice_row - 4 * bank_w) / 3)
    field = 4 * bank_w + 3 * gap
    west = strip_to_straps(0.0) + HALO
    east = strip_to_straps(west + field + HALO) + HALO
    width = up(west + field + east, SITE)
    height = up(ram_h + south + slice_h + crossbar + 4 * bank_h + channel_2 + rows_1_2 + channel_1 + fill, ROW)
    macros, blockages = [], []
    slice_y = ram_h + south
    bank_y = slice_y + slice_h + crossbar
    for row, step in enumerate((0.0, bank_h + channel_2, bank_h + rows_1_2, bank_h + channel_1)):
        bank_y += step
        macros += [(west + column * (bank_w + gap), bank_y, bank_w, bank_h) for column in range(4)]
    slice_x = west + (field - slice_row) / 2
    for index in range(4):
        macros.append((slice_x + index * (slice_w + slice_channel), slice_y, slice_w, slice_h))
        if index < 3:
            blockages.append((slice_x + index * (slice_w + slice_channel) + slice_w, slice_y, slice_channel, slice_h))
    middle = west + field / 2
    macros += [(middle - ram_w - HALO, 0.0, ram_w, ram_h), (middle + HALO, 0.0, ram_w, ram_h)]
    return width, height, macros, blockages


def quad_column(size, x, strips):
    # Two rows of two slices, the north row mirrored so that every lane pin faces the crossbar strip,
    # and the order RAMs side by side under the south row at its west end
    ram_w, ram_h = size[RAM]
    slice_w, slice_h = size[SLICE]
    crossbar, south, north = strips
    slice_channel = 39.84
    width = 2 * slice_w + slice_channel
    macros = [(x, 0.0, ram_w, ram_h), (x + ram_w + 2 * HALO, 0.0, ram_w, ram_h)]
    blockages = []
    south_y = up(ram_h + south, ROW)
    for y in (south_y, south_y + slice_h + crossbar):
        macros += [(x, y, slice_w, slice_h), (x + slice_w + slice_channel, y, slice_w, slice_h)]
        blockages.append((x + slice_w, y, slice_channel, slice_h))
    return width, south_y + 2 * slice_h + crossbar + north, macros, blockages


def bank_stack(size, x, y, pairs):
    # Pairs of banks facing each other across a channel, backs together between pairs, on the row grid
    bank_w, bank_h = size[BANK]
    channel, backs = 52.92, 22.68
    macros = []
    level = 0.0
    for pair in range(pairs):
        lower = round(level / ROW) * ROW
        upper = round((lower + bank_h + channel) / ROW) * ROW
        macros += [(x, y + lower, bank_w, bank_h), (x, y + upper, bank_w, bank_h)]
        level = upper + bank_h + backs
    return upper + bank_h, macros


def quad_outline(size, stacks_west, spine, strips):
    # Slices in two rows of two, with the banks in stacks of eight beside them
    bank_w, _ = size[BANK]
    gap = 61.44
    west = up(strip_to_straps(0.0) + HALO, SITE)
    stack_x = [west, up(west + bank_w + gap, SITE)][:stacks_west]
    quad_x = up(stack_x[-1] + bank_w + spine, SITE)
    quad_w, column, macros, blockages = quad_column(size, quad_x, strips)
    if stacks_west == 1:
        stack_x.append(up(quad_x + quad_w + spine, SITE))
        end = stack_x[-1] + bank_w
    else:
        end = quad_x + quad_w
    width = up(end + strip_to_straps(end + HALO) + HALO, SITE)
    stack, _ = bank_stack(size, 0.0, 0.0, 4)
    height = up(max(stack, column), ROW)
    for x in stack_x:
        macros += bank_stack(size, x, math.floor((height - stack) / ROW) * ROW, 4)[1]
    return width, height, macros, blockages


def quad_first(size):
    # First build: spines of 61.44 um and strips of 105.84 um
    return quad_outline(size, 1, 61.44, (105.84, 105.84, 105.84))


def quad(size):
    # Second build: the crossbar strip and the spines widened for the wires that cross the slices
    return quad_outline(size, 1, 101.76, (200.34, 105.84, 128.52))


def quad_least(size):
    # Spines of halos only and strips that end where the bank stacks end
    return quad_outline(size, 1, 2 * HALO + 0.16, (75.60, 124.74, 90.72))


def quad_west(size):
    # Both stacks west of the slices, 61.44 um apart
    return quad_outline(size, 2, 61.44, (105.84, 105.84, 105.84))


def quad_r90(size):
    # Banks turned R90: on each side four columns of two, facing in pairs
    bank_w, bank_h = size[BANK]
    channel, backs, spine = 52.92, 22.68, 61.44
    side = 4 * bank_h + 2 * channel + backs
    west = up(strip_to_straps(0.0) + HALO, SITE)
    quad_x = up(west + side + spine, SITE)
    quad_w, column, macros, blockages = quad_column(size, quad_x, (105.84, 105.84, 105.84))
    height = up(max(2 * bank_w + backs, column), ROW)
    east_x = up(quad_x + quad_w + spine, SITE)
    width = up(east_x + side + strip_to_straps(east_x + side + HALO) + HALO, SITE)
    for x in (west, east_x):
        for column_x in (0.0, bank_h + channel, 2 * bank_h + channel + backs, 3 * bank_h + 2 * channel + backs):
            for tier in range(2):
                macros.append((x + column_x, height - (tier + 1) * bank_w - tier * backs, bank_h, bank_w))
    return width, height, macros, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", type=float, default=325971.0, help="placed own-cell area (um2)")
    parser.add_argument("--slice-lef", default="build/vfe_slice/views/vfe_slice.lef")
    args = parser.parse_args()
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    size = {
        BANK: lef_size(os.path.join(sram_lef, BANK + ".lef"), BANK),
        RAM: lef_size(os.path.join(sram_lef, RAM + ".lef"), RAM),
        SLICE: lef_size(args.slice_lef, SLICE),
    }

    print("%-11s %20s %8s %7s %14s %12s" % ("outline", "die_um", "mm2", "aspect", "free_rows_um2", "utilization"))
    arrangements = (("stacked", stacked), ("quad_first", quad_first), ("quad", quad), ("quad_least", quad_least),
                    ("quad_west", quad_west), ("quad_r90", quad_r90))
    for name, arrangement in arrangements:
        core_w, core_h, macros, blockages = arrangement(size)
        die_w, die_h = core_w + 2 * MARGIN_X, core_h + 2 * MARGIN_Y
        free = free_rows(core_w, core_h, macros, blockages)
        print("%-11s %9.2f x %8.2f %8.3f %7.2f %14.0f %11.1f%%" % (
            name, die_w, die_h, die_w * die_h / 1e6, die_w / die_h, free, 100 * args.cells / free))


if __name__ == "__main__":
    main()
