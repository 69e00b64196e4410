#!/usr/bin/env python3

import argparse
import hashlib
import sys


def net_statements(lines):
    """Statements of the NETS section by net name, as (first line, last line) indices."""
    statements = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None and line.startswith("    - "):
            start = index
        if start is not None and line.rstrip().endswith(";"):
            name = lines[start].split()[1]
            statements[name] = (start, index)
            start = None
    return statements


def wiring(statement):
    """A net's routing as lines of path, point, via and rect, in the order of the DEF."""
    text = " ".join(statement)
    text = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    lines = []
    for path in text.split(" NEW "):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        lines.append(f"path {tokens[0]}")
        index, x, y = 1, None, None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = x if values[0] == "*" else values[0]
                y = y if values[1] == "*" else values[1]
                lines.append(" ".join(["point", x, y] + values[2:3]))
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                lines.append("rect " + " ".join(tokens[index + 2:end]))
                index = end + 1
            elif token in ("VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "MASK", "+"):
                raise ValueError(f"routing keyword {token} is not handled")
            else:
                lines.append(f"via {token}")
                index += 1
    return lines


def without_nets(lines, names):
    """The lines with the named nets' statements and the NETS count taken out."""
    statements = net_statements(lines)
    skip = set()
    for name in names:
        if name in statements:
            first, last = statements[name]
            skip.update(range(first, last + 1))
    return [line for index, line in enumerate(lines) if index not in skip and not line.startswith("NETS ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF of the edited database, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="the nets routed in that session, one a line")
    parser.add_argument("--changed", required=True, help="every net that the change touched, one a line")
    parser.add_argument("--base", required=True, help="DEF of the database before the change")
    parser.add_argument("--base-sha256", required=True, help="digest of the released DEF that the base must equal")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wires", help="write the changed nets' routing here, for the encoder of the next session")
    args = parser.parse_args()

    # the rebuilt base must be the released layout, or the new masks would not fit the wafers
    digest = hashlib.sha256(open(args.base, "rb").read()).hexdigest()
    if digest != args.base_sha256:
        sys.exit(f"FAIL  {args.base} is not the released layout: sha256 {digest}, released {args.base_sha256}")

    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    routed_names = [name for name in open(args.nets).read().split() if name]
    changed = [name for name in open(args.changed).read().split() if name]
    edited_nets = net_statements(edited)
    routed_nets = net_statements(routed)

    replacements = {}
    for name in routed_names:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"FAIL  changed net {name} is missing from a DEF")
        first, last = routed_nets[name]
        statement = routed[first:last + 1]
        if "+ ROUTED" not in "\n".join(statement):
            sys.exit(f"FAIL  changed net {name} was not routed")
        replacements[edited_nets[name][0]] = (edited_nets[name][1], statement)

    out = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, statement = replacements[index]
            out.extend(statement)
            index = last + 1
        else:
            out.append(edited[index])
            index += 1

    # everything but the changed nets must be the base's, line for line
    base = open(args.base).read().split("\n")
    kept = without_nets(out, changed)
    base_kept = without_nets(base, changed)
    if kept != base_kept:
        for index, (line, base_line) in enumerate(zip(kept, base_kept)):
            if line != base_line:
                print(f"first difference: '{base_line[:100]}' became '{line[:100]}'")
                break
        sys.exit(f"FAIL  the layout differs from the base outside the {len(changed)} changed nets")
    print(f"outside the changed nets the layout is the base's: {len(kept)} lines equal")
    open(args.out, "w").write("\n".join(out))
    if args.wires:
        spliced = net_statements(out)
        with open(args.wires, "w") as stream:
            for name in changed:
                first, last = spliced[name]
                stream.write(f"net {name}\n")
                stream.write("\n".join(wiring(out[first:last + 1])) + "\n")
    print(f"{len(routed_names)} routed nets spliced into {args.out}")


if __name__ == "__main__":
    main()
