#!/usr/bin/env python3
# Bethel-DFE IR drop map

import argparse
import json
import math
import pathlib
import struct
import sys
import zlib

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DEFAULT_NOMINAL = 1.2

WIDTH = 1200
LEFT = 80
MAP_WIDTH = 960
BAR_WIDTH = 24
MINIMUM_MAP_HEIGHT = 160
SPOT_RADIUS = 11

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (216, 216, 216)
RED = (230, 20, 20)

# Viridis colour scale, sampled at nine points
SCALE = [
    (68, 1, 84), (71, 45, 123), (59, 82, 139), (44, 114, 142), (33, 145, 140),
    (40, 174, 128), (94, 201, 98), (173, 220, 48), (253, 231, 37),
]

# Glyphs of 5 x 8 pixels, one hex byte per row from the top, leftmost pixel in bit 4
GLYPHS = {
    " ": "0000000000000000", ".": "00000000000c0c00", ",": "000000000c040800",
    "%": "1819020408130300", "(": "0204080808040200", ")": "0804020202040800",
    "-": "0000001f00000000", "_": "0000000000001f00", ":": "000c0c000c0c0000",
    "/": "0001020408100000", "?": "0e11010204000400", "+": "0004041f04040000", "=": "00001f001f000000",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00",
    "3": "1f02040201110e00", "4": "02060a121f020200", "5": "1f101e0101110e00",
    "6": "0608101e11110e00", "7": "1f01020408080800", "8": "0e11110e11110e00",
    "9": "0e11110f01020c00",
    "A": "0e1111111f111100", "B": "1e11111e11111e00", "C": "0e11101010110e00",
    "D": "1c12111111121c00", "E": "1f10101e10101f00", "F": "1f10101e10101000",
    "G": "0e11101711110f00", "H": "1111111f11111100", "I": "0e04040404040e00",
    "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00",
    "P": "1e11111e10101000", "Q": "0e11111115120d00", "R": "1e11111e14121100",
    "S": "0f10100e01011e00", "T": "1f04040404040400", "U": "1111111111110e00",
    "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00",
    "d": "01010d1311110f00", "e": "00000e111f100e00", "f": "0609081c08080800",
    "g": "00000f11110f010e", "h": "1010161911111100", "i": "04000c0404040e00",
    "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00",
    "p": "00001e11111e1010", "q": "00000f11110f0101", "r": "0000161910101000",
    "s": "00000e100e011e00", "t": "08081c0808090600", "u": "0000111111130d00",
    "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
}


class InputError(Exception):
    pass


