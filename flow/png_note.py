"""Adds a text chunk to a PNG file, such as a note of what generated it."""

import argparse
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("png")
    parser.add_argument("--key", default="Comment")
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()

    data = open(arguments.png, "rb").read()
    if not data.startswith(SIGNATURE):
        print("%s is not a PNG file" % arguments.png, file=sys.stderr)
        return 1
    position = len(SIGNATURE)
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position:position + 12 + length]))
        position += 12 + length
    if not chunks or chunks[-1][0] != b"IEND":
        print("%s does not end with IEND" % arguments.png, file=sys.stderr)
        return 1

    # A note of the same key is replaced, so a second run leaves one
    key = arguments.key.encode("latin-1") + b"\0"
    kept = [raw for kind, raw in chunks[:-1] if not (kind == b"tEXt" and raw[8:8 + len(key)] == key)]
    note = chunk(b"tEXt", key + arguments.text.encode("latin-1"))
    with open(arguments.png, "wb") as stream:
        stream.write(SIGNATURE + b"".join(kept) + note + chunks[-1][1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
