#!/usr/bin/env python3
import hashlib
import os
import struct
import sys

# GDS records whose payload is a time stamp
DATED_RECORDS = {0x0102, 0x0502}


def fail(message):
    print("FAIL release sums: " + message)
    sys.exit(1)


def gds_digest(path):
    """sha256 of a GDS stream with the library and structure dates zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            fail("%s ends inside a record header" % path)
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail("%s has a bad record at byte %d" % (path, position))
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def spef_digest(path):
    """sha256 of a SPEF file without its *DATE line."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def plain_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def digest(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return plain_digest(path)


def main(argv):
    if len(argv) < 3 or argv[1] not in ("write", "compare"):
        fail("usage: release_sums.py write|compare REFERENCE [FILE ...]")
    mode, reference, files = argv[1], argv[2], argv[3:]
    if mode == "write":
        if not files:
            fail("no files to sum")
        with open(reference, "w") as out:
            out.write("# written by scripts/release_sums.py write\n")
            for path in files:
                out.write("%s  %s\n" % (digest(path), path))
        print("PASS release sums: %d files written to %s" % (len(files), reference))
        return 0

    if not os.path.isfile(reference):
        fail("no reference %s" % reference)
    expected = {}
    for number, line in enumerate(open(reference), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            fail("%s line %d not understood" % (reference, number))
        expected[fields[1]] = fields[0]
    differ = [path for path, value in sorted(expected.items()) if digest(path) != value]
    for path in differ:
        print("differs: %s" % path)
    if differ:
        fail("%d of %d files differ from %s" % (len(differ), len(expected), reference))
    print("PASS release sums: %d files equal %s (GDS without date records, SPEF without *DATE)"
          % (len(expected), reference))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
