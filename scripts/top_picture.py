#!/usr/bin/env python3
# ==========================================================================
# top_picture.py
# Layout picture of the final top, below its M8 and M9
# ==========================================================================

# The supply straps of M8 and M9 cover the whole top at a 3.125 um pitch,
# so the run records' picture leaves them out and draws the flow's picture
# of every other layer.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "scripts"))
import picture  # noqa: E402

for layer in ("M8", "M9"):
    del picture.STYLE[layer]

if __name__ == "__main__":
    picture.main()
