import array
import struct
import sys
import zlib

import klayout.lay as lay

source, target = sys.argv[1:3]
image = lay.PixelBuffer.read_png(source)
width = image.width()
height = image.height()
# The buffer's bytes start with its width and height.
pixels = array.array('I')
pixels.frombytes(image.to_bytes())
if pixels[:2].tolist() != [width, height] or len(pixels) != 2 + width * height:
    sys.exit(f'{source}: {len(pixels)} words for {width} x {height} pixels')
pixels = pixels[2:]

# PALETTE
# Each channel is rounded to the finest step that leaves at most 256 colours.
# The cells' fine pattern is what makes the full-colour picture large.
for step in (1, 2, 4, 8, 16, 32, 64):
    palette = {}
    indices = bytearray()
    for row in range(height):
        indices.append(0)
        for pixel in pixels[row * width:(row + 1) * width]:
            colour = tuple(min(255, round(((pixel >> shift) & 255) / step) * step) for shift in (16, 8, 0))
            indices.append(palette.setdefault(colour, len(palette)) & 255)
        if len(palette) > 256:
            break
    if len(palette) <= 256:
        break
else:
    sys.exit(f'{source}: more than 256 colours at every step')


# INDEXED PNG
def chunk(kind, body):
    return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))


header = struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)
colours = b''.join(bytes(colour) for colour in palette)
with open(target, 'wb') as file:
    file.write(b'\x89PNG\r\n\x1a\n')
    file.write(chunk(b'IHDR', header))
    file.write(chunk(b'PLTE', colours))
    file.write(chunk(b'IDAT', zlib.compress(bytes(indices), 9)))
    file.write(chunk(b'IEND', b''))
print(f'{target}: {width} x {height}, {len(palette)} colours at a step of {step}')
