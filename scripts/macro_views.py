import re
import sys

# The kit's SRAM views carry placeholder clock-pin power. Static IR takes 2.5 mW for each macro
# instead, which sign-off adds itself, so these copies keep every timing arc and drop the power.
POWER_GROUP = re.compile(r"^\s*(internal_power|leakage_power)\s*\(")


def strip(text):
    lines = text.splitlines(keepends=True)
    kept = []
    depth = 0
    removed = 0
    for line in lines:
        if depth == 0 and POWER_GROUP.match(line):
            depth = line.count("{") - line.count("}")
            removed += 1
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(re.sub(r"^(\s*cell_leakage_power\s*:\s*)[^;]*;", r"\g<1>0;", line))
    if depth != 0:
        raise ValueError("unbalanced braces in a power group")
    return "".join(kept), removed


source, target = sys.argv[1:3]
with open(source) as file:
    text, removed = strip(file.read())
if removed == 0 or "internal_power" in text:
    sys.exit(f"macro_views: {source} left {removed} power groups out, expected at least one and none left")
with open(target, "w") as file:
    file.write(text)
print(f"macro_views: {target}, {removed} power groups left out")
