#!/usr/bin/env python3
"""PNG maps of the static drop on each supply net, from the voltage files of the IR analysis."""
import argparse
import csv
import os
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

MARGIN = 8
TITLE_HEIGHT = 36
BAR_HEIGHT = 40


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_text(image, text, left, top, height):
    """Draws text in black with KLayout's stroke font, rasterized to the pixel grid."""
    region = db.TextGenerator.default_generator().text(text, 0.001)
    box = region.bbox()
    if box.empty():
        return
    pixel = max(1, box.height() // height)
    columns = min(box.width() // pixel + 1, image.shape[1] - left)
    coverage = np.array(region.rasterize(db.Point(box.left, box.bottom), db.Vector(pixel, pixel), columns, height + 1),
                        dtype=float) / (pixel * pixel)
    coverage = np.clip(coverage[::-1], 0.0, 1.0)
    target = image[top:top + coverage.shape[0], left:left + coverage.shape[1]]
    target[:] = (target * (1.0 - coverage[:target.shape[0], :target.shape[1], None])).astype(target.dtype)


def colour(fraction):
    """Blue at no drop through green and yellow to red at the scale's top, magenta above it."""
    stops = np.array([[40, 60, 200], [40, 180, 220], [60, 200, 80], [240, 220, 40], [230, 40, 30]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    result = stops[low] * (1.0 - weight) + stops[low + 1] * weight
    result[fraction > 1.0] = [200, 0, 200]
    return result


def read_voltages(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        fields = {name.strip().lower(): name for name in reader.fieldnames or []}
        wanted = {key: fields.get(key) for key in ("x location", "y location", "voltage")}
        if None in wanted.values():
            raise ValueError(f"{path} lacks the columns X location, Y location and Voltage")
        rows = [(float(row[wanted["x location"]]), float(row[wanted["y location"]]), float(row[wanted["voltage"]]))
                for row in reader]
    if not rows:
        raise ValueError(f"{path} holds no voltages")
    return np.array(rows)


def draw_map(net, points, supply, scale_mv, pixel_um, die, path):
    ground = net.upper().startswith(("VSS", "GND"))
    drops = 1e3 * (points[:, 2] if ground else supply - points[:, 2])
    worst = int(np.argmax(drops))
    x0, y0, x1, y1 = die
    columns = int(np.ceil((x1 - x0) / pixel_um))
    rows = int(np.ceil((y1 - y0) / pixel_um))

    # Worst drop in each pixel, image rows counted from the top
    grid = np.full((rows, columns), np.nan)
    column = np.clip(((points[:, 0] - x0) / pixel_um).astype(int), 0, columns - 1)
    row = np.clip(rows - 1 - ((points[:, 1] - y0) / pixel_um).astype(int), 0, rows - 1)
    order = np.argsort(drops)
    grid[row[order], column[order]] = drops[order]

    # Nodes are sparse between the rails, so an empty pixel takes the worst of its neighbours,
    # twice over, and the grid is then enlarged to a readable size.
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dr:1 + dr + rows, 1 + dc:1 + dc + columns]
                               for dr in (-1, 0, 1) for dc in (-1, 0, 1)])
        worst_near = np.where(np.all(np.isnan(neighbours), axis=0), np.nan,
                              np.max(np.nan_to_num(neighbours, nan=-np.inf), axis=0))
        grid = np.where(np.isnan(grid), worst_near, grid)
    zoom = max(1, 720 // max(columns, rows))
    grid = np.kron(grid, np.ones((zoom, zoom)))
    row, column = row * zoom + zoom // 2, column * zoom + zoom // 2
    rows, columns = rows * zoom, columns * zoom

    width = max(columns, 760) + 2 * MARGIN
    height = TITLE_HEIGHT + rows + BAR_HEIGHT + 2 * MARGIN
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    plot = image[TITLE_HEIGHT + MARGIN:TITLE_HEIGHT + MARGIN + rows, MARGIN:MARGIN + columns]
    plot[:] = 235
    filled = ~np.isnan(grid)
    plot[filled] = colour(grid[filled] / scale_mv).astype(np.uint8)

    # Worst node marked by a black ring
    worst_row, worst_column = row[worst], column[worst]
    for angle in np.linspace(0, 2 * np.pi, 64):
        for radius in (6, 7):
            r = int(worst_row + radius * np.sin(angle))
            c = int(worst_column + radius * np.cos(angle))
            if 0 <= r < rows and 0 <= c < columns:
                plot[r, c] = 0

    title = f"{net} static drop, worst {drops[worst]:.2f} mV ({100 * drops[worst] / 1e3 / supply:.2f}% of {supply:g} V)"
    draw_text(image, title, MARGIN, MARGIN, 14)
    where = f"at ({points[worst, 0]:.0f}, {points[worst, 1]:.0f}) um"
    draw_text(image, where, MARGIN, MARGIN + 18, 11)

    # Scale bar
    bar_top = TITLE_HEIGHT + MARGIN + rows + 8
    bar_width = min(columns, 400)
    image[bar_top:bar_top + 10, MARGIN:MARGIN + bar_width] = colour(np.linspace(0, 1, bar_width))[None, :, :].astype(np.uint8)
    draw_text(image, f"0 to {scale_mv:g} mV, magenta above, grey without a node, {pixel_um:g} um a cell",
              MARGIN, bar_top + 14, 11)
    write_png(path, image)
    return drops[worst], points[worst, 0], points[worst, 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv files")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the analysed corner in volts")
    parser.add_argument("--scale-mv", type=float, default=21.6, help="drop at the top of the colour scale")
    parser.add_argument("--pixel-um", type=float, default=10.0)
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area to draw in um; default the nodes' extent")
    parser.add_argument("--prefix", required=True, help="path prefix of the PNG files, NET.png is appended")
    parser.add_argument("--out", help="file that receives the figures")
    options = parser.parse_args()

    lines, failed = [], False
    for net in options.nets:
        path = os.path.join(options.ir_dir, f"{net}.voltage.csv")
        try:
            points = read_voltages(path)
        except (OSError, ValueError, KeyError) as error:
            lines.append(f"{net}: cannot draw ({error})")
            failed = True
            continue
        die = options.die or (points[:, 0].min(), points[:, 1].min(), points[:, 0].max(), points[:, 1].max())
        picture = f"{options.prefix}{net}.png"
        worst, x, y = draw_map(net, points, options.supply, options.scale_mv, options.pixel_um, die, picture)
        lines.append(f"{net}: worst drop {worst:.2f} mV at ({x:.1f}, {y:.1f}) um over {len(points)} nodes, map {picture}")

        # Far below the limit every node draws in one colour, so the same map is drawn again on a
        # scale that ends at the rail's own worst drop, rounded up to 0.1 mV.
        own_scale = max(0.1, np.ceil(worst * 10.0) / 10.0)
        picture = f"{options.prefix}{net}_own_scale.png"
        draw_map(net, points, options.supply, own_scale, options.pixel_um, die, picture)
        lines.append(f"{net}: map on a scale of 0 to {own_scale:g} mV, {picture}")
    lines.append(f"ir_maps: {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
