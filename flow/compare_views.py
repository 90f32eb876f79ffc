"""Compare a repair session's func slack with fresh sessions of one corner on the same database.

    compare_views.py STAGE.txt FRESH_CORNER.txt... [--listed PENDING KEY]

Each figure whose fresh value lies more than TOLERANCE from the stage's fails. With --listed, the
row KEY of the project's pending list may name misses, each as "CORNER CHECK stage S fresh F" with
the figures to two decimals. A failure named there with both of its figures is a listed miss: it
is printed as a failure, and it alone does not fail the comparison. A failure not named there, a
named miss whose figures differ from this run's, or a named figure that passes, fails it, so the
row always states what the last run found.
"""
import re
import sys

TOLERANCE = 1.0            # ps between a repair session and a fresh session of one corner
MISS = re.compile(r"\b(slow|fast) (setup|hold) stage ([+-]\d+\.\d\d) fresh ([+-]\d+\.\d\d)\b")


def read(path):
    figures = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5 or fields[1] != "setup" or fields[3] != "hold":
                sys.exit(f"compare_views: bad line in {path}: {line.strip()}")
            figures[(fields[0], "setup")] = float(fields[2])
            figures[(fields[0], "hold")] = float(fields[4])
    return figures


def read_listed(path, key):
    """The misses that the row KEY of the pending list names, as {(corner, check): (stage, fresh)}"""
    listed = {}
    rows = 0
    with open(path) as file:
        for line in file:
            fields = line.split(None, 1)
            if not fields or fields[0] != key:
                continue
            rows += 1
            reason = fields[1] if len(fields) > 1 else ""
            for corner, check, stage, fresh in MISS.findall(reason):
                if (corner, check) in listed:
                    sys.exit(f"compare_views: {corner} {check} named twice in row {key} of {path}")
                listed[(corner, check)] = (stage, fresh)
            if not MISS.search(reason):
                sys.exit(f"compare_views: row {key} of {path} names no miss as 'CORNER CHECK stage S fresh F'")
    if rows > 1:
        sys.exit(f"compare_views: {rows} rows {key} in {path}")
    return listed


arguments = sys.argv[1:]
listed = {}
source = None
if "--listed" in arguments:
    at = arguments.index("--listed")
    if len(arguments) < at + 3:
        sys.exit("usage: compare_views.py STAGE.txt FRESH_CORNER.txt... [--listed PENDING KEY]")
    pending, key = arguments[at + 1:at + 3]
    del arguments[at:at + 3]
    listed = read_listed(pending, key)
    source = f"row {key} of {pending}"
if len(arguments) < 2:
    sys.exit("usage: compare_views.py STAGE.txt FRESH_CORNER.txt... [--listed PENDING KEY]")
stage_file, *fresh_files = arguments
stage = read(stage_file)
fresh = {}
for path in fresh_files:
    fresh.update(read(path))

failures = 0              # figures that fail the comparison: over the bound and not listed, or listed wrongly
over = 0                  # figures more than TOLERANCE apart
listed_misses = 0
for corner in ("slow", "fast"):
    for check in ("setup", "hold"):
        key = (corner, check)
        if key not in stage or key not in fresh:
            print(f"{corner} {check}: missing")
            failures += 1
            continue
        difference = fresh[key] - stage[key]
        verdict = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
        over += verdict == "FAIL"
        figures = (f"{stage[key]:+.2f}", f"{fresh[key]:+.2f}")
        note = ""
        if key in listed:
            if verdict == "FAIL" and listed[key] == figures:
                note = ", a listed miss"
                listed_misses += 1
            else:
                note = (f", but {source} names it at stage {listed[key][0]} fresh {listed[key][1]}"
                        f" as a miss: the row is out of date")
                failures += 1
        elif verdict == "FAIL":
            failures += 1
        print(f"{corner} {check}: stage {figures[0]} ps, fresh {figures[1]} ps, "
              f"difference {difference:+.2f} ps {verdict}{note}")
print(f"compare_views: {over} figures differ by more than {TOLERANCE} ps"
      + (f", {listed_misses} of them listed misses in {source}" if listed_misses else "")
      + (f"; {failures} figure{'s' if failures != 1 else ''} fail{'' if failures != 1 else 's'}" if failures else "; the comparison passes"
         + (" with its listed misses" if listed_misses else "")))
sys.exit(1 if failures else 0)
