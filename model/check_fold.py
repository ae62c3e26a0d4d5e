#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

from tmu_arith import obvious_index, tile_index, tile_slice

SLOTS = 8
TILES = 256
BLOCK_TILES = 16
FOLDS = {"specified": tile_index, "obvious": obvious_index}
REPORT_LIMIT = 8


def pair_failures(fold):
    """Tiles (tx, ty) and (tx+2, ty+1) of one slot that share slice and index."""
    failures = []
    for slot in range(SLOTS):
        for ty in range(TILES):
            for tx in range(TILES):
                other_tx = (tx + 2) % TILES
                other_ty = (ty + 1) % TILES
                if tile_slice(tx, ty) != tile_slice(other_tx, other_ty):
                    failures.append((slot, tx, ty, other_tx, other_ty, "slices differ"))
                    continue
                if fold(slot, tx, ty) == fold(slot, other_tx, other_ty):
                    failures.append((slot, tx, ty, other_tx, other_ty, "same slice and index"))
    return failures


def block_failures(fold):
    """Aligned 16 x 16 blocks of one slot whose tiles of one slice repeat an index."""
    failures = []
    for slot in range(SLOTS):
        for block_y in range(0, TILES, BLOCK_TILES):
            for block_x in range(0, TILES, BLOCK_TILES):
                places = {}
                for ty in range(block_y, block_y + BLOCK_TILES):
                    for tx in range(block_x, block_x + BLOCK_TILES):
                        place = (tile_slice(tx, ty), fold(slot, tx, ty))
                        if place in places:
                            failures.append((slot, places[place], (tx, ty), place))
                        else:
                            places[place] = (tx, ty)
    return failures


def rtl_failures(package, build):
    """Every slot, tx and ty through tmu_pkg's functions in simulation, against this fold."""
    os.makedirs(build, exist_ok=True)
    binary = os.path.join(build, "fold_table")
    table = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fold_table.sv")
    subprocess.run(["iverilog", "-g2012", "-o", binary, package, table], check=True)
    output = subprocess.run(["vvp", "-n", binary], check=True, capture_output=True, text=True)
    failures = []
    rows = 0
    for line in output.stdout.splitlines():
        fields = line.split()
        if len(fields) != 5:
            continue
        slot, tx, ty, slice_number, index = (int(field) for field in fields)
        rows += 1
        if (slice_number, index) != (tile_slice(tx, ty), tile_index(slot, tx, ty)):
            failures.append((slot, tx, ty, slice_number, index))
    if rows != SLOTS * TILES * TILES:
        failures.append(("rows", rows))
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Exhaustive check of the tile index fold over every slot, tx and ty.")
    parser.add_argument("--fold", choices=sorted(FOLDS), default="specified",
                        help="obvious: tx[7:2] XOR ty[5:0], which must fail")
    parser.add_argument("--rtl", metavar="PACKAGE",
                        help="also compare with tile_slice and tile_index of this package")
    build = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")
    parser.add_argument("--build", default=build, help="folder for the simulation")
    arguments = parser.parse_args()
    fold = FOLDS[arguments.fold]

    pairs = pair_failures(fold)
    checked = SLOTS * TILES * TILES
    print(f"fold {arguments.fold}: {checked} tile pairs (tx, ty), (tx+2, ty+1) checked, "
          f"{len(pairs)} share slice and index")
    for slot, tx, ty, other_tx, other_ty, reason in pairs[:REPORT_LIMIT]:
        print(f"  FAIL slot {slot}: tiles ({tx}, {ty}) and ({other_tx}, {other_ty}): {reason}, "
              f"slice {tile_slice(tx, ty)}, index {fold(slot, tx, ty)} and "
              f"{fold(slot, other_tx, other_ty)}")

    blocks = block_failures(fold)
    print(f"fold {arguments.fold}: {SLOTS * (TILES // BLOCK_TILES) ** 2} aligned 16 x 16 blocks "
          f"checked, {len(blocks)} tiles repeat a slice and index within their block")
    for slot, first, second, place in blocks[:REPORT_LIMIT]:
        print(f"  FAIL slot {slot}: tiles {first} and {second} both at slice {place[0]}, "
              f"index {place[1]}")

    mismatches = []
    if arguments.rtl:
        mismatches = rtl_failures(arguments.rtl, arguments.build)
        print(f"{arguments.rtl}: {len(mismatches)} of {checked} tiles place differently")
        for mismatch in mismatches[:REPORT_LIMIT]:
            if mismatch[0] == "rows":
                print(f"  FAIL the simulation printed {mismatch[1]} tiles")
                continue
            slot, tx, ty, slice_number, index = mismatch
            print(f"  FAIL slot {slot}, tile ({tx}, {ty}): package slice {slice_number} index {index}, "
                  f"model slice {tile_slice(tx, ty)} index {tile_index(slot, tx, ty)}")

    if pairs or blocks or mismatches:
        print("CHECK FOLD FAIL")
        return 1
    print("CHECK FOLD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
