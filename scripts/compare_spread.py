# Register spread of two revisions
import argparse
import os
import re
import sys

LINE = re.compile(r"^(\S+) (\S+): (\d+) registers, arrival (-?[0-9.]+) to (-?[0-9.]+) ns, "
                  r"mean (-?[0-9.]+), spread (-?[0-9.]+) ns$")


def fail(text):
    print(f"spread: {text}")
    print("SPREAD FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(prog="compare_spread.py")
    parser.add_argument("--reference", required=True, help="clock spread report of the released revision")
    parser.add_argument("--revision", required=True, help="clock spread report of the new revision")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--limit-ps", type=int, default=5, help="largest difference of the two spreads")
    return parser.parse_args()


def read_spread(path, clock, corner):
    """Register count and spread in ps of one clock's line."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    found = []
    with open(path) as stream:
        for line in stream:
            match = LINE.match(line.rstrip("\n"))
            if match and match.group(2) == clock:
                found.append(match)
    if len(found) != 1:
        fail(f"{len(found)} register lines of {clock} in {path}, expected one")
    match = found[0]
    if match.group(1) != corner:
        fail(f"{path} is of the {match.group(1)} corner, not {corner}")
    return int(match.group(3)), round(1000 * float(match.group(7)))


def main():
    arguments = parse_arguments()
    reference_count, reference = read_spread(arguments.reference, arguments.clock, arguments.corner)
    revision_count, revision = read_spread(arguments.revision, arguments.clock, arguments.corner)

    # Report both figures, then judge their difference
    print(f"spread: {arguments.clock} at {arguments.corner}, {reference_count} registers, {reference} ps in "
          f"{arguments.reference}")
    print(f"spread: {arguments.clock} at {arguments.corner}, {revision_count} registers, {revision} ps in "
          f"{arguments.revision}")
    if revision_count != reference_count:
        print(f"spread: note that the register counts differ ({revision_count} against {reference_count})")
    difference = revision - reference
    print(f"spread: difference {difference:+d} ps against a limit of {arguments.limit_ps} ps")
    if abs(difference) > arguments.limit_ps:
        fail(f"{arguments.clock} spread moved by {difference:+d} ps, over {arguments.limit_ps} ps")
    print("SPREAD PASS")


if __name__ == "__main__":
    main()
