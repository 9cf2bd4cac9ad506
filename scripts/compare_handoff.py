#!/usr/bin/env python3
"""Compare two hand-off folders (make handoff) file by file.

Every file but a GDS must be equal byte for byte. A GDS file must hold the same records in the same order,
each with the same content, except the modification and access dates that a GDS writer stamps into each
library and structure header (BGNLIB, BGNSTR): those are the only bytes allowed to differ. Any other
difference, a missing or extra file, or an unreadable record fails the comparison.

usage: compare_handoff.py BUILT_HANDOFF REFERENCE_HANDOFF
"""
import hashlib
import os
import sys

# record types whose whole content is the two date stamps
DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    """Yield (type, content) of each record of a GDS stream; raise ValueError on a broken one."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            # some writers pad the stream's end with zeros after ENDLIB
            if length == 0 and not data[offset:].strip(b"\0"):
                return
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        yield kind, data[offset + 4:offset + length]
        offset += length


def compare_gds(built, reference):
    """Return (failure or None, number of date records that differ)."""
    dated = 0
    count = 0
    built_records = records(built)
    reference_records = records(reference)
    while True:
        left = next(built_records, None)
        right = next(reference_records, None)
        if left is None and right is None:
            return None, dated
        count += 1
        if left is None or right is None:
            return f"one stream ends at record {count}", dated
        if left[0] != right[0]:
            return f"record {count}: type {left[0]:#06x} against {right[0]:#06x}", dated
        if left[0] in DATE_RECORDS:
            if len(left[1]) != len(right[1]):
                return f"record {count} ({DATE_RECORDS[left[0]]}): length differs", dated
            dated += left[1] != right[1]
            continue
        if left[1] != right[1]:
            return f"record {count}: type {left[0]:#06x}, content differs", dated


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    built_root, reference_root = sys.argv[1:]
    failures = 0
    compared = 0
    for root in (built_root, reference_root):
        if not os.path.isdir(root):
            sys.exit(f"FAIL no folder {root}")
    for level in sorted(set(os.listdir(built_root)) | set(os.listdir(reference_root))):
        built_dir = os.path.join(built_root, level)
        reference_dir = os.path.join(reference_root, level)
        if level == "fault":
            continue  # the hand-off check's own faulty copies
        if not (os.path.isdir(built_dir) and os.path.isdir(reference_dir)):
            print(f"{level}: FAIL present in only one folder")
            failures += 1
            continue
        names = sorted(set(os.listdir(built_dir)) | set(os.listdir(reference_dir)))
        for name in names:
            left = os.path.join(built_dir, name)
            right = os.path.join(reference_dir, name)
            label = f"{level}/{name}"
            if not (os.path.isfile(left) and os.path.isfile(right)):
                print(f"{label}: FAIL present in only one folder")
                failures += 1
                continue
            compared += 1
            if name.endswith(".gds"):
                try:
                    failure, dated = compare_gds(left, right)
                except ValueError as error:
                    failure, dated = str(error), 0
                if failure:
                    print(f"{label}: FAIL {failure}")
                    failures += 1
                elif digest(left) == digest(right):
                    print(f"{label}: equal")
                else:
                    print(f"{label}: equal but the date stamps of {dated} BGNLIB or BGNSTR records")
            elif name == "SHA256SUMS":
                print(f"{label}: not compared (lists the files' digests, the GDS's stamps included)")
                compared -= 1
            elif digest(left) == digest(right):
                print(f"{label}: equal")
            else:
                print(f"{label}: FAIL content differs")
                failures += 1
    if compared == 0:
        print("FAIL nothing compared")
        sys.exit(1)
    print(f"{'FAIL' if failures else 'PASS'} {compared} files compared, {failures} differ")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
