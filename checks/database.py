import argparse
import os
import sys

import odb

from stages import newest, stage_of


class Verdict:
    def __init__(self, check):
        self.check = check
        self.failed = False

    def judge(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {self.check}: {text}")
        self.failed = self.failed or not passed

    def note(self, text):
        print(f"     {self.check}: {text}")

    def stop(self, text):
        self.judge(False, text)
        self.end()

    def end(self):
        sys.exit(1 if self.failed else 0)


# a database given on the command line, else the level's newest stage
def arguments(verdict, level, extra=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=level)
    parser.add_argument("database", nargs="?")
    if extra:
        extra(parser)
    options = parser.parse_args()
    if options.database is None:
        options.database = newest(options.level)
        if options.database is None:
            verdict.stop(f"no stage database in build/{options.level}")
    if not os.path.isfile(options.database):
        verdict.stop(f"no database {options.database}")
    options.stage = stage_of(options.database)
    return options


def open_block(verdict, path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        verdict.stop(f"{path} holds no block")
    return database.getChip().getBlock()


# what an instance is: a standard cell, a tap (or endcap), fill (fill and
# decap, LEF class CORE SPACER), or a macro (hardened blocks and all else)
def kind_of(master):
    kind = master.getType()
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind == "CORE_SPACER":
        return "fill"
    if master.isBlock() or not kind.startswith("CORE"):
        return "macro"
    return "cell"


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_text(block, box):
    return "(" + ", ".join(f"{microns(block, value):.3f}" for value in box) + ")"


def instances_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())
