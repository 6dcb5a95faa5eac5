"""Truncated copy of a file"""

import sys

# Keep the first part of the file and cut it off in the middle of a line.
source, target, fraction = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source, "rb") as stream:
    data = stream.read()
if not data:
    sys.exit(f"reports_truncate: {source} is empty")
cut = max(1, int(len(data) * fraction))
while cut < len(data) - 1 and data[cut - 1:cut] == b"\n":
    cut += 1
with open(target, "wb") as stream:
    stream.write(data[:cut])
print(f"reports_truncate: {target} keeps {cut} of {len(data)} bytes of {source}")
