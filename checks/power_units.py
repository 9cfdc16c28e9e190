#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

UNITS = {
    "top": ["u_pass", "u_mem", "u_queue", "u_bcast", "u_reduce", "u_row_n", "u_row_s", "u_walker", "u_apb", "u_ctrl"],
    "tile": [],
}


def fail(reason):
    print(f"FAIL {reason}")
    sys.exit(1)


def read_table(path):
    rows = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"missing file: {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"no header line in {path}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], float(fields[5])))
        except (IndexError, ValueError):
            fail(f"unparsed line {number} of {path}: {line}")
    if not rows:
        fail(f"no instance in {path}")
    return rows


def read_groups(path):
    groups = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"missing file: {path} ({error.strerror})")
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[2]] = fields[1]
    if "clock" not in groups.values() or "sequential" not in groups.values():
        fail(f"no clock or sequential group in {path}")
    return groups


def unit_of(level, name, cell, group):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "ddc_tile":
        return "tiles"
    if name.startswith("hold") and re.match(r"(BUF|HB)", cell):
        return "hold buffers"
    if group == "clock":
        return "clock tree (buffers and clock gates)"
    if re.match(r"(rebuffer|load_slew|max_length)\d", name):
        return "repeaters (rebuffer, load_slew, max_length)"
    if re.match(r"(input|output)\d", name):
        return "port buffers (input, output)"
    if re.fullmatch(r"_\d+_", name):
        return "logic without a unit name (_N_)"
    if level == "tile":
        lane = re.match(r"g_lane\[\d+\]\.u_lane", name)
        if lane:
            return lane.group(0)
        if re.match(r"(planes|selects)\[", name):
            return "input registers (planes, selects)"
        if name.startswith("u_out."):
            return "u_out"
    for prefix in UNITS[level]:
        if name.startswith(prefix + "."):
            return prefix
    return "other"


def main():
    parser = argparse.ArgumentParser(description="power of the sign-off's run by group and by unit")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("power", type=Path, help="the sign-off's power folder, with instances.tsv and clocks.log")
    parser.add_argument("--tile-power", type=Path, help="the tile's power folder, whose total each ddc_tile instance counts with")
    parser.add_argument("--limits", type=Path, help="limits file whose power.macro_mw adds to each instance of a macro")
    args = parser.parse_args()

    rows = read_table(args.power / "instances.tsv")
    groups = read_groups(args.power / "clocks.log")
    names = {name for name, _, _ in rows}
    missing = [name for name in groups if name not in names]
    if missing:
        fail(f"{len(missing)} instances of clocks.log not in instances.tsv, such as {missing[0]}")

    # The sign-off counts each tile with its own run and adds the stated power of each SRAM.
    added = {}
    if args.limits:
        try:
            added = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"unreadable limits {args.limits}: {error}")
        added = {cell: mw / 1e3 for cell, mw in added.items()}
    if args.tile_power:
        added["ddc_tile"] = sum(watts for _, _, watts in read_table(args.tile_power / "instances.tsv"))
    if args.level == "top" and "ddc_tile" not in added:
        fail("the top needs --tile-power, since its tiles have no power of their own in instances.tsv")

    group_power = {}
    unit_power = {}
    for name, cell, watts in rows:
        watts += added.get(cell, 0.0)
        if watts == 0.0:
            continue
        macro = cell in ("ddc_tile", "fakeram_256x128")
        group = "macro" if macro else groups.get(name, "combinational")
        unit = unit_of(args.level, name, cell, group)
        for table, key in ((group_power, group), (unit_power, unit)):
            count, total = table.get(key, (0, 0.0))
            table[key] = (count + 1, total + watts)
    total = sum(watts for _, watts in group_power.values())

    print(f"power of {args.level} by group, {args.power / 'instances.tsv'}")
    for key in ("clock", "sequential", "combinational", "macro"):
        count, watts = group_power.get(key, (0, 0.0))
        label = "clock network" if key == "clock" else key
        print(f"  {label:<44} {count:>7} cells {watts * 1e3:>9.3f} mW {100 * watts / total:>6.1f} %")
    print(f"  {'total':<44} {sum(c for c, _ in group_power.values()):>7} cells {total * 1e3:>9.3f} mW")

    print(f"power of {args.level} by unit")
    for key, (count, watts) in sorted(unit_power.items(), key=lambda item: -item[1][1]):
        print(f"  {key:<44} {count:>7} cells {watts * 1e3:>9.3f} mW {100 * watts / total:>6.1f} %")


if __name__ == "__main__":
    main()
