#!/usr/bin/env python3
# Search revision 1's netlist for nets that carry the select terms
# Every net is simulated on random vectors, bit-parallel, with the register outputs and ports as inputs and the
# registered address drawn mostly from the plain registers' addresses, so that the selects are exercised. A net
# whose vector equals a term's, or its complement, is a candidate, which terms.py then proves.
import argparse
import random
import re
import sys

from terms import OUTPUTS, STOP, parse

WIDTH = 1 << 14


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = text.find("\n  cell", cell.end())
        body = text[cell.end(): end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function and "IQ" not in function.group(1) and "int_" not in function.group(1):
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
                functions[(cell.group(1), pin.group(1))] = compile(expression, "<function>", "eval")
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()
    functions = liberty_functions(args.liberty)
    instances, drivers = parse(args.netlist)
    print(f"search: {len(instances)} instances, {len(functions)} cell functions", flush=True)
    mask = (1 << WIDTH) - 1
    random.seed(1)

    def vector(probability=0.5):
        return sum(1 << bit for bit in range(WIDTH) if random.random() < probability)

    # Draw the registered address
    addresses = []
    for _ in range(WIDTH):
        draw = random.random()
        if draw < 0.5:
            addresses.append(random.randrange(8))
        elif draw < 0.7:
            addresses.append(0x010 + random.randrange(16))
        else:
            addresses.append(random.randrange(4096))

    def address_vector(predicate):
        return sum(1 << bit for bit, address in enumerate(addresses) if predicate(address))

    # Evaluate every net
    values = {"1'b0": 0, "1'b1": mask}
    for bit in range(12):
        values[f"\\u_reg_if.req_addr[{bit}]"] = address_vector(lambda address, bit=bit: (address >> bit) & 1)
    for net in drivers:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = vector()
                stack.pop()
                continue
            name, pin = drivers[current]
            cell, pins = instances[name]
            if STOP.search(cell) or (cell, pin) not in functions:
                values[current] = vector()
                stack.pop()
                continue
            inputs = [value for key, value in pins.items() if key not in OUTPUTS and value and value not in values]
            if inputs:
                stack.extend(inputs)
                continue
            levels = {key: values[value] for key, value in pins.items() if key not in OUTPUTS and value}
            values[current] = eval(functions[(cell, pin)], {}, {"v": levels}) & mask
            stack.pop()

    # Compare with the terms
    start = values["\\u_reg_if.start"]
    write = values["\\u_reg_if.req_write"]
    tap_valid = values[instances["\\u_tap_tx.tap_valid$_DFF_PP0_"][1]["Q"]]
    tap_ready = values["tap_ready"]
    terms = {
        "req_addr == 0x000": address_vector(lambda address: address == 0),
        "req_addr == 0x004": address_vector(lambda address: address == 4),
        "ID select": start & ~write & address_vector(lambda address: address == 0) & mask,
        "STATUS select": start & ~write & address_vector(lambda address: address == 4) & mask,
        "port_free": (~tap_valid | tap_ready) & mask,
    }
    found = {}
    for net, value in values.items():
        found.setdefault(value, []).append(net)
    for name, value in terms.items():
        same = sorted(found.get(value, []))
        inverse = sorted(found.get(~value & mask, []))
        print(f"search: {name:20s} carried by {' '.join(same) or '-'}; inverted by {' '.join(inverse) or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
