"""Compare view-based and flat slack per boundary key (tile output into the
top by top endpoint, top into a tile by tile port)."""
import sys


def load(path):
    slacks = {}
    for line in open(path):
        key, slack, start, end = line.rstrip("\n").split("\t")
        slack = float(slack)
        if key not in slacks or slack < slacks[key][0]:
            slacks[key] = (slack, start, end)
    return slacks


view_file, flat_file = sys.argv[1], sys.argv[2]
count = int(sys.argv[3]) if len(sys.argv) > 3 else 100
prefix = sys.argv[4] if len(sys.argv) > 4 else ""
view, flat = load(view_file), load(flat_file)
view = {key: value for key, value in view.items() if key.startswith(prefix)}
ranked = sorted(view.items(), key=lambda item: item[1][0])[:count]
worse = []
missing = 0
print(f"{'key':60s} {'view':>8s} {'flat':>8s} {'view-flat':>9s}")
for key, (slack, start, end) in ranked:
    if key not in flat:
        missing += 1
        print(f"{key:60s} {slack:8.2f} {'-':>8s}")
        continue
    difference = slack - flat[key][0]
    worse.append(difference)
    print(f"{key:60s} {slack:8.2f} {flat[key][0]:8.2f} {difference:9.2f}")
over = [d for d in worse if d > 1.0]
print(f"\n{len(ranked)} worst view keys, {len(worse)} matched, {missing} not in flat list; "
      f"view-flat max {max(worse):.2f} min {min(worse):.2f} mean {sum(worse)/len(worse):.2f}; "
      f"{len(over)} over 1 ps")
print(f"worst view {ranked[0][1][0]:.2f}, worst flat among keys {min(v[0] for v in flat.values()):.2f}")
