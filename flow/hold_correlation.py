#!/usr/bin/env python3
"""Hold slack of repair's estimate against the sign-off's, endpoint by endpoint"""

import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit("hold_correlation: FAIL %s line %d can't be read: %r" % (path, number, line))
            slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit("hold_correlation: FAIL %s holds no endpoint" % path)
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * (len(values) - 1)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--repair", required=True, help="endpoint slacks from repair's estimate, in ps")
    parser.add_argument("--signoff", required=True, help="endpoint slacks on the sign-off's parasitics, in ps")
    parser.add_argument("--reach", type=float, default=30.0, help="endpoints under this repair slack count, in ps")
    args = parser.parse_args()

    repair = read(args.repair)
    signoff = read(args.signoff)
    common = sorted(set(repair) & set(signoff))
    print("hold_correlation: %d endpoints at repair, %d at sign-off, %d in both" % (len(repair), len(signoff), len(common)))
    if len(common) < 0.9 * min(len(repair), len(signoff)):
        sys.exit("hold_correlation: FAIL fewer than 90%% of the endpoints match by name")

    # Sign-off minus repair: below 0, sign-off reads worse than repair estimated
    for label, names in (("all endpoints", common),
                         ("under %.0f ps at repair" % args.reach, [name for name in common if repair[name] < args.reach])):
        gaps = sorted(signoff[name] - repair[name] for name in names)
        if not gaps:
            sys.exit("hold_correlation: FAIL no endpoint %s" % label)
        print("hold_correlation: %-24s %5d  least %+6.1f  1%% %+6.1f  median %+6.1f  99%% %+6.1f ps" %
              (label, len(gaps), gaps[0], quantile(gaps, 0.01), quantile(gaps, 0.5), quantile(gaps, 0.99)))
    worst = min(common, key=lambda name: signoff[name])
    print("hold_correlation: worst at sign-off %.1f ps at %s (repair %.1f ps)" % (signoff[worst], worst, repair[worst]))


if __name__ == "__main__":
    main()
