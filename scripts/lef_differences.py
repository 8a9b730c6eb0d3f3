#!/usr/bin/env python3
# =============================================================================
# lef_differences.py : pin by pin differences of two LEF abstracts
# =============================================================================

import sys

FIELDS = ("DIRECTION", "USE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "LAYER", "RECT")


def pins(path):
    found = {}
    name = None
    with open(path) as abstract:
        for line in abstract:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                found[name] = {}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] in FIELDS:
                value = " ".join(words[1:]).rstrip(" ;")
                found[name][words[0]] = found[name].get(words[0], ()) + (value,)
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: lef_differences.py OLD.lef NEW.lef OLD_NAME NEW_NAME")
    old, new = pins(sys.argv[1]), pins(sys.argv[2])
    if not old or not new:
        sys.exit("lef_differences: no pin read")
    print("# Pins of the %s abstract that differ from the %s abstract, written by" % (sys.argv[4], sys.argv[3]))
    print("# scripts/lef_differences.py: pin, field, %s value, %s value" % (sys.argv[3], sys.argv[4]))
    for name in sorted(set(old) | set(new)):
        before, after = old.get(name), new.get(name)
        if before is None or after is None:
            print("%s\tpin\t%s\t%s" % (name, "present" if before else "absent", "present" if after else "absent"))
            continue
        for field in FIELDS:
            if before.get(field) != after.get(field):
                print("%s\t%s\t%s\t%s" % (name, field, "; ".join(before.get(field, ("-",))),
                                          "; ".join(after.get(field, ("-",)))))


if __name__ == "__main__":
    main()
