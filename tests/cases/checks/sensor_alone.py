import os
import re
import sys

import odb

# a block that holds only the sensor and its 2 um placement blockage,
# from the sensor's LEF as it is or with its OBS section cut out:
# sensor_alone.py as_drawn|no_obstructions OUTPUT
case, output = sys.argv[1:3]
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
lef = "views/droop_sensor.lef"
if case == "no_obstructions":
    with open(lef) as handle:
        text = re.sub(r"\n  OBS\n.*?\n  END\n", "\n", handle.read(), flags=re.S)
    lef = output.replace(".odb", ".lef")
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(lef, "w") as handle:
        handle.write(text)

database = odb.dbDatabase.create()
odb.read_lef(database, platform + "asap7_tech_1x_201209.lef")
odb.read_lef(database, lef)
block = odb.dbBlock_create(odb.dbChip_create(database, database.getTech()), "tmu")
units = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 40 * units, 30 * units))

sensor = odb.dbInst_create(block, database.findMaster("droop_sensor"), "u_sensor")
sensor.setLocation(15 * units, 12 * units)
sensor.setPlacementStatus("FIRM")
odb.dbBlockage_create(block, 13 * units, 10 * units, 27 * units, 20 * units)

os.makedirs(os.path.dirname(output), exist_ok=True)
odb.write_db(database, output)
print(f"sensor alone ({case}) in {output}")
