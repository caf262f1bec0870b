#!/usr/bin/env python3
import argparse
import re
import sys


def find_instance(text, name):
    escaped = re.escape("\\" + name) + r"\s"
    plain = r"(?<![\w\\$.])" + re.escape(name) + r"\s"
    pattern = re.compile(r"^\s*[\w$]+\s+(?:" + escaped + "|" + plain + r")\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        return None, len(matches)
    start = matches[0].end()
    end = text.find(";", start)
    return (start, end), 1


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one instance pin tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="hierarchical name as written, without the leading backslash")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    span, count = find_instance(text, args.instance)
    if span is None:
        sys.exit(f"{args.netlist}: instance {args.instance} found {count} times, expected once")
    start, end = span

    # the port list of one instance ends at its semicolon, and a connection never holds one
    pin = re.compile(r"\.\s*" + re.escape(args.pin) + r"\s*\(\s*([^()]*?)\s*\)")
    connections = list(pin.finditer(text, start, end))
    if len(connections) != 1:
        sys.exit(f"{args.netlist}: instance {args.instance} has no pin {args.pin}")
    connection = connections[0]

    tied = f".{args.pin}(1'b{args.value})"
    with open(args.output, "w") as target:
        target.write(text[:connection.start()] + tied + text[connection.end():])

    line = text.count("\n", 0, connection.start()) + 1
    print(f"{args.instance}/{args.pin}: {connection.group(1)} -> 1'b{args.value} (line {line})")


if __name__ == "__main__":
    main()
