# ----------------------------------------------------------------------------
# check_views.py    Hand-off views read back against their databases
# ----------------------------------------------------------------------------

import argparse
import mmap
import re
import struct
import sys
from collections import Counter
from pathlib import Path

# Run under openroad -python, whose interpreter holds the database module
import odb

ROOT = Path(__file__).resolve().parent.parent
LANE = "sampler_lane"
TOP = "sampler"
CORNERS = ("slow", "typ", "fast")

# Case analysis on the test controls in each mode. Shift mode times
# scan_en, so it must hold no value there.
MODE_CASE = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "shift": {"scan_en": None, "test_mode": "1"},
}

SUPPLY_USES = ("POWER", "GROUND")
UNREAD_NOTE = "# no cell on this pin's net"
CAP_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
CAP_TOLERANCE = 0.005
SIZE_TOLERANCE_UM = 0.001


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def ok(self, text):
        print(f"views-check: ok {text}")
        self.passed += 1

    def fail(self, text):
        print(f"views-check: FAIL {text}")
        self.failed += 1

    def same(self, label, expected, found, what, where):
        """Fails for each name in one set and not the other, ten at most each way."""
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        for name in missing[:10]:
            self.fail(f"{label} lacks {what} {name} of the {where}")
        for name in extra[:10]:
            self.fail(f"{label} has {what} {name} that the {where} lacks")
        if len(missing) + len(extra) > 20:
            self.fail(f"{label}: {len(missing)} {what}s missing and {len(extra)} extra in all")
        return not missing and not extra


def plain(name):
    """A name as the database holds it, without SPEF or Verilog escapes."""
    return name.replace("\\", "").strip()


# ============================================================================
# Readers
# ============================================================================

def read_database(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        raise ValueError("holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ports = {}
    unread = set()
    for bterm in block.getBTerms():
        ports[bterm.getName()] = (bterm.getIoType(), bterm.getSigType())
        if bterm.getNet() is not None and not bterm.getNet().getITerms():
            unread.add(bterm.getName())
    blocks = Counter()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            blocks[inst.getMaster().getName()] += 1
    return {
        "name": block.getName(),
        "size": ((die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu),
        "ports": ports,
        "unread": unread,
        "blocks": blocks,
    }


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "gate": 0.0, "diffusion": 0.0, "unread": False}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "ANTENNAGATEAREA":
            pins[pin]["gate"] += float(words[1])
        elif pin and words[0] == "ANTENNADIFFAREA":
            pins[pin]["diffusion"] += float(words[1])
        elif pin and line.strip().startswith(UNREAD_NOTE):
            pins[pin]["unread"] = True
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return {"macro": macro, "size": size, "pins": pins}


ESCAPED = re.compile(r"\\(\S+)\s")
CONSTANT = re.compile(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+")
IDENTIFIER = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)(\s*\[\d+\])?")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(([^()]*)\)")


def signal_names(expression):
    names = [match.group(1) for match in ESCAPED.finditer(expression)]
    rest = CONSTANT.sub(" ", ESCAPED.sub(" ", expression))
    for match in IDENTIFIER.finditer(rest):
        index = (match.group(2) or "").replace(" ", "")
        names.append(match.group(1) + index)
    return names


def read_verilog(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        module = {"ports": {}, "nets": set(), "instances": {}, "references": Counter()}
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low = declaration.group(1), declaration.group(2), declaration.group(3)
                for name in signal_names(declaration.group(4) + " "):
                    bits = [name]
                    if high is not None:
                        step = 1 if int(low) >= int(high) else -1
                        bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                    for bit in bits:
                        module["nets"].add(bit)
                        if kind != "wire":
                            module["ports"][bit] = kind
                            module["references"][bit] += 1
                continue
            if statement.startswith("assign"):
                for name in signal_names(statement[len("assign"):] + " "):
                    module["references"][name] += 1
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"cannot read the statement '{statement[:60]}'")
            module["instances"][plain(instance.group(2))] = instance.group(1)
            for connection in CONNECTION.finditer(instance.group(3)):
                for name in signal_names(connection.group(2) + " "):
                    module["references"][name] += 1
        modules[match.group(1)] = module
    return modules


def read_liberty(path):
    library = {"cell": None, "pins": {}, "voltage": None, "temperature": None, "clock_to_output": []}
    pin = None
    timing_type = None
    table = None
    for line in path.read_text().splitlines():
        text = line.strip()
        if match := re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text):
            library["cell"] = match.group(1)
        elif match := re.match(r"nom_voltage\s*:\s*([-\d.]+)", text):
            library["voltage"] = float(match.group(1))
        elif match := re.match(r"nom_temperature\s*:\s*([-\d.]+)", text):
            library["temperature"] = float(match.group(1))
        elif match := re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text):
            pin = match.group(1)
            library["pins"][pin] = None
        elif pin and library["pins"][pin] is None and (match := re.match(r"direction\s*:\s*(\w+)", text)):
            library["pins"][pin] = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*(\w+)", text):
            timing_type = match.group(1)
        elif match := re.match(r"(\w+)\s*\(", text):
            group = match.group(1)
            if group == "timing":
                timing_type = None
            if group not in ("values", "index_1", "index_2"):
                table = group
            elif table in ("cell_rise", "cell_fall") and timing_type in ("rising_edge", "falling_edge"):
                numbers = re.findall(r"[-\d.eE+]+", text[text.index("("):])
                library["clock_to_output"].extend(float(number) for number in numbers)
    return library


