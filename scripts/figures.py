#!/usr/bin/env python3
"""Figure sheet of the base against the ECO at each level, from sign-off runs and the project's reports."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("cde_slice", "cde_top")
STEPPINGS = (("Base", ""), ("ECO", "_eco"))
CONFIGURATIONS = tuple(level + suffix for level in LEVELS for _, suffix in STEPPINGS)
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Missing:
    def __init__(self, reason):
        self.reason = reason


class NotApplicable:
    pass


def read_text(path):
    if not path.is_file():
        return Missing(f"no {path}")
    return path.read_text(errors="replace")


# Sign-off run

class Signoff:
    def __init__(self, folder):
        self.folder = folder
        path = folder / "report.json"
        self.report = None
        self.reason = f"no {path}"
        if path.is_file():
            try:
                self.report = json.loads(path.read_text())
            except ValueError as error:
                self.reason = f"{path} can't be read: {error}"

    def verdict(self):
        if self.report is None:
            return Missing(self.reason)
        left_out = len(self.report.get("not_run", []))
        if left_out:
            return f"{self.report['verdict']}, {left_out} checks left out"
        return self.report["verdict"]

    def check(self, name):
        if self.report is None:
            return Missing(self.reason)
        check = self.report.get("checks", {}).get(name)
        if name in self.report.get("not_run", []) or check is None:
            return Missing(f"check {name} not in {self.folder}/report.json")
        if check["status"] == "error":
            return Missing(f"check {name} ended in error in {self.folder}/report.json")
        return check

    def figure(self, name, check):
        found = self.check(check)
        if isinstance(found, Missing):
            return found
        value = self.report.get("figures", {}).get(name)
        if value is None:
            return Missing(f"no figure {name} in {self.folder}/report.json")
        return value

    def item(self, check, name):
        found = self.check(check)
        if isinstance(found, Missing):
            return found
        for item in found["items"]:
            if item["name"] == name:
                return item
        return None

    def status(self, check):
        found = self.check(check)
        if isinstance(found, Missing):
            return found
        failed = [item["name"] for item in found["items"] if item["status"] != "pass"]
        if found["status"] == "pass" or not failed:
            return found["status"]
        shown = ", ".join(failed[:2]) + (f" and {len(failed) - 2} more" if len(failed) > 2 else "")
        return f"{found['status']} ({shown})"

    # The slack items give the worst slack and, where endpoints miss, their total.
    def slack(self, kind, mode, corner):
        worst = None
        total = 0.0
        for name in (f"{kind}/{mode}/{corner}", f"output_{kind}/{mode}/{corner}"):
            item = self.item("slack", name)
            if isinstance(item, Missing):
                return item
            if item is None:
                continue
            match = re.match(r"(-?[0-9.eE+-]+) ns", item["text"])
            if not match:
                return Missing(f"slack item {name} reads '{item['text']}'")
            value = float(match.group(1))
            worst = value if worst is None else min(worst, value)
            if value < 0:
                match = re.search(r"by (-?[0-9.eE+-]+) ns in all", item["text"])
                if not match:
                    return Missing(f"slack item {name} gives no total")
                total -= abs(float(match.group(1)))
        if worst is None:
            return Missing(f"no slack item {kind}/{mode}/{corner} in {self.folder}/report.json")
        return f"{worst * 1000:+.1f} ps, {total * 1000:.1f} ps"

    # Uncertainty as the sign-off session read it, from its effective SDC
    def uncertainty(self, kind, corners):
        values = {}
        for mode in ("func", "shift"):
            for corner in corners:
                path = self.folder / "timing" / mode / corner / "effective.sdc"
                text = read_text(path)
                if isinstance(text, Missing):
                    return text
                for line in text.splitlines():
                    match = re.match(rf"set_clock_uncertainty\s+-{kind}\s+([0-9.]+)\s+(.+)$", line)
                    if match:
                        clock = re.sub(r"[\[\]{}]|get_clocks", "", match.group(2)).strip()
                        values.setdefault(clock, set()).add(round(float(match.group(1)) * 1000, 1))
        if not values:
            return Missing(f"no {kind} uncertainty in {self.folder}/timing")
        if any(len(found) > 1 for found in values.values()):
            return Missing(f"{kind} uncertainty differs between modes or corners in {self.folder}/timing")
        settings = {clock: found.pop() for clock, found in values.items()}
        if len(set(settings.values())) == 1:
            return f"{next(iter(settings.values())):g} ps"
        return ", ".join(f"{value:g} ps ({clock})" for clock, value in sorted(settings.items()))


# The project's own check reports

SESSION_FAULT = re.compile(r"^FAIL \S+: (openroad ended|no report lines)", re.MULTILINE)


def check_report(folder, name):
    path = folder / f"{name}.rpt"
    text = read_text(path)
    if isinstance(text, Missing):
        return text
    if SESSION_FAULT.search(text):
        return Missing(f"a session of {path} did not finish")
    return text


def worst_data_slew(folder):
    text = check_report(folder, "data_slew")
    if isinstance(text, Missing):
        return text
    worst = None
    for corner, slew in re.findall(r"^(?:FAIL )?(\w+) \w+:\s+\S+\s+([0-9.]+) ps$", text, re.MULTILINE):
        if worst is None or float(slew) > worst[0]:
            worst = (float(slew), corner)
    if worst is None:
        return Missing(f"no pin slews in {folder}/data_slew.rpt")
    return f"{worst[0]:.1f} ps at {CORNER_NAMES.get(worst[1], worst[1])}"


def nets_over_90(folder):
    text = check_report(folder, "data_slew")
    if isinstance(text, Missing):
        return text
    counts = re.findall(r"^(?:FAIL )?(\w+) \w+: \d+ data pins read, \d+ pins on (\d+) nets over 90 ps", text,
                        re.MULTILINE)
    if not counts:
        return Missing(f"no count of nets over 90 ps in {folder}/data_slew.rpt")
    corner, nets = max(counts, key=lambda count: int(count[1]))
    return f"{int(nets):,} at {CORNER_NAMES.get(corner, corner)}"


def worst_clock_slew(folder):
    text = check_report(folder, "clock_slew")
    if isinstance(text, Missing):
        return text
    found = re.findall(r"^(?:FAIL )?(\w+) \w+: \d+ clock pins read, \d+ slews over the limit, worst ([0-9.]+) ps",
                       text, re.MULTILINE)
    if not found:
        return Missing(f"no worst clock slew in {folder}/clock_slew.rpt")
    corner, slew = max(found, key=lambda entry: float(entry[1]))
    return f"{float(slew):.1f} ps at {CORNER_NAMES.get(corner, corner)}"


def hold_share(folder):
    text = check_report(folder, "hold_buffers")
    if isinstance(text, Missing):
        return text
    match = re.search(r"hold buffers \d+, [0-9.]+ um2, ([0-9.]+)% of", text)
    if not match:
        return Missing(f"no hold buffer share in {folder}/hold_buffers.rpt")
    return f"{match.group(1)}%"


def changes(folder, kind):
    path = folder / "changes.rpt"
    text = read_text(path)
    if isinstance(text, Missing):
        return text
    if kind == "share":
        match = re.search(r"^Changed\s+(\d+), ([0-9.]+)% of the base cells", text, re.MULTILINE)
        if not match:
            return Missing(f"no changed count in {path}")
        return f"{int(match.group(1)):,}, {match.group(2)}%"
    match = re.search(rf"^{kind}\s+(\d+)$", text, re.MULTILINE)
    if not match:
        return Missing(f"no {kind} count in {path}")
    return f"{int(match.group(1)):,}"


# Rows of a level's table

def level_rows(signoff, checks, reports, eco):
    def figure(name, check, form):
        value = signoff.figure(name, check)
        return value if isinstance(value, Missing) else form.format(value)

    def ir_drop():
        value = signoff.figure("ir_drop_pct", "ir")
        if isinstance(value, Missing):
            return value
        millivolts = signoff.figure("ir_drop_mv", "ir")
        if isinstance(millivolts, Missing):
            return millivolts
        limits = set()
        for item in signoff.check("ir")["items"]:
            match = re.search(r"\(at most ([0-9.]+)\)", item["text"]) if item["name"].startswith("drop/") else None
            if match:
                limits.add(match.group(1))
        limit = f", limit {limits.pop()}%" if len(limits) == 1 else ""
        return f"{value:.2f}% ({millivolts:.1f} mV){limit}"

    def drc():
        status = signoff.status("drc")
        count = signoff.figure("drc_violations", "drc")
        if isinstance(status, Missing) or isinstance(count, Missing):
            return status if isinstance(status, Missing) else count
        return f"{status}, {count:,} violations"

    def eco_only(value):
        return value if eco else NotApplicable()

    rows = [
        ("Setup uncertainty", signoff.uncertainty("setup", ("SS", "FF"))),
        ("Hold uncertainty", signoff.uncertainty("hold", ("SS", "FF"))),
    ]
    for kind in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                rows.append((f"{kind.capitalize()} WNS and TNS, {mode}, {corner}", signoff.slack(kind, mode, corner)))
    rows += [
        ("Worst data slew", worst_data_slew(checks)),
        ("Data nets over 90 ps", nets_over_90(checks)),
        ("Worst clock slew", worst_clock_slew(checks)),
        ("Instances added", eco_only(changes(reports, "added"))),
        ("Instances resized", eco_only(changes(reports, "resized"))),
        ("Instances moved", eco_only(changes(reports, "moved"))),
        ("Changed, share of base cells", eco_only(changes(reports, "share"))),
        ("Changed as sign-off counts", eco_only(figure("cells_changed", "frozen", "{:,}"))),
        ("Hold buffers, share of cell area", hold_share(checks)),
        ("Standard cells", figure("placed_cells", "placement", "{:,}")),
        ("Cell area", figure("cell_area_um2", "placement", "{:,.1f} um2")),
        ("Power, TT workload", figure("power_mw", "power", "{:.2f} mW")),
        ("Static IR drop, worst rail", ir_drop()),
        ("DRC", drc()),
        ("LVS", signoff.status("lvs")),
        ("Equivalence", signoff.status("equiv")),
    ]
    return rows


def escape(text):
    return re.sub(r"([*`|\\])", r"\\\1", str(text))


def table(header, rows):
    rows = [[escape(text) for text in row] for row in rows]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def named_paths(values, default):
    paths = {name: default(name) for name in CONFIGURATIONS}
    for value in values or []:
        name, _, path = value.rpartition("=")
        if name and name not in CONFIGURATIONS:
            sys.exit(f"figures.py: unknown configuration {name}, expected one of {', '.join(CONFIGURATIONS)}")
        for target in [name] if name else CONFIGURATIONS:
            paths[target] = path
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True,
                        help="LABEL or CONFIGURATION=LABEL, the run that the figures come from (a commit)")
    parser.add_argument("--build", action="append", help="DIR or CONFIGURATION=DIR, default build")
    parser.add_argument("--signoff", action="append", help="CONFIGURATION=DIR, default BUILD/signoff/NAME")
    parser.add_argument("--checks", action="append", help="CONFIGURATION=DIR, default BUILD/checks/NAME")
    parser.add_argument("--reports", action="append", help="CONFIGURATION=DIR, default BUILD/NAME/reports")
    parser.add_argument("--output", default="-", help="file to write, default standard output")
    parser.add_argument("--allow-missing", action="store_true", help="exit 0 although figures are missing")
    arguments = parser.parse_args()

    labels = named_paths(arguments.run, lambda name: None)
    unlabelled = [name for name, label in labels.items() if not label]
    if unlabelled:
        sys.exit(f"figures.py: no run label for {', '.join(unlabelled)}")
    builds = named_paths(arguments.build, lambda name: "build")
    signoff_folders = named_paths(arguments.signoff, lambda name: f"{builds[name]}/signoff/{name}")
    check_folders = named_paths(arguments.checks, lambda name: f"{builds[name]}/checks/{name}")
    report_folders = named_paths(arguments.reports, lambda name: f"{builds[name]}/{name}/reports")

    missing = []

    def cell(configuration, label, value):
        if isinstance(value, Missing):
            missing.append(f"{configuration}, {label}: {value.reason}")
            return "not run"
        if isinstance(value, NotApplicable):
            return "n/a"
        return value

    lines = [
        ".. Generated by scripts/figures.py from the sign-off runs and the project's reports. Edit the script,",
        "   not this file.",
        "",
        "==================================",
        "Annobon-CDE figures, base and ECO",
        "==================================",
        "",
        "This sheet sets stepping A (base) against stepping B (ECO) at each level. It is generated by",
        "``scripts/figures.py`` (``make figures``), and each column names the run that its figures come from.",
        "A figure that was not found reads \"not run\".",
        "",
        "Runs",
        "====",
        "",
    ]
    runs = []
    for level in LEVELS:
        for title, suffix in STEPPINGS:
            name = level + suffix
            verdict = cell(name, "verdict", Signoff(Path(signoff_folders[name])).verdict())
            runs.append((level, title, labels[name], verdict))
    lines += table(("Level", "Stepping", "Run", "Sign-off verdict"), runs)

    for level in LEVELS:
        columns = []
        for title, suffix in STEPPINGS:
            name = level + suffix
            rows = level_rows(Signoff(Path(signoff_folders[name])), Path(check_folders[name]),
                              Path(report_folders[name]), bool(suffix))
            columns.append((f"{title}, {labels[name]}", [(label, cell(name, label, value)) for label, value in rows]))
        header = ("Figure",) + tuple(title for title, _ in columns)
        rows = [(label,) + tuple(column[1][index][1] for column in columns)
                for index, (label, _) in enumerate(columns[0][1])]
        lines += ["", level, "=" * len(level), ""] + table(header, rows)

    lines += [
        "",
        "Timing is read at SS and FF with 5% OCV, WNS first and then TNS. Slews are the worst over SS, TT and FF",
        "in both modes. Power, IR drop and the timing of paths through the SRAMs rest on the SRAM's typical-only",
        "view and its estimate of 3 mW a macro, so they are estimates.",
        "",
        "Sources",
        "=======",
        "",
    ]
    sources = [(name, signoff_folders[name], check_folders[name], report_folders[name] if name.endswith("_eco") else "")
               for name in CONFIGURATIONS]
    lines += table(("Configuration", "Sign-off run", "Project checks", "ECO reports"), sources)

    text = "\n".join(lines) + "\n"
    if arguments.output == "-":
        sys.stdout.write(text)
    else:
        Path(arguments.output).write_text(text)
        print(f"figures.py: wrote {arguments.output}", file=sys.stderr)
    for reason in missing:
        print(f"figures.py: not run: {reason}", file=sys.stderr)
    if missing and not arguments.allow_missing:
        print(f"figures.py: {len(missing)} figures not found", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
