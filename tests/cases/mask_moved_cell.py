#!/usr/bin/env python3
# Layout with one standard cell moved by a site

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", default="sky130_fd_sc_hd__sdfxtp_1")
    parser.add_argument("--shift-um", type=float, default=0.46)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask-case: no cell {args.top} in {args.input}")

    # Take the lowest, then leftmost, single placement of the cell
    candidates = [inst for inst in top.each_inst()
                  if inst.cell.name == args.cell and not inst.is_regular_array()]
    if not candidates:
        sys.exit(f"mask-case: {args.top} places no {args.cell}")
    chosen = min(candidates, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    before = chosen.dtrans.disp

    # Move it along the row
    shift = round(args.shift_um / layout.dbu)
    chosen.trans = db.Trans(db.Vector(shift, 0)) * chosen.trans
    after = chosen.dtrans.disp

    layout.write(args.output)
    print(f"mask-case: moved {args.cell} at ({before.x:.3f}, {before.y:.3f}) um "
          f"to ({after.x:.3f}, {after.y:.3f}) um, wrote {args.output}")


if __name__ == "__main__":
    main()
