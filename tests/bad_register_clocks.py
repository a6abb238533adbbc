"""A copy of a routed database with one clock gate's clock pin taken off its net, for make test_shift_clocks.

CLOCKS_ODB is read and never written; the copy goes to BAD_ODB.
"""
import os
import sys

import odb

source_path = os.path.abspath(os.environ["CLOCKS_ODB"])
bad_path = os.path.abspath(os.environ["BAD_ODB"])
if bad_path == source_path:
    sys.exit("FAIL BAD_ODB names the input database")

db = odb.dbDatabase.create()
if odb.read_db(db, source_path) is None or db.getChip() is None:
    sys.exit(f"FAIL cannot read {source_path}")
block = db.getChip().getBlock()

gates = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")),
    key=lambda inst: inst.getName(),
)
connected = [gate for gate in gates if gate.findITerm("CLK").getNet() is not None]
if not connected:
    sys.exit(f"FAIL {source_path} has no clock gate on a clock net")
gate = connected[0]
gate.findITerm("CLK").disconnect()

os.makedirs(os.path.dirname(bad_path), exist_ok=True)
odb.write_db(db, bad_path)
print(f"took the clock pin of {gate.getName()} off its net, wrote {bad_path}")
