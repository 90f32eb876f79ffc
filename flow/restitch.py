import collections
import sys

# A change of leaf costs more than any wire inside a chain, so no reordering step adds one
LEAF_PENALTY = 10000.0
WINDOW = 400               # farthest partner, in chain positions, that the 2-opt pass tries
ARRIVAL_WEIGHT = 2.0       # um of SI wire worth one ps of shift hold slack, in the weighted order
ORDERS = ("distance", "arrival", "weighted")


def fail(message):
    print(f"restitch: {message}")
    sys.exit(1)


class Flop:
    def __init__(self, fields):
        self.name = fields[2]
        self.leaf = fields[3]
        self.qn = (float(fields[4]), float(fields[5]))
        self.si = (float(fields[6]), float(fields[7]))
        self.centre = ((self.qn[0] + self.si[0]) / 2, (self.qn[1] + self.si[1]) / 2)
        self.arrival = float(fields[8])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cost(a, b):
    return distance(a.centre, b.centre) + (LEAF_PENALTY if a.leaf != b.leaf else 0.0)


def measure(order):
    wire = sum(distance(a.qn, b.si) for a, b in zip(order, order[1:]))
    across = sum(a.leaf != b.leaf for a, b in zip(order, order[1:]))
    uphill = sum(max(0.0, b.arrival - a.arrival) for a, b in zip(order, order[1:]) if a.leaf != b.leaf)
    return wire, across, uphill


def nearest_path(items, start, end, length):
    """Visit the items from start by nearest neighbour, ending on end when it is given."""
    left = [item for item in items if item is not start and item is not end]
    path = [start]
    while left:
        here = path[-1]
        best = min(range(len(left)), key=lambda index: length(here, left[index]))
        path.append(left.pop(best))
    if end is not None and end is not start:
        path.append(end)
    return path


def two_opt(path, length):
    """Reverse inner stretches while that shortens the path. Both ends stay in place."""
    improved = True
    while improved:
        improved = False
        for i in range(1, len(path) - 2):
            for j in range(i + 1, min(len(path) - 1, i + WINDOW)):
                before = length(path[i - 1], path[i]) + length(path[j], path[j + 1])
                after = length(path[i - 1], path[j]) + length(path[i], path[j + 1])
                if after < before - 1e-6:
                    path[i:j + 1] = reversed(path[i:j + 1])
                    improved = True
    return path


# LEAF GROUPS
# The first and last flops stay at the ends, so the scan ports and their buffers are untouched.
# When both lie on one leaf, the last flop is a group of its own.
class Group:
    def __init__(self):
        self.flops = []

    def centroid(self):
        return (sum(flop.centre[0] for flop in self.flops) / len(self.flops),
                sum(flop.centre[1] for flop in self.flops) / len(self.flops))

    def arrival(self):
        return sum(flop.arrival for flop in self.flops) / len(self.flops)


def centre_distance(a, b):
    return distance(a.centre, b.centre)


# A shift connection loses hold slack when it launches from a leaf clocked earlier than the one
# that captures. The weighted order charges that difference against the wire.
def weighted_distance(a, b):
    return distance(a.centre, b.centre) + ARRIVAL_WEIGHT * max(0.0, b.late - a.late)


def within_leaves(order):
    """Shorten each stretch of one leaf, so that the order of leaves stays as it is."""
    result = []
    start = 0
    for end in range(1, len(order) + 1):
        if end == len(order) or order[end].leaf != order[start].leaf:
            stretch = order[start:end]
            if len(stretch) > 3:
                stretch = two_opt(stretch, centre_distance)
            result.extend(stretch)
            start = end
    return result


def order_chain(flops, mode):
    first, last = flops[0], flops[-1]
    groups = collections.OrderedDict()
    for flop in flops:
        key = flop.leaf if flop is not last or last.leaf != first.leaf else None
        groups.setdefault(key, Group()).flops.append(flop)
    start = groups[first.leaf]
    end = groups[None] if last.leaf == first.leaf else groups[last.leaf]
    for group in groups.values():
        group.centre = group.centroid()
        group.late = group.arrival()

    # LEAF ORDER
    if mode == "distance":
        sequence = nearest_path(list(groups.values()), start, end, centre_distance)
        sequence = two_opt(sequence, centre_distance)
    elif mode == "arrival":
        inner = [group for group in groups.values() if group is not start and group is not end]
        sequence = [start] + sorted(inner, key=lambda group: -group.late) + ([end] if end is not start else [])
    else:
        sequence = nearest_path(list(groups.values()), start, end, weighted_distance)

    # FLOPS INSIDE EACH LEAF
    # Each leaf is entered at the flop nearest the previous QN and left by nearest neighbour
    order = []
    for group in sequence:
        if group is start:
            order.extend(nearest_path(group.flops, first, None, centre_distance))
            continue
        candidates = [flop for flop in group.flops if flop is not last or len(group.flops) == 1]
        entry = min(candidates, key=lambda flop: distance(order[-1].qn, flop.si))
        finish = last if group is end else None
        order.extend(nearest_path(group.flops, entry, finish, centre_distance))

    # The pass runs on the whole chain with the leaf penalty, so it can trade entry and exit flops.
    # Reversing a stretch of leaves would turn their clock order round, so the other orders keep
    # the pass inside each leaf.
    if mode == "distance":
        return two_opt(order, cost)
    return within_leaves(order)


# INPUT
if len(sys.argv) != 4 or sys.argv[1] not in ORDERS:
    fail(f"usage: restitch.py {'|'.join(ORDERS)} FLOPS.txt ORDER.txt")
mode, source, target = sys.argv[1:4]
chains = collections.OrderedDict()
with open(source) as table:
    for line in table:
        fields = line.split()
        if len(fields) != 9:
            fail(f"bad line in {source}: {line.strip()}")
        chains.setdefault(int(fields[0]), []).append(Flop(fields))
if not chains:
    fail(f"no flops in {source}")

# ORDER AND FIGURES
totals = [0.0, 0, 0.0, 0.0, 0, 0.0]
with open(target, "w") as out:
    for index, flops in chains.items():
        order = order_chain(flops, mode) if len(flops) > 2 else list(flops)
        if sorted(flop.name for flop in order) != sorted(flop.name for flop in flops):
            fail(f"chain {index} lost or gained flops")
        if order[0] is not flops[0] or order[-1] is not flops[-1]:
            fail(f"chain {index} changed its end flops")
        for flop in order:
            out.write(f"{index} {flop.name}\n")
        before = measure(flops)
        after = measure(order)
        leaves = len({flop.leaf for flop in flops})
        print(f"restitch: chain {index} has {len(flops)} flops on {leaves} leaves, "
              f"SI wire {before[0]:.1f} um to {after[0]:.1f} um, "
              f"across leaves {before[1]} to {after[1]}, uphill {before[2]:.0f} ps to {after[2]:.0f} ps")
        for slot, value in enumerate(before + after):
            totals[slot] += value
print(f"restitch: all chains in {mode} order, SI wire {totals[0]:.1f} um to {totals[3]:.1f} um, "
      f"across leaves {totals[1]} to {totals[4]}, uphill {totals[2]:.0f} ps to {totals[5]:.0f} ps")
