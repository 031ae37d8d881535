# ----------------------------------------------------------------------------
# scan_enable_slack.py    Shift-mode slack of the test controls at hclk
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

CONTROLS = ("scan_en", "test_mode")
CHECKS = ("setup", "hold")


def fail(message):
    print(f"scan-enable: FAIL {message}")
    sys.exit(1)


def read_corner(path):
    hclk_registers = set()
    rows = []
    cases = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 3 and fields[1] == "hclk":
            hclk_registers.add(fields[2].rsplit("/", 1)[0])
        elif fields[0] == "slack" and len(fields) >= 7:
            rows.append(fields)
        elif fields[0] == "sdc" and len(fields) >= 4 and fields[1] == "set_case_analysis":
            cases[fields[-1].removeprefix("ports:")] = fields[2]
    return hclk_registers, rows, cases


# ============================================================================
# Arguments
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("timing", type=Path, help="sign-off timing folder of the top")
args = parser.parse_args()

shift = args.timing / "shift"
corners = sorted(path.name for path in shift.glob("*") if (path / "sta.tsv").is_file())
if not corners:
    fail(f"no sta.tsv under {shift}")

# ============================================================================
# Worst slack per corner
# ============================================================================

# The sign-off facts give each endpoint's worst slack and its start point,
# not the launch clock. Hold from clk to hclk is false, so a hold row is the
# hclk launch. A setup row is the worse of the hclk launch and the clk
# launch under its max delay, so it bounds the hclk figure from below.
print(f"{'corner':<18} {'control':<10} {'check':<6} {'endpoints':>9} {'worst ns':>10}  endpoint")
for corner in corners:
    hclk_registers, rows, cases = read_corner(shift / corner / "sta.tsv")
    if not hclk_registers:
        fail(f"{corner}: no hclk sink in sta.tsv")
    for control in CONTROLS:
        if control in cases:
            print(f"{corner:<18} {control:<10} {'-':<6} {'-':>9} {'-':>10}  "
                  f"held at {cases[control]} by case analysis, not timed")
            continue
        for check in CHECKS:
            found = [row for row in rows
                     if row[2] == check and row[6] == control
                     and row[5].rsplit("/", 1)[0] in hclk_registers]
            if not found:
                fail(f"{corner}: no {check} row from {control} to an hclk register")
            endpoints = {row[5] for row in found}
            worst = min(found, key=lambda row: float(row[4]))
            print(f"{corner:<18} {control:<10} {check:<6} {len(endpoints):>9} "
                  f"{float(worst[4]):>10.3f}  {worst[5]}")
