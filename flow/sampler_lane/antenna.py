# ----------------------------------------------------------------------------
# antenna.py    Antenna areas of the lane abstract's signal pins
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import tomllib
from pathlib import Path

# Run under openroad -python, whose interpreter holds the database module
import odb

GENERATOR = "flow/sampler_lane/antenna.py"
SUPPLY_USES = ("POWER", "GROUND")

# An input that the lane leaves unread has no cell on its net, so there is no
# area to state. The pin says so in a comment that the views check reads,
# and only the inputs that the lane's sign-off allows to be unread may go so.
UNREAD_NOTE = "    # no cell on this pin's net, so no antenna area"


class Failed(Exception):
    pass


def largest(entries):
    """Largest of a pin's areas by layer; the kit's pins state one each."""
    return max((area for area, _ in entries), default=0.0)


def pin_layer(bterm):
    """Lowest routing layer of the port's shapes, where the top's wires reach it."""
    layers = [box.getTechLayer() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    layers = [layer for layer in layers if layer is not None and layer.getType() == "ROUTING"]
    if not layers:
        raise Failed(f"pin {bterm.getName()} has no shape on a routing layer")
    return min(layers, key=lambda layer: layer.getRoutingLevel()).getName()


# ============================================================================
# Areas on each port's net
# ============================================================================

def unread_inputs(config):
    """Inputs that the sign-off configuration allows the lane to leave unread."""
    try:
        allowed = tomllib.loads(config.read_text()).get("allow", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failed(f"cannot read {config}: {error}")
    return {name for entry in allowed if entry.get("what") == "unread_input" for name in entry.get("names", [])}


def port_areas(bterm, unread):
    """Gate and diffusion area of the cells on the port's net, in um2."""
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        raise Failed(f"pin {name} is on no net")
    if bterm.getIoType() == "INPUT" and not net.getITerms() and name in unread:
        return None
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = mterm.getMaster()
        cell = f"{master.getName()}/{mterm.getName()}"
        if mterm.getSigType() in SUPPLY_USES:
            continue
        if master.getType() == "CORE_ANTENNACELL":
            area = largest(mterm.getDiffArea())
            if area <= 0.0:
                raise Failed(f"pin {name}: diode {cell} has no ANTENNADIFFAREA")
            diffusion += area
            continue
        direction = mterm.getIoType()
        if direction in ("INPUT", "INOUT"):
            model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
            area = largest(model.getGateArea()) if model is not None else 0.0
            if area <= 0.0:
                raise Failed(f"pin {name}: input {cell} has no ANTENNAGATEAREA in its LEF")
            gate += area
        if direction in ("OUTPUT", "INOUT"):
            area = largest(mterm.getDiffArea())
            if area <= 0.0:
                raise Failed(f"pin {name}: driver {cell} has no ANTENNADIFFAREA in its LEF")
            diffusion += area

    direction = bterm.getIoType()
    if direction == "INPUT" and gate <= 0.0:
        raise Failed(f"input pin {name} reaches no gate on net {net.getName()}, "
                     f"and the sign-off configuration does not allow it to be unread")
    if direction == "OUTPUT" and diffusion <= 0.0:
        raise Failed(f"output pin {name} has no driver on net {net.getName()}")
    if direction == "INOUT" and gate + diffusion <= 0.0:
        raise Failed(f"pin {name} reaches no gate or diffusion on net {net.getName()}")
    return gate, diffusion


def antenna_lines(block, unread):
    """LEF statements for each signal pin, in the kit's cell LEF order."""
    statements = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_USES:
            continue
        areas = port_areas(bterm, unread)
        layer = pin_layer(bterm)
        if areas is None:
            statements[bterm.getName()] = [UNREAD_NOTE]
            continue
        gate, diffusion = areas
        lines = []
        if diffusion > 0.0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
        if gate > 0.0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        statements[bterm.getName()] = lines
    return statements


# ============================================================================
# Abstract
# ============================================================================

def add_to_lef(text, macro, statements):
    """The abstract with each pin's statements ahead of its first PORT."""
    note = (f"# ANTENNAGATEAREA and ANTENNADIFFAREA of the signal pins written by {GENERATOR}"
            f" from the cells on each pin's net in the routed {macro}")
    result = []
    pin = None
    placed = set()
    for line in text.splitlines():
        words = line.split()
        if (line.startswith("#") and GENERATOR in line) or line == UNREAD_NOTE:
            continue
        if words[:1] and words[0].startswith("ANTENNA"):
            continue
        if words[:2] == ["MACRO", macro]:
            result.append(note)
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["PORT"] and pin in statements and pin not in placed:
            result.extend(statements[pin])
            placed.add(pin)
        result.append(line)
    missing = sorted(set(statements) - placed)
    if missing:
        raise Failed(f"the abstract has no PORT for {len(missing)} pins of the database, "
                     f"such as {', '.join(missing[:5])}")
    return "\n".join(result) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        if not arguments.odb.exists():
            raise Failed(f"{arguments.odb} is missing")
        if not arguments.lef.exists():
            raise Failed(f"{arguments.lef} is missing")
        db = odb.dbDatabase.create()
        if odb.read_db(db, str(arguments.odb)) is None or db.getChip() is None:
            raise Failed(f"{arguments.odb} holds no design")
        block = db.getChip().getBlock()
        statements = antenna_lines(block, unread_inputs(arguments.config))
        text = add_to_lef(arguments.lef.read_text(), block.getName(), statements)
    except Failed as error:
        print(f"antenna: FAIL {error}")
        return 1

    draft = arguments.lef.with_suffix(".antenna")
    draft.write_text(text)
    os.replace(draft, arguments.lef)
    gates = sum(1 for lines in statements.values() if any("ANTENNAGATEAREA" in line for line in lines))
    diffusions = sum(1 for lines in statements.values() if any("ANTENNADIFFAREA" in line for line in lines))
    unread = sorted(name for name, lines in statements.items() if lines == [UNREAD_NOTE])
    print(f"antenna: {len(statements)} signal pins of {block.getName()}, "
          f"{gates} with ANTENNAGATEAREA, {diffusions} with ANTENNADIFFAREA, "
          f"{len(unread)} unread inputs without cells ({' '.join(unread)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
