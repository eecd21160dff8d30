#!/usr/bin/env python3
"""Sets the dates of a GDS stream's library and structures to zero, in place, so that the same layout always gives
the same file."""
import struct
import sys

# Records whose body is a date: BGNLIB and BGNSTR
DATED_RECORDS = (0x01, 0x05)


def undated(data):
    """The stream with every date set to zero. Fails on a record shorter than its header."""
    out = bytearray(data)
    position = 0
    while position + 4 <= len(data):
        length = struct.unpack(">H", data[position:position + 2])[0]
        if length < 4:
            break
        if data[position + 2] in DATED_RECORDS:
            out[position + 4:position + length] = bytes(length - 4)
        position += length
    if any(data[position:]):
        raise ValueError(f"the stream ends in a record of length below 4 at byte {position}")
    return bytes(out)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_dates.py GDS...")
    for path in sys.argv[1:]:
        with open(path, "rb") as handle:
            data = handle.read()
        with open(path, "wb") as handle:
            handle.write(undated(data))
        print(f"{path}: dates set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
