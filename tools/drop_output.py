#!/usr/bin/env python3
# Output port removal for equivalence

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# take the port out of the first module header
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("drop_output: no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_output: the header has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

# keep the net as a plain wire
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_output: no declaration of output {port}")

sys.stdout.write(text)
print(f"drop_output: removed output {port}", file=sys.stderr)
