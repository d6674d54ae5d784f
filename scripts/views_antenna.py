"""Add the antenna areas of the layout to the top's abstract: on each
signal pin the gate area and the diffusion area that its net reaches
inside the block, on the pin's own layer.

Run with OpenROAD's Python:
openroad -python -exit scripts/views_antenna.py LEF DATABASE
"""

import re
import sys
from pathlib import Path

import odb


def pin_areas(bterm):
    """(layer, gate area, diffusion area) of a port's net, in um2."""
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    gate = diffusion = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        if mterm.getIoType() in ("INPUT", "INOUT") and mterm.hasDefaultAntennaModel():
            gate += max(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    return layer, gate, diffusion


def main():
    lef, database = sys.argv[1:3]
    for path in (lef, database):
        if not Path(path).is_file():
            print(f"views-antenna: FAIL, {path} is missing")
            return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    text = Path(lef).read_text()

    written = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        layer, gate, diffusion = pin_areas(bterm)
        lines = []
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.5f} LAYER {layer} ;")
        if gate > 0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {gate:.5f} LAYER {layer} ;"]
        pattern = re.compile(rf"(\n  PIN {re.escape(name)}\n(?:    (?!PORT)[^\n]*\n)*?)(    PORT\n)")
        text, count = pattern.subn(lambda match: match.group(1) + "".join(line + "\n" for line in lines) + match.group(2),
                                  text, count=1)
        if count != 1:
            print(f"views-antenna: FAIL, no pin {name} in {lef}")
            return 1
        written += bool(lines)
        print(f"{name} {bterm.getIoType().lower()} {layer} gate {gate:.4f} diffusion {diffusion:.4f}")

    if not written:
        print(f"views-antenna: FAIL, no pin of {lef} reaches a gate or a diffusion")
        return 1
    Path(lef).write_text(text)
    print(f"views-antenna: {written} pins of {lef} with antenna areas")
    return 0


if __name__ == "__main__":
    sys.exit(main())
