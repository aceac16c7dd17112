# ----------------------------------------------------------------------
# slack_compare.py   Endpoint slack on two sets of parasitics
# ----------------------------------------------------------------------

import argparse

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--compare", nargs="+", required=True, metavar="LABEL=FILE")
parser.add_argument("--paths", type=int, default=100)
parser.add_argument("--list", type=int, default=10)
arguments = parser.parse_args()


def read_slacks(path):
    slacks = {}
    for line in open(path):
        pin, slack = line.rsplit(None, 1)
        slacks[pin] = float(slack)
    return slacks


reference = read_slacks(arguments.reference)
worst = sorted(reference, key=reference.get)[:arguments.paths]
sources = {}
for item in arguments.compare:
    label, path = item.split("=", 1)
    sources[label] = read_slacks(path)

# ----------------------------------------------------------------------
# Summary over the worst endpoints of the reference
# ----------------------------------------------------------------------
print("%d worst endpoints of the reference, slack in ns; difference = other - reference" % len(worst))
print("%-12s %9s %9s %9s %9s %9s" % ("parasitics", "worst", "mean", "mean abs", "max abs", "within"))
print("%-12s %9.4f" % ("reference", reference[worst[0]]))
for label, slacks in sources.items():
    differences = numpy.array([slacks[pin] - reference[pin] for pin in worst])
    print("%-12s %9.4f %+9.4f %9.4f %9.4f %8.0f%%" % (
        label, min(slacks[pin] for pin in worst), differences.mean(), numpy.abs(differences).mean(),
        numpy.abs(differences).max(), 100.0 * numpy.mean(numpy.abs(differences) <= 0.1)))

# ----------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------
print()
print("%-60s %9s" % ("endpoint", "reference") + "".join(" %12s" % label for label in sources))
for pin in worst[:arguments.list]:
    print("%-60s %9.4f" % (pin[-60:], reference[pin]) + "".join(" %12.4f" % slacks[pin] for slacks in sources.values()))
