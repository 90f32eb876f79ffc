"""Compare the signatures that scripts/stage_signatures.py writes with committed references.

    compare_signatures.py CURRENT REFERENCE [--changed CHANGED_REFERENCE SECTION...]

Every section of CURRENT must equal that of REFERENCE, line for line, except the sections named
after --changed: each of those must equal its section in CHANGED_REFERENCE and differ from
REFERENCE's, so that a section listed as changed which has come back to the reference fails too.
Lines that differ are printed as '< SECTION: LINE' (expected) and '> SECTION: LINE' (current).
Each file's first line is its header and is not compared.
"""
import sys


def read(path):
    sections = {}
    name = None
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines:
        sys.exit(f"compare_signatures: {path} is empty")
    for line in lines[1:]:
        if line.startswith("[") and line.endswith("]"):
            name = line[1:-1]
            if name in sections:
                sys.exit(f"compare_signatures: section {name} twice in {path}")
            sections[name] = []
        elif name is None:
            sys.exit(f"compare_signatures: line outside a section in {path}: {line}")
        else:
            sections[name].append(line)
    if not sections:
        sys.exit(f"compare_signatures: {path} has no section")
    return sections


arguments = sys.argv[1:]
changed_reference, changed = {}, []
if "--changed" in arguments:
    at = arguments.index("--changed")
    if len(arguments) < at + 3:
        sys.exit("compare_signatures: --changed needs a reference and at least one section")
    changed_reference = read(arguments[at + 1])
    changed = arguments[at + 2:]
    del arguments[at:]
if len(arguments) != 2:
    sys.exit("usage: compare_signatures.py CURRENT REFERENCE [--changed CHANGED_REFERENCE SECTION...]")
current, reference = read(arguments[0]), read(arguments[1])

failures = 0
for name in changed:
    if name not in changed_reference:
        print(f"compare_signatures: section {name} is listed as changed but not in {sys.argv[sys.argv.index('--changed') + 1]}")
        failures += 1
    elif reference.get(name) == changed_reference[name]:
        print(f"compare_signatures: section {name} is listed as changed but equals the reference")
        failures += 1
for name in sorted(set(current) | set(reference) | set(changed)):
    expected = changed_reference.get(name) if name in changed else reference.get(name)
    found = current.get(name)
    if expected == found:
        continue
    failures += 1
    if expected is None or found is None:
        print(f"compare_signatures: section {name} is {'missing from the current signatures' if found is None else 'new'}")
    for line in sorted(set(expected or []) - set(found or [])):
        print(f"< {name}: {line}")
    for line in sorted(set(found or []) - set(expected or [])):
        print(f"> {name}: {line}")
print(f"compare_signatures: {len(current)} sections, {len(changed)} listed as changed since the reference, "
      + (f"{failures} differ" if failures else "all as expected"))
sys.exit(1 if failures else 0)
