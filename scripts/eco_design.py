"""Write the design description of a patched copy of the sources.

Reads the project's design.json and writes it with every path of the RTL, the
bench and the reference model moved under a folder that holds patched copies
of rtl/ and tb/. The written file is generated: it lives under build/ only.
"""
import argparse
import json
import sys


def move(path, prefix):
    if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("--prefix", required=True, help="folder holding the patched rtl/ and tb/")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [move(path, args.prefix) for path in design["files"]]
    design["inc"] = [move(path, args.prefix) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [move(path, args.prefix) for path in bench["files"]]
    bench["inc"] = [move(path, args.prefix) for path in bench.get("inc", [])]
    if "model" in design:
        design["model"] = move(design["model"], args.prefix)
    moved = json.dumps(design, indent=2)
    if '"rtl/' in moved or '"tb/' in moved:
        sys.exit("eco_design: a path under rtl/ or tb/ was left unmoved")
    print(moved)


if __name__ == "__main__":
    main()
