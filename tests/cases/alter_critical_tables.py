#!/usr/bin/env python3
"""Write a copy of the net tables of make fill-critical-nets with one alteration, for the lister's
cases (make fill-critical-nets-bad):

  setup_one_mode   one net, far from every threshold, gets 0 ns of setup slack in the last mode at
                   the setup corner only; the lister must list it (it prints the net's name)
  hold_one_mode    the same with hold slack in the last mode at the hold corner
  slew_one_mode    one such net, far from every limit too, gets 99% of its slew limit in the last
                   mode at the setup corner only; the lister must list it
  capacitance_one_mode  the same with 99% of its capacitance limit
  missing_net      one net left out of the last mode's table at the hold corner: the tables belong
                   to different layouts, and the lister must refuse them
  no_clock         every clock flag cleared: the lister must refuse tables without a clock net
  garbled          one row cut to three fields: the lister must refuse the line
"""

import argparse
import pathlib
import shutil
import sys


def rows(path):
    return path.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", type=pathlib.Path, required=True, help="folder of make fill-critical-nets")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--case", required=True,
                        choices=["setup_one_mode", "hold_one_mode", "slew_one_mode", "capacitance_one_mode",
                                 "missing_net", "no_clock", "garbled"])
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    tables = [f"nets_{mode}_{corner}.tsv" for mode in args.modes for corner in (args.setup_corner, args.hold_corner)]
    for name in tables:
        if not (args.folder / name).is_file():
            sys.exit(f"alter_critical_tables: {args.folder / name} is missing")
        shutil.copy(args.folder / name, args.out / name)

    # A net far from both thresholds and from its limits in every table, not a clock net, with a
    # routed wire
    far = None
    values = {}
    for name in tables:
        for line in rows(args.folder / name):
            if line.startswith("#"):
                continue
            net, setup, hold, clock, length, slew, capacitance = line.split("\t")
            values.setdefault(net, []).append((setup, hold, clock, float(length), slew, capacitance))
    for net, entries in sorted(values.items()):
        if all("-" not in (setup, hold, slew, capacitance) and float(setup) > 3.0 and float(hold) > 0.5 and clock == "0"
               and length > 0 and float(slew) < 0.2 and float(capacitance) < 0.2
               for setup, hold, clock, length, slew, capacitance in entries):
            far = net
            break
    if far is None:
        sys.exit("alter_critical_tables: no net is far from the thresholds in every table")

    last_mode = args.modes[-1]
    if args.case != "no_clock":
        corner = args.setup_corner if args.case in ("setup_one_mode", "slew_one_mode", "capacitance_one_mode") else args.hold_corner
        target = args.out / f"nets_{last_mode}_{corner}.tsv"
        altered = []
        for line in rows(target):
            fields = line.split("\t")
            if not line.startswith("#") and fields[0] == far:
                if args.case == "setup_one_mode":
                    fields[1] = "0.0000"
                elif args.case == "hold_one_mode":
                    fields[2] = "0.0000"
                elif args.case == "slew_one_mode":
                    fields[5] = "0.9900"
                elif args.case == "capacitance_one_mode":
                    fields[6] = "0.9900"
                elif args.case == "missing_net":
                    continue
                else:
                    fields = fields[:3]
            altered.append("\t".join(fields))
        target.write_text("\n".join(altered) + "\n")
        print(f"{args.case}: net {far} in {target.name}")
    else:
        for name in tables:
            altered = []
            for line in rows(args.out / name):
                fields = line.split("\t")
                if not line.startswith("#"):
                    fields[3] = "0"
                altered.append("\t".join(fields))
            (args.out / name).write_text("\n".join(altered) + "\n")
        print(f"{args.case}: every clock flag cleared in {len(tables)} tables")
    print(f"net {far}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