def read_spef(path):
    names = {}
    nets = set()
    design = None
    scale = None
    total = 0.0
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1].isdigit():
                in_map = False
            if in_map and line.startswith("*") and line[1].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = plain(name)
            elif line.startswith("*D_NET "):
                words = line.split()
                nets.add(names.get(words[1], plain(words[1])))
                total += float(words[2])
    if scale is None:
        raise ValueError("has no *C_UNIT line")
    return {"design": design, "nets": nets, "total_pf": total * scale}


def gds_has_structure(data, name):
    """The STRNAME record of a structure, padded to an even length."""
    raw = name.encode()
    if len(raw) % 2:
        raw += b"\0"
    return data.find(struct.pack(">HBB", len(raw) + 4, 0x06, 0x06) + raw) >= 0


# ============================================================================
# Project facts
# ============================================================================

def corner_conditions():
    """Voltage and temperature of each corner, from its cell Liberty's name."""
    conditions = {}
    text = (ROOT / "flow/views/corners.tcl").read_text()
    for corner, volts, fraction, temperature in re.findall(
            r"^\s*(\w+)\s+\{sg13g2_stdcell_\w+?_(\d+)p(\d+)V_(m?\d+)C\.lib", text, re.M):
        conditions[corner] = (float(f"{volts}.{fraction}"), float(temperature.replace("m", "-")))
    if set(conditions) != set(CORNERS):
        raise ValueError("flow/views/corners.tcl does not name the corners " + " ".join(CORNERS))
    return conditions


def capacitance_scales():
    text = (ROOT / "flow/kit/corner_rc.tcl").read_text()
    match = re.search(r"set corner_capacitance_scale \{([^}]*)\}", text)
    if not match:
        raise ValueError("flow/kit/corner_rc.tcl holds no corner_capacitance_scale")
    words = match.group(1).split()
    scales = {corner: float(value) for corner, value in zip(words[0::2], words[1::2])}
    scales["typ"] = 1.0
    return scales


# ============================================================================
# Checks
# ============================================================================

def present(report, path):
    if not path.exists():
        report.fail(f"{path} is missing")
        return False
    if path.stat().st_size == 0:
        report.fail(f"{path} is empty")
        return False
    return True


def check_gds(report, path, design, database):
    with open(path, "rb") as stream:
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
        if data[:4] != b"\x00\x06\x00\x02":
            report.fail(f"{path} does not begin with a GDS header")
            return
        wanted = [design] + sorted(database["blocks"])
        absent = [name for name in wanted if not gds_has_structure(data, name)]
    for name in absent:
        report.fail(f"{path} holds no structure {name}")
    if not absent:
        report.ok(f"{path.name}: {path.stat().st_size / 1e6:.1f} MB, structures {', '.join(wanted)}")


def check_lef(report, path, design, database):
    lef = read_lef(path)
    if lef["macro"] != design:
        report.fail(f"{path} describes {lef['macro']}, not {design}")
        return None
    width, height = database["size"]
    if lef["size"] is None or abs(lef["size"][0] - width) > SIZE_TOLERANCE_UM \
            or abs(lef["size"][1] - height) > SIZE_TOLERANCE_UM:
        report.fail(f"{path} size {lef['size']} differs from the database's {width} x {height} um")
    else:
        report.ok(f"{path.name}: size {width:g} x {height:g} um as in the database")
    ports = database["ports"]
    if report.same(path.name, set(ports), set(lef["pins"]), "pin", "database"):
        wrong = []
        for name, (direction, use) in ports.items():
            pin = lef["pins"][name]
            lef_use = pin["use"] if pin["use"] in SUPPLY_USES else "SIGNAL"
            db_use = use if use in SUPPLY_USES else "SIGNAL"
            if pin["direction"] != direction or lef_use != db_use:
                wrong.append(name)
        for name in wrong[:10]:
            report.fail(f"{path.name} pin {name} differs from the database in direction or use")
        if not wrong:
            report.ok(f"{path.name}: {len(ports)} pins as in the database")
    return lef


