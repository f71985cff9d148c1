#!/usr/bin/env python3
"""Probe (runs/clock_trials_1.rst, signal slew): compares two outputs of slew_dump.tcl, the global
route's and the extraction's, on standard-cell input pins (macro pins left out).

Usage: slew_ratio.py GRT_TSV FINAL_TSV
"""
import sys


def read(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            net, pin, slew = line.rstrip("\n").split("\t")
            if "u_macro" not in pin:
                pins[pin] = (net, float(slew))
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    grt, final = read(sys.argv[1]), read(sys.argv[2])
    if not grt or not final:
        sys.exit("slew_ratio: an input has no pins")
    for target in (240, 280, 320):
        print(f"over {target} ps: global route {sum(s > target for _, s in grt.values())} pins, "
              f"extraction {sum(s > target for _, s in final.values())} pins")
    ratios = sorted(((final[p][1] / s, p, n, s, final[p][1]) for p, (n, s) in grt.items() if p in final),
                    reverse=True)
    print(f"pins listed (over 150 ps) in both: {len(ratios)}")
    for ratio, pin, net, before, after in ratios[:5]:
        print(f"ratio {ratio:.3f}: {pin} ({net}) {before:.1f} ps on the global route, {after:.1f} ps extracted")
    worst = max(final.items(), key=lambda item: item[1][1])
    print(f"worst extracted: {worst[0]} ({worst[1][0]}) {worst[1][1]:.1f} ps, "
          f"global route {grt.get(worst[0], ('', float('nan')))[1]:.1f} ps")


if __name__ == "__main__":
    main()
