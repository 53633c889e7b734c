"""Digests of released files"""

import hashlib
import os
import re
import struct

# GDS record types
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
BOUNDARY = 0x0800
XY = 0x1003
STRNAME = 0x0606
UNITS = 0x0305
SNAME = 0x1206
ENDEL = 0x1100

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class CheckError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_records(data, path):
    """Offset and type of every record up to ENDLIB"""
    at = 0
    size = len(data)
    while at < size:
        if at + 4 > size:
            raise CheckError("%s: record header cut off at byte %d" % (path, at))
        length, kind = struct.unpack_from(">HH", data, at)
        if length < 4 or length % 2 or at + length > size:
            raise CheckError("%s: bad record length %d at byte %d" % (path, length, at))
        yield at, kind, length
        at += length
        if kind == ENDLIB:
            if any(data[at:]):
                raise CheckError("%s: data after ENDLIB at byte %d" % (path, at))
            return
    raise CheckError("%s: no ENDLIB record" % path)


def gds_digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    dated = 0
    for at, kind, length in gds_records(data, path):
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise CheckError("%s: date record of %d bytes at byte %d" % (path, length, at))
            data[at + 4:at + 28] = bytes(24)
            dated += 1
    if not dated:
        raise CheckError("%s: no BGNLIB or BGNSTR record" % path)
    return hashlib.sha256(data).hexdigest()


def digest_of(path):
    """SHA-256 of a file, a GDS with its dates set to zero"""
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    return gds_digest(path) if path.endswith(".gds") else file_digest(path)


# Damaged copies, each one change in a file of a build

def move_component(source, target):
    """Move the first placed cell that is not a tap, filler or decap by one poly pitch"""
    with open(source) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = text.index("\nCOMPONENTS ")
    place = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+)", re.M)
    match = None
    for found in place.finditer(text, section):
        if not PHYSICAL.match(found.group(3)):
            match = found
            break
    if not units or not match:
        raise CheckError("%s: no placed component to move" % source)
    shift = int(units.group(1)) * 54 // 1000
    moved = "%s%d %s%s" % (match.group(1), int(match.group(4)) + shift, match.group(5), match.group(6))
    with open(target, "w") as handle:
        handle.write(text[:match.start()] + moved + text[match.end():])
    return "component %s (%s) moved by one poly pitch, from x %s to %d, in %s" % (
        match.group(2), match.group(3), match.group(4), int(match.group(4)) + shift, target)


def move_shape(source, target):
    """Move the first boundary of a GDS 10 database units east"""
    with open(source, "rb") as handle:
        data = bytearray(handle.read())
    boundary = False
    structure = None
    for at, kind, length in gds_records(data, source):
        if kind == STRNAME:
            structure = bytes(data[at + 4:at + length]).rstrip(b"\0").decode("ascii", "replace")
        elif kind == BOUNDARY:
            boundary = True
        elif kind == XY and boundary:
            for point in range(at + 4, at + length, 8):
                x = struct.unpack_from(">i", data, point)[0]
                struct.pack_into(">i", data, point, x + 10)
            break
    else:
        raise CheckError("%s: no boundary to change" % source)
    with open(target, "wb") as handle:
        handle.write(data)
    return "the first boundary of %s moved 10 database units east, in %s" % (structure, target)


def gds_real(data, at):
    """An eight-byte GDS real"""
    head = data[at]
    mantissa = int.from_bytes(data[at + 1:at + 8], "big") / float(1 << 56)
    value = mantissa * 16.0 ** ((head & 0x7F) - 64)
    return -value if head & 0x80 else value


def move_cell(source, target, top):
    """Move the first standard cell placed in a GDS's top structure by one poly pitch, a change of base layers"""
    with open(source, "rb") as handle:
        data = bytearray(handle.read())
    unit = None
    structure = None
    master = None
    for at, kind, length in gds_records(data, source):
        if kind == UNITS:
            unit = gds_real(data, at + 12)
        elif kind == STRNAME:
            structure = bytes(data[at + 4:at + length]).rstrip(b"\0").decode("ascii", "replace")
        elif kind == SNAME and structure == top:
            master = bytes(data[at + 4:at + length]).rstrip(b"\0").decode("ascii", "replace")
        elif kind == XY and master and STANDARD_CELL.search(master) and not PHYSICAL.match(master):
            if not unit:
                raise CheckError("%s: no UNITS record before the cells" % source)
            shift = round(54e-9 / unit)
            x = struct.unpack_from(">i", data, at + 4)[0]
            struct.pack_into(">i", data, at + 4, x + shift)
            break
        elif kind == ENDEL:
            master = None
    else:
        raise CheckError("%s: no standard cell placed in %s" % (source, top))
    with open(target, "wb") as handle:
        handle.write(data)
    return "a %s in %s moved by one poly pitch (%d database units east), in %s" % (master, top, shift, target)
