#!/usr/bin/env python3
"""A copy of the RTL in which apb_pslverr has lost its reset.

    reset_x_drop_reset.py RTL_DIR COPY_DIR
"""
import pathlib
import re
import shutil
import sys

source, target = (pathlib.Path(argument) for argument in sys.argv[1:3])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

path = target / "top_apb.sv"
text, count = re.subn(r"\n\s*apb_pslverr <= 1'b0;", "", path.read_text())
if count != 1:
    sys.exit(f"{path}: {count} resets of apb_pslverr, expected 1")
path.write_text(text)
print(f"{target}: apb_pslverr keeps no reset")
