#!/usr/bin/env python3
# Eldorado-BAC ECO change count

import sys


def read_list(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"eco_touched: {path}:{number}: cannot read '{line.strip()}'")
            name, master, x, y, orient, kind = fields
            cells[name.strip("{}")] = (master, int(x), int(y), orient, kind)
    if not cells:
        sys.exit(f"eco_touched: {path} lists no cells")
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_touched.py START_LIST FINAL_LIST MAX_PERCENT")
    start = read_list(sys.argv[1])
    final = read_list(sys.argv[2])
    limit = float(sys.argv[3])

    # Standard cells without SRAMs and physical-only cells
    def standard(cells):
        return {name: cell for name, cell in cells.items() if cell[4] in ("logic", "sequential")}

    start_cells = standard(start)
    final_cells = standard(final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept
                   if start_cells[name][0] == final_cells[name][0]
                   and start_cells[name][1:4] != final_cells[name][1:4])
    touched = len(added) + len(removed) + len(resized) + len(moved)
    percent = 100.0 * touched / len(start_cells)
    print(f"eco_touched: {len(start_cells)} standard cells at the start, "
          f"added {len(added)} removed {len(removed)} resized {len(resized)} moved {len(moved)}, "
          f"touched {touched} ({percent:.2f}%, at most {limit}%)")

    # Flops, SRAMs and the rest held
    failures = []
    sequential_added = [name for name in added if final_cells[name][4] == "sequential"]
    sequential_removed = [name for name in removed if start_cells[name][4] == "sequential"]
    if sequential_added or sequential_removed:
        failures.append(f"sequential cells added {len(sequential_added)} removed {len(sequential_removed)}, "
                        f"first {(sequential_added + sequential_removed)[0]}")
    start_macros = {name: cell for name, cell in start.items() if cell[4] == "macro"}
    final_macros = {name: cell for name, cell in final.items() if cell[4] == "macro"}
    if start_macros != final_macros:
        failures.append("SRAMs differ in name, master, place or orientation")
    if percent > limit:
        failures.append(f"{touched} cells touched, over {limit}% of {len(start_cells)}")
    for failure in failures:
        print(f"eco_touched: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"eco_touched: PASS, no flop, latch or clock gate added or removed, {len(start_macros)} SRAMs unchanged")


if __name__ == "__main__":
    main()
