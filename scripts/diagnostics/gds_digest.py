#!/usr/bin/env python3
# ==============================================================================
# gds_digest.py
# GDS checksum without the header dates
# ==============================================================================
import hashlib
import sys

# Library and structure headers carry the write time, so only their record
# type enters the digest; every other record enters whole.
DATED_RECORDS = (0x01, 0x05)


def digest(path):
    data = open(path, "rb").read()
    checksum = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            if data[position:].strip(b"\0"):
                sys.exit(f"gds_digest: {path}: bad record length {length} at byte {position}")
            break
        if position + length > len(data):
            sys.exit(f"gds_digest: {path}: record at byte {position} runs past the end")
        record_type = data[position + 2]
        if record_type in DATED_RECORDS:
            checksum.update(data[position + 2:position + 4])
        else:
            checksum.update(data[position:position + length])
        position += length
        records += 1
    if not records:
        sys.exit(f"gds_digest: {path}: no GDS record")
    return checksum.hexdigest(), records


for path in sys.argv[1:]:
    value, records = digest(path)
    print(f"{value}  {records:>9} records  {path}")
