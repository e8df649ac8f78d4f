"""Writes the hand-off GDS: the final GDS with its library and structure dates fixed."""

import argparse
import bisect
import struct
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x0002, 0x0102, 0x0502, 0x0400
DATED = (BGNLIB, BGNSTR)
NAMES = {HEADER: "HEADER", BGNLIB: "BGNLIB", BGNSTR: "BGNSTR", ENDLIB: "ENDLIB"}

# The merge writes the time of the run into every BGNLIB and BGNSTR, so two
# merges of one DEF differ. We write the Unix epoch there instead, for the
# modification and the access time alike.
FIXED_DATE = (1970, 1, 1, 0, 0, 0)


class GdsError(Exception):
    pass


def records(data, path):
    """(offset, length, record type) of every record up to ENDLIB."""
    found = []
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise GdsError(f"{path}: no ENDLIB, the stream ends at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise GdsError(f"{path}: bad record length {length} at byte {offset}")
        if not found and kind != HEADER:
            raise GdsError(f"{path}: starts with record type 0x{kind:04x}, not HEADER")
        if kind in DATED and length != 28:
            raise GdsError(f"{path}: {NAMES[kind]} of {length} bytes at byte {offset}, not 28")
        found.append((offset, length, kind))
        offset += length
        if kind == ENDLIB:
            break
    if sum(kind == BGNLIB for _, _, kind in found) != 1:
        raise GdsError(f"{path}: not exactly one BGNLIB")
    # padding after ENDLIB must be zeros
    if any(data[offset:]):
        raise GdsError(f"{path}: data after ENDLIB at byte {offset}")
    return found


def fix_dates(data, path):
    fixed = bytearray(data)
    stamp = struct.pack(">12h", *FIXED_DATE, *FIXED_DATE)
    counts = {BGNLIB: 0, BGNSTR: 0}
    for offset, _, kind in records(data, path):
        if kind in DATED:
            fixed[offset + 4:offset + 28] = stamp
            counts[kind] += 1
    return bytes(fixed), counts


def masked(data, found):
    copy = bytearray(data)
    for offset, _, kind in found:
        if kind in DATED:
            copy[offset + 4:offset + 28] = bytes(24)
    return bytes(copy)


def compare(first, second, first_path, second_path):
    """Raises on the first difference outside the date fields."""
    first_records = records(first, first_path)
    second_records = records(second, second_path)
    if len(first) != len(second) or len(first_records) != len(second_records):
        raise GdsError(f"{first_path} has {len(first_records)} records in {len(first)} bytes, "
                       f"{second_path} {len(second_records)} in {len(second)}")
    first_bytes = masked(first, first_records)
    second_bytes = masked(second, second_records)
    if first_bytes == second_bytes:
        return len(first_records)
    byte = next(index for index, (a, b) in enumerate(zip(first_bytes, second_bytes)) if a != b)
    index = bisect.bisect_right([offset for offset, _, _ in first_records], byte) - 1
    offset, _, kind = first_records[index]
    raise GdsError(f"record {index} (type 0x{kind:04x}, byte {offset}) differs at byte {byte}")


def probe(data, path):
    """Bad copies of the hand-off GDS that the comparison must refuse."""
    fixed, _ = fix_dates(data, path)
    found = records(fixed, path)
    middle = next(record for record in found[len(found) // 2:] if record[1] > 4 and record[2] not in DATED)
    moved = bytearray(fixed)
    moved[middle[0] + middle[1] - 1] ^= 1
    cases = {
        "one byte of a record changed": bytes(moved),
        "cut short before ENDLIB": fixed[:found[-1][0]],
        "a record dropped": fixed[:middle[0]] + fixed[middle[0] + middle[1]:] + bytes(middle[1]),
    }
    caught = 0
    for name, bad in cases.items():
        try:
            compare(data, bad, path, f"copy with {name}")
            print(f"probe missed: {name}")
        except GdsError as error:
            caught += 1
            print(f"probe caught: {name}: {error}")
    if caught != len(cases):
        print(f"GDS PROBES FAIL: {caught} of {len(cases)} caught")
        return 1
    print(f"GDS PROBES PASS: {caught} of {len(cases)} caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--out", help="hand-off GDS to write")
    parser.add_argument("--compare", help="GDS to compare with --gds apart from the date fields")
    parser.add_argument("--probe", action="store_true", help="require the comparison to refuse bad copies")
    arguments = parser.parse_args()

    with open(arguments.gds, "rb") as handle:
        data = handle.read()
    try:
        if arguments.probe:
            return probe(data, arguments.gds)
        if arguments.out:
            fixed, counts = fix_dates(data, arguments.gds)
            with open(arguments.out, "wb") as handle:
                handle.write(fixed)
            print(f"wrote {arguments.out}: dates of {counts[BGNLIB]} library and {counts[BGNSTR]} structures "
                  f"set to {FIXED_DATE[0]:04d}-{FIXED_DATE[1]:02d}-{FIXED_DATE[2]:02d} 00:00:00")
        other_path = arguments.compare or arguments.out
        if other_path:
            with open(other_path, "rb") as handle:
                other = handle.read()
            count = compare(data, other, arguments.gds, other_path)
            print(f"GDS SAME: {other_path} equals {arguments.gds} in all {count} records and {len(data)} bytes "
                  f"but the dates of BGNLIB and BGNSTR")
    except (GdsError, OSError) as error:
        print(f"GDS FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
