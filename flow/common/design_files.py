#!/usr/bin/env python3
# ===========================================================================
# design_files.py : RTL file list of a level's design description
# ===========================================================================
"""Print the RTL files of a design JSON, leaving out the macros' models.

Synthesis and equivalence take the macros from their Liberty views, so
the simulation models under sram/ stay out of their file lists.
"""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py designs/NAME.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    files = [path for path in design["files"] if not path.startswith("sram/")]
    if not files:
        sys.exit(f"design_files: {sys.argv[1]} lists no RTL")
    print(" ".join(files))


if __name__ == "__main__":
    main()
