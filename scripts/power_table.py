#!/usr/bin/env python3
"""Power by group and static drop by rail, from the sign-off command's own power and drop reports.

Each argument is LABEL=FOLDER, a sign-off output folder (report.json and power/instances.tsv). The
groups are the sign-off's clock, sequential and combinational power, and its macro power split into
the register files' clock pins (their internal power) by kind, their leakage and other pins, and the
2 mW added for each macro. The groups must sum to the run's power_mw, or the table is not written.
"""

import argparse
import csv
import json
import re
import sys

MACRO_MW = 2.0
KINDS = (("flow tables", "u_bank_"), ("snoop-filter tables", "u_snoop_filter."), ("reporter FIFO", "u_reporter."))
DROP = re.compile(r"^([0-9.]+) % \(at most 3\), ([0-9.]+) mV at (\S+)")


class Failure(Exception):
    pass


def read_run(folder, expected_macros):
    try:
        report = json.load(open(f"{folder}/report.json"))
        rows = list(csv.DictReader(open(f"{folder}/power/instances.tsv"), delimiter="\t"))
    except (OSError, ValueError) as error:
        raise Failure(str(error))
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "workload_ns"):
        if key not in figures:
            raise Failure(f"{folder}/report.json: no figure {key}")
    groups = {kind: 0.0 for kind, _ in KINDS}
    macro_rest = macro_leakage = 0.0
    macros = 0
    for row in rows:
        if not row["cell"].startswith("fakeregfile"):
            continue
        macros += 1
        for kind, prefix in KINDS:
            if row["instance"].startswith(prefix):
                groups[kind] += float(row["internal_w"]) * 1e3
                break
        else:
            raise Failure(f"{folder}: macro {row['instance']} of no known kind")
        macro_rest += (float(row["switching_w"]) + float(row["leakage_w"])) * 1e3
        macro_leakage += float(row["leakage_w"]) * 1e3
    if macros != expected_macros:
        raise Failure(f"{folder}: {macros} macros in the power table, {expected_macros} expected")
    run = {
        "pins": groups,
        "macro rest": macro_rest,
        "macro leakage": macro_leakage,
        "per macro": MACRO_MW * macros,
        "clock": figures["clock_power_mw"],
        "flops": figures["sequential_power_mw"],
        "logic": figures["combinational_power_mw"],
        "total": figures["power_mw"],
        "leakage": figures["leakage_power_mw"],
        "window": figures["workload_ns"],
    }
    macro_sum = sum(groups.values()) + macro_rest + run["per macro"]
    if abs(macro_sum - figures["macro_power_mw"]) > 0.01:
        raise Failure(f"{folder}: macro groups sum to {macro_sum:.3f} mW, the run gives {figures['macro_power_mw']:.3f}")
    total = macro_sum + run["clock"] + run["flops"] + run["logic"]
    if abs(total - run["total"]) > 0.01:
        raise Failure(f"{folder}: groups sum to {total:.3f} mW, the run gives {run['total']:.3f}")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = DROP.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            raise Failure(f"{folder}: unparsed drop item {item}")
        drops[item["name"][5:]] = (float(match.group(1)), float(match.group(2)), match.group(3), item.get("status"))
    if set(drops) != {"VDD", "VSS"}:
        raise Failure(f"{folder}: drop of rails {sorted(drops)}, VDD and VSS expected")
    run["drops"] = drops
    return run


def table(title, header, lines):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + lines:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--macros", type=int, default=12, help="register files each run must hold (20 in the deep-table derivative)")
    args = parser.parse_args()
    try:
        runs = []
        for argument in args.runs:
            if "=" not in argument:
                raise Failure(f"{argument}: LABEL=FOLDER expected")
            label, folder = argument.split("=", 1)
            runs.append((label, folder, read_run(folder, args.macros)))
    except Failure as failure:
        print(f"power table: FAIL {failure}", file=sys.stderr)
        return 1
    labels = [label for label, _, _ in runs]
    lines = []
    for kind, _ in KINDS:
        lines.append([f"macro clock pins, {kind}"] + [f"{run['pins'][kind]:.2f}" for _, _, run in runs])
    rows = (("macro leakage and other pins", "macro rest"), ("2 mW per macro", "per macro"), ("clock tree of the logic", "clock"),
            ("flops", "flops"), ("other logic", "logic"), ("total", "total"), ("of it leakage", "leakage"),
            ("of it macro leakage", "macro leakage"))
    for name, key in rows:
        lines.append([name] + [f"{run[key]:.2f}" for _, _, run in runs])
    lines.append(["measured over, ns"] + [f"{run['window']:.0f}" for _, _, run in runs])
    drops = []
    for label, _, run in runs:
        for rail in ("VDD", "VSS"):
            percent, millivolts, where, status = run["drops"][rail]
            drops.append([label, rail, f"{percent:.2f}", f"{millivolts:.1f}", f"``{where}``", status])
    text = [f"Generated by scripts/power_table.py from the sign-off output folders {', '.join(f for _, f, _ in runs)}.", ""]
    text += table("Power by group, mW", ["group"] + labels, lines)
    text += table("Static drop by rail", ["run", "rail", "drop, %", "drop, mV", "worst node", "check"], drops)
    open(args.output, "w").write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
