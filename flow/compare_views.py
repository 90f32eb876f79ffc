import sys

TOLERANCE = 1.0            # ps between a repair session and a fresh session of one corner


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


stage_file, *fresh_files = sys.argv[1:]
if not fresh_files:
    sys.exit("usage: compare_views.py STAGE.txt FRESH_CORNER.txt...")
stage = read(stage_file)
fresh = {}
for path in fresh_files:
    fresh.update(read(path))

failures = 0
for corner in ("slow", "fast"):
    for check in ("setup", "hold"):
        key = (corner, check)
        if key not in stage or key not in fresh:
            print(f"{corner} {check}: missing")
            failures += 1
            continue
        difference = fresh[key] - stage[key]
        verdict = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
        failures += verdict == "FAIL"
        print(f"{corner} {check}: stage {stage[key]:+.2f} ps, fresh {fresh[key]:+.2f} ps, "
              f"difference {difference:+.2f} ps {verdict}")
print(f"compare_views: {failures} figures differ by more than {TOLERANCE} ps")
sys.exit(1 if failures else 0)
