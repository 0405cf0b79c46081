#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

HEADER = ["chain", "group", "position", "instance", "cell", "scan_in", "scan_out"]


def read_map(path):
    chains = defaultdict(list)
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            sys.exit(f"{path} does not start with the chain map header")
        for row in reader:
            if not row:
                continue
            chain, group, position, instance, cell, scan_in, scan_out = row
            chains[int(chain)].append((int(position), group, instance, cell, scan_in, scan_out))
    if not chains:
        sys.exit(f"{path} lists no chain")
    return {chain: sorted(rows) for chain, rows in chains.items()}


# Timing repair may size a flop after stitching, so cells are compared by family.
def family(cell):
    return re.sub(r"_[0-9]+$", "", cell)


def compare(chain, traced, stitched, faults):
    if len(traced) != len(stitched):
        faults.append(f"chain {chain}: {len(traced)} flops in the routed database, {len(stitched)} in the stitching map")
    for index, (found, listed) in enumerate(zip(traced, stitched)):
        position, group, instance, cell, scan_in, scan_out = found
        _, listed_group, listed_instance, listed_cell, listed_in, listed_out = listed
        if (scan_in, scan_out) != (listed_in, listed_out):
            faults.append(f"chain {chain}: runs from {scan_in} to {scan_out}, the stitching map says {listed_in} to {listed_out}")
            return
        if position != index:
            faults.append(f"chain {chain}: position {index} is missing from the routed map")
            return
        if instance != listed_instance:
            faults.append(f"chain {chain}: position {index} is {instance} in the routed database, {listed_instance} in the stitching map")
            return
        if group != listed_group:
            faults.append(f"chain {chain}: {instance} is clocked by group {group}, the stitching map says {listed_group}")
            return
        if family(cell) != family(listed_cell):
            faults.append(f"chain {chain}: {instance} is a {cell}, the stitching map says {listed_cell}")
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traced", help="chain map traced from the routed database")
    parser.add_argument("stitched", help="chain map written by the stitching stage")
    parser.add_argument("summary")
    parser.add_argument("--balance-limit", type=float, required=True, help="percent from the mean length")
    arguments = parser.parse_args()

    traced = read_map(arguments.traced)
    stitched = read_map(arguments.stitched)

    # AGREEMENT
    faults = []
    for chain in sorted(set(traced) | set(stitched)):
        if chain not in traced:
            faults.append(f"chain {chain}: in the stitching map only")
        elif chain not in stitched:
            faults.append(f"chain {chain}: in the routed database only")
        else:
            compare(chain, traced[chain], stitched[chain], faults)
    resized = sum(1 for chain in traced if chain in stitched
                  for found, listed in zip(traced[chain], stitched[chain]) if found[3] != listed[3])

    # SUMMARY
    lengths = {chain: len(rows) for chain, rows in traced.items()}
    mean = sum(lengths.values()) / len(lengths)
    groups = defaultdict(list)
    lines = ["chain  group  length  scan_in       scan_out       first flop / last flop"]
    for chain in sorted(traced):
        rows = traced[chain]
        chain_groups = sorted({row[1] for row in rows})
        group = chain_groups[0] if len(chain_groups) == 1 else "/".join(chain_groups)
        if len(chain_groups) > 1:
            faults.append(f"chain {chain}: flops of groups {group}")
        groups[group].append(chain)
        lines.append(f"{chain:5d}  {group:>5}  {len(rows):6d}  {rows[0][4]:<12}  {rows[0][5]:<13}  "
                     f"{rows[0][2]} / {rows[-1][2]}")
    lines.append("")
    lines.append("group  chains  chain numbers  flops  shortest  longest")
    for group in sorted(groups):
        members = groups[group]
        sizes = [lengths[chain] for chain in members]
        lines.append(f"{group:>5}  {len(members):6d}  {min(members):5d} to {max(members):<3d}  {sum(sizes):5d}  "
                     f"{min(sizes):8d}  {max(sizes):7d}")
    worst = max(abs(length - mean) / mean * 100.0 for length in lengths.values())
    lines.append("")
    lines.append(f"{len(lengths)} chains, {sum(lengths.values())} flops, mean length {mean:.1f}, "
                 f"worst chain {worst:.2f} % from the mean (limit {arguments.balance_limit:g} %)")
    lines.append(f"{resized} flops were sized after stitching, within their cell family")
    if worst > arguments.balance_limit:
        faults.append(f"a chain is {worst:.2f} % from the mean length, limit {arguments.balance_limit:g} %")
    with open(arguments.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    print(f"FIGURE chain_balance_pct {worst:.2f}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL {len(faults) - 20} more faults")
    if faults:
        sys.exit(1)
    print("PASS scan map agrees with the stitching map")


if __name__ == "__main__":
    main()
