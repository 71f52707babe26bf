#!/usr/bin/env python3
# ============================================================================
# scale_spef.py
# Corner copy of an extracted SPEF with every capacitance scaled
# ============================================================================
"""Write a copy of a SPEF file with its capacitances multiplied by a factor.

Usage: scale_spef.py IN.spef OUT.spef FACTOR

The extraction rules of the platform are nominal only, and the slow and fast
corners take their capacitance times a factor (max and min RC). Each net's
total in its *D_NET line and every entry of its *CAP section, to ground and
coupling alike, is scaled; resistances, names and connections are copied as
they are. A line that the script does not know inside a section stops it.
"""

import sys


def scale_value(text, factor):
    return "%.6g" % (float(text) * factor)


def scale(source, target, factor):
    section = None
    nets = 0
    with open(source) as inp, open(target, "w") as out:
        for number, line in enumerate(inp, 1):
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3:
                        raise ValueError("%s:%d: *D_NET line without a total" % (source, number))
                    words[2] = scale_value(words[2], factor)
                    line = " ".join(words) + "\n"
                    nets += 1
                    section = "net"
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword in ("*CONN", "*RES", "*INDUC"):
                    section = "other"
                elif keyword == "*END":
                    section = None
                elif keyword == "*C_UNIT" and section is None:
                    pass
                elif section == "cap":
                    raise ValueError("%s:%d: unexpected %s in a *CAP section" % (source, number, keyword))
            elif section == "cap" and words:
                if len(words) not in (3, 4):
                    raise ValueError("%s:%d: a *CAP entry needs 3 or 4 fields: %s" % (source, number, line.strip()))
                words[-1] = scale_value(words[-1], factor)
                line = " ".join(words) + "\n"
            out.write(line)
    if nets == 0:
        raise ValueError("%s has no *D_NET" % source)
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    factor = float(sys.argv[3])
    if not 0.5 < factor < 2.0:
        sys.exit("scale_spef.py: factor %s is out of range" % sys.argv[3])
    nets = scale(sys.argv[1], sys.argv[2], factor)
    print("scale_spef.py: %d nets of %s scaled by %s into %s" % (nets, sys.argv[1], sys.argv[3], sys.argv[2]))


if __name__ == "__main__":
    main()
