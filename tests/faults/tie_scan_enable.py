import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Tie the scan enable of one flop in the middle of a chain to 0.")
parser.add_argument("netlist")
parser.add_argument("--chains", required=True, help="chain order written by the flow")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

# FLOP
members = []
current = None
for line in Path(args.chains).read_text().splitlines():
    head = re.match(r"\s*\{(\d+) (\w+) \{$", line)
    if head:
        current = int(head.group(1))
    elif current == args.chain and re.match(r"\s*\{.*\}$", line):
        members.append(line.strip()[1:-1].replace("\\", ""))
if not members:
    sys.exit(f"{args.chains} lists no chain {args.chain}")
flop = members[len(members) // 2]

# SCAN ENABLE
path = Path(args.netlist)
text = path.read_text()
head = re.search(rf"\s\\?{re.escape(flop)}\s+\(", text)
if not head:
    sys.exit(f"{flop} is not in {path}")
end = text.index(";", head.end())
statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[head.end():end])
if count != 1:
    sys.exit(f"{flop} has {count} SE pins")
path.write_text(text[:head.end()] + statement + text[end:])
print(f"{path}: SE of {flop}, flop {len(members) // 2} of {len(members)} in chain {args.chain}, tied to 0")
