#!/usr/bin/env python3
import mmap
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def normalize(path):
    dated = 0
    with open(path, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
        size = len(data)
        offset = 0
        while offset < size:
            if offset + 4 > size:
                raise SystemExit(f"{path}: truncated record header at byte {offset}")
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > size:
                raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    raise SystemExit(f"{path}: date record of {length} bytes at byte {offset}")
                data[offset + 4:offset + 28] = bytes(24)
                dated += 1
            offset += length
            if kind == ENDLIB:
                break
        else:
            raise SystemExit(f"{path}: no end of library")
    if dated == 0:
        raise SystemExit(f"{path}: no library header")
    print(f"{path}: {dated} date records zeroed")


if __name__ == "__main__":
    for name in sys.argv[1:]:
        normalize(name)
