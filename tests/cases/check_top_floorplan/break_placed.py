#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_placed.py    Placed top with faults for its check
# ------------------------------------------------------------------------------
# Run by openroad -python. Writes a copy of the placed top in which u_port0
# stands 15 um west of u_port1 and the first two scan inputs of u_port1 are
# swapped, with a plain flop that is no spare, for the top floorplan check to
# reject.

import argparse
import math

import odb

CHANNEL = 15.0

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.placed)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Wide channel, kept on the site grid
west = block.findInst("u_port0")
east = block.findInst("u_port1")
site = next(iter(block.getRows())).getSite().getWidth()
shift = CHANNEL * dbu - (east.getBBox().xMin() - west.getBBox().xMax())
shift = math.ceil(shift / site) * site
x, y = west.getLocation()
west.setPlacementStatus("PLACED")
west.setLocation(x - shift, y)
west.setPlacementStatus("FIRM")
channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu

# Crossed scan inputs
first = east.findITerm("scan_in[0]")
second = east.findITerm("scan_in[1]")
first_net, second_net = first.getNet(), second.getNet()
first.disconnect()
second.disconnect()
first.connect(second_net)
second.connect(first_net)


# A plain flop that is no spare, beside the first scan flop
scan_flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
plain = db.findMaster(scan_flop.getMaster().getName().replace("SDFHx1", "DFFHQNx1"))
loose = odb.dbInst_create(block, plain, "loose_flop")
loose.setLocation(*scan_flop.getLocation())
loose.setPlacementStatus("PLACED")

odb.write_db(db, args.out)
print(f"break_placed: u_port0 moved {shift / dbu:.3f} um west, channel {channel:.3f} um; "
      f"u_port1 scan_in[0] on {second_net.getName()}, scan_in[1] on {first_net.getName()}")
