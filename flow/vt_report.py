#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import textwrap

FLAVOURS = ("SLVT", "LVT", "RVT")
TARGETS = {"SLVT": "at most 32%", "LVT": "", "RVT": "at least 30%"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Unusable(Exception):
    pass


def load_json(path):
    if not os.path.isfile(path):
        raise Unusable(f"no file {path}")
    with open(path) as stream:
        try:
            return json.load(stream)
        except json.JSONDecodeError as error:
            raise Unusable(f"{path} is not JSON: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unusable(f"{path} has no figure {name}")
    return float(value)


def read_run(label, shares_path, signoff_dir):
    if not label:
        raise Unusable("a run is not named")
    shares = load_json(shares_path)
    counts = shares.get("counts", {})
    for flavour in FLAVOURS:
        if not isinstance(counts.get(flavour), int):
            raise Unusable(f"{shares_path} has no {flavour} count")
    cells = sum(counts[flavour] for flavour in FLAVOURS)
    if cells == 0 or cells != shares.get("cells"):
        raise Unusable(f"{shares_path} counts {shares.get('cells')} cells, its flavours {cells}")

    report_path = os.path.join(signoff_dir, "report.json")
    report = load_json(report_path)
    leakage_mw = figure(report, "leakage_power_mw", report_path)
    placed = figure(report, "placed_cells", report_path)
    if placed != cells:
        raise Unusable(f"{report_path} signed off {placed:.0f} cells, but {shares_path} counts {cells}")

    # the power check's own statement of workload, mode and corner
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise Unusable(f"{report_path}: the power check did not pass ({power.get('status')})")
    setting = None
    for item in power.get("items", []):
        match = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            setting = match.groups()
    if setting is None:
        raise Unusable(f"{report_path} does not say which workload, mode and corner gave the power")

    # standard cells apart from the macros, whose leakage is their abstract view's
    instances_path = os.path.join(signoff_dir, "power", "instances.tsv")
    if not os.path.isfile(instances_path):
        raise Unusable(f"no file {instances_path}")
    standard_w = 0.0
    total_w = 0.0
    with open(instances_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                leakage_w = float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                raise Unusable(f"{instances_path}: no leakage for {row.get('instance')}")
            total_w += leakage_w
            if STANDARD_CELL.search(row["cell"] or ""):
                standard_w += leakage_w
    if abs(total_w * 1e3 - leakage_mw) > 1e-3 * leakage_mw:
        raise Unusable(f"{instances_path} sums to {total_w * 1e3:.4f} mW of leakage, the report to {leakage_mw:.4f} mW")

    return {
        "label": label,
        "counts": counts,
        "cells": cells,
        "leakage_mw": leakage_mw,
        "standard_mw": standard_w * 1e3,
        "setting": setting,
    }


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def change(before, after):
    return f"{100.0 * (after - before) / before:+.1f}%" if before else "n/a"


def write(before, after, output, generator, change_made="recovery"):
    workload, mode, corner = before["setting"]
    first, second = before["label"], after["label"]
    shares = [["Flavour", f"Cells, {first}", f"Share, {first}", f"Cells, {second}", f"Share, {second}", "Target"]]
    for flavour in FLAVOURS:
        shares.append([
            flavour,
            str(before["counts"][flavour]), f"{100.0 * before['counts'][flavour] / before['cells']:.2f}%",
            str(after["counts"][flavour]), f"{100.0 * after['counts'][flavour] / after['cells']:.2f}%",
            TARGETS[flavour] or "none",
        ])
    shares.append(["All", str(before["cells"]), "100.00%", str(after["cells"]), "100.00%", ""])

    macro_before = before["leakage_mw"] - before["standard_mw"]
    macro_after = after["leakage_mw"] - after["standard_mw"]
    leakage = [
        ["Part", f"{first} (mW)", f"{second} (mW)", "Change"],
        ["Standard cells", f"{before['standard_mw']:.4f}", f"{after['standard_mw']:.4f}",
         change(before["standard_mw"], after["standard_mw"])],
        ["Macros (estimate)", f"{macro_before:.4f}", f"{macro_after:.4f}", change(macro_before, macro_after)],
        ["Block (estimate)", f"{before['leakage_mw']:.4f}", f"{after['leakage_mw']:.4f}",
         change(before["leakage_mw"], after["leakage_mw"])],
    ]

    met = (100.0 * after["counts"]["RVT"] / after["cells"] >= 30.0
           and 100.0 * after["counts"]["SLVT"] / after["cells"] <= 32.0)
    if change_made == "unity_gain":
        opening = (
            f"The unity gain ECO (make unity_gain) starts from the recovered block of {first}, adds "
            "its new cells as LVT, as synthesis maps them, and then applies the leakage recovery's "
            f"swap rule to the new cells alone. Its result is {second}. ")
    else:
        opening = (
            f"The leakage recovery ECO (make recover) starts from the closed, routed block of {first} "
            "and swaps logic cells to a slower threshold flavour wherever the setup slack allows. "
            f"Its result is {second}. ")
    introduction = (
        opening + "Flip-flops, the clock tree, tie cells and macros keep their flavour. "
        "Cells are counted by tests/check_vt_shares.py on each run's routed database, with taps, "
        "fill, decap cells and macros left out and tie cells counted. The specification asks for "
        f"RVT on at least 30% of cells and SLVT on at most 32%, which {second} "
        f"{'meets' if met else 'does not meet'}."
    )
    power = (
        f"Leakage is the sign-off power check's figure at {corner}, in mode {mode}, on the workload "
        f"run {workload}, for both runs. The macros' part comes from the abstract Liberty views of "
        "the SRAM macros, so it and the block's total are estimates. The standard cells' part is "
        "the sum over the instances that the power check lists."
    )
    text = "\n\n".join([
        f".. generated by {generator} from the Vt counts and sign-off reports of {first} and {second}",
        "Threshold mix and leakage\n=========================",
        textwrap.fill(introduction, 79),
        table(shares),
        textwrap.fill(power, 79),
        table(leakage),
    ]) + "\n"
    with open(output, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-run", default="")
        parser.add_argument(f"--{side}-shares", required=True)
        parser.add_argument(f"--{side}-signoff", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--change", choices=("recovery", "unity_gain"), default="recovery")
    arguments = parser.parse_args()

    try:
        before = read_run(arguments.before_run, arguments.before_shares, arguments.before_signoff)
        after = read_run(arguments.after_run, arguments.after_shares, arguments.after_signoff)
        if before["setting"] != after["setting"]:
            raise Unusable(f"the runs' power comes from different settings: {before['setting']} and {after['setting']}")
        if arguments.change == "recovery" and before["cells"] != after["cells"]:
            raise Unusable(f"a threshold swap keeps the cell count, but {before['cells']} became {after['cells']}")
    except Unusable as fault:
        print(f"FAIL {fault}")
        sys.exit(1)

    write(before, after, arguments.output, "flow/vt_report.py", arguments.change)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
