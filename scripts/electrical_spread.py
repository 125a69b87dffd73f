"""Spread of sign-off's pin capacitance and slew over the flow's, on one database."""
import sys
from pathlib import Path

# Loads below these are left out of the upper figures, where a small absolute difference is a
# large ratio that no limit is near.
FLOORS = {"capacitance": 0.1, "slew": 0.3}


def read(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"electrical_spread: FAIL {path}:{number} unparsed: {line!r}")
        check, pin, value = fields
        values[(check, pin)] = float(value)
    if not values:
        sys.exit(f"electrical_spread: FAIL {path} holds no pins")
    return values


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main(folder, corners):
    rows = []
    for corner in corners:
        flow = read(Path(folder) / f"flow_{corner}.tsv")
        signoff = read(Path(folder) / f"signoff_{corner}.tsv")
        missing = set(flow) ^ set(signoff)
        if missing:
            sys.exit(f"electrical_spread: FAIL {len(missing)} pins in one list only, e.g. {sorted(missing)[:3]}")
        for check, floor in FLOORS.items():
            pins = [key for key in flow if key[0] == check and flow[key] >= floor]
            if not pins:
                sys.exit(f"electrical_spread: FAIL no {check} at or above {floor} at {corner}")
            ratios = [signoff[key] / flow[key] - 1 for key in pins]
            worst = max(pins, key=lambda key: signoff[key] / flow[key])
            rows.append((corner, check, len(pins), 100 * min(ratios), 100 * quantile(ratios, 0.5),
                         100 * quantile(ratios, 0.99), 100 * max(ratios), worst[1]))
    print(f"{'corner':6} {'check':11} {'pins':>6} {'min %':>7} {'median %':>8} {'99th %':>7} {'max %':>7}  worst pin")
    for corner, check, count, low, middle, upper, high, pin in rows:
        print(f"{corner:6} {check:11} {count:6d} {low:7.2f} {middle:8.2f} {upper:7.2f} {high:7.2f}  {pin}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
