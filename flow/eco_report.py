#!/usr/bin/env python3
import argparse
import hashlib
import re
from pathlib import Path


# DEF
# Only the components and the nets are read: each component's type and place, and a digest of each net's text,
# which holds its connections and its wires.
def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                statement = []
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if len(fields) < 2 or fields[0] != "-":
                continue
            name = fields[1].replace("\\", "")
            if section == "components":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[name] = (fields[2], place.groups()[1:] if place else None)
            else:
                nets[name] = hashlib.sha1(text.encode()).hexdigest()
    return components, nets


def log_lines(path, pattern):
    if not Path(path).exists():
        return []
    return [line.rstrip("\n") for line in open(path) if re.match(pattern, line)]


def main():
    parser = argparse.ArgumentParser(description="Figures of a functional ECO run and its frozen table.")
    parser.add_argument("release_def")
    parser.add_argument("eco_def")
    parser.add_argument("cones")
    parser.add_argument("layout")
    parser.add_argument("report")
    parser.add_argument("frozen")
    arguments = parser.parse_args()

    before, before_nets = read_def(arguments.release_def)
    after, after_nets = read_def(arguments.eco_def)

    # CELLS
    # Fill is taken out before the patch and put back after the repair, so it is counted apart.
    def is_fill(name):
        return name.startswith("FILLER_")

    registers = set()
    for line in open(f"{arguments.cones}/plan.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "register":
            registers.add(fields[1])
    removed = sorted(name for name in before if name not in after and not is_fill(name))
    added = sorted(name for name in after if name not in before and not is_fill(name))
    patch_added = [name for name in added if name.startswith("eco_") or name in registers]
    repair_added = [name for name in added if name not in patch_added]
    kept = [name for name in before if name in after and not is_fill(name)]
    resized = [name for name in kept if before[name][0] != after[name][0]]
    moved = [name for name in kept if before[name][1] != after[name][1]]
    nets_new = [name for name in after_nets if name not in before_nets]
    nets_changed = [name for name in after_nets if name in before_nets and before_nets[name] != after_nets[name]]
    nets_gone = [name for name in before_nets if name not in after_nets]

    # TIMING AND TIME
    extracted = log_lines(f"{arguments.layout}/logs/3_repair.log", r"^extracted ")
    global_routed = log_lines(f"{arguments.layout}/logs/2_global.log", r"^global ")
    steps = [f"{stage} {line}" for stage in ("1_patch", "2_global", "3_repair")
             for line in log_lines(f"{arguments.layout}/logs/{stage}.log", r"^step ")]
    patch = log_lines(f"{arguments.layout}/logs/1_patch.log", r"^(plan|swept|clock|scan|route):")
    plan = log_lines(f"{arguments.cones}/plan.rpt", r"^\d")

    slack_rows = []
    if extracted:
        for scene, setup, hold in re.findall(r"(\w+_(?:slow|fast)) setup (-?[0-9.]+) hold (-?[0-9.]+)", extracted[-1]):
            slack_rows.append((scene, setup, hold))

    rows = [
        ("Cells added by the patch", len(patch_added)),
        ("Cells added by the repair", len(repair_added)),
        ("Cells removed", len(removed)),
        ("Cells resized", len(resized)),
        ("Cells moved", len(moved)),
        ("Nets added", len(nets_new)),
        ("Nets rerouted", len(nets_changed)),
        ("Nets removed", len(nets_gone)),
    ]
    with open(arguments.report, "w") as file:
        file.write("Functional ECO run\n==================\n\n")
        file.write(f"The layout {arguments.eco_def} against the released {arguments.release_def}.\n\n")
        width = max(len(label) for label, _ in rows)
        file.write(f"{'=' * width}  ========\n{'Figure':{width}s}  Count\n{'=' * width}  ========\n")
        for label, count in rows:
            file.write(f"{label:{width}s}  {count:8d}\n")
        file.write(f"{'=' * width}  ========\n\n")
        if slack_rows:
            file.write("Worst slack on the extracted ECO layout, in ns:\n\n")
            file.write("============  ========  ========\nScene         Setup     Hold\n============  ========  ========\n")
            for scene, setup, hold in slack_rows:
                file.write(f"{scene:12s}  {float(setup):8.3f}  {float(hold):8.3f}\n")
            file.write("============  ========  ========\n\n")
        else:
            file.write("No extracted timing was found in the repair log.\n\n")
        if global_routed:
            file.write("Worst slack on global routes, before the detailed route:\n\n")
            for line in global_routed:
                file.write(f"- {line}\n")
            file.write("\n")
        file.write("Changed logic and patch:\n\n")
        for line in plan + patch:
            file.write(f"- {line}\n")
        file.write("\nTime per step:\n\n")
        for line in steps:
            file.write(f"- {line.replace(' step ', ' ')}\n")
        if resized or moved:
            file.write("\nReleased cells resized or moved (first 20):\n\n")
            for name in (resized + moved)[:20]:
                file.write(f"- {name}: {before[name]} -> {after[name]}\n")

    # FROZEN TABLE
    # Only removed cells break the kept placement, and sign-off refuses an exception that matches no change, so the
    # list holds exactly the removed cells, by name.
    quoted = lambda names: ",\n    ".join(f'"{name}"' for name in names)
    with open(arguments.frozen, "w") as file:
        file.write(f"# Written by flow/eco_report.py from {arguments.release_def} and {arguments.eco_def}.\n")
        file.write("[frozen]\n")
        file.write(f'start = "{arguments.release_def}"\n')
        file.write('keep = ["pins", "pin_order", "outline", "placement"]\n')
        file.write("except = [\n    " + quoted(removed) + ",\n]\n")
        file.write('reason = "the functional ECO removes the old cones of the changed endpoints of u_enqueue and '
                   'u_dequeue.u_walk and of the registers that read their outputs, and the registers that the RTL '
                   'drops"\n')
    print(f"{len(patch_added)} cells added by the patch, {len(repair_added)} by the repair, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved, {len(nets_changed)} nets rerouted")


if __name__ == "__main__":
    main()
