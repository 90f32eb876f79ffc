import hashlib
import os
import re
import sys

# A stage's signature: the content of each input file, the files that a script sources, and the
# value of every environment variable that a script reads. Make reruns a stage only when its
# signature changes, never for a file's date.
ENV_NAME = re.compile(r"""::env\((\w+)\)|env\[["'](\w+)["']\]|\$env\((\w+)\)|os\.environ\[["'](\w+)["']\]""")
SOURCED = re.compile(r"""source\s+(flow/[\w./-]+)|tcl\(["']source\s+(flow/[\w./-]+)""")

files = []
names = set()
pending = list(sys.argv[1:])
while pending:
    path = pending.pop(0)
    if path in files:
        continue
    files.append(path)
    with open(path, "rb") as file:
        data = file.read()
    if path.endswith((".tcl", ".py", ".sdc")):
        text = data.decode(errors="replace")
        names.update(name for match in ENV_NAME.findall(text) for name in match if name)
        pending.extend(name for match in SOURCED.findall(text) for name in match if name)

for path in files:
    with open(path, "rb") as file:
        print(hashlib.sha256(file.read()).hexdigest(), path)
for name in sorted(names):
    if name in ("THREADS",):
        continue
    print(f"{name}={os.environ.get(name, '')}")
