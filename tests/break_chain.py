"""Copy of a netlist with one scan chain broken"""
import argparse
import re
import sys


def chain_members(report, chain):
    members = []
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == str(chain):
                members.append(words[1].replace("\\", ""))
    return members


def instance_span(text, name):
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", re.MULTILINE)
    found = pattern.search(text)
    if not found:
        sys.exit(f"no instance {name}")
    end = text.index(");", found.end())
    return found.start(), end


def scan_input(text, span):
    found = re.compile(r"\.SCD\(([^()]*)\)").search(text, span[0], span[1])
    if not found:
        sys.exit("instance has no SCD connection")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("mode", choices=["cut", "swap"])
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=-1, help="flip-flop on the chain, middle by default")
    args = parser.parse_args()

    members = chain_members(args.report, args.chain)
    if len(members) < 3:
        sys.exit(f"chain {args.chain} has {len(members)} flip-flops")
    position = args.position if args.position >= 0 else len(members) // 2
    with open(args.netlist) as source:
        text = source.read()

    first = scan_input(text, instance_span(text, members[position]))
    if args.mode == "cut":
        edits = [(first, "1'b0")]
        print(f"chain {args.chain}: scan input of {members[position]} tied low")
    else:
        second = scan_input(text, instance_span(text, members[position + 1]))
        edits = [(first, second.group(1)), (second, first.group(1))]
        print(f"chain {args.chain}: {members[position]} and {members[position + 1]} exchange scan inputs")

    for match, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start(1)] + net + text[match.end(1):]
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
