#!/usr/bin/env python3
# =============================================================================
# top_picture_small.py : halves a layout picture by averaging
# =============================================================================
"""Reads an 8-bit RGBA PNG, averages each 2 x 2 block of pixels and writes an
RGB PNG of half the size. The top's cells show only at 0.25 um a pixel or
finer, so the picture is drawn there and shrunk here. Exits 2 on a PNG that
it can't read."""
import struct
import sys
import zlib

import numpy


def read_png(path):
    """Pixels of an 8-bit RGBA, non-interlaced PNG as an array (rows, columns, 4)."""
    with open(path, "rb") as picture:
        data = picture.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG")
    position = 8
    compressed = b""
    width = height = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if (depth, colour, interlace) != (8, 6, 0):
                raise ValueError(f"{path}: only 8-bit RGBA without interlace is read")
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    raw = zlib.decompress(compressed)
    stride = width * 4
    pixels = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 0xFF
        else:
            values = line.tolist()
            above = previous.tolist()
            result = [0] * stride
            for index in range(stride):
                left = result[index - 4] if index >= 4 else 0
                corner = above[index - 4] if index >= 4 else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + above[index]) // 2
                elif kind == 4:
                    base = left + above[index] - corner
                    distance_left = abs(base - left)
                    distance_above = abs(base - above[index])
                    distance_corner = abs(base - corner)
                    if distance_left <= distance_above and distance_left <= distance_corner:
                        guess = left
                    elif distance_above <= distance_corner:
                        guess = above[index]
                    else:
                        guess = corner
                else:
                    raise ValueError(f"{path}: row {row} has filter type {kind}")
                result[index] = (values[index] + guess) & 0xFF
            out = numpy.array(result, dtype=numpy.int32)
        pixels[row] = out
        previous = out
    return pixels.reshape(height, width, 4)


def write_png(path, rgb):
    """An RGB array (rows, columns, 3) as a PNG, every row unfiltered."""
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: top_picture_small.py IN.png OUT.png")
        return 2
    try:
        pixels = read_png(sys.argv[1])
    except (OSError, ValueError, zlib.error) as fault:
        print(f"top picture: {fault}")
        return 2
    height, width = pixels.shape[0] // 2 * 2, pixels.shape[1] // 2 * 2
    rgb = pixels[:height, :width, :3]
    half = (rgb[0::2, 0::2] + rgb[1::2, 0::2] + rgb[0::2, 1::2] + rgb[1::2, 1::2] + 2) // 4
    write_png(sys.argv[2], half)
    print(f"top picture: {width} x {height} to {width // 2} x {height // 2}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
