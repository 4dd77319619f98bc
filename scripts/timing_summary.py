#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# timing_summary.py
# Timing summary of a sign-off run as reStructuredText
# ------------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

MODES = ["func", "shift"]
CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]
CLOCKS = ["clk_main", "clk_adc", "clk_rd", "clk_cfg", "clk_adc_fwd", "clk_rd_fwd"]
TCL_SCRIPT = "scripts/timing_summary.tcl"


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def ns(value):
    return f"{value:+.3f}"


# ==============================================================================
# Sign-off report and its timing sessions
# ==============================================================================

def read_report(signoff_dir):
    report = json.loads(read_text(os.path.join(signoff_dir, "report.json")))
    for key in ["verdict", "figures", "checks"]:
        if key not in report:
            fail(f"report.json has no '{key}'")
    return report


def report_figure(report, key):
    if key not in report["figures"]:
        fail(f"report.json has no figure {key}")
    return float(report["figures"][key])


def signoff_session(signoff_dir, mode, corner):
    """Libraries, mode and constraint file of sign-off's own timing session."""
    script = os.path.join(signoff_dir, "timing", mode, corner, "sta.tcl")
    text = read_text(script)
    found = {}
    for name in ["libs", "sdc", "vars"]:
        match = re.search(r'^set ::so::%s \[list (.*)\]$' % name, text, re.M)
        if not match:
            fail(f"{script}: no '::so::{name}' line")
        found[name] = re.findall(r'"([^"]*)"', match.group(1))
    variables = dict(zip(found["vars"][0::2], found["vars"][1::2]))
    if variables.get("SIGNOFF_MODE") != mode or variables.get("SIGNOFF_CORNER") != corner:
        fail(f"{script}: sets {variables}, not mode {mode} and corner {corner}")
    if [os.path.basename(path) for path in found["sdc"]] != [f"{mode}.sdc"]:
        fail(f"{script}: reads {found['sdc']}, not {mode}.sdc alone")
    for library in found["libs"]:
        if not os.path.isfile(library):
            fail(f"{script}: library {library} is not readable here")
    return found["libs"]


