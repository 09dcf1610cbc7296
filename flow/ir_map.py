#!/usr/bin/env python3

import argparse
import csv
import struct
import zlib
from pathlib import Path

import numpy

SUPPLY_VOLTS = 0.7
PIXELS_PER_UM = 2

# 5x7 glyphs, one string of five bits per row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}

# Colour scale from dark blue through green and yellow to red
SCALE = numpy.array([
    [20, 20, 90], [30, 80, 200], [20, 170, 190], [60, 200, 80],
    [240, 220, 40], [250, 130, 30], [220, 30, 30],
], dtype=float)


def read_drops(path, ground, macro_suffix):
    drops = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_VOLTS - volts
            macro = row["Instance"].endswith(macro_suffix)
            drops.append((float(row["X location"]), float(row["Y location"]), drop * 1e3, macro))
    return numpy.array(drops)


def colour(values, full_scale):
    position = numpy.clip(values / full_scale, 0, 1) * (len(SCALE) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(SCALE) - 2)
    fraction = (position - low)[..., None]
    return SCALE[low] * (1 - fraction) + SCALE[low + 1] * fraction


def draw_text(image, text, x, y, size=2):
    for character in text:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = 255
        x += 6 * size


def panel(drops, width_um, height_um, full_scale):
    width = int(width_um * PIXELS_PER_UM) + 1
    height = int(height_um * PIXELS_PER_UM) + 1
    worst = numpy.full((height, width), -1.0)
    columns = (drops[:, 0] * PIXELS_PER_UM).astype(int).clip(0, width - 1)
    rows = (height - 1 - drops[:, 1] * PIXELS_PER_UM).astype(int).clip(0, height - 1)
    numpy.maximum.at(worst, (rows, columns), drops[:, 2])
    image = colour(worst, full_scale)
    image[worst < 0] = 0

    # A macro is one point in the file: mark it as a square with a white rim
    for row, column, drop in zip(rows[drops[:, 3] > 0], columns[drops[:, 3] > 0], drops[drops[:, 3] > 0, 2]):
        image[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = 255
        image[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = colour(numpy.array(drop), full_scale)
    return image


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    text = b"".join(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()) for key, value in notes.items())
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of VDD and VSS from signoff's voltage files.")
    parser.add_argument("ir_folder", type=Path, help="signoff's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("output", type=Path)
    parser.add_argument("--run", required=True, help="name of the run that made the drop files")
    parser.add_argument("--width", type=float, default=298.08, help="die width in um")
    parser.add_argument("--height", type=float, default=149.04, help="die height in um")
    parser.add_argument("--macro-suffix", default=".macro", help="end of the macros' instance names")
    parser.add_argument("--full-scale", type=float, default=14.0, help="drop in mV at the top of the colour scale")
    arguments = parser.parse_args()

    margin = 30
    panels = []
    worst = {}
    for net in ("VDD", "VSS"):
        drops = read_drops(arguments.ir_folder / f"{net}.voltage.csv", ground=(net == "VSS"), macro_suffix=arguments.macro_suffix)
        worst[net] = drops[:, 2].max()
        panels.append(panel(drops, arguments.width, arguments.height, arguments.full_scale))

    height, width, _ = panels[0].shape
    bar_height = 16
    canvas = numpy.zeros((margin + height + margin + bar_height + margin, 3 * margin + 2 * width, 3))
    for index, (net, image) in enumerate(zip(("VDD", "VSS"), panels)):
        left = margin + index * (width + margin)
        canvas[margin:margin + height, left:left + width] = image
        draw_text(canvas, f"{net}  max {worst[net]:.1f} mV", left, 8)

    bar_top = margin + height + margin
    bar_width = 2 * width + margin
    ramp = colour(numpy.linspace(0, arguments.full_scale, bar_width), arguments.full_scale)
    canvas[bar_top:bar_top + bar_height, margin:margin + bar_width] = ramp[None, :, :]
    draw_text(canvas, "0", margin, bar_top + bar_height + 6)
    label = f"{arguments.full_scale:.0f} mV"
    draw_text(canvas, label, margin + bar_width - 12 * len(label), bar_top + bar_height + 6)

    notes = {
        "Software": "flow/ir_map.py",
        "Source": arguments.run,
        "Description": (f"static drop of VDD and VSS, worst per {1 / PIXELS_PER_UM:g} um pixel, "
                        f"0 to {arguments.full_scale:g} mV; VDD {worst['VDD']:.1f} mV, VSS {worst['VSS']:.1f} mV"),
    }
    write_png(arguments.output, canvas, notes)
    print(f"{arguments.output}: VDD {worst['VDD']:.1f} mV, VSS {worst['VSS']:.1f} mV")


if __name__ == "__main__":
    main()
