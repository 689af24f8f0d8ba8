#!/usr/bin/env python3
"""RTL file list: design.json's "files" where it exists, else rtl/*.sv in a fixed order."""
import json
import os
import sys

override = os.environ.get("RTL_DIR")
if override:
    files = sorted(os.path.join(override, name) for name in os.listdir(override) if name.endswith(".sv"))
elif os.path.exists("design.json"):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(os.path.join("rtl", name) for name in os.listdir("rtl") if name.endswith(".sv"))
# Macro simulation models stay out of synthesis, where Liberty gives the macros
files = [name for name in files if "/models/" not in name]
if not files:
    sys.exit("rtl_files: no RTL found")
print(" ".join(files))
