"""Heat maps as PNG files, without a plotting package."""

import struct
import zlib

import numpy


def colour(values, low, high):
    span = high - low if high > low else 1.0
    share = numpy.clip((values - low) / span, 0.0, 1.0)

    # Dark blue through green and yellow to red
    red = numpy.clip(2.0 * share - 0.5, 0.0, 1.0)
    green = numpy.clip(1.5 - numpy.abs(2.5 * share - 1.5), 0.0, 1.0)
    blue = numpy.clip(1.0 - 2.0 * share, 0.0, 1.0) * 0.8 + 0.1
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


def write(path, grid, low, high, scale):
    """Writes grid (rows from north to south) with each bin scale pixels wide."""
    pixels = colour(numpy.asarray(grid, dtype=float), low, high)
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))
