"""List tables of the speed grade figures, from grade_table.py's records"""

import argparse
import json
import sys
from pathlib import Path

LEVELS = {"ctx": "Partition alone", "top": "Top alone", "flat": "Flat"}
GROUPS = ["rst_in", "rx_in", "rx_out", "tx_in", "tx_out", "req_out", "req_in", "rsp_in", "rsp_out", "cmd_in", "cmd_out"]


def fail(text):
    print(f"grade_rst: FAIL {text}")
    sys.exit(1)


def slack(row):
    return "-" if row is None else f"{row['slack']:+.1f}"


def short(name):
    for suffix in ("$_DFF_P_", "$_DFFE_PP_", "$_SDFF_PP0_", "$_SDFF_PP1_"):
        name = name.replace(suffix, "")
    return name


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--main", required=True, help="records of grade_table.py")
    parser.add_argument("--periods", nargs=2, default=["1205", "1111"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    first, second = args.periods
    shown = {period: f"{int(period):,}" for period in args.periods}
    main_records = json.loads(Path(args.main).read_text())
    text = []

    # Summary by level, mode and period
    rows = []
    for record in main_records:
        if "class" in record:
            continue
        def pair(name, digits=1):
            value = record[name]
            return "0" if value == 0 else f"{value:+.{digits}f}" if digits else f"{value:.0f}"
        rows.append([LEVELS[record["level"]], record["mode"], shown[record["period"]], pair("setup_worst"),
                     pair("setup_tns"), pair("setup_failing", 0), pair("hold_worst"), pair("hold_tns"),
                     pair("hold_failing", 0)])
    text.append("SUMMARY\n\n" + list_table(
        ["Level", "Mode", "Period (ps)", "Setup WNS, SS (ps)", "Setup TNS (ps)", "Failing", "Hold WNS, FF (ps)",
         "Hold TNS (ps)", "Failing"], rows))

    # Worst path of each class
    for level in LEVELS:
        for mode in ("func", "shift"):
            rows = []
            for record in main_records:
                if record.get("class") is None or record["level"] != level or record["mode"] != mode:
                    continue
                if record["class"].startswith("pin."):
                    continue
                base = record["setup"][first]
                late = record["setup"][second]
                if base is None:
                    rows.append([record["label"], "no path", "-", "-", "-", "-", "-", "-"])
                    continue
                cells = [slack(base), slack(late)]
                path = f"``{short(base['start'])}`` to ``{short(base['end'])}``"
                if late and (late["start"], late["end"]) != (base["start"], base["end"]):
                    path += f"; at {shown[second]}: ``{short(late['start'])}`` to ``{short(late['end'])}``"
                skew = "-" if base["skew"] is None else f"{base['skew']:+.1f}"
                rows.append([record["label"], path, *cells, f"{base['depth']} ({base['repeaters']})",
                             f"{base['length']:.0f}", skew, f"{base['load']:.1f}"])
            if rows:
                text.append(f"CLASSES {level} {mode}\n\n" + list_table(
                    ["Class", f"Worst path at {shown[first]}", f"{shown[first]} ps", f"{shown[second]} ps", "Cells (repeaters)",
                     "Wire (um)", "Skew (ps)", "Load (fF)"], rows, [14, 40, 8, 8, 7, 6, 6, 6]))

    # Partition pins in the four placements
    for level in ("top", "flat"):
        rows = []
        for group in GROUPS:
            cells = []
            label = ""
            for placement in range(4):
                key = f"pin.{group}@{placement}"
                record = next((r for r in main_records if r.get("class") == key and r["level"] == level), None)
                if record is None:
                    fail(f"no record of {level} {key}")
                label = record["label"].replace("Partition pin: ", "")
                cells.append(" / ".join(slack(record["setup"][period]) for period in args.periods))
            rows.append([label, *cells])
        text.append(f"PINS {level}\n\n" + list_table(
            ["Pin group", "``u_ctx0``", "``u_ctx1``", "``u_ctx2``", "``u_ctx3``"], rows))
    Path(args.out).write_text("\n".join(text))
    print(f"grade_rst: wrote {args.out}")


if __name__ == "__main__":
    main()
