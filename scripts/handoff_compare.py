#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_compare.py   Hand-off views against an earlier release's
# ----------------------------------------------------------------------
import argparse
import difflib
import re
import sys
from pathlib import Path

# Antenna figures of a pin follow the gates and wires behind it, so they
# change with every new netlist and are listed, not compared
ANTENNA_LINE = re.compile(r'^\s*ANTENNA')


def read_lines(path):
    with open(path) as stream:
        return stream.read().splitlines()


def changed_lines(old, new):
    return sum(1 for line in difflib.unified_diff(old, new, lineterm='', n=0)
               if line[:1] in '+-' and not line.startswith(('+++', '---')))


# A position line of the scan-chain description: chain, position, flop
CHAIN_LINE = re.compile(r'^(\d+) (\d+) (\S+)$')


def chain_orders(lines):
    orders = {}
    for line in lines:
        match = CHAIN_LINE.match(line)
        if match:
            orders.setdefault(int(match.group(1)), []).append(match.group(3))
    return orders


def grown_chains(old, new, spare_prefix):
    """Inserted flops and problems: each earlier chain must keep its flops
    in their order, and every flop added must be a spare flop"""
    old_orders = chain_orders(old)
    new_orders = chain_orders(new)
    inserted = []
    problems = []
    if not old_orders:
        problems.append('the earlier description lists no flop')
    if sorted(old_orders) != sorted(new_orders):
        problems.append(f'chains {sorted(new_orders)} where release had {sorted(old_orders)}')
    for chain in sorted(set(old_orders) & set(new_orders)):
        kept = iter(old_orders[chain])
        expected = next(kept, None)
        for flop in new_orders[chain]:
            if flop == expected:
                expected = next(kept, None)
            elif flop.startswith(spare_prefix):
                inserted.append(flop)
            else:
                problems.append(f'chain {chain} moves or adds {flop}')
                break
        else:
            if expected is not None:
                problems.append(f'chain {chain} drops or reorders {expected}')
    return inserted, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--built', required=True, help='folder of the built views')
    parser.add_argument('--released', required=True, help='folder of the earlier release\'s views')
    parser.add_argument('--release', required=True, help='name of the earlier release')
    parser.add_argument('--kept', nargs='+', required=True, help='views that must be equal')
    parser.add_argument('--abstract', required=True, help='the LEF, equal but for its antenna figures')
    parser.add_argument('--listed', nargs='*', default=[], help='views that may change')
    parser.add_argument('--grown', nargs='*', default=[],
                        help='scan-chain descriptions whose chains keep their flops in order, with spare flops added')
    parser.add_argument('--spare-prefix', default='spare_', help='name prefix of the spare cells')
    args = parser.parse_args()

    failures = []
    print(f'{"view":28} {"result":10} lines differing')
    for view in [args.abstract] + args.kept + args.grown + args.listed:
        built = Path(args.built) / view
        released = Path(args.released) / Path(view).name
        missing = [str(path) for path in (built, released) if not path.is_file() or path.stat().st_size == 0]
        if missing:
            failures.append(f'no view {" or ".join(missing)}')
            continue
        old = read_lines(released)
        new = read_lines(built)
        if view == args.abstract:
            shape_old = [line for line in old if not ANTENNA_LINE.match(line)]
            shape_new = [line for line in new if not ANTENNA_LINE.match(line)]
            shapes = changed_lines(shape_old, shape_new)
            antennas = changed_lines([line for line in old if ANTENNA_LINE.match(line)],
                                     [line for line in new if ANTENNA_LINE.match(line)])
            result = 'same' if shapes == 0 and antennas == 0 else 'antennas' if shapes == 0 else 'changed'
            print(f'{view:28} {result:10} {shapes} outside antenna figures, {antennas} antenna figures')
            if shapes:
                failures.append(f'{view} differs from release {args.release} outside its antenna figures '
                                f'({shapes} lines)')
            continue
        count = changed_lines(old, new)
        if view in args.grown:
            inserted, problems = grown_chains(old, new, args.spare_prefix)
            print(f'{view:28} {"same" if count == 0 else "grown":10} {count}, '
                  f'{len(inserted)} spare flops inserted')
            failures.extend(f'{view} against release {args.release}: {problem}' for problem in problems)
            continue
        print(f'{view:28} {"same" if count == 0 else "changed":10} {count}')
        if count and view in args.kept:
            failures.append(f'{view} differs from release {args.release} ({count} lines)')

    for failure in failures:
        print(f'FAIL handoff_compare: {failure}')
    if failures:
        return 1
    grown = ', and each scan chain holds the flops of its chain in their order' if args.grown else ''
    print(f'PASS handoff_compare: abstract and pin order equal those of release {args.release}, '
          f'but for the pins\' antenna figures{grown}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
