#!/usr/bin/env python3
# ----------------------------------------------------------------------
# id_check.py   The expected ID in design.json and the specification
# ----------------------------------------------------------------------
# The expected value of ID has one committed place, tests/expected_id.txt.
# design.json cannot read that file, so each of its bench runs repeats the
# value as +id=; the specification states it in words. This check reads
# all three and fails unless every run of design.json carries +id= once,
# with the value of the file, and the specification's first statement of
# what ID reads gives the same value.
import argparse
import json
import re
import sys

HEX8 = re.compile(r'^[0-9A-Fa-f]{8}$')
SPEC_ID = re.compile(r'``ID`` reads 0x([0-9A-Fa-f]{4})_([0-9A-Fa-f]{4})')


def read_id_file(path, faults):
    try:
        with open(path) as stream:
            lines = [line.strip() for line in stream]
    except OSError as error:
        faults.append(f'{path}: cannot be read ({error.strerror})')
        return None
    values = [line for line in lines if line and not line.startswith('#')]
    if len(values) != 1:
        faults.append(f'{path}: {len(values)} value lines, expected one')
        return None
    if not HEX8.match(values[0]):
        faults.append(f"{path}: '{values[0]}' is not eight hexadecimal digits")
        return None
    return values[0].upper()


def check_design(path, value, faults):
    try:
        with open(path) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        faults.append(f'{path}: cannot be read ({error})')
        return 0
    try:
        runs = design['bench']['plusargs']
    except (KeyError, TypeError):
        faults.append(f'{path}: no bench.plusargs')
        return 0
    if not runs:
        faults.append(f'{path}: bench.plusargs is empty')
    for run in runs:
        given = re.findall(r'(?:^|\s)\+id=(\S*)', run)
        if len(given) != 1:
            faults.append(f"{path}: run '{run}' gives +id= {len(given)} times, expected once")
        elif given[0].upper() != value:
            faults.append(f"{path}: run '{run}' gives +id={given[0]}, the expected ID is {value}")
    return len(runs)


def check_spec(path, value, faults):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        faults.append(f'{path}: cannot be read ({error.strerror})')
        return
    found = SPEC_ID.search(text)
    if not found:
        faults.append(f'{path}: no line says what ID reads')
    elif (found.group(1) + found.group(2)).upper() != value:
        faults.append(f'{path}: ID reads 0x{found.group(1)}_{found.group(2)}, the expected ID is {value}')


def main():
    parser = argparse.ArgumentParser(description="The expected ID in design.json and the specification")
    parser.add_argument('--id-file', required=True, help='the one place of the expected ID')
    parser.add_argument('--design', required=True, help='design.json')
    parser.add_argument('--spec', required=True, help='the specification')
    args = parser.parse_args()

    faults = []
    value = read_id_file(args.id_file, faults)
    if value is not None:
        runs = check_design(args.design, value, faults)
        check_spec(args.spec, value, faults)
    for fault in faults:
        print(f'FAIL id-check: {fault}')
    if faults:
        return 1
    print(f'PASS id-check: expected ID {value} in {args.id_file}, in all {runs} runs of {args.design} '
          f'and in {args.spec}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
