"""Copy of a SPEF without some of its nets"""

import sys

# Leave out every tenth net's section, from its *D_NET line to its *END.
source, target, step = sys.argv[1], sys.argv[2], int(sys.argv[3])
nets = 0
dropped = 0
skipping = False
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        if line.startswith("*D_NET"):
            nets += 1
            skipping = nets % step == 0
            dropped += skipping
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
if not dropped:
    sys.exit(f"reports_spef_drop: {source} has fewer than {step} nets")
print(f"reports_spef_drop: {target} leaves out {dropped} of {nets} nets of {source}")
