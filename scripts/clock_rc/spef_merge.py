# Replace the clock nets' parasitics of one SPEF file by those of another
import sys
names = set(line.split()[0].replace("\\", "") for line in open(sys.argv[3]))

def blocks(path):
    index = {}
    header = []
    nets = {}
    order = []
    current = None
    for line in open(path):
        if line.startswith("*D_NET"):
            key = line.split()[1]
            current = index.get(key, key).replace("\\", "")
            nets[current] = [line]
            order.append(current)
        elif current is not None:
            nets[current].append(line)
        else:
            header.append(line)
            if line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                index[key] = name.strip()
    return header, nets, order

header, base, order = blocks(sys.argv[1])
_, clock, _ = blocks(sys.argv[2])
output = open(sys.argv[4], "w")
output.writelines(header)
replaced = 0
for name in order:
    if name in names and name in clock:
        output.writelines(clock[name])
        replaced += 1
    else:
        output.writelines(base[name])
output.close()
print("spef_merge: %d clock nets replaced" % replaced)
