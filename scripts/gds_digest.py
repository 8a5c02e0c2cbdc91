import argparse
import hashlib
import struct
import sys

# GDSII record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07
BOUNDARY = 0x08
PATH = 0x09
SREF = 0x0A
AREF = 0x0B
TEXT = 0x0C
LAYER = 0x0D
DATATYPE = 0x0E
ENDEL = 0x11
TEXTTYPE = 0x16
NODE = 0x15
BOX = 0x2D
BOXTYPE = 0x2E
NODETYPE = 0x2A

SHAPES = {BOUNDARY: "boundary", PATH: "path", BOX: "box", TEXT: "text", NODE: "node"}
SHAPE_TYPES = (DATATYPE, TEXTTYPE, BOXTYPE, NODETYPE)
STAMPED = (BGNLIB, BGNSTR)
STAMP_BYTES = 24  # modification and access time, six 2-byte integers each


class GdsError(Exception):
    pass


def read_arguments():
    parser = argparse.ArgumentParser(
        description="Digest of a GDSII stream with its write times zeroed, and its shapes by layer.")
    parser.add_argument("gds", nargs="+")
    return parser.parse_args()


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()

    md5 = hashlib.md5()
    counts = {}
    structures = 0
    references = 0
    records = 0
    element = None
    layer = None
    position = 0
    ended = False

    # RECORDS
    # Each record is a 2-byte length that includes the 4-byte head, a type
    # byte and a data type byte.
    while position < len(data):
        if len(data) - position < 4:
            raise GdsError(f"record head cut short at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2:
            raise GdsError(f"record length {length} at byte {position}")
        if position + length > len(data):
            raise GdsError(f"record of type 0x{kind:02x} at byte {position} runs past the end")
        record = bytearray(data[position:position + length])
        if records == 0 and kind != HEADER:
            raise GdsError("the stream does not begin with a HEADER record")
        if records == 1 and kind != BGNLIB:
            raise GdsError("the HEADER record is not followed by BGNLIB")

        if kind in STAMPED:
            if length != 4 + STAMP_BYTES:
                raise GdsError(f"time record of {length} bytes at byte {position}")
            record[4:] = bytes(STAMP_BYTES)
        md5.update(record)
        records += 1
        position += length

        # Shapes and references by element
        if kind == BGNSTR:
            structures += 1
        elif kind in SHAPES:
            element, layer = SHAPES[kind], None
        elif kind in (SREF, AREF):
            element = None
            references += 1
        elif kind == LAYER and element:
            layer = struct.unpack_from(">h", record, 4)[0]
        elif kind in SHAPE_TYPES and element:
            if layer is None:
                raise GdsError(f"{element} without a layer before byte {position}")
            key = (layer, struct.unpack_from(">h", record, 4)[0])
            counts.setdefault(key, {}).setdefault(element, 0)
            counts[key][element] += 1
        elif kind == ENDEL:
            element = None
        elif kind == ENDLIB:
            ended = True
            break

    # Only zero bytes may pad the stream after ENDLIB.
    if not ended:
        raise GdsError("no ENDLIB record")
    if any(data[position:]):
        raise GdsError(f"{len(data) - position} bytes after ENDLIB are not padding")
    return md5.hexdigest(), records, structures, references, counts


def main():
    arguments = read_arguments()
    status = 0
    for path in arguments.gds:
        try:
            md5, records, structures, references, counts = digest(path)
        except (OSError, GdsError) as error:
            print(f"gds_digest: FAIL: {path}: {error}")
            status = 1
            continue

        print(f"gds_digest: {path}")
        print(f"md5 with times zeroed  {md5}")
        print(f"records {records}, structures {structures}, references {references}")
        print("layer/datatype  " + "  ".join(f"{name:>9}" for name in SHAPES.values()))
        for key in sorted(counts):
            row = "  ".join(f"{counts[key].get(name, 0):>9}" for name in SHAPES.values())
            print(f"{key[0]:>5}/{key[1]:<9}  {row}")
    return status


if __name__ == "__main__":
    sys.exit(main())