def read_voltages(path):
    """Return the pins of one voltage file as arrays of x, y and voltage."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text()
    if not text:
        raise InputError(f"{path}: empty")
    if not text.endswith("\n"):
        raise InputError(f"{path}: last line has no line end, the file is cut short")
    lines = text.splitlines()
    if lines[0].split(",") != HEADER:
        raise InputError(f"{path}:1: header is not {','.join(HEADER)}")
    names = []
    values = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6:
                raise ValueError
            x, y, volts = (float(field) for field in fields[3:])
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line}'") from None
        names.append(fields[0])
        values.append((x, y, volts))
    if not values:
        raise InputError(f"{path}: no points")
    return names, numpy.array(values)


def find_inputs(sources):
    """Return the voltage files and the report of a sign-off folder, or the files given."""
    if len(sources) == 1 and pathlib.Path(sources[0]).is_dir():
        folder = pathlib.Path(sources[0])
        if (folder / "ir").is_dir():
            folder = folder / "ir"
        files = sorted(folder.glob("*.voltage.csv"))
        if len(files) < 2:
            raise InputError(f"{folder}: needs a voltage file of each supply net, found {len(files)}")
        report = folder.parent / "report.json"
        return files, report if report.is_file() else None
    return [pathlib.Path(source) for source in sources], None


def colour(fraction):
    """Return the scale colour of a fraction between 0 and 1, for arrays too."""
    position = numpy.clip(fraction, 0.0, 1.0) * (len(SCALE) - 1)
    lower = numpy.minimum(numpy.floor(position).astype(int), len(SCALE) - 2)
    weight = (position - lower)[..., None]
    table = numpy.array(SCALE, dtype=float)
    return (table[lower] * (1.0 - weight) + table[lower + 1] * weight).round().astype(numpy.uint8)


def draw_text(image, x, y, text, size):
    """Draw text with its top left corner at x, y, each font pixel size x size."""
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS["?"])
        for row in range(8):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = BLACK
        x += 6 * size


def text_width(text, size):
    return 6 * size * len(text) - size


def nice_step(span, count):
    """Return a step of 1, 2, 2.5 or 5 times a power of ten giving about count ticks."""
    raw = span / count
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1.0, 2.0, 2.5, 5.0, 10.0):
        if factor * power >= raw:
            return factor * power
    return 10.0 * power


def label(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def draw_panel(image, top, map_height, net, level, extent, bin_size, points, drop, worst, nominal, scale):
    """Draw the title, map, axes and colour scale of one net below row top."""
    width_um, height_um = extent
    worst_mv = drop[worst] * 1000.0
    title = f"{level}  {net}  worst drop {worst_mv:.3f} mV ({100.0 * drop[worst] / nominal:.3f} %)"
    draw_text(image, LEFT, top, title, 3)
    detail = f"at ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um, {nominal:g} V supply"
    if scale != 1.0:
        detail += f", {scale:g} x current: {scale * worst_mv:.3f} mV ({100.0 * scale * drop[worst] / nominal:.3f} %)"
    draw_text(image, LEFT, top + 32, detail, 2)
    map_top = top + 60

    # Bin the pins and keep the worst drop of each bin
    columns = max(1, math.ceil(width_um / bin_size))
    rows = max(1, math.ceil(height_um / bin_size))
    column = numpy.clip((points[:, 0] / bin_size).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] / bin_size).astype(int), 0, rows - 1)
    bins = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(bins, (row, column), drop)

    # Fill a bin without pins that has filled bins on at least three sides,
    # because a wide cell can leave one bin empty in a full row
    padded = numpy.pad(bins, 1, constant_values=-numpy.inf)
    neighbours = numpy.stack([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
    hole = numpy.isinf(bins) & (numpy.isfinite(neighbours).sum(axis=0) >= 3)
    bins[hole] = neighbours.max(axis=0)[hole]

    # Paint the map, north up
    pixel_x = (numpy.arange(MAP_WIDTH) + 0.5) * width_um / MAP_WIDTH
    pixel_y = (map_height - numpy.arange(map_height) - 0.5) * height_um / map_height
    sample = bins[numpy.clip((pixel_y / bin_size).astype(int), 0, rows - 1)][:, numpy.clip((pixel_x / bin_size).astype(int), 0, columns - 1)]
    full_scale = max(drop[worst], 1e-12)
    painted = colour(sample / full_scale)
    painted[numpy.isinf(sample)] = EMPTY
    image[map_top:map_top + map_height, LEFT:LEFT + MAP_WIDTH] = painted

    # Mark the worst point
    centre_x = LEFT + points[worst, 0] / width_um * MAP_WIDTH
    centre_y = map_top + (1.0 - points[worst, 1] / height_um) * map_height
    reach = SPOT_RADIUS + 4
    left = max(0, int(centre_x) - reach)
    upper = max(0, int(centre_y) - reach)
    window = image[upper:int(centre_y) + reach, left:int(centre_x) + reach]
    grid_y, grid_x = numpy.mgrid[upper:upper + window.shape[0], left:left + window.shape[1]]
    distance = numpy.hypot(grid_x + 0.5 - centre_x, grid_y + 0.5 - centre_y)
    window[(distance >= SPOT_RADIUS - 1) & (distance <= SPOT_RADIUS + 3)] = WHITE
    window[(distance >= SPOT_RADIUS) & (distance <= SPOT_RADIUS + 2)] = RED

    # Frame the map
    image[map_top - 1, LEFT - 1:LEFT + MAP_WIDTH + 1] = BLACK
    image[map_top + map_height, LEFT - 1:LEFT + MAP_WIDTH + 1] = BLACK
    image[map_top - 1:map_top + map_height + 1, LEFT - 1] = BLACK
    image[map_top - 1:map_top + map_height + 1, LEFT + MAP_WIDTH] = BLACK

    # Label the axes in um
    step = nice_step(max(width_um, height_um), 8)
    for index in range(int(width_um / step + 1e-9) + 1):
        x = min(LEFT + round(index * step / width_um * MAP_WIDTH), LEFT + MAP_WIDTH)
        text = label(index * step)
        image[map_top + map_height:map_top + map_height + 6, x] = BLACK
        draw_text(image, min(x - text_width(text, 2) // 2, WIDTH - text_width(text, 2)), map_top + map_height + 10, text, 2)
    for index in range(int(height_um / step + 1e-9) + 1):
        y = max(map_top + map_height - round(index * step / height_um * map_height), map_top - 1)
        text = label(index * step)
        image[y, LEFT - 7:LEFT - 1] = BLACK
        draw_text(image, LEFT - 10 - text_width(text, 2), y - 8, text, 2)
    draw_text(image, LEFT + MAP_WIDTH - text_width("um", 2), map_top + map_height + 30, "um", 2)

    # Draw the colour scale in mV
    bar_left = LEFT + MAP_WIDTH + 30
    bar_height = map_height
    fraction = (bar_height - numpy.arange(bar_height) - 0.5) / bar_height
    image[map_top:map_top + bar_height, bar_left:bar_left + BAR_WIDTH] = colour(fraction)[:, None, :]
    image[map_top - 1, bar_left - 1:bar_left + BAR_WIDTH + 1] = BLACK
    image[map_top + bar_height, bar_left - 1:bar_left + BAR_WIDTH + 1] = BLACK
    image[map_top - 1:map_top + bar_height + 1, bar_left - 1] = BLACK
    image[map_top - 1:map_top + bar_height + 1, bar_left + BAR_WIDTH] = BLACK
    step = nice_step(max(worst_mv, 1e-9), 5)
    for index in range(int(worst_mv / step + 1e-9) + 1):
        y = map_top + bar_height - round(index * step / max(worst_mv, 1e-9) * bar_height)
        image[y, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 6] = BLACK
        draw_text(image, bar_left + BAR_WIDTH + 10, y - 8, label(index * step), 2)
    draw_text(image, bar_left, map_top + bar_height + 10, "mV", 2)


def write_png(path, image, generator="scripts/ir_map.py"):
    """Write an RGB image as an 8-bit PNG with the standard library."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = b"Comment\x00Generated by " + generator.encode()
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", note) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop map of each supply net from a sign-off run.")
    parser.add_argument("sources", nargs="+", metavar="SOURCE",
                        help="sign-off output folder (holding ir/ and report.json), or the voltage files NET.voltage.csv")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--level", help="level name in the titles (default: the report's name)")
    parser.add_argument("--nominal", type=float, help=f"supply in volts (default: from the report, else {DEFAULT_NOMINAL})")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the current, for the scaled figure (default 1.25)")
    parser.add_argument("--bin", type=float, help="map bin size in um (default: die width / 300, at least 8)")
    arguments = parser.parse_args()

    try:
        files, report = find_inputs(arguments.sources)
        level = arguments.level
        nominal = arguments.nominal
        extent = None
        if report is not None:
            print(f"ir_map: reading {report}")
            content = json.loads(report.read_text())
            level = level or content.get("name")
            figures = content.get("figures", {})
            if figures.get("die_width_um") and figures.get("die_height_um"):
                extent = (figures["die_width_um"], figures["die_height_um"])

            # Derive the supply from the report's worst drop in mV and in percent
            if nominal is None and figures.get("ir_drop_mv") and figures.get("ir_drop_pct"):
                nominal = round(figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0, 4)
        level = level or "design"
        if nominal is None:
            nominal = DEFAULT_NOMINAL
        print(f"ir_map: {level}, supply {nominal:g} V, current scale {arguments.scale:g}")

        nets = []
        for path in files:
            print(f"ir_map: reading {path}")
            names, values = read_voltages(path)
            net = path.name.split(".")[0]
            points = values[:, :2]

            # Take drop from the supply for a power net and from zero for a ground net
            if values[:, 2].mean() > nominal / 2:
                drop = nominal - values[:, 2]
            else:
                drop = values[:, 2].copy()
            worst = int(numpy.argmax(drop))
            nets.append((net, names, points, drop, worst))

        # Compare the instances of the nets, to catch a file cut at a line end
        everyone = set().union(*(names for _, names, _, _, _ in nets))
        for net, names, _, _, _ in nets:
            missing = everyone - set(names)
            if missing:
                raise InputError(f"{net} lacks {len(missing)} instances that another net has, a file may be cut short")
    except (InputError, json.JSONDecodeError) as error:
        print(f"ir_map: error: {error}", file=sys.stderr)
        return 1

    # Print the worst drop of each net
    for net, names, points, drop, worst in nets:
        worst_mv = drop[worst] * 1000.0
        print(f"ir_map: {net}: {len(drop)} points, worst drop {worst_mv:.3f} mV ({100.0 * drop[worst] / nominal:.4f} %)"
              f" at {names[worst]} ({points[worst, 0]:.2f}, {points[worst, 1]:.2f}) um")
        print(f"ir_map: {net}: at {arguments.scale:g} x current {arguments.scale * worst_mv:.3f} mV"
              f" ({100.0 * arguments.scale * drop[worst] / nominal:.4f} %)")

    # Size the map to the die, or to the pins when no report gives the die
    if extent is None:
        extent = (max(points[:, 0].max() for _, _, points, _, _ in nets),
                  max(points[:, 1].max() for _, _, points, _, _ in nets))
    bin_size = arguments.bin or max(8.0, extent[0] / 300.0)
    map_height = max(MINIMUM_MAP_HEIGHT, round(MAP_WIDTH * extent[1] / extent[0]))
    panel_height = map_height + 120
    image = numpy.full((panel_height * len(nets) + 10, WIDTH, 3), 255, dtype=numpy.uint8)
    for index, (net, names, points, drop, worst) in enumerate(nets):
        draw_panel(image, 16 + index * panel_height, map_height, net, level, extent, bin_size, points, drop, worst,
                   nominal, arguments.scale)

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    write_png(out, image)
    print(f"ir_map: wrote {out} ({WIDTH} x {image.shape[0]} px, bins of {bin_size:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
