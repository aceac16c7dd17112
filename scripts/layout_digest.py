#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_digest.py   Digests of a layout's DEF and GDS
# ----------------------------------------------------------------------
import argparse
import hashlib
import struct
import sys

# GDS records whose twelve date words are set to zero
DATED_RECORDS = {0x0102, 0x0502}


def def_digest(path):
    with open(path, 'rb') as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# The stream writer stamps the library and each structure with the time
# of writing, so the dates are zeroed and every other byte is summed
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: record header cut off at byte {position}')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {position}')
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            if length < 28:
                raise ValueError(f'{path}: short dated record at byte {position}')
            record = record[:4] + bytes(24) + record[28:]
        digest.update(record)
        position += length
        if kind == 0x0400:
            return digest.hexdigest()
    raise ValueError(f'{path}: no end of library')


def read_expected(path):
    expected = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] in ('def', 'gds'):
                expected[words[0]] = words[1]
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--expect', help='file with lines "def SHA256" and "gds SHA256"')
    args = parser.parse_args()

    try:
        found = {'def': def_digest(args.def_file), 'gds': gds_digest(args.gds)}
    except (OSError, ValueError) as error:
        print(f'FAIL layout_digest: {error}')
        return 1
    for kind, value in found.items():
        print(f'{kind} {value}')
    if not args.expect:
        return 0

    expected = read_expected(args.expect)
    status = 0
    for kind, value in found.items():
        if kind not in expected:
            print(f'FAIL layout_digest: {args.expect} gives no {kind} digest')
            status = 1
        elif expected[kind] != value:
            print(f'FAIL layout_digest: {kind} digest differs from {args.expect}')
            status = 1
    if not status:
        print(f'PASS layout_digest: DEF and GDS equal those of {args.expect}')
    return status


if __name__ == '__main__':
    sys.exit(main())
