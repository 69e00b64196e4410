#!/usr/bin/env python3
"""Copy of a routed DEF with one SRAM's clock buffer fed from a clock gate's output."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", default="u_holefill.u_h0.u_macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    gate = re.search(r"^\s*-\s+(\S+)\s+sg13g2_slgcp_1\b", components, re.M)
    if gate is None:
        raise SystemExit("no clock gate in %s" % args.def_path)
    gate = gate.group(1)

    start = text.index("\nNETS")
    end = text.index("\nEND NETS")
    nets = text[start:end].split("\n    - ")

    # the SRAM clock pin's driver, then the net that feeds that driver
    driver = None
    for net in nets:
        if "( %s A_CLK )" % args.macro in net:
            driver = re.search(r"\( (\S+) X \)", net)
    if driver is None:
        raise SystemExit("no buffer drives %s/A_CLK" % args.macro)
    load = "( %s A )" % driver.group(1)

    moved = 0
    for index, net in enumerate(nets):
        if load in net:
            nets[index] = net.replace(" " + load, "")
            moved += 1
        elif "( %s GCLK )" % gate in net:
            first_line, rest = net.split("\n", 1) if "\n" in net else (net, "")
            nets[index] = first_line.replace("( %s GCLK )" % gate, "( %s GCLK ) %s" % (gate, load)) \
                + ("\n" + rest if rest else "")
            moved += 1
    if moved != 2:
        raise SystemExit("could not move %s onto %s/GCLK" % (load, gate))

    with open(args.out, "w") as out:
        out.write(text[:start] + "\n    - ".join(nets) + text[end:])
    print("%s now behind %s" % (driver.group(1), gate))


if __name__ == "__main__":
    main()
