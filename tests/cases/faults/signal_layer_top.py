"""Deliberate test bug for the signal layer check: one signal segment of the
final DEF moves from Metal5 to TopMetal1."""
import os
import pathlib
import re

path = pathlib.Path(os.environ.get("FAULT_FLOW", "build/flow"), "final.def")
text = path.read_text()
nets = text.index("\nNETS ")
match = re.compile(r"NEW Metal5 ").search(text, nets)
path.write_text(text[:match.start()] + "NEW TopMetal1 " + text[match.end():])
