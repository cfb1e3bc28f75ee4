#!/usr/bin/env python3
"""Cut one instance's subtree out of Verilator's SAIF, named as OpenSTA's read_saif looks names up."""
import argparse
import re
import sys

# OpenSTA's SAIF scanner reads a name only in this form, and finds instances by their names with the
# brackets escaped, as OpenROAD stores them.
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
HEADER = ("(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER", "(TIMESCALE", "(DURATION")


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path in the trace, levels separated by /")
    parser.add_argument("--name", required=True, help="the scope's name in the output")
    parser.add_argument("--depth", type=int, default=1,
                        help="instance levels kept below the scope; cells of a flat netlist are one level down")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    target = args.scope.split("/")
    header = []
    kinds = []
    path = []
    inside = None
    skipped = None
    body = []
    nets = 0
    dropped = 0
    with open(args.saif) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("//") or text == "(SAIFILE":
                continue
            if text.startswith(HEADER):
                header.append(text)
                continue

            # nesting
            if text.startswith("(INSTANCE "):
                name = text.split(None, 1)[1]
                kinds.append("instance")
                path.append(name)
                if skipped is not None:
                    continue
                if inside is None and path == target:
                    inside = len(kinds)
                    body.append(f"(INSTANCE {args.name}")
                elif inside is not None:
                    if len(kinds) - inside > args.depth:
                        skipped = len(kinds)
                    elif NAME.match(name):
                        body.append(f"(INSTANCE {escaped(name)}")
                    else:
                        skipped = len(kinds)
                        dropped += 1
                continue
            if text == "(NET":
                kinds.append("net")
                if inside is not None and skipped is None:
                    body.append(text)
                continue
            if text == ")":
                if not kinds:
                    continue
                if inside is not None and skipped is None:
                    body.append(")")
                if skipped == len(kinds):
                    skipped = None
                if inside == len(kinds):
                    inside = None
                if kinds.pop() == "instance":
                    path.pop()
                continue

            # one net's durations
            match = re.match(r"\((\S+) (\(T0 .*\))\)$", text)
            if not match or not kinds or kinds[-1] != "net":
                sys.exit(f"saif_scope: {args.saif} line {number} not understood: {text}")
            if inside is None or skipped is not None:
                continue
            if NAME.match(match.group(1)):
                body.append(line.rstrip("\n").strip())
                nets += 1
            else:
                dropped += 1

    if kinds:
        sys.exit(f"saif_scope: {args.saif} ends inside an open group")
    if not body:
        sys.exit(f"saif_scope: {args.saif} has no scope {args.scope}")
    if not any(item.startswith("(DURATION") for item in header):
        sys.exit(f"saif_scope: {args.saif} gives no duration")
    with open(args.out, "w") as out:
        out.write(f"// {args.scope} of {args.saif}, written by scripts/ir/saif_scope.py\n(SAIFILE\n")
        out.write("\n".join(header + body) + "\n)\n")
    print(f"saif_scope: {nets} nets under {args.scope}, {dropped} names that OpenSTA cannot read left out")


if __name__ == "__main__":
    main()
