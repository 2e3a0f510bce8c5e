#!/usr/bin/env python3
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    name = re.escape(port)

    # The port leaves the module header and its declaration becomes a wire.
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: no module header in {source}")
    ports = [item.strip() for item in header.group(1).split(",")]
    kept = [item for item in ports if not re.fullmatch(rf"(output\s+(wire\s+)?(\[[^\]]*\]\s*)?)?\\?{name}", item)]
    if len(kept) == len(ports):
        sys.exit(f"drop_output: {port} is no port of the top in {source}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+\\?{name}\s*;", rf"wire\2 {port};", text)
    if count == 0 and not any(item.startswith("output") for item in ports):
        sys.exit(f"drop_output: no declaration of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
