import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_drift: {path}:{number}: unparsed line: {line.rstrip()}")
            slacks[fields[0]] = float(fields[1])
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Hold slack drift of the endpoints that two stages share.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--below", type=float, default=20.0, help="endpoints under this slack (ps) before")
    arguments = parser.parse_args()

    before = read_slacks(arguments.before)
    after = read_slacks(arguments.after)
    if not before or not after:
        sys.exit("hold_drift: an empty slack list")
    shared = sorted(name for name in before if name in after and before[name] < arguments.below)
    if not shared:
        sys.exit("hold_drift: no shared endpoint")
    drifts = sorted(after[name] - before[name] for name in shared)

    def quantile(share):
        return drifts[min(len(drifts) - 1, int(share * len(drifts)))]

    print(f"endpoints under {arguments.below:.1f} ps in {arguments.before}: "
          f"{sum(1 for value in before.values() if value < arguments.below)}, in both lists {len(shared)}")
    print(f"drift (after less before), ps: least {drifts[0]:.1f}, 1% {quantile(0.01):.1f}, "
          f"5% {quantile(0.05):.1f}, median {quantile(0.5):.1f}, 95% {quantile(0.95):.1f}, most {drifts[-1]:.1f}")
    worst = sorted(shared, key=lambda name: after[name] - before[name])[:5]
    for name in worst:
        print(f"  {name}: {before[name]:.1f} to {after[name]:.1f} ps")


main()
