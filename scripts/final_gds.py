#!/usr/bin/env python3
"""Copy a level's GDS to its final name unless the final file already holds the same layout.

The layout flow streams the GDS again at every make of its last step, and the new file differs from
the old only in the time stamps of its library and structure headers. A sign-off run names the GDS
that it judged by its checksum, and the top's run asks that each partition's GDS be the one that the
partition's own run judged, so a file with the same layout is kept as it is.

Two files hold the same layout when their records are equal once the twelve date fields of every
BGNLIB and BGNSTR record are left out. A source that is not a well-formed stream of records is an error,
and the copy is not made; an old final file that is not is replaced.
"""

import argparse
import shutil
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
INT16 = 0x02
DATE_BYTES = 24


class GdsError(Exception):
    pass


def records_without_dates(path):
    """The file's bytes, with the dates of library and structure headers blanked."""
    data = bytearray(Path(path).read_bytes())
    position = 0
    ended = False
    size = len(data)
    while position < size:
        if ended:
            # Stream files may be padded after ENDLIB with zeros only
            if any(data[position:]):
                raise GdsError(f"{path}: data after ENDLIB at byte {position}")
            break
        if position + 4 > size:
            raise GdsError(f"{path}: truncated record header at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > size:
            raise GdsError(f"{path}: bad record length {length} at byte {position}")
        if kind == BGNLIB or kind == BGNSTR:
            if data[position + 3] != INT16 or length != 4 + DATE_BYTES:
                raise GdsError(f"{path}: malformed header record at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
        elif kind == ENDLIB:
            ended = True
        position += length
    if not ended:
        raise GdsError(f"{path}: no ENDLIB record")
    return bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="GDS that the flow wrote")
    parser.add_argument("final", help="the level's final GDS")
    args = parser.parse_args()
    try:
        source = records_without_dates(args.source)
    except (GdsError, OSError) as error:
        print(f"final_gds: {error}", file=sys.stderr)
        return 1
    if Path(args.final).exists():
        try:
            same = records_without_dates(args.final) == source
        except GdsError as error:
            print(f"final_gds: the old final file is replaced: {error}")
            same = False
        if same:
            print(f"final_gds: {args.final} has the same layout but for time stamps, kept")
            return 0
    shutil.copyfile(args.source, args.final)
    print(f"final_gds: {args.final} copied from {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
