#!/usr/bin/env python3
"""File list of the reset check of the top (tests/scan/x_after_reset_tb.sv), on the RTL or on netlists."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import HAND_MODELS, REPOSITORY, Failure, read_netlist, write_cell_models  # noqa: E402

BENCH = os.path.join(REPOSITORY, "tests/scan/x_after_reset_tb.sv")
PACKAGE = os.path.join(REPOSITORY, "rtl/common/itm_pkg.sv")
BROKEN_FILE = "rtl/top/axi_lite_slave.sv"
BROKEN_LINE = re.compile(r"^\s*s_axi_bvalid <= 1'b0;\n", re.M)


def without_bvalid_reset(out):
    """Copy of the AXI slave whose write response valid is left out of the reset."""
    with open(os.path.join(REPOSITORY, BROKEN_FILE)) as handle:
        text = handle.read()
    changed, count = BROKEN_LINE.subn("", text, count=1)
    if count != 1:
        raise Failure(f"{BROKEN_FILE}: no reset of s_axi_bvalid to take out")
    path = os.path.join(out, os.path.basename(BROKEN_FILE))
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL files of the top and its partitions")
    source.add_argument("--netlist", nargs="+", help="netlists of the top and of the partitions it instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-reset", action="store_true",
                        help="RTL only: leave the AXI write response valid out of the reset")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        if args.rtl:
            files = [os.path.abspath(f) for f in args.rtl]
            if args.break_reset:
                original = os.path.abspath(os.path.join(REPOSITORY, BROKEN_FILE))
                if original not in files:
                    raise Failure(f"{BROKEN_FILE} is not among the RTL files")
                files[files.index(original)] = os.path.abspath(without_bvalid_reset(args.out))
            models = [os.path.join(REPOSITORY, m) for m in sorted(set(HAND_MODELS.values()))]
            files = models + files
        else:
            if args.break_reset:
                raise Failure("--break-reset takes the RTL")
            masters = set()
            defined = set()
            for path in args.netlist:
                _, modules = read_netlist(path)
                if not modules:
                    raise Failure(f"{path}: no module")
                defined.update(modules)
                for module in modules.values():
                    masters.update(master for master, _, _, _ in module["instances"])
            if "vervain_itm" not in defined:
                raise Failure("no netlist holds the module vervain_itm")
            models = os.path.join(args.out, "cells.v")
            hand = write_cell_models(masters - defined, models)
            files = [PACKAGE, os.path.abspath(models)] + hand + [os.path.abspath(p) for p in args.netlist]
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write("\n".join(files + [BENCH]) + "\n")
        print(f"x after reset: {len(files)} files in {args.out}/files.f")
    except (Failure, OSError) as error:
        print(f"x after reset: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
