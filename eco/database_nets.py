import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
with open(sys.argv[2], "w") as output:
    for net in database.getChip().getBlock().getNets():
        output.write(net.getName() + "\n")
