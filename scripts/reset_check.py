#!/usr/bin/env python3
"""Writes the file list of the four-state reset check."""

import argparse
import json
import os
import re
from pathlib import Path

KIT_CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\w+\s*\(", re.MULTILINE)
MODEL_HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)


def kit_models(model_dir):
    """Port list and file of every RVT cell model of the kit."""
    models = {}
    for path in sorted(model_dir.glob("asap7sc7p5t_*.v")):
        for match in MODEL_HEADER.finditer(path.read_text()):
            ports = []
            for direction, names in DIRECTION.findall(match.group(3)):
                ports += [(direction, name.strip()) for name in names.split(",")]
            models[match.group(1)] = (path, ports)
    return models


def cell_wrapper(cell, vt, ports):
    """A cell of another threshold flavour, built on the RVT model of the same cell."""
    names = ", ".join(name for _, name in ports)
    lines = [f"module {cell}_ASAP7_75t_{vt} ({names});"]
    lines += [f"  {direction} {name};" for direction, name in ports]
    connections = ", ".join(f".{name}({name})" for _, name in ports)
    lines.append(f"  {cell}_ASAP7_75t_R u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the top")
    parser.add_argument("--rtl", default="rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--bench", default="tb/hje_reset_check_tb.sv")
    parser.add_argument("--models", default="models", help="folder of the macro models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    sources = [Path(args.rtl) / Path(name).relative_to("rtl") for name in design["files"]]
    sources += sorted(Path(args.models).glob("*.sv"))
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise SystemExit(f"missing sources: {' '.join(missing)}")

    # Kit cells that the RTL instantiates, mapped onto the kit's RVT models
    model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = kit_models(model_dir)
    cells = sorted({match for path in sources for match in KIT_CELL.findall(path.read_text())})
    unknown = [f"{cell}_ASAP7_75t_{vt}" for cell, vt in cells if cell not in models]
    if unknown:
        raise SystemExit(f"no kit model for {' '.join(unknown)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    wrappers = out / "kit_cells.v"
    wrappers.write_text("`timescale 1ps/1ps\n\n" + "\n".join(
        cell_wrapper(cell, vt, models[cell][1]) for cell, vt in cells))
    kit_files = sorted({models[cell][0] for cell, _ in cells})

    # The bench comes first, so that its timescale covers the RTL
    # The design's defines (a derivative's HJE_WAYS) come ahead of every file
    defines = [f"+define+{name}={value}" for name, value in design.get("defines", {}).items()]
    files = [Path(args.bench), *sources, wrappers, *kit_files]
    (out / "files.f").write_text("".join(f"{line}\n" for line in [*defines, *files]))
    print(f"{out / 'files.f'}: {len(files)} files, kit cells {' '.join(f'{c}_ASAP7_75t_{v}' for c, v in cells)}")


if __name__ == "__main__":
    main()