def check_antenna_areas(report, path, lef, database):
    """Each signal pin of the lane abstract states the areas that the top's antenna check reads."""
    faults = []
    counts = Counter()
    for name, (direction, use) in sorted(database["ports"].items()):
        if use in SUPPLY_USES or name not in lef["pins"]:
            continue
        pin = lef["pins"][name]
        if name in database["unread"] and direction == "INPUT":
            if not pin["unread"] or pin["gate"] > 0.0:
                faults.append(f"pin {name} has no cell in the database, and the abstract does not say so")
            counts["unread"] += 1
        elif direction == "INPUT" and pin["gate"] <= 0.0:
            faults.append(f"input {name} carries no ANTENNAGATEAREA")
        elif direction == "OUTPUT" and pin["diffusion"] <= 0.0:
            faults.append(f"output {name} carries no ANTENNADIFFAREA")
        else:
            counts[direction] += 1
    for fault in faults[:10]:
        report.fail(f"{path.name} {fault}")
    if len(faults) > 10:
        report.fail(f"{path.name}: {len(faults)} pins without antenna areas in all")
    if not faults:
        report.ok(f"{path.name}: antenna areas on {counts['INPUT']} inputs and {counts['OUTPUT']} outputs, "
                  f"{counts['unread']} unread inputs marked")


def check_netlist(report, path, design, database, lane_lef):
    modules = read_verilog(path)
    if design not in modules:
        report.fail(f"{path} has no module {design}")
        return None
    module = modules[design]
    if report.same(path.name, set(database["ports"]), set(module["ports"]), "port", "database"):
        report.ok(f"{path.name}: module {design} with {len(module['ports'])} ports, "
                  f"{len(module['instances'])} instances")
    for master, count in sorted(database["blocks"].items()):
        placed = sum(1 for cell in module["instances"].values() if cell == master)
        if placed != count:
            report.fail(f"{path.name} places {master} {placed} times, the database {count}")
    if lane_lef is not None:
        if LANE not in modules:
            report.fail(f"{path} has no module {LANE}")
        elif report.same(f"{path.name} module {LANE}", set(lane_lef["pins"]),
                         set(modules[LANE]["ports"]), "port", "lane abstract"):
            report.ok(f"{path.name}: module {LANE} with the lane abstract's "
                      f"{len(lane_lef['pins'])} pins, placed {database['blocks'][LANE]} times")
    return module


def check_liberty(report, path, design, corner, module, conditions):
    library = read_liberty(path)
    if library["cell"] != design:
        report.fail(f"{path} models {library['cell']}, not {design}")
        return None
    ports = module["ports"]
    if report.same(path.name, set(ports), set(library["pins"]), "pin", "netlist"):
        wrong = [name for name, kind in ports.items()
                 if kind in ("input", "output") and library["pins"][name] != kind]
        for name in wrong[:10]:
            report.fail(f"{path.name} pin {name} is {library['pins'][name]}, the netlist's {ports[name]}")
        if not wrong:
            report.ok(f"{path.name}: {len(library['pins'])} pins as in the netlist")
    volts, temperature = conditions[corner]
    if library["voltage"] != volts or library["temperature"] != temperature:
        report.fail(f"{path.name} is at {library['voltage']} V and {library['temperature']} C, "
                    f"not the {corner} corner's {volts} V and {temperature} C")
    if not library["clock_to_output"]:
        report.fail(f"{path.name} has no clock to output arc")
        return None
    return sum(library["clock_to_output"]) / len(library["clock_to_output"])


def check_corner_order(report, design, means):
    """A model written with several corners loaded has the slow clock to output at every corner."""
    if len(means) != len(CORNERS):
        return
    text = ", ".join(f"{corner} {means[corner]:.3f}" for corner in ("fast", "typ", "slow"))
    if means["fast"] < means["typ"] < means["slow"]:
        report.ok(f"{design} models: mean clock to output in ns {text}")
    else:
        report.fail(f"{design} models are not ordered fast, typ, slow in clock to output ({text} ns)")


def check_spef(report, path, design, database, module):
    spef = read_spef(path)
    if spef["design"] != design:
        report.fail(f"{path} is of {spef['design']}, not {design}")
        return None
    supplies = {name for name, (_, use) in database["ports"].items() if use in SUPPLY_USES}
    routed = {name for name, count in module["references"].items() if count >= 2} - supplies
    unknown = spef["nets"] - module["nets"]
    for name in sorted(unknown)[:10]:
        report.fail(f"{path.name} has net {name} that the netlist lacks")
    missing = routed - spef["nets"]
    for name in sorted(missing)[:10]:
        report.fail(f"{path.name} lacks net {name}, which joins pins in the netlist")
    if unknown or missing:
        report.fail(f"{path.name}: {len(unknown)} unknown nets, {len(missing)} unextracted nets")
    else:
        report.ok(f"{path.name}: {len(spef['nets'])} nets, every joining net of the netlist, "
                  f"{spef['total_pf']:.1f} pF")
    return spef["total_pf"]


