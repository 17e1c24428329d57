#!/usr/bin/env python3
"""Top picture: draw picture.tcl's data as a PNG."""

import struct
import sys
import zlib

UNIT_COLOURS = {
    "u_input": (230, 120, 40),
    "stage1": (200, 30, 30),
    "stage2": (200, 30, 30),
    "u_pass": (240, 150, 150),
    "u_packer": (40, 110, 220),
    "u_stream": (20, 170, 200),
    "u_regport": (150, 60, 190),
    "u_control": (120, 180, 40),
    "u_upload": (220, 190, 30),
    "u_bist": (110, 80, 40),
    "other": (120, 120, 120),
}
BACKGROUND = (255, 255, 255)
NEW_CELL = (0, 0, 0)
LANE = (205, 205, 215)
OUTLINE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


class Panel:
    """One view of the die: a window in microns drawn at a fixed scale."""

    def __init__(self, pixels, width, top, window, scale):
        self.pixels, self.width, self.top = pixels, width, top
        self.x0, self.y0, self.x1, self.y1 = window
        self.scale = scale
        self.height = int(round((self.y1 - self.y0) / scale))

    def fill(self, box, colour):
        x0 = max(int((box[0] - self.x0) / self.scale), 0)
        x1 = min(int((box[2] - self.x0) / self.scale + 0.999), self.width)
        y0 = max(int((self.y1 - box[3]) / self.scale), 0)
        y1 = min(int((self.y1 - box[1]) / self.scale + 0.999), self.height)
        for y in range(y0, y1):
            start = ((self.top + y) * self.width + x0) * 3
            self.pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    def frame(self, box, colour):
        thin = self.scale
        self.fill((box[0], box[1], box[2], box[1] + thin), colour)
        self.fill((box[0], box[3] - thin, box[2], box[3]), colour)
        self.fill((box[0], box[1], box[0] + thin, box[3]), colour)
        self.fill((box[2] - thin, box[1], box[2], box[3]), colour)


def usage_colour(use, capacity):
    if capacity == 0:
        return (255, 0, 255) if use > 0 else None
    ratio = use / capacity
    if ratio > 1.0:
        return (255, 0, 255)
    if ratio > 0.9:
        return (220, 30, 30)
    if ratio > 0.8:
        return (245, 150, 40)
    if ratio > 0.6:
        return (240, 220, 60)
    return (120, 200, 120)


def main(data_path, png_path, width):
    die, lanes, cells, gcells, grid = None, [], [], [], None
    with open(data_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "lane":
                lanes.append([float(value) for value in fields[1:]])
            elif fields[0] == "cell":
                cells.append((fields[1], [float(value) for value in fields[2:]]))
            elif fields[0] == "gcells":
                grid = [float(value) for value in fields[1:]]
            elif fields[0] == "gcell":
                gcells.append([int(value) for value in fields[1:]])

    # Placement: the whole die. Congestion: the spine and its lane edges,
    # west half above the east half.
    if not gcells:
        windows = [die]
    else:
        spine_bottom = max(lane[3] for lane in lanes if lane[1] < (die[1] + die[3]) / 2)
        spine_top = min(lane[1] for lane in lanes if lane[1] > (die[1] + die[3]) / 2)
        middle = (die[0] + die[2]) / 2
        edge = 40.0
        windows = [(die[0], spine_bottom - edge, middle + 20, spine_top + edge),
                   (middle - 20, spine_bottom - edge, die[2], spine_top + edge)]
    scale = (windows[0][2] - windows[0][0]) / width
    heights = [int(round((window[3] - window[1]) / scale)) for window in windows]
    gap = 6
    height = sum(heights) + gap * (len(windows) - 1)
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    top = 0
    for window in windows:
        panel = Panel(pixels, width, top, window, scale)
        for lane in lanes:
            panel.fill(lane, LANE)
        if gcells:
            size, origin_x, origin_y = grid[2], grid[3], grid[4]
            for x, y, h_use, h_cap, v_use, v_cap in gcells:
                box = (origin_x + x * size, origin_y + y * size, origin_x + (x + 1) * size, origin_y + (y + 1) * size)
                if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
                    continue
                colour = usage_colour(max(h_use / h_cap if h_cap else 0, v_use / v_cap if v_cap else 0) * 100, 100) \
                    if h_cap and v_cap else usage_colour(h_use + v_use, h_cap + v_cap)
                if h_use > h_cap or v_use > v_cap:
                    colour = (255, 0, 255)
                if colour and not any(lane[0] <= box[0] and box[2] <= lane[2] and lane[1] <= box[1] and box[3] <= lane[3]
                                      for lane in lanes):
                    panel.fill(box, colour)
        for unit, box in cells:
            if unit != "new":
                panel.fill(box, UNIT_COLOURS.get(unit, UNIT_COLOURS["other"]))

        # Draw an ECO's new cells last and at least 5 pixels wide
        margin = 2.5 * scale
        for unit, box in cells:
            if unit == "new":
                middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                half_x = max((box[2] - box[0]) / 2, margin)
                half_y = max((box[3] - box[1]) / 2, margin)
                panel.fill((middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y), NEW_CELL)
        for lane in lanes:
            panel.frame(lane, OUTLINE)
        panel.frame(die, OUTLINE)
        top += panel.height + gap

    write_png(png_path, width, height, pixels)
    print(f"picture: {png_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1200)
