# Keep the clock nets of a SPEF file
import sys
names = set(line.split()[0].replace("\\", "") for line in open(sys.argv[2]))
source = open(sys.argv[1])
output = open(sys.argv[3], "w")
index = {}
keep = True
kept = 0
section = "header"
for line in source:
    if line.startswith("*NAME_MAP"):
        section = "map"
    elif line.startswith("*D_NET"):
        section = "nets"
        key = line.split()[1]
        keep = index.get(key, key).replace("\\", "") in names
        kept += keep
    elif section == "map" and line.startswith("*") and line[1:2].isdigit():
        key, name = line.split(None, 1)
        index[key] = name.strip()
    if section != "nets" or keep:
        output.write(line)
output.close()
print("spef_filter: %d of %d clock nets kept" % (kept, len(names)))
