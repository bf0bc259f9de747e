#!/usr/bin/env python3
"""Print the RTL or bench file list of design.json, for make."""
import json
import sys
from pathlib import Path

design = json.loads((Path(__file__).resolve().parent.parent / "design.json").read_text())
if sys.argv[1:] == ["rtl"]:
    print(" ".join(design["files"]))
elif sys.argv[1:] == ["bench"]:
    print(" ".join(design["bench"]["files"]))
else:
    sys.exit("usage: design_files.py rtl|bench")
