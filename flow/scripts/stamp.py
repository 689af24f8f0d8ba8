#!/usr/bin/env python3
"""Write a stage's input stamp: one content hash per input, rewritten only when one of them changes."""
import hashlib
import os
import sys

stamp = sys.argv[1]
lines = []
for name in sys.argv[2:]:
    if os.path.isdir(name):
        continue
    if not os.path.exists(name):
        sys.exit(f"stamp: missing input {name}")
    digest = hashlib.sha256()
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()}  {name}\n")
for key in sorted(os.environ):
    if key.startswith("FLOW_SETTING_"):
        lines.append(f"{key}={os.environ[key]}\n")
text = "".join(lines)
old = open(stamp).read() if os.path.exists(stamp) else None
if text != old:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    print(f"stamp: {os.path.basename(stamp)} changed")
