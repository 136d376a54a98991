# Routed length per layer of the clock nets
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
names = set(line.split()[0] for line in open(sys.argv[2]) if line.strip())
output = open(sys.argv[3], "w")
print("wire_layers: %d clock nets listed" % len(names))
for name in sorted(names):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        print("wire_layers: no routed wire on %s" % name)
        continue
    lengths = {}
    vias = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                lengths[layer] = lengths.get(layer, 0) + length / block.getDbUnitsPerMicron()
            last = point[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            layer = decoder.getLayer().getName()
    output.write(name + " vias %d " % vias + " ".join("%s %.3f" % (layer, lengths[layer]) for layer in sorted(lengths)) + "\n")
output.close()
print("wire_layers: done")
