#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import reference  # noqa: E402


def read_slots(path):
    slots = []
    with open(path) as handle:
        for line in handle:
            values = [int(field) for field in line.split()]
            slots.append(dict(zip(make_cases.FIELDS, values)))
    return slots


def read_log(path, count):
    requests = [[] for _ in range(count)]
    writes = [[] for _ in range(count)]
    flushed = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            slot = int(fields[1])
            if fields[0] == "F":
                flushed.add(slot)
            elif fields[0] == "R":
                word = int(fields[2], 16)
                if not (word >> 30 and (word >> 28) & 3):
                    requests[slot].append(word)
            elif fields[0] == "W":
                writes[slot].append((fields[2], int(fields[3]), int(fields[4], 16)))
    return requests, writes, flushed


def main():
    slots = read_slots(sys.argv[1])
    requests, writes, flushed = read_log(sys.argv[2], len(slots))
    errors = 0
    checked = 0
    for index, slot in enumerate(slots):
        if index in flushed:
            continue
        expected_requests, expected_writes = reference.expect_slot(slot)
        if requests[index] != expected_requests:
            errors += 1
            print("slot %d: requests %s, expected %s" % (
                index, [hex(word) for word in requests[index]], [hex(word) for word in expected_requests]))
        seen = {}
        for memory, address, data in writes[index]:
            if (memory, address) in seen:
                errors += 1
                print("slot %d: %s address %d written twice" % (index, memory, address))
            seen[(memory, address)] = data
        for key in sorted(set(seen) | set(expected_writes)):
            if seen.get(key) != expected_writes.get(key):
                errors += 1
                if errors < 20:
                    got = seen.get(key)
                    want = expected_writes.get(key)
                    print("slot %d: %s address %d is %s, expected %s" % (
                        index, key[0], key[1],
                        "unwritten" if got is None else "%x" % got,
                        "unwritten" if want is None else "%x" % want))
        checked += len(expected_writes)
    if errors:
        print("FILL CHECK FAIL %d mismatches" % errors)
        return 1
    print("FILL CHECK PASS %d slots, %d memory words" % (len(slots) - len(flushed), checked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
