"""Write the design description of a speed grade.

Reads a design description (the ECO 1 one that make eco1-src writes, whose
sources are the patched copies) and writes it with the period and target of one
clock changed and the flow's constraint files replaced. The written file is
generated: it lives under build/ only.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the design description to start from")
    parser.add_argument("--clock", required=True, help="the clock port whose period changes")
    parser.add_argument("--period-ns", required=True, type=float, help="its period and target in ns")
    parser.add_argument("--sdc", required=True, nargs="+", help="the grade's constraint entry files")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {len(clocks)} clocks on port {args.clock}, expected one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    design["flow"]["sdc"] = args.sdc
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
