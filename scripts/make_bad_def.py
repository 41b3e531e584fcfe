#!/usr/bin/env python3
"""Writes a copy of a DEF with its first macro turned R180, as a bad input for the floorplan check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
turned, count = re.subn(r"(- \S+ fake\w+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(N|FN)\b", r"\1S", text, count=1)
if count != 1:
    sys.exit(f"{source}: no macro to turn")
with open(target, "w") as stream:
    stream.write(turned)
