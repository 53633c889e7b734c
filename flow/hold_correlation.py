#!/usr/bin/env python3
"""Hold slack of the flow's own timing against the sign-off's, endpoint by endpoint"""

import argparse
import sys

# Endpoint kinds, in the order of the table
KINDS = ["scan SI", "D", "memory", "slice pin", "port", "other"]


def read(path):
    slacks = {}
    masters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) not in (2, 3):
                sys.exit("hold_correlation: FAIL %s line %d can't be read: %r" % (path, number, line))
            try:
                slacks[words[0]] = float(words[1])
            except ValueError:
                sys.exit("hold_correlation: FAIL %s line %d has no slack: %r" % (path, number, line))
            if len(words) == 3:
                masters[words[0]] = words[2]
    if not slacks:
        sys.exit("hold_correlation: FAIL %s holds no endpoint" % path)
    return slacks, masters


def kind(name, master, memory, block):
    pin = name.rsplit("/", 1)[-1]
    if master == "port":
        return "port"
    if master == memory:
        return "memory"
    if master == block:
        return "slice pin"
    if pin == "SI":
        return "scan SI"
    if pin == "D":
        return "D"
    return "other"


def quantile(values, share):
    return values[min(len(values) - 1, int(share * (len(values) - 1)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", "--repair", dest="flow", required=True,
                        help="endpoint slacks on the flow's parasitics, in ps")
    parser.add_argument("--signoff", required=True, help="endpoint slacks on the sign-off's parasitics, in ps")
    parser.add_argument("--label", default="repair", help="name of the flow's figure in the report")
    parser.add_argument("--reach", type=float, default=30.0, help="endpoints under this flow slack count, in ps")
    parser.add_argument("--memory", default="fakeregfile_128x64", help="master of the memories")
    parser.add_argument("--block", default="lodos_slice", help="master of the hardened blocks")
    parser.add_argument("--name", default="", help="title of the table by endpoint kind")
    args = parser.parse_args()

    flow, masters = read(args.flow)
    signoff, signoff_masters = read(args.signoff)
    masters.update(signoff_masters)
    common = sorted(set(flow) & set(signoff))
    print("hold_correlation: %d endpoints at %s, %d at sign-off, %d in both" %
          (len(flow), args.label, len(signoff), len(common)))
    if len(common) < 0.9 * min(len(flow), len(signoff)):
        sys.exit("hold_correlation: FAIL fewer than 90% of the endpoints match by name")

    # Sign-off minus the flow: below 0, sign-off reads worse than the flow estimated
    for label, names in (("all endpoints", common),
                         ("under %.0f ps at %s" % (args.reach, args.label),
                          [name for name in common if flow[name] < args.reach])):
        gaps = sorted(signoff[name] - flow[name] for name in names)
        if not gaps:
            sys.exit("hold_correlation: FAIL no endpoint %s" % label)
        print("hold_correlation: %-24s %5d  least %+6.1f  1%% %+6.1f  median %+6.1f  99%% %+6.1f ps" %
              (label, len(gaps), gaps[0], quantile(gaps, 0.01), quantile(gaps, 0.5), quantile(gaps, 0.99)))
    worst = min(common, key=lambda name: signoff[name])
    print("hold_correlation: worst at sign-off %.1f ps at %s (%s %.1f ps)" % (signoff[worst], worst, args.label, flow[worst]))

    # Gap by endpoint kind: the flow's slack less the sign-off's, above 0 where sign-off reads worse
    if not masters:
        return 0
    unknown = [name for name in common if name not in masters]
    if unknown:
        sys.exit("hold_correlation: FAIL %d endpoints have no master, such as %s" % (len(unknown), unknown[0]))
    groups = {label: [] for label in KINDS}
    for name in common:
        groups[kind(name, masters[name], args.memory, args.block)].append(name)
    groups["all"] = common
    reach = "under %.0f ps" % args.reach
    rule = "=========  ============  =====  =======  ======  " + "=" * 60
    lines = [rule, "Endpoints  Set           Count  Largest  99%     Endpoint of the largest gap",
             "                                 gap ps   ps", rule]
    for label in KINDS + ["all"]:
        if not groups[label]:
            continue
        for subset, names in (("all", groups[label]), (reach, [name for name in groups[label] if flow[name] < args.reach])):
            if not names:
                lines.append("%-9s  %-12s  %5d  %7s  %6s" % (label, subset, 0, "-", "-"))
                continue
            gaps = sorted((flow[name] - signoff[name], name) for name in names)
            largest, end = gaps[-1]
            lines.append("%-9s  %-12s  %5d  %+7.1f  %+6.1f  ``%s``" %
                         (label, subset, len(gaps), largest,
                          quantile([gap for gap, _ in gaps], 0.99), end))
    lines.append(rule)
    if args.name:
        lines = [".. table:: " + args.name, ""] + ["   " + line for line in lines]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
