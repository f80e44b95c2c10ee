#!/usr/bin/env python3
"""Small PNG of a placed or routed level, drawn by OpenROAD from its DEF."""

import argparse
import os
import struct
import subprocess
import sys
import tempfile

import numpy
from klayout import lay

# OpenROAD leaves out cells that come out under a few pixels, so the picture is drawn at
# this scale and then shrunk by averaging, which keeps the cell rows as grey.
DRAWN_UM_PER_PIXEL = 0.18


def shrink(source, target, width):
    picture = lay.PixelBuffer.read_png(source)
    columns, rows = picture.width(), picture.height()
    factor = max(1, -(-columns // width))
    pixels = numpy.frombuffer(picture.to_bytes()[8:], numpy.uint8).reshape(rows, columns, 4)
    rows, columns = rows // factor, columns // factor
    blocks = pixels[:rows * factor, :columns * factor].reshape(rows, factor, columns, factor, 4)
    small = blocks.mean(axis=(1, 3)).round().astype(numpy.uint8)
    header = struct.pack("<II", columns, rows)
    lay.PixelBuffer.from_bytes(header + small.tobytes()).write_png(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800, help="largest width in pixels")
    parser.add_argument("--log", default=os.devnull)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        drawn = os.path.join(folder, "drawn.png")
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", PICTURE_DEF=args.def_file,
                           PICTURE_LEFS=" ".join(args.lef), PICTURE_PNG=drawn,
                           PICTURE_RESOLUTION=str(DRAWN_UM_PER_PIXEL))
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_picture.tcl")
        with open(args.log, "w") as log:
            subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment,
                           stdout=log, stderr=subprocess.STDOUT, check=True)
        if not os.path.exists(drawn):
            print("no picture was drawn; see %s" % args.log)
            return 1
        shrink(drawn, args.png, args.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
