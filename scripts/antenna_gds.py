#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_gds.py    Strict antenna deck on a GDS, with report
# ----------------------------------------------------------------------------

"""Usage:
  antenna_gds.py --deck DECK --gds GDS --topcell CELL --out FOLDER [--odb ODB]
  antenna_gds.py --lyrdb LYRDB --out FOLDER [--odb ODB]
"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

THREADS = 4

# A cumulative ratio up to 10% above its rule's limit (220 against 200 on
# the metal rules) may stand; it is listed with its figure.
STANDING = 1.10

# Cumulative property behind each ratio rule, as the kit's deck names it
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_TAGS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_TAGS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

RATIO_PROPERTY = {}
for metal, tag in zip(METALS, METAL_TAGS):
    RATIO_PROPERTY[metal] = "m1_ratio" if tag == "m1" else f"sum_m1_{tag}"
for via, tag in zip(VIAS, VIA_TAGS):
    RATIO_PROPERTY[via] = "sum_v1" if tag == "v1" else f"sum_v1_{tag}"

RATIO_RULES = {f"Ant.{rule}_{layer}": RATIO_PROPERTY[layer]
               for rule in "be" for layer in METALS}
RATIO_RULES.update({f"Ant.{rule}_{layer}": RATIO_PROPERTY[layer]
                    for rule in "df" for layer in VIAS})

# Every rule that the deck must have run, so a short run cannot pass
EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
EXPECTED += [f"Ant.b_{layer}" for layer in METALS] + [f"Ant.d_{layer}" for layer in VIAS]

VALUE = re.compile(r"^\[#(\w+)\]\s+(\w+):\s*(\S+)\s*$")
LIMIT = re.compile(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")


class Failed(Exception):
    pass


# ============================================================================
# Deck run
# ============================================================================

def run_deck(deck, gds, topcell, folder):
    """klayout in batch mode; the report and log land in folder."""
    for path, what in ((deck, "deck"), (gds, "GDS")):
        if not path.is_file():
            raise Failed(f"{what} {path} is missing")

    # The deck takes a relative report path from the GDS's folder, so every
    # path handed to it is made absolute.
    lyrdb = (folder / "antenna.lyrdb").resolve()
    log = folder / "antenna.log"
    lyrdb.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck.resolve()),
               "-rd", f"input={gds.resolve()}", "-rd", f"topcell={topcell}",
               "-rd", f"report={lyrdb}", "-rd", f"threads={THREADS}"]

    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    print(f"antenna-gds: klayout ran {seconds:.0f} s, exit {status}, log {log}")

    if status != 0:
        text = log.read_text(errors="replace").splitlines()
        errors = [line.strip() for line in text if "ERROR" in line] or [line.strip() for line in text[-3:]]
        raise Failed(f"klayout exited {status}: {errors[0]}")
    if not lyrdb.is_file():
        raise Failed(f"klayout wrote no report {lyrdb}")
    return lyrdb, seconds


# ============================================================================
# Report reading
# ============================================================================

def read_lyrdb(path):
    """Categories with descriptions, and items with their values."""
    if not path.is_file():
        raise Failed(f"report {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failed(f"report {path} cannot be parsed: {error}")
    if root.tag != "report-database":
        raise Failed(f"{path} is no report database")

    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""

    items = []
    for item in root.iterfind("items/item"):
        entry = {"category": (item.findtext("category") or "").strip("'"),
                 "cell": item.findtext("cell") or "",
                 "shape": None, "values": {}}
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                name, _, figure = match.groups()
                try:
                    entry["values"][name] = float(figure)
                except ValueError:
                    pass
            elif entry["shape"] is None and ":" in text:
                entry["shape"] = text
        items.append(entry)
    return root.findtext("top-cell") or "", categories, items


def centre(shape):
    """Centre of the bounding box of a polygon, box or edge value, in um."""
    if not shape:
        return None
    figures = [float(number) for number in re.findall(r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?", shape.split(":", 1)[1])]
    xs, ys = figures[0::2], figures[1::2]
    if not xs or len(xs) != len(ys):
        return None
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def rule_limit(description):
    match = LIMIT.search(description)
    return float(match.group(1)) if match else None


# ============================================================================
# Instance lookup
# ============================================================================

LOOKUP = """
import json, sys
from collections import defaultdict
import odb
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    sys.exit("cannot read " + sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
points = [(round(x * scale), round(y * scale)) for x, y in json.load(open(sys.argv[2]))]
step = 20 * scale
bins = defaultdict(list)
for index, (x, y) in enumerate(points):
    bins[x // step, y // step].append(index)
found = [None] * len(points)
for inst in block.getInsts():
    box = inst.getBBox()
    for column in range(box.xMin() // step, box.xMax() // step + 1):
        for row in range(box.yMin() // step, box.yMax() // step + 1):
            for index in bins.get((column, row), ()):
                x, y = points[index]
                if found[index] is None and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                    found[index] = inst.getName() + " (" + inst.getMaster().getName() + ")"
json.dump(found, open(sys.argv[3], "w"))
"""


def locate(odb_path, points):
    """Instance whose outline holds each point, read from a database."""
    if not points:
        return []
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "lookup.py"
        script.write_text(LOOKUP)
        requests = Path(folder) / "points.json"
        requests.write_text(json.dumps(points))
        answers = Path(folder) / "found.json"
        result = subprocess.run(["openroad", "-python", "-no_init", "-exit", "-threads", "1",
                                 str(script), str(odb_path), str(requests), str(answers)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not answers.is_file():
            print(f"antenna-gds: instance lookup in {odb_path} failed, locations only")
            return [None] * len(points)
        return json.loads(answers.read_text())


# ============================================================================
# Judgement
# ============================================================================

def judge(topcell, categories, items, odb_path):
    """Report lines and the list of faults."""
    faults = []
    lines = []

    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        faults.append(f"rules missing from the report: {' '.join(missing)}")

    counts = Counter(item["category"] for item in items)

    # Items per rule
    lines.append("Items per rule")
    lines.append(f"  {'rule':<18} {'limit':>9} {'items':>7}")
    for name in categories:
        if counts[name] or name in EXPECTED or name in RATIO_RULES:
            limit = rule_limit(categories[name])
            shown = f"{limit:g}" if limit is not None else "-"
            lines.append(f"  {name:<18} {shown:>9} {counts[name]:>7}")
    for name in sorted(set(counts) - set(categories)):
        lines.append(f"  {name:<18} {'-':>9} {counts[name]:>7}")

    # Other rules fail on any item
    for name in sorted(counts):
        if name not in RATIO_RULES:
            faults.append(f"{counts[name]} items in {name}")

    # Ratio rules, gates of one net grouped by their common figures
    limits = {name: rule_limit(categories.get(name, "")) for name in counts if name in RATIO_RULES}
    for name, limit in limits.items():
        if limit is None:
            faults.append(f"{name}: the rule's limit cannot be read from its description")

    groups = {}
    unreadable = Counter()
    for item in items:
        name = item["category"]
        if limits.get(name) is None:
            continue
        ratio = item["values"].get(RATIO_RULES[name])
        if ratio is None:
            unreadable[name] += 1
            continue
        key = (name, tuple(sorted(item["values"].items())))
        group = groups.setdefault(key, {"rule": name, "ratio": ratio, "limit": limits[name],
                                        "gates": 0, "cell": item["cell"], "at": centre(item["shape"])})
        group["gates"] += 1

    for name, count in unreadable.items():
        faults.append(f"{name}: {count} items whose ratio {RATIO_RULES[name]} cannot be read")

    rows = sorted(groups.values(), key=lambda group: (-group["ratio"], group["rule"]))
    located = [row for row in rows if row["at"] and row["cell"] == topcell]
    if odb_path:
        for row, instance in zip(located, locate(odb_path, [row["at"] for row in located])):
            row["instance"] = instance

    standing = [row for row in rows if row["ratio"] <= STANDING * row["limit"]]
    failing = [row for row in rows if row["ratio"] > STANDING * row["limit"]]
    for row in failing:
        faults.append(f"{row['rule']} ratio {row['ratio']:.1f} above {STANDING * row['limit']:g} "
                      f"at {where(row)}")

    for title, chosen in (("Ratio items above the standing margin", failing),
                          ("Ratio items that stand", standing)):
        lines.append("")
        lines.append(f"{title}, one row for each rule and net ({len(chosen)})")
        if chosen:
            lines.append(f"  {'rule':<18} {'ratio':>9} {'limit':>7} {'gates':>6}  location")
        for row in chosen:
            lines.append(f"  {row['rule']:<18} {row['ratio']:>9.1f} {row['limit']:>7g} {row['gates']:>6}  {where(row)}")
    return lines, faults


def where(row):
    text = f"({row['at'][0]:.3f}, {row['at'][1]:.3f}) um" if row["at"] else "unknown location"
    if row["cell"]:
        text += f" in {row['cell']}"
    if row.get("instance"):
        text += f", instance {row['instance']}"
    return text


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Strict antenna deck on a GDS")
    parser.add_argument("--deck", type=Path)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--topcell")
    parser.add_argument("--lyrdb", type=Path, help="judge this report, run nothing")
    parser.add_argument("--odb", type=Path, help="database for the instance of each item")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    report = arguments.out / "report.txt"
    header = []
    try:
        if arguments.lyrdb:
            lyrdb = arguments.lyrdb
            header.append(f"Report {lyrdb}, read only")
        else:
            if not (arguments.deck and arguments.gds and arguments.topcell):
                raise Failed("--deck, --gds and --topcell are needed without --lyrdb")
            lyrdb, seconds = run_deck(arguments.deck, arguments.gds, arguments.topcell, arguments.out)
            header.append(f"GDS {arguments.gds}, top cell {arguments.topcell}")
            header.append(f"Deck {arguments.deck}, {THREADS} threads, {seconds:.0f} s")
        if arguments.odb and not arguments.odb.is_file():
            raise Failed(f"database {arguments.odb} is missing")
        topcell, categories, items = read_lyrdb(lyrdb)
        lines, faults = judge(topcell, categories, items, arguments.odb)
    except Failed as error:
        lines, faults = [], [str(error)]

    verdict = "antenna-gds: FAIL" if faults else "antenna-gds: PASS"
    body = header + [""] + lines + [""] + [f"FAIL {fault}" for fault in faults] + [verdict]
    report.write_text("\n".join(body).strip("\n") + "\n")

    # The console gets the rule counts and the first faults
    shown = [line for line in lines if not line.startswith("  Ant.") or not line.rstrip().endswith(" 0")]
    print("\n".join(header + shown[:40]))
    if len(shown) > 40:
        print(f"  ... {len(shown) - 40} more lines in {report}")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if faults:
        print(f"{verdict}: {len(faults)} faults, first: {faults[0]}")
    else:
        print(f"{verdict}: no item above the standing margin, report {report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
