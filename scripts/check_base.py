#!/usr/bin/env python3
"""Routed DEF and GDS of a rebuilt base layout against the hashes of the signed-off release."""

import argparse
import hashlib
import re
import struct
import sys
import time
from pathlib import Path

# GDSII records: 2-byte length with the header, record type, data type
HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05
INT16 = 0x02
DATE_BYTES = 24
CHUNK = 1 << 20
REFERENCE_LINE = re.compile(r"([0-9a-f]{64})  (\S+)")


class InputError(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def gds_hash(path):
    """sha256 of the stream with the modification and access dates of BGNLIB and BGNSTR set to zero."""
    data = Path(path).read_bytes()
    view = memoryview(data)
    digest = hashlib.sha256()
    offset = 0
    hashed = 0
    dates = 0
    first = True
    while True:
        if offset + 4 > len(data):
            raise InputError(f"{path}: the stream ends at byte {offset} without ENDLIB")
        length, record, kind = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise InputError(f"{path}: record 0x{record:02x} at byte {offset} has length {length}")
        if first and record != HEADER:
            raise InputError(f"{path}: the stream starts with record 0x{record:02x}, not HEADER")
        first = False
        if record in (BGNLIB, BGNSTR):
            if kind != INT16 or length != 4 + DATE_BYTES:
                raise InputError(f"{path}: date record 0x{record:02x} at byte {offset} is not 12 two-byte integers")
            digest.update(view[hashed:offset + 4])
            digest.update(bytes(DATE_BYTES))
            hashed = offset + length
            dates += 1
        offset += length
        if record == ENDLIB:
            break

    # Writers may pad the last block with zeros.
    if any(data[offset:]):
        raise InputError(f"{path}: {len(data) - offset} bytes after ENDLIB that are not padding")
    if not dates:
        raise InputError(f"{path}: no BGNLIB record")
    digest.update(view[hashed:])
    return digest.hexdigest()


def hash_of(path):
    return gds_hash(path) if path.suffix == ".gds" else file_hash(path)


def read_reference(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise InputError(f"{path}: the first line must say where the hashes come from")
    entries = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = REFERENCE_LINE.fullmatch(line)
        if not match or "/" in match.group(2):
            raise InputError(f"{path}:{number}: not a sha256 and a file name: {line[:80]}")
        if match.group(2) in entries:
            raise InputError(f"{path}:{number}: {match.group(2)} is listed twice")
        entries[match.group(2)] = match.group(1)
    if not entries:
        raise InputError(f"{path} lists no file")
    return lines[0][2:], entries


def write_reference(path, origin, layout, names):
    if not origin or "\n" in origin:
        raise InputError("--origin must be one line")
    lines = [f"# {origin}"]
    for name in names:
        lines.append(f"{hash_of(layout / name)}  {name}")
        print(lines[-1])
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"wrote {path}")


def check(reference, layout):
    origin, entries = read_reference(reference)
    print(f"reference {reference}: {origin}")
    faults = []
    for name, expected in entries.items():
        path = layout / name
        start = time.time()
        try:
            found = hash_of(path)
        except (InputError, OSError) as error:
            faults.append(f"{path}: {error}" if isinstance(error, OSError) else str(error))
            print(f"FAIL {faults[-1]}")
            continue
        method = "dates zeroed" if path.suffix == ".gds" else "whole file"
        if found == expected:
            print(f"  {path}  {found}  equal ({method}, {time.time() - start:.1f} s)")
        else:
            faults.append(f"{path} differs from the reference")
            print(f"FAIL {faults[-1]}: {found}, reference {expected} ({method})")
    if faults:
        print(f"base check failed: {len(faults)} of {len(entries)} files differ or cannot be read")
        return 1
    print(f"base check passed: {len(entries)} files equal to the reference")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", type=Path, required=True, help="folder of the routed DEF and the GDS")
    parser.add_argument("--reference", help="hashes to compare with")
    parser.add_argument("--write", help="write the hashes of the named files here instead")
    parser.add_argument("--origin", help="first line of a written reference: the build and how it was hashed")
    parser.add_argument("names", nargs="*", help="files of --layout to hash with --write")
    args = parser.parse_args()
    if bool(args.reference) == bool(args.write):
        parser.error("give exactly one of --reference and --write")
    if args.write and not args.names:
        parser.error("--write needs the files to hash")
    if args.reference and (args.names or args.origin):
        parser.error("--reference takes the files from the reference")

    try:
        if args.write:
            write_reference(args.write, args.origin, args.layout, args.names)
            return 0
        return check(args.reference, args.layout)
    except (InputError, OSError) as error:
        print(f"FAIL base check cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
