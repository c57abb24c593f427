#!/usr/bin/env python3
# ============================================================================
# gds_dates.py : clears the dates of a GDS stream
# ============================================================================
"""Set every date of a GDS file to zero, in place.

The stream writer stamps the library and each structure with the time of
writing, so two streams of the same layout differ. With the dates cleared,
a rebuild of the layout gives the same bytes and the same checksum. Every
other byte is left as it is. The script stops with an error on a record
that it cannot read, and on a file without a library header.

    gds_dates.py FILE.gds
"""

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES_LENGTH = 24


def main(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())

    offset = 0
    headers = 0
    ended = False
    while offset < len(data) and not ended:
        if offset + 4 > len(data):
            sys.exit(f"gds_dates.py: {path}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            sys.exit(f"gds_dates.py: {path}: record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES_LENGTH:
                sys.exit(f"gds_dates.py: {path}: header of length {length} at byte {offset}")
            data[offset + 4:offset + length] = bytes(DATES_LENGTH)
            headers += kind == BGNLIB
        ended = kind == ENDLIB
        offset += length

    if headers != 1 or not ended:
        sys.exit(f"gds_dates.py: {path}: not one whole GDS library")

    with open(path, "wb") as handle:
        handle.write(data)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
