"""Write the hand-off manifest: every file of each level with its size, SHA-256 and read-back."""

import argparse
import hashlib
import pathlib
import sys

READ_BACK = {
    ".gds": "KLayout: top cell, shapes, merged cells",
    ".lef": "read_lef over the technology LEF",
    ".lib": "read_liberty: one cell with the netlist's ports",
    ".v": "read_verilog, link_design",
    ".spef": "read_spef on the linked netlist",
    ".sdc": "read_sdc on the linked netlist, every endpoint constrained",
}

NOTES = """\
The GDS of zebu_ddc holds the layout of ddc_tile, merged by the flow. The SRAM
model fakeram_256x128 has no layout, so its cell in that GDS is empty, and the
parent must merge the memory's own layout.

Each Liberty model was written by the layout tool in a session of its own with
one corner loaded (ss, tt or ff), from the level's constraints without their
set_driving_cell and set_load lines and in the flow's mode, which leaves the
scan enable free so that the models keep the scan and clock-gate arcs. In that
mode zebu_ddc's constraints have no setup check from scan_en, scan_mode and
scan_in. The model of zebu_ddc was written with the ddc_tile model of the same
corner and the SRAM's typical Liberty. A typical model is written for ddc_tile
only, for the typical corner of zebu_ddc's sign-off. The models leave out path
exceptions that end on clocks or ports (-to) or pass given pins (-through), so
zebu_ddc's model can be tighter than its constraints on the reset and crossing
bounds.

The SPEF files were extracted from the final layout with the platform's rules,
which hold one process corner, so the ss and ff files carry the same values.

The SDC files of modes func and shift were written by write_sdc after the
level's constraints had been read with the mode set, on the final layout at ss
with its SPEF and the clock tree taken as built, so the port delays name the
reference pin that the constraints chose there. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries.

The netlists were written by write_verilog from the final databases, scan
ports included, without fill, decap and tap cells.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", type=pathlib.Path)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--log", action="append", default=[], type=pathlib.Path, help="read-back log")
    args = parser.parse_args()

    rows = []
    for level in args.level:
        files = sorted(path for path in (args.root / level).iterdir() if path.is_file())
        if not files:
            sys.exit(f"FAIL no files in {args.root / level}")
        for path in files:
            if path.suffix not in READ_BACK:
                sys.exit(f"FAIL {path}: no read-back for this kind of file")
            rows.append((f"{level}/{path.name}", path.stat().st_size, sha256(path), READ_BACK[path.suffix]))

    width = max(len(row[0]) for row in rows)
    lines = ["ZEBU-DDC hand-off views", "", "Files", "-----", ""]
    lines.append(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  read back by")
    lines += [f"{name:<{width}}  {size:>11}  {digest}  {how}" for name, size, digest, how in rows]
    lines += ["", "Read back", "---------", ""]
    for log in args.log:
        found = [line for line in log.read_text().splitlines() if line.startswith("read back ")]
        if not found:
            sys.exit(f"FAIL {log}: no read-back line")
        lines += [line.replace(f"{args.root}/", "") for line in found]
    lines += ["", "Notes", "-----", "", NOTES]
    args.output.write_text("\n".join(lines))
    print(f"{args.output}: {len(rows)} files")


if __name__ == "__main__":
    main()
