#!/usr/bin/env python3
# =============================================================================
# pin_table.py : signal and clock pin shapes of a LEF abstract
# =============================================================================

import sys


def pins(lines):
    name = None
    use = None
    layer = None
    shapes = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name, use, layer = words[1], None, None
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and use in ("SIGNAL", "CLOCK"):
            shapes.setdefault(name, []).append((layer, *words[1:5]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py ABSTRACT.lef SOURCE")
    with open(sys.argv[1]) as abstract:
        shapes = pins(abstract)
    if not shapes:
        sys.exit("pin_table: no signal pin in %s" % sys.argv[1])
    print("# Signal pin shapes of %s, in um, written by scripts/pin_table.py" % sys.argv[2])
    for name in sorted(shapes):
        if len(shapes[name]) != 1:
            sys.exit("pin_table: pin %s has %d shapes" % (name, len(shapes[name])))
        print("%s\t%s\t%s\t%s\t%s\t%s" % (name, *shapes[name][0]))


if __name__ == "__main__":
    main()
