#!/usr/bin/env python3

import re
import sys

# Names that the launcher passes or sets
launcher = open(sys.argv[1]).read()
passed = set(re.findall(r"\b([A-Z][A-Z0-9_]*)=", launcher.split("vars=(", 1)[1].split(")", 1)[0]))
loop = re.search(r"for name in (.*?); do", launcher, re.S)
if loop is None:
    sys.exit(f"{sys.argv[1]}: no list of passed variables")
passed |= set(loop.group(1).replace("\\", " ").split())

# Names that the scripts read, less those that a script sets for the
# sessions that it starts itself
missing = {}
for path in sys.argv[2:]:
    text = open(path).read()
    read = set(re.findall(r"::env\(([A-Za-z_][A-Za-z0-9_]*)\)", text))
    read -= set(re.findall(r"set ::env\(([A-Za-z_][A-Za-z0-9_]*)\)", text))
    if re.search(r"\bexec (openroad|env)\b", text):
        # A script that starts sessions of its own hands them names as
        # words (NAME value) or assignments (NAME=value)
        read -= set(re.findall(r"(?<![(A-Za-z0-9_])([A-Z][A-Z0-9_]*)(?:=| \$)", text))
    for name in sorted(read - passed):
        missing.setdefault(name, []).append(path)

for name, paths in sorted(missing.items()):
    print(f"variable {name} is read by {' '.join(paths)} but flow/openroad.sh does not pass it")
print(f"{len(passed)} variables passed, {len(missing)} read and not passed, {len(sys.argv) - 2} scripts read")
sys.exit(1 if missing else 0)
