#!/usr/bin/env python3
"""Write a top that instantiates the block and takes each of its ports to a port of the same name."""

import argparse
import re


def read_declarations(path, top):
    """Port declarations of the module in order: (direction, range or '', name)."""
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        raise SystemExit(f"block_wrapper: no module {top} in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    declarations = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            declarations.append((match.group(1), match.group(2) or "", name.strip()))
    return declarations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="pagosa_l1d")
    parser.add_argument("--instance", default="u_block")
    args = parser.parse_args()

    declarations = read_declarations(args.netlist, args.top)
    names = [name for _, _, name in declarations]
    lines = [f"// written by scripts/block_wrapper.py from the ports of {args.top}",
             f"module {args.top}_wrapper ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {args.top} {args.instance} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"block_wrapper: {len(names)} ports of {args.top} in {args.output}")


if __name__ == "__main__":
    main()
