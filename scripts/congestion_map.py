import argparse
import re
import struct
import zlib

import numpy as np


def die_size(def_path):
    units, die = 1000.0, None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif line.startswith("COMPONENTS"):
                break
    return die


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the congestion report of global routing as a heat map of the die.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed stage, for the die size")
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600, help="pixels across the die")
    options = parser.parse_args()

    die_x, die_y = die_size(options.def_path)
    scale = options.width / die_x
    heat = np.zeros((int(die_y * scale) + 1, options.width + 1))
    text = open(options.report).read()
    markers = 0
    for match in re.finditer(r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        congestion, x0, y0, x1, y1 = (float(value) for value in match.groups())
        columns = slice(int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1))
        rows = slice(int(y0 * scale), max(int(y1 * scale), int(y0 * scale) + 1))
        heat[rows, columns] += congestion
        markers += 1

    # each overfull gcell edge adds its congestion (usage over capacity) to the pixels under
    # it. north up, black is free, red to yellow is overfull, with a grey outline of the die
    level = np.clip(heat[::-1] / max(heat.max(), 1.0), 0.0, 1.0)
    pixels = np.zeros(heat.shape + (3,), dtype=np.uint8)
    hot = level > 0
    pixels[..., 0] = np.where(hot, 160 + 95 * level, 0).astype(np.uint8)
    pixels[..., 1] = np.where(hot, 255 * level, 0).astype(np.uint8)
    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = 128
    write_png(options.out, pixels)
    print(f"congestion_map: {markers} overfull gcell edges, worst pixel {heat.max():.0f}, wrote {options.out}")


if __name__ == "__main__":
    main()
