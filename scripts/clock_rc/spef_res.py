# Total extracted resistance of the clock nets
import sys
names = {line.split()[0].replace("\\", ""): line.split()[0] for line in open(sys.argv[2])}
index = {}
output = open(sys.argv[3], "w")
state = None
net = None
total = 0.0
count = 0
for line in open(sys.argv[1]):
    if line.startswith("*NAME_MAP"):
        state = "map"
        continue
    if state == "map":
        if line.startswith("*") and line[1:2].isdigit():
            key, name = line.split(None, 1)
            index[key] = name.strip()
            continue
        elif line.strip() == "":
            continue
        else:
            state = None
    if line.startswith("*D_NET"):
        key = line.split()[1]
        net = index.get(key, key).replace("\\", "")
        total = 0.0
        count = 0
        state = "net" if net in names else None
        continue
    if state == "net":
        if line.startswith("*RES"):
            state = "res"
        continue
    if state == "res":
        if line.startswith("*END"):
            output.write("%s %.4f %d\n" % (names[net], total, count))
            state = None
        elif line.strip():
            total += float(line.split()[3])
            count += 1
output.close()
