import sys

# Every second net of a SPEF file dropped, as a cut-off or mismatched file would leave it.
source, target = sys.argv[1:3]
with open(source) as text:
    lines = text.readlines()
kept = []
net = 0
keep = True
for line in lines:
    if line.startswith("*D_NET"):
        net += 1
        keep = net % 2 == 1
    if keep:
        kept.append(line)
    if line.startswith("*END"):
        keep = True
if net < 2:
    sys.exit(f"cut_spef: {source} holds {net} nets")
with open(target, "w") as text:
    text.writelines(kept)
print(f"cut_spef: {net // 2} of {net} nets dropped, in {target}")
