#!/usr/bin/env python3
"""Copy the register map RTL without its REF_WAIT step, for the two-cycle
REF readback assertion to catch: DECODE goes straight to REF_READ."""

import argparse
import sys
from pathlib import Path

CTRL_FILE = "whb_ctrl.sv"
STEP = "                state <= REF_WAIT;\n"
PLANT = "                state <= REF_READ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    parser.add_argument("files", nargs="+", help="RTL files; the register map is replaced by its copy")
    arguments = parser.parse_args()
    ctrl = [file for file in arguments.files if Path(file).name == CTRL_FILE]
    if len(ctrl) != 1:
        print(f"plant_ref_wait: {len(ctrl)} files named {CTRL_FILE}, expected one", file=sys.stderr)
        return 1
    text = Path(ctrl[0]).read_text()
    if text.count(STEP) != 1:
        print(f"plant_ref_wait: {ctrl[0]} holds {text.count(STEP)} lines '{STEP.strip()}', expected one",
              file=sys.stderr)
        return 1
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    copy = out_dir / CTRL_FILE
    copy.write_text(text.replace(STEP, PLANT))
    listed = [str(copy) if file == ctrl[0] else file for file in arguments.files]
    (out_dir / "files.f").write_text("\n".join(listed) + "\n")
    print(f"plant_ref_wait: {copy} goes from DECODE to REF_READ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
