#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_spares.py    Placed partition with faults for the spare check
# ------------------------------------------------------------------------------
# Run by openroad -python. Writes a copy of the placed database that keeps only
# its first two spare clusters, takes the XOR out of the first and moves one
# input of the second onto a net of the logic, for the spare check to reject.

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.placed)
block = db.getChip().getBlock()

spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
clusters = sorted({inst.getName().split("_")[1] for inst in spares})
if len(clusters) < 3:
    raise SystemExit(f"break_spares: {len(clusters)} spare clusters, at least 3 needed")
kept = clusters[:2]

# The tie nets are dont_touch, which forbids every disconnection
for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(False)

# Clusters after the second go
removed = 0
for inst in spares:
    if inst.getName().split("_")[1] not in kept:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
        removed += 1

# One cell short, and one input on a logic net
xor = block.findInst(f"spare_{kept[0]}_xor2")
xor.setDoNotTouch(False)
odb.dbInst_destroy(xor)
logic = next(net for net in block.getNets()
             if not net.getName().startswith("spare_") and net.getSigType() == "SIGNAL" and net.getITerms())
nand = block.findInst(f"spare_{kept[1]}_nand2_0")
nand.setDoNotTouch(False)
pin = nand.findITerm("A")
pin.disconnect()
pin.connect(logic)
nand.setDoNotTouch(True)

for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(True)

odb.write_db(db, args.out)
print(f"break_spares: kept clusters {', '.join(kept)}, removed {removed} cells and "
      f"spare_{kept[0]}_xor2, spare_{kept[1]}_nand2_0/A on {logic.getName()}")