def check_capacitance(report, design, totals, scales):
    if "typ" not in totals:
        return
    for corner in ("slow", "fast"):
        if corner not in totals:
            continue
        ratio = totals[corner] / totals["typ"]
        if abs(ratio - scales[corner]) > CAP_TOLERANCE:
            report.fail(f"{design}_{corner}.spef holds {ratio:.4f} times the typical capacitance, "
                        f"not {scales[corner]}")
        else:
            report.ok(f"{design}_{corner}.spef holds {ratio:.4f} times the typical capacitance")


def check_sdc(report, path, mode, module):
    failed = report.failed
    text = path.read_text()
    if not re.search(r"^create_clock ", text, re.M):
        report.fail(f"{path} creates no clock")
    held = re.findall(r"^set_case_analysis (\S+) \[get_ports \{?([^}\]\s]+)", text, re.M)
    for port, wanted in MODE_CASE[mode].items():
        values = [value for value, name in held if name == port]
        if values != ([wanted] if wanted else []):
            report.fail(f"{path.name} holds {port} at {values or 'no value'}, "
                        f"and {mode} mode holds it at {wanted or 'no value'}")
    ports = set()
    for group in re.findall(r"get_ports \{([^}]*)\}", text) + re.findall(r"get_ports ([^\s{\]]+)\]", text):
        ports.update(plain(name) for name in group.split())
    instances = set()
    for group in re.findall(r"get_pins \{([^}]*)\}", text):
        instances.update(plain(name).rsplit("/", 1)[0] for name in group.split())
    unknown_ports = ports - set(module["ports"])
    unknown_instances = instances - set(module["instances"])
    for name in sorted(unknown_ports)[:10]:
        report.fail(f"{path.name} names port {name} that the netlist lacks")
    for name in sorted(unknown_instances)[:10]:
        report.fail(f"{path.name} names instance {name} that the netlist lacks")
    if report.failed == failed:
        report.ok(f"{path.name}: {len(ports)} ports and {len(instances)} instances as in the netlist, "
                  f"test controls held as {mode} mode holds them")


def check_level(report, folder, design, database, lane_lef, conditions, scales):
    files = {"gds": folder / f"{design}.gds", "lef": folder / f"{design}.lef", "v": folder / f"{design}.v"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = folder / f"{design}_{corner}.lib"
        files[f"spef_{corner}"] = folder / f"{design}_{corner}.spef"
    for mode in MODE_CASE:
        files[f"sdc_{mode}"] = folder / f"{design}_{mode}.sdc"
    usable = {key: path for key, path in files.items() if present(report, path)}

    if "gds" in usable:
        check_gds(report, usable["gds"], design, database)
    lef = check_lef(report, usable["lef"], design, database) if "lef" in usable else None
    if lef is not None and design == LANE:
        check_antenna_areas(report, usable["lef"], lef, database)
    module = check_netlist(report, usable["v"], design, database, lane_lef) if "v" in usable else None
    if module is None:
        report.fail(f"{design}: the Liberty, SPEF and SDC are not checked without a netlist")
        return lef

    means = {}
    totals = {}
    for corner in CORNERS:
        if f"lib_{corner}" in usable:
            mean = check_liberty(report, usable[f"lib_{corner}"], design, corner, module, conditions)
            if mean is not None:
                means[corner] = mean
        if f"spef_{corner}" in usable:
            total = check_spef(report, usable[f"spef_{corner}"], design, database, module)
            if total is not None:
                totals[corner] = total
    check_corner_order(report, design, means)
    check_capacitance(report, design, totals, scales)

    for mode in MODE_CASE:
        if f"sdc_{mode}" in usable:
            check_sdc(report, usable[f"sdc_{mode}"], mode, module)
    return lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--lane-odb", required=True, type=Path)
    parser.add_argument("--top-odb", required=True, type=Path)
    arguments = parser.parse_args()

    report = Report()
    try:
        conditions = corner_conditions()
        scales = capacitance_scales()
        databases = {}
        for design, path in ((LANE, arguments.lane_odb), (TOP, arguments.top_odb)):
            if not path.exists():
                raise ValueError(f"{path} is missing")
            databases[design] = read_database(path)
            if databases[design]["name"] != design:
                raise ValueError(f"{path} holds {databases[design]['name']}, not {design}")
        lane_lef = check_level(report, arguments.views, LANE, databases[LANE], None, conditions, scales)
        check_level(report, arguments.views, TOP, databases[TOP], lane_lef, conditions, scales)
    except Exception as error:
        report.fail(f"the check could not run: {type(error).__name__}: {error}")

    print(f"views-check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
