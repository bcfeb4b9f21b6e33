"""Hold buffers' share of standard cell area, before and after an ECO.

Usage: openroad -python -exit eco_hold_share.py BASE.odb ECO.odb [LIMIT_PERCENT]

A hold buffer is an instance that repair_timing -hold created, which it names hold<N>, or one
that the top's ECO scripts insert for hold or removal: mir_eco_branch_<N> (flow/top/hold_branch.tcl),
mir_eco_hold_<R>_<N> (the base revision's leftovers) and mir_eco_rst_n_delay_<N> and
mir_eco_rst_cfg_n_delay_<N> (the reset inputs), where insert_buffer appends a number to each
name. Each must be a buffer or delay cell. The area counts every standard cell except fill, taps and
end caps, and leaves the macros out, which gives the larger share.
"""
import re
import os
import sys

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
HOLD_NAME = re.compile(r"(hold\d+|mir_eco_branch_\d+|mir_eco_hold_\d+_\d+|mir_eco_rst(_cfg)?_n_delay_\d+)$")
BUFFER_MASTER = re.compile(r"(BUF|HB)")


def measure(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise RuntimeError(f"{path} could not be read")
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    cell_area = hold_area = 0.0
    hold_count = 0
    odd = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith("TAPCELL"):
            continue
        area = master.getWidth() * master.getHeight() / micron / micron
        cell_area += area
        if HOLD_NAME.match(inst.getName()):
            if not BUFFER_MASTER.match(master.getName()):
                odd.append(f"{inst.getName()} ({master.getName()})")
                continue
            hold_area += area
            hold_count += 1
    if cell_area == 0:
        raise RuntimeError(f"{path} holds no standard cells")
    return hold_count, hold_area, cell_area, odd


def main():
    base_path, eco_path = sys.argv[1:3]
    limit = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
    status = 0
    for label, path in (("base", base_path), ("eco", eco_path)):
        count, hold_area, cell_area, odd = measure(path)
        share = 100.0 * hold_area / cell_area
        print(f"{label}: {count} hold buffers, {hold_area:.1f} of {cell_area:.1f} um2, {share:.2f}%")
        for name in odd:
            print(f"  named as a hold buffer but not a buffer: {name}")
        if label == "eco":
            ok = share < limit and not odd
            print(f"hold buffer share: {share:.2f}% (limit under {limit:g}%)")
            print(f"{'PASS' if ok else 'FAIL'} hold buffers")
            status = 0 if ok else 1
    return status


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL hold buffers: {error}")
        status = 2
    sys.exit(status)