def run_session(args, mode, corner, libraries):
    database = os.path.join(args.build, "tcspc_backend", "final.odb")
    spef = os.path.join(args.build, "signoff", "tcspc_backend", "parasitics", f"{corner}.spef")
    sdc = os.path.join("constraints", f"{mode}.sdc")
    for path in [database, spef, sdc, TCL_SCRIPT]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    work_dir = os.path.join(args.build, "timing_summary")
    os.makedirs(work_dir, exist_ok=True)
    output = os.path.join(work_dir, f"{mode}_{corner}.tsv")
    log = os.path.join(work_dir, f"{mode}_{corner}.log")

    # A session is kept while its inputs keep their size and date
    stamp = output + ".inputs"
    inputs = json.dumps([[path, os.path.getsize(path), os.path.getmtime(path)]
                         for path in [database, spef, sdc, TCL_SCRIPT] + libraries])
    if os.path.isfile(output) and os.path.isfile(stamp) and read_text(stamp) == inputs:
        print(f"timing_summary: {mode} {corner} kept from {output}")
        return output
    for path in [output, stamp]:
        if os.path.exists(path):
            os.remove(path)

    environment = dict(os.environ,
                       SUMMARY_MODE=mode, SUMMARY_CORNER=corner, SUMMARY_DB=database,
                       SUMMARY_SPEF=spef, SUMMARY_LIBS=" ".join(libraries),
                       SUMMARY_OUTPUT=output, SUMMARY_THREADS=str(args.threads))
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", TCL_SCRIPT]
    print(f"timing_summary: {mode} {corner} timed, log {log}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(output):
        fail(f"timing session {mode} {corner} failed (exit {status}), see {log}")
    with open(stamp, "w") as handle:
        handle.write(inputs)
    return output


# ==============================================================================
# Session rows
# ==============================================================================

def read_session(path):
    session = {"clocks": None, "endpoints": [], "crossings": [], "counts": {}, "worst": {},
               "members": {}, "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("endpoint", "crossing") and len(fields) == 10 and re.fullmatch(r"-?\d+\.\d+", fields[6]):
                row = {"label": fields[1], "side": fields[2], "role": fields[3], "launch": fields[4],
                       "capture": fields[5], "slack": float(fields[6]), "macro": fields[7] == "1",
                       "end": fields[8], "start": fields[9]}
                session["endpoints" if kind == "endpoint" else "crossings"].append(row)
            elif kind == "crossing_count" and len(fields) == 4 and fields[3].isdigit():
                key = (fields[1], fields[2])
                session["counts"][key] = session["counts"].get(key, 0) + int(fields[3])
            elif kind == "worst" and len(fields) == 3 and re.fullmatch(r"-?\d+\.\d+", fields[2]):
                session["worst"][fields[1]] = float(fields[2])
            elif kind == "member" and len(fields) == 3:
                session["members"].setdefault(fields[1], set()).add(fields[2])
            elif kind == "clocks":
                session["clocks"] = fields[1:]
            elif kind == "end" and len(fields) == 1:
                session["ended"] = True
            else:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not session["ended"] or session["clocks"] is None or set(session["worst"]) != {"max", "min"}:
        fail(f"{path}: incomplete session output")
    for (label, side), count in session["counts"].items():
        listed = sum(1 for row in session["crossings"] if row["label"] == label and row["side"] == side)
        if listed != count:
            fail(f"{path}: crossing {label} {side} lists {listed} paths of {count}")
    return session


def worst_of(rows):
    if not rows:
        return None
    return min(rows, key=lambda row: row["slack"])


# ==============================================================================
# Constraint files
# ==============================================================================
PATH_EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay"}
MODE_SETTINGS = {"set_case_analysis", "set_disable_timing"}
KNOWN_COMMANDS = PATH_EXCEPTIONS | MODE_SETTINGS | {
    "set", "source", "if", "}", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_timing_derate", "set_driving_cell", "set_load",
    "set_max_transition", "set_input_delay", "set_output_delay"}


def read_constraints(path):
    """Every exception and mode setting, with its reason and the condition it sits under."""
    lines = read_text(path).split("\n")
    statements = []
    conditions = []
    index = 0
    while index < len(lines):
        number = index + 1
        text = lines[index].strip()
        while text.endswith("\\"):
            index += 1
            if index >= len(lines):
                fail(f"{path}:{number}: continuation at the end of the file")
            text = text[:-1].rstrip() + " " + lines[index].strip()
        index += 1
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in KNOWN_COMMANDS:
            fail(f"{path}:{number}: unparsed line '{text}'")
        if command == "if":
            if not text.endswith("{"):
                fail(f"{path}:{number}: unparsed condition '{text}'")
            conditions.append(text)
            continue
        if command == "}":
            if text != "}" or not conditions:
                fail(f"{path}:{number}: unparsed block end '{text}'")
            conditions.pop()
            continue
        if command == "set" and text.endswith("{") and not text.endswith("[get_cells {"):
            fail(f"{path}:{number}: unparsed line '{text}'")
        if command == "set" and text.endswith("[get_cells {"):
            while index < len(lines) and lines[index].strip() != "}]":
                index += 1
            if index >= len(lines):
                fail(f"{path}:{number}: unterminated cell list")
            index += 1
            continue
        if command in PATH_EXCEPTIONS | MODE_SETTINGS:
            statements.append({"file": path, "line": number, "command": command, "text": text,
                               "reason": reason_above(lines, number - 1, path),
                               "applies": applies_under(conditions, path, number)})
    if conditions:
        fail(f"{path}: unterminated condition {conditions[-1]}")
    return statements


# The flow sets ::scan_enable_free to time scan_en paths; sign-off does not
def applies_under(conditions, path, number):
    if not conditions:
        return "sign-off and flow"
    if len(conditions) == 1 and "scan_enable_free" in conditions[0]:
        return "sign-off, not the flow" if "!" in conditions[0] else "flow only"
    fail(f"{path}:{number}: exception under an unparsed condition {conditions}")


def reason_above(lines, line_index, path):
    """The comment block above a statement, over other statements but never over a blank line."""
    index = line_index - 1
    while index >= 0:
        text = lines[index].strip()
        if not text:
            fail(f"{path}:{line_index + 1}: exception without a written reason")
        if text.startswith("#"):
            block = []
            while index >= 0 and lines[index].strip().startswith("#"):
                block.insert(0, lines[index].strip().lstrip("#").strip())
                index -= 1
            reason = " ".join(block)
            if len(reason.split()) < 3 or set(reason) <= set("= "):
                fail(f"{path}:{line_index + 1}: exception without a written reason")
            return reason
        index -= 1
    fail(f"{path}:{line_index + 1}: exception without a written reason")


# ==============================================================================
# Crossings
# ==============================================================================

# Crossings, as the sessions label them. The shift mode has clk_main alone.
CROSSINGS = [
    ("func", "lane_to_main", "lane bits, clk_adc to clk_main"),
    ("func", "main_to_lane", "clk_main to clk_adc"),
    ("func", "main_to_rd", "drain, clk_main to clk_rd"),
    ("func", "rd_to_main", "drain, clk_rd to clk_main"),
    ("func", "ring_to_main", "ring, clk_cfg to clk_main"),
    ("func", "ring_to_lane", "ring, clk_cfg to clk_adc"),
    ("func", "main_to_ring", "ring, clk_main to clk_cfg"),
    ("func", "lane_to_ring", "ring, clk_adc to clk_cfg"),
    ("func", "reset_rst_main_n", "reset, rst_main_n"),
    ("func", "reset_rst_cfg_n", "reset, rst_cfg_n"),
    ("shift", "reset_rst_main_n", "reset, rst_main_n, shift mode"),
    ("shift", "reset_rst_cfg_n", "reset, rst_cfg_n, shift mode"),
]

# Path classes, each with the text that finds its exceptions in the
# mode's constraint file
PATH_CLASSES = [
    ("reset", "-from $reset_ports"),
    ("scan input", "-from [get_ports {scan_in[*]}] -to [get_clocks clk_cfg]"),
    ("synchronizer input, from clk_cfg", "-from [get_clocks clk_cfg] -to $synchronizer_inputs"),
    ("synchronizer input", "-from $main_clocks -to $synchronizer_inputs"),
    ("held ring word", "-from $ring_held_words -to $main_clocks"),
    ("held main word", "-from $main_held_words -to [get_clocks clk_cfg]"),
    ("drain launch", "-from $drain_launch -to [get_clocks clk_rd]"),
    ("single cycle", None),
]
SHIFT_CLASSES = ["reset", "single cycle"]
MAIN_CLOCKS = {"clk_main", "clk_adc"}


def cell_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# Each test follows the -from and -to lists of the exception it stands for
def path_class(row, members):
    start_cell = cell_of(row["start"])
    if row["start"] in members["reset_ports"]:
        return "reset"
    if "synchronizer_inputs" not in members:
        return "single cycle"
    if re.fullmatch(r"scan_in\[\d+\]", row["start"]) and row["capture"] == "clk_cfg":
        return "scan input"
    if row["end"] in members["synchronizer_inputs"] and row["launch"] == "clk_cfg":
        return "synchronizer input, from clk_cfg"
    if row["end"] in members["synchronizer_inputs"] and row["launch"] in MAIN_CLOCKS:
        return "synchronizer input"
    if start_cell in members["ring_held_words"] and row["capture"] in MAIN_CLOCKS:
        return "held ring word"
    if start_cell in members["main_held_words"] and row["capture"] == "clk_cfg":
        return "held main word"
    if start_cell in members["drain_launch"] and row["capture"] == "clk_rd":
        return "drain launch"
    return "single cycle"


def class_exceptions(exceptions, mode):
    found = {}
    for name, key in PATH_CLASSES:
        if mode == "shift" and name not in SHIFT_CLASSES:
            continue
        if key is None:
            found[name] = []
            continue
        matches = [item for item in exceptions if item["file"].endswith(f"{mode}.sdc") and key in item["text"]
                   and item["command"] in PATH_EXCEPTIONS]
        if not matches:
            fail(f"no exception of {mode}.sdc holds '{key}'")
        found[name] = matches
    return found


# ==============================================================================
# Clock report, simulations and the bench
# ==============================================================================

ARRIVAL_POINTS = ["clk_adc flops (mean)", "clk_rd flops (mean)", "lane_clk pin", "rd_clk pin"]


def read_clock_report(path, corner, spef_name):
    text = read_text(path)
    if not re.search(r"^parasitics\s+\S*%s$" % re.escape(spef_name), text, re.M):
        fail(f"{path}: not timed on sign-off's {spef_name}")
    section = re.search(r"^3\. Divided-clock arrival against clk_main \((\w+) corner\)\n(.*?)\n\n", text, re.M | re.S)
    if not section or section.group(1) != corner:
        fail(f"{path}: no arrival section for the {corner} corner")
    rows = {}
    for line in section.group(2).split("\n")[2:]:
        match = re.fullmatch(r"(.+?)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)", line)
        if not match or match.group(1) not in ARRIVAL_POINTS:
            fail(f"{path}: unparsed arrival line '{line}'")
        rows[match.group(1)] = tuple(float(match.group(index)) for index in (2, 3, 4))
    if set(rows) != set(ARRIVAL_POINTS):
        fail(f"{path}: arrival section lists {sorted(rows)}")
    verdict = re.search(r"^clock_report: (\d+) passed, (\d+) failed$", text, re.M)
    if not verdict:
        fail(f"{path}: no verdict line")
    return rows, (int(verdict.group(1)), int(verdict.group(2)))


def read_divider_phase(sims_dir):
    log = os.path.join(sims_dir, "divider_phase_netlist", "divider_phase.log")
    program = os.path.join(sims_dir, "divider_phase_netlist", "divider_phase.vvp")
    netlists = re.findall(r'"([^"]*\.v)"', read_text(program))
    if not any(name.endswith("final.v") for name in netlists):
        fail(f"{program}: not built from the final netlist")
    events = []
    verdict = None
    pending_scan = None
    for line in read_text(log).split("\n"):
        if not line.strip() or line.startswith("VCD") or "$finish called" in line:
            continue
        match = re.fullmatch(r"power-up reset: clocks restart (\d+) cycles after the release", line)
        if match:
            events.append(("power-up reset", "unknown", "-", int(match.group(1))))
            continue
        match = re.fullmatch(r"reset (\d+): asserted in phase (\d) for ([\d.]+) cycles, "
                             r"clocks restart (\d+) cycles after the release", line)
        if match:
            events.append((f"reset {match.group(1)}", f"running, phase {match.group(2)}", match.group(3),
                           int(match.group(4))))
            continue
        match = re.fullmatch(r"scan (\d+): phase after scan shifted by (\d+) cycles", line)
        if match:
            pending_scan = (match.group(1), match.group(2))
            continue
        match = re.fullmatch(r"scan (\d+): reset for ([\d.]+) cycles, clocks restart (\d+) cycles after the release", line)
        if match and pending_scan and pending_scan[0] == match.group(1):
            events.append((f"scan {match.group(1)}", f"after scan, phase shifted by {pending_scan[1]}",
                           match.group(2), int(match.group(3))))
            pending_scan = None
            continue
        match = re.fullmatch(r"DIVIDER PHASE (PASS|FAIL): (.*)", line)
        if match:
            verdict = (match.group(1), match.group(2))
            continue
        fail(f"{log}: unparsed line '{line}'")
    if verdict is None or not events:
        fail(f"{log}: no verdict")
    return events, verdict


def find_assertion():
    text = read_text("rtl/drain.sv")
    match = re.search(r"^[ \t]*(\w+)[ \t]*:[ \t]*assert\b", text, re.M)
    if not match or match.group(1) != "launch_phase":
        fail("rtl/drain.sv holds no launch_phase assertion")
    return match.group(1), text[:match.start()].count("\n") + 1


def check_item(report, check, name):
    """The one item of a check whose name is name, or starts with it and a comma."""
    items = report["checks"].get(check, {}).get("items", [])
    found = [item for item in items if item["name"] == name or item["name"].startswith(name + ",")]
    if len(found) != 1:
        fail(f"report.json: check {check} has {len(found)} items named {name}")
    return found[0]


# ==============================================================================
# reStructuredText
# ==============================================================================

def list_table(intro, title, header, rows, widths):
    out = [intro, "", f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            out.append(("   * - " if position == 0 else "     - ") + (str(cell) if str(cell) else " "))
    out.append("")
    return out


def heading(text, rule):
    return [text, rule * len(text), ""]


def literal(text):
    return "``" + text + "``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--date", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--output", default="doc/timing.rst")
    args = parser.parse_args()
    for name in ["run", "commit", "date"]:
        if not getattr(args, name).strip():
            fail(f"--{name} is empty")
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        fail(f"--commit '{args.commit}' is not a commit hash")
    if not re.fullmatch(r"\d{4}-\d{2}-\d{2}", args.date):
        fail(f"--date '{args.date}' is not a date")

    signoff_dir = os.path.join(args.build, "signoff", "tcspc_backend")
    report = read_report(signoff_dir)

    # The checkout's constraints and drain must be those that the run signed off
    for path in ["constraints/func.sdc", "constraints/shift.sdc", "rtl/drain.sv"]:
        recorded = report.get("inputs", {}).get(path)
        if recorded is None:
            fail(f"report.json records no hash of {path}")
        if hashlib.sha256(read_text(path).encode()).hexdigest() != recorded:
            fail(f"{path} differs from the file that the run signed off")

    exceptions = read_constraints("constraints/func.sdc") + read_constraints("constraints/shift.sdc")
    classes = {mode: class_exceptions(exceptions, mode) for mode in MODES}
    identifiers = {id(item): f"X{number}" for number, item in enumerate(
        [item for item in exceptions if item["command"] in PATH_EXCEPTIONS], 1)}
    identifiers.update({id(item): f"M{number}" for number, item in enumerate(
        [item for item in exceptions if item["command"] in MODE_SETTINGS], 1)})

    clock_reports_dir = os.path.join(args.build, "tcspc_backend", "reports")
    arrivals = {}
    for corner, spef in [("slow", "ss_100C_1v60.spef"), ("fast", "ff_n40C_1v95.spef")]:
        arrivals[corner] = read_clock_report(os.path.join(clock_reports_dir, f"clock_func_{corner}.txt"), corner, spef)

    divider_events, divider_verdict = read_divider_phase(os.path.join(args.build, "sims"))
    assertion, assertion_line = find_assertion()
    drain_bench = check_item(report, "bench", "run/test=drain")
    crossings_listed = check_item(report, "crossings", "unlisted/func")
    exceptions_reasons = check_item(report, "exceptions", "reasons")

    # Sessions, one mode and corner each, held to sign-off's worst slack
    libraries = {(mode, corner): signoff_session(signoff_dir, mode, corner)
                 for mode in MODES for short, corner in CORNERS}
    sessions = {}
    for mode in MODES:
        for short, corner in CORNERS:
            session = read_session(run_session(args, mode, corner, libraries[(mode, corner)]))
            for side, word in [("max", "setup"), ("min", "hold")]:
                expected = report_figure(report, f"{word}_slack_{mode}_{corner}_ns")
                if abs(session["worst"][side] - expected) > 0.0005:
                    fail(f"{mode} {corner}: worst {word} slack {session['worst'][side]} ns, sign-off {expected} ns")
            sessions[(mode, short)] = session

    run_name = f"run {args.run}"
    out = []
    out += ["..", f"   Generated by scripts/timing_summary.py from {run_name} (commit {args.commit},",
            f"   {args.date}). Edit the generator, not this file.", ""]
    title = "TCSPC digital back end: timing summary"
    out += ["=" * len(title), title, "=" * len(title), ""]

    # --------------------------------------------------------------------------
    out += heading("1. Run", "=")
    out += [f"This summary is generated by ``make timing_summary`` (scripts/timing_summary.py) "
            f"from {run_name}, built at commit {args.commit}, whose sign-off ran on {args.date}. "
            f"Its sign-off verdict was {report['verdict']}. Every figure below comes from that run.", ""]
    out += ["The sign-off report gives one worst setup and one worst hold slack per mode and "
            "corner, so the slack by clock and by crossing is timed again in OpenSTA, one "
            "session per mode and corner. Each session reads the final database, the kit's "
            "Liberty view of its corner with the SRAM's typical view, as sign-off's own timing "
            "script of that mode and corner does, the mode's constraint file and sign-off's "
            "extracted SPEF of the corner. The constraint files and the drain RTL of this "
            "checkout are those that the run's sign-off recorded, by their hashes. Clocks are propagated, and the analysis uses on-chip "
            "variation with the constraint file's derates, recovery and removal checks and "
            "clock-gating checks. In each of the six sessions the worst setup and the worst hold "
            "slack equal sign-off's figures within 0.5 ps, and the generator stops when they "
            "do not.", ""]

    # --------------------------------------------------------------------------
    out += heading("2. Slack by clock", "=")
    out += ["Setup includes the recovery and output setup checks, and hold includes the "
            "removal and output hold checks. Each endpoint is counted once, under the clock "
            "that captures its worst path, and the count is the same at every corner. In the "
            "shift mode only clk_main is defined. A slack followed by (e) is an estimate "
            "(section 7).", ""]
    rows = []
    for clock in CLOCKS + ["-"]:
        for mode in MODES:
            if clock != "-" and clock not in sessions[(mode, "ss")]["clocks"]:
                continue
            cells = {"max": [], "min": []}
            counts = {"max": set(), "min": set()}
            for short, _ in CORNERS:
                session = sessions[(mode, short)]
                if clock != "-" and clock not in session["clocks"]:
                    fail(f"{mode} {short}: clock {clock} is not defined")
                for side in ["max", "min"]:
                    group = [row for row in session["endpoints"] if row["side"] == side and row["capture"] == clock]
                    counts[side].add(len(group))
                    worst = worst_of(group)
                    if worst is None:
                        cells[side].append("no check")
                    else:
                        cells[side].append(ns(worst["slack"]) + (" (e)" if worst["macro"] else ""))
            if clock == "-" and counts["max"] == {0} and counts["min"] == {0}:
                continue
            if clock != "-" and counts["max"] == {0}:
                fail(f"{mode}: clock {clock} captures no path")
            endpoints = []
            for side in ["max", "min"]:
                if len(counts[side]) != 1:
                    fail(f"{mode}: clock {clock} has {sorted(counts[side])} endpoints at the three corners")
                endpoints.append(str(counts[side].pop()))
            rows.append([clock if clock != "-" else "none", mode] + cells["max"] + cells["min"] + endpoints)
    out += list_table(f"The table below gives the worst slack in ns at ss, tt and ff and the endpoint "
                      f"counts of each capture clock in {run_name}.",
                      "Slack by capture clock", ["Clock", "Mode", "Setup ss", "Setup tt", "Setup ff",
                                                 "Hold ss", "Hold tt", "Hold ff", "Setup endpoints",
                                                 "Hold endpoints"],
                      rows, [12, 7, 10, 10, 10, 10, 10, 10, 9, 9])
    unclocked = [row for key, session in sessions.items() for row in session["endpoints"] if row["capture"] == "-"]
    if unclocked:
        pins = sorted({row["end"].split("/")[-1] for row in unclocked})
        starts = sorted({row["start"] for row in unclocked})
        out += [f"The row \"none\" holds the endpoints without a capture clock, which are "
                f"{', '.join(pins)} pins reached from {', '.join(starts)}. Only the port's "
                f"set_max_delay bounds them.", ""]

    # --------------------------------------------------------------------------
    out += heading("3. Crossings", "=")
    out += ["Each crossing is timed from the launch clock or port to the capture clock, with "
            "the worst path to each endpoint. The paths are grouped by the exception that applies, "
            "which is found from the object lists of the constraint file (reset_ports, "
            "synchronizer_inputs, ring_held_words, main_held_words and drain_launch) and the clocks "
            "that the exception names. The worst slack is taken over the three corners, and the "
            "corner is named with it. A hold entry of \"no check\" means that the exception "
            "removes the hold check. In the shift mode clk_main is the only clock, so the resets "
            "are its only crossings.", ""]
    rows = []
    for mode, label, title in CROSSINGS:
        by_class = {}
        for short, _ in CORNERS:
            for row in sessions[(mode, short)]["crossings"]:
                if row["label"] != label:
                    continue
                members = sessions[(mode, short)]["members"]
                by_class.setdefault(path_class(row, members), []).append((short, row))
        if not by_class:
            fail(f"crossing {label} has no timed path")
        for name, _ in PATH_CLASSES:
            if name not in by_class:
                continue
            entries = by_class[name]
            setup = [(short, row) for short, row in entries if row["side"] == "max"]
            hold = [(short, row) for short, row in entries if row["side"] == "min"]
            endpoints = len({row["end"] for short, row in setup if short == "ss"})
            cells = []
            for group in (setup, hold):
                if not group:
                    cells.append("no check")
                    continue
                short, row = min(group, key=lambda entry: entry[1]["slack"])
                cells.append(f"{ns(row['slack'])} ({short})" + (", estimate" if row["macro"] else ""))
            applied = classes[mode][name]
            if applied:
                exception = ", ".join(identifiers[id(item)] for item in applied)
                reason = applied[0]["reason"]
            else:
                exception = "none"
                reason = "timed as a synchronous path on the clocks' common edges"
            rows.append([title, name, endpoints, cells[0], cells[1], exception, reason])
    out += list_table(f"The table below gives each crossing of {run_name} with its worst slack in ns, its "
                      f"endpoint count at ss and the exception that applies, whose identifier refers to "
                      f"section 5.",
                      "Crossings", ["Crossing", "Paths", "Endpoints", "Setup", "Hold", "Exception", "Reason"],
                      rows, [16, 14, 8, 12, 12, 8, 30])

    lane_ends = {}
    lane_scan = 0
    lane_other = 0
    for row in sessions[("func", "ss")]["crossings"]:
        if row["label"] != "lane_to_main" or row["side"] != "max":
            continue
        match = re.search(r"\.u_serializer\.(held_\w+?)\[.*/D$", row["end"])
        if match:
            lane_ends.setdefault(match.group(1), set()).add(row["end"])
        elif row["end"].endswith("/SCD"):
            lane_scan += 1
        else:
            lane_other += 1
    if not lane_ends:
        fail("no lane bit reaches a serializer holding register")
    groups = ", ".join(f"{name} {len(ends)}" for name, ends in sorted(lane_ends.items()))
    out += [f"At ss the lane bits reach {sum(len(ends) for ends in lane_ends.values())} data inputs "
            f"of the serializers' holding registers ({groups}). The crossing's other endpoints are "
            f"{lane_scan} scan data inputs (SCD)"
            f"{f' and {lane_other} other register inputs' if lane_other else ''}. The 272 lane "
            f"bits are the valid, channel, phase and code of the 16 lanes, and the phase flags also "
            f"select the coarse count and page that the holding registers take from clk_main.", ""]

    # --------------------------------------------------------------------------
    out += heading("4. Divided-clock arrival", "=")
    slow_rows, slow_verdict = arrivals["slow"]
    fast_rows, fast_verdict = arrivals["fast"]
    rows = []
    for point in ARRIVAL_POINTS:
        rows.append([point, f"{slow_rows[point][0]:.3f}", ns(slow_rows[point][2]),
                     f"{fast_rows[point][0]:.3f}", ns(fast_rows[point][2])])
    rows.append(["clk_main flops (mean)", f"{slow_rows[ARRIVAL_POINTS[0]][1]:.3f}", "",
                 f"{fast_rows[ARRIVAL_POINTS[0]][1]:.3f}", ""])
    out += list_table(f"The table below gives the late arrival of clk_adc and clk_rd in ns from the "
                      f"clk_main pin, at the flops (mean) and at the lane_clk and rd_clk pins, and its "
                      f"offset from the mean late arrival of the clk_main flops, from "
                      f"scripts/clock_report.tcl in {run_name} on sign-off's SPEF in the functional mode.",
                      "Divided-clock arrival", ["Point", "ss arrival", "ss offset", "ff arrival", "ff offset"],
                      rows, [30, 14, 14, 14, 14])
    out += [f"The clock report passed {slow_verdict[0]} items and failed {slow_verdict[1]} at ss, and "
            f"passed {fast_verdict[0]} and failed {fast_verdict[1]} at ff. Its insertion delay, skew and "
            f"slew items are the README's targets and are not repeated here.", ""]

    # --------------------------------------------------------------------------
    out += heading("5. Timing exceptions", "=")
    out += [f"Sign-off's exceptions check reads \"{exceptions_reasons['text']}\", and its crossings "
            f"check reads \"{crossings_listed['text']}\" for the functional mode, each crossing being "
            f"listed with its reason in the sign-off configuration.", ""]
    drain_status = drain_bench["text"]
    rows = []
    for item in exceptions:
        if item["command"] not in PATH_EXCEPTIONS:
            continue
        if "$drain_launch" in item["text"]:
            basis = (f"assertion {assertion} at rtl/drain.sv line {assertion_line}, active in every "
                     f"bench run; the drain run reads {drain_status}")
        elif "$reset_ports" in item["text"]:
            basis = "reset synchronizers, listed crossings"
        elif "synchronizer_inputs" in item["text"]:
            basis = "two-stage synchronizers, listed crossings"
        elif "held_words" in item["text"]:
            basis = "synchronized four-phase handshake, listed crossings"
        elif "scan_in" in item["text"] or "scan_out" in item["text"] or "scan_en" in item["text"]:
            basis = "shift-mode timing of the same paths"
        else:
            fail(f"{item['file']}:{item['line']}: no proof or assertion is known for this exception")
        applies = item["applies"]
        rows.append([identifiers[id(item)], f"{os.path.basename(item['file'])}:{item['line']}",
                     literal(item["text"]), applies, item["reason"], basis])
    out += list_table(f"The table below lists every path exception in both constraint files as read for "
                      f"{run_name}, with its written reason and the proof or assertion that it rests on.",
                      "Path exceptions", ["Id", "Line", "Command", "Applies", "Reason", "Proof or assertion"],
                      rows, [5, 10, 30, 10, 30, 15])
    rows = []
    for item in exceptions:
        if item["command"] not in MODE_SETTINGS:
            continue
        applies = item["applies"]
        rows.append([identifiers[id(item)], f"{os.path.basename(item['file'])}:{item['line']}",
                     literal(item["text"]), applies, item["reason"]])
    out += list_table("The table below lists the mode settings that hold a port or cut a clock arc, "
                      "which sign-off counts with the exceptions.",
                      "Mode settings", ["Id", "Line", "Command", "Applies", "Reason"],
                      rows, [5, 10, 30, 10, 45])

    # --------------------------------------------------------------------------
    out += heading("6. Divider phase after reset and scan", "=")
    out += [f"scripts/run_sim_checks.sh runs the divider-phase simulation in Icarus on the final "
            f"netlist of {run_name}, with the kit's functional cell models. It releases the main "
            f"reset from each phase and after random scan data, and counts the clk_main cycles from "
            f"each release to the restart of the divided clocks. The verdict was DIVIDER PHASE "
            f"{divider_verdict[0]} ({divider_verdict[1]}).", ""]
    rows = [[event, phase, length, restart] for event, phase, length, restart in divider_events]
    out += list_table(f"The table below gives each reset of that simulation in {run_name}, with its length in "
                      f"clk_main cycles and the cycles from its release to the restart of the divided clocks.",
                      "Divider phase on the final netlist", ["Event", "State at assertion", "Length",
                                                             "Restart after release"],
                      rows, [20, 25, 15, 20])

    # --------------------------------------------------------------------------
    out += heading("7. Estimates", "=")
    out += ["The SRAM macro has a typical view only, which every session reads at every corner, "
            "with twice the cell derate that the constraint files give the kit's cells. A slack is "
            "marked as an estimate where its worst path starts or ends at a macro pin, so that the "
            "macro's clock-to-output or setup time enters it. The macro pins' capacitance in that "
            "view also loads the clk_main leaves and the nets into the macros at every corner, so "
            "the clk_main figures at ss and ff carry that part of the estimate as well. The "
            "divided-clock arrivals are taken at flops and ports, which the macro does not load.", ""]

    # Paragraphs wrapped, table rows and directives as written
    out = [textwrap.fill(line, 88, break_on_hyphens=False) if not line.startswith((" ", "..")) else line for line in out]
    text = "\n".join(out).rstrip("\n") + "\n"
    with open(args.output + ".part", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".part", args.output)
    print(f"timing_summary: {args.output} written from {run_name}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"timing_summary: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
