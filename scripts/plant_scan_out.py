#!/usr/bin/env python3
"""Copy the top RTL with test_scan_out planted non-zero outside test mode."""

import argparse
import sys
from pathlib import Path

TOP_FILE = "windhover_bha.sv"
TIE = "  assign test_scan_out = '0;\n"

# A constant, and a chain stand-in that is unknown until its first edge and
# zero after it, which a check that waits for reset would miss
PLANTS = {
    "constant": "  assign test_scan_out = 8'h01;\n",
    "chain": (
        "  logic [7:0] chain_q;\n"
        "  always_ff @(posedge clk_core) chain_q <= test_scan_in;\n"
        "  assign test_scan_out = chain_q;\n"
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for a copy and a file list per plant")
    parser.add_argument("files", nargs="+", help="RTL files; the top is replaced by its copies")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)

    # find the tie of the top
    tops = [file for file in arguments.files if Path(file).name == TOP_FILE]
    if len(tops) != 1:
        print(f"plant_scan_out: {len(tops)} files named {TOP_FILE}, expected one", file=sys.stderr)
        return 1
    text = Path(tops[0]).read_text()
    if text.count(TIE) != 1:
        print(f"plant_scan_out: {tops[0]} holds {text.count(TIE)} lines '{TIE.strip()}', expected one",
              file=sys.stderr)
        return 1

    # write each copy and its file list
    names = []
    for name, replacement in PLANTS.items():
        plant_dir = out_dir / name
        plant_dir.mkdir(parents=True, exist_ok=True)
        copy = plant_dir / TOP_FILE
        copy.write_text(text.replace(TIE, replacement))
        listed = [str(copy) if file == tops[0] else file for file in arguments.files]
        (plant_dir / "files.f").write_text("\n".join(listed) + "\n")
        print(f"plant_scan_out: {copy} ({name})")
        names.append(name)
    (out_dir / "plants.txt").write_text("\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
