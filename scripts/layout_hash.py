#!/usr/bin/env python3
"""Hashes of final layouts, and their comparison with a recorded list."""
import argparse
import hashlib
import struct
import sys

# GDS records that carry the time of writing: BGNLIB and BGNSTR
TIME_RECORDS = (0x0102, 0x0502)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_content_hash(path):
    """sha256 of the GDS stream with the dates of BGNLIB and BGNSTR set to zero."""
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("%s: truncated record header at byte %d" % (path, offset))
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, offset))
        record = bytearray(data[offset:offset + length])
        if kind in TIME_RECORDS:
            record[4:] = bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if records == 0 or kind != 0x0400:
        raise ValueError("%s: no ENDLIB record" % path)
    return digest.hexdigest()


def hashes(kind, path):
    if kind == "def":
        return file_hash(path)
    if kind == "gds":
        return gds_content_hash(path)
    raise ValueError("unknown kind %s" % kind)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", help="recorded list: lines of 'SHA256 KIND PATH', KIND def or gds")
    parser.add_argument("files", nargs="*", help="files to hash (KIND:PATH)")
    args = parser.parse_args()

    if not args.check:
        for item in args.files:
            kind, path = item.split(":", 1)
            print("%s %s %s" % (hashes(kind, path), kind, path))
            if kind == "gds":
                print("%s raw %s" % (file_hash(path), path))
        return 0

    failed = 0
    entries = 0
    with open(args.check) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or len(fields[0]) != 64 or fields[1] not in ("def", "gds"):
                print("layout_hash: %s:%d: cannot read '%s'" % (args.check, number, line))
                return 1
            expected, kind, path = fields
            entries += 1
            try:
                actual = hashes(kind, path)
            except (OSError, ValueError) as error:
                print("layout_hash: FAIL %s: %s" % (path, error))
                failed += 1
                continue
            if actual == expected:
                print("layout_hash: equal %s %s %s" % (kind, actual, path))
            else:
                print("layout_hash: FAIL %s %s: %s, recorded %s" % (kind, path, actual, expected))
                failed += 1
    if entries == 0:
        print("layout_hash: FAIL: %s lists no layout" % args.check)
        return 1
    print("layout_hash: %s: %d of %d equal" % ("PASS" if not failed else "FAIL", entries - failed, entries))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
