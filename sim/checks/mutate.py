#!/usr/bin/env python3
# ============================================================================
# mutate.py : faulty copies of design files for check self-tests
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def replace(arguments):
    text = open(arguments.source).read()
    found = text.count(arguments.old)
    if found != 1:
        print(f"mutate: '{arguments.old}' occurs {found} times in {arguments.source}, not once", file=sys.stderr)
        return 2
    write(arguments.out, text.replace(arguments.old, arguments.new))
    print(f"mutate: {arguments.out} is {arguments.source} with '{arguments.old.strip()}' "
          f"replaced by '{arguments.new.strip()}'")
    return 0


def drop_line(arguments):
    lines = open(arguments.source).read().splitlines(keepends=True)
    matching = [index for index, line in enumerate(lines) if re.search(arguments.match, line)]
    if len(matching) < arguments.occurrence:
        print(f"mutate: '{arguments.match}' matches {len(matching)} lines of {arguments.source}", file=sys.stderr)
        return 2
    index = matching[arguments.occurrence - 1]
    dropped = lines.pop(index)
    write(arguments.out, "".join(lines))
    print(f"mutate: {arguments.out} is {arguments.source} without line {index + 1}: {dropped.strip()}")
    return 0


def statement_span(text, instance):
    """Start and end of the statement that instantiates instance."""
    name = re.escape("\\" + instance + " ") if not re.match(r"^\w+$", instance) else r"\b" + instance + r"\b"
    found = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if not found:
        raise KeyError(instance)
    return found.start(), text.index(";", found.end())


def swap_scan(arguments):
    # Swap the scan inputs of two flops in the middle of chains 0 and 1.
    chains = scan_chains.chains_of(arguments.source, arguments.top)
    first, second = chains[0], chains[1]
    if first.error or second.error or len(first.members) < 4 or len(second.members) < 4:
        print("mutate: chains 0 and 1 are not whole in the source netlist", file=sys.stderr)
        return 2
    text = open(arguments.source).read()
    picks = [first.members[len(first.members) // 2], second.members[len(second.members) // 3]]
    spans = sorted((statement_span(text, name), name) for name in picks)
    inputs = {}
    for (start, end), name in spans:
        inputs[name] = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    for (start, end), name in reversed(spans):
        other = picks[1] if name == picks[0] else picks[0]
        statement = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({inputs[other]})", text[start:end])
        text = text[:start] + statement + text[end:]
    write(arguments.out, text)
    print(f"mutate: {arguments.out} swaps the scan inputs of {picks[0]} (chain 0) and {picks[1]} (chain 1)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="write a faulty copy of a design file")
    commands = parser.add_subparsers(dest="command", required=True)
    text_edit = commands.add_parser("replace", help="replace one exact piece of text")
    text_edit.add_argument("source")
    text_edit.add_argument("out")
    text_edit.add_argument("--old", required=True)
    text_edit.add_argument("--new", default="")
    line_edit = commands.add_parser("drop-line", help="drop one line that matches a pattern")
    line_edit.add_argument("source")
    line_edit.add_argument("out")
    line_edit.add_argument("--match", required=True)
    line_edit.add_argument("--occurrence", type=int, default=1)
    scan = commands.add_parser("swap-scan", help="swap two scan links of a netlist")
    scan.add_argument("source")
    scan.add_argument("out")
    scan.add_argument("--top", default="mbx_port")
    arguments = parser.parse_args()
    if arguments.command == "replace":
        return replace(arguments)
    if arguments.command == "drop-line":
        return drop_line(arguments)
    return swap_scan(arguments)


if __name__ == "__main__":
    sys.exit(main())
