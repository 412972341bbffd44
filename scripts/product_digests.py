#!/usr/bin/env python3
# ============================================================================
# product_digests.py  Digests of a revision's final products, written or
#                     compared against a committed list
# ============================================================================
"""Digests of the final products of routed revisions.

A build folder may be lost with its machine, so a product that must rebuild
byte for byte is compared with the digest that an earlier build committed,
not with the earlier files. For each revision folder the digests are:

- final.odb and final.v: SHA-256 of the file;
- final.gds: SHA-256 of the GDSII stream with the dates of every BGNLIB and
  BGNSTR record set to zero, since the stream writer stamps the time of
  writing there;
- final.spef: SHA-256 of the file without its *DATE line.

--write prints one line a product: revision, product, digest. --check
compares the products with such a list and fails on any difference, on a
product or revision that the list names and the build folder lacks, and on
a line it cannot read.
"""

import argparse
import hashlib
import os
import struct
import sys

PRODUCTS = ("final.odb", "final.v", "final.gds", "final.spef")

# GDSII record types whose data is the modification and access dates
DATED_RECORDS = {0x01, 0x05}  # BGNLIB, BGNSTR


class DigestError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """SHA-256 of the stream with the dates of BGNLIB and BGNSTR zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise DigestError(f"{path}: record header cut off at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise DigestError(f"{path}: record of length {length} at byte {offset} does not fit")
        chunk = data[offset:offset + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
        if record == 0x04:  # ENDLIB; what follows is padding
            ended = True
            break
    if not ended:
        raise DigestError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    dated = False
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE"):
                dated = True
                continue
            digest.update(line)
    if not dated:
        raise DigestError(f"{path}: no *DATE line")
    return digest.hexdigest()


def product_digest(folder, product):
    path = os.path.join(folder, product)
    if not os.path.isfile(path):
        raise DigestError(f"{path}: missing")
    if product.endswith(".gds"):
        return gds_digest(path)
    if product.endswith(".spef"):
        return spef_digest(path)
    return file_digest(path)


def parse_revision(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=FOLDER")
    name, folder = text.split("=", 1)
    return name, folder


def read_list(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or fields[1] not in PRODUCTS or len(fields[2]) != 64:
                raise DigestError(f"{path}:{number}: cannot read '{text}'")
            expected[(fields[0], fields[1])] = fields[2]
    if not expected:
        raise DigestError(f"{path}: no digests")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revisions", nargs="+", type=parse_revision, metavar="NAME=FOLDER")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true", help="print the digests")
    mode.add_argument("--check", metavar="LIST", help="compare with a committed list")
    args = parser.parse_args()
    folders = dict(args.revisions)

    try:
        if args.write:
            for name, folder in args.revisions:
                for product in PRODUCTS:
                    print(f"{name:<22} {product:<11} {product_digest(folder, product)}")
            return 0

        expected = read_list(args.check)
        failures = 0
        for name in folders:
            if not any(key[0] == name for key in expected):
                print(f"FAIL {name}: not in {args.check}")
                failures += 1
        for (name, product), digest in sorted(expected.items()):
            if name not in folders:
                continue
            try:
                found = product_digest(folders[name], product)
            except DigestError as error:
                print(f"FAIL {name} {product}: {error}")
                failures += 1
                continue
            if found == digest:
                print(f"same {name} {product}")
            else:
                print(f"FAIL {name} {product}: differs from {args.check}")
                failures += 1
        compared = sum(1 for key in expected if key[0] in folders)
        if failures:
            print(f"FAIL product digests: {failures} of {compared} differ or cannot be read")
            return 1
        print(f"PASS product digests: {compared} products the same")
        return 0
    except (DigestError, OSError) as error:
        print(f"FAIL product digests: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
