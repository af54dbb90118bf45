# Routed length by layer and via count of every signal and clock net of a
# routed database, for scripts/correlate.py.
# Run as: openroad -python scripts/net_layers.py DATABASE OUTPUT
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        vias = 0
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                vias += 1
                layer = decoder.getLayer().getName()
                last = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None:
                    length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    lengths[layer] = lengths.get(layer, 0.0) + length / dbu
                last = point
        fields = " ".join(f"{layer}={length:.3f}" for layer, length in sorted(lengths.items()))
        out.write(f"{net.getName()} {kind} vias={vias} {fields}\n")
