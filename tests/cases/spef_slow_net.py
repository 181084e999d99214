#!/usr/bin/env python3
"""Copy of a SPEF with one net made slow"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    parser.add_argument("--net", default="fft_valid")
    parser.add_argument("--factor", type=float, default=100.0)
    args = parser.parse_args()

    # Scale the ground capacitance and the resistance of the net, so that its wire alone takes several ns
    index = None
    section = None
    scaled = 0
    with open(args.spef_in) as source, open(args.spef_out, "w") as target:
        for line in source:
            fields = line.split()
            if index is None and len(fields) == 2 and fields[1] == args.net and fields[0].startswith("*"):
                index = fields[0]
            if fields[:1] == ["*D_NET"]:
                section = "net" if fields[1] in (index, args.net) else None
                if section:
                    line = "*D_NET %s %g\n" % (fields[1], float(fields[2]) * args.factor)
            elif section and fields[:1] in (["*CAP"], ["*RES"]):
                section = fields[0]
            elif section and fields[:1] == ["*END"]:
                section = None
            elif section == "*CAP" and len(fields) == 3:
                line = "%s %s %g\n" % (fields[0], fields[1], float(fields[2]) * args.factor)
                scaled += 1
            elif section == "*RES" and len(fields) == 4:
                line = "%s %s %s %g\n" % (fields[0], fields[1], fields[2], float(fields[3]) * args.factor)
                scaled += 1
            target.write(line)
    if not scaled:
        print("spef_slow_net: no net %s in %s" % (args.net, args.spef_in))
        return 2
    print("spef_slow_net: %d values of net %s scaled by %g into %s" % (scaled, args.net, args.factor, args.spef_out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
