"""Rewrite an RGBA picture as an 8-bit palette PNG, which a layout picture with few colours fits into."""

import struct
import sys
import zlib

import numpy


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def read_rgba(path):
    data = open(path, 'rb').read()
    header = b''
    pixels = b''
    for kind, body in chunks(data):
        if kind == b'IHDR':
            header = body
        elif kind == b'IDAT':
            pixels += body
    width, height, depth, colour = struct.unpack('>IIBB', header[:10])
    if depth != 8 or colour != 6:
        sys.exit(f'{path}: not 8-bit RGBA')
    raw = numpy.frombuffer(zlib.decompress(pixels), dtype=numpy.uint8).reshape(height, width * 4 + 1)
    image = numpy.zeros((height, width * 4), dtype=numpy.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        above = image[row - 1] if row else numpy.zeros(width * 4, dtype=numpy.int32)
        if kind == 0:
            image[row] = line
        elif kind == 2:
            image[row] = (line + above) % 256
        else:
            current = numpy.zeros(width * 4, dtype=numpy.int32)
            for index in range(width * 4):
                left = current[index - 4] if index >= 4 else 0
                up = above[index]
                corner = above[index - 4] if index >= 4 else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    options = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[options.index(min(options))]
                current[index] = (line[index] + predictor) % 256
            image[row] = current
    return image.reshape(height, width, 4).astype(numpy.uint8)


def write_palette(path, image):
    height, width, _ = image.shape
    # The 256 commonest colours are kept, and every other pixel takes the nearest of them.
    pixels = image[:, :, :3].reshape(-1, 3).astype(numpy.int32)
    colours, indices, counts = numpy.unique(pixels, axis=0, return_inverse=True, return_counts=True)
    kept = numpy.argsort(-counts)[:256]
    palette = colours[kept]
    nearest = numpy.argmin(((colours[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2), axis=1)
    indices = nearest[indices.reshape(-1)]
    colours = palette
    rows = indices.reshape(height, width).astype(numpy.uint8)
    raw = b''.join(b'\x00' + rows[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b'PLTE', colours.astype(numpy.uint8).tobytes()))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


write_palette(sys.argv[2], read_rgba(sys.argv[1]))
