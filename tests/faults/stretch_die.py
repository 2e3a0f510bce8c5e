import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Raise the top edge of a DEF's die, leaving rows and cells where they are.")
parser.add_argument("def_file")
parser.add_argument("--taller-pct", type=float, default=5.0)
args = parser.parse_args()

path = Path(args.def_file)
text = path.read_text()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"{path} has no two-point DIEAREA")
x0, y0, x1, y1 = (int(value) for value in die.groups())
top = y1 + round((y1 - y0) * args.taller_pct / 100.0)
path.write_text(text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {top} ) ;" + text[die.end():])
print(f"{path}: die top edge moved from {y1} to {top}")
