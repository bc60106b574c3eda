#!/usr/bin/env python3
# Splice the routed touched nets into the edited layout
import argparse
import re
import sys


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise SystemExit("splice: no NETS section")
    return start.end(), end.start()


def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.S | re.M):
        found[match.group(1)] = match
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    touched = [name for name in open(args.touched).read().split() if name]
    edited = open(args.edited).read()
    routed = open(args.routed).read()
    begin, end = nets_section(edited)
    edited_nets = entries(edited[begin:end])
    routed_begin, routed_end = nets_section(routed)
    routed_nets = entries(routed[routed_begin:routed_end])

    # Take each touched net's entry from the routed file, with its connections checked
    pieces = []
    last = 0
    body = edited[begin:end]
    for name in sorted(touched, key=lambda net: edited_nets[net].start() if net in edited_nets else -1):
        if name not in edited_nets or name not in routed_nets:
            raise SystemExit(f"splice: net {name} missing from a file")
        old = edited_nets[name]
        new = routed_nets[name]
        connections = lambda entry: sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2).split("+")[0]))
        if connections(old) != connections(new):
            raise SystemExit(f"splice: net {name} has other connections in the routed file")
        if "ROUTED" not in new.group(2):
            raise SystemExit(f"splice: net {name} has no wire in the routed file")
        pieces.append(body[last:old.start()])
        pieces.append(new.group(0))
        last = old.end()
        print(f"splice: {name}")
    pieces.append(body[last:])
    open(args.out, "w").write(edited[:begin] + "".join(pieces) + edited[end:])
    print(f"splice: {len(touched)} nets into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
