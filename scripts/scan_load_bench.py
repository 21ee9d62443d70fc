#!/usr/bin/env python3
"""Write a testbench that loads every chain of a scan description and checks each flop against it."""

import argparse
import random
import re

from block_wrapper import read_declarations


def read_description(path):
    """Settings {kind: {port: value}}, periods {clock: ps} and chains [(scan_in, scan_out, [(instance, load)])]."""
    settings = {"shift_constant": {}, "shift_hold": {}}
    periods = {}
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in settings:
            settings[words[0]][words[1]] = words[2]
        elif words[0] == "shift_clock":
            periods[words[1]] = float(words[3])
        elif words[0] == "chain":
            chains.append((words[words.index("scan_in") + 1], words[words.index("scan_out") + 1], []))
        elif words[0].isdigit() and words[1] == "flop":
            chains[-1][2].append((words[6], int(words[2])))
    return settings, periods, chains


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description", help="scan description written by scan_description.py")
    parser.add_argument("netlist", help="netlist whose ports the testbench drives")
    parser.add_argument("output")
    parser.add_argument("--top", default="pagosa_l1d")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    settings, periods, chains = read_description(args.description)
    if not chains or not periods:
        raise SystemExit(f"scan_load_bench: no chain or shift clock in {args.description}")
    if len(set(periods.values())) != 1:
        raise SystemExit("scan_load_bench: the shift clocks differ in period")
    period_ns = next(iter(periods.values())) / 1000.0
    cycles = max(len(flops) for _, _, flops in chains)
    draw = random.Random(args.seed)
    bits = [[draw.randrange(2) for _ in range(cycles)] for _ in chains]

    # ports: shift clocks, held values, scan inputs; other inputs low
    fixed = {**settings["shift_constant"], **settings["shift_hold"]}
    connections = []
    for direction, width, name in read_declarations(args.netlist, args.top):
        if direction != "input":
            connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
        elif name in periods:
            connections.append(f".{name}(shift_clock)")
        elif name in fixed:
            connections.append(f".{name}(1'b{fixed[name]})")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        else:
            connections.append(f".{name}('0)")

    lines = [
        f"// written by scripts/scan_load_bench.py from {args.description.split('/')[-1]}",
        "`timescale 1ns/1ps",
        "",
        "module scan_load_tb;",
        "",
        "  logic shift_clock = 1'b0;",
        f"  always #{period_ns / 2} shift_clock = ~shift_clock;",
        f"  logic [{len(chains) - 1}:0] scan_in = '0;",
        f"  wire [{len(chains) - 1}:0] scan_out;",
        f"  localparam int CYCLES = {cycles};",
        "",
        f"  {args.top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    for chain, pattern in enumerate(bits):
        text = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"  localparam logic [CYCLES-1:0] PATTERN_{chain} = {cycles}'b{text};")
    lines += [
        "",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
        "  // each flop's QN against the bit shifted in for it and its load polarity",
        "  task automatic check(string name, logic value, logic expected);",
        "    checked++;",
        "    if (value !== expected) begin",
        "      errors++;",
        "      if (errors <= 8) $display(\"FAIL %s: QN %b, expected %b\", name, value, expected);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clock);",
    ]
    for chain in range(len(chains)):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines += ["    end", "    @(negedge shift_clock);"]
    for chain, (_, _, flops) in enumerate(chains):
        for position, (instance, load) in enumerate(flops, start=1):
            bit = bits[chain][cycles - position]
            expected = 1 - (bit ^ load)
            lines.append(f"    check(\"{instance}\", dut.{escaped(instance)}.QN, 1'b{expected});")
    lines += [
        "    $display(\"checked %0d flops, %0d wrong\", checked, errors);",
        "    if (errors > 0) begin",
        "      $error(\"scan load check failed\");",
        "    end else begin",
        "      $display(\"PASS every flop holds the bit that the scan description gives it\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_load_bench: {sum(len(flops) for _, _, flops in chains)} flops in {len(chains)} chains, "
          f"{cycles} shift cycles, written to {args.output}")


if __name__ == "__main__":
    main()
