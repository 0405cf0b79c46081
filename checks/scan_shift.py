#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = ["chain", "group", "position", "instance", "cell", "scan_in", "scan_out"]
MARGIN = 32  # shifts beyond the longest chain, and flops probed on each of the last shifts


def verilog_name(instance):
    plain = instance.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def read_map(path):
    chains = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"{path}: the first line is not the chain map header")
        for number, line in enumerate(file, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"{path}:{number}: expected {len(HEADER)} fields")
            chain, group, position = int(fields[0]), int(fields[1]), int(fields[2])
            chains.setdefault(chain, []).append((position, group, fields[3], fields[5], fields[6]))
    if not chains:
        sys.exit(f"{path}: no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_map")
    parser.add_argument("output")
    arguments = parser.parse_args()

    chains = read_map(arguments.chain_map)
    count = max(chains) + 1
    for chain in range(count):
        rows = chains.get(chain)
        if rows is None:
            sys.exit(f"chain {chain} is missing from the map")
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            sys.exit(f"chain {chain}: positions are not 0 to {len(rows) - 1}")
        if len({row[1] for row in rows}) != 1:
            sys.exit(f"chain {chain}: rows name more than one group")
        if {(row[3], row[4]) for row in rows} != {(f"scan_in[{chain}]", f"scan_out[{chain}]")}:
            sys.exit(f"chain {chain}: rows do not name scan_in[{chain}] and scan_out[{chain}]")

    lengths = [len(chains[chain]) for chain in range(count)]
    groups = [chains[chain][0][1] for chain in range(count)]
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int SHIFTS = {max(lengths) + MARGIN};",
        f"localparam int PROBED_SHIFTS = {MARGIN};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam int GROUP [CHAINS] = '{" + ", ".join(map(str, groups)) + "};",
        "",
        "function automatic string flop_name(int chain, int position);",
        "  case (chain)",
    ]
    for chain in range(count):
        lines.append(f"    {chain}: case (position)")
        for position, _, instance, _, _ in chains[chain]:
            lines.append(f'      {position}: return "{instance.replace(chr(92), "")}";')
        lines.append('      default: return "";')
        lines.append("    endcase")
    lines += [
        '    default: return "";',
        "  endcase",
        "endfunction",
        "",
        "task automatic probe_group(int group, int shift);",
    ]
    for group in sorted(set(groups)):
        lines.append(f"  if (group == {group}) begin")
        for chain in range(count):
            if groups[chain] != group:
                continue
            for position, _, instance, _, _ in chains[chain]:
                lines.append(f"    probe({chain}, {position}, shift, dut.{verilog_name(instance)}.Q);")
        lines.append("  end")
    lines += ["endtask", ""]

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))
    print(f"{count} chains, {sum(lengths)} flops, longest {max(lengths)}, {max(lengths) + MARGIN} shifts per group")


if __name__ == "__main__":
    main()
