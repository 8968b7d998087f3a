#!/usr/bin/env python3
"""Copy the correlator RTL with differences that plusargs switch on."""

import argparse
import re
import sys
from pathlib import Path

# One LSB more in the metric, and in the frequency estimate
PLANTS = {
    "whb_correlator.sv": [
        (r"^(\s*assign metric_sum = )(.+);$", r"""\1(\2) + 20'($test$plusargs("plant_metric"));"""),
    ],
    "whb_freq_estimator.sv": [
        (r"^(\s*peak_freq <= )(angle_rounded\[18:3\]);$", r"""\1\2 + 16'($test$plusargs("plant_freq"));"""),
    ],
}


def plant(text, name):
    for pattern, replacement in PLANTS[name]:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise ValueError(f"{name}: {count} lines match {pattern}, expected one")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies and their file list")
    parser.add_argument("files", nargs="+", help="RTL files; the planted ones are replaced by copies")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    listed = []
    try:
        for file in arguments.files:
            path = Path(file)
            if path.name in PLANTS:
                copy = out_dir / path.name
                copy.write_text(plant(path.read_text(), path.name))
                print(f"plant_compare: {copy} from {path}")
                listed.append(str(copy))
            else:
                listed.append(file)
        missing = set(PLANTS) - {Path(file).name for file in arguments.files}
        if missing:
            raise ValueError(f"no file named {' '.join(sorted(missing))}")
    except (OSError, ValueError) as error:
        print(f"plant_compare: {error}", file=sys.stderr)
        return 1
    (out_dir / "files.f").write_text("\n".join(listed) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
