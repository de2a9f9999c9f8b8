#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_placed.py    Placed partition with faults for its check
# ------------------------------------------------------------------------------
# Run by openroad -python. Writes a copy of the placed database in which one
# cell's VDD pin is disconnected, one bank is moved onto another and a plain
# flop that is no spare is added, for the floorplan check to reject.

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.placed)
block = db.getChip().getBlock()

cell = next(inst for inst in block.getInsts() if not inst.isBlock() and inst.getMaster().getName().startswith("BUF"))
pin = next(iterm for iterm in cell.getITerms() if iterm.getSigType() == "POWER")
pin.disconnect()

banks = [inst for inst in block.getInsts() if inst.isBlock()]
bank = banks[0]
x, y = banks[1].getLocation()
bank.setPlacementStatus("PLACED")
bank.setLocation(x, y)
bank.setPlacementStatus("FIRM")


# A plain flop that is no spare, beside the first scan flop
scan_flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
plain = db.findMaster(scan_flop.getMaster().getName().replace("SDFHx1", "DFFHQNx1"))
loose = odb.dbInst_create(block, plain, "loose_flop")
loose.setLocation(*scan_flop.getLocation())
loose.setPlacementStatus("PLACED")

odb.write_db(db, args.out)
print(f"break_placed: opened {cell.getName()} VDD, moved {bank.getName()} onto {banks[1].getName()}")
